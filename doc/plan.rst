Plan of pcie_rxtl
=================

pcie_rxtl is hardened flat in ASAP7 as one level. TLPs arrive on the west edge at
one 256-bit beat per lclk cycle (1.0 GHz), which is 256 Gb/s against the 252 Gb/s
payload rate of a Gen5 x8 link. Posted and non-posted requests are queued as
received. Completions are matched by tag to one of 256 outstanding reads,
realigned into the read's 128-byte slot and sent on as one completion per read.
The order engine merges the three classes and writes them into an asynchronous
FIFO that the fabric reads on fclk (1.2 GHz) at the east edge. APB and scan sit on
the south edge.

What is seen at the ports and registers is specified in *Interface of pcie_rxtl*.
What crosses between units, edge by edge, is fixed in *Units and their
boundaries*. This note derives the sizes, budgets and margins behind both, and
gives the floorplan, clocking, power and scan plans.

Units and memories
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Macros
   * - ``rxtl_ingress``
     - input register, decode, credit charge, realign by Lower Address
     -
   * - ``rxtl_tag_table``
     - one 64-bit entry per tag, read-modify-write with forwarding, announce
       queue
     - 2 x 128x64 register file (even and odd tag)
   * - ``rxtl_cpl_buffer``
     - 256 slots of 128 bytes, two-line write buffer per bank
     - 8 x 256x128 SRAM as 4 banks of 256 bits
   * - ``rxtl_posted_buffer``
     - data beats of posted (448) and non-posted (64) TLPs, two rings, one-beat
       hold register
     - 4 x 256x128 SRAM as 2 banks of 256 bits
   * - ``rxtl_header_queue``
     - 128 posted and 128 non-posted headers of 128 bits
     - 4 x 128x64 register file
   * - ``rxtl_order_engine``
     - slot map, finished-record cache, bypass window, head release, drain,
       completion packing, credit and tag release, timeout
     -
   * - ``rxtl_egress_fifo``
     - 64 rows of 256 bits in two regions, 16 order tokens, fclk skid buffer
     - 4 x 64x64 register file, write lclk, read fclk
   * - ``rxtl_apb_regs``
     - APB3 slave on pclk, handshake to the lclk registers
     -

That is 12 SRAMs of 256x128, 6 register files of 128x64 and 4 of 64x64, 22 macros
in all.

Credits and buffer sizes
------------------------

Credits
~~~~~~~

We advertise PH 127 and NPH 127 because a receiver without scaled flow control
may grant no more than 127 header credits. Completion credits are infinite, so a
completion is never refused and the completion buffer is sized by the 256 tags
instead.

Data is stored as received, in whole beats, and a TLP with data is charged one
data credit per 16 bytes. A TLP with *n* >= 1 payload DWs and an *h*-DW header
(*h* <= 4 once the digest is removed) takes ceil((*h* + *n*)/8) beats. With
*c* = ceil(*n*/4) credits we have *n* <= 4 *c*, so

   (*h* + *n*)/8 <= (4 + 4 *c*)/8 = (*c* + 1)/2 <= *c*   for *c* >= 1,

and the beats never exceed the credits. One data credit per stored beat is
therefore safe, and the data credits bound the storage without a beat counter.
Header-only TLPs store no beat at all, so 127 reads fit in the non-posted ring
whatever its size.

