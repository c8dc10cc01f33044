# Protocol models

MODEL_DIR := $(ROOT)/model
MODEL_BUILD := $(BUILD)/model
MODEL_RUN := bash $(MODEL_DIR)/run_model.sh
MODEL_THREADS := 4

# Set to a variant name to run a broken variant, which must then fail
PIPELINE_VARIANT ?= FIXED
MESSAGE_VARIANT ?= FIXED

# Broken variants and the property that each must fail
PIPELINE_BROKEN := \
  NO_ANSWER_OP:data \
  WB_NO_BYPASS:data \
  SHORT_BYPASS:data \
  NO_FLIGHT_COMPARE:ownership \
  CLOSED_MATCH:ownership \
  NO_CLOSE:data \
  NO_RESERVE:order \
  HELD_KEEPS_SLOT:deadlock \
  WB_ANY_ORDER:order \
  QUEUE_AT_DECISION:order \
  TABLE_AT_B2:data
MESSAGE_BROKEN := \
  NO_ANSWER_OP:data \
  NO_CLOSE:data \
  HELD_KEEPS_SLOT:deadlock \
  WB_ANY_ORDER:order \
  NO_RESERVE:data \
  EARLY_CREDIT:message \
  FULL_MARKS_FILLED:message

.PHONY: model model-message model-pipeline model-variants

model: model-message model-pipeline

model-message:
	@$(MODEL_RUN) $(MODEL_DIR)/wmb_message.m $(MESSAGE_VARIANT) pass $(MODEL_BUILD) $(MODEL_THREADS)

model-pipeline:
	@$(MODEL_RUN) $(MODEL_DIR)/wmb_pipeline.m $(PIPELINE_VARIANT) pass $(MODEL_BUILD) $(MODEL_THREADS)

# One thread gives the shortest counterexamples
model-variants:
	@set -e; \
	for case in $(MESSAGE_BROKEN); do \
	  $(MODEL_RUN) $(MODEL_DIR)/wmb_message.m $${case%%:*} $${case##*:} $(MODEL_BUILD)/variants 1; \
	done; \
	for case in $(PIPELINE_BROKEN); do \
	  $(MODEL_RUN) $(MODEL_DIR)/wmb_pipeline.m $${case%%:*} $${case##*:} $(MODEL_BUILD)/variants 1; \
	done
