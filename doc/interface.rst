Interface of pcie_rxtl
======================

pcie_rxtl is the receive transaction layer of a PCIe Gen5 x8 root port. It takes
TLPs from the data link layer on lclk, queues posted and non-posted requests,
reassembles the completions of the reads that the port has issued, and passes all
three classes to the fabric on fclk in an order that the PCIe ordering rules allow.
This document gives what is seen at the ports and registers. Protocol facts come
from the PCI Express Base Specification, Transaction Layer chapter (TLP formats,
flow control, ordering rules and ID-based ordering).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Ports timed on it
   * - ``lclk``
     - 1.0 GHz, from the PCIe controller
     - ``rx_*``, ``rq_*``, ``fc_*``
   * - ``fclk``
     - 1.2 GHz, from the fabric PLL, asynchronous to lclk
     - ``eg_*``
   * - ``pclk``
     - 100 MHz, asynchronous
     - ``apb_*``
   * - ``sclk``
     - 100 MHz scan shift, test mode only
     - ``scan_*``

Each domain has its own asynchronous, active-low reset (``lrst_n``, ``frst_n``,
``prst_n``). A reset must be held for at least 3 cycles of its clock while that
clock runs. At power-on all three resets are asserted together. Deassertion is
synchronized inside the block, so a reset may be released at any time.

No port accepts a transfer while the logic behind it is in reset. A port can
still take a transfer, and ``fc_*`` can still release credits, at the third edge
of its clock after its reset is asserted, and none after it. ``rx_ready`` and
``rq_ready`` are low while lclk logic is in reset, and ``rx_ready`` rises within
16 lclk cycles after ``lrst_n`` is released. ``eg_valid`` is low from the third
fclk edge after ``frst_n`` falls (when the synchronized reset reaches the fclk
logic) until that logic is out of reset, and ``apb_pready`` is low while pclk
logic is in reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lclk``, ``fclk``, ``pclk``, ``sclk``
     - in
     - 1
     -
     - clocks
   * - ``lrst_n``, ``frst_n``, ``prst_n``
     - in
     - 1
     - async
     - domain resets, active low
   * - ``rx_valid``
     - in
     - 1
     - lclk
     - a beat is offered
   * - ``rx_ready``
     - out
     - 1
     - lclk
     - the beat is taken; low only while lclk logic is in reset
   * - ``rx_data``
     - in
     - 256
     - lclk
     - beat, DW0 in bits 31:0
   * - ``rx_sop``, ``rx_eop``
     - in
     - 1
     - lclk
     - first and last beat of a TLP
   * - ``rq_valid``
     - in
     - 1
     - lclk
     - a non-posted request has been issued
   * - ``rq_ready``
     - out
     - 1
     - lclk
     - the announce is taken
   * - ``rq_tag``
     - in
     - 8
     - lclk
     - tag of the request
   * - ``rq_addr``
     - in
     - 7
     - lclk
     - byte address bits 6:0 of a memory read, else 0
   * - ``rq_len``
     - in
     - 8
     - lclk
     - bytes expected, 1 to 128 for a read, 0 for a completion without data
   * - ``rq_done_valid``
     - out
     - 1
     - lclk
     - pulse: the tag may be reused
   * - ``rq_done_tag``
     - out
     - 8
     - lclk
     - the released tag
   * - ``fc_ph``
     - out
     - 1
     - lclk
     - posted header credits released this cycle (0 or 1)
   * - ``fc_pd``
     - out
     - 5
     - lclk
     - posted data credits released this cycle (0 to 16)
   * - ``fc_nph``
     - out
     - 1
     - lclk
     - non-posted header credits released this cycle
   * - ``fc_npd``
     - out
     - 2
     - lclk
     - non-posted data credits released this cycle (0 to 2)
   * - ``eg_valid``
     - out
     - 1
     - fclk
     - a beat is offered to the fabric
   * - ``eg_ready``
     - in
     - 1
     - fclk
     - the fabric takes the beat
   * - ``eg_data``
     - out
     - 256
     - fclk
     - beat, same format as ``rx_data``
   * - ``eg_sop``, ``eg_eop``
     - out
     - 1
     - fclk
     - first and last beat of a TLP
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - APB3 response
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects sclk in every domain
   * - ``scan_en``
     - in
     - 1
     - sclk
     - 1 shifts the chains and opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - sclk
     - scan chains 0 to 15

Beat format
-----------

