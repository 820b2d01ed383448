# views of both levels for integration, from the final databases and the last sign-off run's parasitics
# no layout stage is a prerequisite here, so that the target never rebuilds one
HANDOFF_DIR ?= build/handoff
HANDOFF_SLICE_ODB ?= build/rps_slice/6_final.odb
HANDOFF_SLICE_GDS ?= build/rps_slice/6_final.gds
HANDOFF_SLICE_DEF ?= build/rps_slice/6_final.def
HANDOFF_SLICE_VARS ?= build/rps_slice/orfs.vars
HANDOFF_SLICE_PARASITICS ?= build/signoff/rps_slice/parasitics
HANDOFF_SLICE_VIEWS ?= build/rps_slice/views
HANDOFF_TOP_ODB ?= build/rps_top/6_final.odb
HANDOFF_TOP_GDS ?= build/rps_top/6_final.gds
HANDOFF_TOP_DEF ?= build/rps_top/6_final.def
HANDOFF_TOP_VARS ?= build/rps_top/orfs.vars
HANDOFF_TOP_PARASITICS ?= build/signoff/rps_top/parasitics
HANDOFF_CONSTRAINTS ?= constraints

# supply pins of each abstract, on the top layer of the level's own grid
HANDOFF_SLICE_SUPPLY_LAYER := M5
HANDOFF_TOP_SUPPLY_LAYER := M9

HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_STA := sta -no_init -no_splash -exit
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
HANDOFF_RESULTS := ^(FAIL|gds|abstract|spef|liberty|layout|netlist|parasitics|constraints):

HANDOFF_INPUTS = $(HANDOFF_SLICE_ODB) $(HANDOFF_SLICE_GDS) $(HANDOFF_SLICE_DEF) $(HANDOFF_SLICE_VARS) \
	$(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_VARS) \
	$(HANDOFF_SLICE_VIEWS)/rps_slice.lef $(foreach role,slow typical fast,$(HANDOFF_SLICE_VIEWS)/rps_slice_$(role).lib) \
	$(foreach level,rps_slice rps_top,$(foreach mode,func shift,$(HANDOFF_CONSTRAINTS)/$(level).$(mode).sdc))

# read-back of the top's GDS, which also writes it, from the top's GDS, the slice's and the output. The
# library's cell GDS and both DEF files are its sources
handoff_gds = $(HANDOFF_PYTHON) scripts/handoff/gds.py $(1) $(2) $(3) $(HANDOFF_TOP_VARS) $(HANDOFF_TOP_DEF) $(HANDOFF_SLICE_DEF)

# level, SLICE or TOP, and the folder of the views when not HANDOFF_DIR
handoff_level = HANDOFF_LEVEL=$(1) HANDOFF_VARS=$(HANDOFF_$(2)_VARS) HANDOFF_ODB=$(HANDOFF_$(2)_ODB) \
	HANDOFF_DIR=$(or $(3),$(HANDOFF_DIR)) HANDOFF_LEVEL_DIR=$(or $(3),$(HANDOFF_DIR))/$(1)

# a session writes its log and shows its result lines. It fails on a FAIL line or a status other than 0,
# with the end of the log when the tool stopped before it could give a finding
define handoff_session
	@$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; status=$$?; \
	grep -E '$(HANDOFF_RESULTS)' $(HANDOFF_LOGS)/$(1).log; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(HANDOFF_LOGS)/$(1).log; then \
		grep -q '^FAIL' $(HANDOFF_LOGS)/$(1).log || tail -5 $(HANDOFF_LOGS)/$(1).log; \
		echo "handoff: $(1) failed with status $$status (see $(HANDOFF_LOGS)/$(1).log)" >&2; exit 1; \
	fi

endef

