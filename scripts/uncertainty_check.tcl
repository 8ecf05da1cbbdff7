# Clock uncertainty check

# The sign-off command judges a pin's own set_clock_uncertainty against the strictest clock of the
# design, so its uncertainty items are held open (signoff/pending) and this check judges what they
# hide. Each clock's own setup and hold uncertainty must reach its limits. Each pin with
# uncertainty of its own must give both values, and each must reach the limits of every clock that
# reaches the pin, since a pin's value replaces its clock's. Every setup and hold check at the
# inputs of those pins' cells must carry its capture clock's limits, and an input with no timed
# check fails unless it is constant, an unconnected supply pin or a scan input that its
# view does not check yet.

proc fail {message} {
    puts "uncertainty check: FAIL $message"
    exit 1
}

proc need {file} {
    if {![file exists $file]} {
        fail "missing $file"
    }
    return $file
}

# Inputs
set root $::env(PROJECT_ROOT)
set sdc_file [need $::env(CHECK_SDC)]
set netlist [need $::env(CHECK_NETLIST)]
set limits $::env(CHECK_LIMITS)
set work $::env(CHECK_WORK)
puts "uncertainty check: $sdc_file on $netlist"

# Libraries, netlist and constraints
foreach lib $::env(CHECK_LIBS) {
    read_liberty [need $lib]
}
read_verilog $netlist
link_design vantaa_attn
set ::env(PROJECT_ROOT) $root
read_sdc $sdc_file

# Report a miss, and count it
# Print the first ten misses of each kind, so that one kind can't hide another.
set failed 0
set shown [dict create]
proc miss {kind message} {
    global failed shown
    dict incr shown $kind
    if {[dict get $shown $kind] <= 10} {
        puts "uncertainty check: FAIL $message"
    }
    incr failed
}

# Least value of a clock's limits
proc least {clock role} {
    global limits
    if {![dict exists $limits $clock]} {
        fail "no limit for clock $clock"
    }
    return [lindex [dict get $limits $clock] [expr {$role eq "setup" ? 1 : 0}]]
}

# Uncertainty as written
# write_sdc gives every set_clock_uncertainty of the session in one form, whatever the SDC's own
# spelling, loops or sourced files. Each of its lines must parse.
set written_file [file join $work [file rootname [file tail $sdc_file]]_written.sdc]
write_sdc -no_timestamp $written_file
set clock_values [dict create]
set pin_values [dict create]
set inter_lines 0
set stream [open $written_file]
foreach line [split [read $stream] \n] {
    if {![regexp {^set_clock_uncertainty\s} $line]} continue
    # Take the roles that the line sets, both when it names neither.
    set roles {}
    foreach role {setup hold} {
        if {[regexp -- "\\s-$role\\s" $line]} {
            lappend roles $role
        }
    }
    if {![llength $roles]} {
        set roles {setup hold}
    }
    if {[regexp -- {-(rise_|fall_)?from\s} $line]} {
        # Judge an inter-clock value against its capture clock.
        if {![regexp -- {-(?:rise_|fall_)?to\s+\[get_clocks \{([^\}]+)\}\]\s+(?:-setup\s+|-hold\s+)?([0-9.]+)\s*$} $line -> clock value]} {
            fail "unparsed line in $written_file: $line"
        }
        incr inter_lines
        set value [expr {[sta::time_ui_sta $value] * 1e9}]
        foreach role $roles {
            if {$value < [least $clock $role] - 1e-6} {
                miss clock [format "inter-clock %s uncertainty %.3f ns to %s, below %.3f ns" $role $value $clock [least $clock $role]]
            }
        }
    } elseif {[regexp -- {([0-9.]+)\s+\[get_pins \{([^\}]+)\}\]\s*$} $line -> value pin]} {
        foreach role $roles {
            dict set pin_values $pin $role [expr {[sta::time_ui_sta $value] * 1e9}]
        }
    } elseif {[regexp -- {([0-9.]+)\s+(\S+)\s*$} $line -> value clock] && ![string match {*[*} $clock]} {
        foreach role $roles {
            dict set clock_values $clock $role [expr {[sta::time_ui_sta $value] * 1e9}]
        }
    } else {
        fail "unparsed line in $written_file: $line"
    }
}
close $stream
puts "uncertainty check: [dict size $clock_values] clocks and [dict size $pin_values] pins with uncertainty of their own, $inter_lines inter-clock lines"

