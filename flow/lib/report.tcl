proc report_timing_summary {file corner_note} {
    set channel [open $file w]
    puts $channel "corner: $corner_note"
    close $channel
    report_worst_slack -max -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# cells by threshold voltage; SLVT may take at most the given share
proc report_cell_usage {file {slvt_limit 25.0}} {
    set block [ord::get_db_block]
    set counts {}
    set total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        set name [$master getName]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
            dict incr counts $flavour
        }
        incr total
    }
    set channel [open $file w]
    puts $channel "cells $total"
    dict for {flavour count} $counts {
        puts $channel [format "%-4s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
    }
    close $channel
    if {[dict exists $counts SL] && 100.0 * [dict get $counts SL] / $total > $slvt_limit} {
        error "cells: SLVT above $slvt_limit% of the cells, see $file"
    }
}

# congestion from a global route that is allowed to overflow; the Makefile copies its table
# from the log into the reports
proc report_congestion {file} {
    global_route -allow_congestion -verbose -congestion_report_file $file
}
