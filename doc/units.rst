Units and their boundaries
==========================

The block is one flat level, ``pcie_rxtl``, built from eight units and a few
wrappers. This note fixes what crosses between units, cycle by cycle, so that each
unit can be written and tested on its own. Edges are counted as in the completion
latency budget of the plan: edge 1 is the first rising lclk edge after the one at
which a beat is accepted on ``rx_``.

Conventions
-----------

- Every lclk unit has ports ``clk`` (lclk after its root mux), ``rst`` (synchronous,
  active high, from the lclk reset synchronizer) and ``scan_en``. A unit registers
  ``rst`` once before use, to cut the fanout of the reset tree. A unit never holds
  a port that accepts a transfer ready while its registered reset is high.
- A "read at edge E" means the read address is taken by the memory at edge E. Read
  data is then held in a register from edge E+1, with a matching ``*_data_valid``.
- Wide register groups (bank write and capture registers, window entries, slot map,
  egress write register) are clocked through ``rxtl_clock_gate`` with the enable
  ORed with ``rst``.
- Shared types and constants are in ``rxtl_pkg``.

Instance names
--------------

The floorplan finds macros by these names, so keep them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Macros inside
   * - ``u_lclk_mux``, ``u_fclk_mux``, ``u_pclk_mux``
     - ``rxtl_clock_mux``
     -
   * - ``u_lrst_sync``, ``u_frst_sync``, ``u_prst_sync``
     - ``rxtl_reset_sync``
     -
   * - ``u_ingress``
     - ``rxtl_ingress``
     -
   * - ``u_tag_table``
     - ``rxtl_tag_table``
     - ``u_rf_even``, ``u_rf_odd`` (``rxtl_rf_128x64``)
   * - ``u_cpl_buffer``
     - ``rxtl_cpl_buffer``
     - ``u_bank0_lo`` .. ``u_bank3_hi`` (``rxtl_ram_256x128``)
   * - ``u_posted_buffer``
     - ``rxtl_posted_buffer``
     - ``u_bank0_lo``, ``u_bank0_hi``, ``u_bank1_lo``, ``u_bank1_hi``
   * - ``u_header_queue``
     - ``rxtl_header_queue``
     - ``u_posted_lo``, ``u_posted_hi``, ``u_nonposted_lo``, ``u_nonposted_hi``
       (``rxtl_rf_128x64``)
   * - ``u_order_engine``
     - ``rxtl_order_engine``
     -
   * - ``u_egress_fifo``
     - ``rxtl_egress_fifo``
     - ``u_rf0`` .. ``u_rf3`` (``rxtl_rf_64x64``)
   * - ``u_apb_regs``
     - ``rxtl_apb_regs``
     -

Each memory wrapper holds one macro instance named ``u_macro``. ``_lo`` holds bits
127:0 of a 256-bit word (63:0 for a 128-bit word), ``_hi`` the upper half.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Contents
   * - ``rxtl_ram_256x128``
     - ``clk, enable, write, address[7:0], write_data[127:0], read_data[127:0]``
     - ``fakeram_256x128``; read data appears after the edge that takes the address
   * - ``rxtl_rf_128x64``
     - ``write_clk, write_enable, write_address[6:0], write_data[63:0],
       read_clk, read_enable, read_address[6:0], read_data[63:0]``
     - ``fakeregfile_128x64``, ``wmask_in`` tied to all ones
   * - ``rxtl_rf_64x64``
     - as ``rxtl_rf_128x64`` with 6-bit addresses
     - ``fakeregfile_64x64``
   * - ``rxtl_clock_gate``
     - ``clk, enable, test_enable, gated_clk``
     - ``ICGx1_ASAP7_75t_R`` (``test_enable`` on SE)
   * - ``rxtl_clock_mux``
     - ``clk, test_clk, test_mode, clk_out``
     - kit cells only, so synthesis keeps the mux
   * - ``rxtl_sync``
     - ``clk, data_in, data_out`` (parameter ``WIDTH``)
     - two flip-flops per bit, no reset
   * - ``rxtl_reset_sync``
     - ``clk, rst_n_in, test_mode, rst_out``
     - two flip-flops with asynchronous reset (mapped to ``DFFASRHQNx1``), then a register
       that gives the synchronous active-high ``rst_out``; in test mode
       ``rst_out`` follows the raw reset

Macro models with the LEF's pins are in ``models/`` (the kit's fakeregfile models
have other ports). They write on the clock edge with write enable, and their read
data is undefined after an edge without read enable.

rxtl_ingress
------------

