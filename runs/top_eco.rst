Top ECO
=======

The routed top of run top-19 missed sign-off on setup (-133.1 ps at SS on
218 endpoints), hold (-15.4 ps at FF), slew (0.818 ns on 25 pins), three
unbuffered scan ports, port register skew (10 of 363 registers more than
50 ps from the mean) and clock slew at TT (4 pins over 60 ps).
``flow/vantaa_attn/eco.tcl`` repairs the routed database in place against
the parasitics that sign-off extracted from it, and
``flow/vantaa_attn/eco_rounds.sh`` runs it in two rounds, eco and eco2, each
on the parasitics of the round before. ``make vantaa_attn-eco`` runs both.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - parasitics
     - reads sign-off's SS.spef at the slow corner and FF.spef at the fast
       one, the flow SDC against the built tree, and both SPEF files again,
       and stops if a loaded net has none
   * - port register clocks
     - moves each port register more than 45 ps from the mean clock arrival
       to the net of its own tree (its clock gate's, or the taps' for an
       ungated register) whose arrival comes nearest the mean, except the
       registers that the tree clocks early on purpose
   * - scan ports
     - puts a BUFx2 between each top ``scan_in`` or ``scan_out`` port and the
       logic it meets
   * - SRAM clocks
     - gives each SRAM clock pin a BUFx12f of its own beside the macro, so that
       the pin's load no longer slows the leaf of the register tree
   * - slew
     - ``repair_design`` with a 20% slew margin, then a buffer halfway along
       each signal net still over the limit; a clock net over the limit loses
       its wires and is routed again
   * - setup, hold
     - ``repair_timing`` with a 10 ps setup margin by Vt swaps, sizing and pin
       swaps only, then hold with a 5 ps margin and the kit's delay cells
   * - legalization
     - locks every unchanged cell, so that only new and resized cells move,
       and stops if a macro moved
   * - routing
     - destroys the wires of each net whose pins changed or whose cells moved,
       and of the nets that carried the source's markers, routes them
       globally and in detail, and counts the markers left
   * - finish
     - places fill, connects supplies and writes ``6_1_fill.odb`` and its
       SDC, which ``make do-6_report do-gds`` of the variant finishes

Run top-eco-1
-------------

The round ran on run top-19 at eight threads, against the parasitics of
top-19's sign-off run. Its own estimate before and after repair:

.. list-table::
   :header-rows: 1

   * - point
     - setup SS (ps)
     - hold FF (ps)
     - TNS setup (ps)
     - slew misses
   * - before
     - -133.1
     - -15.4
     - -8,146.9
     - 25
   * - after the port register moves
     - -133.1
     - -121.3
     - -8,353.0
     - 25
   * - after repair
     - -13.9
     - +0.2
     - -13.9
     - 1

The round moved seven port registers, five chain ends of the high scaler
(188 to 190 ps late) and two of the normalizer's buffer (97 and 105 ps
late), to the first net below their clock gates. It left the core reset
synchronizer's last stage (118 ps early, on purpose) and two registers at
-45.4 and -48.1 ps. It buffered four scan ports and the seven SRAM clock
pins, split two long nets, and added 246 cells and resized 245. The router
took 925 of 36,993 nets again in 82 minutes and left the five M5 markers of
top-19 on the south edge strip, which the supply trim then cleared by taking
out two VSS stubs with ten vias and patches.

The trunk net from ``clock_trunk_west_run_2`` to ``clock_trunk_west_run_3``
was routed again and detoured as before. Its wires leave the spine at
x = 148 um, run on M4 and M5 down the west side of tile 0, along the south
edge strip to the gap between tiles 0 and 2 at x = 263 um, and back up, about
450 um for 73 um of spine. The spine's entrance by column 0's taps is full on
M2 to M7, which the global route's overflow there had shown (run top-19).

Sign-off of top-eco-1
---------------------

The whole sign-off run on the trimmed variant (``signoff run
signoff/vantaa_attn.toml``, eight jobs) reads:

.. list-table::
   :header-rows: 1

   * - check
     - top-19
     - top-eco-1
   * - setup, SS func
     - -133.1 ps, 218 endpoints
     - +1.4 ps
   * - hold, FF func
     - -15.4 ps, 111 endpoints
     - -29.9 ps, 162 endpoints (high scaler)
   * - hold, TT func
     - met
     - -0.6 ps, 2 endpoints (spine to tile 1)
   * - slew, SS
     - 25 pins, up to 0.818 ns
     - 7 pins, up to 0.805 ns (the detoured trunk net)
   * - port buffers
     - 3 scan ports without one
     - pass
   * - port register skew, SS
     - 10 of 363 over 50 ps, up to 147.8 ps
     - 4 of 362, up to 67.2 ps
   * - clock slew at TT
     - 4 pins, up to 90.7 ps
     - 6 pins, up to 201.9 ps (the moved port registers)
   * - routing
     - 5 M5 markers
     - pass
   * - IR drop
     - 3.67% VSS, 3.52% VDD (half the bump rows)
     - 2.24% VSS, 6.28% VDD (every bump row)
   * - DRC
     - pass on 188 of 936 windows
     - pass on 188 of 936 windows
   * - LVS, equivalence, gate-level simulation, RTL match
     - pass
     - pass

The SRAM clock buffers took the four registers beside the SRAMs under the
60 ps clock slew limit, but the buffer for ``u_key_memory_a`` landed on the
row above the macro, which the grid feeds only along its rails. That row
reads 44 mV of VDD drop (6.28%) along its whole length over the key and
value SRAMs, and the south edge strip reads 3.00%.

A second round (run top-eco-2) on the parasitics of top-eco-1 found hold at
-29.6 ps and setup at +2.9 ps, repaired hold to -14.5 ps by its own estimate,
and left setup at -88.2 ps on the high scaler's sum and carry registers.
It also buffered 49 tile scan ports whose nets the first round's hold
repair had given a delay cell. It was stopped before detailed routing, and
the Makefile runs one round.

Clocks of top-eco-1
-------------------

``scripts/clock_report.sh`` on the final netlists, in ps, func mode. The
top's sinks are its registers, the eight tile clock pins and the seven SRAMs.
The flat sinks count each tile's registers behind its pin.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - sinks
     - min
     - mean
     - max
     - global skew
   * - tile
     - slow
     - 4,584
     - 246.9
     - 268.0
     - 283.7
     - 36.8
   * - top
     - slow
     - 4,606
     - 867.6
     - 1,023.4
     - 1,227.7
     - 360.1
   * - top
     - fast
     - 4,606
     - 647.8
     - 759.9
     - 939.6
     - 291.9
   * - flat
     - slow
     - 41,270
     - 877.1
     - 1,124.8
     - 1,227.7
     - 350.7

The top's spread runs from the core reset synchronizer's last stage, which
is clocked early on purpose, to the far leaves of the normalizer's gated
trees.

Flat timing of top-eco-1
------------------------

``scripts/flat_timing.sh`` links both levels' final netlists and SPEFs flat
and judges the paths between registers and macros. The figures of every
path include the port paths, whose budgets a flat netlist shifts, and are
shown for reference only.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, between registers (ps)
     - hold, between registers (ps)
     - every path, setup and hold (ps)
   * - func
     - slow
     - +7.3
     - +21.7
     - -99.1, -20.5
   * - func
     - fast
     - +305.6
     - -29.9, 168 endpoints
     - +121.0, -29.9
   * - shift
     - slow
     - +665.1
     - +32.6
     - +665.1, -2.0
   * - shift
     - fast
     - +824.6
     - -1.1, 2 endpoints
     - +824.6, -17.9
