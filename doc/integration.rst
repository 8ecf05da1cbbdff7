Vantaa-ATTN integration
=======================

Vantaa-ATTN is the speculative-decode verification attention unit of the
LLM serving accelerator, which carries 48 of them. The unit is one hard
macro, ``vantaa_attn``, that holds eight copies of the hardened tile
``attn_tile``, seven SRAMs and the top's own logic. It runs on ASAP7 with
``core_clk`` at 1.0 GHz and ``apb_clk`` at 100 MHz. Its function, ports,
beat formats and registers are in *Vantaa-ATTN specification* and
*Vantaa-ATTN interface*. These notes give what you need to place it in the
chip, clock it, reset it, test it and feed it power.

The notes describe the tile pin uncertainty build (*Tile pin uncertainty
build*). Its final tile is run tile-eco-u2 and its final top is run
top-eco-u4, and ``make handoff`` collects the files of these two runs. The
tile ends in ``SIGNOFF PASS`` and the top in ``SIGNOFF OPEN``, at +20.1 ps
of setup at SS and +5.1 ps of hold at FF. The top's open items are the die
area goal (86,200 um2 against 81,600 um2) and two ``tool:`` rows of its
``sdc`` check (*Open misses*).

Every measured figure in these notes was read on that build, except the
outline figures, which were read on the SRAM setup derate build (runs
tile-eco-s2 and top-eco-s4) and whose floorplan, pin and grid scripts this
build ran unchanged. The timing,
clock arrival, skew, recovery, power and IR figures come from the two
sign-off reports. The clock arrival at the tiles' registers, the chain
lengths, the scan shift simulation, the slice report and the utilization
come from ``make own-checks`` on the build. The outline, Liberty and input
port figures were read in the databases and files that ``make handoff``
collected. *Open misses* gives what is still open. A figure taken from the
specification is a target, and every measured figure names the run that
made it.

Placement in the chip
---------------------

The unit is a 7:1 rectangle. Place it with its long north edge against the
NoC column and its long south edge against the vector engine. The KV and
query ports stand on the north edge and the match and output ports on the
south edge, all over the west end of the unit. The APB port, both clocks and
both resets stand on the west short edge. The east short edge has no pins.
Each tile's scan ports stand on the long edge beside that tile.

Inside, the tiles stand in two rows of four along the length of the unit,
the south row unrotated (R0) and the north row mirrored (MX), so that both
rows face the spine between them. The spine runs east from the west end and
carries the key and value broadcast eastward and the tiles' drain westward.
The west end holds the seven SRAMs in two tiers, mirrored (MY) so that
their pins face the logic.

Every figure here is for the unit placed in R0. The IR analysis was run for
that orientation alone.

Outline figures
---------------

