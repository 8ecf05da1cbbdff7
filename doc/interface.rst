Vantaa-ATTN interface
=====================

This document gives everything that is seen at the ports and registers of
``vantaa_attn``. The function behind it is in *Vantaa-ATTN specification*.
Every data port is a valid/ready pair on ``core_clk``: a beat transfers on a
rising edge where both are 1. A sender holds its beat and ``valid`` until the
transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
   * - ``core_clk``, ``apb_clk``
     - in
     - 1
     -
     - west
   * - ``core_rst_n``, ``apb_rst_n``
     - in
     - 1
     - asynchronous, active low
     - west
   * - ``kv_valid``, ``kv_ready``
     - in, out
     - 1
     - ``core_clk``
     - north
   * - ``kv_data``
     - in
     - 128
     - ``core_clk``
     - north
   * - ``kv_tag``
     - in
     - 8
     - ``core_clk``
     - north
   * - ``query_valid``, ``query_ready``
     - in, out
     - 1
     - ``core_clk``
     - north
   * - ``query_data``
     - in
     - 64
     - ``core_clk``
     - north
   * - ``query_last``
     - in
     - 1
     - ``core_clk``
     - north
   * - ``match_valid``, ``match_ready``
     - in, out
     - 1
     - ``core_clk``
     - south
   * - ``match_flags``
     - in
     - 32
     - ``core_clk``
     - south
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - ``core_clk``
     - south
   * - ``out_data``
     - out
     - 64
     - ``core_clk``
     - south
   * - ``out_kind``
     - out
     - 2
     - ``core_clk``
     - south
   * - ``out_row``
     - out
     - 5
     - ``core_clk``
     - south
   * - ``out_last``
     - out
     - 1
     - ``core_clk``
     - south
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - west
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - west
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``apb_clk``
     - west
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - west
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static in ``func``
     - north
   * - ``scan_in``, ``scan_out``
     - in, out
     - 109
     - ``core_clk`` (bit 12 ``apb_clk``)
     - north and south, beside each tile

``test_mode`` and ``scan_en`` must be 0 in normal operation. Scan bits 0 to 11
are the top's ``core_clk`` chains, bit 12 is its ``apb_clk`` chain, and bits
``13 + 12u`` to ``24 + 12u`` belong to tile ``u``.

KV port
-------

Each beat carries 16 E4M3 elements of one key or one value, element ``i`` of
the beat in ``kv_data[8i+7:8i]``. A key or value takes four beats, beat ``b``
holding elements ``16b`` to ``16b + 15``.

.. list-table::
   :header-rows: 1

   * - ``kv_tag`` bit
     - meaning
   * - 0
     - 0 for a key beat, 1 for a value beat
   * - 1
     - context tag (key beats)
   * - 3:2
     - chain tag (key beats)
   * - 6:4
     - position tag (key beats)
   * - 7
     - last key of its pass (key beats)

The tags are read from beat 0 of a key. On value beats bits 7:1 are ignored.
The stream of a pass with ``N`` keys is sent in this order: for
``j`` = 0 to ``N + 1``, beat ``b`` = 0 to 3, the key beat ``b`` of key ``j``
(if ``j < N``), then the value beat ``b`` of key ``j - 2`` (if ``j >= 2``). Key
and value beats therefore alternate, except over the first two keys and the
last two values of a pass. Passes follow one another with no separator, in
the order of the requests and of their present chains.

Each kind is written into its macros at one beat every four cycles, so a
full-rate stream is one beat every second cycle. ``kv_ready`` does not depend
on the kind of the beat offered, and at the start of a pass two key beats can
be taken two cycles apart. Beats of the next pass may be taken while the
current pass runs, up to two groups of each kind. From the third group of a
pass the port takes keys exactly as fast as the tiles read them.

Query port
----------

A query block is one header beat followed by the present rows, in row order
(``c`` ascending, then ``t`` ascending), eight beats a row. ``query_last``
marks the block's last beat (the header itself, for a request with no rows).

.. list-table::
   :header-rows: 1

   * - header bits
     - meaning
   * - 3:0, 7:4, 11:8, 15:12
     - ``L[0]`` to ``L[3]`` (a value above 8 is taken as 8)
   * - 23:16
     - request tag
   * - 63:24
     - ignored

Row beat ``b`` carries elements ``8b`` to ``8b + 7``, element ``8b + i`` in
``query_data[8i+7:8i]``. The header of a request waits while two requests are
unresolved.

Match port
----------

One beat per request, in request order. Bit ``8c + t`` of ``match_flags`` is
the sampler's flag for row (``c``, ``t``). ``match_ready`` is 1 only while a
request without a match beat exists. A match beat may arrive before its
request's rows have left the output; the lengths beat still waits for them.

Output port
-----------

.. list-table::
   :header-rows: 1

   * - ``out_kind``
     - beat
     - ``out_row``
     - ``out_last``
     - ``out_data``
   * - 0
     - data beat ``j`` (0 to 15) of a row
     - row number
     - 0
     - BF16 outputs ``4j`` to ``4j + 3``, output ``4j + i`` in bits ``16i+15:16i``
   * - 1
     - statistics of a row
     - row number
     - 1
     - maximum in 31:0, sum in 63:32 (FP32)
   * - 2
     - lengths of a request
     - 0
     - 1
     - accepted lengths in 3:0, 7:4, 11:8, 15:12, request tag in 23:16, zero above

