# Pin uncertainty check

# A pin's set_clock_uncertainty replaces its clock's for every check at that pin. The sign-off
# command judges such a pin's setup value against the strictest clock of the design, not against
# the clock that reaches it, so this check times the checks at those pins instead. Every pin named
# by a set_clock_uncertainty must have both a setup and a hold value, and every setup and hold
# check at the inputs of the pins' cells must carry at least its capture clock's limits.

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
puts "uncertainty check: $sdc_file on $netlist"

# Pins with their own uncertainty
# Collect each get_pins pattern of a set_clock_uncertainty line with the options it sets.
set named [dict create]
set stream [open $sdc_file]
foreach line [split [read $stream] \n] {
    if {![regexp {^\s*set_clock_uncertainty\s} $line]} continue
    if {![regexp {\[get_pins\s+([^\]]+)\]} $line -> pattern]} continue
    set pattern [string trim $pattern "{} "]
    foreach option {-setup -hold} {
        if {[lsearch -exact $line $option] >= 0} {
            dict lappend named $pattern $option
        }
    }
    if {[lsearch -exact $line -setup] < 0 && [lsearch -exact $line -hold] < 0} {
        dict lappend named $pattern -setup -hold
    }
}
close $stream
if {[dict size $named] == 0} {
    fail "no set_clock_uncertainty names a pin in $sdc_file"
}
set failed 0
dict for {pattern options} $named {
    foreach option {-setup -hold} {
        if {$option ni $options} {
            puts "uncertainty check: FAIL $pattern has no $option uncertainty of its own"
            incr failed
        }
    }
}

# Libraries and netlist
foreach lib $::env(CHECK_LIBS) {
    read_liberty [need $lib]
}
read_verilog $netlist
link_design vantaa_attn
set ::env(PROJECT_ROOT) $root
read_sdc $sdc_file

# Endpoints of the pins' cells
set ends {}
dict for {pattern options} $named {
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} {
        fail "$pattern names no pin"
    }
    foreach pin $pins {
        foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
            lappend ends $input
        }
    }
}
puts "uncertainty check: [dict size $named] pin patterns, [llength $ends] inputs of their cells"

# Uncertainty of each check
# Read the uncertainty from each endpoint's worst path, since no path object returns it. A path
# whose report has no uncertainty line carries none.
set checked 0
foreach {kind role index} {max setup 1 min hold 0} {
    # Capture the report here, since with_output_to_variable runs its body out of this scope.
    sta::redirect_string_begin
    report_checks -path_delay $kind -to $ends -group_path_count 100000 -endpoint_path_count 1 \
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
        set value [expr {abs($value) * 1e-3}]
        if {![dict exists $limits $clock]} {
            fail "no limit for $clock"
        }
        set least [lindex [dict get $limits $clock] $index]
        if {$value < $least - 1e-9} {
            if {$failed < 20} {
                puts [format "uncertainty check: FAIL %s %s uncertainty %.3f ns at %s, below %.3f ns" \
                    $clock $role $value $endpoint $least]
            }
            incr failed
        }
        incr checked
    }
}
if {$checked == 0} {
    fail "no setup or hold check ends at the inputs of the pins' cells"
}
puts "uncertainty check: $checked setup and hold checks read"
if {$failed} {
    fail "$failed items below their limits"
}
puts "uncertainty check: pass"
exit 0
