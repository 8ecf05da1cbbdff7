# Top level pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pin_length 0.2

# Ports by prefix, in bit order
proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Shapes on a layer within reach of an edge
# Supply wires, macro obstructions and macro pins all count, as do pins placed already.
proc edge_shapes {layer_name edge reach} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set depth [ord::microns_to_dbu $reach]
    switch $edge {
        west { set zone [list [$die xMin] [$die yMin] [expr {[$die xMin] + $depth}] [$die yMax]] }
        north { set zone [list [$die xMin] [expr {[$die yMax] - $depth}] [$die xMax] [$die yMax]] }
        south { set zone [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $depth}]] }
    }
    set boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    # Count a via stack's whole outline on every layer it spans. Its M5 pads at
                    # the rails shorted three scan ports to VDD (run top-12).
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set bottom [[$via getBottomLayer] getRoutingLevel]
                    set top [[$via getTopLayer] getRoutingLevel]
                    set level [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
                    if {$level < $bottom || $level > $top} continue
                } elseif {[[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set layers {}
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] ne "NULL"} {
                lappend layers [[$obstruction getTechLayer] getName]
            }
        }
        if {$layer_name in $layers} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] eq "NONE"} continue
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer_name} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set near {}
    lassign $zone zx0 zy0 zx1 zy1
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 >= $zx0 && $x0 <= $zx1 && $y1 >= $zy0 && $y0 <= $zy1} {
            lappend near $box
        }
    }
    return $near
}

# Free track positions along an edge, in microns
# A track is free where no shape on its layer comes within a pin width and a spacing of it.
proc free_tracks {layer_name edge from to reach} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing] + [$layer getWidth] / 2}]
    if {$edge eq "west"} {
        set tracks [$grid getGridY]
        set along {1 3}
    } else {
        set tracks [$grid getGridX]
        set along {0 2}
    }
    set shapes [edge_shapes $layer_name $edge $reach]
    set low [ord::microns_to_dbu $from]
    set high [ord::microns_to_dbu $to]
    set free {}
    foreach track $tracks {
        if {$track < $low || $track > $high} continue
        set clear 1
        foreach box $shapes {
            set start [lindex $box [lindex $along 0]]
            set end [lindex $box [lindex $along 1]]
            if {$track + $clearance > $start && $track - $clearance < $end} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free [list [ord::dbu_to_microns $track] $layer_name]
        }
    }
    return $free
}

# Place one pin on an edge
proc edge_pin {name layer_name edge position length} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set die [[ord::get_db_block] getDieArea]
    switch $edge {
        west {
            set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $length / 2}] $position]
            set size [list $length $width]
        }
        north {
            set location [list $position [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]]
            set size [list $width $length]
        }
        south {
            set location [list $position [expr {[ord::dbu_to_microns [$die yMin]] + $length / 2}]]
            set size [list $width $length]
        }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# Spread a group of pins evenly over the free tracks of a stretch of edge
proc spread_pins {names layers edge from to length} {
    set slots {}
    foreach layer_name $layers {
        lappend slots {*}[free_tracks $layer_name $edge $from $to $length]
    }
    set slots [lsort -real -index 0 $slots]
    set count [llength $names]
    if {[llength $slots] < $count} {
        utl::error FLW 921 "$count pins need [llength $slots] free tracks on $layers, $edge edge, $from to $to um"
    }
    set step [expr {double([llength $slots]) / $count}]
    set index 0
    foreach name $names {
        lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] position layer_name
        edge_pin $name $layer_name $edge $position $length
        incr index
    }
    puts [format "Pins: %3d on %-5s %-5s edge, %8.3f to %8.3f um, %d free tracks" \
        $count $layers $edge $from $to [llength $slots]]
}