- PD 448 covers 28 posted writes of 256 bytes, 7,168 bytes, or 227 ns of traffic
  at 252 Gb/s. That is the credit round trip (release on ``fc_pd``, the link
  partner's flow control update, the next TLP back) that the posted path hides at
  full rate.
- NPD 64 covers 32 atomics of 32 bytes (CAS on 128-bit operands, 2 credits and
  2 beats each) or 64 configuration and I/O writes.
- 448 + 64 = 512 beats fill the posted buffer exactly.

Buffers
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Organization
     - Reason
   * - posted buffer
     - 512 x 256 bits
     - 2 banks (even and odd beat) of 256 x 256, each two 256x128
     - one row per data credit, posted ring 0 to 447, non-posted 448 to 511
   * - completion buffer
     - 256 slots x 128 bytes
     - 4 banks of 256 x 256, each two 256x128, bank = (line + slot) mod 4
     - one slot per tag, a read never exceeds 128 bytes
   * - tag table
     - 256 x 64 bits
     - two 128x64, even and odd tag
     - 63 bits of entry, see below
   * - header queues
     - 2 x 128 x 128 bits
     - two 128x64 per queue
     - 127 credits, a 4-DW header
   * - egress FIFO
     - 64 x 256 bits
     - four 64x64, regions of 32 (requests, completions), 16 tokens
     - pointer loop, see below

The tag entry holds length (8 bits), remaining bytes (8), slot (8), start address
(7), status (3), EP, RO and IDO (3), completer ID (16), posted stamp (8) and state
(2), 63 bits in all. Splitting the table by tag parity lets an announce be written
into one macro while a completion write-back uses the other.

The posted buffer has two single-port banks by beat address parity. A drain read
that is served gets its bank. An ingress write to the bank being read is held in a
one-beat hold register (address and 256 data bits) and written in the next cycle
in which its bank is not read. A new write to the other bank goes straight in, so
the held beat and a new write to different banks are written in the same cycle.
A read is refused only when it cannot be served this way:

- the hold register holds a beat of the read's bank and a new write to that bank
  arrives in the same cycle,
- the read names the held beat, or
- the read names the beat being written in that cycle.

In a refused cycle the held beat is written and a new beat takes the hold
register, and the drain asks again in the next cycle. The ingress never stalls,
and a held beat is written within two cycles. Within a TLP reads and writes
alternate banks, so a beat held there is written in the next cycle. Neither side
uses one bank three cycles running, even where the posted and non-posted rings
take turns, so refusals of the first kind come singly and cost the drain one
cycle each. Header-only TLPs, which move the drain without a read and the
ingress without a write, therefore cost no cycle. The last two cases delay only
a read of a beat that has just arrived, by one or two cycles. The held beat is
one of the 512 already counted (448 + 64), so the hold register changes neither
the capacity nor the credit arithmetic, and a served read returns its beat with
the same latency. The ring boundary at 448 is even, so a wrap keeps the parity.

The completion buffer puts line *k* of slot *s* in bank (*k* + *s*) mod 4, so the
four lines of one read sit in four banks, and short reads to consecutive slots
spread over the banks instead of all hitting bank 0.

The egress FIFO must hide the pointer loop at full rate. A beat written at lclk
edge *n* is published at the end of its TLP, reaches the fclk side within 3 fclk
cycles, is read, and its read pointer returns through two lclk stages, about 8 ns
in all. A region therefore needs the longest TLP (9 beats, a 256-byte write with a
4-DW header) plus about 8 beats, so 17 rows. We give each region 32. The token
loop is the same 8 ns, and single-beat TLPs at one per cycle need 8 tokens, so we
give 16. The fclk side reads 1.2 beats per ns against at most one written, so the
FIFO fills only under ``eg_ready`` back-pressure, provided that a completion never
cuts into a request TLP that holds the older token while its beats are ready. Such
a cut publishes nothing earlier, since TLPs leave in token order, and it holds the
request rows while the read side waits for the open TLP.

Completion latency
------------------

The bound of 13 lclk edges from the last beat of the finishing completion (edge 0)
to the egress macro write of the last beat of the reassembled completion is set in
*Interface of pcie_rxtl*, section Completion latency. The drain starts when the
head's finishing completion is seen on ``finish_*`` at edge 3, and reads each line
as soon as it has been seen on ``line_*``. Lines from earlier completions of the
read are already in the buffer.

A 128-byte read leaves as a 3-DW header and 32 payload DWs, five beats. Egress beat
*k* needs line *k* and the rest of line *k* - 1, so the packer keeps the previous
line and reads each line once. The tightest case is a 128-byte read whose last
bytes come in a single-beat completion:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 1
     - input register
   * - 2
     - decode, tag table read
   * - 3
     - byte-count update, finish decision (``finish_*``), realign (``line_*``)
   * - 4
     - head release decision, bank write register of the new line
   * - 5
     - bank read of line 0; the new line waits in the bank buffer if the banks
       meet
   * - 6
     - capture line 0, read line 1
   * - 7
     - bank select line 0, read line 2
   * - 8
     - egress write register beat 0, read line 3
   * - 9
     - egress macro write of beat 0
   * - 10 to 13
     - egress macro writes of beats 1 to 4, the last one publishes the TLP

This case meets the bound with no edge to spare, as does every read of 30 DWs or
more, since it takes five beats. A request TLP that is still being written does not
delay it, because completions have their own region of the egress FIFO. When a single 128-byte
completion finishes the read, the lines arrive one per cycle behind the header:

.. list-table::
   :header-rows: 1

   * - Line
     - On ``line_*``
     - Bank write
     - Bank read
     - Egress macro write
   * - 0
     - 0
     - 2
     - 3
     - 7
   * - 1
     - 1
     - 3
     - 4
     - 8
   * - 2
     - 2
     - 4
     - 5
     - 9
   * - 3
     - 3
     - 5
     - 6
     - 10 (beat 3), 11 (beat 4)

That leaves two edges. A read of 64 bytes or less needs three beats and leaves
at least two edges in either case.

If a wire stage has to be added on this path, line 0 of the head can be read and
packed into the egress write register before the release decision, because that
read changes no state. Without it, the 128-byte case above has no room.

The slot done bit is set with the last line's write, not at the header, so a
later head that reads the slot map never sees a slot whose lines are still in
flight.

A read can also finish while older reads still wait and become the head before
its last line is written, for example when its last completion is 128 bytes long
with idle cycles between the beats. Its record then comes from the cache without
the finish's line mask, and the head waits for the done bit. The done event comes
with the last line, at the edge at which a finish would be seen, so the head
leaves on the event itself and follows the first table from edge 4 on: line 0 is
read at edge 5 and the TLP is published at edge 13. Waiting for the registered
done flag would publish it at edge 14. The event is matched against the head slot
a cycle early, against the slot that is the head after that edge, so the release
gains one OR input and no compare.

Two decisions of the order engine end in registers, for timing. The window
compare against the head's ID is registered every cycle, so an ID-based bypass is
decided one cycle after the head record is loaded (two for a head taken from the
finished-record cache). Whether every older posted TLP has drained is computed
from the record being loaded, so a completion with nothing to pass, or with RO,
loses no cycle. A stale window result can only delay a release, because posted
TLPs only leave the window and the ones that count are older than the head's
stamp.

Posted stamps are 8 bits wide and are measured from the drain point. A stamp
that names a held posted TLP keeps its read waiting, and any other stamp is
taken as drained. That is safe because a stamp never names a posted TLP that
the order engine has not seen arrive. Every posted TLP counted in a stamp has
its last beat on ``rx_`` before the completion's header, so its arrival is
counted at edge 4 after that beat, at least one edge before the finish reaches
the order engine at edge 4 after the header. No record is used before its
finish.

A read that finishes behind the head and then waits there while posted TLPs
drain sees its stamp wrap. Once the posted TLPs that it counts have drained,
its stamp reads as drained until 256 - *h* more have drained, where *h* is the
number held at that time. The stamp then names a held TLP again, and the read
waits until that TLP drains, which posted TLPs always do. The wrap can
therefore delay a release but never hold it for good. A read passed this way
can only pass posted TLPs younger than itself. Wider stamps would only make the
wrap rarer, since a read can wait behind an older one for up to the completion
timeout.

Finished records
~~~~~~~~~~~~~~~~

Single-beat completions that finish out of order must leave at one per cycle,
so the head must find the record of the next slot ready in most cycles. A
record reaches the head from the finishing completion, from the look-ahead
stage, from the 16-entry cache or from a tag table read. A table read takes
about seven cycles from the head's request, so the last source alone gives one
release per seven cycles.

- A finish is cached only when its slot lies within 14 slots of the head. A
  cache entry is never overwritten, so the records nearest the head stay.
- A walk pointer reads tag and done bit of the head and the 13 slots after it
  from a slot-map port of its own, one slot per cycle. A done slot whose record
  is held nowhere is fetched from the tag table into the cache. Up to eight
  fetches are outstanding, and they use the read cycles that lookups leave free.
- A slot that is not done yet is passed over, since its finish will come while
  it lies inside the span and is cached then. A finish that came outside the
  span, of a completion whose last lines are written only after the walk has
  passed, leaves its record to the head's own read.
- The head reads its own record only when no fetch is outstanding. That read
  remains for a record that found no free cache entry, and for a timeout.
- A cache entry still marked for the head when the head leaves is a second
  copy and is dropped.

A fetched record must belong to the slot's current tag, or the head sends a
second completion with the previous occupant's data and releases a tag that
was never answered. Two rules keep it so.

- A walk read taken at the edge that writes a slot's allocation returns the
  done bit and tag of the previous occupant. It is passed over like a slot
  that is not done, since the new occupant has not finished.
- Each fetch keeps its slot in the order engine until its record returns, and
  becomes void when that slot is freed. A freed slot can be allocated again
  before a late record returns, so a void record is not cached.

A fetch therefore starts from the slot's current tag, and the slot keeps that
tag until the record is back. Comparing the record's tag with the slot map
instead would need a third slot-map read port.

With 48 single-beat completions behind a 128-byte head, the releases run at one
per cycle except while lookups hold the table's read port, since a fetch waits
for a free read cycle. The walk costs a second read of 9 bits from the slot map,
with 144 flip-flops of group registers, and the fetches in flight keep 87 more.

Timed-out heads
~~~~~~~~~~~~~~~

Reads announced together time out together, and they leave one after another
from the head. Each needs its record read back for the Cpl, so the head's
request leaves in the same cycle as the timeout decision. A timed-out head then
leaves every seven cycles, so the 24th read of a group that was announced in 24
consecutive cycles ends 161 cycles after the first, provided that no tick
boundary falls between the first and the last announce. Reads announced after a
boundary take the next tick and time out a tick later.

The tag table stops matching the tag for every lookup from the cycle of the
decision on, so a completion looked up then or later is unexpected. A completion
looked up in the two cycles before is already in the table's lookup or update
register and would still be applied, so the decision waits while one for the
head's tag is there. That completion then counts in full. The wait lasts at most
two cycles for each completion. Each one finishes the read or lowers its count
by at least 4 bytes, since a completion without data for a read of nonzero
length is malformed and ends it, so a lone read that gets no completion keeps
the bound of *T* to 1.25 *T* + 1 cycle. A read in a group leaves up to 7 cycles
later for each read ahead of it, as the interface states.

A read that a completion has finished is never timed out, even while that
completion's data beats are still on their way (``rx_valid`` may drop inside a
TLP). A finish for a read beyond the 14 slots after the head whose records are
cached is not kept, and the walk passes over slots that are not done, so the
slot map keeps
a finished bit per slot, and the timeout decision reads it with the head's tag
and age. The head then waits for its done bit and asks for its record as any
finished head does.

