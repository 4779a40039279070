Run P13: repair on the global routes
====================================

Runs P10 to P12 and trials F to N lost 180 to 470 ps of setup between placement
and global route. Placement repair sees Steiner estimates, while the global routes
take the long way round the north macro row, and nothing repaired on them, because
the resizer reroutes every net it touches when its parasitics come from the global
router (trial H: its first ``repair_design`` pass had not ended after 45 minutes).
The worst paths of run P12 and trial N were gates that placement had sized for
short wires, now driving 18 to 26 fF of routed wire:

::

    10   33.87  194.73   67.01  657.08 ^ _171919_/Y (BUFx2_ASAP7_75t_SL)
     1   19.26  256.88  264.55  921.63 v _171974_/Y (NAND2x1_ASAP7_75t_R)
     1    1.75   34.65  165.55 1087.19 v _171975_/Y (OA211x2_ASAP7_75t_R)
     1   20.92  329.10  144.53 1231.72 ^ _171976_/Y (INVx1_ASAP7_75t_R)
                               -183.32   slack (VIOLATED)

Fix
---

The global route stage now writes the global routes' parasitics as SPEF and
reads them back, so that they stay fixed while the resizer works, and then
repairs slew and capacitance, setup (with buffering), and in the first round hold
without margin. The changed nets are rerouted by incremental global route, and a
second round repeats the repair on the new routes. The incremental reroute of
about 2,100 nets took 13 seconds.

Trials
------

All on the same tree stage database, figures on global routes at SS (setup) and
FF (hold), lclk:

.. list-table::
   :header-rows: 1

   * - Trial
     - Base
     - Repair
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
     - Stage time
   * - N
     - run P12's grid
     - none
     - -183.3
     - -12.3
     - -68.4
     - 11 min
   * - O
     - trial N's tree
     - one round, setup by sizing only
     - -49.0
     - -0.24
     - -68.4
     - 27 min
   * - P13 before repair
     - run P13's tree
     - none
     - -262.2
     - -8.45
     - -23.7
     - 11 min
   * - P13, hold margin 20 ps
     - run P13's tree
     - sizing only; hold repair stopped
     - -36.7 after sizing
     - -0.35
     - 18,658 endpoints in the margin, first pass not ended in 25 min
     - stopped
   * - P
     - run P13's tree
     - two rounds with buffering, hold without margin (172 endpoints, 162 buffers)
     - +14.2
     - 0
     - -1.5
     - 36 min
   * - Q
     - run P13's tree
     - as P without hold repair
     - +13.5
     - 0
     - -23.9
     - 33 min

In trial O sizing alone stopped at -36.7 ps in the order engine, in a path
of 13 gates from the job register to the egress write data, so the setup repair
may buffer. A hold margin of 10 ps put 3,602 endpoints inside it, and the repair
had not ended its first pass after 10 minutes, so hold is repaired without
margin here and with 25 ps by the ECO stage on the extracted wires.
Trial P ran the committed script at 4 threads; the global route before repair
gave the same figures as at 8 threads.

Run P13
-------

Run P13 is the committed flow (RTL of 65b20cc, flow of commit 7bbe474)
from an empty build folder. The tree stage ended at +0.92 ps setup and -0.27 ps
hold with 1,800 hold buffers. The global route stage took 37 minutes, 11 of them
for the first global route, and wrote a database equal, byte for byte, to trial
P's:

::

    grt repair round 1: before
    worst slack max -262.20
    worst slack min -23.74
    tns max -8452.72
    [INFO RSZ-0034] Found 345 slew violations.
    [INFO RSZ-0036] Found 36 capacitance violations.
    [INFO RSZ-0038] Inserted 711 buffers in 348 nets.
    [INFO RSZ-0040] Inserted 20 buffers.
    [INFO RSZ-0032] Inserted 162 hold buffers.
    [INFO GRT-0009] rerouting 1893 nets.
    grt repair round 2: before
    worst slack max 8.63
    worst slack min -2.53
    tns max 0.00
    ...
    Total          8815129       2463983           27.95%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1689193 um
    worst slack max 14.23
    worst slack min -1.51
    tns max 0.00

