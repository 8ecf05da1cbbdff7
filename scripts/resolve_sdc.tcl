# Hand-off SDC resolution

proc fail {message} {
    puts "resolve sdc: FAIL $message"
    exit 1
}

# Every input must exist, since a check that cannot run fails.
proc need {file} {
    if {![file isfile $file]} {
        fail "missing $file"
    }
    return $file
}

# Settings come from the environment, as in make handoff.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

# Level and mode
set root [file dirname [file dirname [file normalize [info script]]]]
set level [setting RESOLVE_LEVEL]
set mode [setting RESOLVE_MODE]
set netlist [file normalize [setting RESOLVE_NETLIST]]
set signoff_run [file normalize [setting RESOLVE_SIGNOFF_RUN]]
set spef [file join $signoff_run parasitics SS.spef]
set resolved [file normalize [setting RESOLVE_OUT]]
set step [expr {[info exists ::env(RESOLVE_STEP)] ? $::env(RESOLVE_STEP) : "resolve"}]
set name "${level}_$mode"
set work [file dirname $resolved]
file mkdir $work
cd $root

# Run in openroad, not in sta alone. at_mean_arrival leaves the SRAMs and tiles out of the mean only
# where the database knows them as blocks. In sta the top's core_clk budgets counted from another
# register, and the worst setup slack read 11.4 ps against sign-off's 2.7 ps.
if {[info commands ::ord::get_db] eq ""} {
    fail "run scripts/resolve_sdc.tcl in openroad, which knows the macros from their LEF"
}

# Liberty at the slow corner, and LEF
# Take the flow's own lists, which for the top add the SRAM views and the tile's slow view. The
# comparison session gets the same lists from the first.
if {$step eq "resolve"} {
    if {$level ni {attn_tile vantaa_attn}} {
        fail "RESOLVE_LEVEL is $level, not attn_tile or vantaa_attn"
    }
    set flow_settings {}
    if {$level eq "vantaa_attn"} {
        set tile_views [setting RESOLVE_TILE_VIEWS]
        need [file join $tile_views attn_tile_slow.lib]
        set flow_settings [list TILE_VIEWS=[file normalize $tile_views]]
    }
    if {[catch {exec env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL [file join $root flow common orfs.sh] $level \
            print-SLOW_LIB_FILES print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS {*}$flow_settings 2> /dev/null} printed]} {
        fail "the flow gave no Liberty or LEF list for $level: $printed"
    }
    if {![regexp -line {^SLOW_LIB_FILES: (.+)$} $printed -> libs]} {
        fail "the flow gave no Liberty list for $level"
    }
    set lefs {}
    foreach variable {TECH_LEF SC_LEF ADDITIONAL_LEFS} {
        if {[regexp -line "^$variable: (.+)\$" $printed -> files]} {
            lappend lefs {*}$files
        }
    }
    if {[llength $lefs] < 2} {
        fail "the flow gave no technology and cell LEF for $level"
    }

    # Take the sign-off run's own copy of a Liberty file where it made one. Its clock gates pass the
    # clock with SE held at 1, where the kit's ICG view passes no rising edge in OpenSTA. With the
    # kit's files the tile's shift mode left 7127 endpoints untimed and moved the reference pin.
    set libs [lmap lib $libs {
        set copy [file join $signoff_run liberty [string trimleft $lib /]]
        expr {[file isfile $copy] ? $copy : $lib}
    }]
    set ::env(RESOLVE_LIBS) $libs
    set ::env(RESOLVE_LEFS) $lefs
}
set libs $::env(RESOLVE_LIBS)
set lefs $::env(RESOLVE_LEFS)

