set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# library flavours by threshold voltage
set vt_tags {LVT L SLVT SL}
set primary_vt LVT

# corners by the kit's file tags
set corner_tags {slow SS typical TT fast FF}

# small and weak cells are barred from mapping and repair, as in the platform
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

proc cell_lef {vt} {
    global kit_dir vt_tags
    return $kit_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

proc cell_libs {vt corner} {
    global kit_lib_dir corner_tags
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach group {AO INVBUF OA SIMPLE} {
        lappend files {*}[glob $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
    }
    lappend files {*}[glob $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    return $files
}

# fakeram views exist only at typical, and serve every corner
proc macro_lef {master} {
    global kit_dir
    return $kit_dir/lef/$master.lef
}

proc macro_lib {master} {
    global kit_lib_dir
    return $kit_lib_dir/$master.lib
}

proc read_lefs {} {
    global tech_lef vt_flavours macro_masters
    read_lef $tech_lef
    foreach vt $vt_flavours {
        read_lef [cell_lef $vt]
    }
    foreach master $macro_masters {
        read_lef [macro_lef $master]
    }
    foreach lef [block_views lef] {
        read_lef $lef
    }
}

# views of hardened blocks, listed in a block's setup as {lef FILE slow FILE ...}
proc block_views {kind} {
    global hardened_views
    if {![info exists hardened_views] || ![dict exists $hardened_views $kind]} {
        return {}
    }
    return [dict get $hardened_views $kind]
}

# cell libraries first, so that the session keeps their ps and fF
proc read_libraries {corners} {
    global vt_flavours macro_masters
    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set corner_args {}
        if {[llength $corners] > 1} {
            set corner_args [list -corner $corner]
        }
        foreach vt $vt_flavours {
            foreach lib [cell_libs $vt $corner] {
                read_liberty {*}$corner_args $lib
            }
        }
        foreach master $macro_masters {
            read_liberty {*}$corner_args [macro_lib $master]
        }
        foreach lib [block_views $corner] {
            read_liberty {*}$corner_args $lib
        }
    }
}

# SLVT waits for timing repair after the tree
proc restrict_cells {{allow_slvt 0}} {
    global dont_use_cells
    set_dont_use $dont_use_cells
    if {!$allow_slvt} {
        set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    }
}

# clock wires as on M5, where the platform assumes a far higher resistance
proc set_wire_parasitics {} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc find_macros_by_master {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
