QM_MODEL_SRC   := $(dir $(lastword $(MAKEFILE_LIST)))qm_pipeline.m
QM_MODEL_BUILD ?= build/qm/model
QM_MODEL_FAULTS := FREE_EARLY PURGE_ANY_TIME NO_SOF_PURGE

.PHONY: model-qm model-qm-faults

model-qm:
	mkdir -p $(QM_MODEL_BUILD)
	rumur --output $(QM_MODEL_BUILD)/qm_pipeline.c $(QM_MODEL_SRC)
	cc -O2 -mcx16 -pthread -o $(QM_MODEL_BUILD)/qm_pipeline $(QM_MODEL_BUILD)/qm_pipeline.c
	timeout 300 $(QM_MODEL_BUILD)/qm_pipeline

# every fault switch must give a counterexample
model-qm-faults:
	mkdir -p $(QM_MODEL_BUILD)
	for fault in $(QM_MODEL_FAULTS); do \
	  sed "s/^  $$fault: false;/  $$fault: true;/" $(QM_MODEL_SRC) > $(QM_MODEL_BUILD)/$$fault.m && \
	  rumur --output $(QM_MODEL_BUILD)/$$fault.c $(QM_MODEL_BUILD)/$$fault.m && \
	  cc -O2 -mcx16 -pthread -o $(QM_MODEL_BUILD)/$$fault $(QM_MODEL_BUILD)/$$fault.c || exit 1; \
	  if timeout 300 $(QM_MODEL_BUILD)/$$fault > $(QM_MODEL_BUILD)/$$fault.log 2>&1; then \
	    echo "$$fault: no counterexample"; exit 1; \
	  else \
	    echo "$$fault: counterexample found"; \
	  fi; \
	done