Every figure that depends on the outline stands in this table and nowhere
else in these notes. Positions are in um from the unit's south-west corner.
Tile frame positions are from the tile's own south-west corner, unrotated.
They were read from the layout of run top-eco-s4 and the abstract of run
tile-eco-s2, and a pin's position is the centre of its shape. The bump grid
is the one that the sign-off runs of top-eco-s4 and top-eco-u4 fed.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - unit outline
     - 776.790 x 110.970 (7.00:1)
   * - tile outline
     - 168.966 x 49.680, core 166.806 x 47.520 with a 1.08 inset
   * - tile rows
     - south row from y = 0.81 to 50.49, north row from y = 60.48 to
       110.16, each 0.81 from its die edge
   * - tile columns
     - west edges at x = 94.608, 265.680, 436.752 and 607.824 (pitch
       171.072, channels 2.106)
   * - tile order
     - tile u (``u_tile_0`` to ``u_tile_7``) stands in column u / 2, rounded
       down, in the south row for even u and the north row for odd u
   * - spine
     - y = 50.49 to 60.48 (9.99, 37 rows)
   * - west end
     - x = 0 to 94.608
   * - SRAM tiers
     - south tier of the four ``fakeram7_256x32`` (8.36 x 42) from x = 0 to
       39.44 and y = 0 to 42, north tier of the two ``fakeram_256x64``
       (16.72 x 42) at x = 0 and 18.72 and the ``fakeram7_128x64``
       (16.72 x 21.6) at x = 37.44, up to y = 110.928
   * - north edge pins, on M5 and M7
     - query from x = 1.296 to 27.664, KV from 28.048 to 82.188,
       ``scan_en`` at 82.572, ``test_mode`` at 82.956, ``scan_in[12:0]``
       from 83.340 to 88.044, ``scan_out[12:0]`` from 88.428 to 93.420
   * - south edge pins, on M5 and M7
     - match from x = 40.668 to 56.940, output from 57.360 to 93.372
   * - west edge pins, on M4 and M6
     - APB inputs from y = 29.904 to 53.340, ``core_clk`` at 54.348,
       ``apb_clk`` at 54.992, ``core_rst_n`` at 55.980, ``apb_rst_n`` at
       56.652, APB outputs from 57.660 to 74.704
   * - tile scan ports, on M5
     - on the die edge beside each tile, straight across the 0.81 strip from
       the tile's scan pin, from x = 101.148 to 257.052, 272.220 to 428.124,
       443.292 to 599.196 and 614.364 to 770.268 in columns 0 to 3
   * - tile scan pins, tile frame
     - on the outer long edge (y = 0) on M5, ``scan_in[i]`` and
       ``scan_out[i]`` 1.008 apart in the middle of the i-th twelfth of the
       edge, from x = 6.540 to 162.444
   * - tile spine edge pins, tile frame
     - on the spine edge (y = 49.68) on M5, query band from x = 0.636 to
       10.716, score band from 11.868 to 98.316, accumulator band from
       99.756 to 168.108, ``core_clk`` at 84.492
   * - bump grid of the IR analysis
     - bump centres every 25 in x from x = 25 and in rows at y = 20.63,
       45.63, 70.63 and 95.63, the rails alternating

Ports
-----

The unit has 618 signal ports. *Vantaa-ATTN interface* gives each port's
width and meaning. Each budget below is the delay that the logic outside may
take, counted from the mean clock arrival at the unit's own registers (see
*Clocks*). The minimum delay outside is 0 for every port, so data may change
right at that edge.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - budget outside, in and out
   * - KV
     - ``kv_valid``, ``kv_ready``, ``kv_data[127:0]``, ``kv_tag[7:0]``
     - north
     - ``core_clk``
     - 500 ps
   * - query
     - ``query_valid``, ``query_ready``, ``query_data[63:0]``,
       ``query_last``
     - north
     - ``core_clk``
     - 450 ps
   * - match flags
     - ``match_valid``, ``match_ready``, ``match_flags[31:0]``
     - south
     - ``core_clk``
     - 400 ps
   * - output
     - ``out_valid``, ``out_ready``, ``out_data[63:0]``, ``out_kind[1:0]``,
       ``out_row[4:0]``, ``out_last``
     - south
     - ``core_clk``
     - 450 ps
   * - APB3
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - west
     - ``apb_clk``
     - 5 ns
   * - test controls
     - ``test_mode``, ``scan_en``
     - north
     - static
     - held by case analysis in both modes
   * - top's scan bits
     - ``scan_in[12:0]``, ``scan_out[12:0]``
     - north
     - ``core_clk``, bit 12 ``apb_clk``
     - 2.5 ns in ``shift``, 100 ps in ``func``
   * - tiles' scan bits
     - ``scan_in[108:13]``, ``scan_out[108:13]``
     - north and south, beside each tile
     - ``core_clk``
     - 2.5 ns in ``shift``, 100 ps in ``func``
   * - clocks and resets
     - ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``
     - west
     - 
     - resets asynchronous (see *Resets*)

Every input was timed with a ``BUFx4_ASAP7_75t_R`` driving it. The core
outputs were loaded with 5 fF, the APB and scan outputs with 10 fF. Drive the
ports at least as strongly and load them no more, or time the boundary again
on the views.

The pins of each edge stand in this order, west to east on the long edges
and south to north on the west edge. Each bus runs from bit 0 upward. The
tile's pins are given in its own frame, unrotated, with the spine edge to
the north.

