MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT_S ?= 300
MODEL_RUN = tclsh model/run_model.tcl

.PHONY: model model-link

model: model-link

model-link:
	$(MODEL_RUN) link_message model/link_message.m $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_LIMIT_S) pass
