SRAM setup derate build
=======================

This record covers the build that holds the SRAMs' setup times to SS. It is
one ``make -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=8`` run on a fresh
clone of commit 7a2e4b0, with an empty ``build/`` and an empty ``HOME``, in
which no step ran by hand. The own checks were then run again on the same
build with the flat timing script of commit 3bd37aa. The runs are named
tile-s1, tile-eco-s1 and tile-eco-s2 for the tile, and top-s1 and
top-eco-s1 to top-eco-s4 for the top.

What changed since the release build
------------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - release build (tile-eco-r2, top-eco-r4)
     - this build
   * - SRAM setup times at SS
     - the kit's typical 50 ps, since ``-cell_delay`` derates the SRAMs'
       arcs and not their checks
     - 72.5 ps, from ``set_timing_derate -late -cell_check 1.45`` in both
       of the top's mode SDCs, in every stage from synthesis on
   * - SRAM hold times
     - typical
     - typical, since an early check derate would shrink them
   * - flat timing in ``shift``
     - the kit's ICG view, through which no clock passes with ``scan_en``
       at 1, and no count of untimed endpoints
     - sign-off's copies of the sequential Liberty, and a failure on any
       endpoint that no clock reaches
   * - flat timing at the SRAM inputs
     - not judged apart
     - every SRAM setup time at SS must be 1.45 times its typical value

The kit cells' 5% on-chip variation stays a derate of cell and net delays.
Their setup and hold times come from the SS and FF Liberty itself.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - wall time (s)
   * - tile synthesis, floorplan, placement, clock tree
     - 14
     - 92, 64, 277, 98
   * - tile route, final (tile-s1)
     - 14
     - 1,241, 118
   * - tile ECO rounds with their extractions (tile-eco-s1, tile-eco-s2)
     - 6
     - 2,411
   * - top synthesis, floorplan, placement, clock tree
     - 8
     - 64, 89, 239, 118
   * - top route, final (top-s1)
     - 8
     - 2,341, 159
   * - top ECO rounds with their extractions (top-eco-s1 to top-eco-s4)
     - 14
     - 3,583
   * - top views, top sign-off, own checks
     - 8
     - about 2,600

The whole run took 3 h 23 min, against about five hours for the release
build at the same thread counts. The two builds ran on different machines
of the same size, and the tile's figures show that only the times differ.

Tile
----

No input of the tile changed. Its sign-off reads the release tile's figures
to the last digit, setup +7.5 ps at SS, hold +6.0 ps at FF (the worst of
both modes and corners), cell area 4,860.6 um2, wire length 193,888 um and
IR drop 0.88%, and ends in ``SIGNOFF PASS attn_tile: 26 passed`` (the
``record`` check is not applicable in a run that writes the record).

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
   * - top-eco-s1 (from top-s1)
     - -35.3, +10.8
     - -17.0, +5.0
     - 6
     - 113, 32
     - 0
   * - top-eco-s2
     - 0.0, +13.3
     - -15.0, +5.4
     - 4
     - 13, 16
     - 0
   * - top-eco-s3
     - +10.0, passed on unchanged
     - +4.2, passed on unchanged
     - 0
     - none
     - 0
   * - top-eco-s4
     - +10.0, passed on unchanged
     - +4.2, passed on unchanged
     - 0
     - none
     - 0

Two rounds closed the top, against three in the release build. The third
and fourth rounds found nothing to repair and stay in make, so that a build
that needs them still gets them.

Top sign-off
------------

The whole sign-off run of top-eco-s4 inside ``make signoff`` ends in
``SIGNOFF OPEN vantaa_attn: 27 passed; open: goals``, and the tile's in
``SIGNOFF PASS attn_tile: 26 passed``, since the ``record`` check is not
applicable in a run that writes the record. Both levels were then signed
off again on the same build without ``--record``, each into a folder of its
own, and ended in ``SIGNOFF PASS attn_tile: 27 passed`` and ``SIGNOFF OPEN
vantaa_attn: 28 passed; open: goals``. Only the die area goal is open, as
in the release.

.. list-table::
   :header-rows: 1

   * - figure
     - top-eco-r4 (release)
     - top-eco-s4
   * - setup at SS (ps)
     - +2.7
     - +4.6
   * - hold at FF (ps)
     - +5.0
     - +4.2
   * - clock skew, port skew (ps)
     - 137.1, 42.1 (limit 50)
     - 107.6, 40.2 (limit 50)
   * - cell area (um2)
     - 4,488.7
     - 4,496.4
   * - wire length (um)
     - 308,526
     - 310,765
   * - power (mW)
     - 147.1
     - 147.2
   * - IR drop
     - 1.81%
     - 1.81%
   * - exceptions, excepted endpoints
     - 16, 5,718
     - 16, 5,718
   * - DRC, LVS
     - clean, clean
     - clean, clean