.. list-table::
   :header-rows: 1

   * - edge
     - order
   * - north
     - ``query_data``, ``query_last``, ``query_ready``, ``query_valid``,
       ``kv_data``, ``kv_ready``, ``kv_tag``, ``kv_valid``, ``scan_en``,
       ``test_mode``, ``scan_in[0]`` to ``[12]``, ``scan_out[0]`` to ``[12]``
   * - south
     - ``match_flags``, ``match_ready``, ``match_valid``, ``out_data``,
       ``out_kind``, ``out_last``, ``out_ready``, ``out_row``, ``out_valid``
   * - north and south, beside each tile
     - the tile's twelve pairs ``scan_in`` and ``scan_out``, bit by bit
   * - west
     - ``apb_paddr``, ``apb_penable``, ``apb_psel``, ``apb_pwdata``,
       ``apb_pwrite``, ``core_clk``, ``apb_clk``, ``core_rst_n``,
       ``apb_rst_n``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
   * - tile, spine edge
     - ``key_valid``, ``key_tag``, ``key_data``, ``row_load``,
       ``row_start``, ``row_active``, ``row_chain``, ``row_position``,
       ``row_scale``, ``rst_n``, ``scan_en``, ``value_valid``,
       ``drain_pull``, ``drain_valid``, then for each lane l = 0 to 3 the
       bits ``value_data[8l]`` to ``[8l+7]`` followed by the pairs
       ``drain_data[b]``, ``drain_data[b+32]`` for b = 8l to 8l + 7, with
       ``core_clk`` in the middle of the edge
   * - tile, outer edge
     - ``scan_in[i]`` beside ``scan_out[i]``, for i = 0 to 11

The sign-off run of top-eco-u4 met every port budget. Its least input setup
slack was +20.1 ps at SS, on ``kv_data[50]``, so the KV port has little
margin beyond its 500 ps, and the query port has +21.9 ps beyond its 450 ps.
The table gives the least slack of each interface in ``func``, with the port
that has it.

.. list-table::
   :header-rows: 1

   * - interface
     - input setup, SS
     - output setup, SS
     - input hold, SS
     - output hold, FF
   * - KV
     - +20.1 ps (``kv_data[50]``)
     - +193.4 ps (``kv_ready``)
     - +68.4 ps (``kv_data[33]``)
     - +65.6 ps (``kv_ready``)
   * - query
     - +21.9 ps (``query_valid``)
     - +306.0 ps (``query_ready``)
     - +85.0 ps (``query_data[44]``)
     - +73.1 ps (``query_ready``)
   * - match flags
     - +101.0 ps (``match_flags[22]``)
     - +329.7 ps (``match_ready``)
     - +79.3 ps (``match_flags[1]``)
     - +79.8 ps (``match_ready``)
   * - output
     - +25.5 ps (``out_ready``)
     - +263.8 ps (``out_kind[0]``)
     - +61.6 ps (``out_ready``)
     - +55.1 ps (``out_data[13]``)
   * - APB3
     - +4,309.1 ps (``apb_paddr[4]``)
     - +4,381.6 ps (``apb_pready``)
     - +30.1 ps (``apb_pwdata[5]``)
     - +51.8 ps (``apb_prdata[22]``)
   * - scan bits
     - +321.1 ps (``scan_in[90]``)
     - +439.4 ps (``scan_out[11]``)
     - +96.6 ps (``scan_in[9]``)
     - +50.5 ps (``scan_out[8]``)

The output columns come from the sign-off run's timing report, which gives
the slack of each output port at each corner. The input columns come from
the comparison step of ``make handoff`` (*Hand-off files*), which times the
final netlist at SS with the sign-off run's parasitics and records the setup
and hold slack at every input port. Its worst setup and hold slack equal
the sign-off report's at SS (+20.1 ps and +30.1 ps). At FF the sign-off
report gives only each endpoint's worst hold path, which need not start at
an input port, so the table leaves the inputs' hold at FF out. Sign-off's
hold check at FF covers those paths too and met every path in the unit with
at least +5.1 ps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - source
     - uncertainty, setup and hold
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - locked to the memory controller, an eighth of the 8.0 Gb/s HBM3E pin
       rate
     - 30 ps, 8 ps
   * - ``apb_clk``
     - 100 MHz
     - 100 MHz
     - asynchronous to ``core_clk``
     - 300 ps, 8 ps

