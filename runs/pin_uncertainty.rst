Tile pin uncertainty build
==========================

This record covers the build of commit 9bce0c9, whose top constraints give
the tiles' clock pins ``core_clk``'s 30 ps setup uncertainty as well as their
18 ps hold uncertainty. It began as one ``make -j3 signoff
SIGNOFF_ARGS=--record NUM_CORES=8`` run on a fresh clone, with an empty
``build/`` and an empty ``HOME``. The runs are named tile-u1, tile-eco-u1
and tile-eco-u2 for the tile, and top-u1 and top-eco-u1 to top-eco-u4 for
the top.

The make was stopped during the top's second ECO round. The build was taken
up in the same build folder. ``scripts/run_stage.sh`` ran the top's ECO
stage again with the same inputs (hash 0bb4ad809dd3), the same 14 threads
and ``ECO_FIRST_SOURCE=eco``, so that its rounds two to four started from
the saved first round, and it stamped the stage. The checkout was then
brought to commit bd7c322, which changes no input of a layout stage, and
the same make command found every layout stage up to date and ran the
top's views, sign-off at both levels and the own checks. ``make
own-checks-cases`` and ``make handoff`` followed on the same folder. The
lock check needs the specification's lock beside the checkout, which the
first part's tile sign-off did not find (``N/A lock``, 26 passed) and the
second part's did.

What changed since the SRAM setup derate build
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - SRAM setup derate build (commit 7a2e4b0)
     - this build (commit 9bce0c9)
   * - setup uncertainty at the tiles' clock pins
     - none, since a pin's uncertainty replaces its clock's, and the pins
       had ``-hold 18`` alone
     - 30 ps, the same as ``core_clk``
   * - hold uncertainty at the tiles' clock pins
     - 18 ps
     - 18 ps

The change reaches every top stage from synthesis on, in both modes. The
tile's inputs did not change.

Stages
------

The machine of this build is a 15-core Xeon at 2.0 GHz, on which each stage
took between 1.6 and 2.7 times its time in the SRAM setup derate build. The
tile's ECO rounds and the top's route ran side by side here, as make
schedules them, and took 2.5 and 2.7 times as long.

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - wall time (s)
   * - tile synthesis, floorplan, placement, clock tree
     - 14
     - 147, 118, 459, 181
   * - tile route, final (tile-u1)
     - 14
     - 2,558, 213
   * - tile ECO rounds with their extractions (tile-eco-u1, tile-eco-u2)
     - 6
     - 6,125
   * - top synthesis, floorplan, placement, clock tree
     - 8
     - 124, 171, 462, 238
   * - top route, final (top-u1)
     - 8
     - 6,358, 339
   * - top ECO round one with its extraction (top-eco-u1)
     - 14
     - about 4,600
   * - top ECO rounds two to four with their extractions (top-eco-u2 to
       top-eco-u4)
     - 14
     - 5,920
   * - top views
     - 8
     - 113
   * - tile and top sign-off, side by side
     - 8 each
     - 1,000 and 3,600

A first attempt, on commit 871e3b1, gave the pins both values in one
``set_clock_uncertainty`` command. OpenSTA takes one value a command and
stopped the top's synthesis on it (STA-0567). The second attempt took up
the tile's finished stages by their content hashes and ran the tile's ECO
rounds again from their start.

Tile
----

No input of the tile changed. Its sign-off reads the figures of tile-eco-s2
to the last digit, setup +7.5 ps at SS, hold +6.0 ps at FF, cell area
4,860.6 um2, wire length 193,888 um, power 12.92 mW and IR drop 0.88%, and
ends in ``SIGNOFF PASS attn_tile: 26 passed`` (the ``record`` check is not
applicable in a run that writes the record). The figures that it wrote to
``runs/signoff.csv`` equal the ones there.

Top
---

The routed top (top-u1) is not the same layout as top-s1. The first ECO
round read it on sign-off's parasitics with the flow constraints, in which
``scan_en`` is free.

.. list-table::
   :header-rows: 1

   * - figure, ECO round's estimate
     - top-s1
     - top-u1
   * - setup at SS (ps)
     - -35.3
     - -8.1
   * - hold at FF (ps)
     - -17.0
     - -5.2
   * - slew misses
     - 6
     - 10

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
   * - top-eco-u1 (from top-u1)
     - -8.1, +10.4
     - -5.2, +5.4
     - 10
     - 105, 29
     - 0
   * - top-eco-u2
     - +5.1, +12.1
     - -2.3, +5.1
     - 0
     - 22, 4
     - 0
   * - top-eco-u3
     - +12.4, unchanged
     - +5.1, unchanged
     - 0
     - none
     - 
   * - top-eco-u4
     - +12.4, unchanged
     - +5.1, unchanged
     - 0
     - none
     - 

The figures after repair are each round's estimate before routing. The
third and fourth rounds found every target met and passed the database on
unchanged, so the top closed in two rounds, as in the SRAM setup derate
build.

Top sign-off
------------

The top's sign-off ran on top-eco-u4 with ``--record``. It ended in
``SIGNOFF OPEN vantaa_attn (not signed off): 27 passed; open: sdc, goals``.
The ``goals`` item is the die area, and the ``sdc`` items are the two
``tool:`` rows of *Sign-off's uncertainty items* below. The tile's sign-off
ended in ``SIGNOFF PASS attn_tile: 27 passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - top-eco-s4 (SRAM setup derate build)
     - top-eco-u4 (this build)
   * - setup at SS
     - +4.6 ps, ``kv_data[55]``
     - +20.1 ps, ``kv_data[50]``
   * - hold at FF
     - +4.2 ps
     - +5.1 ps, into ``u_query_memory_b``
   * - recovery at SS
     - +977 ps
     - +983 ps
   * - ``core_clk`` mean arrival, SS, TT, FF
     - 565.3, 442.0, 371.8 ps
     - 569.3, 445.3, 375.2 ps
   * - port registers off the mean, at most, SS
     - 40.2 ps
     - 43.4 ps
   * - power at TT
     - 147.2 mW
     - 147.1 mW
   * - IR drop, VDD and VSS
     - 1.71%, 1.81%
     - 1.71%, 1.81%
   * - cell area of the top's own cells
     - 4,496.4 um2
     - 4,479.0 um2
   * - wire length
     - 310,765 um
     - 307,661 um
   * - DRC
     - clean in 188 of 936 windows
     - clean in 188 of 936 windows

``runs/signoff.csv`` holds the figures that both runs wrote. The tile's
equal those of tile-eco-s2. A second sign-off run of each level without
``--record``, each in a folder of its own and beside CI, passed the
``record`` check and ended in ``SIGNOFF PASS attn_tile: 28 passed`` and
``SIGNOFF OPEN vantaa_attn (not signed off): 28 passed; open: sdc,
goals``. The top's run took 82 minutes on five threads, DRC being 4,911 s
of it.

Setup at the tiles' input pins
------------------------------

``scripts/studies/tile_pin_setup.tcl`` timed top-u1 in ``func`` at SS, on
the SS parasitics that sign-off extracted from it for the first ECO round,
with the tile's views of tile-eco-u2. It reports the worst setup path to each tile input pin, first
with the constraints as they are and then with the pins' setup uncertainty
at 0, which is how the constraints before commit 9bce0c9 timed them.

.. list-table::
   :header-rows: 1

   * - setup uncertainty at the tiles' clock pins
     - worst setup at a tile input pin
     - pins under 30 ps
     - worst setup of every path
   * - 30 ps
     - +234.1 ps, ``u_tile_3/key_tag[0]`` from the west spine stage
     - 0 of 984
     - -0.9 ps
   * - 0 ps
     - +264.1 ps, the same path
     - 0 of 984
     - -0.9 ps

The paths into the tiles start at spine registers about 70 um from the
pins, inside a 250 ps budget, and the uncertainty moves none of them near
the top's worst path. The study ran on the routed top before its ECO rounds
and not on a signed-off top. It was not run on top-eco-s4, whose database
was not kept.

Sign-off's uncertainty items
----------------------------

``signoff run --early`` on the top's synthesized netlist of this commit, in
CI, failed two items of its ``sdc`` check, ``uncertainty/func`` and
``uncertainty/shift``, each with ``apb_clk setup: 0.03 ns (above 0 and at
least 0.3)``. The only 30 ps setup uncertainty in the constraints other than
``core_clk``'s own is the tiles' clock pins', and a study session on top-u1
found that only ``core_clk`` reaches ``u_tile_0/core_clk`` to
``u_tile_7/core_clk`` in either mode. The same items passed the constraints
of commit 7a2e4b0, whose pins had hold uncertainty alone and so no setup
uncertainty at all. ``signoff/pending`` holds both items as ``tool:`` rows,
and ``make uncertainty-check`` stands in. It passed on the synthesized
netlist in both modes (1,776 checks in ``func``, 96 in ``shift``) and failed
on its deliberate fault, the pins with hold uncertainty alone, with a setup
uncertainty of 0 at 889 checks.

