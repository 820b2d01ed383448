TOP := build/rps_top
TOP_CONFIG := $(ROOT)/flow/rps_top/config.mk
TOP_NETLIST := $(TOP)/1_synth.v
TOP_SLICE_VIEWS := build/rps_slice/views/rps_slice.lef build/rps_slice/views/rps_slice_slow.lib \
	build/rps_slice/views/rps_slice_fast.lib build/rps_slice/views/rps_slice_typical.lib

# the slice's list, so that both levels map to the same cells
TOP_DONT_USE := $(SLICE_DONT_USE)
ifeq ($(strip $(TOP_DONT_USE)),)
$(error the top's dont-use list comes from SLICE_DONT_USE, which is empty)
endif

ORFS_TOP := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(ROOT)/$(TOP)/orfs DONT_USE_CELLS="$(TOP_DONT_USE) SDF*"
ORFS_TOP_RESULTS := $(TOP)/orfs/results/asap7/rps_top/base
ORFS_TOP_VARIABLES := VERILOG_FILES SDC_FILE TECH_LEF SC_LEF ADDITIONAL_LEFS WC_LIB_FILES BC_LIB_FILES \
	TC_LIB_FILES TAP_CELL_NAME PLACE_SITE MAKE_TRACKS SET_RC_TCL PLATFORM_TCL MAX_ROUTING_LAYER RCX_RULES \
	FILL_CELLS GDS_FILES KLAYOUT_TECH_FILE

export TOP_VARS := $(ROOT)/$(TOP)/orfs.vars
export TOP_MODE := func
export TOP_FUNC_SDC := $(ROOT)/constraints/rps_top.func.sdc
export TOP_SHIFT_SDC := $(ROOT)/constraints/rps_top.shift.sdc
export TOP_REPORTS := $(ROOT)/$(TOP)/reports
export TOP_DONT_USE

# the top's layout stages run on a pinned number of threads, so that their results repeat exactly
TOP_THREADS := 8
TOP_STAGE := NUM_CORES=$(TOP_THREADS) flow/top/stage.sh
TOP_COMMON := flow/top/stage.sh flow/top/load.tcl flow/scripts/scan.tcl \
	constraints/rps_top.func.sdc constraints/rps_top.shift.sdc $(TOP)/orfs.vars $(TOP_SLICE_VIEWS)
TOP_SETTINGS := $(TOP_DONT_USE) threads $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-place top-report

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP)/2_3_pdn.odb
top-place: $(TOP)/3_place.checked
top-report: $(TOP)/4_report.done

# settings that ORFS resolves for the top
$(TOP)/orfs.vars: $(PLATFORM_DIR)/config.mk $(TOP_CONFIG) FORCE
	@mkdir -p $(@D)
	@$(ORFS_TOP) $(addprefix print-,$(ORFS_TOP_VARIABLES)) | grep -E '^[A-Z_]+: ' | sed 's|$(ROOT)/||g' > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# synthesis, with the slices as black boxes
$(TOP)/stamps/synth: $(TOP)/orfs.vars FORCE
	@$(STAMP) $@ "$(TOP_DONT_USE)" flow/rps_top/config.mk build/rps_slice/views/rps_slice_slow.lib \
		$$(sed -n 's/^VERILOG_FILES: //p; s/^SDC_FILE: //p' $(TOP)/orfs.vars) $(PLATFORM_COPY)

$(TOP_NETLIST): $(TOP)/stamps/synth
	rm -rf $(TOP)/orfs/results $(TOP)/orfs/logs $(TOP)/orfs/reports $(TOP)/orfs/objects
	$(ORFS_TOP) do-yosys-canonicalize
	scripts/timed.sh "rps_top synthesis" $(ORFS_TOP) do-yosys
	mkdir -p $(TOP_REPORTS)
	cp $(TOP)/orfs/reports/asap7/rps_top/base/synth_stat.txt $(TOP_REPORTS)/1_synth_stat.txt
	scripts/check_withdrawn_shape.sh $(ORFS_TOP_RESULTS)/1_2_yosys.v
	cp $(ORFS_TOP_RESULTS)/1_2_yosys.v $@

