Run P3: the head release path
=============================

Placement of the working tree of 18:41 (between commits 71cfec8 and 108c75d),
with the order engine's pointer paths rebuilt, its ``finish_*`` and
``slot_done_*`` inputs registered, the tag table's announce register and early tag
compares, and rows restored in the bank channels. Core 313.9 x 209.3 um from the
outline rule, 116,424 cells placed, SLVT 8.6% of cells
(``scripts/report_cell_shares.tcl``), 16 scan chains of 1,304 and 1,305 flops.

What the tools said
-------------------

::

    worst slack max -908.78
    tns max -317244.50

    -908.8      9  u_order_engine.head_record[*] -> u_order_engine.waiting_slots[*]
    -903.7     61  u_order_engine.head_record[*] -> u_order_engine.head_record[*]
    -883.4      1  u_order_engine.head_record[*] -> u_order_engine.compare_completion
    -351.2      3  u_order_engine.read_free -> u_order_engine.head_view_tick[*]
    -251.3    162  u_order_engine.pack_beat[*] -> u_order_engine.ef_wr_data[*]
    -200.3      1  u_ingress.input_data[*] -> u_tag_table.hit_written
    -161.6      8  u_order_engine.job[*] -> u_cpl_buffer.u_bank0_lo.u_macro/addr_in[*]

The paths between units that led P2 (-571 to -485 ps) are now at -200 ps or
better, and the bank channels hold their registers.

Diagnosis
---------

Almost every failing endpoint now starts at the head record. The release decision
compares the head's completer or requester ID with the whole bypass window in one
cycle, as the requirements fix it (about 16 gate levels), and its result then
drives every action of a release (about 9 more levels, with high fanout).

Fix
---

The window compare ends in a registered "blocked" flag, computed every cycle for
the current head. A stale flag only delays a release, because posted TLPs only
leave the window and those that matter are older than the head's stamp. The
release then needs only shallow terms (done, all older posted TLPs drained, RO,
or IDO and not blocked), so a completion without an ID-based bypass is released
with no added edge.

| | P2 | P3 |
|---|---|---|
| worst setup slack (ps) | -571 | -909 |
| worst path between units (ps) | -571 | -200 |
| failing endpoints | 10,140 | 2,613 |
