# Top level ECO

# Inputs
foreach name {ECO_SOURCE_DIR ECO_SPEF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: set $name (see flow/vantaa_attn/eco_rounds.sh)"
    }
}
set source_dir $::env(ECO_SOURCE_DIR)
set spef_dir $::env(ECO_SPEF_DIR)
foreach file [list $source_dir/6_final.odb $source_dir/$::env(DESIGN_NAME).scan_chains.tsv \
                  $spef_dir/SS.spef $spef_dir/FF.spef] {
    if {![file readable $file]} {
        error "eco: cannot read $file"
    }
}
puts "eco: $::env(DESIGN_NAME) from $source_dir with the parasitics in $spef_dir"
set_thread_count $::env(NUM_CORES)

# Scan chains
# Copy the chain table beside the new database, where the scan checks look for it.
file copy -force [file join $source_dir $::env(DESIGN_NAME).scan_chains.tsv] $::env(RESULTS_DIR)

# Libraries and database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $source_dir 6_final.odb]
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
puts "eco: read [llength [$block getInsts]] instances"

# Snapshot
# Cells that keep their master and place are locked for legalization, and nets whose pins are
# unchanged keep their wires. Take it under the database's own names, which are restored before
# legalization.
set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set net_pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set net_pins_before [$net getName] [net_pins $net]
}
puts "eco: snapshot of [dict size $masters] cells and [dict size $net_pins_before] nets"

# Plain names for the SPEF
# The tree builder escapes the slash in names under a kept module, and sign-off writes them plain
# in its SPEF. Rename them for reading, and back before placement.
set escaped_names {}
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[regsub -all {\\/} $name / plain]} {
        $object rename $plain
        lappend escaped_names [expr {[string match *dbInst* $object] ? "inst" : "net"}] $plain $name
    }
}
puts "eco: [expr {[llength $escaped_names] / 3}] escaped names read plain"

# Sign-off parasitics
# Sign-off's SS and FF extractions stand for the flow's slow and fast corners.
proc read_signoff_parasitics {spef_dir} {
    foreach {corner extraction} {slow SS fast FF} {
        set spef [file join $spef_dir $extraction.spef]
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef -corner $corner $spef
        sta::set_path_divider /
    }
}
read_signoff_parasitics $spef_dir
puts "eco: read SS.spef and FF.spef"

# Constraints against the built tree
# The port budgets count from the mean clock arrival, so the SDC is read once the wires are known,
# and the parasitics again after it, since a net's reduced model is kept from the first arrival.
set ::clock_tree_built 1
source $::env(TOP_TIMING_SDC)
set_propagated_clock [all_clocks]
read_signoff_parasitics $spef_dir
puts "eco: read $::env(TOP_TIMING_SDC) against the built tree"

# Cells the flow leaves out
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Check the annotation
# Only the tree's dummy loads (clkload*) drive no net with a load, so no other driver may be left bare.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation \n] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match Found* $pin_name]} {
        continue
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    if {[llength [[$iterm getNet] getITerms]] > 1 || [[$iterm getNet] getBTermCount]} {
        lappend bare $pin_name
    }
}
if {[llength $bare]} {
    error "eco: [llength $bare] drivers have no parasitics from $spef_dir, such as [lrange $bare 0 4]"
}
puts "eco: every loaded net carries sign-off's parasitics"

