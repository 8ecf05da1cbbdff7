# SRAM setup times left typical

# A deliberate fault for the flat timing check: the SRAMs' setup times keep their typical values at
# SS, so every SRAM input reads a ratio of 1.0 where the check wants 1.45.
source [file join $::env(PROJECT_ROOT) constraints vantaa_attn_func.sdc]
set_timing_derate -late -cell_check 1.0 [get_lib_cells */fakeram*]
