name,figure,value
attn_tile,bench_key_cycles,16
attn_tile,bench_request_cycles,12068.8
attn_tile,cell_area_um2,4860.64
attn_tile,core_area_um2,7926.62
attn_tile,die_area_um2,8394.23
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.006044
attn_tile,period_ns,1
attn_tile,power_mw,12.9189
attn_tile,setup_slack_ns,0.007512
attn_tile,synth_cells,33828
attn_tile,timed_endpoints,18400
attn_tile,wire_length_um,193888
vantaa_attn,bench_key_cycles,16
vantaa_attn,bench_request_cycles,12068.8
vantaa_attn,cell_area_um2,4478.98
vantaa_attn,core_area_um2,86200.4
vantaa_attn,die_area_um2,86200.4
vantaa_attn,excepted_endpoints,5718
vantaa_attn,exceptions,16
vantaa_attn,hold_slack_ns,0.005143
vantaa_attn,max_delays_ns,11
vantaa_attn,period_ns,1
vantaa_attn,power_mw,147.122
vantaa_attn,setup_slack_ns,0.020089
vantaa_attn,synth_cells,26235
vantaa_attn,timed_endpoints,21996
vantaa_attn,wire_length_um,307661
