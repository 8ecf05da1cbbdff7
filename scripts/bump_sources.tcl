# Bump feed points

# Bump grid
# Write the [power.sources] lists of the top's sign-off configuration from its M9 straps. Bumps of
# 16 um stand on a 25 um grid with the rails alternating, rows from y = 20.63 um every 25 um. The
# first row holds VDD at x = 25 + 50k and VSS at x = 50 + 50k, and each next row the other way round,
# so that each rail has a bump every 50 um along a row and along a column. Each bump feeds the M9
# straps of its rail whose centres lie under it, at its centre and 6 um either side along the strap.
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
puts "bumps: die $width x $height"

# M9 straps of each rail
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
          lappend straps [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
        }
    }
    dict set strap_x $net_name [lsort -real -unique $straps]
    puts "bumps: $net_name has [llength [dict get $strap_x $net_name]] M9 straps, first [lrange [dict get $strap_x $net_name] 0 3]"
}
foreach net_name {VDD VSS} {
    set points {}
    for {set row 0} {20.63 + 25 * $row + 8 <= $height} {incr row} {
        set row_y [expr {20.63 + 25 * $row}]
        set first [expr {($net_name eq "VDD") == ($row % 2 == 0) ? 25 : 50}]
        for {set centre $first} {$centre <= $width} {incr centre 50} {
          foreach x [dict get $strap_x $net_name] {
            if {abs($x - $centre) > 8 - 0.8} continue
            foreach dy {-6 0 6} {
              lappend points [format {["M9", %.2f, %.2f]} $x [expr {$row_y + $dy}]]
            }
          }
        }
    }
    set out [open $::env(BUMP_OUT).$net_name w]
    puts $out "$net_name = \["
    for {set i 0} {$i < [llength $points]} {incr i 6} {
        puts $out "    [join [lrange $points $i [expr {$i + 5}]] {, }],"
    }
    puts $out "\]"
    close $out
    puts "bumps: $net_name [llength $points] points"
}