In ``shift`` the tester drives both clocks at 10 ns. The KV, query, match and
output ports are synchronous to ``core_clk`` and have no synchronizer, so
the NoC port and the vector engine must run on the same ``core_clk`` as the
unit. Only the APB block runs on ``apb_clk``, and it reaches the core by a
handshake with synchronizers of its own. Your clock's jitter must fit within
the uncertainties above.

``core_clk`` enters on the west edge and runs east along the spine as a
trunk with a tap at each tile column. The unit's tree is built into the
macro, and the port budgets count from the mean arrival of the clock at the
top's registers. Balance the neighbours' registers to that arrival.

.. list-table::
   :header-rows: 1

   * - clock arrival after the pin
     - SS
     - TT
     - FF
     - run
   * - ``core_clk``, mean at the top's registers (the budgets' reference)
     - 569.3 ps
     - 445.3 ps
     - 375.2 ps
     - top-eco-u4 sign-off
   * - ``apb_clk``, mean at the APB registers
     - 71.1 ps
     - 53.1 ps
     - 43.2 ps
     - top-eco-u4 sign-off
   * - ``core_clk``, port registers off that mean, at most
     - 43.4 ps
     - 35.7 ps
     - 31.9 ps
     - top-eco-u4 sign-off (limit 50 ps)
   * - ``core_clk``, mean at the tiles' registers, flat
     - 779.8 ps
     - not measured
     - 507.2 ps
     - clock report on top-eco-u4 and tile-eco-u2

The Liberty views time every port from the clock pin, with the unit's tree
inside. The table gives two ports of the views of top-eco-u4, at the
smallest load of the output table (1.44 fF). Use the larger of the rising
and falling figures.

.. list-table::
   :header-rows: 1

   * - view
     - ``kv_ready`` after the ``core_clk`` edge, rising and falling
     - ``kv_valid`` hold after the edge, rising and falling
   * - slow
     - 810 ps, 820 ps
     - 384 ps, 387 ps
   * - fast
     - 502 ps, 510 ps
     - 279 ps, 282 ps

If you time the unit by its views, they carry the tree already, and a
neighbour clocked at the mean arrival above sees the budgets of *Ports*.

The core reset synchronizer's last stage is clocked ahead of the mean on
purpose, so that the released reset reaches the far columns within the
cycle. Sign-off lists it as the one register not held to the mean.

Resets
------

Both resets are active low and asynchronous. Each asserts at once and is
released through a two-stage synchronizer in its own clock domain. Every
port of a domain is idle from the moment its reset asserts, with or without
a clock, and a beat offered in the cycle in which reset asserts is lost.
*Vantaa-ATTN specification* (Clocks and resets) gives what each reset clears,
and *Vantaa-ATTN interface* (Conflicts and ordering) the outcome at the ports.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - ready after release
   * - ``core_rst_n``
     - 50 ns, with both clocks running
     - ``kv_ready`` and ``query_ready`` rise on the third ``core_clk``
       edge after the release (*Vantaa-ATTN interface*, Resets). APB accesses to core
       registers end with ``apb_pslverr`` until the APB side sees the
       release, at most 2 ``core_clk`` and 3 ``apb_clk`` cycles later.
   * - ``apb_rst_n``
     - 50 ns, with both clocks running
     - APB takes up an access from the third ``apb_clk`` edge
   * - both together
     - 50 ns, with both clocks running
     - as for each alone

Either reset may be asserted alone in mid-traffic. The core reset's 50 ns
covers five ``apb_clk`` periods, so the APB side always sees it. The paths
from the reset pins are bounded to 1 ns (``core_rst_n``) and 10 ns
(``apb_rst_n``) and have no hold check, so you need not time the resets
against either clock. Sign-off of top-eco-u4 met the recovery check of the
core synchronizer with +983 ps at SS.

Scan
----

Scan is full, and every flop is a scan flop. Each chain holds at most 400
flops within one partition and one clock, and has its own ``scan_in`` and
``scan_out`` port.