# Figures
# The lists of slew and capacitance misses go to a report, since the top has hundreds of pins.
proc report_eco_figures {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        puts [format "eco: %-8s %-4s setup %7.1f ps, hold %6.1f ps" $stage $corner $setup $hold]
    }
    puts [format "eco: %-8s total negative slack %.1f ps setup, %.1f ps hold" $stage \
        [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
    puts [format "eco: %-8s %d slew and %d capacitance misses" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    set report [file join $::env(REPORTS_DIR) eco_electrical_$stage.rpt]
    sta::redirect_file_begin $report
    foreach corner {slow fast} {
        report_check_types -scenes $corner -max_slew -max_capacitance -violators
    }
    sta::redirect_file_end
}
report_eco_figures before

# Finish a clean round early
# After the first round, a source that meets setup and hold at both corners, has no slew or
# capacitance miss and no router marker passes on unchanged, so that make can run a fixed number
# of rounds without routing the same layout again. The first round always runs, since it also
# rebuilds the SRAM clock pins and the register clock nets.
set source_markers -1
if {[env_var_exists_and_non_empty ECO_SOURCE_DRC] && [file readable $::env(ECO_SOURCE_DRC)]} {
    set source_drc [open $::env(ECO_SOURCE_DRC) r]
    set source_markers [llength [regexp -all -inline {violation type} [read $source_drc]]]
    close $source_drc
}
set source_clean [expr {[file tail $source_dir] ne "base" && $source_markers == 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
        set source_clean 0
    }
}
if {$source_clean} {
    puts "eco: [file tail $source_dir] meets every target of the round, so it passes on unchanged"
    file copy -force $::env(ECO_SOURCE_DRC) [file join $::env(REPORTS_DIR) eco_route_drc.rpt]
    orfs_write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
    write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
    file copy -force [file join $::env(RESULTS_DIR) 6_1_fill.sdc] [file join $::env(RESULTS_DIR) 6_final.sdc]
    puts "eco: wrote 6_1_fill.odb and 6_1_fill.sdc in $::env(RESULTS_DIR)"
    exit 0
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}


# Room for new cells
remove_fillers

# Global route of the changes
# Give the incremental router the flow's layers and adjustments, so that new signal wires stay
# between M2 and M7 and clock wires on M6 and M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
puts "eco: incremental global route started"

# Clock nets of port registers
# Port budgets count from the mean clock arrival at the port registers, and sign-off holds each of
# them within 50 ps of it. Some chains begin or end on registers at the far leaves of a clock gate's
# tree (148 ps late for the normalizer's pipeline gate in run top-19). Each port register more than
# 45 ps off moves to the net of its own tree whose arrival comes nearest the mean. Moving the whole
# gate instead took setup to -36.8 ps on the gate's other registers in a trial round.
proc clock_tree_nets {root_net} {
    set nets {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return $nets
}
proc clock_arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}
# Port registers of core_clk
set port_registers {}
# The test controls reach every flop and are held constant in func, so they are left out.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en test_mode}} {
        lappend data_inputs $port
    }
}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
        dict set port_registers [sta::sta_to_db_inst [get_cells -of $pin]] 1
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
        dict set port_registers [sta::sta_to_db_inst [get_cells -of $pin]] 1
    }
}
set port_arrivals {}
dict for {inst _} $port_registers {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
        dict unset port_registers $inst
        continue
    }
    set clocks [get_property [sta::find_pin [$inst getName]/CLK] clocks]
    if {"core_clk" ni [lmap clock $clocks {get_name $clock}]} {
        dict unset port_registers $inst
        continue
    }
    dict set port_registers $inst [clock_arrival $clock_pin]
}
set total 0.0
dict for {inst arrival} $port_registers {
    set total [expr {$total + $arrival}]
}
set port_mean [expr {$total / [dict size $port_registers]}]
puts [format "eco: %d core_clk port registers, mean clock arrival %.1f ps at the slow corner" \
    [dict size $port_registers] $port_mean]

# Tree nets that can take each register
# A register behind a clock gate may move only within that gate's tree, and an ungated register
# only among the taps' trees. The tree's root is found by walking up through the buffers.
proc clock_tree_root {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^clock(_gate)?_tap_(west|[0-9]+)$} [$inst getName]]} {
            return $net
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
    return $net
}
set ungated {}
foreach tap_inst [$block getInsts] {
    if {[regexp {^clock(_gate)?_tap_(west|[0-9]+)$} [$tap_inst getName]]} {
        lappend ungated [[$tap_inst findITerm Y] getNet]
    }
}
# A gate's own output is left out, since an ICGx1 cannot drive a long new wire.
proc tree_candidates {root_net} {
    set candidates {}
    foreach net [clock_tree_nets $root_net] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
            lappend candidates [list $net [clock_arrival $driver] {*}[pin_centre $driver]]
        }
    }
    return $candidates
}

