# clock drivers whose sinks break the clock slew limit at the typical corner
# sign-off holds clock pins to 60 ps at typical, which the tree builder and repair do not see with
# the slow and fast corners loaded, so the ECO upsizes those drivers.
proc write_slow_clock_drivers {path target} {
    set drivers {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] > $target} {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            dict set drivers [get_name [get_cells -of_objects $driver]] 1
        }
    }
    set channel [open $path w]
    puts $channel [join [dict keys $drivers] \n]
    close $channel
    puts "extract: [dict size $drivers] clock drivers over $target ps at typical"
}

proc upsize_clock_drivers {path} {
    set channel [open $path]
    set names [string trim [read $channel]]
    close $channel
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set upsized 0
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst swapMaster $master
            incr upsized
        }
    }
    puts "eco: $upsized of [llength $names] clock drivers upsized"
}
