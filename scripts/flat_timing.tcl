# Flat timing across the hierarchy

# Every input must exist, since a check that cannot run fails.
proc need {file} {
    if {![file exists $file]} {
        puts "flat timing: FAIL missing $file"
        exit 1
    }
    return $file
}

# Corner and mode
# One corner a session, because with several loaded OpenSTA mixes their clock latencies.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set root $::env(PROJECT_ROOT)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set tile_results [file join $root $build_dir attn_tile results asap7 attn_tile eco2]
set top_results [file join $root $build_dir vantaa_attn results asap7 vantaa_attn eco4]
if {[info exists ::env(FLAT_TILE_RESULTS)]} { set tile_results $::env(FLAT_TILE_RESULTS) }
if {[info exists ::env(FLAT_TOP_RESULTS)]} { set top_results $::env(FLAT_TOP_RESULTS) }
set sdc_file [file join $root constraints vantaa_attn_$mode.sdc]
if {[info exists ::env(FLAT_SDC)]} { set sdc_file [file join $root $::env(FLAT_SDC)] }
puts "flat timing: $mode mode at the $corner corner"

# Cells and SRAMs
# The tile's own timing view is left out, so that its netlist is timed cell by cell.
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libs {
    if {[string match *attn_tile* [file tail $lib]]} continue
    read_liberty [need $lib]
}

# Netlists
read_verilog [need [file join $tile_results 6_final.v]]
read_verilog [need [file join $top_results 6_final.v]]
link_design vantaa_attn

# Parasitics
# The top's SPEF covers its own nets, and each tile copy reads the tile's SPEF under its instance.
read_spef [need [file join $top_results 6_final.spef]]
set tiles [get_cells -filter "ref_name == attn_tile" *]
if {[llength $tiles] != 8} {
    puts "flat timing: FAIL found [llength $tiles] tile instances, not 8"
    exit 1
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] [need [file join $tile_results 6_final.spef]]
}
puts "flat timing: parasitics of the top and of [llength $tiles] tiles read"

# Constraints
set ::clock_tree_built 1
read_sdc [need $sdc_file]
set_propagated_clock [all_clocks]

# Untimed endpoints
# Every endpoint must be timed. A register that no clock reaches, as behind the kit's ICG view with
# SE held at 1, shows here and not among the paths below. check_setup also lists an endpoint that
# only a set_max_delay from an unclocked port reaches (the reset synchronizers' first stages in
# shift), so a listed endpoint counts as timed only where a clock reaches its register's clock pin
# and a path to it is timed.
with_output_to_variable unconstrained_report { check_setup -verbose -unconstrained_endpoints }
set listed 0
set endpoints {}
foreach line [split [string trim $unconstrained_report] \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} [string trim $line] -> listed]} continue
    if {[regexp {^  (\S+)$} $line -> name]} {
        lappend endpoints $name
        continue
    }
    puts "flat timing: FAIL check_setup printed a line that was not parsed: $line"
    exit 1
}
if {$listed != [llength $endpoints]} {
    puts "flat timing: FAIL check_setup counted $listed unconstrained endpoints and listed [llength $endpoints]"
    exit 1
}
set untimed {}
if {$listed > 1000} {
    set untimed $endpoints
} else {
    foreach name $endpoints {
        set pin [sta::find_pin $name]
        set clocked 0
        if {$pin ne "NULL" && [$pin instance] ne "NULL"} {
            foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"] {
                if {[llength [get_property $clock_pin clocks]] > 0} {
                    set clocked 1
                }
            }
        }
        if {!$clocked || [llength [find_timing_paths -path_delay max -to $pin]] == 0} {
            lappend untimed $name
        }
    }
}
set unconstrained [llength $untimed]
puts "flat timing: $mode $corner $listed endpoints without a clocked check, $unconstrained of them untimed"
foreach name [lrange $untimed 0 19] {
    puts "flat timing: untimed $name"
}
foreach name [lrange [lmap name $endpoints { expr {$name in $untimed ? [continue] : $name} }] 0 19] {
    puts "flat timing: timed by a path delay alone $name"
}

# Report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
set all_setup [sta::worst_slack_cmd max]
set all_hold [sta::worst_slack_cmd min]
# Print in picoseconds, since sta gives seconds.
puts [format "flat timing: %s %s every path, setup WNS %.1f ps, hold WNS %.1f ps" \
    $mode $corner [expr {$all_setup * 1e12}] [expr {$all_hold * 1e12}]]

# Paths between registers
# Port budgets count from the mean clock arrival at the top's own port registers. In a flat
# netlist the tiles' registers join that mean, so at_mean_arrival picks a reference about 170 ps
# later (run top-eco-1) and every port path reads short. Sign-off judges the port paths at the top,
# so flat timing judges the paths between registers and macros, where the tiles' real clocks count.
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]