# parasitics as sign-off extracted them, and any corner that sign-off wrote none for extracted here with
# the rules and commands of the level's final stage
define handoff_parasitics
	@missing=""; \
	for corner in SS TT FF; do \
		if [ -r $(3)/$$corner.spef ]; then \
			cp $(3)/$$corner.spef $(HANDOFF_DIR)/$(1)/$(1).$$corner.spef; \
			echo "spef: $(1).$$corner.spef copied from $(3)/$$corner.spef" | tee -a $(HANDOFF_DIR)/sources.txt; \
		else \
			missing="$$missing $$corner"; \
		fi; \
	done; \
	if [ -n "$$missing" ]; then \
		echo "spef: sign-off wrote no $(1) parasitics at$$missing, which are extracted here"; \
		$(call handoff_level,$(1),$(2)) HANDOFF_CORNERS="$$missing" $(HANDOFF_OPENROAD) scripts/handoff/extract.tcl \
			> $(HANDOFF_LOGS)/$(1).extract.log 2>&1 || \
			{ tail -5 $(HANDOFF_LOGS)/$(1).extract.log; echo "handoff: extraction of $(1) failed" >&2; exit 1; }; \
		grep '^spef:' $(HANDOFF_LOGS)/$(1).extract.log | sed 's/$$/ with the platform rules, as sign-off wrote none/' | \
			tee -a $(HANDOFF_DIR)/sources.txt; \
	fi

endef

# each mode's constraints on the level's netlist, read as sign-off reads them with the tree built
define handoff_constraints
$(call handoff_session,$(1).$(3).sdc,$(call handoff_level,$(1),$(2)) HANDOFF_CORNERS=SS \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1).$(3).sdc \
	$(HANDOFF_STA) scripts/handoff/check_netlist.tcl)
endef

# constraints of a mode at a corner without the sign-off script, which the timer writes from the signed-off
# constraints and a session of its own reads back alone. The top's are written with the slice's abstract and
# view of the corner
define handoff_standalone
.PHONY: handoff-sdc-$(1).$(3).$(4)
handoff-sdc-$(1).$(3).$(4):
	$$(call handoff_session,$(1).$(3).$(4).write,$$(call handoff_level,$(1),$(2)) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
		HANDOFF_FIGURES=$$(HANDOFF_WORK)/$(1).$(3).$(4).figures HANDOFF_SLICE_LEF=$$(HANDOFF_SLICE_VIEWS)/rps_slice.lef \
		HANDOFF_SLICE_LIB=$$(HANDOFF_SLICE_VIEWS)/rps_slice_$$(handoff_role_$(4)).lib \
		$$(HANDOFF_OPENROAD) scripts/handoff/standalone_sdc.tcl)
	$$(call handoff_session,$(1).$(3).$(4).read,$$(call handoff_level,$(1),$(2)) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
		HANDOFF_FIGURES=$$(HANDOFF_WORK)/$(1).$(3).$(4).figures $$(HANDOFF_STA) scripts/handoff/check_sdc.tcl)

endef

handoff_standalone_runs := $(foreach mode,func shift,$(foreach corner,SS TT FF,rps_slice.$(mode).$(corner) rps_top.$(mode).$(corner)))
$(foreach mode,func shift,$(foreach corner,SS TT FF,$(eval $(call handoff_standalone,rps_slice,SLICE,$(mode),$(corner)))$(eval \
	$(call handoff_standalone,rps_top,TOP,$(mode),$(corner)))))

.PHONY: handoff-standalone
handoff-standalone: $(addprefix handoff-sdc-,$(handoff_standalone_runs))

# constraints of a timing view keep their clock and lose every port driver, load and forwarded clock
handoff_views_check = { grep -q '^create_clock ' $(1) && \
	! grep -q '^set_driving_cell \|^set_load \|create_generated_clock\|axi_clk_out' $(1); } || \
	{ echo "FAIL: $(1) has no clock or keeps a port driver, load or forwarded clock"; exit 1; }

# the slice's views of each corner by the names that the top's flow reads
handoff_role_SS := slow
handoff_role_TT := typical
handoff_role_FF := fast

.PHONY: handoff handoff-bad

