Verification of pcie_rxtl
=========================

The block is verified at its ports by one self-checking testbench,
``pcie_rxtl_tb``, written from the Interface of pcie_rxtl and not from the RTL.
The design stands once as ``dut`` with its default ``BYPASS_WINDOW``. Every run
builds the same bench under Verilator (``--binary --timing``) and picks its test
with ``+test=NAME`` and an optional ``+seed=N``. The clocks run at the periods of
the design description (lclk from ``+period_ns``, fclk 0.8333 ns, pclk 10 ns).
``test_mode``, ``scan_en`` and ``scan_in`` stay low, and ``sclk`` runs only in
the test-mode phase of the ``apb`` run. The twelve runs simulate 278 us and take
2.6 s together, against the 40 s that sign-off allows (``signoff run
signoff/pcie_rxtl.toml --only bench -j 2``, 42 s with the build, RTL of commit
ecc1eb2). The completion bursts added 9 us to the ``backpressure`` run, the
rate mixes 27 us to ``bank_conflict``, and the timeout race 50 us and the
finish straddle 22 us to ``timeout``.

Testbench
---------

The bench has one process per clock domain. Stimulus and checks both work on
port values sampled at the clock edge, so no check looks inside the design.

- Link partner on ``rx_``. It sends posted, non-posted and completion TLPs
  within the advertised credits, counting the releases on ``fc_*``, and drops
  ``rx_valid`` between beats at random.
- Transmit side on ``rq_``. Every request whose completion will arrive is
  announced first (memory reads with their address and length, configuration and
  I/O reads with address 0 and length 4, writes with length 0). Tags come from a
  free list and return to it only on ``rq_done_valid``. The workload and every
  phase with the full traffic mix take a random free tag from the seeded
  generator, and the other phases take the oldest. With the oldest tag only,
  the releases follow slot order, so each slot would get the same tag on every
  pass of the ring.
- Completer. It answers each announce after a random delay, so completions of
  different tags arrive in any order and pieces of one read in address order. A
  read is split only at the 64-byte boundary. Pieces carry RO, IDO, EP and a
  digest at random, and faults can be injected: an error status with or without
  data, a second piece with CA, a piece one DW too long, a Cpl without data, and
  a duplicate piece.
- Fabric on ``eg_``. ``eg_ready`` is always high, always low, random, in bursts,
  or stops after a chosen beat of the TLP on the port.
- APB master on pclk. It abandons an access when ``prst_n`` is asserted.

The scoreboard keeps one queue per class. A posted or non-posted TLP is expected
exactly as sent, with TD cleared and the digest taken off. Each announce expects
one reassembled completion with the header given under Reassembled completion
in the Interface of pcie_rxtl, and only the payload bytes inside the read are
compared. A read that is not finished when its completion appears must have
been ended by the timeout. A read that a reset may have lost is matched to a
completion only when the address, status, byte count and first payload bytes
agree, because a read announced later can carry the same tag.

Checks
------

- Every beat on ``eg_`` belongs to a TLP that starts with ``eg_sop`` and ends
  with ``eg_eop`` on the beat that its header length gives.
- Posted TLPs, non-posted requests and completions each leave in their own
  order (arrival order, arrival order, announce order). A completion whose
  read has already left is reported as a second completion.
- A completion or request that leaves ahead of a posted TLP received before it
  must be allowed to pass it by the attributes in its own header. For a
  completion, "received before" means before the completion that finished the
  read. The bench accepts every allowed order and counts the passes.
- Each ``fc_ph`` or ``fc_nph`` pulse carries the data credits of the oldest TLP
  of its class in the same cycle, and the credits never rise above PH 127,
  PD 448, NPH 127 and NPD 64.
- ``rq_done_valid`` names only a tag whose read has ended, once per announce,
  and a read that finished normally only after the last beat of its last
  completion. A timed-out tag is released no earlier than 2 *T* after its
  announce, nor earlier than *T* after its timeout. The timeout is taken as
  50 ns before its completion is presented on ``eg_``.
- Slots are freed at the specified rate. A read whose completion had left
  ``eg_`` before the slot ahead was freed must be released within two lclk
  cycles of that slot, or three when the read of that slot timed out. A
  timed-out read is held to the same bound once its quarantine has ended.
- The counters and ``OUTSTANDING`` read over APB match the count the bench
  kept.
- A port that accepts transfers is closed while its domain is in reset (three
  edges are allowed for the reset to arrive), ``rx_ready`` is high from 16 lclk
  edges after ``lrst_n`` is released, and no control output is unknown after
  power-on reset.

Every run has a watchdog. Each mismatch prints its cause and raises ``$error``.
The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

