Vantaa-ATTN specification
=========================

Vantaa-ATTN verifies speculative-decode drafts. For each request it computes
causal attention for up to four draft chains of eight tokens against a
committed context, and it reduces the sampler's match flags to accepted chain
lengths. The unit runs at 1.0 GHz on ASAP7. Eight identical ``attn_tile``
partitions hold the arithmetic, and the top level ``vantaa_attn`` holds the
memories, the feeders, the sequencer, the normalizer, the reducer and the APB
block.

The ports, the beat formats and the register map are in the interface
document (*Vantaa-ATTN interface*). This document gives the function, the
arithmetic, the timing of a pass, the resets and the physical plan.

Requests, chains and passes
---------------------------

A request has up to four chains (``c`` = 0 to 3) of up to eight draft tokens
(``t`` = 0 to 7), which gives up to 32 query rows. Row (``c``, ``t``) has row
number ``8c + t``. The header of the request's query block gives the length
``L[c]`` of each chain (0 to 8, where 0 means that the chain is absent) and an
8-bit request tag.

The request runs as one pass for each present chain, in increasing ``c``. In
pass ``c``, tile ``t`` holds row (``c``, ``t``) when ``t < L[c]``. A tile at or
beyond the chain's length holds no row in that pass, stays idle and drains
nothing. A request whose four lengths are all 0 has no pass and produces no
rows.

The KV stream of a pass carries the committed context keys, followed by the
draft keys of chain ``c``. Each key carries three tags: context, chain and
position. Tile ``t`` keeps a key when its context tag is 1, or when its chain
tag equals ``c`` and its position tag is at most ``t``. A key that is not kept
leaves the row's state exactly as it was. The stream of a pass holds at least
one key, and its last key carries the last tag.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - query, key and value elements
     - FP8 E4M3 (bias 7, no infinity, ``S.1111.111`` is NaN, largest 448)
   * - dot product
     - 44-bit two's complement fixed point, least significant bit 2^-18
   * - score, scaled score, running maximum, running sum, accumulators
     - FP32
   * - probability ``p``
     - BF16
   * - rescale ``alpha``
     - an exact power of two, 2^-k with integer k >= 0
   * - output elements
     - BF16

Every FP32 and BF16 result in this unit is rounded to nearest, ties to even
(RNE), from the exact value of the operation. Subnormals are flushed to zero:
an operand whose magnitude is below 2^-126 is read as zero of its own sign,
and a result whose magnitude after rounding to the format's precision (with an
unbounded exponent) is below 2^-126 is replaced by zero of its own sign. The
only NaN that the unit produces is the canonical one (``0x7FC00000`` in FP32,
``0x7FC0`` in BF16). The sign of an exact zero sum follows IEEE 754: ``+0``
unless both addends are ``-0``, and a zero product has the exclusive OR of
its operands' signs.

An E4M3 element with exponent field ``e`` and mantissa field ``m`` has the
value ``(-1)^s x M x 2^(E-10)``, with ``M = 8 + m`` and ``E = e`` for ``e`` from
1 to 15, and ``M = m`` and ``E = 1`` for ``e = 0``. The exception is
``e = 15, m = 7``, which is NaN.

Row arithmetic
--------------

Each tile computes the following for its row, for every kept key in stream
order.

Dot product and score
~~~~~~~~~~~~~~~~~~~~~

The product of query element ``q`` and key element ``k`` is exact. In units
of 2^-18 it is the integer ``P = (-1)^(sq+sk) x Mq x Mk x 2^(Eq+Ek-2)``. The 64
products of a key are summed exactly in the 44-bit accumulator, whose
magnitude stays below 2^42, so the sum does not depend on the order of the
terms. The score is that integer times 2^-18, rounded to FP32 (RNE). A zero
sum gives ``+0``. If any query or key element of the key is NaN, the score is
NaN.

The scaled score is ``s = FTZ(RNE32(score x score_scale))``, following IEEE 754
for special operands (``0 x inf`` and any NaN operand give NaN, overflow gives
an infinity). ``score_scale`` is the FP32 register of that name, ``0x3E38AA3B``
(log2(e)/8) after reset. A subnormal ``score_scale`` is taken as zero in
this product, and the register returns it as written.

If ``s`` is NaN or an infinity, the row becomes a NaN row. A NaN row ignores
every later key, and its output is fixed (see the normalizer).

