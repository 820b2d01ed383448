SLICE := build/rps_slice
SLICE_CONFIG := $(ROOT)/flow/rps_slice/config.mk
SLICE_NETLIST := $(SLICE)/1_synth.v

# the platform's list bars the clock gates that the RTL instantiates, so this one replaces it. DFFHQx4 has
# no scan twin, and scan flops are barred in synthesis only, because the floorplan stage swaps them in
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*

ORFS_SLICE := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
	WORK_HOME=$(ROOT)/$(SLICE)/orfs DONT_USE_CELLS="$(SLICE_DONT_USE) SDF*"
ORFS_SLICE_RESULTS := $(SLICE)/orfs/results/asap7/rps_slice/base
ORFS_SLICE_VARIABLES := VERILOG_FILES SDC_FILE TECH_LEF SC_LEF ADDITIONAL_LEFS WC_LIB_FILES BC_LIB_FILES \
	TC_LIB_FILES TAP_CELL_NAME PLACE_SITE MAKE_TRACKS SET_RC_TCL PLATFORM_TCL RCX_RULES FILL_CELLS \
	GDS_FILES KLAYOUT_TECH_FILE

export SLICE_VARS := $(ROOT)/$(SLICE)/orfs.vars
export SLICE_MODE := func
export SLICE_FUNC_SDC := $(ROOT)/constraints/rps_slice.func.sdc
export SLICE_SHIFT_SDC := $(ROOT)/constraints/rps_slice.shift.sdc
export SLICE_VIEWS_SDC := $(ROOT)/$(SLICE)/rps_slice.views.sdc
SLICE_VIEWS_CONSTRAINTS := $(SLICE)/rps_slice.views.sdc
export SLICE_REPORTS := $(ROOT)/$(SLICE)/reports
export SLICE_DONT_USE
export NUM_CORES := 4

# the slice's layout stages run on a pinned number of threads, so that their results repeat exactly
SLICE_THREADS := 8
SLICE_STAGE := NUM_CORES=$(SLICE_THREADS) flow/scripts/stage.sh
SLICE_COMMON := flow/scripts/stage.sh flow/scripts/load.tcl flow/scripts/scan.tcl \
	constraints/rps_slice.func.sdc constraints/rps_slice.shift.sdc $(SLICE)/orfs.vars
SLICE_SETTINGS := $(SLICE_DONT_USE) threads $(SLICE_THREADS)

.PHONY: slice-synth slice-floorplan slice-place slice-report slice-early-views slice-cts slice-route \
	slice-eco slice-final slice-views slice-feed-points check-netlists

slice-synth: $(SLICE_NETLIST)
slice-floorplan: $(SLICE)/2_3_pdn.odb
slice-place: $(SLICE)/3_place.checked
slice-report: $(SLICE)/4_report.done
slice-early-views: $(SLICE)/views/early.done
slice-cts: $(SLICE)/4_cts.odb
slice-route: $(SLICE)/5_route.odb
slice-eco: $(SLICE)/5_eco.odb
slice-final: $(SLICE)/6_final.odb
slice-views: $(SLICE)/views/final.done

# settings that ORFS resolves for the slice
$(SLICE)/orfs.vars: $(PLATFORM_DIR)/config.mk $(SLICE_CONFIG) FORCE
	@mkdir -p $(@D)
	@$(ORFS_SLICE) $(addprefix print-,$(ORFS_SLICE_VARIABLES)) | grep -E '^[A-Z_]+: ' | sed 's|$(ROOT)/||g' > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# synthesis
$(SLICE)/stamps/synth: $(SLICE)/orfs.vars FORCE
	@$(STAMP) $@ "$(SLICE_DONT_USE)" flow/rps_slice/config.mk \
		$$(sed -n 's/^VERILOG_FILES: //p; s/^SDC_FILE: //p' $(SLICE)/orfs.vars) $(PLATFORM_COPY)

$(SLICE_NETLIST): $(SLICE)/stamps/synth
	rm -rf $(SLICE)/orfs/results $(SLICE)/orfs/logs $(SLICE)/orfs/reports $(SLICE)/orfs/objects
	$(ORFS_SLICE) do-yosys-canonicalize
	scripts/timed.sh "rps_slice synthesis" $(ORFS_SLICE) do-yosys
	mkdir -p $(SLICE_REPORTS)
	cp $(SLICE)/orfs/reports/asap7/rps_slice/base/synth_stat.txt $(SLICE_REPORTS)/1_synth_stat.txt
	scripts/check_withdrawn_shape.sh $(ORFS_SLICE_RESULTS)/1_2_yosys.v
	cp $(ORFS_SLICE_RESULTS)/1_2_yosys.v $@

