# late arrival of the rising clock at each register clock pin of one clock, in ps, counted from
# the clock edge that launched it
proc clock_pin_latencies {clock} {
    sta::find_timing_cmd 0
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            error "clock: no arrival of $clock at $name"
        }
        if {![regexp {(\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> source edge mode]} {
            error "clock: unreadable clock tag at $name: [$path tag]"
        }
        if {$source ne $clock || $mode ne "prop"} {
            error "clock: $name has $source $mode, not $clock propagated"
        }
        set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
        dict set latencies $name [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    }
    if {![dict size $latencies]} {
        error "clock: $clock reaches no register"
    }
    return $latencies
}

# count, min, mean, max and spread of a list of latencies
proc latency_summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

proc latency_text {summary} {
    lassign $summary count low mean high spread
    return [format "%d sinks, min %.1f mean %.1f max %.1f ps, spread %.1f ps" $count $low $mean $high $spread]
}