Clock uncertainty stand-in
--------------------------

The first stand-in judged only the ``set_clock_uncertainty`` lines that
name pins and the paths to the tiles' inputs, so the clocks' own
uncertainty went unjudged behind the two ``tool:`` rows. It also read the
flow's Liberty, whose clock gate passes no clock with ``scan_en`` at 1, so
in ``shift`` it timed only the six tile inputs that no clock gate feeds.
The reworked check reads every ``set_clock_uncertainty`` back from
``write_sdc``, judges each clock's own values and each pin's values against
the clocks that reach the pin, reads the sign-off run's copies of the
sequential Liberty, and fails a tile input that ends no setup or no hold
check. It lets a tile's scan input go untimed only where the tile's view
has no check arc at it, as in the early views that CI takes, which are
written before the tile's scan stitch. These runs were made on the top's synthesized netlist of this build
with the tile's routed views, in a session of this commit's scripts.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``func`` and ``shift`` SDCs as committed, Liberty copies of an early
       sign-off run
     - pass in each mode, 984 tile inputs timed (1,968 checks), 32
       constant inputs, 16 unconnected supply pins
   * - both SDCs with ``core_clk`` setup 10 ps, ``apb_clk`` setup 30 ps and
       hold 2 ps on both clocks
     - fail in each mode on all four clock values
   * - ``tests/cases/uncertainty/eased_clock.sdc`` (``core_clk`` setup 10 ps)
     - fail, ``clock core_clk setup uncertainty 0.010 ns, below 0.030 ns``
   * - ``tests/cases/uncertainty/hold_alone.sdc``
     - fail, the eight pins without setup uncertainty and 984 setup
       checks at 0 ps
   * - ``shift`` SDC with the flow's Liberty in place of the copies
     - fail, 1,680 missing setup and hold checks at tile inputs behind the
       clock gates

The ``signoff`` command was tried again on the same netlist with ``--early``
after the rework. It still failed ``uncertainty/func`` and
``uncertainty/shift`` with ``apb_clk setup: 0.03 ns (above 0 and at least
0.3)``, so the ``tool:`` rows stay.

Own checks and hand-off
-----------------------

``make own-checks`` on tile-eco-u2 and top-eco-u4 failed on the top's
utilization alone (40.4% against 53%, a pending row). The other checks
passed, with these figures.

.. list-table::
   :header-rows: 1

   * - check
     - top-eco-s4
     - top-eco-u4
   * - flat timing, setup and hold at SS, hold at FF
     - +7.5, +24.3, +4.2 ps
     - +7.5, +24.2, +5.1 ps
   * - flat timing, SRAM setup at SS
     - +274.4 ps
     - +163.3 ps, at ``u_key_memory_a``'s ``ce_in``
   * - ``core_clk`` mean at the tiles' registers, flat, SS and FF
     - 796.9, 521.8 ps
     - 779.8, 507.2 ps
   * - scan shift
     - 109 chains clean
     - 109 chains clean
   * - SLVT share of the top
     - 25.9%
     - 26.0%
   * - slice registers off their sites
     - none
     - none
   * - clock uncertainty check, both modes
     - not run
     - pass, 984 tile inputs timed
   * - top utilization
     - 40.5%
     - 40.4%

``make own-checks-cases`` caught all 12 deliberate faults, the two of the
clock uncertainty check among them. ``make handoff`` collected both levels
at commit bd7c322, with ``runs/signoff.csv`` changed by this build's
record, and every file has the checksum of its manifest. The collected top
SDCs give the tiles' clock pins both lines, and the resolved files spell
them out for each pin. The resolved SDCs time the final netlists as the
originals do in both modes.

Open items
----------

* The die area goal and the top's utilization stay listed misses, as in the
  SRAM setup derate build.
* The two ``tool:`` rows of the ``sdc`` check stay, with ``make
  uncertainty-check`` standing in.
