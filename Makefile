ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

PLATFORM_COPY := build/platform/asap7
PLATFORM_DIR := $(ROOT)/$(PLATFORM_COPY)
STAMP := scripts/stamp.sh

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# platform copy without the withdrawn macro shape
.PHONY: platform
platform: $(PLATFORM_DIR)/config.mk

build/stamps/platform: FORCE
	@$(STAMP) $@ "" scripts/platform.sh $(FLOW_HOME)/platforms/asap7

$(PLATFORM_DIR)/config.mk: build/stamps/platform
	scripts/platform.sh $(PLATFORM_DIR)

# model checking, outside CI
.PHONY: model
model:
	$(MAKE) -C model/murphi all

include flow/rps_slice.mk
include flow/rps_top.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/ci.mk
include scripts/signoff.mk
include scripts/bench_depth.mk
include scripts/array_map.mk
include scripts/handoff.mk
include scripts/rc_correlation.mk
