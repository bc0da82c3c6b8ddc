source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/extract.tcl
source flow/sbf_top/setup.tcl

# in a session of its own, since extraction drops the router's patches from the database in memory
read_db $::env(IN)
extract_routed_parasitics $::env(OUT) {}

# clock drivers whose sinks break the clock slew limit at the typical corner
# sign-off holds clock pins to 60 ps at typical, which repair does not see with the slow and fast
# corners loaded, so the ECO upsizes those drivers
set clock_slew_target 55
read_libraries typical
read_spef $::env(OUT)
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set drivers {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $clock_slew_target} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        dict set drivers [get_name [get_cells -of_objects $driver]] 1
    }
}
set channel [open [file rootname $::env(OUT)].clock_drivers w]
puts $channel [join [dict keys $drivers] \n]
close $channel
puts "extract: [dict size $drivers] clock drivers over $clock_slew_target ps at typical"
