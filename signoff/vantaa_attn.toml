# Vantaa-ATTN top level sign-off

include = "signoff/vantaa_attn.limits.toml"
design = "design.json"
patience = 3

# The tile's views come from its routed build. An early run can point at other views with
# -D tile_views=FOLDER. The top's layout comes from the variant top_variant of its results, so that
# an ECO round can read the parasitics of the round before with -D top_variant=VARIANT.
[vars]
tile_views = "build/attn_tile/results/asap7/attn_tile/eco2"
top_results = "build/vantaa_attn/results/asap7/vantaa_attn"
top_variant = "eco4"

[files]
synth = "$top_results/base/1_2_yosys.v"
odb = "$top_results/$top_variant/6_final.odb"
gds = "$top_results/$top_variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vantaa_attn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vantaa_attn_shift.sdc"]

# Macros
# The tile is hardened on its own and placed eight times. Its views come from its own build.
[[macro]]
name = "attn_tile"
lef = "$tile_views/attn_tile.lef"
gds = "$tile_views/6_final.gds"
lib = { slow = "$tile_views/attn_tile_slow.lib", typical = "$tile_views/attn_tile_typ.lib", fast = "$tile_views/attn_tile_fast.lib" }

# The kit's SRAM models OR a write into the old word, and fakeram7_128x64 ships an empty stub.
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Ports outside the specification's interfaces
# Clocks and resets come from the same buffers as the data ports.
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "apb_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

# In func the scan ports carry no data, and a tenth of the period serves each way.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In shift the functional interfaces keep their functional budgets.
[[timing.port]]
name = "kv_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "query_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "match_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Early reset stage
[[timing.offset]]
name = ["u_core_reset/stage_second*"]
reason = "The core reset synchronizer's last stage hangs on the west gate tap, about 125 ps ahead of the mean, so that the released reset reaches the clock gates of columns 2 and 3 within the cycle. Its port path from core_rst_n is bounded by set_max_delay -ignore_clock_latency, so its clock offset does not enter the port's budget."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan swap after the floorplan and the stitch after global placement wire the top's chains, which the RTL leaves tied low."

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "The APB request and the core's acknowledge each pass a sync_bit into the other clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage_second"]
reason = "The core's reset state passes a sync_bit into apb_clk, where it ends core accesses with apb_pslverr."

[[crossing]]
scheme = "qualified"
from = ["u_apb.write_held", "u_apb.address_held", "u_apb.write_data_held"]
reason = "The APB side holds the access until the acknowledge, and the core captures it under the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_apb.read_data_held", "u_apb.error_held"]
reason = "The core holds the result until the request falls, and the APB side captures it under the synchronized acknowledge."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "Each reset asserts at once and is released through the two-stage reset_synchronizer of its own clock."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "In test_mode the reset synchronizers pass the resets straight through, and the tester holds them inactive while the chains shift."