# Supply stubs under the tiles' scan pins
# The grid lands each edge strip's rails on the M6 pair above them by M5 stubs 5.4 um apart. A tile
# scan pin on the outer edge comes down to its port on the die edge in a straight M5 line, so any
# stub on that line left an M5 spacing marker after routing (three markers at two pins in run
# top-eco-4). Such stubs go here, with their via stacks, before any pin or wire is placed. Each rail
# keeps its other stubs.
if {$::env(TILE_EDGE_STRIP) > 0} {
    set strip_depth [ord::microns_to_dbu $::env(TILE_EDGE_STRIP)]
    # Keep one M5 width and spacing clear on either side of each pin.
    set stub_clearance [ord::microns_to_dbu 0.048]
    set stub_length [ord::microns_to_dbu 1.0]
    set stubs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} continue
        foreach iterm [$inst getITerms] {
            if {![string match scan_* [[$iterm getMTerm] getName]]} continue
            set pin_box [$iterm getBBox]
            if {[$pin_box yMin] > $strip_depth + $stub_length && [$pin_box yMax] < [$die yMax] - $strip_depth - $stub_length} continue
            set pin_layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
            # Take only stubs in the strip on the pin's own side.
            if {[$pin_box yMin] < [$die yMax] / 2} {
                set strip_low [$die yMin]
                set strip_high [expr {[$die yMin] + $strip_depth}]
            } else {
                set strip_low [expr {[$die yMax] - $strip_depth}]
                set strip_high [$die yMax]
            }
            foreach supply {VDD VSS} {
                foreach swire [[$block findNet $supply] getSWires] {
                    foreach box [$swire getWires] {
                        if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer} continue
                        if {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) >= $stub_length} continue
                        if {[$box yMin] < $strip_low || [$box yMax] > $strip_high} continue
                        if {[$box xMax] + $stub_clearance <= [$pin_box xMin] || [$box xMin] - $stub_clearance >= [$pin_box xMax]} continue
                        dict set stubs $box [list $supply $swire [$inst getName]/[[$iterm getMTerm] getName]]
                    }
                }
            }
        }
    }
    set removed_vias 0
    dict for {stub owner} $stubs {
        lassign $owner supply swire pin_name
        set sx0 [$stub xMin]
        set sy0 [$stub yMin]
        set sx1 [$stub xMax]
        set sy1 [$stub yMax]
        puts [format "Pins: %s stub at (%.3f %.3f) - (%.3f %.3f) removed under %s" $supply \
            [ord::dbu_to_microns $sx0] [ord::dbu_to_microns $sy0] [ord::dbu_to_microns $sx1] [ord::dbu_to_microns $sy1] $pin_name]
        # Take the stub's via stack and metal patches, and keep every rail and strap.
        foreach box [$swire getWires] {
            if {$box eq $stub} continue
            if {![$box isVia] && max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) >= $stub_length} continue
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$cx >= $sx0 && $cx <= $sx1 && $cy >= $sy0 && $cy <= $sy1} {
                odb::dbSBox_destroy $box
                incr removed_vias
            }
        }
        odb::dbSBox_destroy $stub
    }
    puts "Pins: [dict size $stubs] supply stubs removed under tile scan pins, with $removed_vias vias and patches"
}

# Tile scan ports
# Scan bits 13 and up run straight to a tile's scan pins. Where those stand on the tile's outer edge,
# each port sits on the die edge right across the edge strip from its tile pin, on the same layer.
# Where they stand at the west end of the tile's spine edge, a tile's ports share the stretch of die
# edge in front of the channel west of the tile, whose free M5 and M7 tracks lead to the spine.
set tile_ports {}
set channel_ports {}
foreach name [ports_like {scan_in* scan_out*}] {
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} continue
        set box [$iterm getBBox]
        set tile_box [$inst getBBox]
        set edge [expr {[$tile_box yMin] < [$die yMax] / 2 ? "south" : "north"}]
        if {$::env(TILE_EDGE_STRIP) == 0} {
            dict lappend channel_ports [list [$inst getName] $edge] $name
        } else {
            set mpin [lindex [[$iterm getMTerm] getMPins] 0]
            set layer_name [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            edge_pin $name $layer_name $edge $x $pin_length
        }
        lappend tile_ports $name
    }
}
set tile_master [[ord::get_db] findMaster $::env(TILE_MASTER)]
set tile_pitch [expr {ceil(([ord::dbu_to_microns [$tile_master getWidth]] + $::env(TILE_CHANNEL)) / $::env(TILE_GRID) - 1e-6) * $::env(TILE_GRID)}]
set channel [expr {$tile_pitch - [ord::dbu_to_microns [$tile_master getWidth]]}]
dict for {key names} $channel_ports {
    lassign $key tile_name edge
    set tile_west [ord::dbu_to_microns [[[$block findInst $tile_name] getBBox] xMin]]
    spread_pins [lsort -dictionary $names] {M5 M7} $edge [expr {$tile_west - $channel}] $tile_west $pin_length
}
puts "Pins: [llength $tile_ports] tile scan ports beside their tiles"

