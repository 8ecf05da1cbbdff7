# Setup at the tiles' input pins

# Run it from the checkout's root, at the slow corner in the func mode:
#   openroad -no_init -threads 1 -exit scripts/studies/tile_pin_setup.tcl
# STUDY_RESULTS names the folder of the top's 6_final.odb, STUDY_SPEF the SS extraction that is
# read, STUDY_TILE_VIEWS the tile's views and STUDY_SDC the func constraints. The study reports the
# worst setup at the tiles' input pins with the constraints as they are, and again with the pins'
# setup uncertainty at 0, which is how a pin with -hold alone is timed.

proc fail {message} {
    puts "tile pin setup: FAIL $message"
    exit 1
}

proc need {file} {
    if {![file exists $file]} {
        fail "missing $file"
    }
    return $file
}

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# Inputs
set results [setting STUDY_RESULTS build/vantaa_attn/results/asap7/vantaa_attn/eco4]
set spef_file [need [setting STUDY_SPEF build/signoff_vantaa_attn/parasitics/SS.spef]]
set tile_views [setting STUDY_TILE_VIEWS build/attn_tile/results/asap7/attn_tile/eco2]
set sdc_file [setting STUDY_SDC constraints/vantaa_attn_func.sdc]
puts "tile pin setup: slow corner on $results with $spef_file and $sdc_file"

# Slow libraries
# Take the kit releases that the flow reads, the typical SRAM views and the tile's own view.
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
    dict for {group release} $releases {
        set found [glob -nocomplain $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib*]
        if {[llength $found] != 1} {
            fail "found [llength $found] libraries for $group $vt at SS"
        }
        read_liberty [lindex $found 0]
    }
}
foreach memory {fakeram7_256x32 fakeram_256x64 fakeram7_128x64} {
    read_liberty [need $kit/$memory.lib]
}
read_liberty [need [file join $tile_views attn_tile_slow.lib]]

# Design and parasitics
# The extraction names its hierarchy with the divider of its header, so read it with that one.
read_db [need [file join $results 6_final.odb]]
set divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
if {$divider eq ""} {
    fail "no DIVIDER line in $spef_file"
}
sta::set_path_divider $divider
read_spef $spef_file
sta::set_path_divider /

# Func constraints
set ::env(PROJECT_ROOT) [pwd]
set ::clock_tree_built 1
source [need $sdc_file]
set_propagated_clock [all_clocks]

# Tile input pins
set tile_inputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == input"]
if {[llength $tile_inputs] == 0} {
    fail "found no tile input pins"
}
puts "tile pin setup: [llength $tile_inputs] tile input pins"

# Report the worst paths to the tile pins
# Path objects give their slack in seconds.
proc report_worst {label} {
    set paths [find_timing_paths -path_delay max -to $::tile_inputs -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "no setup path ends at a tile input pin"
    }
    set under {}
    foreach limit {0 10 20 30} {
        set count 0
        foreach path $paths {
            if {[$path slack] * 1e12 < $limit} { incr count }
        }
        lappend under "$count under $limit ps"
    }
    set worst [lindex $paths 0]
    puts [format "tile pin setup: %s, worst %.1f ps at %s from %s, %s of %d pins" $label \
        [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]] \
        [get_full_name [get_property $worst startpoint]] [join $under ", "] [llength $paths]]
    puts [format "tile pin setup: %s, every path worst %.1f ps" $label [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# Setup as constrained
report_worst "pins at the constraints' setup uncertainty"
report_checks -path_delay max -to $tile_inputs -format full_clock_expanded -digits 1

# Setup without the pins' uncertainty
set_clock_uncertainty -setup 0 [get_pins u_tile_*/core_clk]
report_worst "pins at 0 ps setup uncertainty"
puts "tile pin setup: done"
