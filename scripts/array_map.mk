HANDOFF_DIR ?= build/handoff
ARRAY_MAP_DIR ?= $(HANDOFF_DIR)/array_map
ARRAY_MAP_BAD ?= build/array_map/bad
ARRAY_MAP_SLICE ?= build/rps_slice/6_final.odb
ARRAY_MAP_TOP ?= build/rps_top/6_final.odb
ARRAY_MAP := openroad -no_splash -threads 2 -python scripts/array_map.py \
	--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --top $(ARRAY_MAP_TOP)

.PHONY: array-map array-map-bad

# logical arrays to slice macros, from the final databases as they stand
array-map:
	$(ARRAY_MAP) --slice $(ARRAY_MAP_SLICE) --output $(ARRAY_MAP_DIR)

# each case breaks one macro connection in a copy of the slice database, and must be rejected with
# status 1 and its finding, because status 2 means that the map could not be made
define array_map_rejection
	@echo "array-map-bad: $(1)"
	@ARRAY_MAP_GOOD=$(ARRAY_MAP_SLICE) ARRAY_MAP_FAULT=$(1) ARRAY_MAP_BAD_ODB=$(ARRAY_MAP_BAD)/$(1).odb \
		openroad -exit -no_init -no_splash -threads 2 tests/cases/array_map_faults.tcl \
		> $(ARRAY_MAP_BAD)/$(1).build.log 2>&1 || \
		{ echo "array-map-bad: could not make the $(1) case (see $(ARRAY_MAP_BAD)/$(1).build.log)" >&2; exit 1; }
	@$(ARRAY_MAP) --slice $(ARRAY_MAP_BAD)/$(1).odb --output $(ARRAY_MAP_BAD)/$(1) > $(ARRAY_MAP_BAD)/$(1).log 2>&1; \
	status=$$?; rm -f $(ARRAY_MAP_BAD)/$(1).odb; \
	if [ $$status -ne 1 ] || ! grep FAIL $(ARRAY_MAP_BAD)/$(1).log | grep -qF "$(2)" || \
			[ -e $(ARRAY_MAP_BAD)/$(1)/array_map.json ]; then \
		echo "array-map-bad: the $(1) case gave status $$status or missed its finding (see $(ARRAY_MAP_BAD)/$(1).log)" >&2; \
		exit 1; \
	fi
	@grep FAIL $(ARRAY_MAP_BAD)/$(1).log | grep -F "$(2)" | head -1
endef

array-map-bad:
	rm -rf $(ARRAY_MAP_BAD)
	mkdir -p $(ARRAY_MAP_BAD)
	@echo "array-map-bad: the unchanged database"
	@$(ARRAY_MAP) --slice $(ARRAY_MAP_SLICE) --output $(ARRAY_MAP_BAD)/good > $(ARRAY_MAP_BAD)/good.log 2>&1 || \
		{ echo "array-map-bad: the unchanged database fails (see $(ARRAY_MAP_BAD)/good.log)" >&2; exit 1; }
	$(call array_map_rejection,cut,u_window.u_bitmap_1_0.u_macro/raddr_in[2] cannot be traced)
	$(call array_map_rejection,missing,path table B is missing)
	$(call array_map_rejection,extra,macro u_spare_table is unaccounted for)
	$(call array_map_rejection,swap,bitmap store bank 0 half 0: word is)
	@echo "array-map-bad: every bad database was rejected"
