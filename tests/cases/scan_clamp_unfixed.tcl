# the top as before the fix of the clamp enable, for scan-sim-fault: every standard-cell input
# that test_mode reaches, which is the power control's gate of the clamp enable, is tied low, so
# the clamps follow the clamp register alone
source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db $::env(IN)
read_libraries typical
set block [ord::get_db_block]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low

# the partitions' pins stay, and port buffers are followed
set loads {}
set frontier [list [[$block findBTerm test_mode] getNet]]
while {[llength $frontier]} {
    set next_frontier {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend next_frontier [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    set frontier $next_frontier
}
if {![llength $loads]} {
    error "scan_clamp_unfixed: test_mode reaches no gate of the top"
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $low
    puts "scan_clamp_unfixed: [[$iterm getInst] getName] [[$iterm getMTerm] getName] tied low"
}

file mkdir [file dirname $::env(OUT)]
write_verilog $::env(OUT)