Running maximum and reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The running maximum ``m`` is the largest scaled score of the kept keys so far.
On the row's first kept key ``m = s``. On every later kept key ``m`` becomes
``s`` only when ``s > m`` in value, so ``+0`` and ``-0`` compare equal and
leave ``m`` as it was.

The row rescales its state against the reference ``R = ceil(m)``, the least
integer not below ``m``, held as FP32 (a zero reference is ``+0``). Because
``R`` is an integer, the rescale factor ``alpha = 2^(R_old - R_new)`` is an
exact power of two, and a slow rise of the maximum is kept exactly. This
choice is settled by the plan's review (*Design review*, case R2-1).

``k = R_new - R_old`` is an exact integer, 0 when the reference did not move.
Scaling ``x`` by ``alpha`` changes only its exponent, and is followed by the
flush to zero, so ``x x 2^-k`` is zero of ``x``'s sign once ``k`` is large
enough.

Probability
~~~~~~~~~~~

``d = RNE32(R_new - s)``, which is at least ``+0``, and may be ``+inf``. The
probability is ``p = 2^-d``, evaluated as follows.

1. If ``d >= 128`` (infinity included), ``p = +0``.
2. Otherwise let ``D = floor(d x 2^16)``, taken exactly from the FP32 value of
   ``d``. ``I = floor(D / 2^16)`` (0 to 127), ``F = D mod 2^16``,
   ``i = floor(F / 1024)`` (0 to 63) and ``r = F mod 1024``.
3. ``y = T[i] - floor((T[i] - T[i+1]) x r / 1024)``, an integer from 32768 to
   65536, with the table ``T`` below and ``T[64] = 32768``.
4. ``p = y x 2^(-16-I)`` rounded to BF16 (eight significant bits, RNE), then
   flushed to zero if below 2^-126.

The table holds ``T[i] = round(65536 x 2^(-i/64))`` for ``i`` = 0 to 63:

.. code-block:: text

   i  0-7    65536 64830 64132 63441 62757 62081 61413 60751
   i  8-15   60097 59449 58809 58176 57549 56929 56316 55709
   i 16-23   55109 54515 53928 53347 52773 52204 51642 51085
   i 24-31   50535 49991 49452 48920 48393 47871 47356 46846
   i 32-39   46341 45842 45348 44859 44376 43898 43425 42958
   i 40-47   42495 42037 41584 41136 40693 40255 39821 39392
   i 48-55   38968 38548 38133 37722 37316 36914 36516 36123
   i 56-63   35734 35349 34968 34591 34219 33850 33486 33125

The same procedure, written ``E(D)`` below with result ``(y, I)``, also gives the
correction of the reported sum in the normalizer.

Running sum and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the row's first kept key, ``l = p``, and every accumulator entry
``j`` = 0 to 63 is loaded with ``acc[j] = FTZ(p x v[j])``, where ``v[j]`` is
element ``j`` of the key's value. Nothing left in the ring from reset or from
an earlier row reaches the result.

On each later kept key:

* ``l = FTZ(RNE32(FTZ(l x 2^-k) + p))``
* ``acc[j] = FTZ(RNE32(FTZ(acc[j] x 2^-k) + FTZ(p x v[j])))``

``p x v[j]`` is exact before the flush (a BF16 significand times an E4M3
significand fits in 24 bits). If ``v[j]`` or ``acc[j]`` is NaN, the new
``acc[j]`` is the canonical NaN. No infinity can arise: ``|p x v| <= 448`` and
the sum of the ``p`` of a row is bounded by its number of keys.

Normalizer
~~~~~~~~~~

After a pass each row is drained as ``m``, ``l`` and the 64 entries. The
normalizer produces 64 BF16 outputs, the FP32 maximum and the FP32 sum.

.. list-table::
   :header-rows: 1

   * - row
     - outputs ``o[j]``
     - maximum
     - sum
   * - empty (no kept key)
     - ``0x0000``
     - ``0xFF800000`` (-inf)
     - ``0x00000000``
   * - NaN row
     - ``0x7FC0``
     - ``0x7FC00000``
     - ``0x7FC00000``
   * - otherwise
     - ``FTZ(RNE_BF16(acc[j] x rcp))``, ``0x7FC0`` where ``acc[j]`` is NaN
     - ``m``
     - ``FTZ(RNE32(l x w))``

``rcp = RNE32(1 / l)``. Because the entry whose score set the maximum has
``p >= 0.5``, ``l >= 0.5`` in a row that is neither empty nor NaN. Each output
is the exact product ``acc[j] x rcp`` rounded once to BF16.