# Clocks' own uncertainty
# Every clock of the mode, and every clock of the session, must have a limit and reach it.
set mode_clocks [dict keys $limits]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name ni $mode_clocks} {
        miss clock "clock $name has no limits in this mode"
    }
}
foreach clock $mode_clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        miss clock "clock $clock of the limits is not defined"
        continue
    }
    foreach role {setup hold} {
        set value 0.0
        if {[dict exists $clock_values $clock $role]} {
            set value [dict get $clock_values $clock $role]
        }
        if {$value < [least $clock $role] - 1e-6} {
            miss clock [format "clock %s %s uncertainty %.3f ns, below %.3f ns" $clock $role $value [least $clock $role]]
        } else {
            puts [format "uncertainty check: clock %s %s uncertainty %.3f ns, at least %.3f ns" $clock $role $value [least $clock $role]]
        }
    }
}

# Pins' own uncertainty
# A pin's value replaces its clock's, so it must reach the limits of every clock at the pin.
if {[dict size $pin_values] == 0} {
    fail "no set_clock_uncertainty names a pin in $sdc_file"
}
set ends {}
set clock_pins {}
set cell_clock [dict create]
dict for {name values} $pin_values {
    set pin [get_pins $name]
    lappend clock_pins $pin
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        miss pin "no clock reaches $name"
    }
    foreach clock $clocks {
        set clock [get_name $clock]
        foreach role {setup hold} {
            if {![dict exists $values $role]} {
                miss pin "$name has no $role uncertainty of its own, so its $role checks carry none"
                continue
            }
            set value [dict get $values $role]
            if {$value < [least $clock $role] - 1e-6} {
                miss pin [format "pin %s %s uncertainty %.3f ns, below %s's %.3f ns" $name $role $value $clock [least $clock $role]]
            }
        }
    }
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        lappend ends $input
        dict set cell_clock $input $pin
    }
}
puts "uncertainty check: [llength $clock_pins] pins judged, [llength $ends] inputs of their cells"

# Inputs without a timed check
# Skip the clock pins themselves, constant inputs, unconnected supply pins and scan inputs that
# their view does not check yet. Any other input of the pins' cells must end a setup and a hold check.
set data_ends {}
set constant 0
set supplies 0
set unstitched 0
foreach input $ends {
    set name [get_full_name $input]
    if {[lsearch -exact $clock_pins $input] >= 0} continue
    if {[sta::pin_sim_logic_value $input] in {0 1}} {
        incr constant
        continue
    }
    # Take a pin without a net as unconnected, since get_nets then returns NULL.
    set net [get_nets -quiet -of_objects $input]
    if {$net eq "" || $net eq "NULL"} {
        if {[regexp {/(VDD|VSS)$} $name]} {
            incr supplies
            continue
        }
        miss untimed "$name is unconnected"
        continue
    }
    # Skip a scan input that its view gives no check yet, as the tile's early views, written before
    # the tile's scan stitch, do.
    if {![llength [get_timing_edges -from [dict get $cell_clock $input] -to $input]]} {
        if {[regexp {/scan_in\[[0-9]+\]$} $name]} {
            incr unstitched
            continue
        }
        miss untimed "$name has no setup or hold arc in its view"
        continue
    }
    lappend data_ends $input
    foreach {kind role} {max setup min hold} {
        if {![llength [find_timing_paths -to $input -path_delay $kind]]} {
            miss untimed "$name ends no $role check"
        }
    }
}
puts "uncertainty check: [llength $data_ends] data inputs, $constant constant inputs, $supplies supply pins, $unstitched scan inputs without a check in their view"

# Uncertainty of each check
# Read the uncertainty from each endpoint's worst path, since no path object returns it. A path
# whose report has no uncertainty line carries none.
set checked 0
foreach {kind role} {max setup min hold} {
    # Capture the report here, since with_output_to_variable runs its body out of this scope.
    sta::redirect_string_begin
    report_checks -path_delay $kind -to $data_ends -group_path_count 100000 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3
    set text [sta::redirect_string_end]
    set blocks [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end]
    foreach block $blocks {
        if {![regexp {Endpoint: (\S+) \([^\n]*clocked by (\S+)\)} $block -> endpoint clock]} {
            fail "a $role path names no endpoint clock"
        }
        # A macro's endpoint line names the instance, so take the pin from the arrival side.
        regexp {\n\s+[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+(\S+)\s+\([^\n]*\n\s+[-0-9.]+\s+data arrival time} $block -> endpoint
        if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $block -> value]} {
            set value 0
        }
        set value [expr {[sta::time_ui_sta [expr {abs($value)}]] * 1e9}]
        if {$value < [least $clock $role] - 1e-6} {
            miss path [format "%s %s uncertainty %.3f ns at %s, below %.3f ns" $clock $role $value $endpoint [least $clock $role]]
        }
        incr checked
    }
}
if {$checked == 0} {
    fail "no setup or hold check ends at the inputs of the pins' cells"
}
puts "uncertainty check: $checked setup and hold checks read"
if {$failed} {
    fail "$failed items below their limits or untimed"
}
puts "uncertainty check: pass"
exit 0
