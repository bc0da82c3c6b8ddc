# a hardened block's abstract as it is now: the routed database holds the one it was built on. The
# abstract is read under a new library name from a run-time copy, the block's instances move onto it
# (swapMaster refuses a master with other pins) and the earlier abstract's library is destroyed, so
# that routing and checks see the new obstructions.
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
    # the libraries of the earlier abstracts go, so that the database holds one master of the name
    set dropped 0
    foreach lib [$db getLibs] {
        set other [$lib findMaster $master_name]
        if {$other ne "NULL" && $other ne $master} {
            odb::dbLib_destroy $lib
            incr dropped
        }
    }
    puts "eco: $moved instances of $master_name on the abstract $lef, $dropped earlier abstracts dropped"
}