The sum that the row reports is taken against the true maximum ``m``, not
against the reference ``R``. The factor ``w`` approximates ``2^(R - m)``. Let
``D' = floor((m - R + 1) x 2^16)``, which is 65536 when ``m`` is an integer and
otherwise the first 16 bits of the fraction ``m - floor(m)``. With
``(y, I) = E(D')``, ``w = y x 2^(1-16-I)``, and ``l x w`` is rounded once.

Reducer
~~~~~~~

The sampler returns one 32-bit match beat for each request, in request order.
Bit ``8c + t`` says that the draft token of row (``c``, ``t``) was accepted.
The accepted length of chain ``c`` is the number of consecutive ones from bit
``8c`` upward, clamped to ``L[c]``. The four lengths and the request's tag go
out as one lengths beat.

Tile datapath
-------------

A tile holds one query row. With ``LANES`` = 4 it advances one key every 16
beats.

.. list-table::
   :header-rows: 1

   * - structure
     - size
     - job
   * - query ring
     - 64 E4M3 elements, 512 flops
     - rotates ``LANES`` elements on every key beat
   * - score path
     - ``LANES`` products a beat, 44-bit accumulator, FP32 conversion, scale
       multiplier, maximum, reference, subtraction, one table and interpolator
     - gives ``p`` and ``k`` for each key
   * - ``p`` and ``k`` queue
     - 4 entries
     - holds each key's factors until its values arrive
   * - row state
     - ``m``, ``R``, ``l``, first-key and NaN flags
     - updated once a key
   * - accumulator ring
     - 64 FP32 entries, 2,048 flops and the lanes' stages
     - rotates ``LANES`` entries on every value beat through ``LANES`` lanes

The broadcast delivers the key stream and the value stream of a pass in lock
step. In broadcast beat ``n`` of a pass, key beat ``n`` (if ``n < 16N``) and
value beat ``n - 32`` (if ``n >= 32``) arrive together, where ``N`` is the
number of keys in the pass. Value beat ``16k + j`` carries elements ``4j`` to
``4j + 3`` of the value of key ``k``, so a key's values arrive exactly 32 beats
after its key elements. A beat may be withheld (a gap), but key and value beats
are withheld together.

From the last key beat of key ``k`` to the moment its ``p``, ``k``, running
maximum and reference are ready, the tile takes exactly 13 cycles. The
running sum ``l`` follows at cycle 18 through its own adder, whose loop of 5
cycles is well inside the 16 cycles between keys. Key ``k + 1``'s last
beat is 16 beats later, and key ``k``'s first value beat at least 17 cycles
later, so the loop is met by construction, with no hazard on the running
maximum.

Each lane handles one ring position. On a value beat the ring moves ``LANES``
entries, and the entries at the lanes are combined with the ``LANES`` value
elements of the beat. Over the 16 value beats of a key every entry meets a lane
exactly once. A lane's pipeline stages are part of the ring, so the ring's
length in beats is 16 whatever the lanes' depth.

Query ring load
~~~~~~~~~~~~~~~

At a pass change the query feeder loads a tile's row over the key and value
broadcast wires: eight load beats of 64 bits, beat ``b`` carrying elements
``8b`` to ``8b + 7``. The load may overlap the tile's drain, because the drain
reads only the accumulator ring.

Drain
~~~~~

A tile drains its row on request of the top. Each drain pull returns one
64-bit drain beat a fixed ``DRAIN_LATENCY`` cycles later. Pull 0 returns the
statistics beat (``m`` and ``l``, with ``m = 0xFF800000`` for an empty row and
``0x7FC00000`` for a NaN row). An empty row drains ``+0`` entries, and a NaN
row drains canonical NaN entries and a canonical NaN ``l``; the normalizer
reads neither. Pulls 1 to 32 return entries ``2j - 2`` and
``2j - 1``. The top may pull a tile's row from 8 cycles after the tile's last
value beat of the pass.

Top level
---------

KV feeder
~~~~~~~~~

Key groups of 16 keys (64 beats of 128 bits) are written into two
``fakeram7_256x32`` macros in turn, and value groups into two more. A 128-bit
beat is written as four 32-bit words in four cycles, so the key write and the
value write each take at most one beat every four cycles. Key ``j`` of a group
occupies words ``16j`` to ``16j + 15``, word ``w`` holding elements ``4w`` to
``4w + 3``. The tags of each group's 16 keys are kept in flops. A group ends
after 16 keys or at a key with the last tag, and the next group of either kind
goes to the other macro.

Each macro is read for 256 cycles and written for 256 cycles in every 512. A
group can be read only when it is complete, and a macro can be written only
after its group has been read. The KV port therefore carries the value beats
of key ``k - 2`` interleaved with the key beats of key ``k``, one beat every
second cycle, as the interface document states. Every idle cycle on the port
within a pass then stalls the tiles, because there is no slack.

Each kind has a two-beat buffer between the port and its macros, because a
value beat reaches the port two cycles after its key beat and key beats must
be taken before their macro frees. The feeder holds ``kv_ready`` low while two
key groups have been taken but not yet read and the value side already holds
its next group. It reopens at word 8 of the last key of the group being read,
so from the third group of a pass the port takes keys exactly as fast as the
tiles read them.

Query feeder
~~~~~~~~~~~~

Query blocks are written into two ``fakeram_256x64`` macros, one per request
slot (request number modulo 2). Row (``c``, ``t``) occupies words
``64c + 8t`` to ``64c + 8t + 7``. At a pass change the feeder reads each
present row and loads it into its tile.

Sequencer
~~~~~~~~~

The sequencer runs each request's passes in order. A pass starts when its
rows are loaded, the previous pass is drained and the pass's first key group
is complete. The sequencer then issues the broadcast beats of the pass, with
gaps only while the next group is not yet complete. After the last value beat
it waits for the tiles, drains the rows ``t = 0`` to ``L[c] - 1`` one after
another through the normalizer, and loads the next pass's rows. ``out_ready``
low stalls the drain, and with it the next pass. ``score_scale`` is sampled at
the start of each pass.

A pass of ``N`` keys takes ``16N + 32`` broadcast beats. ``row_start`` comes one
cycle before the first key beat. The first drain pull reaches each tile 8
cycles after its last value beat, the next ``row_start`` follows 2 cycles after
the last pull, and the next pass's rows are loaded while the previous pass
drains. A pass's rows are loaded only once the whole query block of its
request has arrived.

Requests and match beats
~~~~~~~~~~~~~~~~~~~~~~~~

A request is unresolved from its header until its lengths beat has left. At
most two requests are unresolved. The header of a third waits (``query_ready``
low) until the oldest is resolved. Each unresolved request keeps its lengths and
tag in flops. A match beat is accepted only while some request has no match
beat yet, and it belongs to the oldest such request. A request's lengths beat
leaves once its match beat has been accepted and its last row has left,
between two rows of any later request and never inside a row. This rule
settles the plan's review (*Design review*, case R2-3).

Row statistics memory
~~~~~~~~~~~~~~~~~~~~~

The ``fakeram7_128x64`` macro holds, for the last two requests, each present
row's reported maximum and sum at word ``32 x slot + row`` and the request's
match record at word ``64 + slot``. APB reads it through the core.

Throughput
----------

Within a pass the tiles advance one key every 16 cycles when the KV port
carries one beat every second cycle in the stated order. The testbench's
sustained workload measures this as ``FIGURE key_cycles``, the mean number of
cycles between the first beats of successive keys accepted at the KV port,
counted from the third group of each pass. From the third group on both group
buffers are full, so the port advances exactly as fast as the tiles take keys.
The first two groups of a pass can be written ahead during the previous pass
change, and are left out of the mean.

``FIGURE request_cycles`` is the mean number of cycles from the acceptance of
a request's header to its last row's statistics beat.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 1.0 ns (``func``), 10 ns (``shift``)
     - everything but the APB block
   * - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``
     - the APB block

The unit is specified at these periods only. ``apb_clk`` may stop while no
APB access is pending.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Every other flop has a synchronous reset. The
synchronizer outputs gate ``kv_ready``, ``query_ready``, ``match_ready``,
``out_valid`` and ``apb_pready``, so every port is idle from the moment its
reset asserts. A beat offered in the cycle in which reset asserts is lost.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``core_rst_n``
     - every core register, both feeders, all requests, the tiles, the
       ``score_scale`` register; a pending APB access to the core ends with
       ``apb_pslverr``
     - 50 ns with both clocks running
   * - ``apb_rst_n``
     - the APB block and any pending handshake; core registers keep their
       values
     - 50 ns with both clocks running
   * - both
     - everything
     - 50 ns

The core reset's 50 ns covers five ``apb_clk`` periods, so the APB side always
sees it through its synchronizer, ends a pending access and withdraws its
request. This settles the plan's review (*Design review*, case R2-2).

Clock gates sit on the rings, the pipeline groups and every idle unit. Their
test enable is ``scan_en``, and the local reset is ORed into every functional
enable, so that a synchronous reset reaches registers behind a closed gate.

Tile ports
----------

``attn_tile`` has one parameter, ``LANES`` (4). Every input is sampled on the
rising edge of ``core_clk``. All pins but the scan pins sit on the spine edge
in the order of the datapath bits.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - clock, entering in the middle of the spine edge
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered in the top
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also every clock gate's test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - scan chains, on the tile's outer edge
   * - ``key_valid``
     - in
     - 1
     - a key beat of the pass
   * - ``key_data``
     - in
     - 8 x ``LANES``
     - key elements ``4j`` to ``4j + 3`` on key beat ``16k + j``
   * - ``key_tag``
     - in
     - 6
     - read on beat 0 of each key: context (bit 0), chain (2:1), position (5:3)
   * - ``value_valid``
     - in
     - 1
     - a value beat of the pass
   * - ``value_data``
     - in
     - 8 x ``LANES``
     - value elements ``4j`` to ``4j + 3`` on value beat ``16k + j``
   * - ``row_start``
     - in
     - 1
     - one-cycle pulse that begins a pass and reads ``row_active`` and ``row_chain``
   * - ``row_active``
     - in
     - 1
     - the tile holds a row in this pass
   * - ``row_chain``
     - in
     - 2
     - the pass's chain ``c``
   * - ``row_position``
     - in
     - 3
     - the tile's position ``t``, tied in the top
   * - ``row_scale``
     - in
     - 32
     - ``score_scale`` for the pass, steady from ``row_start`` to the pass's end
   * - ``row_load``
     - in
     - 1
     - a query load beat on ``{value_data, key_data}``
   * - ``drain_pull``
     - in
     - 1
     - asks for the next drain beat
   * - ``drain_valid``
     - out
     - 1
     - a drain beat, exactly ``DRAIN_LATENCY`` = 2 cycles after its pull
   * - ``drain_data``
     - out
     - 64
     - statistics (``l`` in 63:32, ``m`` in 31:0) or two entries (the higher
       one in 63:32)

A pass at a tile runs as follows. ``row_start`` comes at least one cycle
before the pass's first key beat, and after the eight ``row_load`` beats of
the row. Key and value beats follow as the broadcast gives them. The top pulls
the drain from 8 cycles after the last value beat, 33 pulls for an active
tile and none for an idle one, with any gaps. The next ``row_load`` beats may
come at any time after the last value beat, and the next ``row_start`` after
the last drain pull's beat has left. Between ``rst_n`` and the first
``row_start`` the tile is idle and ``drain_valid`` is 0.

Physical plan
-------------

Tile outline
~~~~~~~~~~~~

The tile's core holds its cell area after the scan swap at 60%. Every
``DFFHQN`` flop is counted at the area of its ``SDFH`` twin, because the swap
follows the floorplan. Run tile-4 of *Runs* gives:

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - cell area after synthesis (4,591 flops)
     - 4,363.2 um2
   * - cell area after the scan swap
     - 4,751.2 um2
   * - core area at 60%
     - 7,919 um2
   * - core, 176 rows
     - 166.806 x 47.52 um
   * - die (core inset 1.08 um)
     - 168.966 x 49.680 um

The long edge faces the spine. The scan pins sit on the outer edge, and
every other pin on the spine edge in datapath order, with the value lanes
interleaved among the drain pins so that the accumulator ring's columns
spread along the edge. ``core_clk`` enters in the middle of the spine edge.

Tile port budgets
~~~~~~~~~~~~~~~~~

Each tile input is driven by a spine register about 70 um away, and each
output is captured by one. Both budgets are 250 ps from the mean clock
arrival, with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - part of an input path at the slow corner
     - ps
   * - spine register clock to output
     - 60
   * - buffer driving 12 fF
     - 25
   * - 70 um of wire
     - 15
   * - spine register off the mean arrival (5% of the period)
     - 50
   * - margin
     - 100
   * - input delay
     - 250

An output sees the same buffer, wire and skew, with the spine register's
setup of 25 ps in place of its clock to output, so 250 ps serves there too.
In ``shift`` the scan ports have 2.5 ns each way.

Top outline
~~~~~~~~~~~

The top's utilization counts its own cells and SRAMs over the die less the
tiles. The floorplan script solves for the 7:1 die that gives 53%, then
shares its height out to the spine, with a spine of at least 37 rows
(9.99 um). The west end takes the rest of the 7:1 length, and at least the
width of the wider SRAM tier with a column of rows beside it. The tiles stand
in two rows of four, the south row in R0 and the north row mirrored (MX),
each one row (0.81 um) in from its die edge so that the tile's outer scan
pins can be reached. The tile pitch and the west end's width are multiples
of 0.432 um, the common step of the site and the M5 tracks, which gives
2.106 um channels. The seven SRAMs stand in two tiers in the west end,
unrotated, with their pins toward the logic.

With the hardened tile (168.966 x 49.680 um) the spine sits at its least
height, and the die is 776.790 x 110.970 um with a 94.8 um west end. The
top's utilization is then 37.3% at the floorplan. No spine height reaches
53% at 7:1 with this tile, because the tile is 40% larger than planned and
the top's logic about twice the planned area. A 7 um spine does not route
that logic: about 400 nets cross each tile column against about 370
horizontal tracks. The spine's 37 rows keep the gap between the tile rows
under the 10 um channel limit.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - APB, with ``core_clk``, ``apb_clk`` and both resets across the spine
   * - north, over the west end
     - query, KV, ``test_mode``, ``scan_en`` and the top's own scan bits
   * - south, over the west end east of the SRAM tier
     - match and output
   * - north and south, over each tile
     - that tile's scan bits, across the edge strip from its scan pins

The figures of each run are in *Runs*.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - width and pitch (um)
     - job
   * - tile
     - M1, M2
     - 0.018 rails every row
     - cell rails
   * - tile
     - M5, M6
     - 0.12 and 0.288, every 5.4
     - straps; the M6 straps are the tile's supply pins
   * - top
     - M7
     - 0.544, every 10.8
     - joins the tiles' and the SRAMs' M6 straps
   * - top
     - M8, M9
     - 1.6, every 9.6 and 8.0
     - the die's grid, fed from the bumps
   * - SRAM
     - M5, M6
     - 0.12 every 2.16, 0.288 every 5.4
     - reach the macros' M4 supply bars

The IR limit of 3% is shared as 1.0% for the tile and 2.0% for the top,
because their drops add. The top's analysis feeds each rail at points on M9
under an assumed bump grid: 16 um bumps on a 25 um grid with the rails
alternating, so each rail has a bump every 50 um. Each 256x64 SRAM counts
3 mW and every other SRAM 2 mW.

Clock plan
~~~~~~~~~~

``core_clk`` enters at the west end and runs along the spine as a trunk with
a tap at each tile column. A root cell at the west edge drives two cells at
the middle of the four columns. The first feeds a cell between columns 0
and 1 and one between columns 2 and 3, each of which drives the taps of its
two columns, so that every column is reached through the same length of
trunk. The second carries the clock back to the west end's tap. Each tap
drives its column's two tile clock pins and the column's spine registers,
whose tree the builder makes below the tap, balanced to the tile's insertion
delay from its views (192 to 241 ps at SS). Each tile builds its own tree
from its clock pin. Port budgets count from the mean clock arrival at the
top's own registers, so the tree's latency is credited to the ports, and
the port registers must stay within 5% of the period of that mean.
``apb_clk`` has its own tree in the west end. The SRAMs' clock pins are hung
on the register tree after it is built, so that the tree builder does not
clock them ahead of their registers.

Scan chains
~~~~~~~~~~~

Every flop is a scan flop, and chains hold at most 400 flops within one
partition and one clock. The flow swaps the flops after the floorplan and
stitches the chains by location after global placement, keeping each
synchronizer's second stage right behind its first, so that no chain ends on
a first stage.

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - chains
     - scan bits
   * - ``attn_tile``
     - 4,584
     - 12 on ``core_clk``, 382 flops each
     - the tile's ``scan_in[11:0]`` and ``scan_out[11:0]``
   * - ``vantaa_attn``
     - 4,673
     - 12 on ``core_clk`` of 382 or 383, one on ``apb_clk`` of 84
     - bits 0 to 11 and bit 12; tile ``u`` takes bits ``13 + 12u`` to
       ``24 + 12u``

RTL freeze
----------

The RTL is frozen at commit cf8b954, the last commit that changed ``rtl/``.
The tile was routed and closed, and the top was placed, clocked and routed globally, on
that RTL without further change. From here on an RTL change needs a reason
from a report, a review finding or a failing test, and the change names it.
