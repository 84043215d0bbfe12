# Ring protocol models

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(abspath $(MODEL_DIR)/../../build/ring)
THREADS ?= 2
TIME_LIMIT ?= 300
export BUILD_DIR THREADS TIME_LIMIT

RUN := bash $(MODEL_DIR)/run_model.sh

.PHONY: model specified broken findings clean

model: specified broken

# Check both models as the specification states the rules
specified:
	$(RUN) messages ring_messages -
	$(RUN) pipeline ring_pipeline -

# Break one rule at a time, each run must report its violation
broken:
	$(RUN) messages_refill ring_messages "writer starts a slot that a pixel refers to" BROKEN=1
	$(RUN) messages_stop_dispatch ring_messages "pixel of a good map discarded" BROKEN=2
	$(RUN) pipeline_refill ring_pipeline "a slot being written has no pixels" BROKEN=1
	$(RUN) pipeline_count_merge ring_pipeline "pixel done on a slot with no count" BROKEN=3
	$(RUN) pipeline_abandon_bypass ring_pipeline "pixel of an abandoned map sent" BROKEN=4

# Rerun the cases that the ring model notes discuss
findings:
	$(RUN) messages_long_flight ring_messages "no pixel in a correlator refers to a slot that is not its row" FLIGHT=3
	$(RUN) messages_long_flight_passed ring_messages - FLIGHT=3 CHECK_PASSED=true
	$(RUN) messages_three_slots ring_messages "no pixel in a correlator refers to a slot that is not its row" SLOTS=3 ROWS=6
	$(RUN) messages_release_one_row ring_messages - RELEASE_AFTER=1
	$(RUN) pipeline_long_flight ring_pipeline "write to a slot that a pixel refers to" FLIGHT=3
	$(RUN) pipeline_long_flight_passed ring_pipeline - FLIGHT=3 CHECK_PASSED=true
	$(RUN) pipeline_release_one_row ring_pipeline - RELEASE_AFTER=1

clean:
	rm -rf $(BUILD_DIR)