The last column names the findings of the design review (R1 to R16) and the
cases of its second round (1 to 6) that each run covers.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Findings
   * - ``workload``
     - Sustained traffic of 256-byte writes, 128-byte read completions and a few
       reads, ``rx_valid`` high in 99.7% of cycles and ``eg_ready`` high. Prints
       ``FIGURE ingress_gbps`` and ``FIGURE egress_gbps`` over 2 to 12 us and fails
       under 252 Gb/s. Tags are random, so slots change tags between passes.
     - R3, R16
   * - ``ordering``
     - A write then a read with RO from the same requester, a strict completion
       behind a relaxed write, and IDO completions and requests behind a write
       from a different and from the same requester, each behind a backlog, a
       backlog of 100 writes that fills the bypass window. Then every slot of
       the ring reaches the head while its read is still open, after the slot
       sixteen behind it has finished. Over half the ring, batches of 32 reads
       have their younger half answered only after the older half has left.
       Then one pass of the ring with even tags and sixteen rounds with odd
       tags, so every slot is reused under a new tag. Four times, 200 finished
       single-beat reads wait behind an open head and must leave without an
       idle lclk cycle once it is answered, within 200 lclk and 2 fclk periods. Each round finishes up to
       twelve reads behind an open head, announces one to three reads into the
       next slots and leaves them open, and answers the head. The head and the
       finished reads must leave within 300 ns, and the open reads must neither
       leave nor be released until they are answered. Random traffic with RO and
       IDO and random tags follows.
     - R1, R16
   * - ``latency``
     - Completions that finish the head read, checked against 13 lclk and
       5 fclk periods at the ports: a 128-byte completion, one behind a 256-byte
       write, single-beat, split and IDO completions. A 128-byte completion with
       20 to 50 idle cycles between its beats finishes two to five slots behind
       the head. IDO completions finish behind 12 to 18 posted writes held by a
       stopped ``eg_`` and must leave behind no more than four of them. A write
       counts as left behind when its first beat is on ``eg_`` before the
       completion's first beat.
     - R2, R11, case 5
   * - ``errors``
     - Unexpected, malformed, error-status, poisoned and duplicate completions,
       configuration and I/O writes with length 0, configuration and I/O reads
       with Lower Address 0, digests on every class, a completion in the cycle
       after its announce and two on one tag in consecutive cycles.
     - R5, R6, R14, case 2
   * - ``credits``
     - Fills NPH with reads, NPD with atomics that carry a digest, PH with
       messages and PD with 256-byte writes while ``eg_ready`` is low, then
       drains.
     - R4, R6
   * - ``bank_conflict``
     - 4-byte reads at address 0 whose single-beat completions stream around the
       completion of a 128-byte head read, for each slot phase. Then 64
       single-beat completions out of order, with announces arriving meanwhile.
       Then the rate mixes, described under Rate with mixed TLPs.
     - R2, R3, case 1
   * - ``timeout``
     - Two groups of unanswered reads with a 1,024-cycle timeout. Each ends
       between *T* and 1.25 *T* + 1 lclk cycle after its own announce, its tag
       comes back after the quarantine, and late completions count as
       unexpected. A quarantined head then holds all 256 slots, and ``rq_ready``
       must stay low until its slot is freed. With a timeout of 2, every slot
       nibble holds one unanswered read, each at a different position, and
       fifteen answered ones, whose frees must follow at the specified rate.
       Then all 256 slots time out at once and a completion for each released
       tag counts as unexpected. Then 128 reads with odd tags time out one after
       another while completions for the reads with the even tags below them
       arrive, swept over 24 cycles around each timeout, and must finish those
       reads. Timeout 0 disables it. Then the timeout race, described under
       Completion meeting the timeout, and the finish straddle, described under
       Finish straddling a timeout.
     - case 4
   * - ``reset_l``
     - ``lrst_n`` while a 9-beat write is held on ``eg_`` after each of its beat
       positions, for 3, 5 and 40 cycles, with APB accesses during it, right
       after it (``pslverr``) and 16 pclk cycles after it (no error), and new
       ``rx_`` and ``rq_`` traffic in the first cycle after. Before that, all
       three resets are asserted together and released 60 ns apart in either
       order.
     - R7, R12, case 3
   * - ``reset_f``
     - ``frst_n`` four times in mid-traffic, in the middle of a TLP on ``eg_``,
       then six times for only three to five fclk cycles, three of them while
       the drain is stalled inside a 256-byte write. Only TLPs released before
       the reset ended may be lost.
     - R8
   * - ``apb``
     - Reset values, every register, write-to-clear counters, an ignored write
       to ``OUTSTANDING``, ``pslverr`` on unmapped and unaligned addresses.
       Then ``prst_n`` during an APB access in mid-traffic and an access in the
       first pclk cycle after it. The lclk registers keep their values. Last, a
       test-mode phase: the functional clocks stop, ``test_mode`` is high,
       ``scan_en`` low and ``sclk`` runs at 10 ns. Traffic of every class must
       pass from ``rx_`` to ``eg_``, and an APB access in the first sclk cycle
       after ``prst_n`` rises takes as many wait states as any other. The run
       then returns to the functional clocks and drains new traffic.
     -
   * - ``backpressure``
     - Random traffic of every class while ``eg_ready`` is random, in bursts, low
       for 1 us and mostly high. Then ten completion bursts, described under
       Completion rows full, fill the completion region of the egress FIFO while
       ``eg_ready`` is low.
     - R7, R8
   * - ``stamp_wrap``
     - Reads that finish behind an unanswered head while 129 to 300 posted TLPs
       pass them, strict and with IDO, one to three reads deep. Once the head
       has left, each must be presented within 13 lclk and 5 fclk periods
       after the last beat of the completion ahead of it.
     -

Sign-off accepts at most twelve runs, so the rate mixes, the timeout race and
the finish straddle are placed at the end of the runs whose subject they share.
Each can also be run alone, as ``+test=rate_mix``, ``+test=timeout_race`` and
``+test=finish_straddle``.

R13 is covered when sign-off repeats every run on the netlists from random
starts. Findings R9, R10 and R15 and case 6 concern the floorplan, the clock
tree, scan and the clock-domain crossings. The bench does not cover them, and
they are left to the floorplan check, the insertion and skew script, the scan
simulation and the crossing check.

Readings of the specification
-----------------------------

The bench takes these readings where the Interface of pcie_rxtl leaves room,
and accepts every behaviour that the text allows.

