Abutted outline
===============

This record covers the outline that meets the die area goals of RTL freeze
(at most 8,450 um2 for the tile and 81,600 um2 for the top). The signed-off
outline gives the top 86,200 um2, because its tile rows stand 0.81 um in from
the die's north and south edges, for the tiles' scan pins on their outer
edges, and its west end is 94.6 um wide. You build the new outline with
``make OUTLINE=abutted``, in ``build/abutted/``, beside the signed-off one.

Outline
-------

The tile keeps its core at 60% of the cell area after the scan swap
(4,751.2 um2) and becomes 181 rows high. The tile rows abut the die edges,
and the aspect ratio of 7:1 then leaves a west end of 60.48 um.

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off outline
     - abutted outline
   * - tile die (um)
     - 168.966 x 49.680
     - 171.720 x 48.870
   * - tile die area (um2)
     - 8,394
     - 8,392
   * - channel between tiles (um)
     - 2.106
     - 2.376
   * - edge strips (um)
     - 0.81
     - none
   * - west end (um)
     - 94.608
     - 60.480
   * - top die (um)
     - 776.790 x 110.970
     - 754.488 x 107.730
   * - top die area (um2)
     - 86,200
     - 81,281
   * - top utilization at the routed cell area of top-eco-4
     - 40.4%
     - 54.1%

The arithmetic follows the requirement that the die is seven times as wide
as it is high. With the 37-row spine (9.99 um) kept and a west end W um
wide, the tile height h satisfies 4 x 8,394 / h + 3 x 2.106 + W =
7 x (2 h + 9.99). For W = 60 um this gives h = 48.8 um, and 181 rows give
48.87 um. The tile pitch is rounded up to the 0.432 um grid (the least
common step of the 0.054 um site and the 0.048 um M5 tracks), so each
channel is 2.376 um, and the west end rounds up to 60.48 um. The outline
and these numbers were reviewed before any run (*Design review*, rows R6-1
to R6-11).

The west end holds the seven SRAMs in two tiers, with their pins facing
east. The query and key memories stand in the north tier, under the query
and KV ports that write them (58.16 um). The value memories and the
statistics memory stand in the south tier (39.44 um), beside the match and
output ports and the output unit, which leaves 21 um of rows east of it.
``flow/vantaa_attn/macro_place.tcl`` says why each SRAM stands where it
stands.

Scan pins
---------

Three places for the tile's 24 scan pins were tried. On the west short edge
by the outer corner (M4), the top would have needed a buffer for each scan
port in the channel, which has no rows, so the first trial stopped in the
placement hook (``No free site in the strip for the buffer of scan_in[32]``).
On the west short edge by the spine corner (M4), the buffers moved to the
spine's edge row, but the router's pin access found no access point for
``scan_in[0]`` of either tile orientation (``DRT-0073``), whatever stood
beside the pin: removing the M5 straps, the rails or every cell within 5 um
changed nothing, and neither did moving or swapping the tiles. The pins now
stand at the west end of the spine edge, on M5 like every other tile pin,
0.192 um apart from 0.5 to 5.1 um, and the query band moves east by as
much. Each scan port sits on the die edge in front of the channel west of
its tile, and its wire climbs the channel to its buffer in the spine's edge
row, a few microns from the tile pin.

Placement
---------

The west end has 2,700 um2 of rows, against the 3,390 um2 of cells that
stood in the signed-off outline's west end (run top-eco-4). With the spine's
first 40 um kept free and a target density of 0.62, global placement
diverged (``GPL-0324``, overflow 0.13 rising to 0.29, reverted to 0.197).
With the mouth open and a density of 0.70, it converged to 0.0998. The
macro halos also left row slivers 0.324 um wide in every channel, into which
tapcell put 2,172 cells. ``flow/vantaa_attn/rows.tcl`` now removes every row
narrower than 2 um after tapcell.

Tile
----

