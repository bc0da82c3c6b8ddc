source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl

read_db $::env(IN)
set block [ord::get_db_block]
set upf_file $::env(UPF)
set failures 0
set findings {}

# the first ten findings of each kind are printed
proc fail {topic message} {
    global failures findings
    dict incr findings $topic
    if {[dict get $findings $topic] <= 10} {
        puts "FAIL $topic: $message"
    }
    incr failures
}

# key-value arguments of a UPF command, with its one name in front
proc upf_arguments {command arguments keys flags} {
    set name ""
    set values {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in $flags} {
            dict set values $word 1
        } elseif {$word in $keys} {
            incr index
            if {$index >= [llength $arguments]} {
                error "$command: $word has no value"
            }
            if {$word eq "-state"} {
                dict lappend values $word [lindex $arguments $index]
            } else {
                dict set values $word [lindex $arguments $index]
            }
        } elseif {[string match -* $word] || $name ne ""} {
            error "$command: unexpected argument $word"
        } else {
            set name $word
        }
    }
    return [list $name $values]
}

proc domain_exists {name} {
    foreach domain [[ord::get_db_block] getPowerDomains] {
        if {[$domain getName] eq $name} {
            return 1
        }
    }
    return 0
}

# supply commands
# this OpenROAD reads domains, isolation and level shifters but has no supply commands. They are
# recorded here with their arguments checked, and held against the layout further down.
set supply_ports {}
set supply_nets {}
set supply_pins {}
set domain_supplies {}
set port_states {}
set tables {}
set isolation_supplies {}

proc upf_version {version} {
    if {$version ni {2.0 2.1 3.0}} {
        error "upf_version: $version is not read here"
    }
}

proc create_supply_port {args} {
    global supply_ports
    lassign [upf_arguments create_supply_port $args {-direction} {}] name values
    set direction [expr {[dict exists $values -direction] ? [dict get $values -direction] : "in"}]
    if {$direction ni {in out inout}} {
        error "create_supply_port: direction $direction of $name"
    }
    if {[dict exists $supply_ports $name]} {
        error "create_supply_port: $name is created twice"
    }
    dict set supply_ports $name $direction
}

proc create_supply_net {args} {
    global supply_nets
    lassign [upf_arguments create_supply_net $args {-domain} {-reuse}] name values
    if {![dict exists $values -domain] || ![domain_exists [dict get $values -domain]]} {
        error "create_supply_net: $name needs an existing -domain"
    }
    if {[dict exists $supply_nets $name] && ![dict exists $values -reuse]} {
        error "create_supply_net: $name is created twice without -reuse"
    }
    dict lappend supply_nets $name [dict get $values -domain]
}

proc connect_supply_net {args} {
    global supply_nets supply_ports supply_pins
    lassign [upf_arguments connect_supply_net $args {-ports} {}] net values
    if {![dict exists $supply_nets $net]} {
        error "connect_supply_net: $net is no supply net"
    }
    foreach port [dict get $values -ports] {
        if {[dict exists $supply_pins $port]} {
            error "connect_supply_net: $port is connected twice"
        }
        if {[string first / $port] < 0} {
            if {![dict exists $supply_ports $port]} {
                error "connect_supply_net: $port is no supply port"
            }
        } else {
            set instance [[ord::get_db_block] findInst [file dirname $port]]
            if {$instance eq "NULL"} {
                error "connect_supply_net: no instance [file dirname $port]"
            }
            set pin [$instance findITerm [file tail $port]]
            if {$pin eq "NULL" || [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                error "connect_supply_net: $port is no supply pin"
            }
        }
        dict set supply_pins $port $net
    }
}

proc set_domain_supply_net {args} {
    global supply_nets domain_supplies
    lassign [upf_arguments set_domain_supply_net $args {-primary_power_net -primary_ground_net} {}] domain values
    if {![domain_exists $domain]} {
        error "set_domain_supply_net: no domain $domain"
    }
    foreach key {-primary_power_net -primary_ground_net} {
        if {![dict exists $values $key]} {
            error "set_domain_supply_net: $domain has no $key"
        }
        set net [dict get $values $key]
        if {![dict exists $supply_nets $net] || $domain ni [dict get $supply_nets $net]} {
            error "set_domain_supply_net: $net is no supply net of $domain"
        }
    }
    dict set domain_supplies $domain [list [dict get $values -primary_power_net] [dict get $values -primary_ground_net]]
}

proc add_port_state {args} {
    global supply_ports port_states
    lassign [upf_arguments add_port_state $args {-state} {}] port values
    if {![dict exists $supply_ports $port]} {
        error "add_port_state: $port is no supply port"
    }
    foreach state [dict get $values -state] {
        set voltages [lrange $state 1 end]
        if {$voltages ne "off" && ![llength $voltages]} {
            error "add_port_state: state [lindex $state 0] of $port has no voltage"
        }
        foreach voltage $voltages {
            if {$voltage ne "off" && ![string is double -strict $voltage]} {
                error "add_port_state: state [lindex $state 0] of $port has voltage $voltage"
            }
        }
        dict set port_states $port [lindex $state 0] $voltages
    }
}

proc create_pst {args} {
    global tables supply_ports
    lassign [upf_arguments create_pst $args {-supplies} {}] name values
    foreach supply [dict get $values -supplies] {
        if {![dict exists $supply_ports $supply]} {
            error "create_pst: $supply is no supply port"
        }
    }
    dict set tables $name [dict get $values -supplies]
}

proc add_pst_state {args} {
    global tables port_states
    lassign [upf_arguments add_pst_state $args {-pst -state} {}] name values
    set table [dict get $values -pst]
    if {![dict exists $tables $table]} {
        error "add_pst_state: no table $table"
    }
    set states [lindex [dict get $values -state] 0]
    if {[llength $states] != [llength [dict get $tables $table]]} {
        error "add_pst_state: $name has [llength $states] states for [llength [dict get $tables $table]] supplies"
    }
    foreach supply [dict get $tables $table] state $states {
        if {![dict exists $port_states $supply $state]} {
            error "add_pst_state: $supply has no state $state"
        }
    }
}

# the isolation supply is recorded here, since this OpenROAD's set_isolation does not take it
rename set_isolation upf_set_isolation
proc set_isolation {args} {
    global supply_nets isolation_supplies
    set kept {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-isolation_power_net -isolation_ground_net}} {
            incr index
            set net [lindex $args $index]
            if {![dict exists $supply_nets $net]} {
                error "set_isolation: $net is no supply net"
            }
            dict set isolation_supplies [lindex $args end] $word $net
        } else {
            lappend kept $word
        }
    }
    upf_set_isolation {*}$kept
}

if {[catch {read_upf -file $upf_file} message]} {
    puts "FAIL read: $upf_file: $message"
    exit 1
}

# domains and their instances
set top_domain ""
set domain_of {}
foreach domain [$block getPowerDomains] {
    set name [$domain getName]
    if {![dict exists $domain_supplies $name]} {
        fail supplies "domain $name has no primary supply nets"
    }
    foreach element [$domain getElements] {
        if {$element eq "."} {
            if {$top_domain ne ""} {
                fail domains "both $top_domain and $name hold the top scope"
            }
            set top_domain $name
        } elseif {[$block findInst $element] eq "NULL"} {
            fail domains "element $element of $name is no instance of [$block getName]"
        } elseif {[dict exists $domain_of $element]} {
            fail domains "$element is in both [dict get $domain_of $element] and $name"
        } else {
            dict set domain_of $element $name
        }
    }
}
if {$top_domain eq ""} {
    fail domains "no domain holds the top scope"
    exit 1
}
proc domain_of_instance {name} {
    global domain_of top_domain
    return [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : $top_domain}]
}

# supply ports against the block's supply pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} && ![dict exists $supply_ports [$bterm getName]]} {
        fail supplies "the layout's supply pin [$bterm getName] is no supply port"
    }
}
dict for {port direction} $supply_ports {
    if {![dict exists $supply_pins $port]} {
        fail supplies "supply port $port is connected to no net"
    } elseif {[$block findBTerm $port] eq "NULL" || [[[$block findBTerm $port] getNet] getName] ne [dict get $supply_pins $port]} {
        fail supplies "supply port $port is no pin of net [dict get $supply_pins $port] in the layout"
    }
    if {![dict exists $port_states $port]} {
        fail states "supply port $port has no states"
    }
}

# every supply pin on its domain's primary net, in the power intent and in the layout
set pins_checked 0
foreach instance [$block getInsts] {
    set name [$instance getName]
    set domain [domain_of_instance $name]
    if {![dict exists $domain_supplies $domain]} {
        continue
    }
    lassign [dict get $domain_supplies $domain] power ground
    foreach iterm [$instance getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set pin $name/[[$iterm getMTerm] getName]
        set primary [expr {$type eq "POWER" ? $power : $ground}]
        if {[dict exists $supply_pins $pin] && [dict get $supply_pins $pin] ne $primary} {
            fail supplies "$pin is on [dict get $supply_pins $pin], but $name is in $domain, whose primary net is $primary"
        }
        set net [$iterm getNet]
        set layout [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$layout ne $primary} {
            fail layout "$pin is on $layout in the layout, but $name is in $domain, whose primary net is $primary"
        }
        incr pins_checked
    }
}

# the source of a net through buffers and inverters, with the number of inversions
proc net_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        # repair may resize an inverter to a clock inverter (CKINVDC)
        if {![regexp {^(BUF|INV|CKINV|HB)} $master -> kind]} {
            break
        }
        if {$kind in {INV CKINV}} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list $net $inversions]
}

# isolation of every output that leaves a domain whose supply can be off
set isolated 0
foreach domain [$block getPowerDomains] {
    set name [$domain getName]
    if {$name eq $top_domain || ![dict exists $domain_supplies $name]} {
        continue
    }
    set power [lindex [dict get $domain_supplies $name] 0]
    set power_port ""
    dict for {port net} $supply_pins {
        if {$net eq $power && [string first / $port] < 0} {
            set power_port $port
        }
    }
    if {$power_port eq "" || ![dict exists $port_states $power_port] || ![dict exists $port_states $power_port OFF]} {
        continue
    }
    set strategy ""
    foreach isolation [$domain getIsolations] {
        if {[$isolation getAppliesTo] in {outputs both}} {
            set strategy $isolation
        }
    }
    if {$strategy eq ""} {
        fail isolation "$name can be off and has no isolation of its outputs"
        continue
    }
    set signal_name [$strategy getIsolationSignal]
    set signal [$block findNet $signal_name]
    if {$signal eq "NULL"} {
        fail isolation "isolation signal $signal_name of $name is no net of the design"
        continue
    }
    set cells [lmap master [$strategy getIsolationCells] {$master getName}]
    set active [expr {[$strategy getIsolationSense] eq "high" ? 1 : 0}]
    set clamp [$strategy getClampValue]
    if {[$strategy getLocation] ne "parent"} {
        fail isolation "the clamps of $name stand in its parent, so the strategy's location must be parent"
    }
    foreach element [$domain getElements] {
        set instance [$block findInst $element]
        if {$instance eq "NULL"} {
            continue
        }
        foreach iterm [$instance getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin $element/[[$iterm getMTerm] getName]
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm} {
                    continue
                }
                set cell [$load getInst]
                set master [[$cell getMaster] getName]
                if {[domain_of_instance [$cell getName]] eq $name} {
                    fail isolation "$pin reaches [$cell getName] inside its own domain, ahead of any clamp"
                    continue
                }
                if {$master ni $cells} {
                    fail isolation "$pin reaches [$cell getName] ($master) before an isolation cell"
                    continue
                }
                # the clamp's other input, traced back to the isolation signal
                set control ""
                foreach input [$cell getITerms] {
                    if {[$input isInputSignal] && $input ne $load} {
                        set control $input
                    }
                }
                lassign [net_source [$control getNet]] source inversions
                if {$source ne $signal} {
                    fail isolation "[$cell getName] on $pin is keyed by [$source getName], not by $signal_name"
                    continue
                }
                set level [expr {$active ^ ($inversions % 2)}]
                if {[string match AND* $master]} {
                    set output [expr {$level ? "passes" : 0}]
                } elseif {[string match OR* $master]} {
                    set output [expr {$level ? 1 : "passes"}]
                } else {
                    set output "unknown"
                }
                if {$output ne $clamp} {
                    fail isolation "[$cell getName] on $pin gives $output while $signal_name is active, not $clamp"
                    continue
                }
                incr isolated
            }
        }
    }

    # and no clamp under the signal guards an output of another domain
    foreach iterm [$signal getITerms] {
        set inverter [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(INV|BUF)} [[$inverter getMaster] getName]]} {
            continue
        }
        foreach output [[[$inverter findITerm Y] getNet] getITerms] {
            set cell [$output getInst]
            if {![$output isInputSignal] || [[$cell getMaster] getName] ni $cells} {
                continue
            }
            foreach input [$cell getITerms] {
                if {![$input isInputSignal] || $input eq $output} {
                    continue
                }
                foreach source [[$input getNet] getITerms] {
                    set from [$source getInst]
                    if {[$source isOutputSignal] && [[$from getMaster] isBlock] && [domain_of_instance [$from getName]] ne $name} {
                        fail isolation "[$cell getName] clamps [$from getName], which is in [domain_of_instance [$from getName]], not $name"
                    }
                }
            }
        }
    }
}

# level shifters only between rails that differ
set voltages {}
dict for {domain nets} $domain_supplies {
    set power [lindex $nets 0]
    dict for {port net} $supply_pins {
        if {$net eq $power && [string first / $port] < 0 && [dict exists $port_states $port ON]} {
            dict set voltages $domain [dict get $port_states $port ON]
        }
    }
}
if {[llength [lsort -unique [dict values $voltages]]] > 1} {
    foreach domain [$block getPowerDomains] {
        foreach shifter [$domain getLevelShifters] {
            if {[$shifter isNoShift]} {
                fail shifters "[$domain getName] has no level shifters, but its rails differ: $voltages"
            }
        }
    }
}

if {$failures} {
    dict for {topic count} $findings {
        if {$count > 10} {
            puts "FAIL $topic: [expr {$count - 10}] more"
        }
    }
    puts "FAIL upf: $upf_file on $::env(IN), $failures findings"
    exit 1
}
puts [format "PASS upf: %s on %s, %d domains, %d supply pins, %d isolated outputs" \
    $upf_file $::env(IN) [llength [$block getPowerDomains]] $pins_checked $isolated]
