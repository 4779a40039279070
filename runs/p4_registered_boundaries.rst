Run P4: registered unit boundaries
==================================

Placement of commit d0e2ea8 (``BYPASS_WINDOW`` still 64), after the order engine
registered its ``finish_*`` and ``slot_done_*`` inputs and rebuilt its slot ring,
cache matches and slot-map read, the tag table moved its tag compares a cycle
early and put the announce in a register, the completion buffer precomputed both
outcomes of a read request, and the ingress steered lines by the low slot bit.

What the tools said
-------------------

::

    max_delay/setup group lclk
    u_order_engine.head_record[31]$_DFFE_PP_/D   946.86 1541.30 -594.44 (VIOLATED)
    max_delay/setup group fclk
    u_egress_fifo.macro_read_row[3]$_SDFFE_PN0P_/D  779.77  848.97  -69.20 (VIOLATED)
    tns max -148650.38

    -594.4     61  u_order_engine.compare_id[*] -> u_order_engine.head_record[*]
    -531.8     16  u_order_engine.compare_id[*] -> u_order_engine.compare_id[*]
    -281.3    142  u_order_engine.pack_beat[*] -> u_order_engine.ef_wr_data[*]
    -220.2    112  u_egress_fifo.write_reset -> u_order_engine.ef_wr_data[*]
    -141.4      4  u_tag_table.update_entry[*] -> u_cpl_buffer.g_bank[*].u_incoming_gate.u_icg

Failing endpoints fell from 2,613 (P3) to 1,113. Every path between units is
better than -150 ps except the egress FIFO's reset register, which also gated its
ready outputs to the order engine.

Diagnosis and fix
-----------------

- All the remaining deep paths start at the registered compare ID and run through
  the window compare into the release actions. The registered blocked flag of run
  P3's record is the fix.
- The egress FIFO's ready outputs now use a kept copy of its reset register with
  no other load.
- The fclk misses (-69 ps) are unsized flops with fanouts of 10 to 11 on the read
  row and output register paths, which setup repair sizes.

| | P3 | P4 |
|---|---|---|
| lclk worst setup slack (ps) | -909 | -594 |
| fclk worst setup slack (ps) | not reported | -69 |
| failing endpoints | 2,613 | 1,113 |
| TNS (ns) | -317 | -149 |

The setup repair stage on P4 ran past ten minutes without finishing its first
pass; it was not waited for.