# Worst hold paths between registers
# Set FLAT_HOLD_PATHS to a count to print that many, one per endpoint, with slews and loads.
if {[info exists ::env(FLAT_HOLD_PATHS)] && $::env(FLAT_HOLD_PATHS) ne ""} {
    puts "flat timing: worst $::env(FLAT_HOLD_PATHS) hold paths between registers"
    report_checks -path_delay min -from $starts -to $ends -group_path_count $::env(FLAT_HOLD_PATHS) \
        -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pins} -digits 1
}

foreach {check kind} {setup max hold min} {
    set paths [find_timing_paths -path_delay $kind -from $starts -to $ends -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    # Take the worst of the path groups' worst paths.
    set slack($check) 1e30
    foreach path [find_timing_paths -path_delay $kind -from $starts -to $ends -group_path_count 1] {
        set slack($check) [expr {min($slack($check), [get_property $path slack])}]
    }
    set tns($check) $total
    set misses($check) [llength $paths]
}
set setup [expr {$slack(setup) * 1e-12}]
set hold [expr {$slack(hold) * 1e-12}]
puts [format "flat timing: %s %s setup WNS %.1f ps TNS %.1f ps (%d endpoints), hold WNS %.1f ps TNS %.1f ps (%d endpoints), between registers" \
    $mode $corner $slack(setup) $tns(setup) $misses(setup) $slack(hold) $tns(hold) $misses(hold)]

# SRAM inputs
# The SRAMs have a typical view only, and the mode SDCs derate their setup times to SS by the kit
# cells' own ratio. At the slow corner every setup time at an SRAM input must be 1.45 times its
# typical value, which the same pins read again once the derates are removed.
set sram_ratio 1.45
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
if {[llength $sram_cells] != 7 || [llength $sram_inputs] == 0} {
    puts "flat timing: FAIL found [llength $sram_cells] SRAMs with [llength $sram_inputs] inputs, not 7"
    exit 1
}
set sram_paths [find_timing_paths -path_delay max -to $sram_inputs -group_path_count 100000 -endpoint_path_count 1]
set sram_slack 1e30
set sram_worst ""
set sram_margin [dict create]
foreach path $sram_paths {
    set pin [get_full_name [[$path vertex] pin]]
    dict set sram_margin $pin [$path margin]
    set path_slack [get_property $path slack]
    if {$path_slack < $sram_slack} {
        set sram_slack $path_slack
        set sram_worst $pin
    }
}
if {[dict size $sram_margin] == 0} {
    puts "flat timing: FAIL no setup check found at the SRAM inputs"
    exit 1
}
puts [format "flat timing: %s %s setup WNS %.1f ps at the SRAM inputs (%d checks), worst at %s" \
    $mode $corner $sram_slack [dict size $sram_margin] $sram_worst]
set sram_failed 0
if {$corner eq "slow"} {
    unset_timing_derate
    set low 1e30
    set high 0
    foreach path [find_timing_paths -path_delay max -to $sram_inputs -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [[$path vertex] pin]]
        if {![dict exists $sram_margin $pin] || [$path margin] <= 0} {
            puts "flat timing: FAIL $pin has no setup time to compare"
            exit 1
        }
        set ratio [expr {[dict get $sram_margin $pin] / [$path margin]}]
        set low [expr {min($low, $ratio)}]
        set high [expr {max($high, $ratio)}]
        if {abs($ratio - $sram_ratio) > 0.001} {
            if {$sram_failed < 10} {
                puts [format "flat timing: %s setup time %.1f ps is %.3f times its typical %.1f ps" \
                    $pin [expr {[dict get $sram_margin $pin] * 1e12}] $ratio [expr {[$path margin] * 1e12}]]
            }
            incr sram_failed
        }
    }
    puts [format "flat timing: %s %s SRAM setup times %.3f to %.3f times their typical values" $mode $corner $low $high]
}

# Verdict
# Setup counts at the slow corner, and hold at both.
set failed 0
if {$hold < 0 || ($corner eq "slow" && ($setup < 0 || $sram_slack < 0))} {
    puts "flat timing: FAIL $mode $corner has negative slack"
    set failed 1
}
if {$unconstrained > 0} {
    puts "flat timing: FAIL $mode $corner leaves $unconstrained endpoints untimed"
    set failed 1
}
if {$sram_failed > 0} {
    puts "flat timing: FAIL $mode $corner has $sram_failed SRAM setup times that are not $sram_ratio times their typical values"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "flat timing: pass  $mode $corner"
exit 0