Run tile-a1 built the abutted tile with ``make OUTLINE=abutted
attn_tile-signoff`` from synthesis at the pinned thread counts (14 through
the final stage, 6 for the ECO rounds). Global routing ended with no
overflow and detailed routing with no marker. The two ECO rounds (tile-eco-a1
and tile-eco-a2) added 31 cells, and the whole sign-off run ends in
``SIGNOFF PASS attn_tile: 28 passed``, the die area goal and the record
check included.

.. list-table::
   :header-rows: 1

   * - figure (sign-off of tile-eco-a2)
     - signed-off outline (tile-eco-4)
     - abutted outline
   * - die area (um2)
     - 8,394
     - 8,392 (goal at most 8,450)
   * - setup at SS (ps)
     - +7.5
     - +11.0
   * - hold at FF (ps)
     - +6.0
     - +6.1
   * - IR drop
     - 0.88%
     - 0.45%
   * - utilization
     - 61.6%
     - 61.6%
   * - clock skew, clock slew (ps)
     - not compared
     - 30.9, 29.6
   * - power (mW)
     - not compared
     - 12.9
   * - DRC, LVS
     - clean, clean
     - clean, clean

The project's own checks pass on the abutted tile: the floorplan and scan
check (scan pins in the spine edge's first 6 um, every pin on its edge in
datapath order, 12 chains holding all 4,584 scan flops), the slice report
(3,937 of 3,937 registers on their sites) and the scan shift through all
12 chains.

.. list-table::
   :header-rows: 1

   * - stage (tile-a1, tile-eco-a1, tile-eco-a2)
     - wall time (s)
   * - synthesis, floorplan, placement, clock tree
     - 81, 72, 278, 102
   * - global and detailed route, final
     - 1,535, 142
   * - two ECO rounds with their extractions, reports and GDS
     - 2,946
   * - views at three corners
     - 62

Tile with the corner filled
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abutted tile now takes the finding of *Tile placement* (Placement
density): a query band of 45 um and a ``PLACE_DENSITY`` of 0.55, which leave
2 bins of the core under 10% after placement, against 23 in run tile-a1.
The map shows the final tile of run tile-eco-a6 in the same form as the
signed-off outline's (``scripts/studies/tile_density.py``). The score path
now fills the west half under the query ring, and the row state the south
middle.

.. image:: ../doc/pictures/tile_abutted_density.png
   :width: 100%

