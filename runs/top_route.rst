Top routing
===========

These runs took the top from the placement of run top-7 to a routable
floorplan and a clock tree. Figures are at the slow corner unless stated.
Global routes ran at the flow's 30 congestion iterations with layer
adjustments of 0.25 on M2, 0.20 on M3 and 0.10 on M4 to M7
(``flow/vantaa_attn/global_route.tcl``).

The 7 um spine
--------------

The placed database of run top-7 was routed globally at 30 iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              303352        200065           65.95%             4 /  1 / 42717
   M3              387104        194494           50.24%             2 /  4 / 25393
   M4              336420        152638           45.37%             5 /  1 / 4005
   M5              348566         86899           24.93%             2 /  3 / 1933
   M6              304612         92246           30.28%             5 /  0 / 1993
   M7              293938         11473            3.90%             1 /  2 / 403
   Total          1973992        737815           37.38%            19 / 11 / 76444

The nets that cross a vertical cut through the spine were counted on the
same placement. About 400 nets cross each cut in the west half, while a 7 um
spine has about 145 M2, 131 M4 and 98 M6 tracks after the adjustments. The
normalizer's own nets are the largest share, because its cells spread from
x = 0 to 500 um along a spine too low to hold them.

.. list-table::
   :header-rows: 1

   * - cut at x (um)
     - 80
     - 160
     - 250
     - 340
     - 420
     - 500
     - 590
     - 680
   * - nets crossing
     - 425
     - 426
     - 387
     - 329
     - 368
     - 229
     - 201
     - 104

Spine height at 30 iterations
-----------------------------

Run top-s999 placed the same netlist on a 37-row spine (9.99 um), which keeps
7:1 on a 776.79 x 110.97 um die with a 94.8 um west end. It placed at
+38.6 ps with ideal clocks, and its global route left 7,574 overflows. Of
those, 7,089 lay on gcells over the tiles, where no horizontal layer is
free, and 5,146 belonged to ``out_data`` and ``match_flags``. Their ports
stood on the south edge over the first tile column, but their drivers had
been placed in the widened west end, and the edge strip's few tracks could
not carry 108 wires west. The ports now sit on the south edge over the west
end, east of the south SRAM tier.

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - ports
     - top utilization
     - overflow
   * - top-7
     - 7.02
     - over the first tile column
     - 49.5%
     - 76,444
   * - top-s999
     - 9.99
     - over the first tile column
     - 37.9%
     - 7,574
   * - top-s864
     - 8.64
     - over the west end
     - 41.8% (floorplan)
     - 10,964
   * - top-s918
     - 9.18
     - over the west end
     - 39.9% (floorplan)
     - 417
   * - top-pins
     - 9.99
     - over the west end
     - 37.3% (floorplan)
     - 0

The flow now holds the spine at 37 rows, the lowest height tried that
routes, and at most the 10 um that the channel limit allows.

Clock trunk
-----------

Three trees were built on the placement of run top-s999 with the routed
tile's views.

.. list-table::
   :header-rows: 1

   * - tree
     - hold endpoints
     - hold buffers
     - result
   * - trunk chained from the west
     - 2,780
     - 5,905
     - setup +0.1 ps, hold +10.0 ps after repair
   * - stock builder, no trunk
     - 3,944
     - stopped
     - DPL-0036 on 15 hold buffers
   * - trunk fed from the middle
     - 3,244
     - 2,227
     - setup -102.9 ps on ``scan_en`` paths

The chained trunk reached each column about 85 ps (FF) after the one before
it::

   80.1  117.2 ^ clock_trunk_0/Y (BUFx16f_ASAP7_75t_L)
   42.5  202.3 ^ clock_trunk_1/Y (BUFx16f_ASAP7_75t_L)
   41.2  286.0 ^ clock_trunk_2/Y (BUFx16f_ASAP7_75t_L)
   91.3  393.0 ^ clock_trunk_3/Y (BUFx16f_ASAP7_75t_L)

Fed from the middle, every column sees the same length of trunk. In the
first version the west end's tap hung on the middle cell's net, so its wire
loaded the west half alone, and columns 0 and 1 came out about 130 ps later
than columns 2 and 3. A second cell at the middle now drives the west
end's branch. The ``scan_en`` misses came from timing the enable at one core
period, while shift runs at 100 MHz; the flow's constraints now give it the
shift period, and sign-off times it in the shift mode only.

