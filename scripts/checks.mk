CHECKS_DIR ?= build/checks
CHECKS_OPENROAD := openroad -exit -no_init -no_splash -threads 2

FLOORPLAN_FAULTS := \
	rps_slice:utilization rps_slice:macro_orient rps_slice:macro_outside rps_slice:halo \
	rps_slice:pin_side rps_slice:pin_layer rps_slice:flow_layer rps_slice:plain_flop rps_slice:long_chain \
	rps_top:orient rps_top:channel rps_top:row rps_top:slice_count rps_top:aspect rps_top:plain_flop

.PHONY: four-state check-vt check-floorplan check-bad-inputs

# four-state run of the RTL, or of the netlists in NETLISTS
four-state:
	scripts/four_state_sim.sh $(NETLISTS)

check-vt:
	@test -n "$(NETLIST)" || { echo "check-vt: give NETLIST=FILE.v or FILE.odb" >&2; exit 2; }
	NETLIST=$(NETLIST) $(CHECKS_OPENROAD) scripts/count_vt.tcl

check-floorplan:
	@test -n "$(LEVEL)" -a -n "$(ODB)" || { echo "check-floorplan: give LEVEL=rps_slice|rps_top and ODB=FILE.odb" >&2; exit 2; }
	LEVEL=$(LEVEL) ODB=$(ODB) $(CHECKS_OPENROAD) scripts/check_floorplan.tcl

# each check must reject its bad input with status 1 and name the fault it was made for, because
# status 2 means that the check could not run, and a Tcl error in openroad also ends with status 1
CHECKS_BAD := $(CHECKS_DIR)/bad

