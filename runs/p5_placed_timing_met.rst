Run P5: placed setup timing met
===============================

Flow of commit b7b9795 through placement and setup repair: ``BYPASS_WINDOW`` 32,
the order engine's release taken from registered terms, the egress ready outputs
on their own reset copy, and the repair stage sizing first. 107,706 synthesized
cells (21,021 flops, 9,799 buffers and ties), core 312.3 x 208.2 um from the
outline rule, 112,316 cells placed, 16 scan chains of 1,311 and 1,312 flops.

What the tools said
-------------------

Legal placement, before repair::

    worst slack max -165.42
    tns max -7553.82

After ``flow/repair.tcl`` (172 s, 8 threads)::

    final |       5 |      98 |        0 |      0 |     0 |    +0.0% |    0.321 | ...
    [INFO RSZ-0051] Resized 98 instances: 26 up, 0 up match, 0 down, 72 VT
    worst slack max 0.32
    tns max 0.00
    Design area 36066 um^2 55% utilization.

    Path Group: lclk      0.32   slack (MET)   u_tag_table.finish_record[46] -> u_cpl_buffer.g_bank[3].incoming_valid
    Path Group: fclk      0.63   slack (MET)   eg_ready -> u_egress_fifo.eg_data[137]
    Path Group: pclk   4513.72   slack (MET)

``scripts/report_cell_shares.tcl`` on the repaired database: SLVT 14,109 of
112,316 cells (12.6%), no hold or delay buffers yet.

What it means
-------------

Setup is met at the slow corner with 5% OCV and the uncertainties, at placement,
with ideal clocks and placement parasitic estimates. The clock trees, hold repair,
routing and extraction are still to come, and each will take some of this margin:
the worst paths have none left. The worst lclk path now runs between units (the
tag table's finish record into a completion bank's write register across the
die), which the clock tree will either help or hurt by tens of picoseconds.

| | P4 | P5 |
|---|---|---|
| lclk worst setup slack, legal placement (ps) | -594 | -165 |
| lclk worst setup slack after repair (ps) | not finished | +0.3 |
| fclk worst setup slack after repair (ps) | not finished | +0.6 |
| TNS after repair (ns) | not finished | 0 |
| synthesized cells | 109,955 | 107,706 |
