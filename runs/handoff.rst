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
  root. An integrator without the command cannot read them as they are.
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
