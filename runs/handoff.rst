Hand-off
========

The hand-off gives the integrator each level's layout, abstract, netlist,
timing views, parasitics, constraints and pin order, all taken from the
database that the level's sign-off run read. ``make handoff`` collects them
into ``build/handoff/attn_tile`` and ``build/handoff/vantaa_attn``, each with
a ``MANIFEST.txt`` that gives every file's source, stage and checksum, the
sign-off run and its verdict, and the commit with the state of the working
tree. This record covers the first collection, from the tile of run
tile-eco-4 and the top of run top-eco-4.

Collection
----------

The target checks every file before it copies anything, and stops with a
``handoff: FAIL`` line on a missing file or on one that differs from what
sign-off read. A sign-off run folder that holds ``report.json`` stands for
the run, so the target builds and signs off both levels only where a report
is missing. The sign-off runs of tile-eco-4 and top-eco-4 went to the
command's default folders, so you name them on the command line::

   make handoff TILE_SIGNOFF_RUN=build/signoff/attn_tile TOP_SIGNOFF_RUN=build/signoff/vantaa_attn

The top's folder holds the run that recorded the figures, which ended in
``SIGNOFF PASS vantaa_attn: 29 passed``. An earlier run on the same inputs,
in ``build/signoff_vantaa_attn_eco2``, ended in SIGNOFF FAIL on two pending
rows that no longer failed and on the record. Both reports give the same
checksum for every input, and their SPEF files differ only in the date line.
The tile's run ended in ``SIGNOFF PASS attn_tile: 27 passed``.

The collection took 6 s and ended with these lines::

   handoff: attn_tile complete, 16 files in build/handoff/attn_tile
   handoff: vantaa_attn complete, 14 files in build/handoff/vantaa_attn

.. list-table::
   :header-rows: 1

   * - files
     - check in the target
     - result
   * - database and GDS of each level
     - same checksum as the input in the level's sign-off report
     - met
   * - netlist of each level
     - same as the netlist that sign-off wrote from that database
     - met
   * - tile LEF and Liberty at slow, typical and fast
     - same checksum as the input in the top's sign-off report
     - met
   * - top LEF and Liberty
     - written after the top's database (sign-off does not read them)
     - met
   * - SDC of each mode
     - same checksum as the input in the level's sign-off report
     - met
   * - pin orders
     - ``make pin-order-check``
     - met
   * - SPEF at each corner
     - copied from the sign-off run's extraction
     - not compared

A failing case was run as well. Given the sign-off run of the tile's first
ECO variant, the target stopped before it copied anything::

   handoff: FAIL sign-off run build/signoff_tile_parasitics_eco did not read build/attn_tile/results/asap7/attn_tile/eco2/6_final.odb

Layers of the abstracts
-----------------------

Each LEF in the hand-off was read by hand for the layers of its pins and
obstructions. Both stay within their levels' routing layers, and no
rectangle lies outside the macro's ``SIZE``.

.. list-table::
   :header-rows: 1

   * - level
     - signal pins
     - supply pins
     - obstructions
     - allowed
   * - ``attn_tile``
     - 205 on M5
     - M6
     - M1 to M6
     - M1 to M6
   * - ``vantaa_attn``
     - 618 on M4 to M7
     - M1, M2, M5 to M9
     - M1 to M9
     - signals to M7, supply to M9

Both abstracts also list the threshold implant layers (LVTN to SLVTP) under
``OBS``. They are not routing layers, and the top's sign-off read the tile's
abstract with them.

Tile Liberty
------------

The top's sign-off configuration names the tile's views in its ``[[macro]]``
table as ``$tile_views/attn_tile_slow.lib``, ``_typ.lib`` and ``_fast.lib``,
with ``tile_views`` at the tile's ``eco2`` results. The hand-off's files were
compared by hand with the checksums that the top's sign-off report gives for
those inputs (first 16 digits shown).

.. list-table::
   :header-rows: 1

   * - view
     - hand-off file
     - read by the top's sign-off
   * - ``attn_tile_slow.lib``
     - ``7e81d612cf55cad3``
     - ``7e81d612cf55cad3``
   * - ``attn_tile_typ.lib``
     - ``5c9a5d22222f3f5b``
     - ``5c9a5d22222f3f5b``
   * - ``attn_tile_fast.lib``
     - ``ad83488b19c2363c``
     - ``ad83488b19c2363c``
   * - ``attn_tile.lef``
     - ``3abf2ab7e20a732a``
     - ``3abf2ab7e20a732a``

The earlier top run in ``build/signoff_vantaa_attn_eco2`` read the same four
files.

Pin orders
----------

``make pin-order`` wrote both pin orders from the routed databases into
``doc/pin_order``. ``make pin-order-check`` then compared, for each level,
the pins at the floorplan (``2_floorplan.odb``), the routed database and the
committed file.

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - north
     - south
     - west
     - moved after the floorplan
     - result
   * - ``attn_tile``
     - 205
     - 181
     - 24
     - 0
     - 0
     - pass
   * - ``vantaa_attn``
     - 618
     - 329
     - 204
     - 85
     - 15
     - pass

