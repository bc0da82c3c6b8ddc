source flow/lib/kit.tcl
source flow/lib/checks.tcl

set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl

read_db $::env(IN)
set block [ord::get_db_block]
file mkdir [file dirname $::env(OUT)]

if {$::env(VIEW) eq "lef"} {
    # routing obstructions only steer the block's own router. Left out of the abstract, they show
    # the level above the free tracks.
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_abstract_lef $::env(OUT)
    exit
}

# one corner in the session, or the fast view gets the slow clock-to-output
read_libraries $::env(VIEW)

# the driving cell of the constraints would count into every arc, so the view is written
# from a copy of the constraints without it. The view serves every mode of the level above, so
# the copy leaves test_mode free: at 0, as in the functional constraints, it holds each scan output
# at 0 through the gate at the chain's end, and the view would have no arc to the scan outputs
# (the top's placement of make_signoff_3 found scan_out[15:0] unconstrained on such views).
set channel [open constraints/$block_name/func.sdc]
set text [read $channel]
close $channel
set undriven [file rootname $::env(OUT)].sdc
set channel [open $undriven w]
set dropped 0
foreach line [split $text \n] {
    set line [string trim $line]
    if {[string match set_driving_cell* $line] || [string match {set_case_analysis * \[get_ports test_mode\]} $line]} {
        incr dropped
        continue
    }
    puts $channel $line
}
close $channel
if {$dropped != 2} {
    error "abstract: expected a driving cell and a case analysis on test_mode in the constraints, dropped $dropped lines"
}

# a routed block or one at its clock-tree stage has its tree, and its port budgets follow it
if {[info exists ::env(SPEF)] || [info exists ::env(TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_constraints $undriven

# extracted parasitics once the block is routed, estimates before
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_wire_parasitics
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$::env(VIEW) -cell_name $design $::env(OUT)

# clock insertion through hardened partitions
# write_timing_model picks the latest sink by its latency with the partition's own insertion, but
# writes only the network delay to that partition's clock pin, so the top's max_clock_tree_path of
# final-10b came out below its min (347.7 against 467.9 ps at SS). The entries are written again
# from the underated arrivals, with each partition's insertion from its view added at its pin.
if {[info exists hardened_views]} {
    set view_channel [open [dict get $hardened_views $::env(VIEW)]]
    set view_text [read $view_channel]
    close $view_channel
    set inside {}
    foreach min_max {min max} {
        foreach edge {rise fall} {
            set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $min_max]
            if {![regexp $pattern $view_text -> rise_path fall_path]} {
                error "abstract: [dict get $hardened_views $::env(VIEW)] gives clk no ${min_max}_clock_tree_path"
            }
            dict set inside $min_max rise $rise_path
            dict set inside $min_max fall $fall_path
        }
    }
    unset_timing_derate
    sta::worst_slack_cmd max
    set model_channel [open $::env(OUT)]
    set model [read $model_channel]
    close $model_channel
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        if {![llength $sources]} {
            continue
        }
        set port [get_full_name [lindex $sources 0]]
        set entries {}
        foreach min_max {min max} {
            foreach edge {rise fall} {
                set arrivals {}
                foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
                    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $min_max]
                    if {$path eq "NULL"} {
                        continue
                    }
                    set arrival [sta::time_sta_ui [expr {[$path arrival] - [$clock time $edge]}]]
                    if {[get_property [$pin instance] ref_name] eq $partition_master} {
                        set arrival [expr {$arrival + [dict get $inside $min_max $edge]}]
                    }
                    lappend arrivals $arrival
                }
                if {![llength $arrivals]} {
                    error "abstract: $port reaches no register"
                }
                dict set entries $min_max $edge [tcl::mathfunc::$min_max {*}$arrivals]
            }
        }
        if {[dict get $entries min rise] > [dict get $entries max rise] || [dict get $entries min fall] > [dict get $entries max fall]} {
            error "abstract: $port min insertion above max: $entries"
        }
        set pin_start [string first "pin(\"$port\")" $model]
        if {$pin_start < 0} {
            error "abstract: no pin $port in $::env(OUT)"
        }
        foreach min_max {min max} {
            set type_at [string first "timing_type : ${min_max}_clock_tree_path;" $model $pin_start]
            if {$type_at < 0} {
                error "abstract: $port has no ${min_max}_clock_tree_path in $::env(OUT)"
            }
            foreach edge {rise fall} {
                set table_at [string first "cell_$edge\(scalar\)" $model $type_at]
                set values_at [string first "values(\"" $model $table_at]
                set value_end [string first "\")" $model $values_at]
                set old [string range $model [expr {$values_at + 8}] [expr {$value_end - 1}]]
                set new [format %.5f [dict get $entries $min_max $edge]]
                puts "abstract: $port ${min_max}_clock_tree_path $edge $old written as $new ps"
                set model [string replace $model [expr {$values_at + 8}] [expr {$value_end - 1}] $new]
            }
        }
    }
    set model_channel [open $::env(OUT) w]
    puts -nonewline $model_channel $model
    close $model_channel
}
