# Source of the ECO of release 1.4 (CTRL.wc_off): a copy of the frozen RTL,
# testbench and reference model under build/, with the patches in eco/wc_off
# applied in order. The frozen files are never edited; every ECO step reads
# the copy.
#
#   make eco-wc-off-source   the patched copy in build/eco_wc_off/src

ifndef content_stamp
include mk/hash.mk
endif

ECO_WC_SRC     = build/eco_wc_off/src
ECO_WC_PATCHES = eco/wc_off/rtl.patch $(wildcard eco/wc_off/tb.patch) $(wildcard eco/wc_off/model.patch)
ECO_WC_FROZEN  = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv model/*.py))

$(eval $(call content_stamp,build/eco_wc_off/source.sha,$(ECO_WC_FROZEN) $(ECO_WC_PATCHES),))

$(ECO_WC_SRC)/done: build/eco_wc_off/source.sha
	rm -rf $(ECO_WC_SRC)
	mkdir -p $(ECO_WC_SRC)/tb $(ECO_WC_SRC)/model
	cp -r rtl $(ECO_WC_SRC)/rtl
	cp -r tb/*.sv tb/*.f tb/models $(ECO_WC_SRC)/tb/
	cp model/*.py $(ECO_WC_SRC)/model/
	for patch in $(ECO_WC_PATCHES); do \
	  patch -p1 -d $(ECO_WC_SRC) --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-wc-off-source
eco-wc-off-source: $(ECO_WC_SRC)/done
