Design review
=============

The plan of Vantaa-ATTN was reviewed before design work began, and again
later for three cases found by reading the plan against the requirements.
Each row gives the failing case, its severity, the fix or the reason for
none, and the bench run or flow run that covers it. Bench runs are named as
``signoff run`` names them (see *Vantaa-ATTN testbench*).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A value macro is read 32 cycles after its key macro, so with key and
       value beats of one group alternating, the first value beat of group
       g + 2 waits, blocks the in-order KV port, and a key takes 16.8 cycles.
     - high
     - The value stream runs exactly 32 beats behind the key stream, and the
       KV port carries the value beats of key k - 2 interleaved with the key
       beats of key k. Each macro is then written in exactly the 256 cycles
       between its reads.
     - ``test=workload`` (``FIGURE key_cycles``), ``test=gaps``
   * - DR-2
     - The installed fakeram model writes ``old | new`` and drives X after an
       idle cycle, so a reused key macro returns wrong keys from key 32 on.
       ``fakeram7_128x64`` ships an empty stub.
     - medium
     - The project's own model of each macro writes plainly and registers the
       read, and the RTL uses read data only in the cycle after a read.
     - ``test=workload`` (three or more groups a pass)
   * - DR-3
     - Sending all rows after the last pass needs 24,576 bits of storage that
       no memory provides.
     - medium
     - Each row leaves the output port as it drains, and ``out_ready`` low
       stalls the drain and the next pass.
     - ``test=backpressure``
   * - DR-4
     - Chains of 3 and 5 tokens send the same query beats as one chain of 8,
       so tiles attend with wrong queries and the reducer counts absent rows.
     - medium
     - A header beat gives the four chain lengths and a tag. Rows are placed
       by (c, t), idle tiles drain nothing, and the reducer clamps each count.
     - ``test=shapes``
   * - DR-5
     - From an all-ones start, clock gates close before the synchronous reset
       arrives, and ring entries of all ones are NaN that reach the first key.
     - high
     - The local reset is ORed into every gate's enable, each lane loads
       ``p x v`` alone on the row's first kept key, and the reset's minimum
       length covers the synchronizer, the tile's reset register and one edge.
     - ``test=specials``, gate simulation from all ones, the four-state run
   * - DR-6
     - A one-domain reset leaves two copies of ``score_scale`` that disagree,
       and an APB read of a core register during core reset hangs.
     - medium
     - Every register has one home, core registers are reached by a
       handshake, and an access that needs the core ends with ``apb_pslverr``
       while the core is in reset.
     - ``test=core_reset``, ``test=apb_reset``
   * - DR-7
     - From a random start in reset with ``kv_valid`` high, ``kv_ready`` can
       start at 1 and take a beat.
     - medium
     - The reset synchronizer outputs gate every ready and valid that the unit
       drives.
     - ``test=core_reset``, ``test=both_resets``
   * - DR-8
     - A 57 x 88 um west end holding the macros and about 1,500 um2 of logic
       is 93% full before any pin channel.
     - high
     - Most of the top's logic sits in the spine, and the west end holds the
       macros, their registers, the KV staging and APB at about 70%.
     - top floorplan and placement run, utilization report by region
   * - DR-9
     - Outlines sized before the scan swap reach 65% after it.
     - high
     - Every outline counts all flops at scan-flop area.
     - tile placement run, CI floorplan check
   * - DR-10
     - A 300 ps tree seemed to make ``kv_ready`` miss its 500 ps budget.
     - medium
     - No change. Port budgets count from the mean clock arrival at the top's
       own registers, and port registers stay within 5% of the period of it.
     - sign-off clocks and slack checks of the top
   * - DR-11
     - The fakeram Liberty is typical only, and a 10% derate understates each
       SRAM read at SS by 55 to 90 ps.
     - medium
     - The constraints derate the macros' arcs late by 1.45 and early by
       0.75 and their setup times late by 1.45, and figures through the
       macros are marked as estimates.
     - the constraints, slow and fast timing runs

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - With a BF16 rescale factor, a row whose dot products rise by 1/128 a
       key rounds every ``alpha`` to 1.0, and 4,096 keys report a sum of
       4,096 instead of about 1,005. Bit-exact tests pass because the model
       follows the same steps.
     - high
     - The row rescales against ``R = ceil(m)``, so ``alpha`` is an exact
       power of two and only ``p`` needs the table. The reported sum is
       converted to the true maximum in the normalizer.
     - model self-test (rising maximum), ``test=rising``
   * - R2-2
     - A core reset of 5 ns between two ``apb_clk`` edges is never seen by
       the APB side, so a pending access never ends.
     - high
     - The minimum ``core_rst_n`` length is 50 ns, five ``apb_clk`` periods,
       so the APB side always sees it and ends the access with
       ``apb_pslverr``.
     - ``test=core_reset``
   * - R2-3
     - With no tag on match beats and records kept for two requests, a late
       match beat of request 0 is reduced with the lengths of request 2.
     - high
     - One match beat per request in request order, each header's lengths
       and tag kept until its lengths beat leaves, and a third header held
       while two requests are unresolved.
     - ``test=late_match``

