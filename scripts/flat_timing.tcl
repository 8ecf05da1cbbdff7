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

# Verdict
# Setup counts at the slow corner, and hold at both.
set failed [expr {$hold < 0 || ($corner eq "slow" && $setup < 0)}]
if {$failed} {
    puts "flat timing: FAIL $mode $corner has negative slack"
    exit 1
}
puts "flat timing: pass  $mode $corner"
exit 0