.. list-table::
   :header-rows: 1

   * - scan bits
     - owner
     - chains
     - flops a chain
     - clock
   * - 0 to 11
     - top
     - 12
     - 383 on chains 0, 2, 5, 8 and 11, 382 on the others
     - ``core_clk``
   * - 12
     - top
     - 1
     - 84
     - ``apb_clk``
   * - ``13 + 12u`` to ``24 + 12u``
     - tile u
     - 12 a tile, 96 in all
     - 382
     - ``core_clk``

The chain lengths are those of run top-eco-u4 and run tile-eco-u2, as the
floorplan checks of ``make own-checks`` counted them. Each level's results
hold the flops of every chain in shift order (``vantaa_attn.scan_chains.tsv``
and ``attn_tile.scan_chains.tsv``).

To shift, hold ``test_mode`` and ``scan_en`` at 1 and run both clocks at
10 ns. The tester's budget is 2.5 ns each way on every scan port. In
``test_mode`` the reset synchronizers pass the reset pins straight through,
so hold both resets inactive while the chains shift. ``scan_en`` is also the
test enable of every clock gate. In normal operation hold ``test_mode`` and
``scan_en`` at 0. Both are held by case analysis in each signed-off mode, so
no path from them is timed. Change them only while the clocks are stopped.

ASAP7's scan flop has only an inverted output, so each chain inverts the
data at every flop. A chain of odd length (383) returns the pattern inverted
at its ``scan_out``, and a chain of even length returns it as shifted in.
The project's scan shift simulation shifted a pattern through all 109 chains
of the routed top, the tiles' chains included, on top-eco-u4 (``make
own-checks`` on the build).

Of the test modes, only shift was signed off. Capture, at speed or slow,
runs with ``test_mode`` at 1 and ``scan_en`` at 0, and no such mode was
timed.

Power
-----

The unit has one supply pair, ``VDD`` and ``VSS``. Its abstract gives them as
M9 straps 1.6 um wide across the full height of the unit, the two nets
alternating every 4 um, so each net has a strap every 8 um. Connect your
bumps to these straps. The abstract also gives each net short pin shapes on
M1, M2 and M5 to M8 where the unit's grid ends at the die edge.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - width and pitch (um)
     - job
   * - tile
     - M1, M2
     - 0.018 rails every row
     - cell rails
   * - tile
     - M5, M6
     - 0.12 and 0.288, every 5.4
     - straps, the M6 straps being the tile's supply pins
   * - top
     - M7
     - 0.544, every 10.8
     - joins the tiles' and the SRAMs' M6 straps
   * - top
     - M8
     - 1.6, every 9.6 a net, horizontal
     - the unit's grid
   * - top
     - M9
     - 1.6, every 8.0 a net, vertical
     - the unit's grid and its supply pins

The IR figures assume 16 um bumps on a 25 um grid with the rails
alternating, so each rail has a bump every 50 um along a row and along a
column (positions in *Outline figures*). Each bump feeds the M9 straps of its
rail that lie under it. The sign-off run of top-eco-u4 fed VDD at 348
points and VSS at 342. The analysis is static at TT with the workload's
activity, and takes each bump as an ideal supply, so the drop in the
package and in the chip's grid above the bumps is not counted. A bump map
that is sparser than this, or offset from it, was not analysed.

The 3% limit on static IR drop is shared out as 1.0% for the tile and 2.0%
for the top, because their drops add. The tile's analysis feeds it at its M6
supply pins, and the top's counts each tile as a macro that draws its own
power. The sum in the last row is an upper bound, since the worst spots of
the two levels need not coincide.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - run
   * - ``attn_tile``
     - 1.0%
     - 0.88% (6.2 mV)
     - 0.66% (4.6 mV)
     - tile-eco-u2 sign-off
   * - ``vantaa_attn``
     - 2.0%
     - 1.71% (12.0 mV), in ``u_key_memory_a``
     - 1.81% (12.7 mV), in ``u_key_memory_a``
     - top-eco-u4 sign-off
   * - sum
     - 3.0%
     - 2.59%
     - 2.47%
     -

The power below was measured at TT on the bench's sustained workload, with
activity from a run without cell delays, so glitch power is left out. The
specification counts 3 mW for each 256x64 SRAM and 2 mW for every other
SRAM. The sign-off run of top-eco-u4 counted each SRAM at its Liberty power
in the workload (2.82 mW) plus that figure, in the total and in the IR
analysis alike.

