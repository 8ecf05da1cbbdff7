Runs
====

This folder keeps the table of the flow runs of Vantaa-ATTN and a short
record of each run that decided something. Every figure is from the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty, scan flops
and clock gates in, unless the table says otherwise. The top's runs from
top-eco-5 up to the tile pin uncertainty build timed the setup checks at the
tiles' input pins without uncertainty, because their constraints gave the
tiles' clock pins hold uncertainty alone. Figures through the
SRAMs rest on their typical-only Liberty with the project's derates and are
estimates.

``runs/signoff.csv`` holds the figures of each level's last whole sign-off
run, written by ``signoff run CONFIG --record``. Sign-off's ``record`` check
holds later runs within 2% of them.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile-1
     - ``attn_tile``
     - detailed placement
     - -116.5
     - -7,407
     - not judged
     - not run
     - not run
     - 3,979 (synthesis)
     - *Tile placement*
   * - tile-2
     - ``attn_tile``
     - detailed placement, trial global route
     - +39.0
     - 0
     - not judged
     - 1,580
     - not run
     - 4,016
     - *Tile placement*
   * - tile-3b
     - ``attn_tile``
     - detailed placement
     - +6.9
     - 0
     - not judged
     - 0 (trial)
     - not run
     - 4,314
     - *Tile placement*
   * - tile-4
     - ``attn_tile``
     - detailed placement
     - +15.9
     - 0
     - not judged
     - 0 (trial)
     - not run
     - 4,363
     - *Tile placement*
   * - tile-5
     - ``attn_tile``
     - stock clock tree, global route stopped (GRT-0116)
     - 0 after the tree
     - 0
     - not judged
     - 157
     - not run
     - 4,363
     - *Tile global route*
   * - tile-6
     - ``attn_tile``
     - slices stopped (ring columns out of rows)
     - not reached
     - not reached
     - not judged
     - not run
     - not run
     - not reached
     - *Tile route*
   * - tile-7
     - ``attn_tile``
     - project clock tree, global route (trial, ring columns every second row)
     - -0.1
     - -0.1
     - +10.0
     - 0
     - not run
     - 4,916
     - *Tile clock tree*, *Tile route*
   * - tile-8
     - ``attn_tile``
     - detailed route, fill, GDS
     - -18.55
     - -82.68
     - 0 violations
     - 0
     - 0 (router)
     - 4,882
     - *Tile clock tree*, *Tile route*
   * - tile-eco-1
     - ``attn_tile``
     - ECO round 1 on tile-8, detailed route, fill, GDS
     - -39.2
     - -512
     - +6.0 (FF)
     - not reported
     - 0
     - 4,860.4
     - *Tile ECO*
   * - tile-eco-2
     - ``attn_tile``
     - ECO round 2 on tile-eco-1, detailed route, fill, GDS
     - +7.3
     - 0
     - +6.0 (FF)
     - not reported
     - 0
     - 4,860.9
     - *Tile ECO*
   * - top-1
     - ``vantaa_attn``
     - detailed placement
     - -507.7
     - -64,422
     - not judged
     - not run
     - not run
     - 68,478 with tiles and macros
     - *Top placement*
   * - top-2
     - ``vantaa_attn``
     - global placement stopped (RSZ-2008)
     - not reached
     - not reached
     - not judged
     - not run
     - not run
     - not reached
     - *Top placement*
   * - top-3
     - ``vantaa_attn``
     - detailed placement, trial global route (7.02 um spine)
     - -113.4
     - -113
     - -0.2 (ideal clocks)
     - 162,002 (trial)
     - not run
     - 4,041
     - *Top placement*
   * - top-4
     - ``vantaa_attn``
     - global placement diverged (GPL-0305)
     - not reached
     - not reached
     - not judged
     - not run
     - not run
     - not reached
     - *Top placement*
   * - top-5, top-6
     - ``vantaa_attn``
     - global placement stopped by hand, wire length fiftyfold
     - not reached
     - not reached
     - not judged
     - not run
     - not run
     - not reached
     - *Top placement*
   * - top-7
     - ``vantaa_attn``
     - detailed placement, chains stitched (7.02 um spine)
     - +35.4
     - 0
     - not judged (ideal clocks)
     - not run
     - not run
     - 3,998
     - *Top placement*
   * - top-s9
     - ``vantaa_attn``
     - detailed placement, trial global route (9.18 um spine)
     - +41.3
     - 0
     - -9.6 (ideal clocks)
     - 33,507 (trial)
     - not run
     - 4,024
     - *Top placement*
   * - top-s11
     - ``vantaa_attn``
     - detailed placement, trial global route (10.8 um spine)
     - +49.3
     - 0
     - -9.7 (ideal clocks)
     - 11,985 (trial)
     - not run
     - 4,055
     - *Top placement*
   * - top-s11 tree
     - ``vantaa_attn``
     - stock clock tree, setup repair, hold repair stopped
     - -7.7
     - -8
     - -732.6 (3,659 endpoints)
     - not run
     - not run
     - not written
     - *Top placement*
   * - top-7 route
     - ``vantaa_attn``
     - trial global route at 30 iterations (7.02 um spine)
     - +35.4 (placed)
     - 0
     - not judged
     - 76,444
     - not run
     - 3,998
     - *Top routing*
   * - top-s999
     - ``vantaa_attn``
     - detailed placement, trial global route (9.99 um spine)
     - +38.6
     - 0
     - not judged (ideal clocks)
     - 7,574
     - not run
     - 3,935 (floorplan)
     - *Top routing*
   * - top-s864, top-s918
     - ``vantaa_attn``
     - detailed placement, trial global route (8.64 and 9.18 um spines)
     - not judged
     - not judged
     - not judged
     - 10,964 and 417
     - not run
     - 3,935 (floorplan)
     - *Top routing*
   * - top-pins
     - ``vantaa_attn``
     - trial global route, ports over the west end (9.99 um)
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     - 3,935 (floorplan)
     - *Top routing*
   * - top-8
     - ``vantaa_attn``
     - clock trunk and repair; global route stopped
     - +1.2
     - 0
     - +9.4 (4,246 hold buffers)
     - 257 at 25 iterations
     - not run
     - not written
     - *Top routing*
   * - top-9
     - ``vantaa_attn``
     - placement with the spine entrance free; hold repair stopped (RSZ-0060)
     - +111.5 (placed)
     - 0
     - -127.4
     - 0 (trial)
     - not run
     - not written
     - *Top routing*
   * - top-10
     - ``vantaa_attn``
     - chains by clock gate, clock trunk and repair, routing
     - +6.2 (tree)
     - 0
     - +9.8 (4,263 hold buffers)
     - 75 at 25 iterations
     - see *Top routing*
     - not written
     - *Top routing*
   * - top-11
     - ``vantaa_attn``
     - tree with the west branch at a matched length
     - -14.1 (tree, platform clock RC)
     - not judged
     - -116.2, 897 endpoints
     - not routed
     - not run
     - not written
     - *Top routing*
   * - top-12
     - ``vantaa_attn``
     - top-11's tree routed to GDS, trial sign-off
     - -286.1 (global route)
     - not judged
     - -167.2 (global route)
     - 0
     - 5 markers
     - not written
     - *Top routing*
   * - top-17
     - ``vantaa_attn``
     - repeated trunk, gate taps, trial global route
     - -102.4 (global route)
     - -2,382.5
     - -55.2, 439 endpoints
     - 0
     - not run
     - not written
     - *Top routing*
   * - top-19
     - ``vantaa_attn``
     - as top-17 with the early reset stage, clock on M6 and M7, routed to GDS
     - +2.8 (global route), -133.1 (routed)
     - -7,697.8 (routed)
     - -20.2 (routed)
     - 9 at 50 iterations
     - 5 markers
     - 4,918.6 (without the macros)
     - *Top routing*
   * - top-eco-1
     - ``vantaa_attn``
     - top-19 through one ECO round and the supply trim, signed off
     - +1.4 (sign-off, SS)
     - 0
     - -29.9 at FF, 162 endpoints
     - not run
     - 0 markers
     - 4,891.1 (sign-off)
     - *Top ECO*
   * - top-eco-2
     - ``vantaa_attn``
     - second ECO round on top-eco-1, stopped before detailed routing
     - -88.2 (ECO estimate)
     - -2,110.3
     - -14.5 at FF (ECO estimate)
     - not run
     - not run
     - not written
     - *Top ECO*
   * - tile-9
     - ``attn_tile``
     - rebuild from a clean checkout, detailed route, fill, GDS
     - -18.5 (ECO estimate on sign-off parasitics)
     - -82.7
     - not judged
     - 0
     - 0 (router)
     - as tile-8
     - *Rebuild*
   * - tile-eco-3
     - ``attn_tile``
     - ECO round 1 on tile-9 at seven threads, detailed route, fill, GDS
     - +9.7 (ECO estimate)
     - 0
     - +6.0 (FF, ECO estimate)
     - not reported
     - 0
     - not reported
     - *Rebuild*
   * - tile-eco-4
     - ``attn_tile``
     - ECO round 2 on tile-eco-3, signed off
     - +7.5
     - 0
     - +6.0 (FF)
     - not reported
     - 0
     - 4,860.6
     - *Rebuild*
   * - top-20
     - ``vantaa_attn``
     - trial on the placed tile's views with the old grid, global route
     - not judged
     - not judged
     - not judged
     - 188
     - not run
     - not reported
     - *Rebuild*
   * - top-21
     - ``vantaa_attn``
     - rebuild on tile-9's views with the new grid, straight trunk guides and
       the hook-up onto the trunk, detailed route, fill, GDS
     - -5.1 (ECO estimate on sign-off parasitics)
     - -5.1
     - -6.4 at FF (ECO estimate)
     - 0
     - 3 markers
     - not reported
     - *Rebuild*
   * - top-eco-3
     - ``vantaa_attn``
     - ECO round on top-21 at 14 threads and the supply trim, signed off
     - +8.6 (sign-off, SS)
     - 0
     - -18.1 at FF, 6 endpoints
     - not run
     - 0 markers
     - 4,475.6 (sign-off)
     - *Rebuild*
   * - top-eco-4
     - ``vantaa_attn``
     - second ECO round on top-eco-3 by hand, signed off
     - +11.7 (sign-off, SS)
     - 0
     - +4.2 (FF)
     - not run
     - 0 markers
     - 4,478.6 (sign-off)
     - *Rebuild*
   * - top-eco-5
     - ``vantaa_attn``
     - third ECO round on top-eco-4 under the tile boundary's new hold
       uncertainty, started by hand (``ECO_FIRST_SOURCE=eco2``)
     - +19.8 (sign-off, SS)
     - 0
     - +3.3 (FF)
     - not run
     - 0 markers, one slew pin at 340 ps
     - 4,486.1 (sign-off)
     - *Tile boundary hold*
   * - top-eco-6
     - ``vantaa_attn``
     - fourth ECO round on top-eco-5, started by hand, ``SIGNOFF OPEN``
       (die area goal only)
     - +19.4 (sign-off, SS)
     - 0
     - +4.5 (FF)
     - not run
     - 0
     - 4,486.8 (sign-off)
     - *Tile boundary hold*
   * - tile-a1
     - ``attn_tile``
     - abutted outline (171.72 x 48.87 um, scan pins at the spine edge's
       west end), detailed route, fill, GDS
     - -2.09
     - -2.09
     - 2 violations (flow's report)
     - 0
     - 0 (router)
     - 4,877
     - *Abutted outline*
   * - tile-eco-a1
     - ``attn_tile``
     - ECO round on tile-a1 (abutted outline)
     - +11.6 (ECO estimate, SS)
     - 0
     - +6.1 at FF (ECO estimate)
     - not reported
     - 0 markers
     - not reported
     - *Abutted outline*
   * - tile-eco-a2
     - ``attn_tile``
     - second ECO round, signed off (``SIGNOFF PASS``, die area goal met)
     - +11.0 (sign-off, SS)
     - 0
     - +6.1 (FF)
     - not reported
     - 0
     - 4,854.3 (sign-off)
     - *Abutted outline*
   * - p1, p2, p3
     - ``attn_tile``
     - placement studies of the abutted tile's empty corner (query band
       45 or 55 um, density 0.58 or 0.55), detailed placement
     - +2.2, +18.4, +32.3
     - 0
     - not judged
     - not run
     - not run
     - not measured
     - *Tile placement*
   * - tile-a2
     - ``attn_tile``
     - abutted outline, query band 45 um, density 0.55, detailed route,
       fill, GDS
     - +1.67
     - 0
     - not judged
     - 0
     - 0 (router)
     - not measured
     - *Abutted outline*
   * - tile-eco-a4
     - ``attn_tile``
     - two ECO rounds on tile-a2 (tile-eco-a3, tile-eco-a4), sign-off
       failed (three scan inputs without a port buffer, record)
     - +12.5 (sign-off, SS)
     - 0
     - +6.4 (FF)
     - not reported
     - 0
     - 4,875.4 (sign-off)
     - *Abutted outline*
   * - tile-a3
     - ``attn_tile``
     - as tile-a2 with a port buffer on each scan input, detailed route,
       fill, GDS
     - -0.5
     - -0.5
     - not judged
     - 0
     - 0 (router)
     - not measured
     - *Abutted outline*
   * - tile-eco-a6
     - ``attn_tile``
     - two ECO rounds on tile-a3 (tile-eco-a5, tile-eco-a6), sign-off fails
       the record check only (wire length 3.2% over the default outline's)
     - +11.7 (sign-off, SS)
     - 0
     - +6.2 (FF)
     - not reported
     - 0
     - 4,874.7 (sign-off)
     - *Abutted outline*
   * - top-a0
     - ``vantaa_attn``
     - abutted outline on placed tile views, scan pins on the tile's west
       edge, stopped at global route (``DRT-0073``)
     - not reached
     - not reached
     - not judged
     - not run
     - not run
     - not reached
     - *Abutted outline*
   * - top-a1
     - ``vantaa_attn``
     - abutted outline on placed tile views, density 0.70, global route
     - +2.0 after the tree
     - 0
     - not judged
     - 3,276
     - not run
     - not measured
     - *Abutted outline*
   * - top-a2
     - ``vantaa_attn``
     - abutted outline on tile-a1's views by make, density 0.62, global route
     - +2.3 after the tree
     - 0
     - -47.9 after the tree's repair
     - 6,722
     - not run
     - 4,291 after the tree
     - *Abutted outline*
   * - tile-r1
     - ``attn_tile``
     - release build by ``make signoff`` on a clean clone, detailed route,
       fill, GDS
     - -18.5 (ECO estimate on sign-off's parasitics)
     - -82.7
     - +3.9 at FF (ECO estimate)
     - 0
     - 0 (router)
     - 4,882
     - *Release build*
   * - tile-eco-r1, tile-eco-r2
     - ``attn_tile``
     - the two ECO rounds of the release build, signed off (``SIGNOFF PASS
       attn_tile: 27 passed``)
     - +7.5 (sign-off, SS)
     - 0
     - +6.0 (FF)
     - not reported
     - 0
     - 4,860.6 (sign-off)
     - *Release build*
   * - top-r1
     - ``vantaa_attn``
     - release build on tile-r1's routed views, detailed route, fill, GDS
     - -46.1 (ECO estimate on sign-off's parasitics)
     - -319.6
     - -11.4 at FF (ECO estimate)
     - 0
     - 0 (router)
     - not reported
     - *Release build*
   * - top-eco-r1 to top-eco-r4
     - ``vantaa_attn``
     - the four ECO rounds of the release build on tile-eco-r2's views; the
       fourth passed its source on unchanged
     - +2.7 (sign-off, SS)
     - 0
     - +5.0 (FF)
     - not reported
     - 0
     - 4,488.7 (sign-off)
     - *Release build*
   * - tile-s1
     - ``attn_tile``
     - SRAM setup derate build, the same inputs as tile-r1, detailed route,
       fill, GDS
     - -18.5 (ECO estimate on sign-off's parasitics)
     - -82.7
     - +3.9 at FF (ECO estimate)
     - 0
     - 0 (router)
     - 4,882
     - *SRAM setup derate build*
   * - tile-eco-s1, tile-eco-s2
     - ``attn_tile``
     - the two ECO rounds of that build, signed off (``SIGNOFF PASS
       attn_tile: 27 passed``), the same figures as tile-eco-r2
     - +7.5 (sign-off, SS)
     - 0
     - +6.0 (FF)
     - not reported
     - 0
     - 4,860.6 (sign-off)
     - *SRAM setup derate build*
   * - top-s1
     - ``vantaa_attn``
     - SRAM setup derate build on tile-s1's routed views, with the SRAMs'
       setup times derated to SS, detailed route, fill, GDS
     - -35.3 (ECO estimate on sign-off's parasitics)
     - -514.9
     - -17.0 at FF (ECO estimate)
     - 0
     - 0 (router)
     - not reported
     - *SRAM setup derate build*
   * - top-eco-s1 to top-eco-s4
     - ``vantaa_attn``
     - the four ECO rounds of that build on tile-eco-s2's views; the third
       and fourth passed their source on unchanged
     - +4.6 (sign-off, SS)
     - 0
     - +4.2 (FF)
     - not reported
     - 0
     - 4,496.4 (sign-off)
     - *SRAM setup derate build*
   * - top-z1
     - ``vantaa_attn``
     - abutted outline with a zoned spine (``OUTLINE=zoned``), density 0.75,
       global route on tile-a1's views at four threads
     - -45.9 after the tree
     - -63.6 after the tree
     - -3.1 after the tree
     - 6,617
     - not run
     - not measured
     - *Abutted outline*
   * - top-z2
     - ``vantaa_attn``
     - as top-z1 without the spine's extra M6 supply pair, global route
     - -49.0 after the tree
     - -121.0 after the tree
     - -3.0 after the tree
     - 3,649
     - not run
     - 54.0% utilization after the tree
     - *Abutted outline*
   * - top-z3
     - ``vantaa_attn``
     - as top-z2 on tile-a2's routed views, stopped in global placement
       (diverged, then ``FLW-0933``)
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not measured
     - *Abutted outline*
   * - tile-u1
     - ``attn_tile``
     - tile pin uncertainty build, the same inputs as tile-s1, detailed
       route, fill, GDS
     - -18.5 (ECO estimate on sign-off's parasitics)
     - -82.7
     - +3.9 at FF (ECO estimate)
     - 0
     - 0 (router)
     - not read
     - *Tile pin uncertainty build*
   * - tile-eco-u1, tile-eco-u2
     - ``attn_tile``
     - the two ECO rounds of that build, signed off (``SIGNOFF PASS
       attn_tile: 26 passed`` with ``--record`` and without the lock, then
       ``27 passed`` with it), the same figures as tile-eco-s2
     - +7.5 (sign-off, SS)
     - 0
     - +6.0 (FF)
     - not reported
     - 0
     - 4,860.6 (sign-off)
     - *Tile pin uncertainty build*
   * - top-u1
     - ``vantaa_attn``
     - tile pin uncertainty build on tile-u1's routed views, with 30 ps of
       setup uncertainty at the tiles' clock pins, detailed route, fill, GDS
     - -8.1 (ECO estimate on sign-off's parasitics)
     - -9.9 (ECO estimate)
     - -5.2 at FF (ECO estimate)
     - 0
     - 0 (router)
     - not reported
     - *Tile pin uncertainty build*
   * - top-eco-u1, top-eco-u2
     - ``vantaa_attn``
     - the first two ECO rounds of that build, 105 and 22 cells added, 0
       router markers
     - +5.1 after the first, +12.4 after the second (each on sign-off's
       parasitics)
     - 0
     - -2.3, then +5.1 (FF)
     - 0
     - 0 (router)
     - not reported
     - *Tile pin uncertainty build*
   * - top-eco-u3, top-eco-u4
     - ``vantaa_attn``
     - the third and fourth rounds, which passed their source on unchanged,
       signed off (``SIGNOFF OPEN vantaa_attn (not signed off): 27 passed;
       open: sdc, goals`` with ``--record``)
     - +20.1 (sign-off, SS)
     - 0
     - +5.1 (FF)
     - not reported
     - 0
     - 4,479.0 (sign-off)
     - *Tile pin uncertainty build*
