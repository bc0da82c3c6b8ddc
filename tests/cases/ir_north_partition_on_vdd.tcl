# a grid with partition 5 of the north row on VDD, which the drop run must reject
read_db $::env(IN)
set block [ord::get_db_block]
set pin [[$block findInst u_ant5] findITerm VDD]
$pin disconnect
$pin connect [$block findNet VDD]
file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