A beat carries eight DWs. DW *i* is ``data[32*i+31:32*i]``, and within a DW the
first byte on the wire is bits 31:24, so header fields sit where the PCI Express
Base Specification draws them (``Fmt`` in DW0 bits 31:29, ``Type`` in 28:24,
``TD`` in bit 15, ``EP`` in bit 14, ``Attr[1]`` (RO) in bit 13, ``Attr[2]`` (IDO)
in bit 18, ``Length`` in bits 9:0). Payload byte *k* of a TLP lies in the DW that
follows the header by *k*/4, at byte *k* mod 4.

A TLP always starts in DW0 of a beat, so no beat holds parts of two TLPs. DWs past
the end of a TLP in its last beat are undefined on ``rx_data`` and on
``eg_data``. ``rx_valid`` may drop between the beats of a TLP. Max_Payload_Size is
256 bytes.

The block sorts TLPs by ``Fmt`` and ``Type``:

.. list-table::
   :header-rows: 1

   * - Class
     - TLPs
   * - posted
     - MWr, Msg, MsgD
   * - non-posted
     - MRd, MRdLk, IORd, IOWr, CfgRd0/1, CfgWr0/1, FetchAdd, Swap, CAS
   * - completion
     - Cpl, CplD, CplLk, CplDLk

The port does not support TLP prefixes, so the link partner sends only the types
above. The block does not check for others.

A TLP digest is removed at the ingress. ``TD`` is cleared in the forwarded header
and the last DW is taken off, so a TLP that ends with its digest alone in a beat
loses that beat. ECRC is not checked.

Flow control credits
--------------------

The block advertises PH 127, PD 448, NPH 127 and NPD 64. Completion credits are
advertised infinite and completions are never refused. 127 is the largest header
credit that a receiver without scaled flow control may grant.

A TLP is charged one header credit and, when it carries *n* payload DWs,
ceil(*n*/4) data credits. The block releases exactly these credits on ``fc_*`` in
one cycle, once the TLP has been read out of the block's request queues (it has
then been written toward the fabric). Credits are released in the order in which
the TLPs leave, and a header-only TLP releases no data credit. A TLP with *n*
payload DWs and a header of *h* DWs (digest removed) occupies ceil((*h* + *n*)/8)
beats of storage, which never exceeds ceil(*n*/4), so the data credits bound the
storage.

The link partner must not exceed the advertised credits. The block does not check
them.

Read requests and completions
-----------------------------

Announcing a request
~~~~~~~~~~~~~~~~~~~~

The transmit side announces every non-posted request that the port issues on
``rq_`` with its tag, the byte address bits 6:0 and the byte count that its
completions will carry. The announce is taken on a rising lclk edge with
``rq_valid`` and ``rq_ready`` both high. A memory read has a length of 1 to 128
bytes and never crosses a 128-byte boundary. Configuration and I/O reads are
announced with address 0 and length 4, because their completions carry Lower
Address 0. Configuration and I/O writes, and any other request whose completion
carries no data, are announced with length 0.

The block gives each announce the next of 256 order slots. Completions leave the
block in slot order. ``rq_ready`` is low while all 256 slots are in use, while
three announces wait in the announce register and queue, and in lclk reset.
A queued announce is written into the tag table in a cycle in which no
completion write-back uses the half of the table (even or odd tag) that holds
its tag. So ``rq_ready`` can stay low with free slots only while completions on
tags of that parity are written back in consecutive cycles. Otherwise an
announce can be taken in every cycle.

A tag must not be announced again before ``rq_done_valid`` has released it.
``rq_done_valid`` pulses for one cycle with the tag when the tag's slot is freed.
Slots are freed in slot order, and at most one tag is released per cycle. A slot
can be freed once its reassembled completion has been written toward the fabric,
or once the quarantine after a timeout has ended.

A slot that can be freed by the time the slot ahead of it is freed follows that
slot within two lclk cycles, or within three when the read of the slot ahead timed
out. The free side reads the slot map in every other cycle, because it
shares the read port with the head. This rate keeps up with completions of two
beats or more (more than 20 payload bytes), since the egress sends at most one
of them every two cycles. The tags of a run of single-beat completions come back
at half the rate at which the completions leave, and their slots stay in use
until then.

A completion is matched to an announce when its header beat is accepted on
``rx_`` at least one lclk cycle after the announce was accepted.

Matching and reassembly
~~~~~~~~~~~~~~~~~~~~~~~

A completion is looked up by its tag (DW2 bits 15:8). The requester ID of the
completion is not checked.

- Unexpected: the tag is not outstanding (never announced, already finished,
  ended by error or timed out). The completion is dropped and counted in
  ``UNEXPECTED_CPL``.