.. list-table::
   :header-rows: 1

   * - part
     - count
     - each
     - run
   * - ``attn_tile``
     - 8
     - 12.92 mW
     - tile-eco-u2 sign-off
   * - ``fakeram_256x64``
     - 2
     - 5.82 mW (2.82 mW and 3 mW)
     - top-eco-u4 sign-off
   * - ``fakeram7_256x32``
     - 4
     - 4.82 mW (2.82 mW and 2 mW)
     - top-eco-u4 sign-off
   * - ``fakeram7_128x64``
     - 1
     - 4.82 mW (2.82 mW and 2 mW)
     - top-eco-u4 sign-off
   * - the top's own cells
     - 
     - 8.0 mW
     - top-eco-u4 sign-off
   * - unit
     - 
     - 147.1 mW
     - top-eco-u4 sign-off

Power at SS and FF, dynamic IR drop and electromigration were not measured.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - supply
     - layers left free over it
   * - ``attn_tile``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, pins on M6
     - M7 to M9, which the top uses
   * - ``vantaa_attn``
     - M1 to M7, clock nets on M6 and M7, over the tiles on M7 north to
       south
     - M1 and M2 rails, M5 to M9 straps, pins on M9 and at the die edge
     - none

The top's abstract blocks M1 to M9 over the whole unit. No chip wire can
cross it, and wires between the NoC column and the vector engine must go
round its ends. Only the bump layer above M9 is free.

SRAM views and estimates
------------------------

The seven SRAMs are the kit's ``fakeram7_256x32``, ``fakeram_256x64`` and
``fakeram7_128x64``. The kit gives them a LEF and a typical Liberty view,
with no slow or fast view and no layout. The constraints derate the SRAMs'
arcs late by 1.45 at SS and early by 0.75 at FF, the kit cells' own ratios
between those corners and TT, and their setup times late by 1.45 as well.
Their hold times keep the typical values. Simulation uses the project's own models of
the three SRAMs, since the kit's models OR a write into the old word and its
128x64 model is an empty stub.

The following figures therefore rest on the typical-only SRAM view or the
SRAM power figures, and are estimates:

* every timing figure of a path that touches an SRAM, at the top and in
  flat timing,
* the top's power (147.1 mW) and its IR drop (1.71% and 1.81%),
* the top's Liberty views, which were written with the same SRAM view.

The top's GDS holds the three SRAM masters as empty cells. DRC and LVS took
them as black boxes with their LEF pins, so you must merge real SRAM layouts
and check them in the chip. The tile's figures do not depend on the SRAMs.

Hand-off files
--------------

``make handoff`` collects each level's files into ``build/handoff/LEVEL/``
with a manifest. The table gives where each file comes from. For this
build the target collected the files of runs tile-eco-u2 and top-eco-u4.
Each manifest names the level's database, its sign-off verdict (``PASS``
for the tile, ``OPEN`` for the top) and the commit at collection, bd7c322,
whose checkout differed from the commit only in ``runs/signoff.csv``. Every
file of the collection has the checksum that its manifest gives.

.. list-table::
   :header-rows: 1

   * - file
     - ``attn_tile`` (tile-eco-u2)
     - ``vantaa_attn`` (top-eco-u4)
   * - GDS
     - the tile's layout
     - the unit's layout with the tile's GDS merged and the SRAMs empty
   * - LEF
     - abstract, signal pins on M5, supply pins on M6, M1 to M6 blocked
     - abstract, signal pins on M4 to M7, supply pins as full-height M9
       straps with short stubs on M1, M2 and M5 to M8 at the die edge, M1
       to M9 blocked
   * - netlist
     - routed netlist
     - routed netlist, with the tile and the SRAMs as cells
   * - Liberty
     - slow, typical and fast views
     - slow, typical and fast views, written on the final tile's views
   * - SPEF
     - SS, TT and FF from the sign-off run's extraction
     - SS, TT and FF from the sign-off run's extraction
   * - SDC
     - ``func`` and ``shift``, each port 250 ps from the mean arrival, scan
       ports 2.5 ns in ``shift``, and each mode resolved
       (``attn_tile_func_resolved.sdc``)
     - ``func`` and ``shift``, with the budgets above and the clock
       crossings, and each mode resolved (``vantaa_attn_func_resolved.sdc``)
   * - slice script
     - the script that places the query ring, score path and accumulator
       ring registers, the sites it wrote and the slice report script
     - 
   * - pin order
     - spine edge and outer edge
     - all four edges