# Move the registers
# Registers that the tree stage clocks early on purpose keep their net (CLOCK_EARLY_REGISTERS).
# A register moves to a tree net whose driver stands at most 40 um away. Six registers moved about
# 100 um read up to 201.9 ps of clock slew at TT against 60 ps (run top-eco-1).
set port_register_reach 40.0
set register_moves 0
dict for {register arrival} $port_registers {
    set offset [expr {$arrival - $port_mean}]
    if {abs($offset) <= 45.0} continue
    set name [$register getName]
    set early 0
    foreach pattern $::env(CLOCK_EARLY_REGISTERS) {
        if {[string match $pattern $name]} {
            set early 1
        }
    }
    if {$early} {
        puts [format "eco: %s stays %+.1f ps from the mean, since the tree clocks it early on purpose" $name $offset]
        continue
    }
    set clock_pin [$register findITerm CLK]
    set old_net [$clock_pin getNet]
    set root [clock_tree_root $old_net]
    set root_driver [$root getFirstOutput]
    if {$root_driver ne "NULL" && [string match ICG* [[[$root_driver getInst] getMaster] getName]]} {
        set candidates [tree_candidates $root]
    } else {
        set candidates {}
        foreach tap_net $ungated {
            lappend candidates {*}[tree_candidates $tap_net]
        }
    }
    lassign [pin_centre $clock_pin] register_x register_y
    # Count 0.1 ps per um of new wire, and weigh distance a little.
    set best_net $old_net
    set best_cost [expr {abs($offset) - 10.0}]
    foreach candidate $candidates {
        lassign $candidate net driver_arrival driver_x driver_y
        set distance [ord::dbu_to_microns [expr {round(abs($driver_x - $register_x) + abs($driver_y - $register_y))}]]
        if {$distance > $port_register_reach} continue
        set cost [expr {abs($driver_arrival + 0.1 * $distance - $port_mean) + 0.05 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_net $net
        }
    }
    if {$best_net eq $old_net} {
        puts [format "eco: %s keeps its clock net, %+.1f ps from the mean" $name $offset]
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $best_net
    incr register_moves
    puts [format "eco: %s from %s to %s, %+.1f ps from the mean" $name [$old_net getName] [$best_net getName] $offset]
}
puts "eco: $register_moves port registers moved"
report_eco_figures moved


# Scan port buffers
# The stitch rewires the top's own scan ports after the port buffers are placed, and the flow's
# repair may then take the buffer out, so a scan port can meet a flop or a gate directly (five in
# run top-12). A buffer is put between each such port and its net. The tiles' scan ports keep the
# buffers that placement fixed in the edge strips.
# Check the placement first. It also readies the legalizer, which insert_buffer calls once the
# global route is incremental, and which otherwise stops on the macros (signal 8 in
# dpl::Opendp::pointOffMacro).
check_placement -verbose
set port_buffers 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> way bit]} {
        continue
    }
    set port_pins [[$bterm getNet] getITerms]
    if {![llength $port_pins]} {
        continue
    }
    # A hold repair's delay cell at the port serves as its buffer too (49 tile scan ports in run
    # top-eco-2).
    if {[llength $port_pins] == 1
        && [regexp {^(BUF|HB)} [[[[lindex $port_pins 0] getInst] getMaster] getName]]} {
        continue
    }
    if {$way eq "out"} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports $name] \
            -buffer_name scan_out_${bit}_buffer -net_name scan_out_${bit}_net
    } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [sta::find_net [[$bterm getNet] getName]] \
            -buffer_name scan_in_${bit}_buffer -net_name scan_in_${bit}_net
    }
    incr port_buffers
    puts "eco: port buffer for $name"
}
puts "eco: $port_buffers scan ports buffered"

# SRAM clock buffers
# The SRAMs' clock pins hang on leaves of the register tree after it is built, and each pin's load
# slows its leaf. In run top-19 four registers beside the query and statistics SRAMs read 61 to
# 91 ps of clock slew at TT, against 60. Each SRAM clock pin gets a buffer of its own beside the
# macro's edge, between the pin and the leaf's driver.
set sram_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(SRAM_MASTERS)} continue
    set clock_pin [$inst findITerm clk]
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL" || [llength [$leaf getITerms]] <= 2} continue
    lassign [pin_centre $clock_pin] pin_x pin_y
    lassign [pin_centre [$leaf getFirstOutput]] driver_x driver_y
    set length [expr {hypot($driver_x - $pin_x, $driver_y - $pin_y)}]
    set step [expr {min(1.0, 3000.0 / max($length, 1.0))}]
    set x [ord::dbu_to_microns [expr {round($pin_x + ($driver_x - $pin_x) * $step)}]]
    set y [ord::dbu_to_microns [expr {round($pin_y + ($driver_y - $pin_y) * $step)}]]
    set stem sram_clock_$sram_buffers
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [sta::find_pin [$inst getName]/clk] \
        -location [list $x $y] -buffer_name ${stem}_buffer -net_name ${stem}_net
    [$clock_pin getNet] setSigType CLOCK
    incr sram_buffers
    puts "eco: clock buffer for [$inst getName] at ($x, $y)"
}
puts "eco: $sram_buffers SRAM clock buffers"

