MODEL_RUN := sh model/run_model.sh

EPOCH_FIXES := FILL_WAITS_FOR_PUSH FILL_WAITS_FOR_STAGED_WRITE CLOSE_MARKER_ON_SPINE \
  ACK_TAKEN_IN_POWER_LOSS DISCARD_AFTER_ANSWERS EVERY_ACCEPTED_LOGGED \
  REPLAY_ANSWERS_UNANSWERED NO_FILL_AFTER_MEMORY_LOSS BARRIER_AFTER_ANSWERS
PIPELINE_FIXES := FORWARD_LINE JOIN_BY_INDEX FLUSH_FORWARD_BY_EPOCH \
  FILL_WAITS_FOR_STAGED_WRITE RESERVE_PUSH_AT_ISSUE
PIPELINE_FOUR_ATOMIC_FIXES := FILL_WAITS_FOR_PUSH FLUSH_CHECKS_TAG_EPOCH

.PHONY: model model-deep model-counterexamples

model:
	$(MODEL_RUN) model/epoch_protocol.m epoch_protocol pass
	$(MODEL_RUN) model/epoch_protocol.m epoch_restart pass NUM_BANKS=1 POWER_LOSSES=2
	$(MODEL_RUN) model/bank_pipeline.m bank_pipeline pass

model-deep:
	$(MODEL_RUN) model/epoch_protocol.m epoch_four pass NUM_BANKS=1 NUM_ATOMICS=4 MAX_EPOCH=8
	$(MODEL_RUN) model/bank_pipeline.m pipeline_four pass NUM_ATOMICS=4 MAX_EPOCH=4 safety-only

model-counterexamples:
	for fix in $(EPOCH_FIXES); do \
	  $(MODEL_RUN) model/epoch_protocol.m epoch_without_$$fix fail $$fix=false NUM_BANKS=1 || exit 1; \
	done
	for fix in $(PIPELINE_FIXES); do \
	  $(MODEL_RUN) model/bank_pipeline.m pipeline_without_$$fix fail $$fix=false || exit 1; \
	done
	for fix in $(PIPELINE_FOUR_ATOMIC_FIXES); do \
	  $(MODEL_RUN) model/bank_pipeline.m pipeline_four_without_$$fix fail $$fix=false \
	    NUM_ATOMICS=4 MAX_EPOCH=4 || exit 1; \
	done