# floorplan, pins and power grid
$(TOP)/stamps/floorplan: $(TOP_NETLIST) FORCE
	@$(STAMP) $@ "$(TOP_SETTINGS)" $(TOP_COMMON) flow/top/floorplan.tcl $(TOP_NETLIST)

$(TOP)/2_1_floorplan.odb: $(TOP)/stamps/floorplan
	$(TOP_STAGE) floorplan $(TOP_NETLIST) $@

$(TOP)/stamps/pins: $(TOP)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ "$(TOP_SETTINGS)" $(TOP_COMMON) flow/top/pins.tcl $(TOP)/2_1_floorplan.odb

$(TOP)/2_2_pins.odb: $(TOP)/stamps/pins
	$(TOP_STAGE) pins $(TOP)/2_1_floorplan.odb $@

$(TOP)/stamps/pdn: $(TOP)/2_2_pins.odb FORCE
	@$(STAMP) $@ "$(TOP_SETTINGS)" $(TOP_COMMON) flow/top/pdn.tcl $(TOP)/2_2_pins.odb

$(TOP)/2_3_pdn.odb: $(TOP)/stamps/pdn
	$(TOP_STAGE) pdn $(TOP)/2_2_pins.odb $@

# placement and its check
$(TOP)/stamps/place: $(TOP)/2_3_pdn.odb FORCE
	@$(STAMP) $@ "$(TOP_SETTINGS)" $(TOP_COMMON) flow/top/place.tcl flow/scripts/spare.tcl $(TOP)/2_3_pdn.odb

$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(TOP_STAGE) place $(TOP)/2_3_pdn.odb $@

$(TOP)/stamps/check: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ "$(TOP_SETTINGS)" $(TOP_COMMON) flow/top/check.tcl $(TOP)/3_place.odb

$(TOP)/3_place.checked: $(TOP)/stamps/check
	TOP_MODE=shift $(TOP_STAGE) check $(TOP)/3_place.odb $(TOP)/3_place.shift_checked
	$(TOP_STAGE) check $(TOP)/3_place.odb $@

# reports and picture
$(TOP)/stamps/report: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ "$(TOP_SETTINGS)" $(TOP_COMMON) flow/top/report.tcl scripts/count_vt.tcl $(TOP)/3_place.odb

# the flavour count fails the report when the SLVT share is over its limit
$(TOP)/4_report.done: $(TOP)/stamps/report
	mkdir -p $(TOP_REPORTS)
	NETLIST=$(TOP)/3_place.odb openroad -exit -no_init -no_splash scripts/count_vt.tcl > $(TOP_REPORTS)/4_vt.rpt 2>&1; \
		status=$$?; cat $(TOP_REPORTS)/4_vt.rpt; exit $$status
	$(TOP_STAGE) report $(TOP)/3_place.odb $@

# timing of a stage's database in each mode, one corner a session as at sign-off, since with both corners
# loaded the divided and forwarded clocks take the slow corner's latency at the fast one
define top_timing
	TOP_MODE=func TOP_CORNERS=WC $(TOP_STAGE) timing $(1) $(basename $(1)).func_WC.timing
	TOP_MODE=func TOP_CORNERS=BC $(TOP_STAGE) timing $(1) $(basename $(1)).func_BC.timing
	TOP_MODE=shift TOP_CORNERS=WC $(TOP_STAGE) timing $(1) $(basename $(1)).shift_WC.timing
	TOP_MODE=shift TOP_CORNERS=BC $(TOP_STAGE) timing $(1) $(basename $(1)).shift_BC.timing
endef

.PHONY: top-cts top-route top-eco top-final

top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_eco.odb
top-final: $(TOP)/6_final.odb

