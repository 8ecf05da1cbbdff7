# Clock skew and insertion delay

# Every input must exist, since a check that cannot run fails.
proc need {file} {
    if {![file exists $file]} {
        puts "clock report: FAIL missing $file"
        exit 1
    }
    return $file
}

proc fail {message} {
    puts "clock report: FAIL $message"
    exit 1
}

# Level and corner
# One corner a session, because with several loaded OpenSTA mixes their clock latencies.
set level $::env(CLOCK_REPORT_LEVEL)
set corner $::env(CLOCK_REPORT_CORNER)
set clock_names $::env(CLOCK_REPORT_CLOCKS)
set root $::env(PROJECT_ROOT)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set tile_results [file join $root $build_dir attn_tile results asap7 attn_tile eco2]
set top_results [file join $root $build_dir vantaa_attn results asap7 vantaa_attn eco4]
if {[info exists ::env(CLOCK_REPORT_TILE_RESULTS)]} { set tile_results $::env(CLOCK_REPORT_TILE_RESULTS) }
if {[info exists ::env(CLOCK_REPORT_TOP_RESULTS)]} { set top_results $::env(CLOCK_REPORT_TOP_RESULTS) }
set tile_spef [file join $tile_results 6_final.spef]
set top_spef [file join $top_results 6_final.spef]
if {[info exists ::env(CLOCK_REPORT_TILE_SPEF)]} { set tile_spef [file join $root $::env(CLOCK_REPORT_TILE_SPEF)] }
if {[info exists ::env(CLOCK_REPORT_TOP_SPEF)]} { set top_spef [file join $root $::env(CLOCK_REPORT_TOP_SPEF)] }
puts "clock report: $level at the $corner corner"

# Cells and SRAMs
# The tile's own timing view is read only when the top is timed alone. Elsewhere the tile's netlist
# is timed cell by cell.
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libs {
    if {$level ne "top" && [string match *attn_tile* [file tail $lib]]} continue
    read_liberty [need $lib]
}

# Netlists and parasitics
switch $level {
    tile {
        read_verilog [need [file join $tile_results 6_final.v]]
        link_design attn_tile
        read_spef [need $tile_spef]
        set sdc_file [file join $root constraints attn_tile_func.sdc]
        set sdc_variable CLOCK_REPORT_TILE_SDC
    }
    top {
        read_verilog [need [file join $top_results 6_final.v]]
        link_design vantaa_attn
        read_spef [need $top_spef]
        set sdc_file [file join $root constraints vantaa_attn_func.sdc]
        set sdc_variable CLOCK_REPORT_TOP_SDC
    }
    flat {
        read_verilog [need [file join $tile_results 6_final.v]]
        read_verilog [need [file join $top_results 6_final.v]]
        link_design vantaa_attn
        read_spef [need $top_spef]
        foreach tile [get_cells -filter "ref_name == attn_tile" *] {
            read_spef -path [get_full_name $tile] [need $tile_spef]
        }
        set sdc_file [file join $root constraints vantaa_attn_func.sdc]
        set sdc_variable CLOCK_REPORT_TOP_SDC
    }
    default {
        fail "unknown level $level"
    }
}

# Check the tile copies
set tiles [get_cells -quiet -filter "ref_name == attn_tile" *]
if {$level ne "tile" && [llength $tiles] != 8} {
    fail "$level $corner found [llength $tiles] tile instances, not 8"
}
if {$level ne "tile"} { puts "clock report: [llength $tiles] tile instances" }

# Check the parasitics
# A SPEF of another netlist leaves nets bare and times them with no wire. Only drivers with no load
# may go without parasitics: the tree builder's dummy loads, and tree buffers whose clock gates the
# hook-up moved to other nets.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { lappend bare $pin_name; continue }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]
    if {$loads} { lappend bare $pin_name }
}
if {[llength $bare]} {
    fail "$level $corner has [llength $bare] drivers without parasitics, such as [lindex $bare 0]"
}
if {![regexp {Found 0 partially unannotated drivers} $text]} {
    fail "$level $corner has partly annotated drivers"
}
puts "clock report: netlist and parasitics read, every loaded net annotated"

# Constraints
# Scan shift is left out, because an ICG cell whose SE is held at 1 passes no rising edge in
# OpenSTA. The functional mode times the same tree.
if {[info exists ::env($sdc_variable)]} { set sdc_file [file join $root $::env($sdc_variable)] }
set ::clock_tree_built 1
read_sdc [need $sdc_file]
set_propagated_clock [all_clocks]

