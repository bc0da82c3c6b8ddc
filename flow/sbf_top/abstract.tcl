# a hardened block's abstract as it is now: the routed database holds the one it was built on. The
# abstract is read under a new library name from a run-time copy, and the block's instances move onto
# it (swapMaster refuses a master with other pins), so that routing and checks see its obstructions.
proc take_abstract {lef master_name copy} {
    set db [ord::get_db]
    set libs [$db getLibs]
    file copy -force $lef $copy
    read_lef -library $copy
    set master NULL
    foreach lib [$db getLibs] {
        if {[lsearch -exact $libs $lib] < 0} {
            set master [$lib findMaster $master_name]
        }
    }
    if {$master eq "NULL"} {
        error "eco: $lef has no master $master_name"
    }
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [$inst getMaster] ne $master} {
            if {![$inst swapMaster $master]} {
                error "eco: [$inst getName] cannot take the abstract $lef"
            }
            incr moved
        }
    }
    puts "eco: $moved instances of $master_name on the abstract $lef"
}
