Release build
=============

This record covers the build of release 1.0. It is one ``make -j3 signoff
SIGNOFF_ARGS=--record NUM_CORES=8`` run on a fresh clone of commit b9be1b8,
with an empty ``build/`` and an empty ``HOME``, in which no step ran by
hand. It built the signed-off outline (``OUTLINE=strips``) at the thread
counts that the Makefile pins (*Outlines and thread counts* in
``flow/README.rst``), and ``runs/signoff.csv`` holds its figures.

What changed since the last signed-off build
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - before (runs tile-eco-4, top-eco-6)
     - in this build
   * - the top's ECO rounds
     - two by make, two more started by hand
     - four by make (``eco`` to ``eco4``), a round whose source meets every
       target passing it on unchanged
   * - thread counts
     - stages at 12, 7, 8 and 14 threads
     - pinned by the Makefile for every stage
   * - grid at the SRAM halo
     - halo of one row, M2 to M5 stacks on the rail below the query SRAMs
       dropped by pdngen (``PDN-0195``)
     - halo of 0.17 um, every stack kept
   * - supply stubs under the tiles' scan pins
     - removed after routing where the router's markers named them
     - removed by the pins hook before routing, ten stubs, and no step
       edits the grid after routing
   * - hold uncertainty at the tiles' clock pins
     - added before the third ECO round
     - in the constraints from synthesis on

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - wall time (s)
   * - tile synthesis, floorplan, placement, clock tree
     - 14
     - 118, 112, 362, 127
   * - tile route, final
     - 14
     - 1,866, 176
   * - tile ECO rounds with their extractions (tile-eco-r1, tile-eco-r2)
     - 6
     - 3,425
   * - top synthesis, floorplan, placement, clock tree
     - 8
     - 102, 129, 333, 186
   * - top route, final
     - 8
     - 3,303, 265
   * - top ECO rounds with their extractions (top-eco-r1 to top-eco-r4)
     - 14
     - 8,017
   * - views, sign-off of both levels, own checks
     - 8
     - about 3,000

The tile's stages ran beside the top's and the sign-off runs beside the
ECO rounds, under ``make -j3``. The whole run took about five hours.

Tile
----

The rebuilt tile is the signed-off tile of run tile-eco-4 to the last
figure. Its sign-off reads the same setup (+7.5 ps at SS), hold (+6.0 ps at
FF), cell area (4,860.6 um2), wire length (193,888 um) and IR drop (0.88%),
and ends in ``SIGNOFF PASS attn_tile: 27 passed``. The ``record`` check is
not applicable in a run that writes the record, so the count is one lower
than in run tile-eco-4.

Top ECO rounds
--------------

Each round reads the parasitics that sign-off extracted from the round
before. The figures are the round script's, on those parasitics.

.. list-table::
   :header-rows: 1

   * - round
     - setup at SS before, after (ps)
     - hold at FF before, after (ps)
     - slew misses before
     - cells added, resized
     - router markers
   * - top-eco-r1 (from top-r1)
     - -46.1, +8.1
     - -11.4, +5.2
     - 19
     - 103, 25
     - 0
   * - top-eco-r2
     - +5.7, +11.4
     - -6.6, +5.2
     - 2
     - 17, 4
     - 0
   * - top-eco-r3
     - +10.2, +10.2
     - +4.9, +5.7
     - 1
     - 4, 1
     - 0
   * - top-eco-r4
     - +10.5, passed on unchanged
     - +5.0, passed on unchanged
     - 0
     - none
     - 0

The routed top started 41 ps further from closure than run top-21 (-46.1
ps against -5.1 ps before the first round). Its inputs differ from top-21's
in the grid and in the tiles' extra hold uncertainty from synthesis on. The
cause of the difference was not traced. Three rounds closed it, and the
fourth found nothing to repair.

Top sign-off
------------