SRAM inputs
-----------

Sign-off times 389 setup checks at the seven SRAMs' inputs in each mode.
With the setup times at 72.5 ps, every one meets at SS with room to spare.
The worst hold at an SRAM input is also the top's worst hold.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup slack at an SRAM input (ps)
     - worst hold slack at an SRAM input (ps)
   * - ``func`` SS
     - +274.4 at ``u_query_feeder/u_query_memory_b/u_macro/addr_in[7]``
     - +69.5 at ``u_kv_feeder/u_key_memory_b/u_macro/addr_in[6]``
   * - ``func`` FF
     - +544.9 at ``u_kv_feeder/u_key_memory_b/u_macro/wd_in[0]``
     - +4.2 at ``u_kv_feeder/u_key_memory_b/u_macro/addr_in[6]``
   * - ``shift`` SS
     - +9,274.4 at ``u_query_feeder/u_query_memory_b/u_macro/addr_in[7]``
     - +69.5 at ``u_kv_feeder/u_key_memory_b/u_macro/addr_in[6]``
   * - ``shift`` FF
     - +9,544.9 at ``u_kv_feeder/u_key_memory_b/u_macro/wd_in[0]``
     - +4.2 at ``u_kv_feeder/u_key_memory_b/u_macro/addr_in[6]``

The figures are read from the sign-off run's slack listing
(``timing/MODE/CORNER/sta.tsv``). With the typical 50 ps the SS setup slack
at each SRAM input is 22.5 ps larger. The SRAM paths are not among the
top's worst, so the derate costs no repair.

Flat timing
-----------

``make own-checks`` ran on the build twice. The run inside ``make signoff``
used the flat timing script of commit 7a2e4b0, with the kit's Liberty. The
second run used the script of commit 3bd37aa, with the sign-off run's copies
of the sequential Liberty, the untimed-endpoint rule and the SRAM setup
check. The figures are between registers and macros.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - kit's Liberty, setup and hold WNS (ps)
     - sign-off's copies, setup and hold WNS (ps)
     - endpoints listed by ``check_setup``, untimed
   * - ``func`` SS
     - +7.5, +24.3
     - +7.5, +24.3
     - 0, 0
   * - ``func`` FF
     - +332.5, +4.2
     - +332.5, +4.2
     - 0, 0
   * - ``shift`` SS
     - +677.6, +31.4
     - +677.6, +24.3
     - 2, 0
   * - ``shift`` FF
     - +829.7, +4.2
     - +829.7, +4.2
     - 2, 0

In ``shift`` at SS the hold WNS falls from +31.4 ps to +24.3 ps once the
registers behind the clock gates are timed. The two endpoints that
``check_setup`` lists in ``shift`` are
``u_apb/u_core_reset_sync/stage_first$_DFF_P_/D`` and
``u_spine/column_reset_n[0]$_DFF_P_/D``, which only ``core_rst_n`` reaches,
under its ``set_max_delay``. Both have a clock and a timed path, so none is
untimed. At SS all 389 SRAM setup times read 1.450 times their typical
values in both modes, and the worst SRAM setup slack equals sign-off's
(+274.4 ps in ``func``). The script ends in ``flat timing: pass  4 corner
and mode runs``.

Own checks
----------

The second ``make own-checks`` on the build ended in ``own-checks: 1
failed``, as the first did.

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
     - pass, SLVT 28.0%
   * - slice report
     - pass, every register within 2 um of its site in the tile and in
       each of ``u_tile_0`` to ``u_tile_7``
   * - pin order
     - pass, 205 tile pins and 618 top pins agree with ``doc/pin_order/``
   * - top floorplan check
     - FAIL on the top's utilization (40.5% against 53%, listed in
       ``signoff/pending``), pass on every other item (SLVT 25.9%)
   * - flat timing
     - pass in every mode at both corners (see above)
   * - clock report
     - pass for the tile, the top and flat at both corners

``make own-checks-cases`` ran on the same build and ended in
``own-checks-cases: 0 faults missed``. The new faults failed as meant. With
the SRAMs' setup times left typical, all 389 read 1.000 times their typical
values in ``func`` at SS. With one of the top's clock gates passing no
clock in ``shift``, ``check_setup`` listed 807 endpoints and 279 of them
were untimed, the first ``u_kv_feeder/port_data[0]$_SDFF_PN0_/D``.

Hand-off
--------

``make handoff`` ran on the same build after the own checks and collected
18 files for the tile and 16 for the top. Each resolved SDC of the top
carries ``set_timing_derate -cell_check -late 1.450000`` for each of the
three SRAM views, and the second session timed both of the top's modes the
same from the resolved file alone (setup +4.6 ps in ``func`` and +677.6 ps
in ``shift`` at SS). The comparison counts two unconstrained endpoints in
the top's ``shift``, the two reset registers named under *Flat timing*.
