# Clock uncertainty fault

# The func constraints with core_clk's own setup uncertainty eased from 30 ps to 10 ps, while the
# tiles' clock pins keep their own 30 ps. The clock uncertainty check must fail on it.

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
# This fault eases core_clk's own setup uncertainty to a third of its limit.
set_clock_uncertainty -setup 10 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Tile boundary
# The tiles' Liberty views carry no on-chip variation, since write_timing_model leaves the derate
# out. Inside a tile, 5% of its clock and input paths (about 180 ps at FF) is about 9 ps of hold,
# which flat timing sees and the views hide: u_tile_1/key_valid read +8.4 ps through the view and
# -1.5 ps flat (run top-eco-4). The tiles' clock pins carry that much more hold uncertainty.
# A pin's uncertainty replaces its clock's for every check at that pin, so the pins restate the
# setup uncertainty of core_clk as well. OpenSTA takes one value a command.
set_clock_uncertainty -setup 30 [get_pins u_tile_*/core_clk]
set_clock_uncertainty -hold 18 [get_pins u_tile_*/core_clk]

# Mode
# Hold test_mode and scan_en at 0, as they are in normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM derate
# The SRAMs have a typical view only. Their arcs take the kit cells' own ratios from TT to SS (1.45)
# and from TT to FF (0.75), which is stricter than the 10% that a typical view needs. A delay derate
# leaves the setup and hold times at their typical values, so the setup times take 1.45 as well.
# The hold times keep their typical values, since an early check derate would shrink them.
set_timing_derate -late -cell_delay 1.45 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.75 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.45 [get_lib_cells */fakeram*]

# Port drive and load
set kv_inputs [get_ports {kv_valid kv_data* kv_tag*}]
set query_inputs [get_ports {query_valid query_data* query_last}]
set match_inputs [get_ports {match_valid match_flags*}]
set out_inputs [get_ports out_ready]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set core_outputs [get_ports {kv_ready query_ready match_ready out_valid out_data* out_kind* out_row* out_last}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 $core_outputs
set_load 10 $apb_outputs
set_load 10 [get_ports scan_out*]

# Budgets
# Each budget counts from the mean clock arrival at the top's own registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set apb_arrival [at_mean_arrival apb_clk]

# KV interface
set_input_delay {*}$core_arrival -max 500 $kv_inputs
set_input_delay {*}$core_arrival -min 0 $kv_inputs
set_output_delay {*}$core_arrival -max 500 [get_ports kv_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports kv_ready]

# Query interface
set_input_delay {*}$core_arrival -max 450 $query_inputs
set_input_delay {*}$core_arrival -min 0 $query_inputs
set_output_delay {*}$core_arrival -max 450 [get_ports query_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports query_ready]

# Match interface
set_input_delay {*}$core_arrival -max 400 $match_inputs
set_input_delay {*}$core_arrival -min 0 $match_inputs
set_output_delay {*}$core_arrival -max 400 [get_ports match_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports match_ready]

# Output interface
set out_outputs [get_ports {out_valid out_data* out_kind* out_row* out_last}]
set_input_delay {*}$core_arrival -max 450 $out_inputs
set_input_delay {*}$core_arrival -min 0 $out_inputs
set_output_delay {*}$core_arrival -max 450 $out_outputs
set_output_delay {*}$core_arrival -min 0 $out_outputs

# APB interface
set_input_delay {*}$apb_arrival -max 5000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 5000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# Scan ports
# The scan ports carry no data in this mode, but stay timed so that nothing crosses from them
# unsynchronized. Bit 12 belongs to the top's apb_clk chain, every other bit to core_clk.
proc ports_except {pattern name} {
    set kept {}
    foreach port [get_ports $pattern] {
        if {[get_full_name $port] ne $name} {
            lappend kept $port
        }
    }
    return $kept
}
set core_scan_inputs [ports_except scan_in* {scan_in[12]}]
set core_scan_outputs [ports_except scan_out* {scan_out[12]}]
set_input_delay {*}$core_arrival -max 100 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 100 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$apb_arrival -max 100 [get_ports {scan_in[12]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$apb_arrival -max 100 [get_ports {scan_out[12]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {scan_out[12]}]

# Resets
# Bound each reset to one period of the clock that releases it, and drop its hold check. Both
# resets assert asynchronously and are released through their own domain's synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Clock crossings
source constraints/vantaa_attn_crossings.sdc