Two builds followed, each ``make OUTLINE=abutted attn_tile-signoff`` from
synthesis at the pinned thread counts. Run tile-a2 routed with no overflow
and no marker, and its ECO rounds (tile-eco-a3 and tile-eco-a4) met setup
and hold, but its sign-off failed the electrical check. Three scan inputs
(``scan_in[3]``, ``scan_in[4]`` and ``scan_in[7]``) met their first flops
with no port buffer. The flow buffers the ports before the stitch, while the
scan inputs have no load, and until then the tree stage's hold repair had
put a buffer on every scan input. With the logic spread, those chains start
far enough from the pins that their hold was met without one. The tile's
placement hook now buffers each scan input at its pin after the stitch
(``TILE_SCAN_PORT_BUFFERS``, set for the abutted outline only, since the
signed-off outline's hold repair buffered all twelve). Run tile-a3 is the
same build with those 12 buffers, from the flow files of commit 39616d0, and
its ECO rounds are tile-eco-a5 and tile-eco-a6.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - tile-eco-a2 (density 0.66)
     - tile-eco-a4 (corner filled)
     - tile-eco-a6 (and scan input buffers)
   * - verdict
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF FAIL``, electrical and record failed
     - ``SIGNOFF FAIL``, record failed, 27 passed
   * - setup at SS, hold at FF (ps)
     - +11.0, +6.1
     - +12.5, +6.4 (+5.5 at SS)
     - +11.7, +6.2
   * - cell area (um2), utilization
     - 4,854.3, 61.6%
     - 4,875.4, 61.9%
     - 4,874.7, 61.9%
   * - wire length (um)
     - 196,108
     - 200,009
     - 200,027
   * - IR drop
     - 0.45%
     - 0.49%
     - 0.45%
   * - clock skew, clock slew (ps)
     - 30.9, 29.6
     - 43.4, 32.2
     - 43.1, 35.5
   * - power (mW)
     - 12.88
     - 12.90
     - 12.91
   * - cells added by the two ECO rounds
     - 31
     - 20
     - 25
   * - DRC, LVS
     - clean, clean
     - clean, clean
     - clean, clean

The record check fails on the wire length alone. ``runs/signoff.csv`` holds
the figures of the signed-off outline's tile (193,890 um, tile-eco-r2), and
the check allows 2%. Spreading the cells at the lower density costs 2.0%
against tile-eco-a2 and 3.2% against the record, as *Tile placement*
foresaw. The record follows make's default outline, so it is renewed with
``--record`` only if the abutted outline becomes the default, and until then
the abutted tile's verdict is ``SIGNOFF FAIL`` on this one figure. Its timing,
power, IR drop and the die area goal are met. The project's own checks pass
on tile-eco-a6: the floorplan and scan check (12 chains holding all 4,584
scan flops), the slice report (3,937 of 3,937 registers on their sites)
and the scan shift, in which all 12 chains shift a pattern end to end.

In the spread tile the clock skew rose from 30.9 to 43.1 ps, which the
clocks check still passes. The route stage took 19 minutes against 26 for
tile-a1, with no overflow at global route in either.

The top runs below read tile-a1's views. The zoned top of the third attempt
was also placed once on the routed views of tile-a2 (run top-z3, in
``build/abutted`` with ``OUTLINE=zoned``). Its global placement diverged at
an overflow of 0.196 (``GPL-0324``, as in top-z1), and the placement hook
then stopped on a scan port whose buffer no longer reached a tile pin
(``FLW-0933``, ``scan_in[107]``, behind a repair buffer). It was not taken
further, since the abutted outline's top does not route on either tile.

Global route
------------

Three placed tops of the abutted outline were routed globally, and none
came near zero overflow. Runs top-a0 and top-a1 are trials on views of the
placed tile (``TILE_VIEWS=build/abutted/attn_tile/placed_views``, six
threads), run top-a2 is the make target on views of the routed tile (run
tile-a1). Each ran the flow's own global route (30 congestion iterations).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement overflow
     - top utilization after the tree
     - global route overflow (M2, M3, M4, M5, M6, M7)
   * - top-a0
     - scan pins on the tile's west edge, density 0.70, mouth open
     - 0.0998
     - not reached
     - stopped, ``DRT-0073`` at ``scan_in[0]``
   * - top-a1
     - scan pins on the spine edge, density 0.70
     - 0.0997
     - not measured
     - 3,276 (544, 981, 375, 121, 928, 327)
   * - top-a1, spine pair removed
     - study on top-a1: the spine's extra M6 pair taken out before routing
     - 0.0997
     - not measured
     - 2,148 (488, 511, 323, 43, 388, 395)
   * - top-a2
     - density 0.62, routed tile views
     - 0.0994
     - 52.7% (4,291 um2 of cells)
     - 6,722 (1,087, 3,272, 274, 618, 847, 624)

Setup after the tree stage was +2.0 ps (top-a1) and +2.3 ps (top-a2) by the
flow's estimate.

The congestion report of top-a1 puts most of the overflow over the tiles of
columns 0 and 1 (x = 100 to 250 um), in gcells whose capacity is zero. Those
are spine nets that the router pushed out of the spine, for example
``net4548`` from ``place4549`` at x = 155 um to ``u_spine/u_east_stage`` at
x = 272 um. Within the spine itself the overflowed gcells between x = 60
and 250 um are short by one to five tracks. The spine is short of
horizontal tracks because the top's own logic now stands in it.

.. list-table::
   :header-rows: 1

   * - unit (top-a1, placed)
     - west end (um2)
     - spine, x = 60 to 160 um
     - x = 160 to 260 um
     - x = 260 to 400 um
     - x over 400 um
   * - ``u_output/u_normalizer``
     - 85
     - 380
     - 558
     - 814
     - 187
   * - ``u_kv_feeder``
     - 739
     - 1
     - 0
     - 0
     - 0
   * - ``u_output`` (rest)
     - 494
     - 12
     - 48
     - 21
     - 3
   * - ``u_spine``
     - 34
     - 124
     - 59
     - 76
     - 179

The normalizer alone holds about 2,000 um2 of cells, and the west end has
2,700 um2 of rows beside the SRAMs, where the feeders, the output framer and
the APB block already stand. In the signed-off outline the west end held
3,390 um2 of cells on 6,700 um2 of rows, and the spine 1,080 um2 (17%). Now
the normalizer stretches along the spine from x = 60 to beyond 400 um
(``doc/pictures/top_abutted_placed.png``), and between 300 and 400 nets
cross every cut of the spine from x = 62 to 500 um (top-a2, placed), up to
209 of them the normalizer's own. The spine's 9.99 um carry about 500
horizontal tracks on M2, M4 and M6 after the grid and the layer
adjustments.

.. image:: ../doc/pictures/top_abutted_placed.png
   :width: 100%

Cause and what limits it
------------------------

The goals fix the top's area outside the tiles at about 14,100 um2. The
spine takes about half of it as a strip 9.99 um high, which the broadcast
and drain buses need (a 7.02 um spine overflowed 76,444 times, run top-7).
The other half is the west end, where the SRAMs and their channels take
more than half. The top's own cells (4,479 um2 routed, against the plan's
about 1,950 um2) need about 7,000 um2 of rows at a density that routes, so
at 53% about 2,000 um2 of wide datapath must stand in the spine, which has
no tracks to spare for it. The goal and the routability therefore pull
against each other in this floorplan. Neither the target density nor the
spine's extra M6 pair brought the overflow near zero. This is the second attempt at 53% (the first varied the spine
height, review rows R4-1 and R5-4).

