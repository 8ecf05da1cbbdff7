Tile placement
==============

Four runs took ``attn_tile`` from synthesis to detailed placement on the
full RTL with ``flow/common/orfs.sh attn_tile place`` on four cores.
Synthesis took 3 min 24 s and floorplan with placement 13 min 43 s.

Run tile-1
----------

All 76 failing endpoints were one stage, from a row-state queue register
through the queue read mux and the value product into the accumulator ring's
``input_product`` registers::

   Startpoint: u_row_state/_1971_
   Endpoint: u_accumulator_ring/input_product[1][21]$_DFF_P_
   worst slack max -116.5

The RTL was changed to register the queue read ahead of the product and to
split the dot product's beat sum into a carry-save tree. Run tile-2 met
timing with +39.0 ps.

Run tile-2
----------

A trial global route of the run's placement overflowed 1,580 times, all at
the west edge of the accumulator ring, whose flops formed one solid block
under the drain pins. The pin order was changed to interleave the value
lanes among the drain pins, so the ring's columns spread along the edge.
The same trial on runs tile-3b and tile-4 had no overflow.

Runs tile-3a and tile-3b
------------------------

Further RTL splits raised the cell area to 4,314 um2, and the old outline
(161.4 x 47.3 um) was 65.5% full after the scan swap. The outline was
derived again from the area after the swap at 60%.

Run tile-4
----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 168.966 x 49.680 um
   * - utilization after the swap, after placement
     - 59.9%, 59.0%
   * - WNS, TNS
     - +15.9 ps, 0
   * - scan chains
     - 12 chains of 382 to 383 flops
   * - slice registers off their sites
     - 0 of 3,937 (largest distance 0.000 um)
   * - ``signoff run --early``
     - lock, placement, exceptions, constrained and sdc pass

The tightest stage is ``u_score_path/u_scale`` from ``exact_negative`` to
``normal_magnitude`` (conditional negate, leading-zero count and normalizing
shift in one cycle, 22 cell levels). Hold was not judged at placement.

Placement density
-----------------

The routed tile of run tile-9 leaves its south-west corner nearly without
cells, while the rows under the spine edge are full. The map gives the cell
area over the bin area in 33 x 10 bins of 5.05 x 4.75 um over the core,
after placement (``3_place.odb``, top), in the final database
(``6_final.odb``, middle), and by the unit that owns most of each bin after
placement (bottom, paler where the bin is emptier). Fill, decap and tap cells
are left out. North is up, and the spine edge is north. Short black marks
show the pins, and the dark dots in the bottom panel the slice registers.
``scripts/studies/tile_cells.tcl`` lists the cells and pins of a database,
and ``scripts/studies/tile_density.py`` draws the map and prints the tables.

.. image:: ../doc/pictures/tile_density.png