# Design
# Both sessions read the design by the same steps.
proc read_design {} {
    global level mode libs lefs netlist spef signoff_run
    suppress_message STA 1212
    foreach lef $lefs {
        read_lef [need $lef]
    }
    foreach lib $libs {
        read_liberty [need $lib]
    }
    set views [lmap lib $libs { if {[string match *asap7sc7p5t* $lib]} continue; file tail $lib }]
    set kit_files [expr {[llength $libs] - [llength $views]}]
    set copies [llength [lsearch -all -glob $libs [file join $signoff_run liberty *]]]
    set read_views ""
    if {[llength $views]} {
        set read_views " and the views [join $views {, }]"
    }
    puts "resolve sdc: $level $mode, read [llength $lefs] LEF files and $kit_files kit Liberty files at the slow corner ($copies as the sign-off run's copies)$read_views"
    read_verilog [need $netlist]
    link_design $level
    read_spef [need $spef]
    puts "resolve sdc: $level $mode, read $netlist and $spef"
}

# Figures
# Record the worst and total slack for setup and hold, the unconstrained endpoints, and the setup and
# hold slack at every endpoint and input port, so that one changed budget shows even off the worst path.
proc measure {file} {
    global level mode session
    set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set total_setup [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set total_hold [expr {[sta::total_negative_slack_cmd min] * 1e12}]

    # Count the unconstrained endpoints from check_setup's own warning, and stop on any other line.
    with_output_to_variable report { check_setup -unconstrained_endpoints }
    set unconstrained 0
    foreach line [split [string trim $report] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} [string trim $line] -> unconstrained]} {
            fail "$session session: check_setup printed a line that was not parsed: $line"
        }
    }

    # Record a pin that case analysis holds by its value, since the timer keeps a stale slack there
    # (scan_en read INF in one session and -518 ps in the other, with no path from it in either).
    set pins [sta::endpoints]
    foreach port [get_ports -filter "direction == input"] {
        lappend pins [sta::find_pin [get_full_name $port]]
    }
    set channel [open $file w]
    puts $channel [format "worst\t-\t%.4f\t%.4f" $worst_setup $worst_hold]
    puts $channel [format "total\t-\t%.4f\t%.4f" $total_setup $total_hold]
    puts $channel "unconstrained\t-\t$unconstrained\t$unconstrained"
    foreach pin $pins {
        set value [sta::pin_sim_logic_value $pin]
        if {$value ne "X"} {
            puts $channel "pin\t[get_full_name $pin]\tconstant $value\tconstant $value"
        } else {
            puts $channel "pin\t[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
        }
    }
    close $channel
    puts [format "resolve sdc: %s %s, %s session: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d unconstrained endpoints, %d pins recorded" \
        $level $mode $session $worst_setup $total_setup $worst_hold $total_hold $unconstrained [llength $pins]]
}

# Comparison session
# Read the resolved SDC with every source refused, then record the same figures.
if {$step eq "compare"} {
    set session comparison
    set signoff_tcl /opt/signoff/sdc.tcl
    if {[file exists $signoff_tcl]} {
        fail "comparison session: $signoff_tcl is still reachable"
    }
    if {[catch {read_design} message]} {
        fail "comparison session could not read the design: $message"
    }
    set read_file [need $::env(RESOLVE_READ)]
    rename source resolve_source
    proc source {args} {
        fail "comparison session: the resolved SDC sources [lindex $args end]"
    }
    if {[catch {read_sdc $read_file} message]} {
        fail "comparison session could not read $read_file: $message"
    }
    rename source {}
    rename resolve_source source
    foreach command {at_mean_arrival mean_clock_arrival} {
        if {[info commands $command] ne ""} {
            fail "comparison session: $command is defined after reading $read_file"
        }
    }
    puts "resolve sdc: $level $mode, comparison session read $read_file without $signoff_tcl"
    measure $::env(RESOLVE_FIGURES)
    exit 0
}

# Resolving session
# Source the mode's SDC, write what the timer then holds, and compare that file in a second session.
# Only the slow corner is compared. The reference pins are picked there, and every other line of the
# resolved file holds at each corner.
set session resolving
if {[catch {read_design} message]} {
    fail "resolving session could not read the design: $message"
}

