source [file join [file dirname [info script]] flow.tcl]

set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_LEVEL_DIR)
read_db $::env(HANDOFF_ODB)

# abstract
write_abstract_lef -bloat_occupied_layers $folder/$level.lef

# supply pins on the layer of the level's own grid
set lef_file [open $folder/$level.lef]
set lef [read $lef_file]
close $lef_file
foreach net {VDD VSS} {
    if {![regexp "PIN $net\n.*?LAYER $::env(HANDOFF_SUPPLY_LAYER) ;.*?END $net\n" $lef]} {
        puts "FAIL: $level.lef has no $::env(HANDOFF_SUPPLY_LAYER) pin for $net"
        exit 1
    }
}

# netlist without fill, decap and taps, which have no timing view
write_verilog -remove_cells [concat $flow(TAP_CELL_NAME) $flow(FILL_CELLS)] $folder/$level.v
puts "abstract: $level.lef and $level.v from [file tail $::env(HANDOFF_ODB)]"