# clock tree and setup repair, then hold at the fast and the slow corner and in shift mode, whose clocks differ
# the typical corner is loaded beside the slow and fast ones for the clock pin slew limit. Shift mode has
# no divided clock, so its hold session takes both corners
$(TOP)/stamps/cts: $(TOP)/3_place.odb $(TOP)/3_place.checked FORCE
	@$(STAMP) $@ "$(TOP_SETTINGS)" $(TOP_COMMON) flow/top/cts.tcl flow/top/hold.tcl flow/top/timing.tcl \
		$(TOP)/3_place.odb

$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	TOP_CORNERS="WC BC TC" $(TOP_STAGE) cts $(TOP)/3_place.odb $(TOP)/4_1_cts.odb
	TOP_CORNERS=BC $(TOP_STAGE) hold $(TOP)/4_1_cts.odb $(TOP)/4_2_hold.odb
	TOP_CORNERS=WC $(TOP_STAGE) hold $(TOP)/4_2_hold.odb $(TOP)/4_3_hold.odb
	TOP_MODE=shift $(TOP_STAGE) hold $(TOP)/4_3_hold.odb $@
	$(call top_timing,$@)

# global route, then slew, capacitance, setup and hold repaired on its parasitics, one corner and mode a
# session, since with several corners loaded the divided clock takes the slow corner's latency up to its gate
# at the others. Each step writes its database, so that a change reruns the steps from there on
$(TOP)/stamps/grt: $(TOP)/4_cts.odb FORCE
	@$(STAMP) $@ "$(TOP_SETTINGS)" $(TOP_COMMON) flow/top/global_route.tcl $(TOP)/4_cts.odb

$(TOP)/5_1_grt.odb: $(TOP)/stamps/grt
	TOP_CORNERS=WC $(TOP_STAGE) global_route $(TOP)/4_cts.odb $@

define top_route_repair
$(TOP)/stamps/route_$(1): $(4) FORCE
	@$$(STAMP) $$@ "$$(TOP_SETTINGS)" $$(TOP_COMMON) flow/top/route_repair.tcl $(4)

$(TOP)/5_$(1)_$(2)_$(3).odb: $(TOP)/stamps/route_$(1)
	TOP_MODE=$(2) TOP_CORNERS=$(3) $$(TOP_STAGE) route_repair $(4) $$@
endef
$(eval $(call top_route_repair,2,func,WC,$(TOP)/5_1_grt.odb))
$(eval $(call top_route_repair,3,func,BC,$(TOP)/5_2_func_WC.odb))
$(eval $(call top_route_repair,4,shift,BC,$(TOP)/5_3_func_BC.odb))
$(eval $(call top_route_repair,5,func,TC,$(TOP)/5_4_shift_BC.odb))
$(eval $(call top_route_repair,6,shift,TC,$(TOP)/5_5_func_TC.odb))
TOP_GLOBAL_ROUTED := $(TOP)/5_6_shift_TC.odb

# timing of a stage's database at every corner in each mode, each a session
define top_timing_session
	$(4) TOP_MODE=$(2) TOP_CORNERS=$(3) $(TOP_STAGE) $(5) $(1) $(basename $(1)).$(2)_$(3).$(5)

endef
top_timing_corners = $(foreach mode,func shift,$(foreach corner,WC BC TC,$(call top_timing_session,$(1),$(mode),$(corner),$(2),$(3))))

# detailed routing starts only when the repaired global route meets setup and comes within the floor of
# meeting hold in every mode and at every corner, each a session, since the ECO is meant only to finish
# what extraction adds
TOP_HOLD_FLOOR := -5
$(TOP)/stamps/route_judge: $(TOP_GLOBAL_ROUTED) FORCE
	@$(STAMP) $@ "$(TOP_SETTINGS) floor $(TOP_HOLD_FLOOR)" $(TOP_COMMON) flow/top/route_judge.tcl $(TOP_GLOBAL_ROUTED)