The worst lclk endpoints are now spread over the order engine and bank 1
(``request_entry[18]`` +14.2 ps, ``completion_clear`` +14.4 ps,
``g_bank[1].captured[187]`` +16.0 ps), fclk keeps +21.7 ps at the egress clock
gates, and no pin misses its slew or capacitance limit. On the global routes
lclk measures 388.2 ps of insertion and 69.9 ps of skew, fclk 187.9 and 14.2 ps,
pclk 138.0 and 1.6 ps (``scripts/report_clock_tree.tcl`` on ``6_grt_slow.spef``,
func mode), so lclk insertion still misses 350 ps. With setup met and no
overflow, the run went on to detailed routing.

Detailed route and sign-off timing
----------------------------------

The detailed route took 73 minutes at 14 threads and ended with no violation
after 26 iterations (46,201 after the first, against run P10's 59,195). Fill,
the final database, the GDS and the views followed (``make final``, ``make
views``; ``make check-views`` passes with the models' 1,256 arcs within 4.1 ps of
the block's paths). A run of sign-off's timing and ir groups then took the final
database (``signoff run signoff/pcie_rxtl.toml --only timing,ir -j 10``, commit
1bb0032). Its slack, electrical, corners and parasitics items ended first, and
the exceptions, clocks, sdc and constrained items about 48 minutes later; the run
was stopped while its power and ir items were still running, so those have no
figure on this layout:

::

    OPEN  slack        39 of 42 items passed, 2840 s
        fail setup/func/SS: -0.04419 ns (at least 0), u_order_engine.pack_offset[1]$_SDFF_PP0_/QN
             to u_order_engine.ef_wr_data[73]$_SDFF_PP0_/D; 52 of 46048 endpoints miss, by 0.5621 ns in all
        fail hold/func/FF: -0.00298 ns (at least 0), u_egress_fifo.g_entry[1].data[65]$_DFF_P_/QN
             to u_egress_fifo.g_entry[0].data[65]$_DFF_P_/SI; 57 of 45999 endpoints miss, by 0.05464 ns in all
        fail hold/shift/FF: the same path; 57 of 45776 endpoints miss
    OPEN  electrical   1 of 13 items passed, 2818 s
        fail slew/func/SS: 158 pins over; worst _140419_/B 0.4081 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst _190511_/Y 24.28 fF (at most 23.04)
    PASS  exceptions   3 of 3 items passed, 5759 s
    FAIL  clocks       16 of 17 items passed, 5760 s
        fail pending/*: nothing fails under the pending row pcie_rxtl:clocks: remove the row
    PASS  sdc          23 of 23 items passed, 5763 s
    PASS  constrained  19 of 19 items passed, 5763 s

The clocks item failed only because its pending row, written for run P10's clock
slew of 61.1 ps at TT, no longer had anything to cover: every clock pin of run
P13 meets the 60 ps limit at every corner in both modes, and the row is removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P10 (sign-off)
     - Run P13 (sign-off)
   * - Setup, func, SS / TT / FF
     - -606.4 / -232.4 / -55.5 ps
     - -44.2 / +147.6 / +199.4 ps
   * - Setup endpoints missed, TNS
     - 6,437, -731.1 ns
     - 52, -0.56 ns
   * - Hold, FF / TT / SS
     - -78.7 / -55.6 / -46.6 ps
     - -3.0 / +5.0 / +8.0 ps
   * - rq_ready output budget
     - -63.8 ps
     - met
   * - Pins over the slew limit, SS
     - 4,526 (worst 2.0 ns)
     - 158 (worst 408 ps)
   * - Pins over the capacitance limit
     - 107 (worst 70 fF)
     - 1 (24.3 fF)
   * - lclk insertion / skew, func, SS
     - 523.7 / 179.3 ps
     - 393.3 / 70.7 ps

The routed layout lost 58 ps of setup against the global routes, all of it in
the order engine: the 13-gate path from the job and pack registers to the egress
write data stays the worst, as on every run since the order engine fix. The hold
misses are scan paths between neighbouring egress FIFO flops with no cell
between them, 3 ps short at FF. The flow's own extraction of the routed layout
(``make timing``) gave the same worst setup slack, -44.19 ps, and -2.98 ps of
hold. The clock figures are ``scripts/report_clock_tree.tcl`` with sign-off's
SS parasitics. The worst setup and hold path of each mode and corner are in
runs/p13_paths.txt (``scripts/path_excerpts.py`` on the run's timing reports).

ECO on run P13
--------------

The ECO stage on the routed layout first asked for 25 ps of hold margin, which
put 21,665 endpoints inside it, so it now asks for 5 ps, with the HB delay
cells, and sizes for setup over every failing endpoint rather than the worst
alone (commit 0fd81fe). On the flow's extraction it mended 262 slew and 5
capacitance misses with 202 buffers, took setup from -44.19 to -10.50 ps by
resizing 62 cells, and added 862 hold buffers, then freed and rerouted 2,285
nets. Its detailed route stopped on ``DRT-1231`` at a scan enable pin of bank 2
after about seven minutes at 40% of its first iteration (2,395 violations then):

::

    [ERROR DRT-1231] Pin u_cpl_buffer.g_bank\[2\].incoming_data\[31\]$_DFF_P_/SE does not have access point
    eco: detailed route attempt 1 stopped (DRT-1231), 2128 pins without access point

The retry freed the nets on those 2,128 pins and began its second attempt. Every
one of them is a pin of a buffer that the stage had just added (1,724 on hold
buffers, 404 on slew buffers), which have no access points in the database until
a detailed route has finished, while the pin that stopped the router, on an
untouched flop, was not among them. So the retry's test for a pin without access
point is wrong and has to be rewritten around the pin that the router names. That attempt was stopped
during pin access, so that the landing checks could have the machine, and there
is no ECO database and no sign-off figure for it.

Second ECO on run P13
~~~~~~~~~~~~~~~~~~~~~

The retry was rewritten around the pin that the router names (``DRT-1231 ...
Pin NAME does not have access point``: that pin's net is freed and the route
runs again, up to four attempts), setup repair may now buffer, and changed
cells are padded by one site on each side while they are legalised. On the
flow's extraction the stage mended 262 slew and 5 capacitance misses (202
buffers, 22 resized), took setup from -44.19 to +5.53 ps (50 resized, 10 pin
swaps) and hold from -2.98 to +5.00 ps with 862 buffers; 1,123 cells changed,
all placed (largest move 16.8 um), and 2,261 nets were rerouted. The router
stopped on ``DRT-1231`` twice, at ``g_bank[2].incoming_data[31]/SE`` and then at
``g_bank[0].first_data[200]/SI``; each freed net routed in the next attempt, so
the retry works, and the padding did not prevent the stop. The third attempt
ran all 64 iterations but stayed at 2,514 violations from its third iteration
on (1,537 shorts between nets on M2 to M6, 672 end-of-line keep-outs, 118
metal spacing, 92 cut spacing, 76 end-of-line, 19 cut shorts), in 98 minutes.
The stage does not fail on a layout with router violations, so its database and
extraction exist, but they were not used: a layout with violations is no
candidate for the final database.

The incremental route therefore now destroys every signal wire and routes the
whole block again from the ECO's guides (commit 3e7ecd8), as a fresh detailed
route converges where the incremental one does not.

Run P14: the ECO with a full route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run P14 rebuilt run P13 from an empty build folder on a new machine at commit
3e7ecd8. Its figures equal run P13's: no overflow, global route with its repair
in 17 minutes, detailed route with 0 violations in 27 minutes at 14 threads,
and on the flow's extraction -44.19 ps of setup (-0.56 ns in all) and -2.98 ps
of hold, as on run P13. Its ECO repaired as above and began the full route
(46,938 violations after the first iteration, 7,476 after the second), but the
kernel's memory killer stopped it 29 minutes in, because a second detailed
route (trial R of runs/lclk_tree.rst, 24 GB at its peak) had been let run on
the same machine. The same ECO on trial R's layout (227 slew and 2 capacitance
misses, 117 setup and 1,173 hold endpoints, 164 and 1,154 buffers) ran its full
route to 2 metal spacing violations, where it stayed to the last iteration; it
was stopped before its retries and extraction because the trial was dropped.

Not done: the ECO stage has not yet produced a layout without router
violations, so the final database is still the route's (``make final
FINAL_SOURCE=7_route``), and no sign-off run has judged any ECO. Next: run the
ECO on run P14's route alone on the machine; if the full route again ends on a
few violations, free their nets and route again in the stage.

Run P15: the first ECO without router violations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run P15 rebuilt the flow from an empty build folder at commit 0f5904c, whose
ECO caps the router at 30 iterations and then frees the nets that the violation
report names for up to two more rounds. Synthesis to fill took 68 minutes, the
detailed route 32 of them (0 violations), and the flow's extraction gave run
P13's figures again (-44.19 ps setup, -2.98 ps hold, 158 slew and 1
capacitance miss). The ECO ran alone on the machine. It repaired as on run P14,
and its full route ended with 0 violations after 14 iterations in 27 minutes
(217, 16, 6, 6 and 0 at the last steps, 30.2 GB at its peak), so no extra round
was needed. The stage took 36 minutes.

The flow's extraction of that database then read::

    worst slack max -105.19
    worst slack min 2.36
    tns max -13468.95

Hold was mended, but fclk setup fell from +34.4 to -105.2 ps. The worst path
shows the cause::

    375.0  547.2 v input external delay
      3.7  550.9 v eg_ready (in)
    130.1  681.0 v hold9666/Y (HB4xp67_ASAP7_75t_R)
    ...
     43.2  989.8 ^ u_egress_fifo.g_entry[0].u_gate.u_icg/ENA (ICGx3_ASAP7_75t_SL)

Hold repair ran with ``-allow_setup_violations`` (kept from run P10, where
setup failed on most paths) and put a 130 ps hold buffer on the ``eg_ready``
input, whose hold slack at FF lay inside the 5 ps margin, although the input's
setup slack was only 34 ps. The egress clock gates and ``eg_data`` registers
behind it all failed. On lclk the full route moved setup from the +5.5 ps that
repair reached to -4.9 ps (``ef_wr_data[193]``), and 70 slew misses reappeared
(the worst on the scan enable pins of the slot map gate clones, 383 ps, and on
a hold buffer 34 um from the completion bank input it drives, 386 ps).

The setup margin is now 15 ps instead of 5 and hold repair runs without
``-allow_setup_violations`` (commit 9e27497). That second ECO found the same 857
hold endpoints and inserted as many buffers (862). It was stopped during its
route before we knew whether ``eg_ready`` had a buffer again, and a guard was
added: after hold repair the stage removes every new hold buffer whose path
fails setup on its own timing (commit 6e7430c). Read on the first ECO's
database with its extraction, ``hold9666`` is the only such buffer, and taking
it out gives ``eg_ready`` +33.4 ps of setup and +0.3 ps of hold.

The third ECO (commit 6e7430c) removed no hold buffer, as none failed setup on
the stage's timing, and ``eg_ready`` has none. Its route again ended with 0
violations, in 28 minutes (30.2 GB at its peak). Its figures:

.. list-table::
   :header-rows: 1

   * - Flow's extraction
     - Route (run P15)
     - First ECO
     - Third ECO
   * - Setup WNS, all groups
     - -44.19 ps (lclk)
     - -105.19 ps (fclk, eg_ready buffer)
     - -16.30 ps (lclk)
   * - Setup TNS
     - -561.97 ps
     - -13,468.95 ps
     - -40.43 ps
   * - fclk setup
     - +34.4 ps
     - -105.2 ps
     - +30.9 ps
   * - Hold WNS
     - -2.98 ps
     - +2.36 ps
     - +1.77 ps
   * - Slew and capacitance misses
     - 158 and 1
     - 70 and 0
     - 105 and 1
   * - Router violations
     - 0
     - 0
     - 0

Setup repair reached +5.98 ps on its own timing of the third ECO (the 15 ps margin
was not reached on one endpoint) and the full route took it to -16.30 ps, worst
at ``g_bank[1].captured[187]`` and the egress write data: a full route moves
the parasitics of every net, by as much as 22 ps on these paths, so the repair
before it cannot hold a margin smaller than that. The slew misses that a full
route brings back are not mended either, because their parasitics exist only
once it has routed. The third ECO's database is the final one of run P15.

Sign-off of run P15
~~~~~~~~~~~~~~~~~~~

``make signoff`` at commit ad64204 (clean working tree, the third ECO's final
database, views rebuilt) took 73 minutes at 14 jobs and ended::

    SIGNOFF FAIL pcie_rxtl (not signed off): 26 passed; failed: ir; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - Run P13 (timing and ir groups, stopped)
     - Run P15
   * - setup, func SS / TT / FF
     - -44.2 / +147.6 / +199.4 ps
     - -16.3 / +144.8 / +196.3 ps (4 endpoints at SS, -40.4 ps in all)
   * - hold, func SS / TT / FF
     - +8.0 / +5.0 / -3.0 ps
     - +17.0 / +10.0 / +3.1 ps
   * - hold, shift SS / TT / FF
     - as func
     - +17.0 / +10.0 / +3.0 ps
   * - slew misses, SS / TT / FF
     - 158 / 34 / 34
     - 100 / 59 / 68
   * - capacitance misses
     - 1
     - 1 (24.3 fF against 23.04)
   * - static drop, VDD / VSS
     - not reached
     - 1.26% / 0.95%
   * - lclk insertion / skew (func, SS)
     - 393.3 / 70.7 ps
     - 395.8 / 71.1 ps

The ir item failed only on its pending row, which no longer matched a miss:
the register-file grid brings the drop within 2% on a routed layout for the
first time, and the row has been removed. Slack and electrical stay open. The
worst setup path runs from ``g_bank[0].read_row_q[4]`` to
``g_bank[1].captured[187]``, on the line data between completion banks, and the
slew misses are mostly on the scan enable tree of the order engine's slot map
clock gate clones and on repair buffers the ECO's route left with longer wires.
The worst hold paths from a macro output into a flop at FF, read in an
OpenROAD session of the flow's libraries with the functional SDC and
sign-off's FF parasitics of run P15::

    u_posted_buffer.u_bank0_hi.u_macro/rd_out[111] -> u_posted_buffer.even_capture[239]   +147.0 ps (lclk)
    u_egress_fifo.u_rf3.u_macro -> u_egress_fifo.g_entry[1].data[216]                      +179.7 ps (fclk)

The macros' clock-to-output (196 ps at FF on the first) comes from their
typical-only abstract models, so these margins are estimates. Not done: the ECO
was not run a second time on its own database.

Trim ECO on run P15 (run P16)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run P16 is run P15's ECO database with a second ECO stage, the trim ECO
(``make trim``), which repairs on that database's own extraction
(``7_eco_rc``: -16.30 ps of setup, +1.77 ps of hold, 105 slew and 1
capacitance miss). Three versions were run on it, in this order.

1. Repair of slew (20% margin), setup (10 ps) and hold (2 ps), then a detailed
   route of only the nets whose pins changed, around every other wire (commit
   5d80ad8's first form). Repair inserted 374 buffers in 384 nets for 409 slew
   and 11 capacitance misses, resized 36 cells, and gave +11.03 ps of setup and
   +2.06 ps of hold on its own timing; 414 cells changed and 763 nets lost their
   wires. The router stopped three times on ``DRT-1231`` (scan enable pins of
   untouched order engine flops: ``walk_group[7][4]``, ``cache_slot[0][51]``,
   ``slot_tag[140][3]``), and its fourth attempt read 13,433 violations after
   the first iteration and 3,402 from the second to the thirtieth (2,007 shorts,
   145 of them against supply shapes on M3 to M6; 899 end-of-line keep-outs).
   The stage then stopped on a violation that named the supply net VSS. Run
   P13's incremental route had stayed at 2,514 in the same way, after two such
   stops.
2. The same repair with 25 ps of setup margin and 5 ps of hold margin, then a
   full route of every signal net from its guide, as the timing ECO does
   (commit 5d80ad8). Repair reached +25.07 ps of setup and +5.00 ps of hold (374
   slew buffers, 34 resized, 13 pin swaps, 130 hold buffers; 569 cells
   changed). The route ended with 0 violations after 18 iterations (48,311,
   7,861, 5,801, 224, 27 ... 1, 0), and the stage took 40 minutes. The flow's
   extraction then read -104.94 ps of setup (TNS -1.37 ns), +1.35 ps of hold and
   57 slew misses (worst 578 ps at ``g_bank[3].incoming_data[1]``). The worst
   path ends at ``u_order_engine.ring_data[3][176]``: ``_171522_``
   (NAND2x1) now drives 29.9 fF to the new repeater ``wire10489``, with 481 ps
   of slew and 203 ps of delay, a detour that the route drew where the repair had
   estimated a short net. The version was dropped.
3. Threshold voltage swaps only (commit 9ac49a6). The kit draws the RVT, LVT and
   SLVT version of each cell alike but for the implant layer (for the 15 cells
   that the stage swapped, the three LEF macros differ only in the name of
   that layer), so a swap keeps every pin and wire. ``repair_timing -sequence vt_swap`` swapped 13 cells and took setup
   from -16.30 to +3.61 ps (``ef_wr_data[73]`` stayed inside the 10 ps margin);
   then every driver of a net with a pin over 300 ps took its SLVT twin, 58 in
   the first pass and none in the second, since the rest were SLVT already.
   No swapped cell's output failed hold at the fast corner. In that session the
   global router's callbacks took the wires of the swapped cells' nets (49
   nets; 241 when its incremental mode was ended), so the stage writes the 71
   swaps (41 RVT and 30 LVT to SLVT) to ``reports/7_trim_swaps.txt`` and makes
   them on the timing ECO's database in a session of its own
   (``flow/eco_trim_apply.tcl``), which checks that each swap is a twin and that
   every signal net keeps its wires. The flow's extraction of the result reads
   +3.61 ps of setup, +1.77 ps of hold and 65 slew misses and 1 capacitance
   miss; 60 of the slew misses are scan enable pins of clock gate clones (57 on
   the order engine's slot map gate), whose far ends are set by the wire of
   their nets (43 fF on the worst), not by the driver.

The third version is the final database of run P16, and the only one adopted.
The views rebuilt from it equal run P15's, byte for byte.

Sign-off of run P16
~~~~~~~~~~~~~~~~~~~

``make signoff`` at commit f1b156f (clean working tree; the trim ECO's final
database; views rebuilt, equal to the committed ones; the slack pending row
removed before the run) took 66 minutes at 14 jobs and ended::

    SIGNOFF OPEN pcie_rxtl (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Run P15
     - Run P16
   * - setup, func SS / TT / FF
     - -16.3 / +144.8 / +196.3 ps
     - +3.6 / +144.8 / +196.3 ps
   * - setup, shift SS
     - +4,422.6 ps
     - +4,422.6 ps
   * - hold, func SS / TT / FF
     - +17.0 / +10.0 / +3.1 ps
     - +17.0 / +10.0 / +3.1 ps
   * - hold, shift SS / TT / FF
     - +17.0 / +10.0 / +3.0 ps
     - +17.0 / +10.0 / +3.0 ps
   * - slew misses, SS / TT / FF
     - 100 / 59 / 68
     - 44 / 44 / 63
   * - capacitance misses
     - 1 (24.3 fF against 23.04)
     - 1 (24.3 fF against 23.04, the same pin)
   * - static drop, VDD / VSS
     - 1.26% / 0.95%
     - 1.26% / 0.95%
   * - power (TT, workload)
     - 190.04 mW
     - 190.05 mW

Slack passes in every mode and corner, 42 of 42 items, for the first time. The
worst setup path at SS now ends at ``u_order_engine.ef_wr_data[73]``
(+3.6 ps), the path that kept the repair inside its margin. Electrical stays
open: the worst slew is 376.8 ps at ``wire9391/A`` at SS and 379.0 ps at the scan
enable pin of ``u_order_engine.u_slot_map_gate.u_icg_clone151`` at FF. Those
scan enable nets are static in both modes (``scan_en`` is held by case analysis),
but the limit applies to every pin. The worst path of each mode and corner is
in ``runs/p16_paths.txt``.
