# Gated registers untimed in shift

# A deliberate fault for the flat timing check: one clock gate of the top passes no clock in shift,
# so the registers behind it go untimed.
source [file join $::env(PROJECT_ROOT) constraints vantaa_attn_shift.sdc]
set_disable_timing -from CLK -to GCLK [lindex [get_cells -filter "ref_name =~ ICG*" *] 0]