handoff:
	@for file in $(HANDOFF_INPUTS); do \
		test -r $$file || { echo "handoff: $$file is missing, which make signoff builds" >&2; exit 1; }; \
	done
	@for folder in $(HANDOFF_SLICE_PARASITICS) $(HANDOFF_TOP_PARASITICS); do \
		ls $$folder/*.spef > /dev/null 2>&1 || \
			{ echo "handoff: no parasitics in $$folder, which the sign-off run writes" >&2; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/rps_slice $(HANDOFF_DIR)/rps_top $(HANDOFF_LOGS) $(HANDOFF_WORK) $(HANDOFF_DIR)/sources.txt
	mkdir -p $(HANDOFF_DIR)/rps_slice $(HANDOFF_DIR)/rps_top $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@date +%s > $(HANDOFF_WORK)/start
	@echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" > $(HANDOFF_DIR)/sources.txt

# constraints as signed off
	@for level in rps_slice rps_top; do for mode in func shift; do \
		cp $(HANDOFF_CONSTRAINTS)/$$level.$$mode.sdc $(HANDOFF_DIR)/$$level/; \
	done; done

# constraints of the timing views, without port drivers and loads, which write_timing_model would count
# into the arcs on top of those the parent gives the ports
# the top's also leave out the forwarded AXI clocks and the budgets that count from them. The model relates
# its checks only to clocks on its ports, so the registers on the divided clock would have no arcs and
# axi_clk_out one to itself; timed on clk through the gate, every AXI port has its arcs to clk
	sed -e '/^set_driving_cell /d' -e '/^set_load /d' $(HANDOFF_CONSTRAINTS)/rps_slice.func.sdc \
		> $(HANDOFF_WORK)/rps_slice.views.sdc
	sed -e '/^set_driving_cell /d' -e '/^set_load /d' -e '/^create_generated_clock /{:join' -e '/\\$$/{N;b join' -e '};d}' \
		-e '/^set_\(input\|output\)_delay -clock axi_clk_out /d' $(HANDOFF_CONSTRAINTS)/rps_top.func.sdc \
		> $(HANDOFF_WORK)/rps_top.views.sdc
	@for level in rps_slice rps_top; do $(call handoff_views_check,$(HANDOFF_WORK)/$$level.views.sdc); done

# layout
	cp $(HANDOFF_SLICE_GDS) $(HANDOFF_DIR)/rps_slice/rps_slice.gds
	$(call handoff_session,rps_top.gds,$(call handoff_gds,$(HANDOFF_TOP_GDS),$(HANDOFF_SLICE_GDS),$(HANDOFF_DIR)/rps_top/rps_top.gds))

# abstracts and netlists
	$(call handoff_session,rps_slice.abstract,$(call handoff_level,rps_slice,SLICE) \
		HANDOFF_SUPPLY_LAYER=$(HANDOFF_SLICE_SUPPLY_LAYER) $(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl)
	$(call handoff_session,rps_top.abstract,$(call handoff_level,rps_top,TOP) \
		HANDOFF_SUPPLY_LAYER=$(HANDOFF_TOP_SUPPLY_LAYER) $(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl)

# parasitics
	$(call handoff_parasitics,rps_slice,SLICE,$(HANDOFF_SLICE_PARASITICS))
	$(call handoff_parasitics,rps_top,TOP,$(HANDOFF_TOP_PARASITICS))

# timing views, one corner a session, since with several corners loaded every view takes the slow
# corner's clock to output. The top reads the slice's own view of the corner
	$(foreach corner,SS TT FF,$(call handoff_session,rps_slice.$(corner).lib,$(call handoff_level,rps_slice,SLICE) \
		HANDOFF_CORNER=$(corner) HANDOFF_VIEWS_SDC=$(HANDOFF_WORK)/rps_slice.views.sdc \
		$(HANDOFF_OPENROAD) scripts/handoff/liberty.tcl))
	$(foreach corner,SS TT FF,$(call handoff_session,rps_top.$(corner).lib,$(call handoff_level,rps_top,TOP) \
		HANDOFF_CORNER=$(corner) HANDOFF_VIEWS_SDC=$(HANDOFF_WORK)/rps_top.views.sdc \
		HANDOFF_SLICE_LIB=$(HANDOFF_SLICE_VIEWS)/rps_slice_$(handoff_role_$(corner)).lib \
		$(HANDOFF_OPENROAD) scripts/handoff/liberty.tcl))

# stand-alone constraints, two sessions at a time with one thread each
	@$(MAKE) --no-print-directory --output-sync=target -j 2 handoff-standalone HANDOFF_THREADS=1

# read-back of every view
	$(call handoff_session,rps_slice.layout,$(HANDOFF_PYTHON) scripts/handoff/check_layout.py rps_slice \
		$(HANDOFF_DIR)/rps_slice/rps_slice.gds $(HANDOFF_DIR)/rps_slice/rps_slice.lef $(HANDOFF_SLICE_VARS))
	$(call handoff_session,rps_top.layout,$(HANDOFF_PYTHON) scripts/handoff/check_layout.py rps_top \
		$(HANDOFF_DIR)/rps_top/rps_top.gds $(HANDOFF_DIR)/rps_top/rps_top.lef $(HANDOFF_TOP_VARS))
	$(call handoff_session,rps_slice.liberty,$(call handoff_level,rps_slice,SLICE) $(HANDOFF_STA) scripts/handoff/check_liberty.tcl)
	$(call handoff_session,rps_top.liberty,$(call handoff_level,rps_top,TOP) $(HANDOFF_STA) scripts/handoff/check_liberty.tcl)
	$(call handoff_session,rps_slice.netlist,$(call handoff_level,rps_slice,SLICE) HANDOFF_CORNERS="SS TT FF" \
		HANDOFF_NETLIST=$(HANDOFF_DIR)/rps_slice/rps_slice.v $(HANDOFF_STA) scripts/handoff/check_netlist.tcl)
	$(call handoff_session,rps_top.netlist,$(call handoff_level,rps_top,TOP) HANDOFF_CORNERS="SS TT FF" \
		HANDOFF_NETLIST=$(HANDOFF_DIR)/rps_top/rps_top.v $(HANDOFF_STA) scripts/handoff/check_netlist.tcl)
	$(foreach mode,func shift,$(call handoff_constraints,rps_slice,SLICE,$(mode))$(call handoff_constraints,rps_top,TOP,$(mode)))

	@cd $(HANDOFF_DIR) && sha256sum rps_slice/* rps_top/* > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF_DIR)/rps_slice $(HANDOFF_DIR)/rps_top | grep -c '\.') views in $(HANDOFF_DIR)," \
		"written and read back in $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start) )) s"

# each check of the read-back must reject a view with one fault, with status 1 and its finding, because a
# status of 2 or a Tcl error means that the check could not run. The cases take the views that
# 'make handoff' wrote into HANDOFF_DIR, and the slice's where both levels take the same check
HANDOFF_BAD = $(HANDOFF_DIR)/bad
HANDOFF_LIBRARY_GDS = $(shell sed -n 's/^GDS_FILES: //p' $(HANDOFF_TOP_VARS))
HANDOFF_GOOD = $(abspath $(HANDOFF_DIR))/rps_slice
handoff_comma := ,

define handoff_rejection
	@echo "handoff-bad: $(1)"
	@$(2) > $(HANDOFF_BAD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep '^FAIL' $(HANDOFF_BAD)/$(1).log | grep -qF "$(3)"; then \
		echo "handoff-bad: $(1) gave status $$status or missed its finding (see $(HANDOFF_BAD)/$(1).log)" >&2; exit 1; \
	fi; \
	grep '^FAIL' $(HANDOFF_BAD)/$(1).log | head -1 | cut -c1-200

endef

# the slice's views, of which a case replaces one file by a command's output, changed in exactly one line
# where the case asks for it
define handoff_bad_views
	@mkdir -p $(HANDOFF_BAD)/$(1)/rps_slice
	@ln -sf $(HANDOFF_GOOD)/* $(HANDOFF_BAD)/$(1)/rps_slice/
	@rm $(HANDOFF_BAD)/$(1)/rps_slice/$(2)
	@$(3) > $(HANDOFF_BAD)/$(1)/rps_slice/$(2)
	$(if $(4),@test "$$(diff $(HANDOFF_GOOD)/$(2) $(HANDOFF_BAD)/$(1)/rps_slice/$(2) | grep -c '^>')" -eq 1 || \
		{ echo "handoff-bad: the $(1) case did not change exactly one line of $(2)" >&2; exit 1; })

endef

handoff_bad_slice = $(call handoff_level,rps_slice,SLICE,$(HANDOFF_BAD)/$(1)) \
	HANDOFF_NETLIST=$(HANDOFF_BAD)/$(1)/rps_slice/rps_slice.v
handoff_bad_standalone = $(call handoff_level,rps_slice,SLICE,$(HANDOFF_BAD)/$(1)) HANDOFF_MODE=func HANDOFF_CORNER=SS \
	HANDOFF_FIGURES=$(HANDOFF_WORK)/rps_slice.func.SS.figures $(HANDOFF_STA) scripts/handoff/check_sdc.tcl

handoff-bad:
	@for file in $(HANDOFF_GOOD)/rps_slice.lef $(HANDOFF_GOOD)/rps_slice.func.SS.sdc $(HANDOFF_WORK)/rps_slice.func.SS.figures \
		$(HANDOFF_DIR)/rps_top/rps_top.gds; do \
		test -r $$file || { echo "handoff-bad: $$file is missing, which make handoff writes" >&2; exit 1; }; \
	done
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)

# constraints of a timing view that keep the port drivers
	$(call handoff_rejection,views_sdc,( $(call handoff_views_check,$(HANDOFF_CONSTRAINTS)/rps_top.func.sdc) ),keeps a port driver)

# abstract without supply pins on the layer that the check asks for
	@mkdir -p $(HANDOFF_BAD)/abstract_supply/rps_slice
	$(call handoff_rejection,abstract_supply,$(call handoff_bad_slice,abstract_supply) HANDOFF_SUPPLY_LAYER=M9 \
		$(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl,has no M9 pin for VDD)

# abstracts cut short, without the M2 blockage, and with a pin renamed
	$(call handoff_bad_views,lef_truncated,rps_slice.lef,head -n 2000 $(HANDOFF_GOOD)/rps_slice.lef)
	$(call handoff_rejection,lef_truncated,$(HANDOFF_PYTHON) scripts/handoff/check_layout.py rps_slice $(HANDOFF_GOOD)/rps_slice.gds \
		$(HANDOFF_BAD)/lef_truncated/rps_slice/rps_slice.lef $(HANDOFF_SLICE_VARS),does not read)
	$(call handoff_bad_views,lef_blockage,rps_slice.lef,sed '/^  OBS/$(handoff_comma)/^  END/{/LAYER M2 ;/{N;d}}' $(HANDOFF_GOOD)/rps_slice.lef)
	$(call handoff_rejection,lef_blockage,$(HANDOFF_PYTHON) scripts/handoff/check_layout.py rps_slice $(HANDOFF_GOOD)/rps_slice.gds \
		$(HANDOFF_BAD)/lef_blockage/rps_slice/rps_slice.lef $(HANDOFF_SLICE_VARS),on M2 are not blocked)
	$(call handoff_bad_views,lef_pin,rps_slice.lef,sed 's/^  \(PIN\|END\) arr_valid$$/  \1 arr_valid_spare/' $(HANDOFF_GOOD)/rps_slice.lef)
	$(call handoff_rejection,lef_pin,$(HANDOFF_PYTHON) scripts/handoff/check_layout.py rps_slice $(HANDOFF_GOOD)/rps_slice.gds \
		$(HANDOFF_BAD)/lef_pin/rps_slice/rps_slice.lef $(HANDOFF_SLICE_VARS),with no label of their name)

# a timing view cut short, and a fast view with the slow view's arcs
	$(call handoff_bad_views,liberty_truncated,rps_slice.SS.lib,head -n 300 $(HANDOFF_GOOD)/rps_slice.SS.lib)
	$(call handoff_rejection,liberty_truncated,$(call handoff_bad_slice,liberty_truncated) $(HANDOFF_STA) \
		scripts/handoff/check_liberty.tcl,rps_slice.SS.lib)
	$(call handoff_bad_views,liberty_corner,rps_slice.FF.lib,sed 's/rps_slice_SS/rps_slice_FF/' $(HANDOFF_GOOD)/rps_slice.SS.lib)
	$(call handoff_rejection,liberty_corner,$(call handoff_bad_slice,liberty_corner) $(HANDOFF_STA) \
		scripts/handoff/check_liberty.tcl,rps_slice.FF.lib: clock to output)

# a netlist with a cell that no library holds, parasitics of a net that the netlist lacks, and
# constraints that name a missing port
	$(call handoff_bad_views,netlist_cell,rps_slice.v,sed '0$(handoff_comma)/^\( *\)INVx1_ASAP7_75t_SL /s//\1INVx1_ASAP7_75t_XL /' $(HANDOFF_GOOD)/rps_slice.v,1)
	$(call handoff_rejection,netlist_cell,$(call handoff_bad_slice,netlist_cell) HANDOFF_CORNERS=SS $(HANDOFF_STA) \
		scripts/handoff/check_netlist.tcl,INVx1_ASAP7_75t_XL not found)
	$(call handoff_bad_views,spef_net,rps_slice.SS.spef,sed 's/^\*1 _00000_$$/*1 _spare_net_/' $(HANDOFF_GOOD)/rps_slice.SS.spef,1)
	$(call handoff_rejection,spef_net,$(call handoff_bad_slice,spef_net) HANDOFF_CORNERS=SS $(HANDOFF_STA) \
		scripts/handoff/check_netlist.tcl,_spare_net_)
	$(call handoff_bad_views,sdc_port,rps_slice.func.sdc,sed '$$a set_input_delay -clock clk 0 [get_ports arr_spare]' $(HANDOFF_GOOD)/rps_slice.func.sdc,1)
	$(call handoff_rejection,sdc_port,$(call handoff_bad_slice,sdc_port) HANDOFF_CORNERS=SS \
		HANDOFF_SDC=$(HANDOFF_BAD)/sdc_port/rps_slice/rps_slice.func.sdc $(HANDOFF_STA) scripts/handoff/check_netlist.tcl,arr_spare)

# stand-alone constraints that source the sign-off script, name a missing port, or lose the register clock
# pin that their budgets count from
	$(call handoff_bad_views,standalone_source,rps_slice.func.SS.sdc,sed '$$a source /opt/signoff/sdc.tcl' $(HANDOFF_GOOD)/rps_slice.func.SS.sdc,1)
	$(call handoff_rejection,standalone_source,$(call handoff_bad_standalone,standalone_source),sources a file)
	$(call handoff_bad_views,standalone_port,rps_slice.func.SS.sdc,sed '$$a set_input_delay -clock clk 0 [get_ports arr_spare]' \
		$(HANDOFF_GOOD)/rps_slice.func.SS.sdc,1)
	$(call handoff_rejection,standalone_port,$(call handoff_bad_standalone,standalone_port),arr_spare)
	$(call handoff_bad_views,standalone_reference,rps_slice.func.SS.sdc,sed 's/ -reference_pin \[get_pins {[^}]*}\]//' \
		$(HANDOFF_GOOD)/rps_slice.func.SS.sdc)
	$(call handoff_rejection,standalone_reference,$(call handoff_bad_standalone,standalone_reference),differs from rps_slice.func.sdc)

# a slice's layout that is not the one in the top's GDS, and a top whose slice cell is empty, which is filled
	@mkdir -p $(HANDOFF_BAD)/gds
	$(HANDOFF_PYTHON) scripts/handoff/bad_gds.py missing_shape $(HANDOFF_GOOD)/rps_slice.gds $(HANDOFF_BAD)/gds/rps_slice.gds
	$(call handoff_rejection,gds_slice,$(call handoff_gds,$(HANDOFF_DIR)/rps_top/rps_top.gds,$(HANDOFF_BAD)/gds/rps_slice.gds,$(HANDOFF_BAD)/gds/rps_top.gds),differs from)
	$(HANDOFF_PYTHON) scripts/handoff/bad_gds.py empty_slice $(HANDOFF_DIR)/rps_top/rps_top.gds $(HANDOFF_BAD)/gds/rps_top_empty.gds
	@echo "handoff-bad: gds_merge"
	@$(call handoff_gds,$(HANDOFF_BAD)/gds/rps_top_empty.gds,$(HANDOFF_GOOD)/rps_slice.gds,$(HANDOFF_BAD)/gds/rps_top_merged.gds) \
		> $(HANDOFF_BAD)/gds_merge.log 2>&1 && grep -q '^gds: merged' $(HANDOFF_BAD)/gds_merge.log || \
		{ echo "handoff-bad: the empty slice cell was not filled (see $(HANDOFF_BAD)/gds_merge.log)" >&2; exit 1; }
	@grep '^gds:' $(HANDOFF_BAD)/gds_merge.log

# a standard cell with one shape twice, and a wire of the top's own twice. The cell must also fail the
# checks of the top's stream, in the slice's GDS that it reads and in the GDS that it writes
	$(HANDOFF_PYTHON) scripts/handoff/bad_gds.py duplicate_cell_shape $(HANDOFF_DIR)/rps_top/rps_top.gds \
		$(HANDOFF_BAD)/gds/rps_top_cell.gds
	$(call handoff_rejection,gds_duplicate_cell,$(call handoff_gds,$(HANDOFF_BAD)/gds/rps_top_cell.gds,$(HANDOFF_GOOD)/rps_slice.gds,$(HANDOFF_BAD)/gds/rps_top_cell_copy.gds),duplicates beyond)
	$(call handoff_rejection,gds_stream_cell,$(HANDOFF_PYTHON) scripts/gds_cells.py $(HANDOFF_BAD)/gds/rps_top_cell.gds \
		$(HANDOFF_LIBRARY_GDS) --sources $(HANDOFF_TOP_DEF) $(HANDOFF_SLICE_DEF),differs from the library's)
	$(HANDOFF_PYTHON) scripts/handoff/bad_gds.py duplicate_cell_shape $(HANDOFF_GOOD)/rps_slice.gds $(HANDOFF_BAD)/gds/rps_slice_cell.gds
	$(call handoff_rejection,gds_stream_slice,$(HANDOFF_PYTHON) flow/top/stream.py --def $(HANDOFF_TOP_DEF) \
		--child $(HANDOFF_BAD)/gds/rps_slice_cell.gds --output $(HANDOFF_BAD)/gds/rps_top_stream.gds $(HANDOFF_LIBRARY_GDS),differs from the one defined here)
	$(HANDOFF_PYTHON) scripts/handoff/bad_gds.py duplicate_wire $(HANDOFF_DIR)/rps_top/rps_top.gds $(HANDOFF_BAD)/gds/rps_top_wire.gds
	$(call handoff_rejection,gds_duplicate_wire,$(call handoff_gds,$(HANDOFF_BAD)/gds/rps_top_wire.gds,$(HANDOFF_GOOD)/rps_slice.gds,$(HANDOFF_BAD)/gds/rps_top_wire_copy.gds),duplicates beyond)
	@echo "handoff-bad: every check rejected its bad view"
