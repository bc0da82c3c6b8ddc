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

# detailed routing of an ECO. On a routed block the router can stop with DRT-1231 (a pin without
# access point) on nets that the ECO left routed; the wires of the nets it names are removed too,
# and the routing runs again, up to the given number of rounds.
proc route_eco {drc_report rounds} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            puts "eco: detailed routing ended in round $round"
            return
        }
        set nets {}
        foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} \
            "$output\n$message"] {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for pin $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            dict set nets [$net getName] $net
        }
        if {![dict size $nets]} {
            error "eco: detailed routing failed without DRT-1231: $message"
        }
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco: round $round stopped with DRT-1231; wires of [dict size $nets] nets removed: [dict keys $nets]"
    }
    error "eco: detailed routing still stopped with DRT-1231 after $rounds rounds"
}