- Malformed: a completion with data whose ``Length`` is more than
  ceil(((Lower Address mod 4) + *R*) / 4) DWs, where *R* is the number of bytes
  still expected. Its data is dropped, the read ends with status CA (100b) and it
  is counted in ``MALFORMED_CPL``.
- Error status: a completion with a status other than SC (000b) ends the read with
  that status. Any data it carries is dropped.
- A Cpl with status SC (no data) for a read that expects data is malformed too.
- Normal: the payload is stored by its byte address within the read's 128-byte
  slot (Lower Address bits 6:0), and *R* drops by
  min(4 x ``Length`` - (Lower Address mod 4), *R*). The ``Byte Count`` field is not
  used. The read finishes when *R* reaches zero.

A completion for a read announced with length 0 finishes the read whatever it
carries, with the completion's status.

The read's ``EP`` is the OR over its completions. Its RO and IDO are the AND over
its completions, and IDO is also cleared when two of its completions carry
different completer IDs. Its completer ID is that of the completion that
finished it. A completion with an error status and a ``Length`` that is too long
ends the read with its own status, and is not counted as malformed.

A read ended by timeout carries RO 0, IDO 0 and EP 0, and leaves only after
every posted TLP received before the timeout has left.

Reassembled completion
~~~~~~~~~~~~~~~~~~~~~~

Each finished read leaves the block as one TLP on ``eg_``:

.. list-table::
   :header-rows: 1

   * - Field
     - Successful read
     - Read ended by error or timeout
   * - Fmt, Type
     - 010b, 01010b (CplD)
     - 000b, 01010b (Cpl)
   * - TC, TD, AT, TH, LN, T9, T8, R
     - 0
     - 0
   * - Attr (IDO, RO, NS)
     - IDO, RO of the read, NS 0
     - IDO, RO of the read, NS 0
   * - EP
     - EP of the read
     - EP of the read
   * - Length
     - ceil((address bits 1:0 + length) / 4)
     - 0
   * - Completer ID
     - of the finishing completion
     - of the ending completion, 0 on timeout
   * - Status
     - 000b
     - the ending status; 111b on timeout
   * - BCM
     - 0
     - 0
   * - Byte Count
     - length of the read
     - bytes still expected when it ended
   * - Requester ID
     - the value that ``REQUESTER_ID`` holds when the completion is released
       from the head, which is after its finish and before its first beat on
       ``eg_``
     - as for a successful read
   * - Tag
     - the read's tag
     - the read's tag
   * - Lower Address
     - announced address bits 6:0
     - announced address bits 6:0

The payload starts at the DW that holds the announced address. A read announced
with length 0 gives a Cpl (Length 0, Byte Count 0) with the status of its
completion. Status 111b is reserved in PCIe and is used here only toward the
fabric, to mark a completion timeout.

Completion timeout
~~~~~~~~~~~~~~~~~~

``CPL_TIMEOUT`` sets the timeout *T* in units of 1,024 lclk cycles; 0 disables
it. Time is kept in ticks of *T*/4, counted in steps of 256 lclk cycles. While
``CPL_TIMEOUT`` is 0, no tick boundary passes. A new value applies to the tick in
progress, which ends once it has lasted a quarter of the new *T*, or at the next
256-cycle step if it has already lasted that long.

A read that is still not finished when it is at the head of the slot order ends
with status 111b once five tick boundaries have passed since its announce. The
slot's tick is written an edge after the announce, so a read announced in the
last lclk cycle before a tick boundary counts from the next tick. A read is
therefore ended between *T* and 1.25 *T* + 1 lclk cycle after its announce, if
every older slot has left by then. A read that a completion has finished is never
timed out, even while the data beats of that completion are still arriving.

When a completion and the timeout meet, the outcome is the whole of one of them.
The timeout decision for the head waits while a completion for the head's tag
is in the tag table's lookup register or update register, which is in the two
cycles after that completion's header is looked up. A completion that reaches
the tag table before the decision counts in full, with its data, its error
status (UR or CA) or its count in ``MALFORMED_CPL``. One that reaches it after
the decision is unexpected, dropped and counted in ``UNEXPECTED_CPL``, and the
read ends with status 111b and a Byte Count of the bytes still expected. The
decision waits at most two cycles for each such completion, and each one either
finishes the read or lowers its count, so the bound above holds for a read that
gets no completion.

Reads that time out together leave the head one after another, because each
needs its entry read back from the tag table. While ``eg_`` takes every beat,
read *n* of such a group (counting from 0) ends by 1.25 *T* + 7 *n* + 1 lclk
cycles after its announce, plus one cycle for each completion header accepted on
``rx_`` in the meantime and up to two more for each of them that carries the
tag of the read at the head. A group long enough to keep its last reads from the
head for more than 1.75 *T* meets the age wrap described below.