Input register at edge 1, decode at edge 2, realign at edge 3.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - To or from
     - Meaning
   * - ``rx_*``
     - in/out
     - ports
     - ``rx_ready`` is the inverse of the registered reset
   * - ``hq_wr_valid, hq_wr_nonposted, hq_wr_index[6:0], hq_wr_data[127:0]``
     - out
     - header queue
     - one header per posted or non-posted TLP, ``TD`` cleared; ingress owns the
       tail indexes
   * - ``pb_wr_valid, pb_wr_address[8:0], pb_wr_data[255:0]``
     - out
     - posted buffer
     - beats of posted (addresses 0 to 447) and non-posted (448 to 511) TLPs
       with data, ``TD`` cleared, digest beat removed; ingress owns the tails
   * - ``arrive_valid, arrive_nonposted, arrive_requester_id[15:0]``
     - out
     - order engine
     - one event per posted or non-posted TLP, in ``rx_`` order, no earlier than
       the cycle after its last beat is written to the posted buffer
   * - ``lookup_valid, lookup_tag[7:0]``
     - out
     - tag table
     - completion header in the input register, combinational, for the read at
       edge 2
   * - ``cpl_valid`` and ``cpl_*`` fields
     - out
     - tag table
     - registered at edge 2: ``tag``, ``lower_address[6:0]``, ``length_dw[9:0]``
       (the ``Length`` field, 0 for Cpl), ``has_data``,
       ``status[2:0]``, ``ep``, ``ro``, ``ido``, ``completer_id[15:0]``,
       ``posted_count[7:0]`` (posted TLPs received before this one, modulo 256)
   * - ``ctx_slot[7:0], ctx_drop, ctx_finish``
     - in
     - tag table
     - registered at edge 3 for the header beat; ingress holds them for the later
       beats of the TLP
   * - ``line_valid[3:0], line_row[3:0][7:0], line_data[3:0][255:0]``
     - out
     - completion buffer, order engine
     - realigned lines by bank, registered at edge 3; up to two banks in a cycle;
       row = slot; bank = (line + slot) mod 4
   * - ``slot_done_valid, slot_done_slot[7:0]``
     - out
     - order engine
     - with the last line of a completion that finished its read, or at edge 3 of
       a finishing completion that writes no line

Every line of a completion is on ``line_*`` by edge 3 after its last beat.

rxtl_tag_table
--------------

Two ``rxtl_rf_128x64`` (even and odd tag), both ports on lclk. The entry holds the
length, remaining bytes, slot, start address, status, EP, RO, IDO, completer ID,
posted stamp and state (idle, outstanding, finished). Completion lookups and
write-backs have priority. An announce passes the announce register and then
waits in a three-entry queue that forwards to lookups. ``rq_ready`` is high while
at most two announces are held in the register and the queue, so announces are
taken in every cycle as long as the queue drains. The byte-count update at edge 3
is forwarded to a lookup of the same tag at edge 2 of the next cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - To or from
     - Meaning
   * - ``rq_valid, rq_ready, rq_tag, rq_addr, rq_len``
     - in/out
     - ports
     - announce
   * - ``slot_available``, ``next_slot[7:0]``
     - in
     - order engine
     - two slots are free, or one is free and ``alloc_valid`` is low (so an
       allocation still in flight is counted), and the slot that the next
       announce gets
   * - ``alloc_valid, alloc_tag[7:0]``
     - out
     - order engine
     - from the announce register, one cycle after the announce was taken on
       ``rq_``; it gets ``next_slot``
   * - ``lookup_*``, ``cpl_*``
     - in
     - ingress
     -
   * - ``ctx_slot, ctx_drop, ctx_finish``
     - out
     - ingress
     - edge 3; ``ctx_drop`` for unexpected, malformed and error completions
   * - ``finish_valid, finish_slot[7:0], finish_record, finish_lines[3:0]``
     - out
     - order engine
     - edge 3, when a completion ends a read; ``finish_lines`` marks the lines
       (by line index) that this completion still writes, which arrive on
       ``line_*`` later or in the same cycle
   * - ``record_request_valid, record_request_tag[7:0]``
     - in
     - order engine
     - head-record load, served in a free read cycle; held until a
       ``record_valid`` with a matching tag
   * - ``record_valid, record[...]``
     - out
     - order engine
     - the entry as a ``head_record_t``
   * - ``fetch_valid, fetch_tag[7:0]``
     - in
     - order engine
     - a record read ahead of the head, queued (8 entries) and served in a free
       read cycle after any head-record load
   * - ``fetched_valid, fetched_slot[7:0]``
     - out
     - order engine
     - a fetched entry is on ``record``, with the slot it holds
   * - ``expire_valid, expire_tag[7:0]``
     - in
     - order engine
     - a read timed out: the entry stops being outstanding
   * - ``count_unexpected, count_malformed``
     - out
     - APB registers
     - one-cycle pulses

rxtl_cpl_buffer
---------------

Four banks, each two ``rxtl_ram_256x128`` side by side, with a bank write register,
a two-line write buffer and a capture register per bank.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - To or from
     - Meaning
   * - ``line_valid, line_row, line_data``
     - in
     - ingress
     - taken into the bank write register at edge 4
   * - ``read_valid[3:0], read_row[3:0][7:0]``
     - in
     - order engine
     - read request per bank
   * - ``read_ready[3:0]``
     - out
     - order engine
     - the request is taken at the coming edge; low only when a third waiting line
       must be written
   * - ``read_data_valid[3:0], read_data[3:0][255:0]``
     - out
     - order engine
     - capture register, from the edge after the read; a line still waiting in the
       bank's buffer is forwarded

