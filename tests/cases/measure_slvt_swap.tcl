# every third logic cell swapped to its SLVT twin, which puts a third of the cells on SLVT, for
# vt_share to reject
read_db $::env(IN)
set db [ord::get_db]
set block [ord::get_db_block]
set index 0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[incr index] % 3} {
        continue
    }
    set twin [$db findMaster [regsub {_L$} [$master getName] _SL]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"
file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
