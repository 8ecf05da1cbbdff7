# Top level power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2 and straps on M5 and M6 serve the spine and the west end. M7 to M9 span the die.
# The M9 pitch of 8 um puts two straps of each rail under every 16 um bump, wherever the bump sits.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.293
# Each edge strip gets a narrow pair of its own over its row's rails, and the spine a second pair
# near its north edge. The regular pitch put a clipped VDD strap 0.032 um wide on the south strip
# and slivers of both nets on the north one, which left the south strip 3.00% down at VDD (run
# top-eco-1). Its offset now keeps every regular pair clear of the strips and of the tile edges.
if {$::env(TILE_EDGE_STRIP) > 0} {
    add_pdn_stripe -grid top -layer M6 -width 0.16 -spacing 0.096 -pitch 110.16 -offset 0.29 -starts_with POWER
}
if {$::env(SPINE_SUPPLY_PAIR_OFFSET) ne ""} {
    add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 200 -offset $::env(SPINE_SUPPLY_PAIR_OFFSET)
}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.2 -pitch 9.6 -offset 1.6
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 4.0 -extend_to_boundary

# Vias
# The stock V6 and V8 arrays break the deck's cut spacing, so their cut pitch is set here.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles
# A tile brings its own grid up to M6 straps, which the top's M7 straps cross.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells $::env(TILE_MASTER) -grid_over_boundary
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs
# An SRAM's supply pins are M4 bars across the macro, reached by M5 straps of its own.
# M6 straps over the macro carry them to M7 straps of its own at half the top's pitch, which take
# the place of the top's over the macro. With one M7 strap of each net, u_key_memory_a read 2.24%
# on VSS (run top-eco-1).
# The halo lets the top's M5 straps reach the rail next to each SRAM tier. At two rows the rail
# along the south tier (y = 42.39 um) was fed only from its east end, 40 um away, and read 6.28% on
# VDD (run top-eco-1). At one row (0.27 um) the straps under the north tier ended 0.08 um past the
# rail at y = 68.58 um, too short for the M2 to M5 via stacks, which pdngen removed (PDN-0195), and
# that rail read 1.99% on VSS (run top-eco-4). The halo is 0.1 um less than the rows' own, so that
# every strap reaches past the last rail far enough for its via stack, which pdngen then keeps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTERS) -halo {1.0 0.17 1.0 0.17} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8}