Open against the plan
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The top's logic is about twice the plan's 14,000 cells. On the 7 um
       spine the placed top meets setup (+35.4 ps), but global routing at
       the flow's 30 iterations overflows 76,444 times, 42,717 of them on
       M2.
     - high
     - The spine grows to 37 rows (9.99 um), within the channel limit, and
       the match and output ports move over the west end. The trial global
       route then has no overflow. The change was reviewed again (rows R5
       below).
     - runs top-7, top-s999, top-pins
   * - R3-2
     - The tile's abstract blocks its full height, so tiles cannot abut the
       die edges and still reach their outer scan pins.
     - low
     - Each tile row stands 0.81 um in from its edge, with one row for the
       scan port buffers.
     - *Top placement*

Review of the taller spine
--------------------------

A 10.8 um spine on a 782.46 x 111.78 um die was proposed after runs top-s9
and top-s11, and reviewed against the requirements and the plan alone. The
change was not adopted. Its findings set the conditions for the 37-row spine
that was adopted later (see *Review of the 37-row spine*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - With the hardened tile (8,394 um2 against the planned 6,000), no
       spine height reaches 53% at 7:1. 53% needs a 6.30 um spine and a
       68.9 um west end, narrower than the 72.16 um the SRAM tiers need.
     - high
     - The top's utilization is a listed miss (49.5% at the 7 um spine).
     - ``signoff/pending`` row ``top_utilization``
   * - R4-2
     - The overflow is mostly on M2, where cells reach their pins. A 7 um
       spine has 146 M4 and 110 M6 tracks, enough for the plan's 150 spine
       wires, so the wires alone do not set the height.
     - high
     - Counted on the placed 7 um top: 329 to 426 nets cross each cut between
       x = 80 and 420 um, against about 374 horizontal tracks, and 119 of
       those at x = 250 um are the normalizer's own nets. Overflow is
       reported by layer and region in *Top routing*.
     - run top-7, *Top routing*
   * - R4-3
     - At 7:1 the west end grows with the spine, so the runs mix spine height
       with west-end area. The output unit (16,800 cells) crowds the rows
       near the output pins.
     - medium
     - Not run as asked. With the taller spine, timing-driven placement put
       the output unit in the west end (43% of its rows), and the spine holds
       17%.
     - open
   * - R4-4
     - A 10.8 um spine is a gap of more than 10 um between the tile rows, if
       that gap counts as a channel.
     - medium
     - The spine is 37 rows (9.99 um), and the floorplan check now fails a
       gap of more than 10 um between the tile rows.
     - floorplan check
   * - R4-5
     - The overflow figures come from five congestion iterations against
       the flow's 30.
     - medium
     - Every spine height is now judged at 30 iterations: 7.02 um 76,444,
       9.18 um 417, 9.99 um 0 overflows.
     - *Top routing*
   * - R4-6
     - The 0.81 um edge strips (three rows) are themselves a change of the
       plan, and cost 2,517 um2 at 7:1.
     - medium
     - Stated as R3-2.
     - R3-2
   * - R4-7
     - The placed timing uses ideal clocks. A trunk fed from the west must
       cover the skew between neighbouring taps on the drain path.
     - medium
     - The trunk is fed from the middle, and the top is judged with
       propagated clocks after the tree (*Top routing*).
     - *Top routing*
   * - R4-8
     - Tile origins sit off the M5 track grid (0.048 um) and the site grid,
       and every tile pin is on M5.
     - low
     - The tile pitch and the west end are multiples of 0.432 um
       (``TILE_GRID``), with 2.106 um channels.
     - floorplan
   * - R4-9
     - Run top-3 was not at 7:1 (754.22 x 108.00 um).
     - low
     - Runs top-4 to top-7 are at 756.00 x 108.00 um.
     - run top-7

Review of the 37-row spine
--------------------------

Three changes were reviewed against the requirements and the plan alone: a
spine of 37 rows (9.99 um) on a 776.79 x 110.97 um die, the match and output
ports on the south edge over the west end instead of over the first tile
column, and a ``core_clk`` trunk fed from the middle of the tile columns
instead of from the west end. The changes were adopted with the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - The trunk's long nets (435 um from the root to the middle, 388 um
       back to the west end) break the 320 ps slew limit unless they are
       buffered.
     - high
     - The tree builder's clock net repair puts repeaters on the trunk
       nets (``wire*`` cells in every run). The slew is judged by sign-off.
     - sign-off ``electrical``
   * - R5-2
     - With the west end's tap on the middle cell's net, that net's west
       half carries 217 um more wire, so columns 0 and 1 lag columns 2 and 3.
     - high
     - A second cell at the middle drives the west end's branch. Before
       the fix, columns 2 and 3 were clocked at about 550 ps and columns 0
       and 1 at about 680 ps (mean register arrival at SS). After it, run
       top-8 measured 559 to 580 ps and 588 to 674 ps.
     - *Top routing*
   * - R5-3
     - The west tap has no tile sink, so its registers are not delayed to
       the tile's insertion delay, and the west end may lead column 0.
     - medium
     - Measured rather than assumed: in run top-8 the west end's registers
       came out at 599 to 665 ps mean, no earlier than the columns.
     - *Top routing*
   * - R5-4
     - Utilization falls to 37.3% against 53%, and no lower spine was shown
       to fail.
     - high
     - Spines of 8.64 and 9.18 um were routed at 30 iterations with the
       ports moved. 9.18 um overflowed 417 times, so 9.99 um is the lowest
       tried that routes. The utilization stays a listed miss.
     - *Top routing*, ``signoff/pending`` row ``top_utilization``
   * - R5-5
     - The flow's configuration and the specification still gave the 7 um
       spine, and nothing checked the gap between the tile rows.
     - medium
     - ``SPINE_LEAST_HEIGHT`` is 9.99, the specification's Top outline and
       Clock plan are updated, and the floorplan check fails a gap over
       10 um.
     - floorplan check
   * - R5-6
     - The adopted combination had not been routed.
     - medium
     - Routed in run top-10 (*Top routing*).
     - *Top routing*
   * - R5-7
     - A comment quoted 2,950 overflows for the port wires, while the run
       gives 5,146 for ``out_data`` and ``match_flags``.
     - low
     - The comment quotes the run.
     - ``flow/vantaa_attn/pins.tcl``
   * - R5-8
     - Ports spread over the whole west end stand over the south SRAM tier,
       whose obstructions crowd their wires into the channels.
     - low
     - The ports start 1 um east of the south SRAM tier.
     - floorplan check


