# Protocol models and the reference model's tests

MURPHI := model/murphi

.PHONY: model model-test

# The five variants with an old rule must fail on their counterexample
model:
	sh $(MURPHI)/check.sh messages $(MURPHI)/atc_messages.m pass
	sh $(MURPHI)/check.sh messages_two_slices $(MURPHI)/atc_messages.m pass \
	  's/^  SLICES: 1;/  SLICES: 2;/' 's/^  ENTRIES: 2;/  ENTRIES: 1;/' \
	  's/^  SLOTS: 2;/  SLOTS: 1;/' 's/^  WALKERS: 2;/  WALKERS: 1;/'
	sh $(MURPHI)/check.sh messages_old_stale_rule $(MURPHI)/atc_messages.m \
	  'stale translation after the invalidation reached the slice' \
	  's/OLD_STALE_RULE: false;/OLD_STALE_RULE: true;/'
	sh $(MURPHI)/check.sh slice_pipeline $(MURPHI)/atc_slice_pipeline.m pass
	sh $(MURPHI)/check.sh slice_pipeline_old_stale_rule $(MURPHI)/atc_slice_pipeline.m \
	  'stale translation after the invalidation' \
	  's/OLD_STALE_RULE: false;/OLD_STALE_RULE: true;/'
	sh $(MURPHI)/check.sh slice_pipeline_old_fault_rule $(MURPHI)/atc_slice_pipeline.m \
	  'fault answered to a request accepted after the faulting fill' \
	  's/OLD_FAULT_RULE: false;/OLD_FAULT_RULE: true;/'
	sh $(MURPHI)/check.sh slice_pipeline_old_drain_rule $(MURPHI)/atc_slice_pipeline.m \
	  'second walk of a page in the drain' \
	  's/OLD_DRAIN_RULE: false;/OLD_DRAIN_RULE: true;/'
	sh $(MURPHI)/check.sh slice_pipeline_old_free_rule $(MURPHI)/atc_slice_pipeline.m \
	  'second walk of a page in the drain' \
	  's/OLD_FREE_RULE: false;/OLD_FREE_RULE: true;/'

model-test:
	python3 model/test_atc_model.py