Seven cycles per timed-out head assume that the tag table has a free read cycle.
A completion lookup takes the read port first, so each completion header
accepted meanwhile adds a cycle.

At the smallest timeout (*T* = 1,024 cycles, ticks of 256) a long group meets
the age wrap. A read is timed out at the fifth tick boundary after its announce
at the earliest, and only until the eighth, when its 3-bit age returns to 0.
Those three ticks (768 cycles) hold 110 decisions at seven cycles each. The
rest of the group is seen as young again and times out from the thirteenth
boundary, 2 *T* later. Take 200 reads announced in consecutive cycles, the first
*s* cycles after a tick boundary, with *s* from 0 to 109:

- The first is timed out at the fifth boundary, 1,280 - *s* cycles after its
  announce.
- Reads 110 to 199 are timed out from the thirteenth boundary, 3,328 cycles
  after the boundary at or before the first announce. The last is the 90th of
  them, at 3,328 + 7 x 89 = 3,951 cycles, which is 3,752 - *s* cycles after its
  own announce.

With *s* above 109 some of the reads that take the next tick reach the head
before their own thirteenth boundary and wait for it.

For a group whose first announce falls on the edge at which a tick boundary
passes (*s* = 0), the first read ends 1.25 *T* and the last 3.66 *T* after its
own announce (3.86 *T* after the first announce). Each Cpl starts on ``eg_``
about ten cycles after its decision. Over all phases the last read ends between
3.45 *T* and 3.77 *T* after its own announce.

We keep this rate and state it in the specification. Leaving one timed-out head
per cycle would need the walk to read each slot's tick as well and fetch the
records of slots about to time out, with a second kind of cache entry whose
stamp is taken at the timeout. At the reset value of ``CPL_TIMEOUT`` (51 ms)
seven cycles per read do not matter.

Synchronization
---------------

The egress FIFO publishes a TLP by advancing the token write pointer, in Gray
code, one step per TLP, with the macro write of the last beat. The pointer is the
only signal that crosses to fclk:

- fclk edge 1 takes the pointer into the first synchronizer stage,
- edge 2 into the second stage,
- edge 3 takes the read address of the first beat into the macro.

That is the 3 fclk cycles allowed, counted from the first fclk edge that samples
the new value. A pointer change that lands within the setup window of an fclk
edge can be missed by that edge, which adds one fclk cycle. Read data then goes
through the skid buffer to ``eg_``, two more fclk cycles.

Region read pointers return to lclk in Gray code, one step per beat, through
``rxtl_sync``.

Clocking
--------

Each domain has a root mux (``rxtl_clock_mux``) that selects sclk in test mode.

- lclk: the mux sits at the centroid of the lclk sinks and is fed from the west
  pin by a trunk on M5 and M6. The tree uses SLVT clock buffers.
- fclk: a small tree in the east strip, over the egress register files and the
  skid buffer.
- pclk: a small tree at the south edge.

Insertion delay at SS, 0.63 V, 100 C:

.. list-table::
   :header-rows: 1

   * - Stage
     - lclk (ps)
   * - root mux
     - 20
   * - trunk
     - 50
   * - tree
     - 200
   * - clock gate
     - 35
   * - total before derate
     - 305
   * - with 5% late derate
     - 320
   * - limit
     - 350

The margin is 30 ps. An LVT tree of the same size comes to about 300 ps alone, so
SLVT clock buffers are needed. The fclk tree is much smaller and meets the same
limit easily. The skew target is 80 ps over the flip-flops of each domain.

