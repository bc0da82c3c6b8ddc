source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/measure/session.tcl
source flow/measure/latency.tcl
source flow/sbf_antenna/setup.tcl

set corner [input_value CORNER]
if {$corner ni {slow typical fast}} {
    error "input: CORNER is $corner, not slow, typical or fast"
}
set netlist [input_file NETLIST]
set spef [input_file SPEF]
set constraints [input_file SDC constraints/sbf_antenna/func.sdc]

# no limit by default, since the specification sets no figure for the partition's tree alone
set insertion_limit [input_limit INSERTION_LIMIT none]
set skew_limit [input_limit SKEW_LIMIT none]
open_report [input_value REPORT build/measure/clock_$corner.txt]
note "clock tree of $design at the $corner corner: $netlist, $spef"

read_libraries $corner
read_verilog $netlist
link_design $design

# parasitics before the constraints, whose port budgets follow the tree, and again after their loads
read_spef $spef
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
read_spef $spef
check_annotation "clock $corner parasitics"

set latencies [clock_pin_latencies clk]
lassign [latency_summary [dict values $latencies]] count low mean high spread
set detail [format "%d sinks, min %.1f mean %.1f max %.1f ps" $count $low $mean $high]
if {$insertion_limit eq ""} {
    figure "clock $corner insertion" "" "$detail, no limit"
} else {
    figure "clock $corner insertion" [expr {$high <= $insertion_limit}] "$detail, limit $insertion_limit ps"
}
if {$skew_limit eq ""} {
    figure "clock $corner skew" "" [format "%.1f ps from the earliest to the latest sink, no limit" $spread]
} else {
    figure "clock $corner skew" [expr {$spread <= $skew_limit}] [format "%.1f ps from the earliest to the latest sink, limit %s ps" $spread $skew_limit]
}

# latest and earliest sinks, and the tool's own view of the skew between launching and capturing pins
set ranked [lsort -real -stride 2 -index 1 $latencies]
note "\nfive earliest sinks"
foreach {pin latency} [lrange $ranked 0 9] {
    note [format "  %8.1f ps  %s" $latency $pin]
}
note "five latest sinks"
foreach {pin latency} [lrange $ranked end-9 end] {
    note [format "  %8.1f ps  %s" $latency $pin]
}
note [captured {report_clock_skew -digits 1}]
note [captured {report_clock_latency -digits 1}]

finish clock_tree
