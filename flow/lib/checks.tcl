# object queries in a constraint file must match. A pattern that finds nothing is an error here,
# where OpenSTA only warns.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {file} {
    global strict_queries
    foreach command $strict_queries {
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::loose_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraints: COMMAND $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {uplevel #0 [list source $file]} message]
    foreach command $strict_queries {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} {
        error "constraints: $file: $message"
    }
}

# every endpoint timed, every clock known, no loop
proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose
    set found [string trim [sta::redirect_string_end]]
    if {$found ne ""} {
        puts $found
        error "constraints: check_setup found the problems above"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {![$inst isPlaced]} {
            error "floorplan: macro [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "floorplan: macro [$inst getName] lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "floorplan: macro [$inst getName] is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "floorplan: macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
}

# every supply pin on a supply net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "grid: $open supply pins are not on a supply net"
    }
}

proc report_outline {file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cells 0.0
    set taps 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set channel [open $file w]
    puts $channel [format "die        %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
    puts $channel [format "core       %.3f x %.3f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
    puts $channel [format "cells      %d, %.1f um2" $count $cells]
    puts $channel [format "taps       %.1f um2" $taps]
    puts $channel [format "macros     %.1f um2" $macros]
    puts $channel [format "utilization %.1f%%" [expr {100 * ($cells + $taps + $macros) / $core_area}]]
    close $channel
    puts [exec cat $file]
}

# the flow times one mode. The scan enable and test mode stay free, so that repair sees their
# fanout and the shift paths get hold buffers. Scan data moves only in shift, at a tenth of the
# clock, so the scan ports have ten cycles here as in the shift mode, where the functional
# constraints may cut them. Test mode is static and has no timing of its own.
proc read_flow_constraints {file} {
    read_constraints $file
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set scan_inputs [get_ports {scan_en scan_in*}]
    set scan_outputs [get_ports scan_out*]
    unset_path_exceptions -from $scan_inputs
    unset_path_exceptions -to $scan_outputs
    set_multicycle_path 10 -setup -from $scan_inputs
    set_multicycle_path 9 -hold -from $scan_inputs
    set_multicycle_path 10 -setup -to $scan_outputs
    set_multicycle_path 9 -hold -to $scan_outputs
    set_false_path -from [get_ports test_mode]
}