- On ``rx_``, ``rq_``, ``fc_*``, ``rq_done_valid`` and APB, a transfer may still
  pass for up to three edges after the domain's reset is asserted, while the
  reset reaches the logic. ``eg_valid`` must be low from the third fclk edge
  after ``frst_n`` falls, and ``rx_ready`` high within 16 lclk cycles after
  ``lrst_n`` is released, as specified.
- An APB access that the pclk side takes in the first pclk cycle after
  ``lrst_n`` is released, with ``prst_n`` high, must end with ``pslverr``,
  because the pclk side cannot have seen the reset end by then.
- For a read ended by an error or a malformed completion, EP, RO and IDO may
  include the ending completion or leave it out.
- A timed-out read must wait for every posted TLP received before its
  announce plus *T*, the earliest time it can end. Bits T9 and T8 of DW0 and
  bit R of DW2 of a reassembled completion are not checked.
- ``rq_done_valid`` may come before the reassembled completion reaches
  ``eg_``, since the release follows the write toward the fabric.
- After ``frst_n``, TLPs whose credits or tags were released up to 20 ns after
  the reset ended may be missing from ``eg_``.
- Reads are split only at the 64-byte boundary, because the specification
  does not say how other splits are stored.
- A timed-out read must end by 1.25 *T* + 1 lclk cycle after its announce or
  as soon as the completion ahead of it has left, whichever is later. Ages count
  tick boundaries, and the eighth can pass 1.75 *T* after the announce, so a
  read that reaches the head later than that may wait another 2 *T*.
- The request region of the egress FIFO (32 rows) holds at most four
  256-byte writes, one of them part-written. An IDO completion with nothing
  to wait for is written within the latency bound, so on ``eg_`` it follows
  at most four writes that were held when it finished.
- A finished read that becomes the head with no posted TLP to wait for is
  held to the completion latency bound, counted from the last beat on ``eg_``
  of the completion ahead of it.

Slot reuse under a new tag
--------------------------

A cached head record that still carries the tag of the slot's previous read
cannot be seen while every slot gets the same tag on each pass of the ring.
We ran the bench on the RTL before and after the record walk fix (commit
e948b0c of the RTL). Before it, three runs fail on the first such completion.

.. list-table::
   :header-rows: 1

   * - Run
     - Before the fix
     - After the fix
   * - ``workload``
     - second completion for tag 0x77 of slot 4
     - pass, 253.93 Gb/s out
   * - ``ordering``
     - second completion for tag 0xb1 of slot 177, then unanswered tag 0xb2
       released
     - pass
   * - ``reset_f``
     - second completion for tag 0xf5 of slot 143
     - pass

With the even pass left out, the rounds alone fail as well, and every check of
the case fires at least once (second completion, release of an open tag, open
read in a reused slot released, finished read behind the head not sent). With
the oldest-tag pool in the case, the RTL before the fix passes it and the check
that every announce changed the slot's tag fails.

Egress rate
-----------

The ``workload`` run counts the beats accepted on ``rx_`` and taken on ``eg_``
from 2 to 12 us and divides each count by the 10 us span. Traffic starts at
time 0 and reaches ``eg_`` long before 2 us, so the window holds no idle start.
A TLP cut at either end moves a count by at most 9 beats (0.23 Gb/s). The
window is therefore kept as it is.

The egress rate was 253.93 Gb/s on the default seed and 251.29 to 253.21 Gb/s
over seeds 1 to 8, three of them under 252. We probed a scratch copy of the
bench (not kept) that counted, over the same window, the cycles in which the
design held back data. The lost cycles were in the design:

- A completion released while a request TLP was part-written took the egress
  write register ahead of that TLP's remaining beats, 378 to 434 times per run.
- Its order token came after the request's, and the fclk side sends whole TLPs
  in token order. The read side therefore stood idle for 1,302 to 1,457 fclk
  cycles per run with ``eg_ready`` high and a whole completion in the egress
  FIFO, held behind the open request TLP.
- The read side catches up at only 0.2 beats per ns, so the request region
  (32 rows) then filled, and a ready request beat waited 70 to 130 lclk cycles
  per run for space. The backlog inside the block grew by 49 to 158 beats over
  the window.

The fix (commit 65b20cc of the RTL) lets a completion wait for a request TLP
that holds the older token while that TLP's next beat is ready. The completion
still takes the register when the request beat has not come back from the
posted buffer. It is published no later than before, because it waited for the
end of the request TLP anyway. With the fix, no completion cuts into a request
TLP whose beat is ready, the read side never waits behind an open TLP and the
request region never fills. What remains are 26 to 68 lclk cycles per run in
which the next request beat had not come back from the posted buffer.

.. list-table::
   :header-rows: 1

   * - Seed
     - Ingress (Gb/s)
     - Egress before (Gb/s)
     - Egress after (Gb/s)
   * - default
     - 255.18
     - 253.93
     - 254.57
   * - 1
     - 255.23
     - 251.75
     - 254.57
   * - 2
     - 255.31
     - 252.08
     - 254.16
   * - 3
     - 255.23
     - 252.93
     - 254.23
   * - 4
     - 255.36
     - 252.65
     - 254.36
   * - 5
     - 255.10
     - 251.83
     - 254.52
   * - 6
     - 255.18
     - 252.06
     - 253.80
   * - 7
     - 255.36
     - 251.29
     - 254.21
   * - 8
     - 255.51
     - 253.21
     - 254.95

The ingress figures do not change. The egress stays 0.4 to 1.4 Gb/s under the
ingress because the beats held inside the block grow by 22 to 53 over the
window. The run in the sign-off list uses the default seed.

Rate with mixed TLPs
--------------------