Review of the abutted outline
-----------------------------

The outline that meets the die area goals was reviewed against the
requirements, the plan and its own numbers alone. The tile becomes 171.72 x
48.87 um (181 rows) with its scan pins on the west short edge on M4, the tile
rows abut the die's north and south edges, and the west end shrinks to
60.48 um with the query and key memories in the north tier and the value and
statistics memories in the south tier. The die is 754.488 x 107.73 um
(81,281 um2). Every figure of the proposal was recomputed and found right.
Runs named ``tile-a`` and ``top-a`` build this outline (``make
OUTLINE=abutted``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R6-1
     - The tile's cell area after the scan swap (4,751.2 um2) is 59.99% of
       the 7,920.15 um2 core, not 60.0%, and the final area differs.
     - low
     - No change. The floorplan check holds the placed tile within 5 points
       of 60%, and the die area goal, not the inset, binds the outline.
     - floorplan check of run tile-a1
   * - R6-2
     - The top's 54.1% rests on the routed cell area (4,479 um2). At 53%
       the top's cells must reach 4,327 um2, a margin of 3.4%.
     - medium
     - The top's utilization is measured on the placed and on the routed
       top, and recorded with the run.
     - top floorplan check of runs top-a1 and later
   * - R6-3
     - The west end's rows (about 2,700 um2 between and beside the tiers)
       have no area budget by unit, while they carry the SRAMs' nets, the
       port nets and the spine's mouth.
     - medium
     - The placed trial was judged at global route before detailed routing.
       The west end holds about 1,750 um2 of cells, and the normalizer's
       2,000 um2 stand in the spine, which then overflows. This is what
       keeps the outline from routing.
     - runs top-a1, top-a2 (*Abutted outline*)
   * - R6-4
     - The die is 7.0035:1, because the west end is rounded up to the
       0.432 um grid.
     - low
     - No change. The floorplan check holds the aspect ratio within 0.2 of
       7:1.
     - floorplan check
   * - R6-5
     - The north tier's origin (65.73 um) is off the M4 grid, and a macro
       snapped upward would leave the die.
     - low
     - ``place_within`` in the macro script already sets such a macro one
       track down from the die edge.
     - run top-a1 (floorplan)
   * - R6-6
     - Mirrored (MX), the north row's M4 scan pins land 0.006 um off the
       top's M4 tracks, because 107.73 um is no whole number of M4 pitches.
     - low
     - The M4 pins were drawn 0.072 um high so that a top track crosses
       each one in both rows. The router then found no access point for
       ``scan_in[0]`` (run top-a0), and the scan pins moved to the spine
       edge on M5, which the mirroring leaves on track.
     - runs top-a0, top-a1 (global route)
   * - R6-7
     - Each chain's scan wires run back to the west corner, up to 165 um,
       and load the chain's last flop, which may sit on a 1 GHz path.
     - low
     - No change in the stitch. The tile's repair and ECO rounds time the
       added load at sign-off.
     - sign-off of run tile-a1
   * - R6-8
     - The west edge has no SRAM behind it only between the tiers, so APB,
       clocks and resets must fit there on M4 and M6, or over the SRAMs on
       M6.
     - low
     - The pin script spreads them about the spine's height and checks the
       free tracks of M4 and M6 on the edge, and fails when too few are
       free.
     - run top-a1 (floorplan)
   * - R6-9
     - With no edge strips the tiles must lie inside the top's core, and
       cells in the channels or against the first column would crowd the
       M4 stubs to the scan pins.
     - low
     - The top's core equals its die. The macro halos block placement in
       the channels and 1 um beside every tile.
     - top floorplan check
   * - R6-10
     - The only way into the spine from the west end is its 9.99 um mouth,
       and the mix of nets through it changes.
     - medium
     - Judged at global route. The mouth itself routes, but the spine from
       x = 60 to 250 um lacks one to five tracks in many gcells, since the
       normalizer stands in it, and the router pushes spine nets over the
       tiles (3,276 and 6,722 overflows).
     - runs top-a1, top-a2 (*Abutted outline*)
   * - R6-11
     - The plan's text still gives the old arrangement (scan pins on the
       outer edge, match and output over the first column, a 56 x 91 um
       west end).
     - low
     - The specification's floorplan is updated when the abutted outline
       becomes make's default.
     - specification