As built (``flow/cts.tcl``), the trees are our own rather than the tree builder's:

- Every clock gate is cloned, one clone for each group of at most 24 registers
  within 25 um, placed at the group's centre. Free registers get a leaf buffer for
  each such group. Every register then hangs one leaf driver below the tree.
- The trees have fixed levels below the root mux: upper buffers, branch buffers,
  bottom buffers and the leaf drivers. A bottom buffer drives at most 12 leaf
  drivers of one channel or of the open core, a branch buffer at most 4 bottom
  buffers, an upper buffer at most 4 children. The depth of the upper levels
  follows from the number of branches, so every register is the same number of
  stages below the mux. lclk has six levels (BUFx24 above the bottom buffers,
  BUFx16f at the bottom), fclk and pclk four.
- A channel's bottom buffers stand inside it and its branch buffers on its centre
  line 1 um outside the mouth, so the only nets that enter a channel are its own
  branches'.
- Three passes size each leaf driver toward its domain's median arrival. A driver
  whose registers see more than 55 ps of slew at SS is sized up and never down,
  since the clock pins may see at most 60 ps at TT.
- Each macro clock pin has its own buffer on the parent of the nearest bottom
  buffer, so it is one leaf stage ahead of its registers.
- No group reaches across a macro. Over the macros only M6 runs east-west, so a
  net between two channels of one macro row leaves one channel through its mouth
  and enters the other through its own (run P9: one lclk tree net had 237 um of
  wire for a 45 um half perimeter; routed, lclk had 729.7 ps of insertion and
  363.3 ps of skew).
  The registers of each gate and the free registers are parted by channel
  (``flow/channels.tcl`` finds the channels from the placed macros) before they
  are bisected; a tree buffer whose children lie in different channels, or in a
  channel and the open core, stands outside the row, beyond the mouth; and each
  macro clock buffer stands outside the macro's edge on the pin's side and joins
  a bottom buffer of its own channel.
- After the route, the clock ECO (``flow/eco_clock.tcl``) reads the routed layout's
  own extraction and moves each branch buffer whose latest register comes more than
  30 ps after its domain's median one level up the tree, onto its grandparent's net.
  On run P28 it moved the branches of the channels inside completion banks 1, 2 and 3
  and posted bank 1, whose nets run 82 to 97 um into the channel, and a sizing and
  hold round followed (``runs/p28_clock_eco.rst``).

