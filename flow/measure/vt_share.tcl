source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/measure/session.tcl

set database [input_file DB]
set limit [input_limit SLVT_LIMIT 25]
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set report_file [input_value REPORT build/measure/vt_$level.txt]
set cells_file [file rootname $report_file].cells
open_report $report_file
note "threshold-voltage share of $level from $database"

# fill and decap cells carry no logic and leave the count; report_cell_usage itself leaves out
# taps and hardened blocks. The database on disk is not changed.
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
note "$removed fill and decap cells left out"

set failed [catch {report_cell_usage $cells_file $limit} message]
if {$failed && ![string match "cells: SLVT above*" $message]} {
    error $message
}
set channel [open $cells_file]
set text [read $channel]
close $channel
note $text
if {![regexp {cells (\d+)} $text -> total] || $total == 0} {
    error "vt: no cell count in $cells_file"
}
set slvt 0
foreach line [split $text \n] {
    if {[regexp {^(SL|L|R)\s+(\d+)\s+[\d.]+%$} $line -> flavour count]} {
        if {$flavour eq "SL"} {
            set slvt $count
        }
    } elseif {$line ne "" && ![string match "cells *" $line]} {
        error "vt: unreadable line in $cells_file: $line"
    }
}
set share [expr {100.0 * $slvt / $total}]
figure "vt $level SLVT share" [expr {!$failed && $share <= $limit}] \
    [format "%d of %d cells (%.1f%%), limit %s%%" $slvt $total $share $limit]
finish vt_share