After a timeout the tag is not released at once. It stays quarantined until
another five tick boundaries have passed, so a late completion for it is dropped
as unexpected. Quarantined tags hold their slots, and slots are freed in order.
Writing 0 to ``CPL_TIMEOUT`` also ends every quarantine at once.

Ages are kept as 3-bit counts of tick boundaries. A read that reaches the head
only after eight boundaries have passed since its announce (1.75 *T* to 2 *T*),
because older reads waited that long on the ordering rules, on ``eg_ready`` or
behind a long group of timeouts, can be seen as younger than it is and waits at
most another 2 *T*.

Order on eg\_
-------------

Every TLP leaves on ``eg_`` once, whole, and in a single run of beats from
``eg_sop`` to ``eg_eop``. A beat once offered keeps ``eg_valid``, ``eg_data``,
``eg_sop`` and ``eg_eop`` until ``eg_ready`` takes it. ``eg_valid`` may drop
between beats. The block keeps three orders:

- Posted TLPs leave in the order received.
- Non-posted requests leave in the order received.
- Reassembled completions leave in slot (announce) order.

Between classes the PCIe producer-consumer rules apply. Only the attributes of the
TLP that passes count:

- A completion may pass a posted TLP received before it finished if its RO is
  set, or if its IDO is set and its completer ID differs from the posted TLP's
  requester ID.
- A non-posted request may pass an earlier posted TLP only if its IDO is set and
  its requester ID differs from the posted TLP's. RO never lets a request pass a
  posted TLP.
- Posted TLPs are never blocked by requests or completions.
- Requests and completions may pass each other freely, and the order between them
  is free.

The block searches for a passing opportunity only among the ``BYPASS_WINDOW``
oldest posted TLPs still held (32 in this build). A completion or request with an
older posted TLP beyond the window, or whose requester ID is not yet loaded into
the window, waits. The rules above say which orders are allowed, not which the
block picks. A testbench must accept any allowed order.

Completion latency
~~~~~~~~~~~~~~~~~~

Let a completion finish the read at the head of the slot order, with no earlier
posted TLP that it must wait for. Its last beat is accepted on ``rx_`` at the
lclk edge *t0*. The last beat of the reassembled completion is written to the
egress memory and published by the 13th lclk edge after *t0*. The fclk side
issues the read of its first beat on the third fclk edge that samples the
published pointer (two synchronizer stages, then the read), which is at most the
4th fclk edge after publication. When ``eg_`` is idle and
``eg_ready`` is high, the first beat is therefore presented on ``eg_`` within
13 lclk periods and 5 fclk periods after *t0*. When an earlier TLP is still
leaving on ``eg_``, the completion's first beat follows that TLP's last beat
without a gap if the bound above has passed.

The bound does not include waits that the ordering rules require, nor the
following case. Each completion memory bank takes one access per cycle, and the
head's line reads win over incoming lines, which wait in a two-line buffer per
bank. When a third incoming line for the same bank arrives while two wait, the
oldest is written and the read waits one cycle. A burst of single-line
completions to one bank can therefore delay the head by one cycle per line
beyond two.

Throughput
~~~~~~~~~~

``rx_ready`` is high in every cycle out of reset, so the ingress takes one beat
per lclk cycle. With ``eg_ready`` high and credits returned, the block sends one
beat per lclk cycle on average, with no idle cycle between TLPs of one class.
The completion memory takes one write and one read per cycle when they fall in
different banks. Slot *s* keeps line *k* (address bits 6:5) in bank
(*k* + *s*) mod 4, so short reads spread over the banks.

Registers
---------

APB3 on pclk with 12-bit byte addresses. Every register is 32 bits. Reads of
undefined bits return 0. All six registers are in the lclk domain and are
reached through a handshake, so an access takes several pclk cycles, with
``apb_pready`` low until it completes. An access to an address not listed
completes with ``apb_pslverr``.

An access is judged when the pclk side takes it, at the edge that samples its
access phase. An access that is already waiting when ``prst_n`` is released is
taken when the pclk logic leaves reset, at the fifth or sixth pclk edge after
the release. The access completes with ``apb_pslverr``, and a write has no
effect, if lclk logic is in reset when the access is taken, or if the pclk side
has not yet acknowledged the end of that reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``REQUESTER_ID``
     - RW
     - 0
     - 15:0 requester ID put into reassembled completions
   * - 0x004
     - ``CPL_TIMEOUT``
     - RW
     - 0x00C350
     - 23:0 timeout in units of 1,024 lclk cycles, 0 disables
   * - 0x008
     - ``OUTSTANDING``
     - RO
     - 0
     - 8:0 slots in use (announced, not yet freed)
   * - 0x00C
     - ``UNEXPECTED_CPL``
     - RO, write clears
     - 0
     - 15:0 unexpected completions, saturating
   * - 0x010
     - ``MALFORMED_CPL``
     - RO, write clears
     - 0
     - 15:0 malformed completions, saturating
   * - 0x014
     - ``TIMEOUT_COUNT``
     - RO, write clears
     - 0
     - 15:0 reads ended by timeout, saturating

