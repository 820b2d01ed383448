RC_DIR ?= build/rc_correlation
RC_DATABASE ?= build/$(LEVEL)/6_final.odb
RC_SPEF ?= build/$(LEVEL)/6_final.spef
# the commit whose estimate settings the table reads, for its heading
RC_COMMIT ?= $(shell git rev-parse --short HEAD)

# signal routing layers of each level, as its route stage sets them
RC_LAYERS_rps_slice := M2 M3 M4 M5
RC_LAYERS_rps_top := M2 M3 M4 M5 M6 M7
RC_LAYERS ?= $(RC_LAYERS_$(LEVEL))

# layers whose mean is the placement estimate, as load.tcl sets it (the slice keeps the platform's value)
RC_WIRE_LAYERS_rps_top := M6 M7
RC_WIRE_LAYERS ?= $(RC_WIRE_LAYERS_$(LEVEL))

# RC_SPEF=extract extracts the database in the session with the final stage's rules
RC_EXTRACTED = $(if $(filter extract,$(RC_SPEF)),$(RC_DIR)/$(LEVEL).nets.spef,$(RC_SPEF))

.PHONY: rc-correlation rc-correlation-bad

# per-layer R and C of the routed signal nets fitted to their extraction, against the estimate's values
rc-correlation: $(PLATFORM_DIR)/config.mk
	@test -n "$(RC_LAYERS)" || { echo "rc-correlation: give LEVEL=rps_slice|rps_top" >&2; exit 2; }
	@mkdir -p $(RC_DIR)
	@RC_LEVEL=$(LEVEL) STAGE_INPUT=$(RC_DATABASE) RC_SPEF=$(RC_SPEF) RC_NETS=$(RC_DIR)/$(LEVEL).nets \
		openroad -exit -no_init -no_splash -threads 4 scripts/rc_correlation.tcl > $(RC_DIR)/$(LEVEL).log 2>&1; \
		status=$$?; grep -E '^rc_correlation: ' $(RC_DIR)/$(LEVEL).log; \
		if [ $$status -ne 0 ]; then echo "rc-correlation: openroad ended with status $$status (see $(RC_DIR)/$(LEVEL).log)"; exit $$status; fi
	scripts/rc_correlation.py --level $(LEVEL) --nets $(RC_DIR)/$(LEVEL).nets --spef $(RC_EXTRACTED) \
		--layers "$(RC_LAYERS)" --wire-layers "$(RC_WIRE_LAYERS)" --output $(RC_DIR)/$(LEVEL).txt \
		--source "database $(RC_DATABASE), parasitics $(RC_EXTRACTED), estimate of $(RC_COMMIT)"

# each case must fail with its status and finding: a missing database or SPEF and a cut SPEF cannot be
# read (status 2), and a level said to route on a layer that it leaves empty cannot be fitted (status 1).
# The cases after the first reuse the nets of a good run of the same level
RC_BAD := $(RC_DIR)/bad

define rc_rejection
	@echo "rc-correlation-bad: $(1)"
	@$(3) > $(RC_BAD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne $(2) ] || ! grep FAIL $(RC_BAD)/$(1).log | grep -qF "$(4)"; then \
		echo "rc-correlation-bad: $(1) gave status $$status or missed its finding (see $(RC_BAD)/$(1).log)" >&2; exit 1; \
	fi
	@grep FAIL $(RC_BAD)/$(1).log | head -1
endef

rc-correlation-bad:
	@test -n "$(RC_LAYERS)" -a -f $(RC_DIR)/$(LEVEL).nets || \
		{ echo "rc-correlation-bad: give LEVEL=rps_slice|rps_top of a good run" >&2; exit 2; }
	rm -rf $(RC_BAD)
	mkdir -p $(RC_BAD)
	$(call rc_rejection,missing_spef,2,$(MAKE) --no-print-directory rc-correlation RC_DIR=$(RC_BAD)/run \
		RC_SPEF=$(RC_BAD)/none.spef,$(RC_BAD)/none.spef is missing)
	$(call rc_rejection,missing_database,2,$(MAKE) --no-print-directory rc-correlation RC_DIR=$(RC_BAD)/run \
		RC_DATABASE=$(RC_BAD)/none.odb,$(RC_BAD)/none.odb is missing)
	awk '/^\*D_NET/ {nets++} nets == 1000 && /^\*RES/ {exit} {print}' $(RC_EXTRACTED) > $(RC_BAD)/cut.spef
	$(call rc_rejection,cut_spef,2,scripts/rc_correlation.py --level $(LEVEL) --nets $(RC_DIR)/$(LEVEL).nets \
		--spef $(RC_BAD)/cut.spef --layers "$(RC_LAYERS)" --output $(RC_BAD)/cut.txt,ends inside net)
	$(call rc_rejection,empty_layer,1,scripts/rc_correlation.py --level $(LEVEL) --nets $(RC_DIR)/$(LEVEL).nets \
		--spef $(RC_EXTRACTED) --layers "$(RC_LAYERS) M9" --output $(RC_BAD)/empty_layer.txt,M9 has 0 fitting nets)
	@echo "rc-correlation-bad: every bad input was rejected"
