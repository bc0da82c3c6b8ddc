# sixty buffers in series behind the partition's in_valid port, which no port budget can carry,
# for flat_timing to reject on the paths between the top and the partitions
source flow/lib/kit.tcl
source flow/measure/session.tcl
source flow/sbf_antenna/setup.tcl
read_libraries slow
read_verilog $::env(IN)
link_design $design

set port_net [get_full_name [get_nets in_valid]]
set loads {}
foreach pin [get_pins -of_objects [get_nets in_valid] -filter "direction == input"] {
    lappend loads [get_full_name $pin]
}
if {![llength $loads]} {
    error "slow_port: in_valid has no load"
}
foreach load $loads {
    disconnect_pin $port_net $load
}
set buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
set previous $port_net
for {set index 0} {$index < 60} {incr index} {
    make_instance slow_port_buffer_$index $buffer
    make_net slow_port_net_$index
    connect_pin $previous slow_port_buffer_$index/A
    connect_pin slow_port_net_$index slow_port_buffer_$index/Y
    set previous slow_port_net_$index
}
foreach load $loads {
    connect_pin $previous $load
}
puts "slow_port: [llength $loads] loads of in_valid behind 60 buffers"
file mkdir [file dirname $::env(OUT)]
write_verilog $::env(OUT)
