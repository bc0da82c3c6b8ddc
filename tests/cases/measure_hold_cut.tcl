# the output of the first hold buffer taken off its net, which leaves a hold buffer that reaches no
# endpoint, for hold_buffers to reject
read_db $::env(IN)
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
        [$inst findITerm Y] disconnect
        puts "cut the output of [$inst getName]"
        break
    }
}
file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