rxtl_posted_buffer
------------------

Two banks (even and odd beat address), each two ``rxtl_ram_256x128``. A read
always gets its bank. A write to the bank being read waits in a one-beat hold
register and is written in the next cycle in which its bank is free. A read is
refused (``pb_rd_ready`` low) only when the held beat and a new write both need
its bank, or when it names a beat that is not yet in its bank.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - To or from
     - Meaning
   * - ``pb_wr_*``
     - in
     - ingress
     -
   * - ``pb_rd_valid, pb_rd_address[8:0], pb_rd_ready``
     - in/out
     - order engine
     - read request
   * - ``pb_rd_data_valid, pb_rd_data[255:0]``
     - out
     - order engine
     - from the edge after the read

rxtl_header_queue
-----------------

Two queues of 128 headers of 128 bits, each two ``rxtl_rf_128x64``. Posted and
non-posted can be read in the same cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - To or from
     - Meaning
   * - ``hq_wr_*``
     - in
     - ingress
     -
   * - ``hq_rd_posted_valid, hq_rd_posted_index[6:0]``
     - in
     - order engine
     - drain and window refill share this port
   * - ``hq_rd_posted_data_valid, hq_rd_posted_data[127:0]``
     - out
     - order engine
     - from the edge after the read
   * - ``hq_rd_nonposted_*``
     - in/out
     - order engine
     - the same for non-posted headers

rxtl_order_engine
-----------------

Slot ring (allocate, head, free pointers), slot map (tag, done bit and 3-bit
announce tick per slot), finished-record cache of 16 with a prefetch walk over
the 14 slots from the head, head record, posted window
of ``BYPASS_WINDOW`` requester IDs, non-posted posted-stamps, request drain
(posted and non-posted, one TLP at a time, next TLP's first beat prefetched),
completion drain (header insertion and packing), egress write register with
completion beats first, credit release, tag release and timeout. A completion
beat does not take the egress write register from a request TLP that holds the
older egress token while that TLP's next beat is ready: the fclk side sends whole
TLPs in token order, so the completion would not leave earlier, and the request
rows would stay held while the read side idles (the workload run lost up to
2.7 Gb/s of egress rate to this on seeds 1 to 8).

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - To or from
     - Meaning
   * - ``fc_*``, ``rq_done_*``
     - out
     - ports
     - registered
   * - ``ef_wr_valid, ef_wr_completion, ef_wr_data[255:0], ef_wr_sop, ef_wr_eop``
     - out
     - egress FIFO
     - egress write register (edge 9 of the budget); the FIFO writes its macros at
       the next edge
   * - ``ef_wr_ready[1:0], ef_sop_ready[1:0]``
     - in
     - egress FIFO
     - by region (0 requests, 1 completions): the egress write register may be
       loaded with a beat, or with a first beat; every beat that the register
       presents is taken at the next edge, and ready already counts it
   * - ``cfg_requester_id[15:0], cfg_timeout[23:0]``
     - in
     - APB registers
     - lclk-domain register values
   * - ``outstanding[8:0], count_timeout``
     - out
     - APB registers
     - slots in use; one-cycle pulse per timeout

The completion drain may start when the finishing completion of the head is seen
on ``finish_*``, and reads each line once it has been seen on ``line_*`` (lines
written by earlier completions of the read are already in the buffer). A
completion's order token is taken with its first beat, so a request TLP whose
first beat was written earlier leaves first on ``eg_``.

rxtl_egress_fifo
----------------

Four ``rxtl_rf_64x64`` (write lclk, read fclk) as 64 rows of 256 bits in two
regions of 32 rows (0 to 31 requests, 32 to 63 completions), sop and eop per row in
a 64 x 2 register array, and a 16-entry order queue of TLP tokens. A token is taken
when a TLP's first beat is written and published, in token order and at most one
per cycle, when its last beat is written. Only the token write pointer crosses to
fclk, in Gray code, one step per published TLP. The fclk side reads each TLP up to
its eop. The token read pointer and the region read pointers cross back to lclk in
Gray code, one step per token or beat.
Published state survives lrst; unpublished beats are discarded. frst clears the
fclk side and, through a request and acknowledge handshake, the write side.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - To or from
     - Meaning
   * - ``ef_wr_*``
     - in/out
     - order engine
     -
   * - ``eg_*``
     - in/out
     - ports
     - fclk output skid buffer
   * - ``lclk_rst, fclk_rst``
     - in
     - reset synchronizers
     - both domains' synchronous resets

rxtl_apb_regs
-------------

APB3 slave on pclk and the lclk-domain registers, joined by a request and
acknowledge handshake through ``rxtl_sync``. Holds the in-reset flag of lrst.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - To or from
     - Meaning
   * - ``apb_*``
     - in/out
     - ports
     -
   * - ``cfg_requester_id, cfg_timeout``
     - out
     - order engine
     - lclk registers
   * - ``count_unexpected, count_malformed, count_timeout``
     - in
     - tag table, order engine
     - lclk pulses
   * - ``outstanding[8:0]``
     - in
     - order engine
     - lclk level