Each present row leaves as 16 data beats followed by its statistics beat.
Rows leave in request order and, within a request, in row order. A lengths
beat leaves after the last row of its own request, and never inside a row.
Its place among the rows of later requests is free. Lengths beats leave in
request order. ``out_ready`` may be low at any time and holds the current
beat.

APB registers
-------------

APB3 on ``apb_clk``, 32-bit data, byte addresses. ``apb_pslverr`` is 1 on an
access to an unmapped address, and on any access to a core register while the
core is in reset or enters reset before the access ends. A write to a
read-only register completes without error and changes nothing. Reads that end
with an error return 0. Only word-aligned addresses are mapped. Bits that the
table leaves out read as 0. An access to ``ID`` ends on the first ``apb_clk``
edge after its setup phase, and any other by the fifth. A read of a core
register returns its value in one ``core_clk`` cycle during the access.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
     - home
     - contents
   * - ``0x000``
     - ``ID``
     - read
     - ``0x56414101``
     - ``apb_clk``
     - unit identifier
   * - ``0x004``
     - ``SCORE_SCALE``
     - read, write
     - ``0x3E38AA3B``
     - ``core_clk``
     - FP32 score scale, taken at the start of each pass
   * - ``0x008``
     - ``STATUS``
     - read
     - 0
     - ``core_clk``
     - bit 0 a pass is running, from its start until its last row has drained
       from the tiles, bits 2:1 unresolved requests
   * - ``0x00C``
     - ``REQUESTS``
     - read
     - 0
     - ``core_clk``
     - lengths beats transferred since reset, modulo 2^32
   * - ``0x400`` to ``0x7FC``
     - ``STATISTICS``
     - read
     - undefined
     - ``core_clk``
     - word ``w`` of the statistics memory at ``0x400 + 8w``
       (bits 31:0) and ``0x404 + 8w`` (bits 63:32)

Statistics memory words:

.. list-table::
   :header-rows: 1

   * - word
     - bits 31:0
     - bits 63:32
   * - ``32 x slot + row``
     - reported maximum
     - reported sum
   * - ``64 + slot``
     - match flags
     - tag in 39:32, accepted lengths in 43:40, 47:44, 51:48, 55:52, zero in
       63:56

``slot`` is the request number since reset, modulo 2. A row's word is written
when its statistics beat is formed, and the match word after its match beat
transfers and before its lengths beat is offered. Words of absent rows keep
their old contents.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous and active low. Every port
of a domain is idle from the moment its reset asserts, and the minimum length
of each reset is given in *Vantaa-ATTN specification*, section *Clocks and
resets*. The release is counted in rising edges of the domain's clock, where
edge 1 is the first rising edge after the reset input rises. A rise that meets
an edge can be counted either way, so you should release a reset clear of its
clock's edges when you count.

The core's two-stage reset synchronizer releases the core on edge 2 of
``core_clk``. ``kv_ready`` and ``query_ready`` come from registers that leave
their reset value on edge 3, so a beat that you hold through the reset
transfers on edge 4. ``match_ready`` stays 0 until a header has been taken, so
``kv_ready`` and ``query_ready`` are the first core ports to become ready.

.. list-table::
   :header-rows: 1

   * - reset
     - port
     - after the reset input rises
   * - ``core_rst_n``
     - ``kv_ready``, ``query_ready``
     - 0 up to ``core_clk`` edge 2, and 1 from edge 3 until that port's
       first transfer
   * - ``core_rst_n``
     - APB access to a core register
     - ends with ``apb_pslverr`` until the APB side sees the release, which
       takes at most 2 ``core_clk`` and 3 ``apb_clk`` cycles
   * - ``apb_rst_n``
     - any APB access
     - one set up on edge 1 or 2 is taken up on edge 3, and ends as one set up
       on edge 3

Conflicts and ordering
----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB read of a statistics word in the cycle that the drain writes it
     - the write goes first, the read follows and returns the new word
   * - APB write of ``SCORE_SCALE`` during a pass
     - the running pass keeps its scale, the next pass uses the new one
   * - match beat while no request waits for one
     - not accepted (``match_ready`` low) until a header arrives
   * - match beat before the request's rows have left
     - accepted, the lengths beat waits for the rows
   * - third header while two requests are unresolved
     - held (``query_ready`` low) until the oldest lengths beat leaves
   * - lengths beat ready while a row is leaving
     - waits for the row's statistics beat
   * - beat offered in the cycle in which its domain's reset asserts
     - lost, the port is idle from that moment
   * - ``core_rst_n`` alone in mid-traffic
     - every request, buffered KV beat and row is dropped; ``score_scale``
       returns to its reset value; the APB side keeps working, and core
       accesses end with ``apb_pslverr`` until the core leaves reset
   * - ``apb_rst_n`` alone in mid-traffic
     - the APB block restarts; a pending handshake is abandoned; the core keeps
       its registers and its traffic
   * - APB access to a core register pending when ``core_rst_n`` asserts
     - ends with ``apb_pslverr``, unless the core's acknowledge was already on
       its way, in which case it ends normally within three ``apb_clk`` edges
       of the assertion (a write that ends so is then cleared by the reset)
   * - APB access to a core register just after ``core_rst_n`` rises
     - ends with ``apb_pslverr`` until the APB side sees the release (see
       *Resets*)
   * - APB write captured by the core when ``apb_rst_n`` asserts
     - takes effect
   * - first cycle after a reset ends
     - a beat or an access offered then waits for its port's ready, which
       rises at the edges that *Resets* gives
