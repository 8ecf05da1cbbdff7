# Tile placement

# Scan stitch
# Stitch once the registers have their places, and estimate the new nets before repair.
source $::env(SCAN_STITCH_TCL)
estimate_parasitics -placement

# Scan input buffers
# The flow buffers the ports before the stitch, while the scan inputs still have no load, so each
# scan input meets its first flop directly. Where the outline asks for it, put a port buffer on
# each such net at its pin, and let repair and legalization take it from there.
if {[info exists ::env(TILE_SCAN_PORT_BUFFERS)] && $::env(TILE_SCAN_PORT_BUFFERS)} {
    set block [ord::get_db_block]
    set buffered 0
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in\[*\]} [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 941 "[$bterm getName] reaches no flop after the stitch"
        }
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $::env(TILE_SCAN_PORT_BUFFER)} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [expr {[ord::dbu_to_microns [$box yMin]] - 0.5}]
        insert_buffer -buffer_cell $::env(TILE_SCAN_PORT_BUFFER) -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name "scan_input_[regsub -all {\D} [$bterm getName] {}]_"
        incr buffered
    }
    puts "placement: $buffered scan inputs buffered at their pins"
    estimate_parasitics -placement
}