# Tile extents
# Find the first column's south tile, which bounds the west end.
set first_tile ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} continue
    set box [$inst getBBox]
    if {[$box yMin] > [$die yMax] / 2} continue
    if {$first_tile eq "" || [$box xMin] < [[$first_tile getBBox] xMin]} {
        set first_tile $inst
    }
}
set first_tile_box [$first_tile getBBox]
set west_end [ord::dbu_to_microns [$first_tile_box xMin]]

# West edge
# The clocks and resets sit across the spine, with the APB inputs south of them and its outputs north.
set spine_middle [expr {$die_height / 2}]
set apb_inputs [ports_like {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [ports_like {apb_prdata* apb_pready apb_pslverr}]
set clocks_and_resets {core_clk apb_clk core_rst_n apb_rst_n}
spread_pins $apb_inputs $::env(PIN_LAYERS_WEST) west [expr {$spine_middle - 26}] [expr {$spine_middle - 2}] $pin_length
spread_pins $clocks_and_resets $::env(PIN_LAYERS_WEST) west [expr {$spine_middle - 1.5}] [expr {$spine_middle + 1.5}] $pin_length
spread_pins $apb_outputs $::env(PIN_LAYERS_WEST) west [expr {$spine_middle + 2}] [expr {$spine_middle + 20}] $pin_length

# North edge over the west end
# Query over the query SRAMs, then KV, then the test controls and the top's own chains.
set top_scan [lmap name [ports_like {scan_in* scan_out*}] {expr {$name in $tile_ports ? [continue] : $name}}]
set north_ports [concat [ports_like {query_*}] [ports_like {kv_*}] [ports_like {test_mode scan_en}] $top_scan]
set north_end [expr {[llength $channel_ports] ? $west_end - $channel - 0.5 : $west_end - 1.0}]
spread_pins $north_ports $::env(PIN_LAYERS_NORTH_SOUTH) north 1.0 $north_end $pin_length

# South edge over the west end
# The match and output ports face the reducer and the output framer, which sit in the west end. Over
# the first tile column their wires found only the edge strip's few tracks and crossed the tile
# (5,146 of the 7,574 global route overflows of run top-s999 were on out_data and match_flags).
# They start east of the south SRAM tier, whose obstructions would crowd their wires into the
# channels between the SRAMs.
set south_tier_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(SRAM_MASTERS)} continue
    set box [$inst getBBox]
    if {[$box yMax] < [$die yMax] / 2} {
        set south_tier_east [expr {max($south_tier_east, [ord::dbu_to_microns [$box xMax]])}]
    }
}
# Ports of the first column's scan chains may take the last stretch before the first tile.
set south_ports [concat [ports_like {match_*}] [ports_like {out_*}]]
set south_end [expr {[llength $channel_ports] ? $west_end - $channel - 0.5 : $west_end - 1.0}]
spread_pins $south_ports $::env(PIN_LAYERS_NORTH_SOUTH) south [expr {$south_tier_east + 1.0}] $south_end $pin_length

# Check
set unplaced {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 922 "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}
puts "Pins: all [llength [$block getBTerms]] ports placed"
