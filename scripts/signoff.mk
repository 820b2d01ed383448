# the whole sign-off from committed files: both levels to GDS, the sign-off of each level, then the
# project's own checks. Each step runs to its end and writes its verdict, and the target fails at the end
# if any step failed, so that one failure does not hide the others
SIGNOFF_DIR := build/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_DIR)/summary.txt
SIGNOFF_THREADS := 8

# runs a step, appends its verdict to the summary, and never stops the recipe
define signoff_step
	@echo "signoff: $(1)"
	@mkdir -p $(SIGNOFF_DIR)/logs
	@scripts/timed.sh "check $(1)" $(2) > $(SIGNOFF_DIR)/logs/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then verdict=pass; else verdict="FAIL (status $$status)"; fi; \
	printf '%-22s %s\n' "$(1)" "$$verdict" >> $(SIGNOFF_SUMMARY); \
	tail -3 $(SIGNOFF_DIR)/logs/$(1).log
endef

# a sign-off run passes here when its verdict is PASS or OPEN, since OPEN lists only pending items
define signoff_level
	@echo "signoff: $(1)"
	@THREADS=$(2) scripts/timed.sh "signoff $(1)" signoff run signoff/$(1).toml --record -j $(2) \
		> $(SIGNOFF_DIR)/$(1).log 2>&1; status=$$?; \
	verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(SIGNOFF_DIR)/$(1).log | tail -1); \
	printf '%-22s %s (status %s)\n' "$(1)" "$${verdict:-no verdict}" "$$status" >> $(SIGNOFF_SUMMARY); \
	tail -1 $(SIGNOFF_DIR)/$(1).log
endef

.PHONY: signoff signoff-build signoff-levels signoff-checks signoff-slice signoff-top signoff-beside signoff-top-build

# the slice's sign-off runs beside the top's layout, which reads only the slice's views and database, with
# fewer threads than alone so that both fit the machine
SIGNOFF_BESIDE_THREADS := 6

signoff:
	rm -f $(SIGNOFF_SUMMARY)
	mkdir -p $(SIGNOFF_DIR)
	echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" > $(SIGNOFF_SUMMARY)
	$(MAKE) --no-print-directory slice-views
	$(MAKE) --no-print-directory -j 2 signoff-beside
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory signoff-checks
	@cat $(SIGNOFF_SUMMARY)
	@! grep -qE 'FAIL|ERROR|no verdict' $(SIGNOFF_SUMMARY)

signoff-build:
	$(MAKE) --no-print-directory slice-views
	$(MAKE) --no-print-directory top-final

signoff-levels: signoff-slice
	$(MAKE) --no-print-directory signoff-top

signoff-slice:
	$(call signoff_level,rps_slice,$(SIGNOFF_BESIDE_THREADS))

signoff-top:
	$(call signoff_level,rps_top,$(SIGNOFF_THREADS))

signoff-beside: signoff-slice signoff-top-build

# one job inside, so that the top's stages run one at a time as in a build alone
signoff-top-build:
	$(MAKE) --no-print-directory -j 1 top-final

signoff-checks:
	$(call signoff_step,scan-shift-slice,$(MAKE) --no-print-directory scan-shift LEVEL=rps_slice ODB=build/rps_slice/6_final.odb)
	$(call signoff_step,scan-shift-top,$(MAKE) --no-print-directory scan-shift LEVEL=rps_top ODB=build/rps_top/6_final.odb BLOCK=build/rps_slice/6_final.odb)
	$(call signoff_step,four-state,$(MAKE) --no-print-directory four-state)
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing)
	$(call signoff_step,flat-timing-bad,$(MAKE) --no-print-directory flat-timing-bad)
	$(call signoff_step,slvt-slice,$(MAKE) --no-print-directory check-vt NETLIST=build/rps_slice/6_final.odb)
	$(call signoff_step,slvt-top,$(MAKE) --no-print-directory check-vt NETLIST=build/rps_top/6_final.odb)
	$(call signoff_step,floorplan-slice,$(MAKE) --no-print-directory check-floorplan LEVEL=rps_slice ODB=build/rps_slice/6_final.odb)
	$(call signoff_step,floorplan-top,$(MAKE) --no-print-directory check-floorplan LEVEL=rps_top ODB=build/rps_top/6_final.odb)
	$(call signoff_step,ir-sum,$(MAKE) --no-print-directory ir-sum IR_TOP_REPORT=$(SIGNOFF_DIR)/rps_top/report.json IR_SLICE_REPORT=$(SIGNOFF_DIR)/rps_slice/report.json)
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff)
	$(call signoff_step,array-map,$(MAKE) --no-print-directory array-map)
	$(call signoff_step,spare-map,$(MAKE) --no-print-directory spare-map)
	$(call signoff_step,spare-map-bad,$(MAKE) --no-print-directory spare-map-bad)
	$(call signoff_step,withdrawn-shape,scripts/check_withdrawn_shape.sh build/rps_slice/1_synth.v build/rps_top/1_synth.v build/rps_top/6_final.v \
		$(HANDOFF_DIR)/rps_slice/rps_slice.v $(HANDOFF_DIR)/rps_top/rps_top.v)