The trunks and trees as built on runs P27 and P28 (``flow/cts.tcl``, its clock tree
stage's report on run P27; run P28 is that layout after the clock ECO):

- lclk: 3 trunk buffers over 168 um from the west pin to the root mux at (152.1,
  100.8) um; 640 leaf buffers, 791 clock gate clones, and 187 bottom, 48 branch
  and 21 upper buffers, the root mux at the centroid of 20,806 registers
- fclk: 1 trunk buffer over 27 um to the root mux at (295.3, 116.2) um; 10 leaf
  buffers, 64 gate clones, and 8 bottom, 2 branch and 1 upper buffer, for 1,109
  registers
- pclk: 1 trunk buffer over 11 um to the root mux at (165.0, 4.2) um; 4 leaf
  buffers and 3 tree buffers for 66 registers
- 32 macro clock pins, each with its own buffer

Insertion delay and skew at SS (``scripts/report_clock_tree.tcl``, func mode,
from the port to the flip-flops):

.. list-table::
   :header-rows: 1

   * - Domain
     - Run P10, clock tree stage, placement estimates
     - Run P10, routed, sign-off parasitics
     - Run P28, routed, sign-off parasitics
     - Target
   * - lclk
     - 404.7 / 97.8 ps
     - 523.7 / 179.3 ps
     - 388.8 / 56.5 ps
     - 350 / 80 ps
   * - fclk
     - 182.8 / 24.4 ps
     - 183.8 / 27.3 ps
     - 181.9 / 27.7 ps
     - 350 / 80 ps
   * - pclk
     - 97.2 / 0.7 ps
     - 97.0 / 1.2 ps
     - 137.3 / 2.6 ps
     - 80 ps skew

In shift mode, through sclk, run P28 reads 375.9 ps on lclk, 286.3 ps on fclk and
143.5 ps on pclk, with the same skew.

On run P28 (release 1.3) and on run P29 (release 1.4), whose clock trees read the
same, lclk meets its skew target and misses its insertion limit by 38.8 ps.
The budget of the table above planned 50 ps for the trunk and 200 ps for the
tree; as built, the west pin lies 166 um from the root mux, and the gate clones
deep in the bank channels hang six levels below the mux. These are estimates,
since the macros' clock pins load the tree through typical-only models.

We judge a tree on global routes. The global route stage writes its parasitic
estimate as SPEF, and ``scripts/report_clock_tree.tcl`` reads it in both modes.
On run P10 this gave 521.0 ps of lclk insertion and 175.9 ps of skew, within 4 ps
of sign-off (523.7 and 179.3 ps), against 404.7 and 97.8 ps on placement
estimates. The difference lies in wire length, not in the layers:

- The trunk segment between the second and third buffers routes 131 um for a
  56 um half perimeter, which costs 27 ps.
- Nets that enter a channel from a buffer outside the macro row detour, so the
  gate clones deep in the channels and behind the egress register files come 110
  to 130 ps later than estimated.
- By the kit's extraction rules M4 (18.0 ohm/um) is no worse than M5 (19.0),
  which the clock wire estimate assumes. The nets that reach registers are routed
  as signals, mostly on M2 and M3, but they are short.

The fixed levels with channel branches (``runs/lclk_tree.rst``) took lclk from
523.7 to 393.3 ps routed on run P13 and 395.8 ps on run P15, and skew from 179.3
to 71.1 ps, and the clock ECO to 388.8 ps and 56.5 ps on run P28. Wide wires on
the trunks and upper tree levels (trial R) read
341.6 ps on global routes but 401.5 ps routed, and were dropped.

Hold at the macros
~~~~~~~~~~~~~~~~~~

The macros have 3,088 input pins, 2,448 of them timed once the register-file
write masks are tied off. With the macro clock at the same level as the flops, the
macros' hold requirement of about 50 ps would need around 15,000 hold buffers,
well over the 10% area limit. We therefore cut the macro clock pins off before
CTS and rejoin them one tree level above the leaves, so each macro is clocked 40
to 70 ps before its neighbouring flops. The early clock moves hold margin from the
macro outputs, where the access time leaves plenty even at FF, to the inputs.

Wide register groups (bank write and capture registers, window entries, slot map,
egress write register) are clock gated with ``rxtl_clock_gate``, with the
synchronous reset ORed into the enable.

Floorplan
---------

Outline
~~~~~~~

The core is a 3:2 rectangle at 54% utilization:

   core area = (standard-cell area after scan insertion + 19,475 um2) / 0.54

The macros take 19,475 um2: 12 x 16.72 x 84 (256x128), 6 x 8.36 x 33.6 (128x64)
and 4 x 8.36 x 28 (64x64). With the estimate of 7,000 um2 of standard cells, the
core is 49,000 um2, about 272 x 181 um. This is an estimate. The outline is fixed
at RTL freeze from the synthesized netlist after scan insertion.

At the freeze (commit 3e0a772) synthesis gives 115,904 cells with the 22
macros, and 16,441.9 um2 of standard cells once the flops are swapped for scan
flops. With the 19,475.5 um2 of macros the rule gives:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 315.900
     - 210.600
     - 66,528.5
   * - Die
     - 320.220
     - 214.920
     - 68,821.7

Macro placement
~~~~~~~~~~~~~~~

::

    north +--------+--------+--------+----+--------+--------+---+---------+
          | tag RF | cpl b0 | cpl b1 | KO | cpl b2 | cpl b3 |egr|         |
    west  |        | MY|ch|R0 MY|ch|R0 gap MY|ch|R0 MY|ch|R0 RF|  fclk   |  east
    rx_   | ingr.  +--------+--------+----+--------+--------+x4 | logic   |  eg_
    rq_   |        42.6 um channel between the rows, with cells  +---------+  fclk
    fc_   | hdr RF +--------+--------+        order engine, drain          |
          | x4     | pst b0 | pst b1 |                                     |
    south +--------+--------+--------+-------------------------------------+
                                        apb_, scan_*, pclk, sclk

- Each 256-bit bank is two 256x128 macros face to face, MY on the left and R0 on
  the right, around a 15 um channel that holds the bank's write and capture
  registers, so no 256-bit bus leaves a bank unregistered. Channels of 22 um were
  tried on the frozen RTL (run P8): after five congestion iterations of global
  route the placed design overflowed 5,635 times, in a stripe along the east side
  of bank 1, against 1,050 with 15 um channels, so the channels stay at 15 um.
- The four completion banks stand on the north edge. The posted banks stand on
  the south edge under completion banks 0 and 1, with their channels open to the
  south.
- Macros are placed in R0 or MY only (pins on M4), flush with each other or at
  least 14 um apart. A gap under 14 um gets no tap cells, so it would be a routing
  channel with a placement blockage.
- The tag table pair stands in the north-west corner and the two header queue
  pairs in the south-west corner, with the west pins between them. The four egress
  register files stand in a column east of bank 3, mirrored so that their pins face
  east, and the fclk logic lies between them and the ``eg_`` pins.

Widths are rounded up to the 0.054 um site and heights to the 0.048 um M4 track
pitch, so that flush neighbours stay on grid. As built (``flow/floorplan.tcl``,
run P10):

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Derivation
   * - 256x128 SRAM
     - 16.740 x 84.000
     - 16.72 rounded to 310 sites
   * - 128x64 register file
     - 8.370 x 33.600
     - 8.36 rounded to 155 sites
   * - 64x64 register file
     - 8.370 x 28.032
     - 28.0 rounded to 584 tracks
   * - bank
     - 48.492 wide
     - 2 x 16.740 + 15.012 channel
   * - west column
     - 30.780 wide
     - 2 x 8.370 + 14.040 channel
   * - keep-out gap
     - 24.030 wide
     - what the row leaves, at most 24
   * - east of the egress files
     - 58.752 wide
     - 315.900 - 30.780 - 4 x 48.492 - 24.030 - 8.370
   * - gap between the rows
     - 42.576 high
     - 128.736 - 86.160

The outline came out 210.6 um tall against the 181 um of the estimate, so the
rows are 42.6 um apart instead of 13 um. That gap is over 14 um, so it gets rows
and taps and holds logic like the open core. The north row is 218 um long from
the west column to bank 3, so the 256-bit line bus from the ingress to bank 3
is the longest data path of the block (the worst setup path of run P10 at SS,
-606.4 ps).

Keep-out
~~~~~~~~

The thermal and process monitor needs a 12 x 12 um keep-out. It is centred in the
24.03 um gap between completion banks 1 and 2, with its top edge 6 um below the
north edge of the north row, off centre. It takes no cells (a placement blockage),
and M1 to M4 are blocked over it (routing obstructions). As built it spans x
135.939 to 147.939 um and y 194.736 to 206.736 um in die coordinates, and the
GDS of run P10 has no M1 to M4 shape inside it.

Pins
~~~~

The pins are placed in three spans by ``place_pins``, at least two tracks apart:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins
     - Span (um, die coordinates)
   * - west
     - ``rx_*``, ``rq_*``, ``fc_*``, ``lclk``, ``lrst_n``
     - M4
     - 305
     - y 71.360 to 177.136, between the header queues and the tag table
   * - east
     - ``eg_*``, ``fclk``, ``frst_n``
     - M4
     - 262
     - y 100.608 to 212.736, beside the egress register files
   * - south
     - ``apb_*``, ``pclk``, ``prst_n``, ``sclk``, ``scan_*``, ``test_mode``
     - M5
     - 118
     - x 131.924 to 248.938, under banks 2 and 3

Signal routing
~~~~~~~~~~~~~~

Signals route on M2 to M7, and clock nets from M4 up. Over the macros M1 to M4
are blocked, so a net that crosses the north row runs east-west on M6, the only
horizontal layer left there, and M5 and M7 take it into a channel. M6 offers
1,312 tracks over the 84 um of the row, of which the supply straps take 199.
The line data of the four banks alone is 1,024 nets, so the global router must
see nearly all of the rest. With a flat 25% kept back on every layer, M6
overflowed at 37% use and the lines went around the row through the channel
mouths (run P10), while M7 carried 9%. We keep back capacity by where the
detailed router needs it: 30% on M2 and 25% on M3, where it reaches the pins,
20% on M4, 15% on M5 and 10% on M6 and M7, which carry long straight wires only.
On run P10's placement this routes globally with no overflow and 10% less wire
(runs/p11_line_registers.rst, trial L).

Placement repair works on Steiner estimates, which miss the detours around the
macro rows, so the global routes lost 180 to 470 ps of setup against placement
(runs P10 to P12). The global route stage therefore repairs on its own routes in
two rounds: it writes their parasitics, reads them back as SPEF, mends slew and
capacitance, then setup (buffering allowed) and, in the first round, hold without
margin, and reroutes the changed nets incrementally. On run P13 this took setup
from -262.2 ps to +14.2 ps and hold from -23.7 ps to -1.5 ps on the global
routes, for 733 buffers, 162 hold buffers and 26 minutes
(runs/p13_grt_repair.rst).

Power
-----

Signals route on M1 to M7, and M8 and M9 carry power only. The M9 straps are the
block's supply pins, where the chip feeds it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (width, pitch of a VDD/VSS pair)
     - Where
   * - M1, M2
     - rails, 0.018 um, on every row boundary
     - standard-cell rows
   * - M5
     - 0.12 um, 5.4 um
     - everywhere, over the SRAMs too
   * - M5
     - 0.312 um, three pairs, the middle one on the centre line
     - over each register file, in place of the core straps
   * - M6
     - 0.288 um, 5.4 um, pairs centred 2.7 um from the north and south core edges
     - everywhere
   * - M7
     - 0.544 um, 21.6 um
     - everywhere
   * - M7
     - 0.288 um, right above each register-file M5 pair
     - over each register file
   * - M8
     - 1.2 um, 5.4 um
     - everywhere
   * - M9
     - 1.6 um, 10.8 um, block pins
     - everywhere

Budget
~~~~~~

Sign-off judges the static drop at the typical corner (TT, 0.7 V) on the power of
the functional workload, so the limit of 2% is 14 mV on each rail. At chip level
this is the block's share of the drop, since the drops of the levels add.

Sign-off charges each macro with the power of its abstract model on the workload
plus the figure of the requirements, and the grid is sized for that sum:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Requirement (mW)
     - Model on the workload (mW)
     - Charged (mW)
     - Current (mA)
     - Current per um of height (mA/um)
   * - 256x128 SRAM
     - 12
     - 3
     - 2.8
     - 5.8
     - 8.3
     - 0.10
   * - 128x64 register file
     - 6
     - 1.5
     - 5.5
     - 7.0
     - 10.0
     - 0.30
   * - 64x64 register file, both ports active
     - 4
     - 2
     - 6.1
     - 8.2
     - 11.7
     - 0.42

The requirement figures alone total 53 mW. The register files draw three to four
times the current of an SRAM per um of height, and the four egress register files
stand in one 112 um column, so they set the grid. Both the macro figures and the
drop rest on abstract SRAM models, so the IR results are estimates. The limit is 2% static
drop per rail (14 mV of the 0.7 V supply), and at chip level it is this block's
share, since the drops of the levels add.

Every macro reaches the grid through its M4 supply bars, which run across its
whole width every 1.536 um (64x64) or 0.768 um (the others). The analysis draws
each bar's current at its middle. From there the current passes V4 into an M5
strap, runs along M5 to the next M6 pair, and climbs through M6, M7 and M8 to an
M9 pin. With the kit's resistances (M4 0.49, M5 0.46, M6 0.38, M7 to M9 0.40 ohm
per square; 11.8 ohm a cut for V4 and V5, 8.2 for V6 and V7, 6.3 for V8), a strap
of resistance *r* per um that carries *i* per um and is fed every *p* um drops
*i r p*\ :sup:`2` / 8 at mid-span, and *i r L*\ :sup:`2` / 2 at the end of an
overhang of length *L*.

