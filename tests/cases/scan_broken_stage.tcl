# the chain from scan_in[1] with its 1000th flop bypassed, for scan-sim-fault: the 1001st flop
# takes the 1000th flop's scan input, so the chain is one flop short and of the other polarity
source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db $::env(IN)
read_libraries typical
set block [ord::get_db_block]

# the next scan input along a net, through the buffers that repair put on the chain
proc next_scan_input {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next_frontier {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $iterm
                }
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend next_frontier [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $next_frontier
    }
    error "no scan input within eight buffers of [$net getName]"
}

set net [[$block findBTerm {scan_in[1]}] getNet]
set flops {}
while {[llength $flops] < 1001} {
    set flop [[next_scan_input $net] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
}
set bypassed [lindex $flops 999]
set scan_input [[lindex $flops 1000] findITerm SI]
$scan_input disconnect
$scan_input connect [[$bypassed findITerm SI] getNet]
puts "scan_broken_stage: [$bypassed getName] bypassed"

file mkdir [file dirname $::env(OUT)]
write_verilog $::env(OUT)