The posted buffer keeps the beats of posted and non-posted TLPs in two banks by
beat parity, and a TLP without data stores no beat. When header-only and data
TLPs are mixed, the drain's reads and the ingress writes therefore change parity
from one TLP to the next, which the ``workload`` run never does. The rate mixes
cover this case. For each mix a beat is offered on ``rx_`` in every lclk cycle,
``eg_ready`` is high, and the bench counts credits back in the cycle in which
``fc_*`` releases them. Beats accepted on ``rx_`` and taken on ``eg_`` are
counted over 6,000 lclk cycles after 500 cycles of warm-up, and each rate must
reach 252 Gb/s. The scoreboard checks every TLP as in the other runs, and the
block is drained between mixes.

.. list-table::
   :header-rows: 1

   * - Mix
     - TLPs, chosen at random
   * - 0
     - MWr with a 3-DW header and 1 DW of data, and Msg with a 4-DW header and
       no data, 50/50, one beat each
   * - 1
     - MRd, and CfgWr0 with 1 DW of data, 50/50, one beat each
   * - 2
     - Posted TLPs of every kind in thirds: MWr with a 3- or 4-DW header and 1 to
       64 DWs, Msg without data, and MsgD with 1 to 64 DWs
   * - 3
     - MWr with 1 to 64 DWs, and one MRd in nine on average

Run alone, the mixes take 27,315 lclk cycles (27 us, 0.27 s). On the RTL of
commit 03f3cab every mix fails, and the run stops at the first line::

   6908.500 ns  MISMATCH  rate mix 0 (1-DW writes and messages): ingress 235.01 Gb/s under 252

The figures below come from ``+test=rate_mix`` with ``+verilator+error+limit+1000``,
so that the run goes on past the first mismatch. On the old RTL the posted
buffer refused a drain read whenever the ingress wrote the bank of the same
parity. The backlog grew until credits held back the link, which is why the
ingress falls too.

.. list-table::
   :header-rows: 1

   * - Mix
     - Ingress, 03f3cab (Gb/s)
     - Egress, 03f3cab (Gb/s)
     - Ingress, 96b4a62 (Gb/s)
     - Egress, 96b4a62 (Gb/s)
   * - 0
     - 235.01
     - 232.58
     - 256.00
     - 256.00
   * - 1
     - 232.11
     - 229.76
     - 256.00
     - 256.00
   * - 2
     - 246.19
     - 236.84
     - 256.00
     - 256.00
   * - 3
     - 254.08
     - 245.03
     - 256.00
     - 255.79

On the RTL of commit 96b4a62 the ingress of every mix is 256.00 Gb/s and the
egress lies between 255.79 and 256.21 Gb/s, in the ``bank_conflict`` run with
the default seed and seeds 1 to 8 and in the mixes run alone. A TLP cut at
either end of the window moves the egress count by a few beats, so that figure
can pass 256.

Completion meeting the timeout
------------------------------

When a completion and the timeout of its read meet, either may win, but the
outcome must be the whole of one (Interface of pcie_rxtl, Completion timeout
and Matching and reassembly). The timeout race sets ``CPL_TIMEOUT`` to 1
(*T* = 1,024 lclk cycles) and sends no other traffic. A 32-byte read at address
0 is announced and left unanswered, and d0 is the number of whole lclk cycles
from its announce to its Cpl 111b on ``eg_``. Each later read is announced a
multiple of 1,024 cycles after it, so at the same phase of the timeout tick,
and gets one completion whose header is accepted on ``rx_`` exactly d0 - *k*
cycles after the announce, for *k* from 18 down to 4. There are three kinds of
completion, 15 reads each:

- a CplD with Lower Address 0, Length 8 and status SC, which finishes the read,
- a Cpl with status UR,
- a Cpl with status SC and no data, which is malformed for a read of 32 bytes.

The scoreboard applies a completion when its header is accepted. When the read
leaves as a Cpl with status 111b instead, the bench takes the timeout as the
winner and expects Byte Count 32, completer ID 0, EP, RO and IDO 0, the Cpl no
earlier than *T* after the announce, and the completion counted in
``UNEXPECTED_CPL`` and not in ``MALFORMED_CPL``. Otherwise it expects the
completion's own outcome: the CplD with its 32 bytes, Cpl UR, or Cpl CA with
``MALFORMED_CPL`` + 1. After each read, ``UNEXPECTED_CPL``, ``MALFORMED_CPL`` and
``TIMEOUT_COUNT`` are read over APB and cleared. Both outcomes must occur for
each kind, which shows that the sweep crossed the decision. Each read is
announced while the one ahead of it is still open, and the one ahead is checked
meanwhile, so the race takes 50,195 lclk cycles (50 us, 0.4 s) when run alone.

.. list-table::
   :header-rows: 1

   * - Header accepted at
     - RTL of commit 03f3cab
     - RTL of commit 96b4a62
   * - d0 - 18 to d0 - 13
     - completion wins whole
     - completion wins whole
   * - d0 - 12 and d0 - 11
     - timeout wins, completion half applied
     - completion wins whole
   * - d0 - 10 to d0 - 4
     - timeout wins whole
     - timeout wins whole

