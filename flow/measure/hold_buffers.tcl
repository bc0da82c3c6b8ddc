source flow/lib/kit.tcl
source flow/measure/session.tcl

set database [input_file DB]
read_db $database
set block [ord::get_db_block]
set level [$block getName]
open_report [input_value REPORT build/measure/holds_$level.txt]
note "hold buffers of $level from $database, by the path they sit on"

proc is_hold_buffer {inst} {
    return [regexp {(^|/)hold\d+$} [$inst getName]]
}

proc driven_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# the endpoints behind a hold buffer, through the other hold buffers of its string
proc hold_endpoints {inst} {
    set endpoints {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set net [output_net $current]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend endpoints [list port [$bterm getName]]
        }
        foreach iterm [driven_loads $net] {
            set load [$iterm getInst]
            if {[is_hold_buffer $load]} {
                lappend pending $load
            } else {
                lappend endpoints [list pin $iterm]
            }
        }
    }
    return $endpoints
}

# the start of the string: the first driver that is not a hold buffer
proc hold_start {inst} {
    for {set depth 0} {$depth < 256} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![is_hold_buffer [$driver getInst]]} {
            return [list pin $driver]
        }
        set inst [$driver getInst]
    }
    return ""
}

proc on_partition {entry} {
    lassign $entry kind object
    return [expr {$kind eq "pin" && [[[$object getInst] getMaster] isBlock] &&
        [string match sbf_antenna* [[[$object getInst] getMaster] getName]]}]
}

proc on_memory {entry} {
    lassign $entry kind object
    return [expr {$kind eq "pin" && [[[$object getInst] getMaster] isBlock] &&
        [string match fake* [[[$object getInst] getMaster] getName]]}]
}

set classes {scan_shift 0 partition_pins 0 memory_inputs 0 ports 0 functional 0}
set total 0
set lost {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr total
    set endpoints [hold_endpoints $inst]
    set start [hold_start $inst]
    if {![llength $endpoints] || $start eq ""} {
        lappend lost [$inst getName]
        continue
    }

    # the first endpoint decides, scan shift ahead of the others
    set class functional
    foreach entry $endpoints {
        lassign $entry kind object
        if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
            set class scan_shift
            break
        }
        if {[on_partition $entry] || [on_partition $start]} {
            set class partition_pins
        } elseif {[on_memory $entry] && $class eq "functional"} {
            set class memory_inputs
        } elseif {($kind eq "port" || [lindex $start 0] eq "port") && $class eq "functional"} {
            set class ports
        }
    }
    dict incr classes $class
}

foreach name [lrange $lost 0 9] {
    note "hold: $name reaches no endpoint or has no driver"
}
dict for {class count} $classes {
    figure "holds $level $class" -1 "$count hold buffers"
}
figure "holds $level total" [expr {![llength $lost]}] \
    "$total hold buffers, [llength $lost] of them reach no endpoint or have no driver"
finish holds
