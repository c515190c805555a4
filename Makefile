BUILD ?= build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_TARGETS :=
CI_TARGETS :=

include flow/common.mk
include $(sort $(wildcard tools/*.mk))
include $(filter-out flow/common.mk,$(sort $(wildcard flow/*.mk)))
include signoff/signoff.mk
include model/model.mk

.DEFAULT_GOAL := flow
.PHONY: flow ci ci-all clean
flow: $(FLOW_TARGETS)

# The function checks need no layout, so they run beside the flow, three jobs at a time.
ci:
	$(MAKE) --no-print-directory -j3 ci-all

ci-all: flow $(CI_TARGETS)

clean:
	rm -rf $(BUILD)/l1c_part $(BUILD)/l1c_top
