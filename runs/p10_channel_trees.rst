Run P10: clock trees kept within the macro channels, one tie cell per load
=========================================================================

The frozen RTL (commit 3e0a772) from synthesis on, in an empty build folder, with
the flow of commit 6f49404. Synthesis, floorplan and power grid ran under ``make``.
Placement, repair, clock trees and global route ran in trial folders (below), one
stage script at a time, from the same floorplan; the chosen trial's scripts are
those committed, except that its placement script still sourced the channel
procedures, looped over an empty list of fences and legalized twice. The committed
placement script, without these lines, was run again and gave the same instances,
masters, places, orientations and nets.
``make`` then took the trial's databases with the stamps that the committed files
give and ran the detailed route, fill, final stage, GDS and sign-off itself. Run P9 had left two causes on its routed layout:

- its lclk tree nets crossed the north macro row (a tree buffer in bank 2's
  channel drove clock gate clones in the keep-out gap over 237 um of routed wire,
  against about 45 um of half perimeter), which gave 729.7 ps insertion and
  363.3 ps skew at sign-off;
- one TIEHI cell drove 300 pins (147 fF), among them the reset synchronizers'
  inputs, with a slew of 31 ns.

The flow now finds the channels between facing macros (``flow/channels.tcl``).
The clock tree script parts the registers of each clock gate and of each leaf
buffer by channel before it bisects them, and a tree buffer whose children lie in
different channels, or in a channel and the open core, is moved out of the macro
row through the mouth. Each macro clock buffer stands outside the macro's edge on
the clock pin's side and joins the nearest bottom buffer of its own channel.
Placement puts one tie cell beside each tied pin (``repair_tie_fanout``): 649
TIEHI and 12 TIELO cells.

Trials at placement
-------------------

Four placements were made from the same floorplan and power grid, at 8 threads,
two to three side by side, each in its own folder. They differ only in what is
done about nets between channels of one macro row:

.. list-table::
   :header-rows: 1

   * - Trial
     - What it does
     - Placement (before repair)
     - After repair
     - After the trees
   * - A
     - a buffer at the mouth of each channel that a net enters from another
       channel of its row (3,471 at placement, 1,246 after legalization, 196 after
       repair, 204 after the gate clones)
     - -527.3 ps, TNS -175.3 ns
     - +0.06 ps
     - +0.11 / -2.32 ps (1,817 hold buffers)
   * - B
     - as A, and each completion bank's cells fenced into its own channel during
       global placement (about 1,580 cells a bank; 5,949 and 1,697 mouth buffers)
     - -892.5 ps, TNS -798.1 ns
     - stopped: the first sizing pass had not ended after 25 minutes at 3,662
       violating endpoints
     - not run
   * - C
     - no mouth buffers at placement and repair; 4,046 inserted after the gate
       clones
     - -298.5 ps (as D)
     - +0.01 ps (as D)
     - -9.39 / -2.32 ps (1,948 hold buffers)
   * - D
     - no mouth buffers
     - -298.5 ps, TNS -29.4 ns
     - +0.01 ps
     - +0.01 / -2.32 ps (2,149 hold buffers)

