source flow/lib/kit.tcl
source flow/lib/checks.tcl

set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl

read_db $::env(IN)
set block [ord::get_db_block]
file mkdir [file dirname $::env(OUT)]

if {$::env(VIEW) eq "lef"} {
    # routing obstructions only steer the block's own router. Left out of the abstract, they show
    # the level above the free tracks.
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_abstract_lef $::env(OUT)
    exit
}

# one corner in the session, or the fast view gets the slow clock-to-output
read_libraries $::env(VIEW)

# the driving cell of the constraints would count into every arc, so the view is written
# from a copy of the constraints without it.
set channel [open constraints/$block_name/func.sdc]
set text [read $channel]
close $channel
set undriven [file rootname $::env(OUT)].sdc
set channel [open $undriven w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $channel $line
    }
}
close $channel

# a routed block or one at its clock-tree stage has its tree, and its port budgets follow it
if {[info exists ::env(SPEF)] || [info exists ::env(TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_constraints $undriven

# extracted parasitics once the block is routed, estimates before
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_wire_parasitics
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$::env(VIEW) -cell_name $design $::env(OUT)
