source [file join [file dirname [info script]] load.tcl]

set reports $::env(TOP_REPORTS)
set output $::env(STAGE_OUTPUT)
set stem [file rootname $output]
set folder [file dirname [file normalize $output]]

# database, DEF and netlist, written before extraction, which drops the router's patches
# the netlist leaves out fill and taps, which have no timing view
global_connect
write_db $stem.odb.new
write_def $stem.def
set physical_cells $flow(TAP_CELL_NAME)
foreach master $flow(FILL_CELLS) {
    if {[string match FILLER* $master]} {
        lappend physical_cells $master
    }
}
write_verilog -remove_cells $physical_cells $stem.v

# GDS from the DEF, the cells' GDS and the slice's GDS, which each u_slice_k instantiates as its child cell
# the .lyt beside the DEF names its LEFs relative to the DEF's folder, or the streamed layout loses its
# vias. The fakeregfile macros inside the slice have no GDS and stand as empty cells, as in the slice's GDS
# the stream leaves out the slice's copies of the standard cells and of the vias that both levels use,
# because KLayout adds up the shapes of a cell that it reads twice. It fails when a standard cell differs
# from the library's GDS or a cell holds a duplicate that its source does not
set lyt $stem.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $flow(KLAYOUT_TECH_FILE) \
    --output $lyt --reference-dir $folder \
    --lef-files {*}[lmap lef [concat $flow(TECH_LEF) $flow(SC_LEF) $flow(ADDITIONAL_LEFS)] {file normalize $lef}]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {[catch {exec $python $script_dir/stream.py --def [file normalize $stem.def] \
        --child [file normalize $::env(TOP_SLICE_GDS)] --allow-empty {fakeregfile_.*} \
        --output [file normalize $stem.gds] {*}[lmap gds $flow(GDS_FILES) {file normalize $gds}] 2>@1} stream_log]} {
    puts $stream_log
    error "final: the GDS stream failed"
}
puts $stream_log

# parasitics extracted with the platform's rules, and the timing they give
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $flow(RCX_RULES)
write_spef $stem.spef
foreach corner $corners {
    read_spef -corner $corner $stem.spef
}

sta::redirect_file_begin $reports/6_final_timing.rpt
report_corner_slacks
report_slice_clocks
report_clock_pin_slews
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

report_corner_slacks
report_design_area

# picture of the routed layout, small enough to keep with the run records
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports/6_final_layout.png

file rename -force $stem.odb.new $output