The 15 moves are the top route stage's pin fix (``pin fix: 15 pins moved
clear of the supplies`` in its global route log), each 0.048 to 0.128 um
along its edge, and none changes a pin's rank. The check lists such moves
and passes them. On the deliberate fault in
``tests/cases/pin_order/attn_tile_swapped.txt`` it failed as it must::

   pin order: FAIL key_data[3] is 'north 12 key_data[3] input M5 3.564' in tests/cases/pin_order/attn_tile_swapped.txt, but 'north 11 key_data[3] input M5 3.276' when routed
   pin order: FAIL key_data[4] is 'north 11 key_data[4] input M5 3.276' in tests/cases/pin_order/attn_tile_swapped.txt, but 'north 12 key_data[4] input M5 3.564' when routed
   pin order: FAIL attn_tile, 2 differences between the floorplan, the routed database and tests/cases/pin_order/attn_tile_swapped.txt

The check was also run on the tile floorplan of the outline that abuts the
die edges, which is being built beside this one. It put that outline's scan
pins on the west edge on M4 from its position alone.

Slices per tile
---------------

The slice report ran on the routed top of top-eco-4 with the tile's routed
database of tile-eco-4 (*Tile flow*, section *Slices*). Every tile pin,
moved by its instance's origin and orientation, landed on the instance's own
pin in the top (205 of 205 for each instance).

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - origin (um)
     - registers within 2 um
     - farthest (um)
   * - ``u_tile_0``
     - R0
     - 94.608, 0.810
     - 3,937 of 3,937
     - 0.000
   * - ``u_tile_1``
     - MX
     - 94.608, 110.160
     - 3,937 of 3,937
     - 0.000
   * - ``u_tile_2``
     - R0
     - 265.680, 0.810
     - 3,937 of 3,937
     - 0.000
   * - ``u_tile_3``
     - MX
     - 265.680, 110.160
     - 3,937 of 3,937
     - 0.000
   * - ``u_tile_4``
     - R0
     - 436.752, 0.810
     - 3,937 of 3,937
     - 0.000
   * - ``u_tile_5``
     - MX
     - 436.752, 110.160
     - 3,937 of 3,937
     - 0.000
   * - ``u_tile_6``
     - R0
     - 607.824, 0.810
     - 3,937 of 3,937
     - 0.000
   * - ``u_tile_7``
     - MX
     - 607.824, 110.160
     - 3,937 of 3,937
     - 0.000

The registers are placed FIRM, so they have not moved from their sites
through routing and both ECO rounds. The same figures hold for the tile
alone. These runs wrote their logs and reports to ``build/handoff/own_checks``
rather than to the levels' build folders.

Open points
-----------

- The SPEF files at SS, TT and FF are the same file, because the kit has one
  set of extraction rules for every corner.
- Both levels' SDC files source the sign-off command's ``sdc.tcl`` from its
  installed path for ``at_mean_arrival``, and the top's modes source
  ``constraints/vantaa_attn_crossings.sdc`` by a path from the checkout's
  root. An integrator without the command cannot read them as they are, so
  the hand-off also carries each mode's resolved file (*Resolved SDCs*).
- The top's LEF and Liberty views are checked only to be newer than the top's
  database, since sign-off does not read them.
- The manifest gives the commit at collection. The databases themselves carry
  no commit, and the working tree differed from the commit in 26 paths at the
  last collection, listed in each manifest.
- The abstracts' layers and the tile's Liberty against the top's sign-off
  were checked by hand for this record. The target compares the Liberty by
  checksum on every run, but not the layers.
- The committed pin orders are those of the present outline. A build of the
  abutting outline fails the pin order check until its orders are written
  again with ``make pin-order``.

Release build
-------------

``make handoff`` ran once more on the release build (*Release build*), on
the tile of run tile-eco-r2 and the top of run top-eco-r4, and collected 14
files a level. Its first pin order check failed, since the pins hook now
removes ten supply stubs in the edge strips and five tile scan ports moved
onto the M5 track of their tile pins (for example ``scan_in[55]`` from
356.796 to 356.700 um on the north edge). The top's pin order in
``doc/pin_order/`` was written again from top-eco-r4 with ``make
pin-order``, and the check and the collection then passed. Every file came
from the database that its sign-off run read, and the top's manifest names
that run's verdict (``OPEN``, for the die area goal).

Resolved SDCs
-------------

