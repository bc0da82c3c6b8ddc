# The switched partitions' outputs reach their clamps with no cell between: a buffer there would sit
# on the always-on rail with a floating input while its partition is off, which the power intent's
# own check (make check-upf) fails. Buffers that an earlier stage put there are removed, and repair
# may not touch these nets. A net that lost a buffer loses its wires too, so that an ECO routes it
# again.
proc keep_isolated_outputs {instances} {
    set block [ord::get_db_block]
    set nets {}
    set changed {}
    set removed 0
    foreach name $instances {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            dict set nets [$net getName] $net
            # each buffer on the net hands its loads to the net and goes, until only clamps remain
            set buffered 1
            while {$buffered} {
                set buffered 0
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {$cell ne $inst && [string match {BUF*} [[$cell getMaster] getName]]} {
                        remove_buffer_onto $cell $net
                        dict set changed [$net getName] $net
                        incr removed
                        set buffered 1
                        break
                    }
                }
            }
        }
    }
    foreach net [dict values $nets] {
        $net setDoNotTouch 1
    }
    foreach net [dict values $changed] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "isolation: [dict size $nets] outputs of $instances kept from repair, $removed buffers removed"
}

# a buffer (A to Y) whose input is on net: its loads move to net, and it goes with its output net
proc remove_buffer_onto {buffer net} {
    set output [[$buffer findITerm Y] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] ne $buffer} {
            $load disconnect
            $load connect $net
        }
    }
    if {[llength [$output getBTerms]]} {
        error "isolation: [$output getName] behind [$buffer getName] reaches a port"
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