$(TOP)/5_6_judged: $(TOP)/stamps/route_judge
	$(call top_timing_corners,$(TOP_GLOBAL_ROUTED),TOP_HOLD_FLOOR=$(TOP_HOLD_FLOOR),route_judge)
	echo "$(TOP_GLOBAL_ROUTED) within the hold floor of $(TOP_HOLD_FLOOR) ps" > $@

# the judgement must stop the flow on the global route before its repairs, whose hold at the fast corner
# misses by more than the floor
.PHONY: top-route-judge-bad
top-route-judge-bad: $(TOP)/5_1_grt.odb
	mkdir -p $(TOP)/judge_bad
	-TOP_HOLD_FLOOR=$(TOP_HOLD_FLOOR) TOP_MODE=func TOP_CORNERS=BC $(TOP_STAGE) route_judge $(TOP)/5_1_grt.odb \
		$(TOP)/judge_bad/5_1_grt.func_BC.route_judge
	@test ! -e $(TOP)/judge_bad/5_1_grt.func_BC.route_judge && \
		grep -q 'route judge: func at BC misses' $(TOP)/judge_bad/logs/5_1_grt.func_BC.route_judge.log || \
		{ echo "top-route-judge-bad: the unrepaired global route was not rejected"; exit 1; }
	@echo "top-route-judge-bad: the unrepaired global route was rejected"

# detailed route with fill, then its extraction, from which its timing is read
$(TOP)/stamps/route: $(TOP_GLOBAL_ROUTED) $(TOP)/5_6_judged FORCE
	@$(STAMP) $@ "$(TOP_SETTINGS)" $(TOP_COMMON) flow/top/route.tcl flow/top/extract.tcl flow/top/timing.tcl \
		$(TOP_GLOBAL_ROUTED)

$(TOP)/5_route.odb: $(TOP)/stamps/route
	$(TOP_STAGE) route $(TOP_GLOBAL_ROUTED) $@
	$(TOP_STAGE) extract $@ $(TOP)/5_route.spef
	$(call top_timing_corners,$@,,timing)

# hold repair on the routed database from extracted parasitics, one corner and mode a session, each of which
# copies its input when it finds nothing to repair
$(TOP)/stamps/eco: $(TOP)/5_route.odb FORCE
	@$(STAMP) $@ "$(TOP_SETTINGS)" $(TOP_COMMON) flow/top/eco.tcl flow/top/eco_route.tcl flow/top/wire_ends.tcl \
		flow/top/extract.tcl flow/top/timing.tcl $(TOP)/5_route.odb

$(TOP)/5_eco.odb: $(TOP)/stamps/eco
	TOP_CORNERS=BC $(TOP_STAGE) eco $(TOP)/5_route.odb $(TOP)/5_1_eco.odb
	TOP_CORNERS=WC $(TOP_STAGE) eco $(TOP)/5_1_eco.odb $(TOP)/5_2_eco.odb
	TOP_MODE=shift TOP_CORNERS=BC $(TOP_STAGE) eco $(TOP)/5_2_eco.odb $@

# final database, DEF, netlist, GDS with the slice's layout in each slice, extracted parasitics and picture,
# under the names that sign-off reads
export TOP_SLICE_GDS := $(ROOT)/build/rps_slice/final.gds

$(TOP)/stamps/final: $(TOP)/5_eco.odb FORCE
	@$(STAMP) $@ "$(TOP_SETTINGS)" $(TOP_COMMON) flow/top/final.tcl flow/top/stream.py scripts/gds_cells.py \
		flow/top/timing.tcl $(TOP)/5_eco.odb build/rps_slice/final.gds

$(TOP)/6_final.odb: $(TOP)/stamps/final
	TOP_CORNERS="WC BC TC" $(TOP_STAGE) final $(TOP)/5_eco.odb $@
	$(call top_timing,$@)
	ln -sf 6_final.odb $(TOP)/final.odb
	ln -sf 6_final.gds $(TOP)/final.gds

# supply bumps as the IR-drop analysis's source points, printed for the sign-off configuration
.PHONY: top-bumps
top-bumps: $(TOP)/6_final.odb
	BUMPS_DATABASE=$(TOP)/6_final.odb openroad -exit -no_init -no_splash flow/top/bumps.tcl