The whole sign-off run of top-eco-r4 ends in ``SIGNOFF OPEN vantaa_attn: 28
passed; open: goals``. Only the die area goal is open, as in run top-eco-6.

.. list-table::
   :header-rows: 1

   * - figure
     - top-eco-6
     - top-eco-r4 (release)
   * - setup at SS (ps)
     - +19.4
     - +2.7
   * - hold at FF (ps)
     - +4.5
     - +5.0
   * - clock skew, port skew (ps)
     - not compared
     - 137.1, 42.1 (limit 50)
   * - cell area (um2)
     - 4,478.6
     - 4,488.7
   * - wire length (um)
     - 310,543
     - 308,526
   * - power (mW)
     - 147.1
     - 147.1
   * - exceptions, excepted endpoints
     - 16, 5,718
     - 16, 5,718
   * - DRC, LVS
     - clean, clean
     - clean, clean

Power grid
----------

The grid now keeps every via stack on the rail below the query SRAMs, and
no step edits the grid after routing. The pins hook removed ten supply
stubs in the edge strips, five in each, under the tile scan pins
``scan_in[11]``, ``scan_in[6]``, ``scan_out[9]``, ``scan_in[0]`` and
``scan_out[3]`` of the middle columns. The detailed router and every ECO
round ended with no marker, so nothing was trimmed.

.. list-table::
   :header-rows: 1

   * - rail
     - top-eco-6 (halo of one row, trimmed after routing)
     - top-eco-r4 (halo of 0.17 um, no trim)
   * - VSS
     - 1.989%, 13.9 mV at (2.133, 68.58), the rail below the query SRAMs
     - 1.809%, 12.7 mV at ``u_key_memory_a`` (4.18, 20.78)
   * - VDD
     - 1.713%, 12.0 mV at ``u_key_memory_a`` (4.18, 21.17)
     - 1.714%, 12.0 mV at ``u_key_memory_a`` (4.18, 21.17)

Both rails now peak at the same SRAM's supply pins, and the top keeps
0.19 points of its 2.0% share.

Own checks
----------

``make own-checks`` ran at the end of the same ``make signoff`` and ended
in ``own-checks: 2 failed``, so the run's make exited with an error after
both sign-off runs had finished.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state run
     - pass, no control output unknown in 286 cycles after the reset
   * - scan shift
     - pass, all 12 chains of the tile and all 109 of the top shift end to
       end
   * - tile floorplan and scan check
     - pass, utilization 61.6%, SLVT 28.0%
   * - slice report
     - pass, every register within 2 um of its site in the tile and in
       each of ``u_tile_0`` to ``u_tile_7``
   * - pin order
     - tile pass, top FAIL on five scan ports (see below)
   * - top floorplan check
     - FAIL on the top's utilization (40.5% against 53%, listed in
       ``signoff/pending``), pass on every other item (SLVT 26.0%)
   * - flat timing
     - pass in every mode at both corners, between registers and macros: setup +7.5 ps at SS, hold +5.0 ps (func) and +5.1 ps (shift) at FF
   * - clock report
     - pass for the tile, the top and flat at both corners

The pin order check compared the routed top with ``doc/pin_order/``
written from top-eco-6. The pins hook now removes ten supply stubs in the
edge strips, and five tile scan ports moved onto the M5 track of their
tile pins (``scan_in[55]``, ``scan_out[58]``, ``scan_in[48]``,
``scan_in[61]`` and ``scan_out[64]``, each by 0.048 or 0.096 um). The check
was right to fail. The top's pin order was written again from top-eco-r4
with ``make pin-order`` for the release commit, and the check then passed
on the same build (618 pins agree). The utilization miss stands as listed.

``make own-checks-cases`` ran on the same build after the top's last round
and caught every deliberate fault (``own-checks-cases: 0 faults missed``).
The flat timing check failed on its 500 ps clock in 2 of its 4 corner and
mode runs, now on a top that passes, which closes the gap that the README
listed before.