# Repair slew and capacitance
# Sign-off reads the kit's 320 ps limit at every corner. The margin of 20% leaves room for the
# reroute. The resizer leaves clock nets alone, so the tree keeps its own slew.
repair_design -slew_margin 20 -cap_margin 10 -verbose
puts "eco: slew and capacitance repaired"

# Split long routed nets
# repair_design judges a wire by its Steiner tree, so a net that the router took round the crowded
# spine keeps its slew (1,110 ps at u_spine/_1197_/A after repair in run top-12). A buffer goes
# halfway between the driver and its loads on each signal net that is still over the limit.
proc slew_violator_nets {{type SIGNAL}} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set nets {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || [$pin net] eq "NULL"} {
            continue
        }
        set net [sta::sta_to_db_net [$pin net]]
        if {[$net getSigType] eq $type && [$net getFirstOutput] ne "NULL"} {
            dict set nets [$net getName] [$pin net]
        }
    }
    return $nets
}
# Clock nets over the limit
# The router took a trunk net round the spine's entrance in run top-19 (83 fF for 73 um, 793 ps of
# slew). The resizer leaves clock nets alone, so such a net only loses its wires and is routed again.
set detoured_clocks [dict keys [slew_violator_nets CLOCK]]
foreach name $detoured_clocks {
    puts "eco: clock net $name is over the slew limit and is routed again"
}
set split_nets 0
dict for {name sta_net} [slew_violator_nets] {
    set net [sta::sta_to_db_net $sta_net]
    lassign [pin_centre [$net getFirstOutput]] driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [pin_centre $iterm] x y
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
        incr loads
    }
    if {!$loads} {
        continue
    }
    set x [ord::dbu_to_microns [expr {round(($driver_x + $load_x / $loads) / 2)}]]
    set y [ord::dbu_to_microns [expr {round(($driver_y + $load_y / $loads) / 2)}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $sta_net -location [list $x $y] \
        -buffer_name split_buffer -net_name split_net
    incr split_nets
    puts "eco: split $name at ($x, $y)"
}
puts "eco: $split_nets long nets split"

# Repair setup and hold
# The parasitics are sign-off's, so the margins cover only the reroute of the changed nets.
# The resizer times a net that it makes, or a pin that it adds to an extracted net, as a wire of no
# length. A clone judged so read 142 ps once routed in the tile, so setup is repaired only by moves
# that keep every net's wiring: Vt swaps, sizing and swaps of like pins.
repair_timing -setup -setup_margin 10 -sequence vt_swap,sizeup,swap -verbose
puts "eco: setup repaired"
# Let hold repair take the kit's delay cells, which the flow bars with the other weak cells. At
# the fast corner HB4xp67 gives about 2.5 times the delay of a BUFx2 for 1.4 times its width, and
# the 3,400 BUFx2 of a trial round on run top-12 raised the spine's west part from 67% to 81% full.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -verbose
set_dont_use $delay_cells
puts "eco: hold repaired"

# Repair slew again
# Each hold buffer loads the net that it hangs on, which took 18 drain nets of the spine over the
# limit in run top-12.
repair_design -slew_margin 20 -cap_margin 10 -verbose
puts "eco: slew and capacitance repaired after the hold buffers"

# Figures after repair
# The resizer leaves the nets that it made without wires. Estimate every net from placement, and
# read the SPEF over the estimate again, so that only new nets keep the estimate.
estimate_parasitics -placement
read_signoff_parasitics $spef_dir
report_eco_figures repaired

# Hold endpoints left
# The resizer leaves a hold miss where a buffer would break setup (RSZ-0064). List the worst of
# them with their setup slack.
set hold_file [file join $::env(REPORTS_DIR) eco_hold.rpt]
sta::redirect_file_begin $hold_file
report_checks -path_delay min -format end -group_path_count 50
report_checks -path_delay max -format end -group_path_count 50
sta::redirect_file_end
puts "eco: worst hold and setup endpoints in $hold_file"

# Escaped names again
foreach {kind plain name} $escaped_names {
    set object [expr {$kind eq "inst" ? [$block findInst $plain] : [$block findNet $plain]}]
    if {$object ne "NULL"} {
        $object rename $name
    }
}

# Legalize new and resized cells
# Lock every unchanged cell, so that only new and resized cells move, and free them again after.
# A hold buffer at a tile pin may start over the tile, so the flow's displacement limit applies.
set locked {}
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr new_cells
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized_cells
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: $new_cells new and $resized_cells resized cells"
detailed_placement {*}$::env(REPAIR_PLACEMENT_ARGS)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: legalized"

# Check the macros
# The tiles and SRAMs must stand exactly where the routed top put them.
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    if {[dict get $places [$inst getName]] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        error "eco: macro [$inst getName] moved"
    }
}
puts "eco: $macros macros in place"