Run top-8 (``build/vantaa_attn``) took the new floorplan through the tree,
with setup +1.2 ps and hold +9.4 ps after 4,246 hold buffers. Mean register
clock arrivals by position:

.. list-table::
   :header-rows: 1

   * - x (um)
     - registers and tile pins
     - mean arrival (ps)
   * - 0 to 100 (west end)
     - 3,805
     - 599 to 665
   * - 100 to 250 (column 0)
     - 605
     - 624 to 674
   * - 250 to 450 (column 1)
     - 187
     - 588 to 631
   * - 500 to 650 (columns 2 and 3)
     - 133
     - 559 to 580

Its global route did not converge. After 25 iterations 257 gcells remained,
222 of them in the spine between x = 95 and 140 um, where ``west_key_data``
and ``west_row_scale`` enter the spine beside the normalizer's scaler. The
router then dropped the clock nets' spacing rules one net at a time,
restarting its iterations each time (GRT-0273), and the run was stopped.

Spine entrance and chain order
------------------------------

Run top-9 kept global placement out of the spine's first 40 um. Its trial
global route converged with no overflow at 19.6% usage. The tree's hold
repair then stopped at the resizer's buffer limit::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 5933 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The misses were shift paths, where the chain stepped from a flop under one
clock gate to a flop under another, whose branch the builder does not
balance against the first (-127 ps at
``u_scaler_low/tree_sum[4]/SI``). Run top-10 keeps the registers of each
clock gate together in every chain (``SCAN_ORDER_BY_CLOCK_NET``), which
leaves one such step for each gate.

.. list-table::
   :header-rows: 1

   * - run
     - hold endpoints after the tree
     - hold buffers
     - setup, hold after repair (ps)
   * - top-8, chains by place
     - 3,168
     - 4,246
     - +1.2, +9.4
   * - top-9, chains by place, spine entrance kept free
     - 3,109
     - 5,933, stopped
     - not reached
   * - top-10, chains by clock gate
     - 1,700
     - 4,263
     - +6.2, +9.8

The global route of top-10 left 75 gcells just east of the kept-free
entrance (x = 140 to 200 um) after 25 iterations, and started the same
rounds of dropped spacing rules. With ``-allow_congestion`` the rounds went
on all the same, so both tries were stopped. The global route hook now takes
the tree's spacing rule off its 128 clock nets before routing, and the
router may end with a few overflowed gcells for detailed routing to resolve.

Run top-10 global route
-----------------------

With the spacing rule off its 128 clock nets, the global route of top-10
converged with no overflow::

   M2              426266        158001           37.07%             0 /  0 /  0
   M3              559506        113487           20.28%             0 /  0 /  0
   M4              476938        160587           33.67%             0 /  0 /  0
   M6              400609         78490           19.59%             0 /  0 /  0
   Total          2735300        553537           20.24%             0 /  0 /  0

Timing with the global route's parasitics was much worse than after the
tree. Setup repair started at -381.5 ps on 342 endpoints and ended at
-75.9 ps on 99, on clock gate enables and valid bits that run from the west
end to columns 2 and 3::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -381.518 |    -1066.2 |   -42813.9 |    342 | u_spine/gen_drain_column\[2\].east_valid$_SDFF_PN0_/D
    final |      10 |     289 |       56 |     13 |     7 |    +0.0% |  -75.928 |      -75.9 |    -1577.7 |     99 | u_spine/gen_drain_column\[2\].east_valid$_SDFF_PN0_/D

Hold repair then found 1,413 endpoints, the worst in the normalizer's
scaler, where the tree had left hold at +9.8 ps::

   [INFO RSZ-0046] Found 1413 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -192.462 | -94729.867 | u_output/u_normalizer/u_scaler_low/tree_sum[46]$_DFF_P_/D

Its worst endpoint stayed at -188.6 ps through the first 110 iterations,
and detailed routing, GDS and the top's sign-off were not reached.

The cause shows on the tree's own database once the clock wires are taken at
the platform's resistance rather than the M5 estimate that the tree builder
and its repair use. A scaler register of ``g_group[4]`` stands in the spine
and hangs on column 0's tap, while ``tree_carry[41]``, fed by it, stands in
the west end on the west tap's long branch and a 100 ps leaf. The hold check
at FF then reads -95.5 ps with placement parasitics alone::

   403.1 ^ clock_tap_0/Y (launch)
   530.5 ^ clock_tap_west/Y (capture)
   101.6  780.8 ^ clkbuf_leaf_11_u_output/u_normalizer/pipeline_clk/Y
   -95.5   slack (VIOLATED)

