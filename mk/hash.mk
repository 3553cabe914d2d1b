# Content stamps for make rules
#
# A stamp holds the SHA-256 of its input files and a line of settings. Its
# recipe runs on every call but rewrites the stamp only when that content
# changes, so a target that depends on the stamp is rebuilt when its inputs
# change in content, not in date. Inputs that have rules are made first;
# a missing input stops make.
#
# Several make calls may run in one build folder at once (make signoff runs
# its own checks beside the sign-off runs), and every call runs this recipe.
# Each call therefore writes its new content to a file of its own (mktemp),
# compares that with the stamp, and either removes it or renames it over the
# stamp in one step. A shared temporary name let one call compare a file
# that another call was still writing, and rebuild the technology set-up for
# no change.
#
# $(call content_stamp,STAMP,FILES,SETTINGS)

define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.new.XXXXXX); \
	sha256sum $(2) > $$$$new; \
	echo '$(strip $(3))' >> $$$$new; \
	chmod 644 $$$$new; \
	if cmp -s $$$$new $$@; then \
	  rm -f $$$$new; \
	else \
	  mv -f $$$$new $$@; \
	  echo "changed: $$@"; \
	fi
endef

.PHONY: FORCE
FORCE:
