# sta's own name for the flow's message filter, so that the kit's suppressions can be sourced
if {[info commands suppress_message] eq ""} {
    proc suppress_message {tool id} {
        suppress_msg $id
    }
}

# one line per figure, on the terminal and in the report; a figure without a limit is INFO
set failures 0

proc open_report {file} {
    global report
    file mkdir [file dirname $file]
    set report [open $file w]
}

proc figure {name ok detail} {
    global report failures
    switch -- $ok {
        1 { set verdict PASS }
        0 { set verdict FAIL; incr failures }
        default { set verdict INFO }
    }
    set line "$verdict $name: $detail"
    puts $line
    puts $report $line
    flush $report
}

proc note {text} {
    global report
    puts $report $text
}

proc finish {script} {
    global report failures
    close $report
    if {$failures} {
        puts "$script: $failures failed"
        exit 1
    }
    puts "$script: all passed"
}

proc input_value {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "input: $name is not set"
}

proc input_file {name {default ""}} {
    set file [input_value $name $default]
    if {![file isfile $file]} {
        error "input: $name names $file, which does not exist"
    }
    return $file
}

# a limit given as a number, or none
proc input_limit {name default} {
    set value [input_value $name $default]
    if {$value eq "none"} {
        return ""
    }
    if {![string is double -strict $value]} {
        error "input: $name is $value, not a number"
    }
    return $value
}

# sta output of one command as a string
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# drivers of loaded nets left without parasitics or with part of them. A driver whose net has no
# load is not extracted and does not count.
proc check_annotation {name} {
    set text [captured {report_parasitic_annotation -report_unannotated}]
    set counts {}
    set listed {}
    set section ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
            dict set counts $section $count
            dict set listed $section {}
        } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin_name]} {
            dict lappend listed $section $pin_name
        } elseif {$section ne "partially unannotated" || ![regexp {^  \S+$} $line]} {
            error "parasitics: unreadable line in the annotation report: $line"
        }
    }
    if {[lsort [dict keys $counts]] ne {{partially unannotated} unannotated}} {
        error "parasitics: no counts of unannotated drivers in\n$text"
    }
    set loaded {}
    set unloaded 0
    dict for {section pin_names} $listed {
        if {[llength $pin_names] != [dict get $counts $section]} {
            error "parasitics: [dict get $counts $section] $section drivers counted, [llength $pin_names] listed"
        }
        foreach pin_name $pin_names {
            set pin [get_pins -quiet $pin_name]
            if {[llength $pin]} {
                set net [get_nets -quiet -of_objects $pin]
            } else {
                set net [get_nets -quiet $pin_name]
            }
            if {![llength $net]} {
                error "parasitics: no net at the $section driver $pin_name"
            }
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]
            if {[llength $loads]} {
                lappend loaded "$pin_name ($section)"
            } else {
                incr unloaded
            }
        }
    }
    foreach pin_name [lrange $loaded 0 9] {
        note "parasitics: $pin_name"
    }
    figure $name [expr {![llength $loaded]}] \
        "[llength $loaded] drivers of loaded nets without full parasitics, $unloaded without loads"
}