define expect_rejection
	@echo "check-bad-inputs: $(1)"
	@$(2) > $(CHECKS_BAD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep FAIL $(CHECKS_BAD)/$(1).log | grep -qF "$(3)"; then \
		echo "check-bad-inputs: $(1) gave status $$status or missed its finding (see $(CHECKS_BAD)/$(1).log)" >&2; exit 1; \
	fi
endef

check-bad-inputs:
	rm -rf $(CHECKS_BAD)
	mkdir -p $(CHECKS_BAD)

# four-state run with a skid buffer register that has no reset
	cp -r rtl $(CHECKS_BAD)/rtl
	patch -s -d $(CHECKS_BAD)/rtl -p1 < tests/cases/four_state_no_reset.patch
	$(call expect_rejection,four_state,scripts/four_state_sim.sh $(CHECKS_BAD)/rtl/*.v,pull_valid is X or Z)

# threshold flavours
	$(call expect_rejection,count_vt,NETLIST=tests/cases/count_vt_slvt_heavy.v $(CHECKS_OPENROAD) scripts/count_vt.tcl,SLVT share of 50.00%)

# floorplan fixtures, which must pass, and one fault at a time in copies of them
	FIXTURE_DIR=$(CHECKS_BAD)/rps_slice $(CHECKS_OPENROAD) tests/cases/floorplan_slice.tcl > $(CHECKS_BAD)/fixture_rps_slice.log 2>&1
	FIXTURE_DIR=$(CHECKS_BAD)/rps_top $(CHECKS_OPENROAD) tests/cases/floorplan_top.tcl > $(CHECKS_BAD)/fixture_rps_top.log 2>&1
	@for level in rps_slice rps_top; do \
		echo "check-bad-inputs: good $$level fixture"; \
		LEVEL=$$level ODB=$(CHECKS_BAD)/$$level/3_place.odb FLOW_DIR=$(CHECKS_BAD)/$$level/flow \
			$(CHECKS_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_BAD)/fixture_$$level.check.log 2>&1 || \
			{ echo "check-bad-inputs: the good $$level fixture fails (see $(CHECKS_BAD)/fixture_$$level.check.log)" >&2; exit 1; }; \
	done
	@for spec in $(FLOORPLAN_FAULTS); do \
		level=$${spec%%:*}; fault=$${spec#*:}; case_dir=$(CHECKS_BAD)/$$level.$$fault; \
		echo "check-bad-inputs: floorplan $$level $$fault"; \
		FIXTURE_DIR=$(CHECKS_BAD)/$$level BAD_DIR=$$case_dir LEVEL=$$level FAULT=$$fault \
			$(CHECKS_OPENROAD) tests/cases/floorplan_faults.tcl > $$case_dir.build.log 2>&1 || \
			{ echo "check-bad-inputs: could not make the $$fault fault (see $$case_dir.build.log)" >&2; exit 1; }; \
		LEVEL=$$level ODB=$$case_dir/3_place.odb FLOW_DIR=$$case_dir/flow \
			$(CHECKS_OPENROAD) scripts/check_floorplan.tcl > $$case_dir.log 2>&1; status=$$?; \
		if [ $$status -ne 1 ] || ! grep FAIL $$case_dir.log | grep -qF -f $$case_dir/expected; then \
			echo "check-bad-inputs: the $$level $$fault fault gave status $$status or missed its finding (see $$case_dir.log)" >&2; exit 1; \
		fi; \
	done
	@echo "check-bad-inputs: every check rejected its bad inputs"

# spare cells of each level from its final database, or of the level given in LEVEL and ODB
SPARE_MAP_DIR ?= build/spare_map
SPARE_MAP_BAD := $(SPARE_MAP_DIR)/bad
SPARE_MAP_SLICE ?= build/rps_slice/6_final.odb
SPARE_MAP_TOP ?= build/rps_top/6_final.odb
SPARE_MAP_DATABASES := $(if $(LEVEL),$(LEVEL):$(ODB),rps_slice:$(SPARE_MAP_SLICE) rps_top:$(SPARE_MAP_TOP))

.PHONY: spare-map spare-map-bad

spare-map:
	@for spec in $(SPARE_MAP_DATABASES); do \
		LEVEL=$${spec%%:*} ODB=$${spec#*:} SPARE_MAP_DIR=$(SPARE_MAP_DIR) \
			$(CHECKS_OPENROAD) scripts/spare_map.tcl || exit $$?; \
	done

# each case breaks the spares in a copy of a final database, and must be rejected with status 1 and its
# finding, and write no map, because status 2 means that the map could not be made
define spare_map_rejection
	@echo "spare-map-bad: $(1) $(2)"
	@LEVEL=$(1) SPARE_MAP_GOOD=$(3) SPARE_MAP_FAULT=$(2) SPARE_MAP_BAD_ODB=$(SPARE_MAP_BAD)/$(1).$(2).odb \
		$(CHECKS_OPENROAD) tests/cases/spare_map_faults.tcl > $(SPARE_MAP_BAD)/$(1).$(2).build.log 2>&1 || \
		{ echo "spare-map-bad: could not make the $(1) $(2) case (see $(SPARE_MAP_BAD)/$(1).$(2).build.log)" >&2; exit 1; }
	@LEVEL=$(1) ODB=$(SPARE_MAP_BAD)/$(1).$(2).odb SPARE_MAP_DIR=$(SPARE_MAP_BAD)/$(1).$(2) \
		$(CHECKS_OPENROAD) scripts/spare_map.tcl > $(SPARE_MAP_BAD)/$(1).$(2).log 2>&1; \
	status=$$?; rm -f $(SPARE_MAP_BAD)/$(1).$(2).odb; \
	if [ $$status -ne 1 ] || ! grep FAIL $(SPARE_MAP_BAD)/$(1).$(2).log | grep -qF "$(4)" || \
			[ -e $(SPARE_MAP_BAD)/$(1).$(2)/$(1).txt ]; then \
		echo "spare-map-bad: the $(1) $(2) case gave status $$status or missed its finding (see $(SPARE_MAP_BAD)/$(1).$(2).log)" >&2; \
		exit 1; \
	fi
	@grep FAIL $(SPARE_MAP_BAD)/$(1).$(2).log | grep -F "$(4)" | head -1
endef

spare-map-bad:
	rm -rf $(SPARE_MAP_BAD)
	mkdir -p $(SPARE_MAP_BAD)
	@echo "spare-map-bad: the unchanged databases"
	@$(MAKE) --no-print-directory spare-map SPARE_MAP_DIR=$(SPARE_MAP_BAD)/good LEVEL= > $(SPARE_MAP_BAD)/good.log 2>&1 || \
		{ echo "spare-map-bad: an unchanged database fails (see $(SPARE_MAP_BAD)/good.log)" >&2; exit 1; }
	$(call spare_map_rejection,rps_slice,region,$(SPARE_MAP_SLICE),region east rows has no spare cluster)
	$(call spare_map_rejection,rps_slice,untied,$(SPARE_MAP_SLICE),spare_c3_nand2_0/B is not tied)
	$(call spare_map_rejection,rps_top,region,$(SPARE_MAP_TOP),region merge has no spare cluster)
	@echo "spare-map-bad: every bad database was rejected"