A write to a counter clears it whatever the data. A count that happens in the
same lclk cycle as the clearing write is lost. A write to ``OUTSTANDING`` is
ignored and completes without error. An address that is not a multiple of 4
completes with ``apb_pslverr``. An access that starts 16 pclk cycles or more
after lrst_n is released completes normally.

Reset of one domain alone
-------------------------

lrst_n
~~~~~~

All lclk state clears except the published part of the egress FIFO. Credits
return to their initial values, ``rx_ready`` and ``rq_ready`` are low, all
outstanding reads and their tags are forgotten without ``rq_done_valid``, and
every register returns to its reset value. TLPs still in the lclk queues are
lost. The link must retrain, which is the normal reason for this reset.

The fclk side keeps sending every whole TLP that was published to it before the
reset, so ``eg_`` never carries a cut TLP. Beats written toward the egress FIFO
but not yet published are discarded. After the reset the lclk side starts after
the last published TLP.

APB accesses that the pclk side takes during the reset, or before it has
acknowledged the end of it, complete with ``apb_pslverr`` as stated under
Registers. The lclk side holds an in-reset flag until the pclk side has
acknowledged it, so even a 3-cycle lrst_n is seen.

frst_n
~~~~~~

The fclk side clears and the TLPs already in the egress FIFO are discarded, since
the fabric behind ``eg_`` is being reset with it. ``eg_valid`` is low. The lclk
side finishes writing the TLPs it has started (their beats are dropped) and then
waits until the fclk side is out of reset, so the next TLP on ``eg_`` starts with
``eg_sop``. Credits and tag releases follow the drain as usual, so TLPs that are
dropped this way still release their credits and tags. Nothing still in the lclk
queues is lost.

prst_n
~~~~~~

The APB slave clears and ``apb_pready`` is low. The registers keep their
values. An access in progress when prst_n is asserted is abandoned, and a write
abandoned this way may still take effect.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Two completions on one tag in consecutive cycles
     - The second sees the remaining count left by the first.
   * - A completion on a tag in the cycle after its announce
     - Matched (the announce queue forwards to the lookup).
   * - A completion on a tag in the same cycle as its announce
     - Unexpected. The transmit side cannot send a request and see its completion
       in one cycle.
   * - A second completion after the read finished
     - Unexpected.
   * - A completion for the head's tag as the head times out
     - The completion counts in full and the timeout waits, or the read times
       out and the completion is unexpected (Completion timeout).
   * - A late completion after a timeout, during quarantine
     - Unexpected.
   * - Announce when all slots are used
     - ``rq_ready`` low until a slot is freed.
   * - A slot that can be freed behind a quarantined slot
     - Freed after the quarantined slot, within three lclk cycles of it.
   * - Posted, request and completion ready together
     - The order among them is free within the rules above.
   * - Completion line write and head read on one bank
     - The read goes first; the line waits in the bank's buffer.
   * - Request beat write and drain read on one posted buffer bank
     - The read goes first, and the beat waits in a one-beat hold register.
       ``rx_ready`` stays high.
   * - APB write to a counter while it counts
     - The count in that lclk cycle is lost.
   * - APB access taken during lclk reset, or before the pclk side has
       acknowledged its end
     - Completes with ``apb_pslverr``, and a write has no effect.
   * - APB access already waiting when ``prst_n`` is released
     - Taken at the fifth or sixth pclk edge after the release and judged then,
       as stated under Registers.

Test mode
---------

With ``test_mode`` high, sclk clocks all three domains through the root clock mux
of each, and the reset synchronizers pass their raw resets. With ``scan_en`` high
as well every clock gate is open and the 16 chains shift from ``scan_in[i]`` to
``scan_out[i]``. The chains are stitched after placement, balanced within 10%,
and invert (ASAP7's scan flop has only QN), so the expected pattern at
``scan_out`` depends on the chain. A chain that changes domain has a lockup latch
at the change. ``test_mode`` and ``scan_en`` must be low in functional operation.
In the RTL, ``scan_out`` is tied low.
