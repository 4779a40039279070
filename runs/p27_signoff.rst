Run P27: final layout and its sign-off
======================================

Run P27 lays out the RTL of commit 6f2e789 in the specification's outline (core
315.900 x 210.600 um, die 68,821.7 um2) from an empty build folder in a fresh clone.
Stage times and figures are from the stage logs of that build folder; slack figures
marked "flow's extraction" come from the flow's own OpenRCX extraction at the slow
corner (``flow/extract.tcl``), the others from sign-off.

Stages
------

- Synthesis to global route (flow of cfb90df): global route +15.73 / -5.04 ps, 0
  overflow; synthesis 142 s, global route 1,242 s.
- Detailed route and fill: 0 violations after 5 iterations (2,217 s at 12 threads);
  flow's extraction -40.67 / -8.31 ps.
- ECO round 1, full route: 1,485 cells, 2,898 nets; -152.52 / -11.69 ps; route 2,317 s.
- ECO round 2, incremental route: -27.36 / -8.84 ps; repair 324 s, route 2,004 s.
- ECO round 3, sizing alone (flow of 734291a): 94 cells, 213 nets and the 23 freed
  nets (runs/p27_eco3.rst); +11.59 / +4.59 ps; repair 219 s, route 838 s in one
  attempt.
- Trim ECO: 34 threshold voltage swaps; +11.59 / +4.59 ps, 4 slew pins over 320 ps
  on one scan flop's output net; 220 s.
- Capacitance ECO (flow of 4507856): a BUFx4f beside
  ``u_cpl_buffer.g_bank[3].incoming_data[11]$_DFF_P_`` (setup slack through it
  +241.5 ps); +11.59 / +4.59 ps, no slew or capacitance miss on the flow's
  extraction; repair 166 s, route 803 s.
- Final, GDS and views (cd9132b): the LEF equals the committed one; the three
  timing models were written again, one session a corner (about 4 minutes each).

Full sign-off
-------------

``signoff run signoff/pcie_rxtl.toml --record -j 13`` at commit cd9132b, clean
working tree, 3,637 s. Verdict::

    SIGNOFF FAIL pcie_rxtl (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, levels, faults, record

The one failed item::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_egress_fifo.token_published[4] (lclk)
      to u_egress_fifo.u_token_published_sync.stage1[4] (fclk)

The egress FIFO's Gray pointer entry named ``token_published_gray`` but not the
binary ``token_published``. The top bit of a Gray code equals the top bit of its
binary count, and synthesis of this RTL kept the binary register for both, as it
already did for the read pointers (whose binary registers were named). Commit
0f5a71b adds the name; ``--only crossings`` on the same layout with it passed 9 of 9
(99 s). The record of this run is ``runs/signoff.csv``; the worst paths of each mode
and corner are in ``runs/p27_paths.txt``.

Figures read from that run (report.json): setup func +11.6 / +140.4 / +199.9 ps at
SS / TT / FF, shift +4,483.4 ps at SS; hold func +20.1 / +11.5 / +4.6 ps, shift +17.3
/ +10.1 / +1.8 ps; worst slew 303.8 ps at SS (``wire2173/A``), worst load 21.47 fF at
SS (``_137191_/Y``); clock slew 46.6 ps; port registers within 17.8 ps of lclk's mean
arrival at SS; IR drop VDD 1.25% (8.74 mV), VSS 1.05% (7.33 mV); power 190.7 mW at TT;
131,128 placed cells of 18,762.1 um2; 0 DRC and 0 router violations; 24 of 24
gatesim items, among them all twelve runs on the final netlist from four initial
states each.

Release run
-----------

With the entry and this run's record committed, ``signoff run signoff/pcie_rxtl.toml
--release -j 14`` at commit 99443e4 (clean working tree, same build folder, 3,853 s)
ended::

    SIGNOFF PASS pcie_rxtl: 30 passed; not applicable: frozen, antenna, levels, faults

crossings 9 of 9, record 19 of 19 (every figure within the record), the other
checks as in the full run. This layout is release 1.2.

Own checks
----------

``make own-checks`` in the same build folder, begun when sign-off's SS parasitics
existed (port margins run again once its timing facts existed):

- scan shift: 16 chains of 1,370 to 1,371 flops, 1,035 bits in 1,435 cycles, PASS
- four-state: PASS, broken copy caught
- utilization: outline as frozen, 57.5% of the core, PASS
- cell shares: SLVT 16.1%, hold and delay buffers 1.59% of cell area, PASS
- LEF pins: 685 signal pins, PASS; timing models: TT and FF PASS, SS FAIL on two
  arcs of ``rx_ready`` (model 452.4 / 452.6 ps, block 457.2 / 457.9 ps, over the 1%
  tolerance)
- port margins: PASS, least setup 26.7 ps (west outputs, SS), least hold 1.8 ps
  (south scan inputs, FF, shift)
- macro vias: 3,304 M4 supply bars, all with a via to M5, PASS
- clock tree: FAIL::

      mode func  corner slow    lclk   20788   423.7 ps  92.1 ps     FAIL
      mode func  corner slow    fclk    1105   181.9 ps  27.7 ps     PASS
      mode func  corner slow    pclk      66   137.3 ps   2.6 ps     PASS
      mode shift corner slow    lclk   20788   410.8 ps  92.1 ps     FAIL

lclk arrival at the flops
-------------------------

A one-off copy of ``scripts/report_clock_tree.tcl`` that also lists each lclk flop's
arrival (func mode, sign-off's SS parasitics; not kept) gave, in 10 ps bins from
330 ps: 74, 4,486, 7,197, 4,519, 2,668, 521, 747, 300, 244 and 32 flops. The 16
earliest are order engine registers (``posted_queue[0]``, ``walk_group``,
``view_group``, ``beat_data``) at 331.6 to 337.8 ps; the 16 latest are
``u_cpl_buffer.g_bank[3].captured[*]`` at 422.0 to 423.7 ps. Release 1.1's tree, of
the RTL before 96b4a62 and the grid before the register-file via change, read 71.1
ps of skew and 395.8 ps of insertion with the same report. Why bank 3's capture
registers arrive 28 ps later than release 1.1's latest has not been read yet: the
next step is to compare that branch's buffers, wire and load with release 1.1's and
with banks 0 to 2.

A first look, with the flow's extraction of the capacitance ECO (``7_cap.spef``) and
``report_checks -format full_clock_expanded`` at SS (one-off script, not kept): the
capture clock of ``g_bank[3].captured[252]`` passes the same levels as that of the
earliest flops (port trunk of three BUFx12f, the root mux, three tree levels of
BUFx24, a branch and a bottom buffer, then the bank's capture gate clone, an ICGx5
driving 24 flops). Early (derated) arrivals: 1,104.9 ps at the root mux output for
both; then bank 3 reaches its gate clone's output at 1,360.7 ps and bank 2's
``captured[252]`` at 1,336.9 ps, the difference mostly at the second tree level
(``clktree_lclk_1_17`` 70.5 ps against ``clktree_lclk_1_12`` 56.0 ps) and the
bottom buffer (43.4 against 51.6 ps, the other way). This is not yet a cause: the
tree of release 1.1 has not been compared.