d0 is 1,150 cycles when the race runs alone and 1,189 cycles at the end of the
``timeout`` run, on both RTLs. On the old RTL the six reads at d0 - 12 and
d0 - 11 fail. The CplD leaves as a Cpl 111b with Byte Count 0, the UR is not
counted as unexpected, and the malformed Cpl is counted as malformed. The first
read of each kind gives::

   9532.203 ns  MISMATCH  completion for tag 0x07 has DW1 0x0000e000, expected 0x0000e020
   9615.000 ns  MISMATCH  APB read of 0x00c returned 0x00000000, expected 0x00000001
   9755.000 ns  CplD race with the header at d0 - 12, tag 0x07, failed above
   24975.000 ns  MISMATCH  APB read of 0x00c returned 0x00000000, expected 0x00000001
   25115.000 ns  Cpl UR race with the header at d0 - 12, tag 0x16, failed above
   40335.000 ns  MISMATCH  APB read of 0x00c returned 0x00000000, expected 0x00000001
   40405.000 ns  MISMATCH  APB read of 0x010 returned 0x00000001, expected 0x00000000
   40475.000 ns  Cpl SC without data race with the header at d0 - 12, tag 0x25, failed above

Finish straddling a timeout
---------------------------

A read is finished when the header of the completion that brings its remaining
count to zero is looked up, and ``rx_valid`` may drop between that header and
the last data beat (Interface of pcie_rxtl, Beat format, Matching and
reassembly and Completion timeout). Such a read is no longer open and must not
time out, even when it reaches the head with its age expired before its data
has arrived.

The finish straddle sets ``CPL_TIMEOUT`` to 1 and measures d0 as the timeout
race does. Each trial announces 24 unanswered 32-byte reads at address 0 in
consecutive cycles, the last of them at the tick phase of the measured read.
That read saw its fifth tick boundary before its Cpl 111b, so no boundary falls
in the 1,280 - d0 cycles before its announce, and all 24 reads have one age.
Read X, at position 15, 19 or 23 of the group (more than 14 slots behind the
head), gets a CplD with Length 8, Byte Count 32, Lower Address 0 and status SC.
Its header beat is accepted d0 - 16 cycles after the last announce, just before
the first decision, and ``rx_valid`` then stays low for 320, 400 or 480 cycles
before its last beat. The nine trials are 2,048 cycles apart.

The bench expects every other read of the group to leave as a Cpl 111b with
Byte Count 32, and X to leave after its last beat as the CplD with its 32 bytes.
Per trial ``TIMEOUT_COUNT`` must count 23 reads, and ``UNEXPECTED_CPL`` and
``MALFORMED_CPL`` must stay at 0. The bench also checks that the header and
the last beat were accepted in the planned cycles and that every read ahead of
X left before that beat. With X at position 23 and a gap of 320 cycles, the last
read ahead of X left 151 ns before the last beat. Run alone, the straddle takes
21,565 lclk cycles (22 us, 0.19 s), and d0 is 1,150 cycles. At the end of the
``timeout`` run it adds 21,560 cycles, and d0 is 1,185 cycles.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - Commit 96b4a62
     - All nine trials fail. X leaves as a Cpl 111b with Byte Count 0, about
       7 ns after the last read ahead of it and before its last beat, and
       ``TIMEOUT_COUNT`` is one too high. The late beat gives no second
       completion.
   * - Commit ecc1eb2
     - All nine trials pass. The twelve runs pass with the default seed and
       with ``+seed=1`` to ``+seed=8``.

The first trial on the RTL of commit 96b4a62, run alone with
``+verilator+error+limit+1000``, gives::

   3493.209 ns  MISMATCH  completion for tag 0x10 has DW0 0x0a000000 (format, type, zero fields or length 8)
   3493.209 ns  MISMATCH  completion for tag 0x10 has DW1 0x0000e000, expected 0x04000020
   3493.209 ns  MISMATCH  completion for tag 0x10 has byte 0x00 at address 0, expected 0x68
   4286.500 ns  MISMATCH  finish straddle: tag 0x10 presented at 3492.375 ns, before its last beat at 3692.500 ns
   4515.000 ns  MISMATCH  APB read of 0x014 returned 0x00000019, expected 0x00000018
   4515.000 ns  finish straddle of read 15 with a gap of 320, tag 0x10, failed above

Completion rows full
--------------------

The completion region of the egress FIFO has 32 rows. The drain needs space in
it for every beat of a completion, not only the first, so when the region fills
in the middle of a completion the rest of that completion must wait until the
fabric takes beats. Since the egress fix no run filled the region in the middle
of a completion, and a design that wrote the remaining beats over unread rows
passed every run.

The ``backpressure`` run therefore ends with ten completion bursts. For each,
``eg_ready`` is held low, and zero to four reads of 4 bytes followed by sixteen
reads of 128 bytes at address 0 are announced and answered at once. A 128-byte
read leaves as a completion of five beats, so the sixteen need 80 rows. Each
single-beat completion ahead of them moves the point where the rows run out by
one beat, so over five bursts that point falls on every beat of a five-beat
completion, whatever the number of beats the fclk output stage takes from the
region. 400 ns after the last completion has been accepted on ``rx_``, the
bench checks at the ports that the burst has stalled on a full region:

- no completion of the burst is on ``eg_``,
- at least one of its reads is still unreleased, because a slot is freed only
  once its completion has been written toward the fabric,
- the released completions hold at least 28 beats, which is the 32 rows less
  the four beats that a part-written completion of five beats can hold.

``eg_ready`` then goes high for the first five bursts and in bursts for the
last five. The scoreboard checks each completion in slot order and byte for
byte, as in every other run, and the drain must leave nothing outstanding.
The figures below are the same on the default seed and on seeds 1 to 8 (bench
of commit 5855f1c).

.. list-table::
   :header-rows: 1

   * - Bursts
     - Single-beat reads ahead
     - Reads released with ``eg_ready`` low
     - Beats released
   * - 0 and 5
     - 0
     - 7 of 16
     - 35
   * - 1 and 6
     - 1
     - 8 of 17
     - 36
   * - 2 and 7
     - 2
     - 8 of 18
     - 32
   * - 3 and 8
     - 3
     - 9 of 19
     - 33
   * - 4 and 9
     - 4
     - 10 of 20
     - 34

