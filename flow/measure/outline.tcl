source flow/lib/kit.tcl
source flow/measure/session.tcl

set database [input_file DB]
set lowest [input_limit UTIL_MIN 53]
set highest [input_limit UTIL_MAX 55]
set widest [input_limit ASPECT_MAX 1.3]
read_db $database
set block [ord::get_db_block]
set level [$block getName]
open_report [input_value REPORT build/measure/outline_$level.txt]
note "routed utilization of $level from $database"

# fill and decap cells fill what is left and do not count
set cells 0.0
set taps 0.0
set macros 0.0
set spacers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set taps [expr {$taps + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr spacers
    } else {
        set cells [expr {$cells + $area}]
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0 || $cells <= 0} {
    error "outline: $level has no core or no cells"
}
note [format "cells %.1f um2, taps %.1f um2, macros %.1f um2, %d fill and decap cells left out" $cells $taps $macros $spacers]

set utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
figure "outline $level utilization" [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "%.1f%% of the core (%.1f um2), %.0f to %.0f%% asked" $utilization $core_area $lowest $highest]

set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
figure "outline $level aspect" [expr {$aspect <= $widest}] \
    [format "%.3f x %.3f um, %.2f:1, at most %.1f:1" $width $height $aspect $widest]
figure "outline $level die" -1 [format "%.1f um2" [expr {$width * $height}]]
finish outline