# Source the mode's SDC as sign-off does, on the built tree.
set ::clock_tree_built 1
set mode_sdc constraints/$name.sdc
need $mode_sdc
if {[catch {read_sdc $mode_sdc} message]} {
    fail "$level $mode, $mode_sdc could not be read: $message"
}
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        puts "resolve sdc: $level $mode, $clock budgets count from $pin"
    }
}
set resolving_figures [file join $work $name.resolving.tsv]
measure $resolving_figures

# Hold this session to the sign-off run
# The resolved file is only worth handing off if this session times the design as sign-off did.
set report [need [file join $signoff_run report.json]]
if {[catch {exec python3 -c {import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; print(figures[sys.argv[2]], figures[sys.argv[3]])} \
        $report setup_slack_${mode}_SS_ns hold_slack_${mode}_SS_ns} signed]} {
    fail "$report gives no slow corner slack for mode $mode: [lindex [split $signed \n] end]"
}
lassign $signed signed_setup signed_hold
set channel [open $resolving_figures]
lassign [split [gets $channel] \t] -> -> worst_setup worst_hold
close $channel
puts [format "resolve sdc: %s %s, sign-off run %s read setup WNS %.1f ps, hold WNS %.1f ps at SS" \
    $level $mode $signoff_run [expr {$signed_setup * 1000}] [expr {$signed_hold * 1000}]]
if {abs($signed_setup * 1000 - $worst_setup) > 0.1 || abs($signed_hold * 1000 - $worst_hold) > 0.1} {
    fail "$level $mode, this session's setup WNS $worst_setup ps and hold WNS $worst_hold ps differ from the sign-off run's"
}

# Write the resolved SDC
# write_sdc gives every port its own line, with the clock and reference pin spelt out. An integrator
# without the sign-off command reads this file in place of the mode's SDC.
set written [file join $work $name.written.sdc]
write_sdc -no_timestamp -digits 6 $written
set channel [open $written]
set body [read $channel]
close $channel
set channel [open $resolved w]
puts $channel "# Constraints of mode $mode for $level, written by scripts/resolve_sdc.tcl from $mode_sdc"
puts $channel "# Budgets resolved on [file tail $netlist] with the slow corner's parasitics. Times are in ps, loads in fF."
puts -nonewline $channel $body
close $channel
file delete $written