# Setup and hold skew
# report_clock_skew -clocks stops on an unset variable in this OpenSTA build, so each report covers
# every clock and is split at its "Clock NAME" lines.
foreach check {setup hold} {
    with_output_to_variable text "report_clock_skew -$check -digits 1"
    puts $text
    set clock_name ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock_name]} continue
        regexp {source latency (\S+)} $line -> skew($clock_name,$check,from)
        regexp {target latency (\S+)} $line -> skew($clock_name,$check,to)
        regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> skew($clock_name,$check)
    }
}

# Sinks of each clock
# A sink is a register's clock pin. At the top alone each tile is its Liberty view, and its core_clk
# pin counts as one sink at the pin's own arrival. The view's arcs hold the tile's internal tree
# (min_clock_tree_path and max_clock_tree_path), which these figures leave out. The SRAMs' clock pins
# are listed apart as memories and left out of the skew, since they hang on the register tree after
# it is built.
set tile_names [lmap tile $tiles { get_full_name $tile }]
set memory_pins {}
foreach memory [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] {
    lappend memory_pins [get_pins [get_full_name $memory]/clk]
}
foreach name $clock_names {
    if {[get_clocks -quiet $name] eq ""} { fail "$level $corner has no clock $name" }
    set edge [sta::time_sta_ui [[sta::find_clock $name] time rise]]
    set groups [dict create registers {} "tile registers" {} "tile pins" {} memories {}]

    # Sort the sinks by level
    # all_registers also returns the pins of a Liberty view that has timing checks, so a tile pin is
    # taken once.
    set candidates [all_registers -clock $name -clock_pins]
    if {$level eq "top"} {
        foreach tile_name $tile_names {
            set pin [get_pins $tile_name/core_clk]
            if {$name in [lmap clock [get_property $pin clocks] { get_name $clock }]} { lappend candidates $pin }
        }
    }
    set taken {}
    foreach pin $candidates {
        set pin_name [get_full_name $pin]
        if {[dict exists $taken $pin_name]} continue
        dict set taken $pin_name 1
        set owner [lindex [split $pin_name /] 0]
        set kind registers
        if {$owner in $tile_names} {
            set kind [expr {$pin_name eq "$owner/core_clk" ? "tile pins" : "tile registers"}]
        }
        dict lappend groups $kind $pin
    }

    # Add the memories
    foreach pin $memory_pins {
        if {$name in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
            dict lappend groups memories $pin
        }
    }

    # Measure each group
    # Insertion delay is the late arrival of the rising edge at the pin, from the clock port, with the
    # SDC's derates and the port's driving cell.
    set all {}
    dict for {kind pins} $groups {
        set delays {}
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                fail "$level $corner $name has no arrival at [get_full_name $pin]"
            }
            lappend delays [expr {$arrival - $edge}]
        }
        set delay($kind) $delays
        if {$kind ne "memories"} { lappend all {*}$delays }
    }
    set delay(sinks) $all
    if {![llength $all]} { fail "$level $corner $name reaches no sink" }
    foreach check {setup hold} {
        if {![info exists skew($name,$check)] || ![info exists skew($name,$check,to)]} {
            fail "$level $corner $name has no $check skew in report_clock_skew"
        }
    }

    # Print the table
    # The global skew spans the sinks, and the setup and hold skews are report_clock_skew's worst.
    puts [format "clock report: %-9s %-15s %6s %8s %8s %8s %8s %8s %8s" \
        $name group count "min ps" "mean ps" "max ps" "global" "setup" "hold"]
    foreach kind {registers "tile registers" "tile pins" memories sinks} {
        set delays $delay($kind)
        if {![llength $delays]} continue
        set count [llength $delays]
        set low [tcl::mathfunc::min {*}$delays]
        set high [tcl::mathfunc::max {*}$delays]
        set mean [expr {[tcl::mathop::+ {*}$delays] / $count}]
        set spread [format %.1f [expr {$high - $low}]]
        set setup [expr {$kind eq "sinks" ? $skew($name,setup) : ""}]
        set hold [expr {$kind eq "sinks" ? $skew($name,hold) : ""}]
        puts [string trimright [format "clock report: %-9s %-15s %6d %8.1f %8.1f %8.1f %8s %8s %8s" \
            $name $kind $count $low $mean $high $spread $setup $hold]]
    }
    foreach check {setup hold} {
        puts "clock report: $name $check skew $skew($name,$check) ps from $skew($name,$check,from) to $skew($name,$check,to)"
    }

    # Summary row of all sinks
    puts [format "clock summary: %s %s %s %d %.1f %.1f %.1f %s %s %s" \
        $level $corner $name $count $low $mean $high $spread $setup $hold]
}

# sta's own latency reports
# At the top alone the second report adds each tile view's internal tree to its pin.
report_clock_latency -digits 1
if {$level eq "top"} { report_clock_latency -include_internal_latency -digits 1 }
puts "clock report: pass  $level $corner"
exit 0
