# Tile pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_width [expr {$die_right - $die_left}]
set pin_layer $::env(TILE_PIN_LAYER)
set pin_size {0.024 0.240}

# Snap to the pin layer's tracks
# ORFS sources this file inside a procedure, so the procedures here take their settings as arguments.
proc on_track {x} {
    set offset 0.012
    set pitch 0.048
    return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

# Pins of a port, lowest bit first
proc bus_pins {block name} {
    set pins {}
    for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
        lappend pins "$name\[$i\]"
    }
    if {![llength $pins] && [$block findBTerm $name] ne "NULL"} {
        lappend pins $name
    }
    if {![llength $pins]} {
        error "pins: the tile has no port $name"
    }
    return $pins
}

# Cell area under a hierarchy prefix
proc unit_area {block prefix} {
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match "$prefix*" [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return $area
}

# Spread pins evenly over a stretch of an edge, around the clock's slot
proc place_along {pins from to y slot_from slot_to layer size} {
    set stretches {}
    foreach {start end} [list $from [expr {min($to, $slot_from)}] [expr {max($from, $slot_to)}] $to] {
        if {$end > $start} {
            lappend stretches $start $end
        }
    }
    set length 0.0
    foreach {start end} $stretches {
        set length [expr {$length + $end - $start}]
    }
    set pitch [expr {$length / [llength $pins]}]
    if {$pitch < 0.096} {
        error "pins: [llength $pins] pins do not fit between $from and $to um"
    }
    set i 0
    foreach pin $pins {
        set along [expr {($i + 0.5) * $pitch}]
        foreach {start end} $stretches {
            if {$along <= $end - $start} {
                break
            }
            set along [expr {$along - ($end - $start)}]
        }
        set x [on_track [expr {$start + $along}]]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
        incr i
    }
}

# Spine edge order
# West to east: the key lanes over the query ring, the row controls and scale over the score path,
# then the value lanes and the drain over the accumulator ring. Drain bits b and b + 32 stand side
# by side, because they carry bit b of two ring entries.
set query_pins [concat [bus_pins $block key_valid] [bus_pins $block key_tag] [bus_pins $block key_data]]
set score_pins [concat [bus_pins $block row_load] [bus_pins $block row_start] [bus_pins $block row_active] \
    [bus_pins $block row_chain] [bus_pins $block row_position] [bus_pins $block row_scale] \
    [bus_pins $block rst_n] [bus_pins $block scan_en]]

# Interleave each value lane with a share of the drain bits
# The ring's columns stand under the drain pins, so spreading those over the whole band leaves room
# between the columns for the lanes' logic and its wires.
set drain_data [bus_pins $block drain_data]
set drain_half [expr {[llength $drain_data] / 2}]
set value_data [bus_pins $block value_data]
set lanes [expr {[llength $value_data] / 8}]
set accumulator_pins [concat [bus_pins $block value_valid] [bus_pins $block drain_pull] [bus_pins $block drain_valid]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend accumulator_pins {*}[lrange $value_data [expr {8 * $lane}] [expr {8 * $lane + 7}]]
    for {set b [expr {$lane * $drain_half / $lanes}]} {$b < ($lane + 1) * $drain_half / $lanes} {incr b} {
        lappend accumulator_pins [lindex $drain_data $b] [lindex $drain_data [expr {$b + $drain_half}]]
    }
}

# Band widths
# Each band takes a share of the spine edge equal to its unit's share of the cell area.
set total_area [unit_area $block ""]
set query_share [expr {[unit_area $block u_query_ring/] / $total_area}]
set accumulator_share [expr {[unit_area $block u_accumulator_ring/] / $total_area}]
set query_end [expr {$die_left + $die_width * $query_share}]
set score_end [expr {$die_right - $die_width * $accumulator_share}]
puts [format "pins: query band to %.2f um, score band to %.2f um, accumulator band to %.2f um" \
    $query_end $score_end $die_right]

# Clock
# Enter the clock in the middle of the spine edge, with a free track either side.
set middle [on_track [expr {$die_left + $die_width / 2}]]
place_pin -pin_name core_clk -layer $pin_layer -location [list $middle $die_top] -pin_size $pin_size -force_to_die_boundary
set slot_from [expr {$middle - 0.1}]
set slot_to [expr {$middle + 0.1}]

# Scan pins on the spine edge
# In the abutted outline the chains take the spine edge's west corner, scan_in and scan_out side by
# side, ahead of the query band, which moves east by as much. The top runs each scan port's wire up
# the channel west of the tile to its buffer in the spine, and from there a short way to the pin.
set edge_margin 0.5
set scan_inputs [bus_pins $block scan_in]
set scan_outputs [bus_pins $block scan_out]
set chains [llength $scan_inputs]
set query_start [expr {$die_left + $edge_margin}]
if {$::env(TILE_SCAN_EDGE) eq "spine"} {
    set scan_pins [concat {*}[lmap in $scan_inputs out $scan_outputs {list $in $out}]]
    set scan_end [expr {$query_start + [llength $scan_pins] * $::env(TILE_SCAN_PIN_PITCH)}]
    place_along $scan_pins $query_start $scan_end $die_top $slot_from $slot_to $pin_layer $pin_size
    set query_end [expr {$query_end + $scan_end - $query_start}]
    puts [format "pins: %d scan pins on the spine edge from %.2f to %.2f um, query band to %.2f um" \
        [llength $scan_pins] $query_start $scan_end $query_end]
    set query_start $scan_end
}

# Widen the query band where the outline asks for it
if {[info exists ::env(TILE_QUERY_BAND)]} {
    set query_end [expr {$query_start + $::env(TILE_QUERY_BAND)}]
    if {$query_end >= $score_end} {
        error "pins: a query band of $::env(TILE_QUERY_BAND) um leaves no score band"
    }
    puts [format "pins: query band widened to %.2f um" $query_end]
}

# Spine edge
place_along $query_pins $query_start $query_end $die_top $slot_from $slot_to $pin_layer $pin_size
place_along $score_pins $query_end $score_end $die_top $slot_from $slot_to $pin_layer $pin_size
place_along $accumulator_pins $score_end [expr {$die_right - $edge_margin}] $die_top $slot_from $slot_to $pin_layer $pin_size

# Scan pins on the outer edge
if {$::env(TILE_SCAN_EDGE) eq "outer"} {
    # Give each chain its own stretch of the outer edge, with scan_in and scan_out side by side.
    set stretch [expr {$die_width / $chains}]
    for {set i 0} {$i < $chains} {incr i} {
        set centre [expr {$die_left + ($i + 0.5) * $stretch}]
        place_along [list [lindex $scan_inputs $i] [lindex $scan_outputs $i]] \
            [expr {$centre - 1.0}] [expr {$centre + 1.0}] $die_bottom 0 0 $pin_layer $pin_size
    }
}

# Check that every port has a place
set placed [concat core_clk $query_pins $score_pins $accumulator_pins $scan_inputs $scan_outputs]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "pins: port [$bterm getName] has no place in the pin order"
    }
}
puts "pins: [llength $placed] pins placed"
