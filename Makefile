SHELL := /bin/bash
JOBS ?= 8
BUILD := build/cmake

.PHONY: engine unit ci clean-engine

# ENGINE AND UNIT TESTS
engine:
	cmake -S . -B $(BUILD) -DCMAKE_BUILD_TYPE=RelWithDebInfo
	cmake --build $(BUILD) -j $(JOBS)

unit: engine
	cd $(BUILD) && ctest --output-on-failure -j $(JOBS)

clean-engine:
	rm -rf $(BUILD)

# TEST BLOCKS
-include tests/cases/pktbuf/block.mk
-include tests/cases/hdrparse/block.mk
-include mk/*.mk

# CONTINUOUS INTEGRATION
# A failing unit test fails the target only after the end-to-end steps have run.
ci:
	flow/ci.sh build/ci $(JOBS) $(CI_CHANGES)