The mode SDCs take their port budgets from ``at_mean_arrival`` in the
sign-off command's own Tcl, so ``make handoff`` now also writes each mode's
constraints with every budget's clock and reference pin spelt out, as
``LEVEL_MODE_resolved.sdc`` beside the original files. For each level and
mode, ``scripts/resolve_sdc.tcl`` sources the mode's SDC in openroad on the
final netlist, with the sign-off run's SS parasitics and slow Liberty, and
writes the result with ``write_sdc``. A second session, in a mount namespace
where the sign-off command's folder is empty and ``source`` is refused,
reads the resolved file alone. The script fails on a ``source`` or
``at_mean_arrival`` left in the file, on a budget without its reference pin,
and on any difference above 0.1 ps between the sessions in the worst and
total slack, the number of unconstrained endpoints, or the setup and hold
slack at any endpoint or input port. It also holds the first session's worst
slack to the sign-off run's SS figures. Only the slow corner is compared.

The target ran on the release build of release 1.0 (*Release build*), on the
tile of run tile-eco-r2 and the top of run top-eco-r4, and took 3 min 45 s::

   make handoff BUILD_DIR=/var/cache/vantaa-release HANDOFF_DIR=.../handoff TOP_FINAL_VARIANT=eco4

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - budgets
     - setup WNS (ps)
     - hold WNS (ps)
     - unconstrained endpoints
     - figures compared
     - largest difference (ps)
   * - ``attn_tile``
     - ``func``
     - 408
     - 7.5
     - 20.4
     - 0
     - 9,767
     - 0.0000
   * - ``attn_tile``
     - ``shift``
     - 408
     - 7,272.2
     - 20.4
     - 0
     - 9,767
     - 0.0000
   * - ``vantaa_attn``
     - ``func``
     - 1,224
     - 2.7
     - 20.3
     - 0
     - 11,755
     - 0.0000
   * - ``vantaa_attn``
     - ``shift``
     - 1,224
     - 674.6
     - 20.3
     - 2
     - 11,755
     - 0.0000

Both sessions gave the same figures in every row, and the worst slack agrees
with the sign-off reports at SS to their last digit (for example 2.747 ps and
20.333 ps for the top's ``func``). The budgets count from the registers that
sign-off picked at SS, which the log gives::

   resolve sdc: attn_tile func, core_clk budgets count from u_accumulator_ring/entry_storage[1][423]$_DFF_P_/CLK
   resolve sdc: vantaa_attn func, apb_clk budgets count from u_apb/ready$_SDFF_PN0_/CLK
   resolve sdc: vantaa_attn func, core_clk budgets count from u_sequencer/row_scale[23]$_SDFF_PN0_/CLK

Two first attempts went wrong, and the script now stops on both. In sta
alone, ``at_mean_arrival`` counted the tiles and SRAMs into the top's mean,
since it knows them as blocks only from the database, and picked
``u_spine/column_reset_n[1]$_DFF_P_/CLK``: the top's ``func`` setup WNS read
11.4 ps against sign-off's 2.7 ps. With the kit's own Liberty, no clock
passed the tile's clock gates in ``shift`` (their SE held at 1), 7,127
endpoints were unconstrained, the reference moved to
``drain_data[36]$_SDFFE_PN0P_/CLK``, and the comparison with sign-off failed
(hold WNS 33.0 ps against 20.4 ps). The script now runs in openroad with the
LEF read, and takes the sign-off run's own copies of the three SEQ Liberty
files, whose clock gate arcs carry no ``when`` condition.

The deliberate fault in ``tests/cases/resolve_sdc/key_valid_late.sed``
raises ``key_valid``'s largest input delay in the tile's resolved ``func``
file by 1 ps. The worst slack does not move, and the comparison failed at
the port::

   resolve sdc: differs, setup at pin key_valid: 355.180389 against 354.180359
   resolve sdc: FAIL attn_tile func, 1 of 9767 figures differ by more than 0.1 ps between the mode's SDC and .../attn_tile_func.case.sdc

The following was not covered by the script:

- Sign-off picks the reference register again at each corner (at FF
  ``u_row_state/u_sum_adder/round_significand[7]$_SDFF_PP0_/CLK`` in the
  tile), while the resolved file keeps the SS pick. Read by hand at FF
  against the constraints that the sign-off run recorded there, the worst
  port paths moved as below. Every port hold slack stays positive.

  .. list-table::
     :header-rows: 1

     * - level and mode
       - hold from inputs (ps)
       - hold to outputs (ps)
     * - ``attn_tile`` ``func`` and ``shift``
       - 7.1, sign-off 8.3
       - 44.8, sign-off 43.6
     * - ``vantaa_attn`` ``func`` and ``shift``
       - 8.7, sign-off 8.7
       - 52.4, sign-off 47.2

- OpenSTA's ``check_setup`` finds two unconstrained endpoints in the top's
  ``shift`` (``u_apb/u_core_reset_sync/stage_first$_DFF_P_/D`` and
  ``u_spine/column_reset_n[0]$_DFF_P_/D``, reached only from
  ``core_rst_n`` under its ``set_max_delay``) in both sessions. Sign-off
  counts none.
- ``make handoff`` found the release build's files only after
  ``handoff_read`` also looked each one up under ``build/``, where the
  sign-off run had named it. The checksum test is unchanged.
- ``make own-checks-cases`` was not run as a whole. The new case ran alone,
  with its work folder outside the release build.