# floorplan, pins and power grid
$(SLICE)/stamps/floorplan: $(SLICE_NETLIST) FORCE
	@$(STAMP) $@ "$(SLICE_SETTINGS)" $(SLICE_COMMON) flow/scripts/floorplan.tcl $(SLICE_NETLIST)

$(SLICE)/2_1_floorplan.odb: $(SLICE)/stamps/floorplan
	$(SLICE_STAGE) floorplan $(SLICE_NETLIST) $@

$(SLICE)/stamps/pins: $(SLICE)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ "$(SLICE_SETTINGS)" $(SLICE_COMMON) flow/scripts/pins.tcl $(SLICE)/2_1_floorplan.odb

$(SLICE)/2_2_pins.odb: $(SLICE)/stamps/pins
	$(SLICE_STAGE) pins $(SLICE)/2_1_floorplan.odb $@

$(SLICE)/stamps/pdn: $(SLICE)/2_2_pins.odb FORCE
	@$(STAMP) $@ "$(SLICE_SETTINGS)" $(SLICE_COMMON) flow/scripts/pdn.tcl $(SLICE)/2_2_pins.odb

$(SLICE)/2_3_pdn.odb: $(SLICE)/stamps/pdn
	$(SLICE_STAGE) pdn $(SLICE)/2_2_pins.odb $@

# placement and its check
$(SLICE)/stamps/place: $(SLICE)/2_3_pdn.odb FORCE
	@$(STAMP) $@ "$(SLICE_SETTINGS)" $(SLICE_COMMON) flow/scripts/place.tcl flow/scripts/spare.tcl \
		$(SLICE)/2_3_pdn.odb

$(SLICE)/3_place.odb: $(SLICE)/stamps/place
	$(SLICE_STAGE) place $(SLICE)/2_3_pdn.odb $@

$(SLICE)/stamps/check: $(SLICE)/3_place.odb FORCE
	@$(STAMP) $@ "$(SLICE_SETTINGS)" $(SLICE_COMMON) flow/scripts/check.tcl $(SLICE)/3_place.odb

$(SLICE)/3_place.checked: $(SLICE)/stamps/check
	SLICE_MODE=shift $(SLICE_STAGE) check $(SLICE)/3_place.odb $(SLICE)/3_place.shift_checked
	$(SLICE_STAGE) check $(SLICE)/3_place.odb $@

# reports and picture
$(SLICE)/stamps/report: $(SLICE)/3_place.odb FORCE
	@$(STAMP) $@ "$(SLICE_SETTINGS)" $(SLICE_COMMON) flow/scripts/report.tcl $(SLICE)/3_place.odb

$(SLICE)/4_report.done: $(SLICE)/stamps/report
	$(SLICE_STAGE) report $(SLICE)/3_place.odb $@

# clock tree and timing repair
# the typical corner is loaded beside the slow and fast ones for the clock pin slew limit
$(SLICE)/stamps/cts: $(SLICE)/3_place.odb $(SLICE)/3_place.checked FORCE
	@$(STAMP) $@ "$(SLICE_SETTINGS)" $(SLICE_COMMON) flow/scripts/cts.tcl $(SLICE)/3_place.odb

$(SLICE)/4_cts.odb: $(SLICE)/stamps/cts
	SLICE_CORNERS="WC BC TC" $(SLICE_STAGE) cts $(SLICE)/3_place.odb $@

# routing, with decap before the detailed route and fill after it
$(SLICE)/stamps/route: $(SLICE)/4_cts.odb FORCE
	@$(STAMP) $@ "$(SLICE_SETTINGS)" $(SLICE_COMMON) flow/scripts/route.tcl $(SLICE)/4_cts.odb

$(SLICE)/5_route.odb: $(SLICE)/stamps/route
	$(SLICE_STAGE) route $(SLICE)/4_cts.odb $@

# repair of what extraction still shows on the routed slice, which copies the database when nothing misses
$(SLICE)/stamps/eco: $(SLICE)/5_route.odb FORCE
	@$(STAMP) $@ "$(SLICE_SETTINGS)" $(SLICE_COMMON) flow/scripts/eco.tcl $(SLICE)/5_route.odb