Third attempt, a zoned spine
----------------------------

The third attempt keeps the abutted outline's die, tiles, SRAM tiers and
pins, and orders the top's placement by the spine's traffic. You build it
with ``make OUTLINE=zoned``, in ``build/zoned/``, on the abutted tile.

Demand by net group
~~~~~~~~~~~~~~~~~~~

Each net of the placed top-a2 was counted at every spine cut that its pins
straddle, with repair buffers traced back to the real endpoints. The
broadcast serves tile pins from x = 65 to 742 um. The RTL chains the drain
from column 3 to column 0, whose merge register feeds the normalizer, so
the drain joins the spine at column 0's drain pins (x = 170 to 231 um).

.. list-table::
   :header-rows: 1

   * - nets crossing the cut (top-a2, placed)
     - x = 62
     - 150
     - 250
     - 350
     - 450
     - 550
     - 650
     - 740
   * - broadcast
     - 69
     - 131
     - 127
     - 123
     - 119
     - 116
     - 51
     - 4
   * - drain
     - 3
     - 5
     - 103
     - 69
     - 65
     - 81
     - 66
     - 19
   * - normalizer, its own nets
     - 110
     - 211
     - 154
     - 156
     - 98
     - 0
     - 0
     - 0
   * - other
     - 170
     - 15
     - 18
     - 14
     - 7
     - 8
     - 2
     - 0
   * - total
     - 352
     - 362
     - 402
     - 362
     - 289
     - 205
     - 119
     - 23

Two ends were considered and not built. An east end beside the last tile
column would take the output unit, but the output unit keeps 299 nets to
the west end's units (117 to the APB block, 74 from the drain's merge at
column 0, 46 to the sequencer, 46 to the feeders and 16 to the spine
stages). Those would cross every cut on top of the broadcast and the drain,
at least 460 nets a cut against about 500 tracks. The east end would also
hold only about 1,540 um2 of rows for the output unit's 2,550 um2. A review
of the proposal came to the same result (*Design review*, rows R7-1 to
R7-9). The normalizer fenced to the spine's east part fails the same way,
since its drain input and its outputs all point west.

Zones
~~~~~