We read the largest figure, 36 beats in bursts 1 and 6, as what the block holds
toward the fabric with ``eg_ready`` low, reached there at a completion boundary.
The other bursts then stop with a completion part-written, after one, four,
three and two of its beats.

We built mutant 108 by hand in a copy of the RTL outside the work tree, with
the completion region's space term in ``ef_wr_ready`` of
``rxtl_egress_fifo.sv`` (``region_space[1]``) stuck at 1. The ``backpressure``
run fails on it with the default seed and with ``+seed=1`` to ``+seed=8``, each
time in the first burst::

   completion burst 0: 8 of 16 reads released with eg_ready low, 40 beats
   9712.347 ns  MISMATCH  eg_eop 0 on beat 5 of a TLP of 5 beats

The mutant releases 40 beats against 35 on the RTL, because the last four
beats of the eighth completion were written over rows that the fclk side had
not read. The overwritten eop flags give the first mismatch. A copy with the
same term stuck at 1 where the order engine loads a completion beat into its
egress write register fails in the same way.

The fill check was seen to fail once too. A scratch copy of the bench with five
128-byte reads per burst instead of sixteen ends on the RTL with::

   9629.500 ns  MISMATCH  completion burst 0: 5 of 5 reads released with eg_ready low, 25 beats, so the completion rows never filled

Coverage and mutants
--------------------

Sign-off measures coverage and mutants only when every run passes. The Before
and After columns come from the same checks with the failing runs of the trial
RTL left out of the run list (``bank_conflict`` before, ``bank_conflict`` and
``stamp_wrap`` after). The Current column is the frozen RTL with all twelve runs
passing (commit 00f4252), and the Now column the same RTL with the bench of
commit b66c10d (a test-mode phase and the long burst behind an open head). The
Egress fix column is the RTL of commit 65b20cc with the bench that checks the
slot free rate (``signoff run signoff/pcie_rxtl.toml --only
bench,coverage,mutants``, with all twelve runs passing). The Bursts column is the
same RTL with the completion bursts of commit 5855f1c (``--only bench,coverage``
and ``--only bench,mutants``, each with ``-j 2``).

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
     - Current
     - Now
     - Egress fix
     - Bursts
     - Bar
   * - lines
     - 99.1%
     - 100.0%
     - 99.87%
     - 99.87%
     - 99.88%
     - 99.88%
     - 90%
   * - branches
     - 98.1%
     - 99.4%
     - 99.29%
     - 99.43%
     - 99.44%
     - 99.44%
     - 90%
   * - mutants, all modules
     - 19 of 30
     - 26 of 30
     - 26 of 30
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 26 of 30
   * - mutants, control logic
     - 17 of 20
     - 18 of 20
     - 18 of 20
     - 19 of 20
     - 18 of 20
     - 19 of 20
     - 14 of 20

Two points are excluded in the sign-off configuration, each with its reason:
the APB register codes 6 and 7, which no mapped address loads, and the ingress
beat count at 15, which no TLP within the Max_Payload_Size reaches. The branch
that passes the raw reset in test mode is now covered by the test-mode phase.
A cached head record whose done bit is still clear and the restart of the
record walk after the head has moved past it stay uncovered. The walk restart
is also missed on the RTL of commit f4b1781.

The test-mode phase kills the two test-mode mutants (the fclk clock mux input,
where eight TLPs never reach ``eg_``, and the pclk reset bypass, where the first
access after ``prst_n`` takes three wait states instead of one). The burst of
200 reads behind an open head kills bit 6 of the free pointer (226.0 ns against
a bound of 201.7 ns, where the design takes 199.3 to 200.2 ns over seeds 1 to 9).
With the completion bursts (bench of commit 5855f1c, RTL of commit 65b20cc,
``signoff run signoff/pcie_rxtl.toml --only bench,mutants -j 2``), mutant 108 is
caught by the ``backpressure`` run and three mutants survive. The summary line
and its two items in the report::

   PASS  mutants      2 of 2 items passed, 952 s
   all      93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

By our reasoning none of the three survivors can be seen at the ports:

- The egress write register loading while idle (mutant 24). It feeds only the
  egress macro's write port, which writes only when the register holds a valid
  beat, and a valid beat is loaded in the same way.
- The frst acknowledge taken during the settle count (mutant 109). The flush
  release then differs only while the flush request is high, when the FIFO is
  stopped anyway, and both designs release when the request drops.
- The drop of a second copy of the head's record from cache entry 10 when the
  head leaves (mutant 16). The copy then holds its entry until its slot is
  allocated again, so the cache has 15 entries for that time. A record is
  cached only for a slot within ``FETCH_SPAN`` (14) slots of the head, each
  such slot has at most one entry, and a fetched record cannot outlive its slot
  (see review row R16 below). At most 14 entries are therefore valid, and 15
  with the kept copy, so no record is ever refused an entry.

We tried to catch mutant 16 before settling on this reading. A scratch copy of
the bench (not kept) ran 300 rounds in which 14 to 40 single-beat reads behind
an open head, and then the head, were answered in random order over up to
60 ns. It was run on a scratch copy of the RTL with the mutant and with a probe
that counted the valid cache entries and the records refused an entry:

.. list-table::
   :header-rows: 1

   * - Design
     - Runs
     - Second copies in entry 10
     - Most entries valid
     - Records refused
     - Result
   * - RTL
     - the twelve runs, default seed
     - 0
     - 12
     - 0
     - pass
   * - RTL
     - stress rounds, default seed
     - 0
     - 12
     - 0
     - pass
   * - Mutant
     - stress rounds, seeds 1 to 4
     - 5
     - 13
     - 0
     - pass
   * - Mutant
     - the twelve runs, default seed
     - not probed
     - not probed
     - not probed
     - pass

The cache has two entries to spare, and the mutant takes one of them, so the
bench is left unchanged. With the bench of commit 5855f1c and the RTL of commit
65b20cc, the command
``signoff run signoff/pcie_rxtl.toml --only bench,coverage,mutants -j 4``
gives the same figures as the Bursts column, with the same three survivors::

   PASS  bench        18 of 18 items passed, 91 s
   PASS  coverage     5 of 5 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 469 s
   lines    99.876 % (at least 90), 1607 of 1609 covered
   branches 99.436 % (at least 90), 705 of 709 covered
   all      93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Mutant 108, the completion region's space flag stuck at 1 in ``ef_wr_ready``,
survived the bench of the egress fix. The first beat of a completion still
needs space, so the mutant only overwrites rows when the region fills in the
middle of a completion. Before commit 65b20cc completions piled up behind open
request TLPs and filled the region, and after it no run did. The completion
bursts now fill it, as described under Completion rows full.

Review row R16 asked for a run that frees a slot while its record is being
fetched. By our reading of the RTL this cannot happen: a fetch is issued only
for a finished slot whose record is held nowhere, and the head's own tag-table
read waits until no fetch is outstanding, so the slot cannot leave the head
while its fetch is in flight. A probe of the RTL that was not kept found no
fetch voided by a free in any run or seed. The burst behind an open head frees
slots while other slots' records are fetched, which is the nearest case.

Open misses
-----------

Every run of the bench of commit 5855f1c passes on the RTL of commit 65b20cc
with the default seed and with ``+seed=1`` to ``+seed=8``. With the rate mixes,
the timeout race and the finish straddling a timeout, every run passes on the
RTL of commit ecc1eb2 with the default seed and with ``+seed=1`` to ``+seed=8``.
None of the three has been run on a netlist yet. The synthesized
netlist from three random starts and from all ones was last run on the frozen
RTL, before that commit, and passed. The completion bursts have not been run on
a netlist. No run is a listed miss.

Slot free rate
--------------

The ``timeout`` run used to fail from seeds 1, 3, 4, 6 and 7, because it
required a quarantined tag to follow the slot ahead within one lclk cycle,
while the RTL frees one slot every two cycles (the free side shares the
two-cycle slot-map read with the head). With ``+seed=1``, tag 0x31 was released
at 12306.5 ns against a bound of 12305.5 ns. The Interface of pcie_rxtl gave no
rate.

It now gives one, under Announcing a request: a slot that can be freed follows
the slot ahead within two lclk cycles, or three when the read of that slot timed
out. Two cycles keep up with every completion of two beats or more, which is
what the egress can send at its own rate, and one cycle would need a second
read port on the slot map. The reference model frees tags in slot order and
checks a list of frees against the rate (``check_frees``), and its tests include
frees every three cycles, which fail. The bench checks every answered read whose
completion had left ``eg_`` before the slot ahead was freed, and every timed-out
read once its quarantine has ended.

The RTL meets the rate on seeds 0 to 8 of every run. A scratch mutant whose free
side reads the slot map in every third cycle (``read_free`` also waits for
``view_for_free``) fails the ``timeout`` run on every seed from 0 to 8, first at
tag 0x03 of slot 3, released 3.0 ns after the slot ahead. It fails 9 of the 12
runs on the default seed (``workload``, ``credits`` and ``reset_l`` pass).

Two bounds were derived again from the specification after they failed:

- ``bank_conflict`` failed on the synthesized netlist from the second random
  start of the sign-off gate-level check (64 single-beat completions out of
  order took until 2720.9 ns against 2716.7 ns). The drain bound now counts
  13 lclk and 5 fclk periods from the last completion, plus one lclk cycle for
  each further completion still held, for each completion header accepted on
  ``rx_`` meanwhile (each takes the tag table's read port for a cycle) and for
  each line beyond two per bank. The RTL keeps 35.6 to 50.3 ns of margin over
  random starts 1 to 20. Without the header and line terms it fails by 14.8 ns
  on the default start, and a mutant whose fetched records are never marked
  valid fails by 338.0 ns.
- ``timeout`` took the in-order frees into account, as described under Slot
  free rate. A scratch mutant with a quarantine of seven tick boundaries
  instead of five fails it 441 times on the default seed.

The resets of the bench now start high and fall at time 0, so power-on asserts
them with an edge. With a reset low from time 0, random starts 8 and 19 saw the
reset one edge later than the three edges that the bench allows.

Earlier, the ``latency`` run counted the posted writes that an ID-based completion left behind at the first lclk edge after the
completion's last beat, so a write that followed without a gap was counted as
ahead (tag 0x3c, 5 of 16 where four were ahead). It now counts only the writes
whose first beat was on ``eg_`` before the completion's, and fails if the
completion does not appear within 2 us.

Four-state check after reset
----------------------------

Verilator gives every register a known value, so the bench cannot see a register
that a reset misses. ``make xcheck`` therefore runs a short four-state simulation
of the RTL in Icarus Verilog, ``tests/xcheck/xcheck_tb.sv``, with the macro
models in ``models/`` and the kit's cell models for the clock gates and clock
muxes. The bench sets no register of the design, so an unknown value at a port
can only come from the design.

All three clocks run from time 0, and the three resets fall at time 0, after
every process has started, so the asynchronous stages of the reset synchronizers
see an edge as they do at power-on. Each reset is released after 3 rising edges
of its own clock, the shortest reset that the specification allows. Every input
is held at a known value, with ``test_mode``, ``scan_en`` and ``sclk`` at 0.
``eg_ready`` stays low for the first 1,000 fclk cycles, so an unknown
``eg_valid`` cannot be cleared by a transfer. From 1.5 us on, two reads are
announced with length 0 and each is ended by a Cpl. A one-DW memory write goes
ahead of the first Cpl, which must then wait for it to drain, and another
follows the second Cpl. With an APB read of ``CPL_TIMEOUT``, every output below
carries a transfer. The run ends after 300 pclk cycles (3,022 lclk and 3,624
fclk cycles) with one more sample of the control outputs between clock edges.

Each output is sampled at every rising edge of its clock from the first edge
after its reset is released, before the design updates it, which is the value a
receiving register captures.

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
     - Checked
   * - ``rx_ready``, ``rq_ready``, ``rq_done_valid``
     - lclk
     - every cycle
   * - ``fc_ph``, ``fc_pd``, ``fc_nph``, ``fc_npd``
     - lclk
     - every cycle
   * - ``eg_valid``
     - fclk
     - every cycle
   * - ``apb_pready``
     - pclk
     - every cycle
   * - ``rq_done_tag``
     - lclk
     - while ``rq_done_valid`` is high
   * - ``eg_sop``, ``eg_eop``
     - fclk
     - while ``eg_valid`` is high
   * - ``eg_data``
     - fclk
     - the DWs of the TLP, while ``eg_valid`` is high
   * - ``apb_pslverr``
     - pclk
     - when ``apb_pready`` ends an access
   * - ``apb_prdata``
     - pclk
     - when ``apb_pready`` ends a read

The data outputs have a meaning only in a cycle in which their valid is high, and
a receiver ignores them otherwise. A data register may therefore go without a
reset, and an unknown value in it is not a fault. DWs past the end of a TLP in its
last beat are undefined (Interface of pcie_rxtl, Beat format), and a Cpl without
data leaves five DWs of its beat unknown, so ``eg_data`` is checked only over the
DWs that the TLP's header gives. The credit counts ``fc_pd`` and ``fc_npd`` are
checked in every cycle, because the link layer may add them without looking at
``fc_ph`` or ``fc_nph``. ``scan_out`` is tied low in the RTL and is not checked.

The bench also counts the transfers at the ports. Both writes and both Cpls must
leave on ``eg_``, each tag must come back once on ``rq_done_valid``, and
``fc_ph`` must pulse twice. A count that differs fails the run.

On the RTL of commit 03f3cab a Cpl held behind a posted write is never
released in Icarus. ``head_cleared`` and four other continuous assignments in
``rxtl_order_engine.sv`` called functions that read ``posted_drained`` and
``posted_held`` without taking them as arguments. An event-driven simulator
does not evaluate such an assignment again when only those registers change,
while Verilator and synthesis do. The Cpl behind the write stays at the head,
so the second Cpl waits behind it. The check on that RTL ends with::

   transfer                       expected     seen
   MWr on eg_                            2        2
   Cpl behind a write on eg_             1        0
   Cpl ahead of a write on eg_           1        0
   rq_done for the first tag             1        0
   rq_done for the second tag            1        0
   fc_ph pulses                          2        2
   design: FAIL 4 transfers differ from those expected

To show that the check can fail, the same bench also runs on a copy of the RTL
in which ``sed`` has removed the reset of ``eg_valid`` from
``rxtl_egress_fifo.sv``. That run must end with ``XCHECK FAIL`` on ``eg_valid``.
The target fails when it does not, when the RTL run finds an unknown output or a
missing transfer, and when either run does not compile or does not finish with one verdict. Its last
line is ``XCHECK PASS`` or ``XCHECK FAIL``.

Icarus 13 does not elaborate the two ``always_comb`` blocks of
``rxtl_tag_table.sv`` in which a loop variable indexes a packed array ahead of a
further select (``queue_entry[i].length``, ``queue_tag[i][0]``)::

   rtl/rxtl_tag_table.sv:134: error: A reference to a net or variable (`i') is not allowed in a constant expression.
   rtl/rxtl_tag_table.sv:134: error: Array index expressions must be constant here.

No option of iverilog accepts them. The check therefore simulates a copy in
``build/xcheck/`` in which ``tests/xcheck/unroll_loops.py`` has unrolled those
loops, and yosys proves the copy equivalent to ``rtl/rxtl_tag_table.sv``
(``equiv_simple``, 1,922 cells on the RTL of commit 96b4a62) before the runs. Icarus also prints
``sorry: constant selects in always_* processes are not fully supported``, which
only widens the sensitivity of those blocks, and
``sorry: ifnone with an edge-sensitive path`` for kit cells that the design does
not use.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - RTL of commit 96b4a62
     - PASS, no unknown sample, every transfer made
   * - Copy without the ``eg_valid`` reset
     - FAIL, ``eg_valid`` unknown in 2,764 of 3,625 samples from 2.919 ns
   * - RTL of commit 03f3cab
     - FAIL, neither Cpl leaves and neither tag comes back

The whole target takes about 5 s.

One observation goes beyond the check. With a reset that is low from time 0
without an edge, the synchronizer stages clear only at the first clock edge, and ``rq_done_valid``, ``fc_*`` and
``eg_valid`` are unknown at the first sample after a 3-cycle reset. After an
asserting edge they are known from the third edge on, as specified, so a
3-cycle reset has no edge to spare.