# Check the resolved text
# Join continued lines first, so that each command is judged whole.
set commands [split [string map [list "\\\n" " "] $body] \n]
set budgets 0
foreach command $commands {
    if {[regexp {(^|[\[;])\s*source\s} $command] || [regexp {mean_clock_arrival|at_mean_arrival|sdc\.tcl} $command]} {
        fail "$resolved still depends on the sign-off Tcl: $command"
    }
    if {[regexp {^set_(input|output)_delay\s} $command]} {
        incr budgets
        if {![regexp {\s-clock\s} $command] || ![regexp {\s-reference_pin\s} $command]} {
            fail "$resolved has a budget without its clock and reference pin: $command"
        }
    }
}
if {$budgets == 0} {
    fail "$resolved holds no budget"
}
puts "resolve sdc: $level $mode, wrote $resolved, $budgets budgets, each with its clock and reference pin, no source"

# Fault case
# A case in tests/cases edits the resolved text with sed before the comparison, which must then fail.
# A case that edits nothing stops without a verdict.
set read_file $resolved
if {[info exists ::env(RESOLVE_CASE)] && $::env(RESOLVE_CASE) ne ""} {
    set case_script [need $::env(RESOLVE_CASE)]
    set read_file [file join $work $name.case.sdc]
    exec sed -f $case_script $resolved > $read_file
    if {[catch {exec diff $resolved $read_file} differences] == 0} {
        puts "resolve sdc: case $case_script changed nothing in $resolved"
        exit 2
    }
    puts "resolve sdc: $level $mode, case $case_script alters the resolved SDC:"
    puts [join [lmap line [split $differences \n] { if {![regexp {^[<>]} $line]} continue; string range $line 0 159 }] \n]
}

# Start the comparison session
# Mount an empty folder over the sign-off command's in a user namespace of its own, so that nothing
# the resolved file could name there exists.
set compared_figures [file join $work $name.comparison.tsv]
set comparison_log [file join $work $name.comparison.log]
file delete $compared_figures
set ::env(RESOLVE_STEP) compare
set ::env(RESOLVE_READ) $read_file
set ::env(RESOLVE_FIGURES) $compared_figures
puts "resolve sdc: $level $mode, starting the comparison session, log $comparison_log"
set openroad [auto_execok openroad]
if {$openroad eq ""} {
    fail "openroad is not on PATH for the comparison session"
}
set status [catch {exec unshare --user --map-root-user --mount sh -c {mount -t tmpfs none /opt/signoff && exec "$@"} sh \
    {*}$openroad -no_init -no_splash -threads 1 -exit [file normalize [info script]] > $comparison_log 2>@1} message]
set channel [open $comparison_log]
foreach line [split [read $channel] \n] {
    if {[string match "resolve sdc: *" $line]} {
        puts $line
    }
}
close $channel
if {$status != 0 || ![file isfile $compared_figures]} {
    fail "$level $mode comparison session stopped: [lindex [split $message \n] 0]"
}

# Compare
proc load_figures {file} {
    set figures {}
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        lassign [split $line \t] kind pin setup hold
        dict set figures "$kind $pin" [list $setup $hold]
    }
    close $channel
    return $figures
}

# A pin with no check reads INF, and both sessions must agree on it.
proc difference {first second} {
    if {$first eq $second} {
        return 0.0
    }
    if {![string is double -strict $first] || ![string is double -strict $second]} {
        return 1e30
    }
    return [expr {abs($first - $second)}]
}

set tolerance 0.1
set resolving [load_figures $resolving_figures]
set comparison [load_figures $compared_figures]
set differing {}
set largest(setup) 0.0
set largest(hold) 0.0
set where(setup) -
set where(hold) -
dict for {key values} $resolving {
    if {![dict exists $comparison $key]} {
        lappend differing "$key is missing from the comparison session"
        continue
    }
    foreach check {setup hold} value $values other [dict get $comparison $key] {
        set delta [difference $value $other]
        if {$delta > $largest($check)} {
            set largest($check) $delta
            set where($check) [string range $key [string first " " $key]+1 end]
        }
        if {$delta > $tolerance} {
            lappend differing "$check at $key: $value against $other"
        }
    }
}
dict for {key values} $comparison {
    if {![dict exists $resolving $key]} {
        lappend differing "$key is new in the comparison session"
    }
}
lassign [dict get $comparison {worst -}] setup hold
lassign [dict get $comparison {unconstrained -}] unconstrained
foreach check {setup hold} {
    set shown($check) [format %.4f $largest($check)]
    if {$largest($check) >= 1e30} {
        set shown($check) INF
    }
}
puts "resolve sdc: $level $mode, [dict size $resolving] figures compared, largest difference $shown(setup) ps in setup ($where(setup)) and $shown(hold) ps in hold ($where(hold))"

# Verdict
if {[llength $differing]} {
    foreach line [lrange $differing 0 9] {
        puts "resolve sdc: differs, $line"
    }
    fail "$level $mode, [llength $differing] of [dict size $resolving] figures differ by more than $tolerance ps between the mode's SDC and $read_file"
}
puts [format "resolve sdc: pass  %s %s, setup WNS %.1f ps, hold WNS %.1f ps, %d unconstrained endpoints, the same with either SDC" \
    $level $mode $setup $hold $unconstrained]
exit 0