The west end and the spine's first 240 um (x < 300.48 um) hold the top's
logic at a density of 0.75. East of that, global placement is kept out of
the spine's middle rows, and only the four rows along each tile edge stay
open for the bus stages, the drain merges and their repeaters. Run top-z2
also leaves out the spine's extra M6 supply pair, which frees 12 M6
tracks. Both runs read the abutted tile's routed views at four threads, and
their synthesis is that of top-a2.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement overflow
     - setup after the tree (ps)
     - global route overflow (M2, M3, M4, M5, M6, M7)
   * - top-a2
     - abutted, density 0.62
     - 0.0994
     - -5.4
     - 6,722 (1,087, 3,272, 274, 618, 847, 624)
   * - top-z1
     - zoned, density 0.75, spine pair kept
     - 0.197 (diverged, reverted)
     - -45.9
     - 6,617 (1,220, 2,862, 424, 930, 810, 371)
   * - top-z2
     - zoned, spine pair left out
     - 0.0971
     - -49.0
     - 3,649 (458, 1,718, 243, 399, 531, 300)

The utilization after the tree is 54.0% in top-z2, counted over every
cell's footprint, and the floorplan check passes (west end 69% full, spine
32%). The flow's own repair after global routing stopped in both runs on 65
wire buffers that it could not place on detoured routes (``DPL-0036``, as in
top-a2), so the timing at global route was read with
``SKIP_INCREMENTAL_REPAIR=1``. It is dominated by detours (top-z2 -559.8 ps,
a broadcast net of 91.5 fF). The router's overflow also does not settle
over its iterations (top-z2 read 1,698, 1,039 and 3,829 at iterations 10,
20 and 30, and keeps the last).

.. list-table::
   :header-rows: 1

   * - nets crossing the cut (placed)
     - x = 62
     - 150
     - 200
     - 250
     - 350
     - 450
     - 550
   * - top-a2
     - 352
     - 362
     - 367
     - 402
     - 362
     - 289
     - 205
   * - top-z2
     - 363
     - 352
     - 440
     - 368
     - 278
     - 235
     - 208

.. image:: ../doc/pictures/top_zoned_placed.png
   :width: 100%

The zones move the overflow from x = 200 to 400 um to x = 61 to 243 um, at
most 32 horizontal tracks short per gcell column in top-z2. There the spine
carries the broadcast to columns 0 and 1 (about 130 nets), the
normalizer's own nets (130 to 227, since about 1,670 um2 of it still
stands in the spine) and the drain from column 0's merge to the
normalizer's input buffer (47 to 75 nets). Moving the input buffer east to
the merge would replace the 65 drain nets with its own 150 outputs, so this
order is already the best that a line allows. No placement of this RTL's
normalizer in a 9.99 um spine brings the peak under about 390 nets, about
30 tracks more than the spine has beside the cells' pin access.

Three attempts at 53%
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - attempt
     - runs
     - best result
   * - spine height, west end as signed off
     - top-7 to top-10 (review rows R4-1, R5-4)
     - 40.5% routed at 86,200 um2 (top-eco-6)
   * - abutted outline, all logic by density
     - top-a1, top-a2
     - 2,148 overflows (study on top-a1, spine pair left out)
   * - abutted outline, zoned spine
     - top-z1, top-z2
     - 3,649 overflows on the routed tile's views (top-z2)

The limit is the top's cell area. It is 4,479 um2 routed against the
plan's estimate of about 1,950 um2, and the normalizer alone takes about
2,080 um2. At 81,600 um2 the area outside the tiles is fixed, and the west
end's rows beside the SRAMs hold about 2,700 um2 however the tiers stand,
so about 1,700 um2 of the normalizer must stand in the spine, where the
broadcast and the drain already take most of the tracks. Only a smaller
output unit (an RTL change after freeze) or a taller spine (more area than
the goal) removes the shortfall. The signed-off outline therefore stays
make's default, and ``signoff/pending`` keeps both rows with these figures.
The static IR drop of the spine without its extra pair was not measured.