# Power
# Bumps stand on a 25 um grid with the rails alternating, so each rail has a bump every 50 um along a
# row and along a column (x from 25 um, rows from y = 20.63 um every 25 um), over the whole die of
# 776.79 x 110.97 um. Each 16 um bump feeds the M9 straps of its rail that lie under it, at its centre and
# 6 um either side. The lists are generated by scripts/bump_sources.tcl from the placed database.
[power.sources]
VDD = [
    ["M9", 24.00, 14.63], ["M9", 24.00, 20.63], ["M9", 24.00, 26.63], ["M9", 32.00, 14.63], ["M9", 32.00, 20.63], ["M9", 32.00, 26.63],
    ["M9", 72.00, 14.63], ["M9", 72.00, 20.63], ["M9", 72.00, 26.63], ["M9", 80.00, 14.63], ["M9", 80.00, 20.63], ["M9", 80.00, 26.63],
    ["M9", 120.00, 14.63], ["M9", 120.00, 20.63], ["M9", 120.00, 26.63], ["M9", 128.00, 14.63], ["M9", 128.00, 20.63], ["M9", 128.00, 26.63],
    ["M9", 168.00, 14.63], ["M9", 168.00, 20.63], ["M9", 168.00, 26.63], ["M9", 176.00, 14.63], ["M9", 176.00, 20.63], ["M9", 176.00, 26.63],
    ["M9", 224.00, 14.63], ["M9", 224.00, 20.63], ["M9", 224.00, 26.63], ["M9", 232.00, 14.63], ["M9", 232.00, 20.63], ["M9", 232.00, 26.63],
    ["M9", 272.00, 14.63], ["M9", 272.00, 20.63], ["M9", 272.00, 26.63], ["M9", 280.00, 14.63], ["M9", 280.00, 20.63], ["M9", 280.00, 26.63],
    ["M9", 320.00, 14.63], ["M9", 320.00, 20.63], ["M9", 320.00, 26.63], ["M9", 328.00, 14.63], ["M9", 328.00, 20.63], ["M9", 328.00, 26.63],
    ["M9", 368.00, 14.63], ["M9", 368.00, 20.63], ["M9", 368.00, 26.63], ["M9", 376.00, 14.63], ["M9", 376.00, 20.63], ["M9", 376.00, 26.63],
    ["M9", 424.00, 14.63], ["M9", 424.00, 20.63], ["M9", 424.00, 26.63], ["M9", 432.00, 14.63], ["M9", 432.00, 20.63], ["M9", 432.00, 26.63],
    ["M9", 472.00, 14.63], ["M9", 472.00, 20.63], ["M9", 472.00, 26.63], ["M9", 480.00, 14.63], ["M9", 480.00, 20.63], ["M9", 480.00, 26.63],
    ["M9", 520.00, 14.63], ["M9", 520.00, 20.63], ["M9", 520.00, 26.63], ["M9", 528.00, 14.63], ["M9", 528.00, 20.63], ["M9", 528.00, 26.63],
    ["M9", 568.00, 14.63], ["M9", 568.00, 20.63], ["M9", 568.00, 26.63], ["M9", 576.00, 14.63], ["M9", 576.00, 20.63], ["M9", 576.00, 26.63],
    ["M9", 624.00, 14.63], ["M9", 624.00, 20.63], ["M9", 624.00, 26.63], ["M9", 632.00, 14.63], ["M9", 632.00, 20.63], ["M9", 632.00, 26.63],
    ["M9", 672.00, 14.63], ["M9", 672.00, 20.63], ["M9", 672.00, 26.63], ["M9", 680.00, 14.63], ["M9", 680.00, 20.63], ["M9", 680.00, 26.63],
    ["M9", 720.00, 14.63], ["M9", 720.00, 20.63], ["M9", 720.00, 26.63], ["M9", 728.00, 14.63], ["M9", 728.00, 20.63], ["M9", 728.00, 26.63],
    ["M9", 768.00, 14.63], ["M9", 768.00, 20.63], ["M9", 768.00, 26.63], ["M9", 48.00, 39.63], ["M9", 48.00, 45.63], ["M9", 48.00, 51.63],
    ["M9", 56.00, 39.63], ["M9", 56.00, 45.63], ["M9", 56.00, 51.63], ["M9", 96.00, 39.63], ["M9", 96.00, 45.63], ["M9", 96.00, 51.63],
    ["M9", 104.00, 39.63], ["M9", 104.00, 45.63], ["M9", 104.00, 51.63], ["M9", 144.00, 39.63], ["M9", 144.00, 45.63], ["M9", 144.00, 51.63],
    ["M9", 152.00, 39.63], ["M9", 152.00, 45.63], ["M9", 152.00, 51.63], ["M9", 200.00, 39.63], ["M9", 200.00, 45.63], ["M9", 200.00, 51.63],
    ["M9", 248.00, 39.63], ["M9", 248.00, 45.63], ["M9", 248.00, 51.63], ["M9", 256.00, 39.63], ["M9", 256.00, 45.63], ["M9", 256.00, 51.63],
    ["M9", 296.00, 39.63], ["M9", 296.00, 45.63], ["M9", 296.00, 51.63], ["M9", 304.00, 39.63], ["M9", 304.00, 45.63], ["M9", 304.00, 51.63],
    ["M9", 344.00, 39.63], ["M9", 344.00, 45.63], ["M9", 344.00, 51.63], ["M9", 352.00, 39.63], ["M9", 352.00, 45.63], ["M9", 352.00, 51.63],
    ["M9", 400.00, 39.63], ["M9", 400.00, 45.63], ["M9", 400.00, 51.63], ["M9", 448.00, 39.63], ["M9", 448.00, 45.63], ["M9", 448.00, 51.63],
    ["M9", 456.00, 39.63], ["M9", 456.00, 45.63], ["M9", 456.00, 51.63], ["M9", 496.00, 39.63], ["M9", 496.00, 45.63], ["M9", 496.00, 51.63],
    ["M9", 504.00, 39.63], ["M9", 504.00, 45.63], ["M9", 504.00, 51.63], ["M9", 544.00, 39.63], ["M9", 544.00, 45.63], ["M9", 544.00, 51.63],
    ["M9", 552.00, 39.63], ["M9", 552.00, 45.63], ["M9", 552.00, 51.63], ["M9", 600.00, 39.63], ["M9", 600.00, 45.63], ["M9", 600.00, 51.63],
    ["M9", 648.00, 39.63], ["M9", 648.00, 45.63], ["M9", 648.00, 51.63], ["M9", 656.00, 39.63], ["M9", 656.00, 45.63], ["M9", 656.00, 51.63],
    ["M9", 696.00, 39.63], ["M9", 696.00, 45.63], ["M9", 696.00, 51.63], ["M9", 704.00, 39.63], ["M9", 704.00, 45.63], ["M9", 704.00, 51.63],
    ["M9", 744.00, 39.63], ["M9", 744.00, 45.63], ["M9", 744.00, 51.63], ["M9", 752.00, 39.63], ["M9", 752.00, 45.63], ["M9", 752.00, 51.63],
    ["M9", 24.00, 64.63], ["M9", 24.00, 70.63], ["M9", 24.00, 76.63], ["M9", 32.00, 64.63], ["M9", 32.00, 70.63], ["M9", 32.00, 76.63],
    ["M9", 72.00, 64.63], ["M9", 72.00, 70.63], ["M9", 72.00, 76.63], ["M9", 80.00, 64.63], ["M9", 80.00, 70.63], ["M9", 80.00, 76.63],
    ["M9", 120.00, 64.63], ["M9", 120.00, 70.63], ["M9", 120.00, 76.63], ["M9", 128.00, 64.63], ["M9", 128.00, 70.63], ["M9", 128.00, 76.63],
    ["M9", 168.00, 64.63], ["M9", 168.00, 70.63], ["M9", 168.00, 76.63], ["M9", 176.00, 64.63], ["M9", 176.00, 70.63], ["M9", 176.00, 76.63],
    ["M9", 224.00, 64.63], ["M9", 224.00, 70.63], ["M9", 224.00, 76.63], ["M9", 232.00, 64.63], ["M9", 232.00, 70.63], ["M9", 232.00, 76.63],
    ["M9", 272.00, 64.63], ["M9", 272.00, 70.63], ["M9", 272.00, 76.63], ["M9", 280.00, 64.63], ["M9", 280.00, 70.63], ["M9", 280.00, 76.63],
    ["M9", 320.00, 64.63], ["M9", 320.00, 70.63], ["M9", 320.00, 76.63], ["M9", 328.00, 64.63], ["M9", 328.00, 70.63], ["M9", 328.00, 76.63],
    ["M9", 368.00, 64.63], ["M9", 368.00, 70.63], ["M9", 368.00, 76.63], ["M9", 376.00, 64.63], ["M9", 376.00, 70.63], ["M9", 376.00, 76.63],
    ["M9", 424.00, 64.63], ["M9", 424.00, 70.63], ["M9", 424.00, 76.63], ["M9", 432.00, 64.63], ["M9", 432.00, 70.63], ["M9", 432.00, 76.63],
    ["M9", 472.00, 64.63], ["M9", 472.00, 70.63], ["M9", 472.00, 76.63], ["M9", 480.00, 64.63], ["M9", 480.00, 70.63], ["M9", 480.00, 76.63],
    ["M9", 520.00, 64.63], ["M9", 520.00, 70.63], ["M9", 520.00, 76.63], ["M9", 528.00, 64.63], ["M9", 528.00, 70.63], ["M9", 528.00, 76.63],
    ["M9", 568.00, 64.63], ["M9", 568.00, 70.63], ["M9", 568.00, 76.63], ["M9", 576.00, 64.63], ["M9", 576.00, 70.63], ["M9", 576.00, 76.63],
    ["M9", 624.00, 64.63], ["M9", 624.00, 70.63], ["M9", 624.00, 76.63], ["M9", 632.00, 64.63], ["M9", 632.00, 70.63], ["M9", 632.00, 76.63],
    ["M9", 672.00, 64.63], ["M9", 672.00, 70.63], ["M9", 672.00, 76.63], ["M9", 680.00, 64.63], ["M9", 680.00, 70.63], ["M9", 680.00, 76.63],
    ["M9", 720.00, 64.63], ["M9", 720.00, 70.63], ["M9", 720.00, 76.63], ["M9", 728.00, 64.63], ["M9", 728.00, 70.63], ["M9", 728.00, 76.63],
    ["M9", 768.00, 64.63], ["M9", 768.00, 70.63], ["M9", 768.00, 76.63], ["M9", 48.00, 89.63], ["M9", 48.00, 95.63], ["M9", 48.00, 101.63],
    ["M9", 56.00, 89.63], ["M9", 56.00, 95.63], ["M9", 56.00, 101.63], ["M9", 96.00, 89.63], ["M9", 96.00, 95.63], ["M9", 96.00, 101.63],
    ["M9", 104.00, 89.63], ["M9", 104.00, 95.63], ["M9", 104.00, 101.63], ["M9", 144.00, 89.63], ["M9", 144.00, 95.63], ["M9", 144.00, 101.63],
    ["M9", 152.00, 89.63], ["M9", 152.00, 95.63], ["M9", 152.00, 101.63], ["M9", 200.00, 89.63], ["M9", 200.00, 95.63], ["M9", 200.00, 101.63],
    ["M9", 248.00, 89.63], ["M9", 248.00, 95.63], ["M9", 248.00, 101.63], ["M9", 256.00, 89.63], ["M9", 256.00, 95.63], ["M9", 256.00, 101.63],
    ["M9", 296.00, 89.63], ["M9", 296.00, 95.63], ["M9", 296.00, 101.63], ["M9", 304.00, 89.63], ["M9", 304.00, 95.63], ["M9", 304.00, 101.63],
    ["M9", 344.00, 89.63], ["M9", 344.00, 95.63], ["M9", 344.00, 101.63], ["M9", 352.00, 89.63], ["M9", 352.00, 95.63], ["M9", 352.00, 101.63],
    ["M9", 400.00, 89.63], ["M9", 400.00, 95.63], ["M9", 400.00, 101.63], ["M9", 448.00, 89.63], ["M9", 448.00, 95.63], ["M9", 448.00, 101.63],
    ["M9", 456.00, 89.63], ["M9", 456.00, 95.63], ["M9", 456.00, 101.63], ["M9", 496.00, 89.63], ["M9", 496.00, 95.63], ["M9", 496.00, 101.63],
    ["M9", 504.00, 89.63], ["M9", 504.00, 95.63], ["M9", 504.00, 101.63], ["M9", 544.00, 89.63], ["M9", 544.00, 95.63], ["M9", 544.00, 101.63],
    ["M9", 552.00, 89.63], ["M9", 552.00, 95.63], ["M9", 552.00, 101.63], ["M9", 600.00, 89.63], ["M9", 600.00, 95.63], ["M9", 600.00, 101.63],
    ["M9", 648.00, 89.63], ["M9", 648.00, 95.63], ["M9", 648.00, 101.63], ["M9", 656.00, 89.63], ["M9", 656.00, 95.63], ["M9", 656.00, 101.63],
    ["M9", 696.00, 89.63], ["M9", 696.00, 95.63], ["M9", 696.00, 101.63], ["M9", 704.00, 89.63], ["M9", 704.00, 95.63], ["M9", 704.00, 101.63],
    ["M9", 744.00, 89.63], ["M9", 744.00, 95.63], ["M9", 744.00, 101.63], ["M9", 752.00, 89.63], ["M9", 752.00, 95.63], ["M9", 752.00, 101.63],
]
VSS = [
    ["M9", 44.00, 14.63], ["M9", 44.00, 20.63], ["M9", 44.00, 26.63], ["M9", 52.00, 14.63], ["M9", 52.00, 20.63], ["M9", 52.00, 26.63],
    ["M9", 100.00, 14.63], ["M9", 100.00, 20.63], ["M9", 100.00, 26.63], ["M9", 148.00, 14.63], ["M9", 148.00, 20.63], ["M9", 148.00, 26.63],
    ["M9", 156.00, 14.63], ["M9", 156.00, 20.63], ["M9", 156.00, 26.63], ["M9", 196.00, 14.63], ["M9", 196.00, 20.63], ["M9", 196.00, 26.63],
    ["M9", 204.00, 14.63], ["M9", 204.00, 20.63], ["M9", 204.00, 26.63], ["M9", 244.00, 14.63], ["M9", 244.00, 20.63], ["M9", 244.00, 26.63],
    ["M9", 252.00, 14.63], ["M9", 252.00, 20.63], ["M9", 252.00, 26.63], ["M9", 300.00, 14.63], ["M9", 300.00, 20.63], ["M9", 300.00, 26.63],
    ["M9", 348.00, 14.63], ["M9", 348.00, 20.63], ["M9", 348.00, 26.63], ["M9", 356.00, 14.63], ["M9", 356.00, 20.63], ["M9", 356.00, 26.63],
    ["M9", 396.00, 14.63], ["M9", 396.00, 20.63], ["M9", 396.00, 26.63], ["M9", 404.00, 14.63], ["M9", 404.00, 20.63], ["M9", 404.00, 26.63],
    ["M9", 444.00, 14.63], ["M9", 444.00, 20.63], ["M9", 444.00, 26.63], ["M9", 452.00, 14.63], ["M9", 452.00, 20.63], ["M9", 452.00, 26.63],
    ["M9", 500.00, 14.63], ["M9", 500.00, 20.63], ["M9", 500.00, 26.63], ["M9", 548.00, 14.63], ["M9", 548.00, 20.63], ["M9", 548.00, 26.63],
    ["M9", 556.00, 14.63], ["M9", 556.00, 20.63], ["M9", 556.00, 26.63], ["M9", 596.00, 14.63], ["M9", 596.00, 20.63], ["M9", 596.00, 26.63],
    ["M9", 604.00, 14.63], ["M9", 604.00, 20.63], ["M9", 604.00, 26.63], ["M9", 644.00, 14.63], ["M9", 644.00, 20.63], ["M9", 644.00, 26.63],
    ["M9", 652.00, 14.63], ["M9", 652.00, 20.63], ["M9", 652.00, 26.63], ["M9", 700.00, 14.63], ["M9", 700.00, 20.63], ["M9", 700.00, 26.63],
    ["M9", 748.00, 14.63], ["M9", 748.00, 20.63], ["M9", 748.00, 26.63], ["M9", 756.00, 14.63], ["M9", 756.00, 20.63], ["M9", 756.00, 26.63],
    ["M9", 20.00, 39.63], ["M9", 20.00, 45.63], ["M9", 20.00, 51.63], ["M9", 28.00, 39.63], ["M9", 28.00, 45.63], ["M9", 28.00, 51.63],
    ["M9", 68.00, 39.63], ["M9", 68.00, 45.63], ["M9", 68.00, 51.63], ["M9", 76.00, 39.63], ["M9", 76.00, 45.63], ["M9", 76.00, 51.63],
    ["M9", 124.00, 39.63], ["M9", 124.00, 45.63], ["M9", 124.00, 51.63], ["M9", 132.00, 39.63], ["M9", 132.00, 45.63], ["M9", 132.00, 51.63],
    ["M9", 172.00, 39.63], ["M9", 172.00, 45.63], ["M9", 172.00, 51.63], ["M9", 180.00, 39.63], ["M9", 180.00, 45.63], ["M9", 180.00, 51.63],
    ["M9", 220.00, 39.63], ["M9", 220.00, 45.63], ["M9", 220.00, 51.63], ["M9", 228.00, 39.63], ["M9", 228.00, 45.63], ["M9", 228.00, 51.63],
    ["M9", 268.00, 39.63], ["M9", 268.00, 45.63], ["M9", 268.00, 51.63], ["M9", 276.00, 39.63], ["M9", 276.00, 45.63], ["M9", 276.00, 51.63],
    ["M9", 324.00, 39.63], ["M9", 324.00, 45.63], ["M9", 324.00, 51.63], ["M9", 332.00, 39.63], ["M9", 332.00, 45.63], ["M9", 332.00, 51.63],
    ["M9", 372.00, 39.63], ["M9", 372.00, 45.63], ["M9", 372.00, 51.63], ["M9", 380.00, 39.63], ["M9", 380.00, 45.63], ["M9", 380.00, 51.63],
    ["M9", 420.00, 39.63], ["M9", 420.00, 45.63], ["M9", 420.00, 51.63], ["M9", 428.00, 39.63], ["M9", 428.00, 45.63], ["M9", 428.00, 51.63],
    ["M9", 468.00, 39.63], ["M9", 468.00, 45.63], ["M9", 468.00, 51.63], ["M9", 476.00, 39.63], ["M9", 476.00, 45.63], ["M9", 476.00, 51.63],
    ["M9", 524.00, 39.63], ["M9", 524.00, 45.63], ["M9", 524.00, 51.63], ["M9", 532.00, 39.63], ["M9", 532.00, 45.63], ["M9", 532.00, 51.63],
    ["M9", 572.00, 39.63], ["M9", 572.00, 45.63], ["M9", 572.00, 51.63], ["M9", 580.00, 39.63], ["M9", 580.00, 45.63], ["M9", 580.00, 51.63],
    ["M9", 620.00, 39.63], ["M9", 620.00, 45.63], ["M9", 620.00, 51.63], ["M9", 628.00, 39.63], ["M9", 628.00, 45.63], ["M9", 628.00, 51.63],
    ["M9", 668.00, 39.63], ["M9", 668.00, 45.63], ["M9", 668.00, 51.63], ["M9", 676.00, 39.63], ["M9", 676.00, 45.63], ["M9", 676.00, 51.63],
    ["M9", 724.00, 39.63], ["M9", 724.00, 45.63], ["M9", 724.00, 51.63], ["M9", 732.00, 39.63], ["M9", 732.00, 45.63], ["M9", 732.00, 51.63],
    ["M9", 772.00, 39.63], ["M9", 772.00, 45.63], ["M9", 772.00, 51.63], ["M9", 44.00, 64.63], ["M9", 44.00, 70.63], ["M9", 44.00, 76.63],
    ["M9", 52.00, 64.63], ["M9", 52.00, 70.63], ["M9", 52.00, 76.63], ["M9", 100.00, 64.63], ["M9", 100.00, 70.63], ["M9", 100.00, 76.63],
    ["M9", 148.00, 64.63], ["M9", 148.00, 70.63], ["M9", 148.00, 76.63], ["M9", 156.00, 64.63], ["M9", 156.00, 70.63], ["M9", 156.00, 76.63],
    ["M9", 196.00, 64.63], ["M9", 196.00, 70.63], ["M9", 196.00, 76.63], ["M9", 204.00, 64.63], ["M9", 204.00, 70.63], ["M9", 204.00, 76.63],
    ["M9", 244.00, 64.63], ["M9", 244.00, 70.63], ["M9", 244.00, 76.63], ["M9", 252.00, 64.63], ["M9", 252.00, 70.63], ["M9", 252.00, 76.63],
    ["M9", 300.00, 64.63], ["M9", 300.00, 70.63], ["M9", 300.00, 76.63], ["M9", 348.00, 64.63], ["M9", 348.00, 70.63], ["M9", 348.00, 76.63],
    ["M9", 356.00, 64.63], ["M9", 356.00, 70.63], ["M9", 356.00, 76.63], ["M9", 396.00, 64.63], ["M9", 396.00, 70.63], ["M9", 396.00, 76.63],
    ["M9", 404.00, 64.63], ["M9", 404.00, 70.63], ["M9", 404.00, 76.63], ["M9", 444.00, 64.63], ["M9", 444.00, 70.63], ["M9", 444.00, 76.63],
    ["M9", 452.00, 64.63], ["M9", 452.00, 70.63], ["M9", 452.00, 76.63], ["M9", 500.00, 64.63], ["M9", 500.00, 70.63], ["M9", 500.00, 76.63],
    ["M9", 548.00, 64.63], ["M9", 548.00, 70.63], ["M9", 548.00, 76.63], ["M9", 556.00, 64.63], ["M9", 556.00, 70.63], ["M9", 556.00, 76.63],
    ["M9", 596.00, 64.63], ["M9", 596.00, 70.63], ["M9", 596.00, 76.63], ["M9", 604.00, 64.63], ["M9", 604.00, 70.63], ["M9", 604.00, 76.63],
    ["M9", 644.00, 64.63], ["M9", 644.00, 70.63], ["M9", 644.00, 76.63], ["M9", 652.00, 64.63], ["M9", 652.00, 70.63], ["M9", 652.00, 76.63],
    ["M9", 700.00, 64.63], ["M9", 700.00, 70.63], ["M9", 700.00, 76.63], ["M9", 748.00, 64.63], ["M9", 748.00, 70.63], ["M9", 748.00, 76.63],
    ["M9", 756.00, 64.63], ["M9", 756.00, 70.63], ["M9", 756.00, 76.63], ["M9", 20.00, 89.63], ["M9", 20.00, 95.63], ["M9", 20.00, 101.63],
    ["M9", 28.00, 89.63], ["M9", 28.00, 95.63], ["M9", 28.00, 101.63], ["M9", 68.00, 89.63], ["M9", 68.00, 95.63], ["M9", 68.00, 101.63],
    ["M9", 76.00, 89.63], ["M9", 76.00, 95.63], ["M9", 76.00, 101.63], ["M9", 124.00, 89.63], ["M9", 124.00, 95.63], ["M9", 124.00, 101.63],
    ["M9", 132.00, 89.63], ["M9", 132.00, 95.63], ["M9", 132.00, 101.63], ["M9", 172.00, 89.63], ["M9", 172.00, 95.63], ["M9", 172.00, 101.63],
    ["M9", 180.00, 89.63], ["M9", 180.00, 95.63], ["M9", 180.00, 101.63], ["M9", 220.00, 89.63], ["M9", 220.00, 95.63], ["M9", 220.00, 101.63],
    ["M9", 228.00, 89.63], ["M9", 228.00, 95.63], ["M9", 228.00, 101.63], ["M9", 268.00, 89.63], ["M9", 268.00, 95.63], ["M9", 268.00, 101.63],
    ["M9", 276.00, 89.63], ["M9", 276.00, 95.63], ["M9", 276.00, 101.63], ["M9", 324.00, 89.63], ["M9", 324.00, 95.63], ["M9", 324.00, 101.63],
    ["M9", 332.00, 89.63], ["M9", 332.00, 95.63], ["M9", 332.00, 101.63], ["M9", 372.00, 89.63], ["M9", 372.00, 95.63], ["M9", 372.00, 101.63],
    ["M9", 380.00, 89.63], ["M9", 380.00, 95.63], ["M9", 380.00, 101.63], ["M9", 420.00, 89.63], ["M9", 420.00, 95.63], ["M9", 420.00, 101.63],
    ["M9", 428.00, 89.63], ["M9", 428.00, 95.63], ["M9", 428.00, 101.63], ["M9", 468.00, 89.63], ["M9", 468.00, 95.63], ["M9", 468.00, 101.63],
    ["M9", 476.00, 89.63], ["M9", 476.00, 95.63], ["M9", 476.00, 101.63], ["M9", 524.00, 89.63], ["M9", 524.00, 95.63], ["M9", 524.00, 101.63],
    ["M9", 532.00, 89.63], ["M9", 532.00, 95.63], ["M9", 532.00, 101.63], ["M9", 572.00, 89.63], ["M9", 572.00, 95.63], ["M9", 572.00, 101.63],
    ["M9", 580.00, 89.63], ["M9", 580.00, 95.63], ["M9", 580.00, 101.63], ["M9", 620.00, 89.63], ["M9", 620.00, 95.63], ["M9", 620.00, 101.63],
    ["M9", 628.00, 89.63], ["M9", 628.00, 95.63], ["M9", 628.00, 101.63], ["M9", 668.00, 89.63], ["M9", 668.00, 95.63], ["M9", 668.00, 101.63],
    ["M9", 676.00, 89.63], ["M9", 676.00, 95.63], ["M9", 676.00, 101.63], ["M9", 724.00, 89.63], ["M9", 724.00, 95.63], ["M9", 724.00, 101.63],
    ["M9", 732.00, 89.63], ["M9", 732.00, 95.63], ["M9", 732.00, 101.63], ["M9", 772.00, 89.63], ["M9", 772.00, 95.63], ["M9", 772.00, 101.63],
]