.. list-table:: Density by quarter after placement (% of the quarter's area)
   :header-rows: 1

   * - quarter
     - all cells
     - query ring
     - score path
     - accumulator ring
     - row state
     - others
   * - north-west
     - 66.7
     - 12.8
     - 50.8
     - 0.0
     - 1.1
     - 2.1
   * - north-east
     - 74.1
     - 0.0
     - 6.1
     - 64.4
     - 0.5
     - 3.1
   * - south-west
     - 45.5
     - 2.0
     - 38.0
     - 0.0
     - 4.9
     - 0.5
   * - south-east
     - 48.5
     - 0.2
     - 0.5
     - 31.6
     - 13.6
     - 2.5
   * - core
     - 58.7
     - 3.7
     - 23.9
     - 24.0
     - 5.0
     - 2.1

The final database reads 69.9, 79.7, 45.7 and 49.8% in the same quarters
(61.3% over the core). Its 1,029 hold cells and the clock tree's buffers went
mostly to the north, and the south-west corner stayed as it was.

.. list-table:: Units after placement
   :header-rows: 1

   * - unit
     - cell area (um2)
     - slice registers and where their columns stand
     - share in the north-west, north-east, south-west, south-east quarter
   * - ``u_query_ring``
     - 296.4
     - 512, x = 1.8 to 10.0 um, y = 21.6 to 47.2 um (96 rows, staggered by 6)
     - 85, 0, 13, 1%
   * - ``u_score_path``
     - 1,891.6
     - 886, x = 28.0 to 93.5 um, y = 40.0 to 47.2 um (28 rows)
     - 53, 6, 40, 1%
   * - ``u_accumulator_ring``
     - 1,902.2
     - 2,539, x = 107.1 to 166.4 um, y = 23.5 to 47.2 um (89 rows)
     - 0, 67, 0, 33%
   * - ``u_row_state``
     - 399.0
     - none
     - 5, 2, 25, 68%
   * - others (port buffers, the port gate, top-level cells)
     - 162.5
     - none
     - 25, 38, 6, 30%

Cause
~~~~~

Nothing pulls cells into the corner. Every pin but the scan pins stands on
the spine edge: the query band's 39 pins from x = 0.6 to 10.7 um, the score
band's 42 from 11.9 to 98.3 um and the accumulator band's 99 from 99.8 to
168.1 um, with ``core_clk`` at 84.5 um. The slice script hangs all three
units' registers from that edge. Because each band's width follows its
unit's share of the cell area, the query band is 10.7 um wide, its 32
columns stand closer than a register is wide, and the columns are staggered
six rows apart. The query ring therefore reaches 96 rows down the west edge
but holds little logic besides its registers. The score path's registers
fill only the top 28 rows from x = 28 to 93.5 um. Its 1,892 um2 of logic
hangs below them and leans west toward the query ring that it reads, so its
lower edge climbs from the south edge at x = 35 um to y = 20 um at
x = 11 um. The row state sits in the south middle, between the score path
and the accumulator ring. In the empty corner only the scan pins of chains 0
and 1 stand, and each pulls one flop.

The density setting lets the corner stay empty. ``PLACE_DENSITY`` is 0.66, and
the timing-driven and routability passes raised it to 0.674 (GPL-0110,
GPL-0063). The 4,823 fixed cells (slice registers and taps, 1,461 um2) leave
6,466 um2 of the core for 3,416 um2 of movable cells, a utilization of 52.8%
(GPL-0019). Packed to 0.674 those cells need only 5,068 um2, so about 1,400
um2 may stay empty, and the placer leaves it where no net pulls. The map has
30 bins under 10% (721 um2). The 23 of them in the south-west quarter (552
um2) cover everything west of x = 11 um below y = 20 um, widening to x = 31 um
below y = 11 um, and the lowest row from x = 47 to 72 um. The other seven lie
in the lowest row from x = 112 to 132 um and east of 153 um.

What a new floorplan should do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abutted outline (``OUTLINE=abutted``, 171.72 x 48.87 um, 181 rows) has a
core of 169.56 x 46.71 um, 7,920 um2, the area of this one (7,927 um2). At the
same density setting about the same 1,400 um2 stays free, and it again gathers
where no net pulls. That outline first put all 24 scan pins on the west edge
from 1.5 um above the outer corner, inside today's empty corner, where the
scan ports' buffers and the first and last flop of each chain would find room.
Since commit 9aa519a the pins stand down the west edge from the spine corner
instead, beside the query ring's columns at 85 to 89%, so the 24 scan nets
must find their room there and nothing reaches the corner. With the pins at
the outer corner, the stitch should start and end every chain at the west end,
and a tile that fixed the hold at its own ``scan_in`` pins against a negative
``-min`` input delay would put those cells in the corner too. The top now
spends 324 delay cells on that hold in its own rows (*Top ECO*, *Hold cells by
clock gate tree*).

Wherever the pins stand, two changes would let the logic use the corner. A
query band wider than the unit's area share (at least 32 x 1.40 um, about
45 um, for columns without a stagger) keeps the query ring in its top 16
rows, so the score path's logic can spread west and south beneath it. A
``PLACE_DENSITY`` near the movable utilization (about 0.55 to 0.60) lets the
placer spread the score path and the row state over the whole core, at some
cost in wire length. Neither was tried on this outline, which stays as it
was signed off.

Applied to the abutted outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abutted tile (``OUTLINE=abutted``, *Abutted outline*) takes both
changes, in ``flow/attn_tile/config.mk``: a query band of 45 um
(``TILE_QUERY_BAND``) and a ``PLACE_DENSITY`` of 0.55. Its scan pins already
stand at the west end of the spine edge, so only the band and the density
were left to try. Studies p1 to p3 placed the abutted tile's netlist with
``make OUTLINE=abutted attn_tile-place`` in folders of their own, the
setting under study given in the environment. Runs tile-a2 and tile-a3
are make builds of the chosen settings (*Abutted outline*, Tile). The same
two scripts as above read each ``3_place.odb``.

.. list-table:: Abutted tile after detailed placement
   :header-rows: 1

   * - run
     - query band (um)
     - density set (after the routability and timing passes)
     - query ring rows deep
     - score path rows deep
     - bins under 10% (of them south-west)
     - south-west quarter
     - setup slack, ideal clock (ps)
   * - tile-a1
     - 10.5 (area share)
     - 0.66 (0.674)
     - 96
     - 28
     - 23, 595 um2 (20)
     - 36.8%
     - +11.1
   * - p1
     - 45
     - 0.58 (0.593)
     - 32
     - 56
     - 9, 233 um2 (8)
     - 41.1%
     - +2.2
   * - p2
     - 55
     - 0.58 (0.596)
     - 16
     - 57
     - 11, 285 um2 (10)
     - 41.0%
     - +18.4
   * - p3, tile-a2, tile-a3
     - 45
     - 0.55 (0.563)
     - 32
     - 56
     - 2, 52 um2 (1)
     - 45.3%
     - +32.3 (tile-a3 +29.8)

The band alone (p1) moved the score path's logic west under the query ring,
but the two lowest bin rows west of x = 50 um stayed empty. The estimate of
45 um for columns without a stagger was wrong. The key_valid and key_tag pins
share the band, so the 32 key_data pins that set the columns stand 1.15 um
apart, less than a scan flop and a site (1.40 um), and the columns still
stagger by two rows. A band of 55 um removes the stagger (p2) and keeps the
ring in its top 16 rows, as foreseen, but fills the corner no better. The
density is what fills it. At 0.55 (p3) the placer packs the movable cells to
0.563 against their utilization of 0.528, and one bin of the south-west
quarter stays under 10%. The band stays at 45 um, since 55 um gains nothing
in the corner and narrows the score band to 41 um. The slack after
placement moves by 30 ps between studies on the same netlist, along the
same ``u_score_path/u_scale`` path, so it is read here as the placer's
spread and not as an effect of either setting.

