# Supply stub trim

# The south edge strip lies under no tile, so the grid lands its rails on the M6 straps there by
# short M5 stubs. Where a tile's scan pin comes down beside such a stub, the router leaves an M5
# spacing marker between the two (five markers at two pins in runs top-19 and top-eco). This step
# removes each supply stub that a marker names, with the via stack that it carries. The rail keeps its
# other stubs, 5.4 um apart.
foreach name {TRIM_ODB TRIM_DRC TRIM_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "supply trim: set $name"
    }
}
read_db $::env(TRIM_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
puts "supply trim: $::env(TRIM_ODB) with the markers of $::env(TRIM_DRC)"

# Markers between a supply net and a signal net
set drc_file [open $::env(TRIM_DRC) r]
set text [read $drc_file]
close $drc_file
set markers {}
foreach {match sources x0 y0 x1 y1 layer} [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set supply ""
    set signal 0
    foreach source [regexp -all -inline {net:\S+} $sources] {
        set net [$block findNet [string range $source 4 end]]
        if {$net eq "NULL"} continue
        if {[$net getSigType] in {POWER GROUND}} {
            set supply [$net getName]
        } else {
            set signal 1
        }
    }
    if {$supply ne "" && $signal} {
        lappend markers [list $supply $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
}
puts "supply trim: [llength $markers] markers between a supply and a signal net"

# Stubs under the markers
# Only a wire shorter than 1 um counts as a stub, so that no strap or rail is ever cut.
set reach [expr {round(0.02 * $dbu)}]
set stubs {}
foreach marker $markers {
    lassign $marker supply layer x0 y0 x1 y1
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
            if {$length >= $dbu} continue
            if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach
                || [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} continue
            dict set stubs $box [list $supply $swire]
        }
    }
}

# Remove each stub and its vias
set removed_vias 0
dict for {stub owner} $stubs {
    lassign $owner supply swire
    set sx0 [$stub xMin]
    set sy0 [$stub yMin]
    set sx1 [$stub xMax]
    set sy1 [$stub yMax]
    puts [format "supply trim: %s stub on %s at (%.3f %.3f) - (%.3f %.3f)" $supply \
        [[$stub getTechLayer] getName] [expr {double($sx0) / $dbu}] [expr {double($sy0) / $dbu}] \
        [expr {double($sx1) / $dbu}] [expr {double($sy1) / $dbu}]]
    foreach box [$swire getWires] {
        if {$box eq $stub} continue
        # Keep every rail and strap, and take the stack's vias and metal patches.
        if {![$box isVia] && max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) >= $dbu} continue
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cx >= $sx0 && $cx <= $sx1 && $cy >= $sy0 && $cy <= $sy1} {
            odb::dbSBox_destroy $box
            incr removed_vias
        }
    }
    odb::dbSBox_destroy $stub
}
puts "supply trim: [dict size $stubs] stubs removed with $removed_vias vias and patches"
if {[llength $markers] && ![dict size $stubs]} {
    error "supply trim: no supply stub lies under the markers"
}
write_db $::env(TRIM_OUT)
puts "supply trim: wrote $::env(TRIM_OUT)"