On run P10 the core straps alone served the register files, one or two M5 pairs
of 0.12 um on each. At the north-east 64x64 (``u_egress_fifo.u_rf0``) sign-off read
33.0 mV on VSS. From its current file the drop splits roughly into 3.5 mV along
the M4 bar to the one VSS strap, 3.5 mV in V4, 5 mV along that strap, 2 mV in V5,
about 14 mV along M6 to the nearest M7 strap 7 um east, and 4 mV above M7. The
128x64 register files read 12 to 18 mV in the same way, and the SRAMs 5 to 10 mV.

We give each part of the path a share of 12 mV, which leaves 2 mV of the limit for
the standard cells around the macros, and derive the register-file grid from the
64x64 (0.42 mA per um of height):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Share (mV)
     - What it sets
     - Estimate, 64x64 (mV)
   * - M4 bar to its strap
     - 1.5
     - a strap pair on the macro's centre line (the VSS strap lies 0.35 um off it)
     - 1.1
   * - V4
     - 1.5
     - 0.312 um M5 takes five cuts on a bar, 2.4 ohm for 0.6 mA
     - 1.4
   * - M5 to the M6 pair
     - 2.5
     - 0.312 um (1.5 ohm/um) with M6 every 5.4 um, and M6 pairs 2.7 um from the
       core edges so the outer bars of the edge macros overhang 2.6 um at most
     - 2.1 mid-span, 3.4 at the top bar of ``u_rf0``
   * - V5 and V6 stacked
     - 1.5
     - M7 right above each register-file M5 strap, so M6 carries no current
       along its length there; V6 at the 0.078 um cut pitch (16 cuts)
     - 1.1
   * - M7 to the M8 pair
     - 2.5
     - 0.288 um M7 (1.4 ohm/um) with M8 every 5.4 um
     - 2.0
   * - M8 to an M9 pin, V7 and V8
     - 2.5
     - M8 of 1.2 um every 5.4 um and M9 every 10.8 um, so a register file is
       never more than 5 um from a pin of each rail
     - 1.0
   * - total
     - 12
     -
     - 8.7 mid-span, 10.0 at the top bar