The mouth buffers of A, B and C all stand at the centre of a channel's mouth, so
thousands of nets meet at nine points. The global router's congestion report after
five iterations lists 20,000 overflowed edges for A (the report's cap), 14,353 for
C and 1,977 for D. After fifteen iterations:

::

    A  Total  8005736  3745830  46.79%  17 / 24 / 49203   wirelength 2577150 um
       worst slack max -3141.03   worst slack min -553.82   tns max -3662590.00
    C  Total  8005729  3548384  44.32%  14 / 19 / 23599   wirelength 2429593 um
       worst slack max -2468.87   worst slack min -486.48   tns max -2837575.25
    D  Total  8005733  2726005  34.05%   4 /  1 /    56   wirelength 1873890 um
       worst slack max  -468.50   worst slack min  -71.44   tns max  -361024.19

(A and C stopped on a report command after these lines, before saving their
databases; the command was corrected before D's database was made.) Fencing
(B) packed the bank cells but left the logic that joins the banks in the open
channels, where paths ran through several mouth buffers in a row.

D is the layout of this run. Its clock trees on placement estimates
(``scripts/report_clock_tree.tcl`` on ``5_cts``, slow corner, func):

.. list-table::
   :header-rows: 1

   * - Domain
     - P9
     - P10
     - Target
   * - lclk insertion / skew
     - 390.1 / 64.3 ps
     - 404.7 / 97.8 ps
     - 350 / 80 ps
   * - fclk insertion / skew
     - 183.4 / 24.1 ps
     - 182.8 / 24.4 ps
     - 350 / 80 ps
   * - pclk insertion / skew
     - 97.2 / 0.7 ps
     - 97.2 / 0.7 ps
     - 80 ps skew

Parting the groups by channel leaves smaller groups at the channel edges, whose
leaf drivers the skew balance cannot fully match, so the estimated skew rose; the
routed figures below decide.

Global route
------------

Fifteen congestion iterations, as on run P9, with the trees' latency reported on
the global routes (slow corner, propagated clocks, the port budgets of the built
trees):

::

    Total          8005733       2726005           34.05%             4 /  1 / 56
    [INFO GRT-0018] Total wirelength: 1873890 um
    worst slack max -468.50
    worst slack min -71.44
    tns max -361024.19
    Clock lclk
     474.86 source latency u_cpl_buffer.g_bank[1].waiting[0]$_SDFF_PP0_/CLK ^
    -282.82 target latency u_cpl_buffer.g_bank[1].u_first_gate.u_icg/CLK ^
             523.25 network latency u_order_engine.ring_data[2][102]$_DFFE_PP_/CLK

Against run P9 on its global routes (-545.8 ps, TNS -384.6 ns, 68 overflows,
1,880,571 um), setup improved by 77 ps and the overflow fell to 56, but the
design is still far from timing: the data nets between the bank channels were
left as they were. The route went on, since this pass is to give a full
sign-off run of a routed layout in every mode and corner.

Detailed route
--------------

``make route`` from the global route above: 97 minutes on 12 threads (part of
it beside a landing-check run), peak 24.6 GB, and no violation after eight
iterations:

::

    [INFO DRT-0199]   Number of violations = 59195.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 10696.
    [INFO DRT-0199]   Number of violations = 8635.
    [INFO DRT-0199]   Number of violations = 209.
    [INFO DRT-0199]   Number of violations = 8.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1575658 um.
    Total number of vias = 1729436.
    [INFO DPL-0001] Placed 969064 filler instances.

The final stage renamed no net (run P9: 880), since the tree script now names
its nets apart from its buffers.

Sign-off and own checks
-----------------------

``make signoff`` at commit 17c1983: ``signoff run signoff/pcie_rxtl.toml --record
-j 14`` on the final database and GDS (2 hours 12 minutes), then the own checks.

::

    SIGNOFF FAIL pcie_rxtl (not signed off): 24 passed; failed: ir, clocks; open: slack, electrical; ...
    fail setup/func/SS: -0.60643 ns (at least 0), u_ingress.stage3_header$_DFF_P_/QN to
      u_cpl_buffer.g_bank[3].incoming_data[207]$_DFF_P_/D; 6437 of 46045 endpoints miss, by 731.1 ns in all
    fail hold/func/FF: -0.078665 ns (at least 0), u_cpl_buffer.g_bank[2].captured[64]$_DFF_P_/QN to
      u_cpl_buffer.g_bank[3].captured[67]$_DFF_P_/SI; 964 of 45996 endpoints miss, by 17.06 ns in all
    fail slew/func/SS: 4526 pins over; worst u_cpl_buffer.g_bank[3].incoming_data[207]$_DFF_P_/D 1.997 ns (at most 0.32)
    fail drop/VDD: 4.0713 % (at most 2), 28.5 mV at u_egress_fifo.u_rf0.u_macro (255.118, 198.624)
    fail drop/VSS: 4.7077 % (at most 2), 33 mV at u_egress_fifo.u_rf0.u_macro (255.118, 198.624)
    fail slew/func/TT: 61.118 ps (at most 60), u_cpl_buffer.g_bank[3].incoming_data[13]$_DFF_P_/CLK; 16 of 21410 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - P9
     - P10
   * - setup at SS / TT / FF (func)
     - -627.2 / -219.1 / -31.7 ps
     - -606.4 / -232.4 / -55.5 ps
   * - hold at SS / TT / FF (both modes)
     - -272.2 / -283.2 / -295.6 ps
     - -46.6 / -55.6 / -78.7 ps
   * - lclk insertion / skew, sign-off's SS parasitics (func)
     - 729.7 / 363.3 ps
     - 523.7 / 179.3 ps
   * - fclk insertion / skew (func)
     - 188.0 / 28.6 ps
     - 183.8 / 27.3 ps
   * - worst slew
     - 31.0 ns (a tie net of 300 pins)
     - 2.0 ns (line data into bank 3)
   * - static IR drop, VDD / VSS
     - not reported (the run was cut off)
     - 4.07 / 4.71%, at the egress register file u_rf0
   * - hold and delay buffers, SLVT share
     - 1.82%, 11.6%
     - 1.30%, 11.6%
   * - cells placed and routed, without fill
     - 126,381
     - 125,957

Keeping the tree within the channels halved the routed lclk skew and cut the hold
misses from about 290 ps to under 80 ps; the one tie cell per pin removed the 31 ns
slew. Setup is not better: the worst path is the same kind as on run P9, an OA21
in the ingress driving 103 fF of line data into bank 3's channel with 660 ps of
wire delay (``runs/p10_paths.txt``).

The routing check passed: 0 opens, 0 shorts and 0 rule violations over 128,489
signal nets. IR and power reported for the first time: 190.5 mW on the workload
at TT, of which 144.7 mW in the macros, and a drop of twice the limit at the
north-east egress register file.

Own checks (``make own-checks`` after the command): scan shift simulation of the final netlist through all 16 chains passed (1,027 bits compared in 1,400 sclk cycles); four-state
check passed with its broken copy caught; utilization 56.3% of the frozen core
(pass); SLVT 11.6% and hold and delay buffers 1.30% (pass); clock trees fail on
lclk as above.

The ECO stage was started on the routed database for the first time. It stopped on
``[ERROR RSZ-0089] Could not find a resistance value for any corner`` after its
opening report (setup -606.42 ps, hold -78.67 ps, TNS -731.1 ns, equal to the
sign-off figures), since it loaded the database without the wire estimates that
repair needs for buffers; the script now sets them (commit f1bd2e3). On its second start, ten sizing passes took setup from -606.4 to -487.8 ps on the
extracted parasitics (1,697 cells resized, 1,549 of them to another threshold
voltage), and hold repair added only 6 buffers, leaving -78.7 ps; 3,593 cells had
changed and 7,397 nets lost their wires. The incremental detailed route went from
22,572 violations to 1,315 in its first two iterations and then stopped:

::

    [ERROR DRT-1231] Pin u_order_engine.ring_data\[2\]\[96\]$_DFFE_PP_/SE does not have access point

so the stage saved no database, and none of its figures is a sign-off figure. The
next start must also free the wires of the nets on pins that lose their access
points (a scan enable pin here), and hold repair must be let through while setup
still fails.

What is open
------------

- Setup: the line data nets between the bank channels of the north row still
  detour. Buffers at the channel mouths and bank fences made it worse (above).
  Next: the line buffers of banks 2 and 3 east of the keep-out gap, or a gap in
  the macro row for the line data, judged at global route.
- lclk: the gate clones deep in the bank channels (up to 75 um from the mouth)
  hang below tree buffers that stand outside the row, and were the latest sinks at
  the clock tree stage (404 ps against a median of 335 ps). Next: one tree branch
  per channel, its buffer at the mouth.
- IR: reinforce the grid at the egress register files.
- Clock slew at TT on 16 pins of bank 3's incoming data registers.
- The ECO stage: DRT-1231 in its incremental route, and hold repair that added 6
  buffers for 964 failing endpoints (above).