The trunk's long horizontal nets and the gated trees that straddle the west
end and the spine carry far more delay than the tree builder saw. Two fixes
follow for the next run: hang the sinks on taps by clock gate rather than by
position, so that one unit's registers share a tap, and estimate and route
the trunk on the layers that it uses (M4 and M6), with its spacing rule.

Run top-11 tree
---------------

Run top-11 rebuilt the tree of top-10's placement with the west end's branch
taken off the root's net at x = 369.8 um, where the wire to the west tap is
as long as the wire to a column's tap. The tree's repair met 1,559 hold
endpoints (1,700 in top-10) and put in 3,789 hold buffers (4,263). Timed
afterwards with the platform's clock wire resistance and placement
parasitics, at the slow corner for the tap arrivals:

.. list-table::
   :header-rows: 1

   * - figure
     - top-10
     - top-11
   * - west tap arrival (ps)
     - 640.7
     - 579.4
   * - column 0 and 1 tap arrivals (ps)
     - 582.3, 582.0
     - 592.0, 591.7
   * - column 2 and 3 tap arrivals (ps)
     - 539.7, 531.7
     - 549.5, 541.5
   * - worst hold (ps), endpoints below 0
     - -121.0, 1,227
     - -116.2, 897
   * - worst setup (ps)
     - -72.3
     - -14.1

The west end now sits within 13 ps of columns 0 and 1, but the east half of
the trunk still reaches its taps about 42 ps before the west half, and
gated trees that straddle the west end and the spine still carry long
leaves. Top-11 was not routed.

Top-11 routed as it stood
-------------------------

Run top-12 took top-11's tree through global routing without repair, to see
the clock with real wires. It converged with no overflow, but the trunk was
far slower than either estimate. The tree builder's own repair had left
about 400 um of the root's net between two of its buffers, whose slew reached
1,180 ps and whose delay at FF was 354 ps. With the global route's
parasitics the west tap reached its registers 117 ps after column 0's tap,
and the top read -286.1 ps setup and -167.2 ps hold. Top-12 went on to
detailed routing only to try out the stages after it.

Gated trees
-----------

Each gated clock's tree is built on its own, and the builder counts the
gate's clock pin as a register. On top-11's tree, timed with placement
parasitics, a gate's registers therefore arrived one gate and one tree after
the ungated registers of its tap.

.. list-table::
   :header-rows: 1

   * - west tap registers
     - count
     - mean arrival (ps)
     - latest arrival (ps)
   * - ungated
     - 778
     - 745.1
     - 776.9
   * - under a clock gate
     - 3,248
     - 854.7
     - 1,027.4