Three pairs rather than one wide pair keep one pair on the centre line, where
the bars' current enters, and halve the M5 current of the outer bars. The same
grid serves the 128x64 register files with margin (0.30 mA/um). The SRAMs keep the
core's 0.12 um M5 straps: at 0.10 mA/um the V4, M5 and V5 parts stay under 1.5 mV
together, and the denser M8 and M9 shorten their M7 and M8 paths.

On the placed and routed cells of run P10 with this grid, sign-off's ir read
11.5 mV on VDD and 6.7 mV on VSS, both at standard cells beside the west register
files, and at most 6.2 mV at a macro (run record *Power grid for the register
files*).

On the final layout of run P16 sign-off's ir reads 8.82 mV (1.26%) on VDD and
6.66 mV (0.95%) on VSS, within the 14 mV of the limit.

Where a core M7 strap ends at the top edge of the header queue's register files, it
ends inside the M6 VSS strap that runs along that edge, and both the core grid and the
register files' grid connect the crossing: pdngen puts two M6 to M7 and two M7 to M8
arrays there, 4 and 2 nm apart in y, whose merged V7 cuts stand 44 nm apart against the
kit's 45 (V7.S.1-2-3). This happens on the two VSS straps at x = 3.9 and 25.8 um. The
power grid stage (``flow/pdn.tcl``) removes one array of each such pair, the one whose
metal reaches out of the straps, else the one with the higher origin, so that each
crossing keeps one. ``scripts/check_cut_spacing.py`` measures every two cuts of V4 to
V9 over the whole die, corner to corner where they do not face each other, and counts
overlapping cuts as faults: on the supply grid after the power grid stage
(``make pdn``) and on the final GDS (``make own-checks``).

Routing tracks
~~~~~~~~~~~~~~

A supply strap wider than 25 nm keeps 72 nm from any other wire, so a strap of
width *w* takes about (*w* + 0.17) / 0.048 tracks of M5, and (*w* + 0.18) / 0.064
of M6 or M7. Counted on the database, over each macro (a track is taken when any
strap comes within the spacing of a wire on it anywhere over the macro):

.. list-table::
   :header-rows: 1

   * - Region
     - Layer
     - Run P10
     - This grid
   * - completion bank row (32.9 to 250.9 um, 84 um tall)
     - M5
     - 384 of 4,542
     - 380
   * -
     - M6
     - 199 of 1,312
     - 208
   * -
     - M7
     - 220 of 3,406
     - 220
   * - one register file (8.36 um wide)
     - M5
     - 10 to 15 of 174
     - 54
   * -
     - M6
     - 66 to 79
     - 66 to 79
   * -
     - M7
     - 0 to 22 of 131
     - 40

Over the bank row and in its 15 um channels nothing is added. The M6 pairs keep
their count and move 1.85 um north, and the nine M6 tracks more over the row are
the pair that now lies on the row's south edge. The register files stand at the
west and east edges, away from the line and read data of the banks, and give up
40 M5 and 40 M7 tracks each.

Scan
----

- 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``), stitched by placement
  after global placement and balanced within 10%. On runs P10 and P16 they hold 1,335 to
  1,336 flops each, 21,373 in all.
- A chain that changes domain gets a lockup latch (DLLx1) at the change. At
  least one chain crosses lclk, fclk and pclk. On run P10 chain 0 runs from lclk
  through pclk to fclk and chain 1 from fclk to lclk, with three lockup latches.
- No chain ends on a synchronizer's first stage, which would make ``scan_out`` a
  path from an unsynchronized flop.
- SDFHx1 has only QN, so every chain inverts.
- In shift mode sclk enters each domain at its root mux, so the three trees of
  different insertion delay meet on the cross-domain chains. The flow's SDC
  leaves ``scan_en`` and ``test_mode`` free so that hold repair sees shift paths
  through the clock gates, and the sign-off modes hold them by case analysis.

Sizing parameter
----------------

``BYPASS_WINDOW`` is the number of oldest posted TLPs whose requester IDs are held
in registers for the release decision. It is 64 in the plan and may be set from
32 to 128. Each doubling adds about 1,100 flops and 3,000 cells. A smaller window
lets fewer completions and requests pass posted writes but keeps the rate. It is
set after the first synthesis, to come nearest 50,000 placed cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cells (synthesized)
   * - ingress
     - 1,400
     - 4,000
   * - tag table
     - 600
     - 3,000
   * - completion buffer
     - 2,100
     - 4,000
   * - posted buffer
     - 1,000
     - 2,000
   * - header queue
     - 500
     - 1,200
   * - order engine (window 64)
     - 4,900
     - 12,500
   * - egress FIFO
     - 1,300
     - 2,800
   * - APB registers
     - 600
     - 1,500
   * - total (estimate)
     - 12,400
     - 30,800

Repair, clock tree and hold buffers are expected to add 30% to 50%.

The first syntheses of the full design came out at about twice the estimate. The
order engine alone holds 3,328 flops of slot map (tag, tick, done and expired bit
for 256 slots), 1,024 of non-posted stamps, the window, a 16-entry record cache,
five completion jobs and eight request beat entries, and the completion buffer's
two-line bank buffers add 2,112 flops over a one-line buffer. Measured with the
flow's synthesis (slow corner, commit d0e2ea8):

.. list-table::
   :header-rows: 1

   * - ``BYPASS_WINDOW``
     - Cells (synthesized)
     - Flops
     - Buffers and ties
   * - 64
     - 109,955
     - 21,439
     - 10,103
   * - 32
     - 107,391
     - 20,895
     - 9,854

Halving the window saves 2,564 cells and 544 flops. Since every setting in the
accepted range lies above 50,000 cells, we set it to 32, the nearest. At 32 the
netlist has 97,537 logic cells (buffers and ties aside), inside the sign-off's
size bar of 1.5 times the limits' 100,000 cells. The placed design has about
116,000 instances (run P3), more than twice the estimate of 50,000, and the size
stays an open item.

Later changes are measured per unit with a generic Yosys synthesis
(``synth -flatten``, ``BYPASS_WINDOW`` 32), which counts cells before mapping:

.. list-table::
   :header-rows: 1

   * - Change
     - Order engine
     - Tag table
   * - before the record prefetch (commit fd49a2e)
     - 48,674
     - 3,730
   * - record prefetch, fetch queue, three-entry announce queue, 15-cycle stamp
       wait (commit 0803cd4)
     - 54,004 (+5,330, +11%)
     - 4,230 (+500)
   * - stamp rule without the wait, fetches voided at the slot's free
     - 53,469 (-535)
     - 4,230
   * - head leaves on the done event (commit 03caceb)
     - 53,967 (+498)
     - 4,230

Model checking
--------------

Two Murphi models are run by rumur with ``make model``. Each must finish in five
minutes. Both finish in about a second, so neither was cut down further than
the sizes below.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Checks
   * - ``ordering.m``
     - three posted writes from two requester IDs, one request, one read in one
       or two completions, window of two
     - 249,180
     - order of every TLP that passes a posted write, posted writes in order,
       completion data newer than every write it did not pass, no message in a
       state that does not expect it, deadlock
   * - ``tag_pipeline.m``
     - three tags in one register file, three slots, reads of one or two lines,
       announce queue of two, cache of one record
     - 22,681
     - no lost byte-count update, a read finishes exactly once with its full
       count, the head record equals the finished entry, no line read before it
       is written, done only after the last line, deadlock

The ordering model checks each completion of a read against the posted writes
received before it, with that completion's own RO, IDO and completer ID, so it
does not trust the reassembled attributes. The egress FIFO is one ordered
channel in this model.

The pipeline model takes one rule per lclk edge. The link side may announce and
send a beat at the same edge, and a completion may follow its announce at the
next edge. A lookup is taken one edge after the beat is accepted, one edge
earlier than in the RTL, which only makes collisions more frequent.

Decisions
~~~~~~~~~

- The reassembled RO and IDO are the AND over the read's completions, and the
  posted stamp is taken at the finishing completion. The model finds a relaxed
  finishing part passing a write that a strict first part may not pass, and a
  write that arrives between two parts being passed when the stamp is taken at
  the first.
- The completer ID of the finishing completion stands for the whole read. That
  is safe only because every completion of a read comes from one completer. When
  the model lets the parts come from two completers, a read passes a write from
  the first completer on IDO.
- A posted TLP's own RO never matters, so the model does not keep it.
- The tag table writes an update back one edge after the update register. A
  lookup taken at that edge reads the old entry, so the lookup needs a second
  forwarding path from the entry being written, besides the forwarding of the
  update to the lookup of the following cycle.
- A lookup that hits an announce in the queue removes it from the queue, and the
  completion's write-back writes the whole entry. Otherwise the queue can write
  the announce over the update.
- A finished record taken from the cache or read from the table is used only
  once the slot's done bit is set. A record cached from a completion whose later
  beats are still on ``rx_`` would otherwise start the drain before its lines
  exist, because ``finish_lines`` is known only to the pipeline source.
- A head-record table read is cancelled when the record arrives from
  ``finish_*`` or the cache, and a table read result for a slot that is no longer
  the head is dropped.
- Head-record table reads use the same forwarding as lookups.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- timeouts, quarantine, error and malformed completions
- RO, IDO and completer ID in the pipeline model
- bank conflicts, the two-line bank buffer and the egress FIFO
- tag reuse after release, reads of more than two lines, and resets
- the record prefetch walk and its fetch queue
- the third announce queue entry, which lets announces be taken in every cycle
- the announce register in front of the announce queue, and the registers that
  the order engine puts on ``finish_*`` and ``slot_done_*`` at its inputs, which
  were added for timing after the models were run

Directed cases
~~~~~~~~~~~~~~

Each counterexample is kept as a directed case in ``tests/cases``, one TLP or
announce per line. The reference model runs every case in its tests.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``announce tag= addr= len=``
     - an announce on ``rq_`` (``len`` in bytes)
   * - ``rx TYPE field=value ...``
     - one TLP on ``rx_``: ``req``, ``tag``, ``addr``, ``len`` (DWs), ``ro``,
       ``ido``, ``ep``, ``cid``, ``status``, ``la``, ``data`` (first payload
       byte, then counting up)
   * - ``at=N``
     - on an announce or TLP, the lclk cycle in which it is accepted, counted from
       the first line
   * - ``gap=N``
     - on a TLP, idle cycles on ``rx_`` before its last beat
   * - ``outcome=``
     - what the match must give: ``finished``, ``partial``, ``unexpected``,
       ``malformed``, ``error``, ``posted``, ``nonposted``
   * - ``drain``
     - every finished read at the head leaves
   * - ``expect tag= ...``
     - fields of the reassembled completion (``status``, ``bytes``, ``len``,
       ``ep``, ``ro``, ``ido``, ``cid``, ``la``) and counters (``unexpected``,
       ``malformed``)
   * - ``never`` and ``allow``
     - a complete order on ``eg_`` (``P0``, ``N0``, ``C0`` by class and index)
       that the rules forbid or allow

.. list-table::
   :header-rows: 1

   * - Case
     - Model failure it came from
   * - ``r1_read_after_write_ro``
     - a request passed a write on RO
   * - ``r1_strict_cpl_relaxed_write``, ``order_ido_same_id_relaxed_write``
     - the window took the posted write's RO
   * - ``order_split_read_attributes``
     - attributes of the finishing completion only
   * - ``order_stamp_at_finish``
     - posted stamp taken at the first completion
   * - ``order_two_completers``
     - parts of one read from two completers
   * - ``cpl_after_finish``
     - a completion after the read finished
   * - ``pipe_lookup_at_write_back``
     - no forwarding from the entry being written
   * - ``pipe_record_read_at_finish``
     - no forwarding of the update to a table read
   * - ``pipe_announce_queue_forward``
     - no forwarding from the announce queue
   * - ``pipe_announce_written_after_hit``
     - the queue wrote an announce over the update
   * - ``pipe_done_after_last_line``
     - done bit set at the header
   * - ``pipe_early_drain_waits_for_line``
     - drain read a line named by ``finish_lines`` before it came
   * - ``pipe_cached_record_before_last_line``
     - cached record used before the done bit
   * - ``pipe_stale_record_request``
     - table read served for an earlier head
   * - ``pipe_head_record_from_table``
     - no free read cycle for the head-record load (deadlock)
