# Top level placement

# Edge strips
# Keep global placement out of the strips between the tile rows and the die edges, so that its
# cells stay in the spine and the west end. From a strip only the channels and M7 lead anywhere,
# and the tiles block every horizontal layer above it. The blockages are soft, because the strips'
# taps and the tiles' scan port buffers, fixed there afterwards, must still count as in their rows.
set block [ord::get_db_block]
set die [$block getDieArea]
set strips 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} continue
    set box [$inst getBBox]
    if {[$box yMin] < ([$die yMin] + [$die yMax]) / 2} {
        set strip [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
    } else {
        set strip [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
    }
    # Skip the tiles that abut their die edge.
    if {[lindex $strip 1] == [lindex $strip 3]} continue
    set blockage [odb::dbBlockage_create $block {*}$strip]
    $blockage setSoft
    incr strips
}
puts "Placement: $strips edge strips blocked"

# Macro halos
# Block each macro's row halo too, where tapcell cut the rows. Global placement would otherwise
# fill the channels between tiles and SRAMs, from which legalization cannot reach a row.
set halo_x [ord::microns_to_dbu $::env(MACRO_KEEPOUT_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_KEEPOUT_Y)]
set halos 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo_x, [$die xMin])}] [expr {max([$box yMin] - $halo_y, [$die yMin])}] \
        [expr {min([$box xMax] + $halo_x, [$die xMax])}] [expr {min([$box yMax] + $halo_y, [$die yMax])}]
    incr halos
}
puts "Placement: $halos macro halos blocked"

# Spine extent
# Find the first tile column and the tile edges either side of the spine.
set first_column [$die xMax]
set spine_low [$die yMin]
set spine_high [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} continue
    set box [$inst getBBox]
    set first_column [expr {min($first_column, [$box xMin])}]
    if {[$box yMin] < ([$die yMin] + [$die yMax]) / 2} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}

# Spine mouth
# Keep global placement out of the spine's first stretch east of the west end, where the broadcast
# and drain buses enter the spine. With logic placed there, global routing overflowed about 200
# gcells between x = 95 and 140 um (run top-8).
if {$::env(SPINE_MOUTH_KEEPOUT) > 0} {
    set mouth_end [expr {$first_column + [ord::microns_to_dbu $::env(SPINE_MOUTH_KEEPOUT)]}]
    set blockage [odb::dbBlockage_create $block $first_column $spine_low $mouth_end $spine_high]
    $blockage setSoft
    puts [format "Placement: spine mouth blocked from %.2f to %.2f um" \
        [ord::dbu_to_microns $first_column] [ord::dbu_to_microns $mouth_end]]
}

# Bus zone
# Keep global placement out of the spine's middle rows east of its logic zone, where the drain has
# joined the broadcast. The rows along each tile edge stay open, since the bus stages, the drain
# merges and their repeaters serve the tile pins on those edges. The blockage is soft, so that
# repair and the clock tree may still legalize cells into it.
if {$::env(SPINE_LOGIC_LENGTH) > 0} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set open_band [expr {[ord::microns_to_dbu $::env(MACRO_KEEPOUT_Y)] + $::env(SPINE_BUS_OPEN_ROWS) * $row_height}]
    set zone_start [expr {$first_column + [ord::microns_to_dbu $::env(SPINE_LOGIC_LENGTH)]}]
    set blockage [odb::dbBlockage_create $block $zone_start [expr {$spine_low + $open_band}] \
        [$die xMax] [expr {$spine_high - $open_band}]]
    $blockage setSoft
    puts [format "Placement: spine bus zone from %.2f um, rows %.2f to %.2f um blocked" \
        [ord::dbu_to_microns $zone_start] [ord::dbu_to_microns [expr {$spine_low + $open_band}]] \
        [ord::dbu_to_microns [expr {$spine_high - $open_band}]]]
}
