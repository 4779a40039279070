Run P6: first clock trees
=========================

``flow/cts.tcl`` of commit 38d5e82 on the repaired placement of run P5 (commit
b7b9795): root muxes moved to the centroids of their registers, 32 macro clock
pins cut off before the tree and rejoined on the free-running tree one level
above the leaves, ``clock_tree_synthesis`` with SLVT buffers and the clock wire
estimated on M5, then setup and hold repair at both corners. Wires are placement
estimates; nothing is routed.

What the tools said
-------------------

::

    root mux u_lclk_mux.u_mux at 145.6 99.2 um for 19868 registers
    root mux u_fclk_mux.u_mux at 290.0 128.7 um for 1109 registers
    macro clock pins cut off: 32
    [INFO RSZ-0046] Found 4476 endpoints with hold violations.
        0 | ... | -323.175 | -256635.297 | u_cpl_buffer.g_bank[3].waiting[0]$_SDFF_PP0_/SI
    final | ... | -175.022 |  -11806.428 | u_cpl_buffer.g_bank[3].waiting[0]$_SDFF_PP0_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -3.49
    worst slack min -174.13

``scripts/report_clock_tree.tcl`` (slow corner, placement estimates)::

    mode func  corner slow    domain  flops  insertion     skew  verdict
    mode func  corner slow    lclk   19850   748.8 ps 344.7 ps     FAIL
    mode func  corner slow    fclk    1105   287.8 ps  68.1 ps     PASS
    mode func  corner slow    pclk      66   109.5 ps   1.9 ps     PASS
    mode shift corner slow    lclk   19850   797.0 ps 344.7 ps     FAIL
    mode shift corner slow    fclk    1105   420.0 ps  68.1 ps     PASS
    mode shift corner slow    pclk      66   246.3 ps   1.9 ps     PASS

In shift mode sclk drives all three trees through the root muxes, so its
insertion at each domain adds the sclk input path to the mux.

``scripts/report_cell_shares.tcl``: SLVT 14.9% of 126,096 cells, hold and delay
buffers 4.89% of standard-cell area.

Diagnosis
---------

- The lclk tree is far over its budget of 350 ps insertion and 80 ps skew. It has
  about 30 clock gates, some with thousands of sinks (the slot map's gate drives
  3,328), and the tree builder builds a separate tree below each gate without
  balancing it against the free-running branches.
- The remaining hold misses sit on scan shift paths (SI pins) between branches
  whose arrivals differ by the skew above; hold repair stopped with RSZ-0064.
- Setup survives the propagated clocks at -3.5 ps, so the skew is not yet costing
  setup, but it must come down before routing.

Next
----

Balance the gated branches (build the lclk tree from the leaves of each gate
upward, or clone the large gates so each drives a local cluster), then repair
hold again and route. This is the work of the next runs.