# Wires of changed nets
# A net is rerouted when a pin was added, removed or swapped, or when a cell on it moved or changed.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]
        || [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]
        || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict set moved $name 1
    }
}

# Nets with the source's own markers
# These are rerouted too, so that the router starts them afresh. Run top-12 ended with five markers between tile scan wires and the VSS stripe ends on M5
# at the south die edge.
set marked {}
if {[env_var_exists_and_non_empty ECO_SOURCE_DRC]} {
    if {![file readable $::env(ECO_SOURCE_DRC)]} {
        error "eco: cannot read $::env(ECO_SOURCE_DRC)"
    }
    set source_drc [open $::env(ECO_SOURCE_DRC) r]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $source_drc]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set marked $name 1
        }
    }
    close $source_drc
    puts "eco: [dict size $marked] nets carry markers in $::env(ECO_SOURCE_DRC)"
}

# Changed nets
set changed {}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_nets
    set name [$net getName]
    if {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne [net_pins $net]
        || [dict exists $marked $name] || [regsub -all {\\/} $name /] in $detoured_clocks} {
        dict set changed $name 1
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
            dict set changed $name 1
        }
    }
}
puts "eco: [dict size $moved] cells changed or moved, [dict size $changed] of $signal_nets nets changed"

# Destroy their wires
# Past a twentieth of the nets, every signal wire goes, and the router starts from the guides as
# the flow's own route does. With the old wires kept, 6,211 changed nets of 32,303 still left 1,884
# markers after ten passes (trial round on run top-12). Clock wires stay unless their nets changed.
set reroute_all [expr {[dict size $changed] > $signal_nets / 20}]
if {$reroute_all} {
    puts "eco: every signal net is routed again"
}
set rerouted 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    if {![dict exists $changed [$net getName]] && !($reroute_all && $type ne "CLOCK")} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
    # Reconnect a load of a net whose pins did not change, so that the incremental router routes
    # it again. Without that it gets no guide, and the detailed router stops (DRT-0222).
    if {[dict exists $net_pins_before [$net getName]] && [dict get $net_pins_before [$net getName]] eq [net_pins $net]} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
    }
}
puts "eco: wires of $rerouted nets destroyed"

# Route the changed nets
# Find the pins' access points before the global route, as the flow's own route stage does, so
# that each new guide reaches the point where the detailed router enters its pin. Without it,
# the router found pins of run top-12 outside their guides and stopped (DRT-1231).
pin_access
puts "eco: pin access points found"
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) eco_congestion.rpt]
puts "eco: incremental global route ended"

# Should the router still stop on a pin without an access point, the wires of that pin's net are
# destroyed too, and the route starts again.
set drc_file [file join $::env(REPORTS_DIR) eco_route_drc.rpt]
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {$attempt == 3 || ![llength $blocked]} {
        error "eco: detailed route stopped in attempt $attempt ($message)"
    }
    foreach {match pin_name} $blocked {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: no net for $pin_name, which the router could not reach"
        }
        if {[[$iterm getNet] getWire] ne "NULL"} {
            odb::dbWire_destroy [[$iterm getNet] getWire]
        }
        puts "eco: [[$iterm getNet] getName] rerouted, since $pin_name had no access point"
    }
}
if {![file exists $drc_file]} {
    error "eco: the router wrote no marker file $drc_file"
}
set drc_report [open $drc_file r]
set markers [llength [regexp -all -inline {violation type} [read $drc_report]]]
close $drc_report
# Markers left stand in the variant's sign-off, so the round goes on and counts them.
if {$markers} {
    puts "eco: WARNING the router left $markers markers in $drc_file"
} else {
    puts "eco: routed with no markers"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
puts "eco: filled and connected"

# Results for the final report
# The final report and the GDS follow with 'do-6_report do-gds' on this variant.
orfs_write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
file copy -force [file join $::env(RESULTS_DIR) 6_1_fill.sdc] [file join $::env(RESULTS_DIR) 6_final.sdc]
puts "eco: wrote 6_1_fill.odb and 6_1_fill.sdc in $::env(RESULTS_DIR)"
