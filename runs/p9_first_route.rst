Run P9: first detailed route of the frozen RTL
==============================================

The frozen RTL (commit 3e0a772) through the whole flow with 15 um bank channels:
``make grt`` at commit 33eebb3, then detailed routing, fill and the GDS by
``make final`` at commit 3479cc6.

Placement and clock trees
-------------------------

::

    [INFO IFP-0105] Number of instances:                 115904
    worst slack max -298.51        (placement, before repair)
    worst slack max 0.01           (after repair)
    scan_stitch: 16 chains of 1335 to 1336 flops
    scan_stitch: 3 lockup latches, 1 chain(s) across all three domains
    skew balance pass 3 lclk: median 387.2 ps, spread 359.1 to 422.9 ps
    [INFO RSZ-0032] Inserted 568 hold buffers.
    worst slack max -2.50   worst slack min -0.84   tns max -3.99   (after the trees)

``scripts/report_clock_tree.tcl`` and ``scripts/report_cell_shares.tcl`` on
``5_cts``, slow corner, placement estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - P8 (22 um channels)
     - P9 (15 um channels)
     - Target
   * - lclk insertion / skew (func)
     - 395.7 / 67.1 ps
     - 390.1 / 64.3 ps
     - 350 / 80 ps
   * - fclk insertion / skew (func)
     - 182.0 / 24.0 ps
     - 183.4 / 24.1 ps
     - 350 / 80 ps
   * - pclk insertion / skew (func)
     - 97.5 / 1.3 ps
     - 97.2 / 0.7 ps
     - 80 ps skew
   * - setup / hold after repair
     - -3.77 / -0.53 ps
     - -2.50 / -0.84 ps (TNS -4.0 ps)
     - 0 / 0
   * - hold and delay buffers
     - 1.96%
     - 1.82%
     - under 10%
   * - SLVT cells
     - 11.7%
     - 11.6%
     - at most 35%

Global route
------------

Capped at 15 congestion iterations, the stage took 30 minutes (run P7: 79
minutes for 30). The overflow fell from 2,621 after five iterations to 162 after
ten and 68 after fifteen, scattered over the bank channels, the keep-out gap and
the posted banks rather than in one stripe.

::

    Total          8005491       2734259           34.15%             4 /  2 / 68
    [INFO GRT-0018] Total wirelength: 1880571 um

Timing on the global routes is far worse than on placement estimates. With
propagated clocks and the port budgets of the tree, setup is -545.8 ps and TNS
-384.6 ns at the slow corner. The worst path ends on
``u_cpl_buffer.g_bank[3].incoming_data[205]``, whose net ``line_data[461]`` runs
from x = 111 um (in the channel of bank 1) to x = 131 and x = 225 um (bank 3's
channel), all at y = 182 um inside the north macro row:

::

    Net line_data[461]
     Wire capacitance: 88.67
       _137245_/Y (OA21x2_ASAP7_75t_R) (112, 182)   slew 736.6  delay 196.9
       u_cpl_buffer.g_bank[3].incoming_data[205]$_DFF_P_/D         476.8

The pins span 114 um, but 88.7 fF is about 510 um of wire at the platform's
0.17 fF/um, and the total wirelength is 1.66 times the legalized HPWL (1,133,275
um). Over the macros only M6 runs horizontally, so east-west nets between the
bank channels leave the row through the channels and detour through the middle
of the die. Placement estimates do not see this, so repair before the route
leaves these nets unbuffered.

A trial fenced each bank's line buffers, read capture registers and the cells on
its macro pins (about 1,580 cells a bank) into the channel between its two
macros during global placement. It was worse: setup -713.6 ps and TNS -939.0 ns
on its global routes, with 297 overflows after 15 iterations. The line data then
fans out from the ingress to four channels up to 200 um apart, each reached
only through the channel mouth. The trial was run twice side by side in one
folder by mistake, so only the figures read from its saved database are given,
and its fence script was not kept.

Detailed route
--------------

The first detailed route ended with 0 violations after 92 minutes, but the fill
step stopped on ``[ERROR DPL-0050] No fillers found for LVTN`` before the stage
saved its database, so the route was lost. Fill now takes the filler cells of
all three threshold voltages, and the routed database is saved before fill, in
a stage of its own.

The second detailed route took 76 minutes on 12 threads (13.6 CPU hours, 24.8 GB
peak) and ended with 0 violations. Fill placed 965,334 filler cells; no antenna
rule applies in this kit.

::

    Total wire length = 1580670 um.
    Total number of vias = 1736391.
    [INFO DRT-0199]   Number of violations = 0.

The routed wirelength is 1.39 times the legalized HPWL.

Sign-off and own checks on the final layout
-------------------------------------------

``signoff run signoff/pcie_rxtl.toml --record -j 14`` on the final database and
GDS of this run (SIGNOFF_SECTION), and the project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation of the final netlist, all 16 chains
     - pass, 1,027 bits compared in 1,400 sclk cycles
   * - utilization
     - pass: outline as frozen, cells and macros 56.4% of the core
   * - SLVT share, hold and delay buffers
     - pass: 11.6%, 1.82% of standard-cell area
   * - clock trees with sign-off's SS parasitics, func
     - fail: lclk 729.7 ps insertion and 363.3 ps skew, fclk 188.0 / 28.6 ps,
       pclk 97.2 / 1.3 ps
   * - clock trees, shift
     - fail: lclk 694.1 / 363.3 ps, fclk 304.0 / 28.6 ps, pclk 98.7 / 1.3 ps

The lclk tree lost what run P7 gained: its nets detour around the north row as
the data nets do. Before the next route, the tree's nets should be routed ahead
of the data and kept out of the macro row, and the insertion read at global
route.

What is open
------------

- Setup on the routed layout: the detours above must be removed before an ECO
  can close timing. The next run takes the line data across the north row
  differently (the line buffers of banks 2 and 3 east of the keep-out gap, or a
  gap in the macro row for the line data, as run P8 proposed), judged at global
  route.
- The ECO stage (``flow/eco.tcl``) is written but not run.