Review of the two-ended proposal
--------------------------------

A third arrangement was reviewed against the requirements, the plan and its
own numbers alone. It kept the abutted die and tiles, put the six input
memories in a west end 41.44 um wide, and gave the output unit an east end
19.04 um wide with the statistics memory and the match and output ports.
The review found that it moves the normalizer's spill to the spine's east
part at the same density, and the measured net groups confirmed it, so the
third attempt zoned the spine instead (*Abutted outline*, runs top-z1 and
top-z2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R7-1
     - The east end has about 1,647 um2 of rows for the output unit's
       2,550 um2, so about 1,400 um2 spills over 233 um of spine, about
       6.0 um2 a micron, as in the failed layouts (6.1).
     - high
     - The two-ended outline was not built. The zoned spine keeps the
       output unit at the west end.
     - net group counts of top-a2 (*Abutted outline*)
   * - R7-2
     - The top's utilization at the abutted die is 54.1% on the routed cell
       area, and the cells must stay under 4,327 um2 for 53%.
     - low
     - No change. The floorplan check holds the top within 5 points of 53%.
     - floorplan check of run top-z2 (54.0%)
   * - R7-3
     - The west end's 1,151 um2 of rows would be 133% full with the feeders,
       the APB block and the sequencer.
     - medium
     - Not built. In the zoned spine the west end and the spine's first
       240 um hold the logic at 0.75.
     - run top-z2 (west end 69% full)
   * - R7-4
     - 7 x 107.73 um is 754.11 um, so the die is 7.0035:1, and at the exact
       width the east end could not hold the statistics memory and its
       channel.
     - low
     - No change for the west-end outlines (row R6-4). The floorplan check
       holds the aspect within 0.2.
     - floorplan check
   * - R7-5
     - The statistics memory's pin channel and value memory b's would face
       a tile's edge across 2.3 um and 2 um.
     - medium
     - Not built.
     - none
   * - R7-6
     - Port registers at both ends of a 700 um trunk risk the 50 ps band of
       port skew between corners.
     - medium
     - Not built. All ports stay at the west end.
     - none
   * - R7-7
     - Splitting the top sends the header's chain lengths, the APB
       statistics reads and the stall along the whole spine, 70 to 100 nets
       more at every cut.
     - high
     - Measured as 299 nets between the output unit and the west end's
       units, which rules the two ends out.
     - net group counts of top-a2 (*Abutted outline*)
   * - R7-8
     - The plan still puts the tile's scan pins on its outer edge, while the
       abutted tile has them at the west end of its spine edge.
     - low
     - As row R6-11, the specification's floorplan changes when an abutted
       outline becomes make's default.
     - specification
   * - R7-9
     - The output unit's power would sit at the die's east edge, fed from
       one side.
     - low
     - Not built.
     - none
