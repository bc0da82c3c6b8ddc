# out_valid moved from the north edge to the west edge on M4, for check_floorplan to reject
read_db $::env(IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set height [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name out_valid -layer M4 -location [list 0 [expr {$height / 2}]] -pin_size {0.192 0.024} \
    -force_to_die_boundary -placed_status
file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
