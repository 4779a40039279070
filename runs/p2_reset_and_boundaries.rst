Run P2: one reset flop for the whole block, and unregistered unit boundaries
============================================================================

Placement of the working tree of 17:53 (commit 9b871ad, order engine as of
commit 24f0ea0), 105,262 synthesized cells, core 309.4 x 206.3 um from the
outline rule. Stage reached: legal placement (``4_place_legal``), before setup
repair.

What the tools said
-------------------

Before the fix of this run, the legal placement of the same flow on the previous
netlist had started repair at -984 ps. Grouping the failing endpoints by start and
end register (``scripts/report_path_groups.tcl``) gave::

    -983.7     61  u_order_engine.head_pointer[*] -> u_order_engine.head_record[*]
    -685.3      7  u_egress_fifo.write_reset -> u_header_queue.u_posted_lo.u_macro/raddr_in[*]
    -518.0   1013  u_egress_fifo.write_reset -> u_cpl_buffer.g_bank[*].first_data[*]
    -417.9    256  u_egress_fifo.drain_index[*] -> eg_data[*]

Diagnosis
---------

- Every unit registers its reset once, but Yosys merged these equal registers into
  one flip-flop (``u_egress_fifo.write_reset``) that drove 17,000 loads across the
  die.
- ``eg_data`` came from a 3:1 mux of the output buffer entries, so the fclk output
  budget of 420 ps could not be met.
- The order engine's head and free pointers fan out to all 256 slots and to the
  record sources, through 640 ps of wire repeaters.

Fix
---

- The reset register of each unit is marked ``(* keep *)`` (commit 9b871ad).
- ``eg_`` is driven from an output register fed by the entries or directly by the
  macro (commit 9b871ad).
- The order engine's pointer paths and the paths between units are being
  rebuilt.

After these, the legal placement of P2 starts at -571 ps, and its worst groups are
paths between units::

    -571.3   1024  u_order_engine.job[*] -> u_cpl_buffer.g_bank[*].first_data[*]
    -569.9    123  u_tag_table.record[*] -> u_order_engine.cache_record[*][*]
    -502.7      8  u_ingress.pb_wr_data[*] -> u_tag_table.ctx_slot[*]
    -484.6     57  u_tag_table.update_completion -> u_order_engine.head_record[*]

The layout picture of P2 also showed no cells in the channels of the banks and of
the register file pairs: ``tapcell -row_min_width 14`` had dropped those rows
(15 um channel less the halo). Since the tap cell is also the end cap, each row
piece has taps at both ends, and the limit is now 5 um.

| | P1 | P2 |
|---|---|---|
| worst setup slack at legal placement (ps) | -984 | -571 |
| failing endpoints | 10,299 | 10,140 |
| synthesized cells | 103,470 | 105,262 |