ASAP7 has one set of RC rules, so the three SPEF files of a level carry the
same parasitics. Both levels' SDC files read ``at_mean_arrival`` from the
sign-off command's own Tcl, which your timer does not have, so read each
mode's resolved file instead. ``scripts/resolve_sdc.tcl`` writes it on the
final netlist with the sign-off run's SS parasitics and Liberty. Every
budget in it names its clock and the reference pin that sign-off picked at
SS, no line sources another file, and times are in ps and loads in fF. A
second session that cannot reach the sign-off Tcl must time the design from
the resolved file alone as the original does, to within 0.1 ps in worst
slack, unconstrained endpoints and the slack at every endpoint and input
port (*Hand-off*, Resolved SDCs). Sign-off picks its reference register
again at each corner, and the resolved file keeps the one picked at SS, so
at FF its port paths differ from sign-off's by the difference between the
two registers' clock arrivals. That difference was not measured on this
build. In ``shift``, time the clock gates with an ICG view whose clock
arcs carry no ``when`` condition, because with the kit's view OpenSTA
passes no clock through a gate whose SE is held at 1 and leaves the
registers behind it untimed. The slice report of ``make own-checks`` on
the build found all 3,937 slice registers within 2 um of their scripted
sites, none of them off its site, in the tile of run tile-eco-u2 and in
each of ``u_tile_0`` to ``u_tile_7`` of run top-eco-u4.

Open misses
-----------

Each row of ``signoff/pending`` is a miss of the project's own checks, with
its best figure, or an item that the sign-off command judges wrongly, whose
reason starts with ``tool:``.

.. list-table::
   :header-rows: 1

   * - row
     - figure
     - reason
   * - ``vantaa_attn:goals:die_area_um2``
     - 86,200 um2 against at most 81,600 um2 (top-eco-u4)
     - The edge strips for the tiles' scan pins and a 94.6 um west end. The
       abutted outline meets the area but did not route in three attempts
       (*Abutted outline*).
   * - ``top_utilization``
     - 40.4% routed against 53% (top-eco-u4)
     - The spine of 37 rows is the lowest tried that routes, and no spine
       height reaches 53% at 7:1 with the hardened tile (*Design review*,
       rows R4-1 and R5-4). The abutted outline, with or without a spine
       zoned by traffic, did not route (*Abutted outline*).
   * - ``vantaa_attn:sdc:uncertainty/func``,
       ``vantaa_attn:sdc:uncertainty/shift``
     - ``apb_clk setup: 0.03 ns``, the tiles' clock pins' own setup
       uncertainty (top-eco-u4 sign-off)
     - tool: the sign-off command reads the pins' 30 ps as ``apb_clk``'s,
       though only ``core_clk`` reaches them. ``make uncertainty-check``
       stands in and passes in both modes on top-eco-u4.

Note also these points:

* The build's ``make signoff`` exited with an error after its own checks,
  because the top floorplan check of ``make own-checks`` failed on the
  utilization in *Open misses*. Every other own check passed, the clock
  uncertainty check among them.
* Both rails of the top peak at the supply pins of ``u_key_memory_a``
  (VDD 1.71%, VSS 1.81%), so the top keeps 0.19 points of its 2.0%.
* The tiles' Liberty views carry no on-chip variation. The top's
  constraints give the tiles' clock pins 10 ps more hold uncertainty to
  stand for it (*Tile boundary hold*). A pin's uncertainty replaces its
  clock's, so the same pins also carry the 30 ps setup uncertainty of
  ``core_clk``. Use both when you time the tiles by their views. The views
  also hide the late derate from the setup checks at the tiles' pins, and
  only flat timing judges it.
* DRC of top-eco-u4 ran on 188 of the unit's 936 windows. ASAP7 has no
  LVS deck, so LVS traced the metal to the cells' pins and extracted no
  device.
