source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl

# the Liberty views give the macros and partitions their bus ports
read_db $::env(IN)
read_libraries typical
file mkdir [file dirname $::env(OUT)]
write_verilog $::env(OUT)
