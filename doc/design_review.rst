Design review
=============

The plan was reviewed against the requirements before design work began, and the
second review of the plan checked the fixes. The record prefetch, the posted
stamp wrap rule and the three-entry announce queue, which changed the
architecture later, were reviewed in the same way (rows R16 to R20), as were
the posted buffer's hold register and the timeout decision that waits for a
completion in flight (rows R21 to R28). Each row
gives the case that failed, its severity, what the design now does, and the run
that covers it. Bench runs are named as in the testbench. Runs marked planned do
not exist yet, and a run marked failing stands in the pending list with its
cause.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - Row
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - MWr from 0x0100 to A, then MRd from 0x0100 to A with RO set, passed the
       write and read old data. A strict completion also passed a relaxed write
       on the write's RO.
     - serious
     - Only the passing TLP's attributes count. RO lets only completions pass. A
       request passes only on IDO with a different requester ID. The window holds
       requester IDs only.
     - Murphi ordering model, ``ordering`` with both sequences, pytest
       of the order predicate
   * - R2
     - A 9-beat posted write held the egress write port, so the completion was
       written at edge 14. Single-line completions to one bank delayed the head's
       read without bound.
     - serious
     - Separate request and completion regions with an order token per TLP. The
       head's reads win bank conflicts, incoming lines wait in a bank buffer.
       After RTL freeze, a completion no longer cuts into a request TLP that
       holds the older token while its next beat is ready, since the cut
       delayed nothing but the request (egress rate below 252 Gb/s on three
       seeds of the workload run).
     - ``latency`` with a 256-byte write just before, ``bank_conflict``,
       ``workload`` over seeds 1 to 8
   * - R3
     - An announce and a write-back on one macro lost a write. Head-record loads
       halved the rate of single-beat completions.
     - serious
     - Three-entry announce queue with forwarding and ``rq_ready`` back-pressure.
       Head record from the finishing completion, a 16-entry cache filled at the
       finish and by a prefetch walk, or a free read cycle.
     - Murphi tag pipeline model (with two queue entries), ``workload`` with
       out-of-order completions
   * - R4
     - PH 128 and NPH 128 to a partner without scaled flow control.
     - serious
     - PH 127 and NPH 127.
     - ``credits``, pytest of the credit counts
   * - R5
     - The completion of a configuration write had no entry and was dropped.
     - serious
     - Every non-posted request is announced, length 0 for a completion without
       data.
     - ``errors`` with configuration and I/O writes, pytest
   * - R6
     - 128 reads stored one beat each in a 64-beat ring, and a digest broke the
       beat bound.
     - serious
     - Header-only TLPs store no beat, the digest is removed at the ingress.
     - ``credits`` with reads and digested atomics, pytest
   * - R7
     - lrst_n cleared the FIFO after 4 of 9 beats had left on ``eg_``.
     - serious
     - Publication at the end of a TLP, and the fclk side sends every TLP
       published to it.
     - ``reset_l`` at each beat position
   * - R8
     - After frst_n the drain resumed at beat 5 of a 9-beat write.
     - serious
     - The drain finishes the TLP in flight into the discarded FIFO and waits for
       the read side.
     - ``reset_f``
   * - R9
     - 84 + 14 + 84 = 182 um of macros in a 181 um core.
     - serious
     - The 13 um gap is a routing channel without cells, or the posted banks abut
       the completion row.
     - floorplan check in CI
   * - R10
     - 350 ps of lclk insertion before derate is 367 ps with it.
     - serious
     - SLVT clock buffers and a 305 ps budget, 320 ps with derate.
     - insertion and skew script per domain (written, not run before the clock tree)
   * - R11
     - A 5-beat completion set done at the header and line 0 was read while
       still being written.
     - minor
     - Done is set with the last line's write.
     - Murphi tag pipeline model, ``latency`` payload check
   * - R12
     - A 3 ns lrst_n was missed by pclk and a repeated APB write got OKAY.
     - minor
     - In-reset flag held until pclk acknowledges it.
     - ``reset_l`` and ``apb``
   * - R13
     - Slot-map registers behind a closed gate kept stale done bits through reset.
     - minor
     - Reset is ORed into every clock gate enable.
     - four-state run after reset (``make xcheck``)
   * - R14
     - EP was lost in reassembly, and an over-long completion wrapped onto line 0.
     - minor
     - EP is kept in the entry. An over-long completion is malformed and ends the
       read with CA.
     - ``errors``, pytest of matching
   * - R15
     - With ``scan_en`` held high no shift path through a clock gate was timed,
       and a chain could end on a synchronizer.
     - minor
     - ``scan_en`` and ``test_mode`` free in the flow's SDC. No chain ends on a
       synchronizer's first stage.
     - sign-off hold in shift mode, crossing check
   * - S1
     - Two short reads with lines in one bank, in a row, lost a line in the
       one-line bank buffer.
     - serious
     - Bank = (line + slot) mod 4, two-line buffer per bank. A third waiting line
       is written first and the read waits a cycle.
     - ``bank_conflict``
   * - S2
     - Configuration and I/O reads announced with address 0x14 took data from the
       wrong place, since their completions carry Lower Address 0.
     - serious
     - ``rq_addr`` is 0 for every request other than a memory read.
     - pytest of reassembly, ``errors``
   * - S3
     - lrst_n alone cleared egress FIFO state that fclk still needed.
     - serious
     - lrst keeps the published part of the FIFO and discards unpublished beats.
       The lclk side restarts after the last published TLP.
     - ``reset_l``
   * - S4
     - Timeouts ran one after another, up to 256 times the set value.
     - serious
     - Age from the announce in 3-bit ticks of *T*/4 per slot. A head already
       expired when it reaches the head ends at once.
     - ``timeout``
   * - S5
     - A 128-byte completion needed 14 lclk edges against 13.
     - serious
     - The drain starts at the head's finishing completion and reads each line
       once written. The TLP is published after its last beat.
     - ``latency`` with a 128-byte read finished by a single-beat completion,
       Murphi tag pipeline model
   * - S6
     - The egress Gray pointers jumped several steps at publication.
     - serious
     - Only the token write pointer crosses to fclk, one step per TLP. The fclk
       side reads each TLP up to its eop.
     - crossing check, ``backpressure`` and ``reset_l`` (the crossing check runs after layout, not run yet)
   * - R16
     - 256 reads of 4 bytes went once around the slot ring, then slot 0 was
       given tag 0x01 and left unanswered. The prefetch walk read slot 0 at the
       edge that wrote its allocation, saw the done bit and tag 0x00 of the
       previous read, and fetched that record into the cache. The block sent a
       second completion for tag 0x00 with the old data and released tag 0x01.
       With random tag order the workload failed the same way in every seed.
     - serious
     - A walk read at the allocation write of its slot is passed over. Each
       fetch keeps its slot until the record returns and turns void when the
       slot is freed, so a cached record always carries the slot's current tag.
     - slot reuse rounds in ``ordering`` and random tag order in ``workload``.
       A free during a fetch of the same slot cannot occur, by the reasoning in
       the verification notes (Coverage and mutants)
   * - R17
     - 40 reads of 4 bytes finished behind an open 128-byte head, then 200 posted
       writes passed them. Each wrapped stamp waited 15 cycles at the head before
       it was taken as drained, so the 40 reads left over 673.9 ns instead of
       about 37 ns. The plan also put the wrap at 128 drains, where it came
       after 129 minus the posted TLPs held.
     - moderate
     - A stamp that names no held posted TLP counts as drained. Every posted TLP
       in a stamp has arrived an edge before the finish, so no wait is needed,
       and a wrapped stamp either counts as drained or waits for held TLPs
       that always drain. The plan gives the wrap point of this rule.
     - ``stamp_wrap``, which also bounds the rate of reads behind a wrapped
       stamp
   * - R18
     - Rows R2, R3 and S1 still called ``bank_conflict`` and ``workload``
       failing and the announce queue two entries deep, after both runs passed
       and the queue had three entries.
     - minor
     - Rows updated.
     - this table
   * - R19
     - 200 unanswered reads announced in consecutive cycles at ``CPL_TIMEOUT``
       1 (*T* = 1,024 cycles). Read 0 ended at 1.19 *T* and read 199 at
       3.60 *T*, against 1.25 *T* for every read in the specification. Each
       timed-out head reads its record back, seven cycles a read, and from read
       110 on the 3-bit age wrapped.
     - minor
     - The specification gives the serial rate (read *n* of a group ends by
       1.25 *T* + 7 *n* cycles) and when the age wraps. Prefetching the
       records of expiring slots would cost a tick read in the walk and a
       second kind of cache entry, for a spread that is negligible at the reset
       timeout.
     - ``timeout`` with groups of 24 and 16 reads
   * - R20
     - The size section did not carry the growth of the prefetch change: order
       engine +5,330 generic cells (+11%), tag table +500.
     - minor
     - Growth measured per unit and added to the size section of the plan.
     - generic synthesis of each unit
   * - R21
     - A completion for the head's tag accepted on ``rx_`` the cycle before
       the timeout decision. The plan said the tag table still matches the tag
       for two cycles after the decision, so it would be applied to a read that
       has timed out.
     - serious as written
     - The table stops matching the tag for every lookup from the decision's
       cycle on; only a completion already in its lookup or update register is
       applied, and the decision waits for it. Plan wording corrected.
     - ``timeout`` (timeout race, headers d0 - 18 to d0 - 4)
   * - R22
     - A CplD finishes a read more than 14 slots behind the head, and
       ``rx_valid`` drops before its last beat until the reads ahead have timed
       out. Not cached and not done, the read reached the head and timed out
       with a finished record (Cpl 111b, Byte Count 0), and its late lines set
       the done bit of a freed slot.
     - serious
     - A finished bit per slot in the slot map keeps a finished head from
       timing out; it waits for its done bit (commit ecc1eb2).
     - ``timeout`` (finished read behind a group timeout)
   * - R23
     - Completions without data and status SC for the head's tag, one a cycle,
       would hold the decision off for as long as they come.
     - minor
     - Such a completion is malformed for a read of nonzero length and ends
       the read with CA, so the first one ends the wait. The plan says so, and
       that every other completion lowers the count by at least 4 bytes.
     - ``timeout`` (timeout race, Cpl SC without data), ``errors``
   * - R24
     - The plan gave *T* to 1.25 *T* for any read without completions. In a
       group the 24th read ends 1,418 - *s* cycles after its announce.
     - minor
     - The plan says a lone read; the specification gives the group bound.
     - ``timeout``
   * - R25
     - Seven cycles per timed-out head assume a free tag-table read cycle;
       64 completion headers for other tags meanwhile delay the next head by
       about 64 cycles.
     - minor
     - The plan states the extra cycle per header, as the specification does.
     - ``timeout`` (odd-tag group with completions for the even tags)
   * - R26
     - The 200-read figure 3,752 - *s* holds up to *s* = 109, not 108.
     - minor
     - Plan corrected.
     - this table
   * - R27
     - The plan said a refused read is retried in the next cycle, in which the
       held beat is written; read that way, a new beat arriving in the refused
       cycle has no place.
     - minor (text)
     - The refused cycle writes the held beat and the new beat takes the hold
       register; every held beat is written within two cycles.
     - ``bank_conflict`` (rate mixes with the scoreboard on)
   * - R28
     - "A drain read always gets its bank", "written in the cycle after it is
       held" and "adds nothing to the read latency" contradict the refusal
       cases and the ring switches.
     - minor (text)
     - Reworded: a served read gets its bank, a held beat is written within two
       cycles, and a read of a beat just arrived waits one or two cycles.
     - this table