# the sign-off configuration's source points against what bumps.tcl prints on the grid database, whose M9
# straps the later stages keep, then the case that the comparison must reject (status 1, not 2, which is a
# file that cannot be read): the same output with one point moved
.PHONY: top-bumps-check
top-bumps-check: $(TOP)/2_3_pdn.odb
	BUMPS_DATABASE=$(TOP)/2_3_pdn.odb openroad -exit -no_init -no_splash flow/top/bumps.tcl > $(TOP)/bumps.txt
	scripts/check_bumps.py signoff/rps_top.toml $(TOP)/bumps.txt
	sed '0,/^    \["M9", /s/^    \["M9", /    ["M9", 1/' $(TOP)/bumps.txt > $(TOP)/bumps_moved.txt
	scripts/check_bumps.py signoff/rps_top.toml $(TOP)/bumps_moved.txt; test $$? -eq 1

# each rail's static drop summed over both levels' sign-off runs, after the case that the sum must reject
# (status 1, not 2, which is a sum that cannot be formed)
IR_TOP_REPORT ?= build/so/top_full/report.json
IR_SLICE_REPORT ?= build/signoff/rps_slice/report.json

.PHONY: ir-sum
ir-sum:
	scripts/ir_sum.py tests/cases/ir_sum_over.json tests/cases/ir_sum_over.json; test $$? -eq 1
	scripts/ir_sum.py $(IR_TOP_REPORT) $(IR_SLICE_REPORT)

# flat timing across the hierarchy: each level's final netlist and parasitics as its sign-off run exported
# them, the top linked with the slices as netlists, in a session for each mode and corner
FLAT := $(TOP)/flat
FLAT_SIGNOFF ?= build/signoff
FLAT_SLICE_LIBS = $$(sed -n 's/^$(1)_LIB_FILES: //p' $(SLICE)/orfs.vars)

# each session writes its result line last, so a session that stops early leaves none and fails here
define flat_session
	-FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_EXTRACTION=$(3) FLAT_FOLDER=$(FLAT) FLAT_SIGNOFF=$(FLAT_SIGNOFF) \
		FLAT_LIBS="$(call FLAT_SLICE_LIBS,$(2))" sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/$(1).$(2).log 2>&1
	@cat $(FLAT)/$(1).$(2).result 2>/dev/null || echo "flat $(1) $(2): no result, see $(FLAT)/$(1).$(2).log"

endef

.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT)
	rm -f $(FLAT)/*.result
	$(foreach mode,func shift,$(call flat_session,$(mode),WC,SS)$(call flat_session,$(mode),BC,FF))
	@for mode in func shift; do for corner in WC BC; do \
		grep -q ': pass$$' $(FLAT)/$$mode.$$corner.result 2>/dev/null || { echo "flat timing fails in $$mode at $$corner"; exit 1; }; \
	done; done
	@echo "flat timing: every slack in both modes at both corners is positive"

# a session whose extra constraint takes 400 ps of the core clock's setup margin, which must fail
.PHONY: flat-timing-bad
flat-timing-bad:
	mkdir -p $(FLAT)/bad
	-FLAT_MODE=func FLAT_CORNER=WC FLAT_EXTRACTION=SS FLAT_FOLDER=$(FLAT)/bad FLAT_SIGNOFF=$(FLAT_SIGNOFF) \
		FLAT_EXTRA_SDC=tests/cases/flat_timing_uncertainty.sdc FLAT_LIBS="$(call FLAT_SLICE_LIBS,WC)" \
		sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/bad/func.WC.log 2>&1
	@grep -q ': fail$$' $(FLAT)/bad/func.WC.result 2>/dev/null || \
		{ echo "flat-timing-bad: the session with 400 ps more uncertainty did not fail (see $(FLAT)/bad/func.WC.log)"; exit 1; }
	@cat $(FLAT)/bad/func.WC.result