$(SLICE)/5_eco.odb: $(SLICE)/stamps/eco
	$(SLICE_STAGE) eco $(SLICE)/5_route.odb $@

# final database, DEF, GDS, extracted parasitics and picture, under the names that sign-off and the top read
$(SLICE)/stamps/final: $(SLICE)/5_eco.odb FORCE
	@$(STAMP) $@ "$(SLICE_SETTINGS)" $(SLICE_COMMON) flow/scripts/final.tcl $(SLICE)/5_eco.odb

$(SLICE)/6_final.odb: $(SLICE)/stamps/final
	SLICE_CORNERS="WC BC TC" $(SLICE_STAGE) final $(SLICE)/5_eco.odb $@
	ln -sf 6_final.odb $(SLICE)/final.odb
	ln -sf 6_final.gds $(SLICE)/final.gds

# feed points of the slice's IR-drop analysis, printed for the sign-off configuration
slice-feed-points: $(SLICE)/6_final.odb
	SLICE_DATABASE=$(SLICE)/6_final.odb openroad -exit -no_init -no_splash flow/scripts/feed_points.tcl

# timing views and abstract
# the views' constraints give the ports no driving cell and the outputs no load, because write_timing_model
# counts both into the arcs that it writes, on top of the slew and load that the top then gives them: with
# the 5 fF port load the fast view's clock-to-output came out about 7 ps late, which hid hold misses at the
# top. Each Liberty view is written in a session with its corner alone, since with several corners loaded
# every view takes the slow clock to output. The file is rewritten only when its content changes
$(SLICE_VIEWS_CONSTRAINTS): constraints/rps_slice.func.sdc FORCE
	@mkdir -p $(@D)
	@sed -e '/^set_driving_cell /d' -e '/^set_load /d' $< > $@.new
	@grep -q '^create_clock ' $@.new
	@! grep -q '^set_driving_cell \|^set_load ' $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

define slice_views
	SLICE_MODE=views $(SLICE_STAGE) views $(1) $(SLICE)/views/rps_slice.lef
	SLICE_MODE=views SLICE_CORNERS=WC $(SLICE_STAGE) views $(1) $(SLICE)/views/rps_slice_slow.lib
	SLICE_MODE=views SLICE_CORNERS=BC $(SLICE_STAGE) views $(1) $(SLICE)/views/rps_slice_fast.lib
	SLICE_MODE=views SLICE_CORNERS=TC $(SLICE_STAGE) views $(1) $(SLICE)/views/rps_slice_typical.lib
endef

# early views from placement, with ideal clocks, for the top's first floorplan and placement. They take
# the same names as the final views, which once written are not overwritten by them
$(SLICE)/stamps/early_views: $(SLICE)/3_place.odb $(SLICE_VIEWS_CONSTRAINTS) FORCE
	@$(STAMP) $@ "$(SLICE_SETTINGS)" $(SLICE_COMMON) flow/scripts/views.tcl $(SLICE)/3_place.odb \
		$(SLICE_VIEWS_CONSTRAINTS)

ifeq ($(wildcard $(SLICE)/views/final.done),)
$(SLICE)/views/early.done: $(SLICE)/stamps/early_views
	$(call slice_views,$(SLICE)/3_place.odb)
	echo "views from 3_place.odb" > $@
else
$(SLICE)/views/early.done: $(SLICE)/stamps/early_views
	echo "the final views stand in $(@D)" > $@
endif

# final views from the routed and extracted slice
$(SLICE)/stamps/final_views: $(SLICE)/6_final.odb $(SLICE_VIEWS_CONSTRAINTS) FORCE
	@$(STAMP) $@ "$(SLICE_SETTINGS)" $(SLICE_COMMON) flow/scripts/views.tcl $(SLICE)/6_final.odb \
		$(SLICE)/6_final.spef $(SLICE_VIEWS_CONSTRAINTS)

$(SLICE)/views/final.done: $(SLICE)/stamps/final_views
	$(call slice_views,$(SLICE)/6_final.odb)
	echo "views from 6_final.odb" > $@

# withdrawn macro shape
# the bad netlist passes only when the check rejects it (status 1), not when the check cannot run (status 2)
check-netlists: $(SLICE_NETLIST)
	scripts/check_withdrawn_shape.sh $(SLICE_NETLIST)
	scripts/check_withdrawn_shape.sh tests/cases/withdrawn_shape_netlist.v; test $$? -eq 1