The normalizer's pipeline gate clocks 418 registers spread over 212 um, and
its tree alone was 212 ps deep. Runs top-13 to top-19 tried these changes on
top-11's placement, each through the tree and a global route without repair.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tap spread (ps)
     - worst hold (ps), endpoints
     - worst setup (ps)
   * - top-12
     - none (top-11's tree)
     - 173
     - -167.2, not counted
     - -286.1
   * - top-14
     - trunk repeated every 80 um, gates moved on their tap's tree
     - not routed
     - not routed
     - not routed
   * - top-17
     - as top-14, with a gate tap beside each tap
     - 28
     - -55.2, 439
     - -102.4
   * - top-18
     - as top-17, with each wide gate cloned per 100 um band
     - 28
     - -80.9, 583
     - -236.4
   * - top-17 on M6 and M7
     - as top-17, clock nets routed on M6 and M7
     - 12
     - -66.7, 126
     - -148.0

The hook-up step moves each gate to the net of its tap's trees whose arrival,
plus the gate's own delay to its registers, lands those registers nearest the
tap's ungated registers. On its own it could not pull the west end's gates
early enough, since their best net was the tap itself (top-15, not routed:
ungated 761.6 ps, gated 821.2 ps on average). A gate tap beside each tap,
fed by the same trunk net, gives the gates the clock before the registers'
tree does. Clones of the wide gates made the west end's gates later and
their trees no shallower, so they were dropped. Routing the clock nets on
M6 and M7 took the trunk out of the spine's crowded M4, where one 80 um
trunk net had detoured to 72.9 fF and 313 ps.

All 63 setup misses of top-17 started at the core reset synchronizer's last
stage, whose synchronous resets and enables reach columns 2 and 3 in one
cycle, and ended on gate enables and drain registers, whose clocks now come
early. Run top-19 therefore also clocks that stage from the west end's gate
tap. Its tree ended at +7.9 ps hold and -3.3 ps total setup slack with the
tree builder's estimate, after 12 minutes of hold repair whose worst
endpoint, ``tree_sum[4]`` of the high scaler at the head of chain 9, stayed
at -145.5 ps throughout.

Run top-19 global route
-----------------------

Run top-19 took its tree through the flow's global route stage with clock
nets on M6 and M7. At 30 iterations 18 gcells stayed overflowed, and at 50
iterations with M4 keeping back 5% instead of 10%, 9 still did, all by
column 0's taps at x = 178.4 um and on the south edge strip. The flow's
incremental routes after repair stop on any overflow, so the global route
hook now lets them end with it, and routes the whole design again where an
incremental route with no changed net leaves no routes behind (the flow's
power recovery step did, EST-0005). With the global route's parasitics,
setup repair started at -238.7 ps on 188 endpoints, the clock gate enables
of the east stage and the drain valid bits of column 2, and ended at
+2.8 ps. Hold repair then met 806 endpoints, the worst at -28.6 ps.

Trial sign-off of run top-12
----------------------------

Run top-12, routed with top-11's old tree, went through the finish stage, GDS
and a whole sign-off run (``build/signoff_top_r12``) to try the stages after
routing before the real run reached them. Its placement, structure, grid,
equivalence, crossings, gate-level simulation, bench and coverage groups
passed, and its 109 scan chains shifted clean in the scan shift bench. It
showed four faults that the real run would share:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - fix
   * - ``lvs``, ``routing``
     - three scan ports on the south edge sat on the M5 pads of the rail
       vias, a short to VDD
     - the pin placer counts supply vias, and the global route hook moves
       such pins before routing (``flow/vantaa_attn/pin_fix.tcl``)
   * - ``electrical``
     - four scan ports met logic with no buffer
     - none yet (the ECO stage buffers them)
   * - ``clocks``
     - 95 of 363 port registers more than 50 ps from the mean arrival at
       SS, and six clock pins slewing 90.6 ps at TT against 60 ps
     - judged again on run top-19's tree
   * - ``ir``
     - 3.66% drop on VSS and 3.52% on VDD at the west edge SRAMs, against
       2%
     - none yet

Run top-19 detailed route
-------------------------

Run top-19's detailed route ran 3,541 s at 11 threads and ended with five
markers, all M5 spacing between ``VSS`` and two signal nets at y = 0.66 um
on the south edge strip (x = 356.7 and 399.9 um), the same two places as in
run top-12. The finish stage's report, with the flow's own extraction, reads
setup -133.1 ps (TNS -7,697.8 ps, 189 endpoints) and hold -20.2 ps (TNS
-1,488.4 ps, 151 endpoints). After global routing setup had been +2.8 ps.

The worst setup path shows why. Two nets routed far longer than their global
routes. The trunk net from ``clock_trunk_west_run_2`` to ``_run_3``, 80 um
apart, carries 83.4 fF with a 793 ps slew and 264.5 ps of wire delay, and
the core reset's net into ``place5219`` carries 67.0 fF with an 813 ps slew
and 270.6 ps. Both cross the spine just east of its entrance (x = 148 to
222 um), where the global route had left its last overflowed gcells. The
three scan ports that run top-12 had shorted to VDD were moved by the global
route hook before routing.

Sign-off of run top-19 (``build/signoff_vantaa_attn_final``, the run that
had reported when the work stopped) reads setup -133.1 ps at SS in func on
218 endpoints, hold -15.4 ps at FF on 111, slew up to 0.818 ns on 25 pins,
10 of 363 port registers more than 50 ps from the mean clock arrival, and
IR drop 3.67% on VSS and 3.52% on VDD at the west edge SRAMs. Placement,
structure, equivalence, crossings, grid, power, parasitics, corners,
exceptions, constraints, gate-level simulation, macros, the RTL match and
LVS passed, so the shorts of run top-12 are gone. The run went on after
the work stopped, and DRC (on 188 of 936 windows) and the levels check
passed too. Flat timing of the routed top with both tiles' netlists and
SPEFs reads setup -146.6 ps and hold -14.9 ps at SS in func, with the port
paths in. The ECO round that followed is recorded in *Top ECO*.
