Runs P20 to P22: the timing ECO in rounds, each repaired on the last round's extraction
=======================================================================================

Run P19 (runs/p17_incremental_eco.rst) ended with a timing ECO whose incremental
route reached 0 violations but whose extraction read -157.06 ps of setup, -2.82 ns
of TNS, -11.25 ps of hold and 50 slew misses: the nets that the repair made were
timed with no wire (``EST-0027``), and the incremental global route sent ten of them
round detours in the completion bank area. The runs below continue run P19's build
folder (same machine, same databases up to ``7_eco``) with further ECO rounds, each of
which reads the previous round's routed database and that database's own extraction,
so that the nets which the previous round made are timed with their real wires. Every
round's detailed route touches only the nets whose pins changed (``ECO_ROUTE``
incremental), one attempt per OpenROAD session (``scripts/eco_route.sh``). Figures
named "flow's extraction" come from ``flow/extract.tcl`` (OpenRCX, func mode, slow
corner for setup, fast for hold); "sign-off" figures come from the sign-off command
run with ``--only`` on the final database, which is a partial run and no sign-off.

Run P20: a second round as the first
------------------------------------

Flow of commit 362e4ae: ``flow/eco.tcl`` with ``ECO_SOURCE=7_eco ECO_NAME=7_eco2``,
the same repair as the first round (``repair_design`` with 20% margins, then
``repair_timing`` setup with all moves, then hold).

Repair (591 s): 174 slew and 6 capacitance misses found, 24 buffers inserted and 6
cells resized; 71 setup endpoints, 45 cells resized (22 up, 23 threshold voltage)
and 10 pin swaps; 31 hold buffers; 91 cells added or resized, at most 8.5 um of
displacement, 186 nets with changed pins. Its own estimate: +15.75 ps setup,
+5.00 ps hold. The route, in the router's lines::

    attempt 1: [0th] 2133, then in the 1st:
    [ERROR DRT-1231] Pin u_order_engine.window_id\[1\]\[106\]$_DFFE_PP_/SI does not have access point
    attempt 2 (net _015403_ freed first): 2135, 71, 25, 3, 3, 1, 1, 0

Stage time 3,154 s with both attempts; no antenna violation. The flow's extraction
of ``7_eco2``: setup -58.96 ps, TNS -0.076 ns (two endpoints, ``ef_wr_data[73]`` and
``ef_wr_data[95]``), hold +4.88 ps, 36 slew misses, no capacitance miss (round 1:
-157.06, -2.82 ns, -11.25, 50, 0). The trim ECO (39 threshold voltage swaps) then
read -44.36 ps, +4.88 ps and 19 slew misses on its extraction. The final database
and GDS were made from it and sign-off was run with ``--only
parasitics,slack,electrical,clocks``: parasitics passed; slack 41 of 42 items, the
one miss setup in func mode at SS, -44.37 ps from ``u_order_engine.pack_offset[1]``
to ``u_order_engine.ef_wr_data[73]`` (1 of 46,048 endpoints); electrical: slew over
320 ps on 19 pins at SS, 7 at TT and 7 at FF in each mode (release 1.1: 44, 44, 63),
worst ``u_cpl_buffer.g_bank[3].incoming_data[53]`` at 411.9 ps, and one
capacitance pin, ``_190842_/Y`` at 23.08 fF against 23.04 (an AOI21x1, the largest
AOI21 of the library).

Why the repair's +15.75 ps came out as -58.96: the round's worst path was read on
both sides in probe sessions. Through the same cells, the repair's session
(``7_eco2_repair`` with run P19's ECO extraction) timed it at +23.2 ps, the extraction
after the route at -59.0 ps; the nets on it carry the same capacitance in both
extractions (``_051174_`` 30.6 and 31.0 fF, ``_056222_`` 22.6 and 22.6 fF). The
difference is a pin swap: the repair moved net ``_051174_`` from ``_189333_/B2`` to
``B1``, and the extracted network read in its session has a node for ``B2`` only, so
the swapped pin was timed without its wire (the OA222 stage reads 161 ps after the
route). A buffer that the repair inserts or removes leaves pins in the same state,
and the nets that it makes have no wire at all. Resizing and threshold voltage swaps
keep every pin on its net under the same name, so only those are timed on the
extracted wires.

Run P21: a third round that sizes only
--------------------------------------

Flow of commit c4838c2: ``ECO_SIZE_ONLY=1`` (``ECO_SOURCE=7_eco2 ECO_NAME=7_eco3``).
In this mode ``repair_design`` is replaced by driver sizing: every pin over 256 ps
of slew (80% of the limit, the margin that ``repair_design`` takes) or over its
capacitance limit names its net's driver, and each driver tries the larger sizes of
its own function, in its own threshold voltage or SLVT, smallest first, keeping the
first under which every pin of its net is within 256 ps and its output's setup slack
is no worse (or not negative); otherwise the size with the least slew that costs no
setup. Setup is repaired with ``-skip_pin_swap -skip_buffering
-skip_buffer_removal -skip_gate_cloning`` (move sequence ``VTSwapSpeed SizeUpMove``).

Repair (500 s): 290 pins over 256 ps or their capacitance limit, 142 drivers, 75
sized up (for example ``load_slew9481`` BUFx2 to BUFx24, 438.7 to 302.1 ps; the
other 67 are flops or gates with no larger size); setup on 5 endpoints, 28 cells
resized (19 up, 9 threshold voltage), -58.28 to -30.14 ps by its own estimate, which
could not mend ``ef_wr_data[73]`` by sizing; 3 hold buffers; 92 cells, at most
3.3 um of displacement, 227 nets. The route ended clean in one attempt::

    3062, 109, 34, 10, 10, 0

in 1,903 s. The flow's extraction of ``7_eco3``: setup +8.11 ps, TNS 0, hold
+4.87 ps, 11 slew misses, no capacitance miss. So the extraction came out better than
the round's own estimate (-30.14), the reverse of rounds 1 and 2. The 11 misses
(321 to 344 ps) sit on nine nets: four are driven by flop outputs (``QN`` of
``u_posted_buffer.even_capture[98]``, ``u_order_engine.job[25]``, ``job[27]``,
``u_cpl_buffer.g_bank[1].captured[125]``, 21 to 25 fF) and five by OA21x2 gates
(27 to 33 fF), the largest OA21 of the library, so sizing cannot reach them.

The trim ECO on ``7_eco3`` made 20 threshold voltage swaps, after which its
extraction read setup +14.00 ps, TNS 0, hold +4.87 ps and no slew or capacitance
miss. The final database and GDS of run P21 were made from it (``flow/final.tcl``
and the flow's GDS step) and sign-off was run on a copy of the checkout at commit
c4838c2 with that database, ``--only parasitics,slack,electrical``::

    OPEN  electrical   7 of 13 items passed
          fail capacitance/func/SS: 1 pins over; worst _190842_/Y 23.07 fF (at most 23.04)
          (the same pin in both modes: 23.11 fF at TT, 23.17 fF at FF)
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=1 setup_slack_ns=0.013996 hold_slack_ns=0.00487
    SIGNOFF PARTIAL pcie_rxtl (not signed off): 2 passed; open: electrical

So slew passes at every corner in both modes (release 1.1: 44, 44 and 63 pins over
320 ps), setup and hold pass in both modes at SS, TT and FF (+14.00 ps and +4.87 ps,
release 1.1: +3.61 and +2.97), and one capacitance pin is left. Its driver,
``_190842_``, is an AOI21x1 (the largest AOI21; its limit is 23.04 fF at every
threshold voltage) whose one load, ``_190844_/A2``, lies at the end of 22.6 fF of
wire; the flow's extraction gives the pin just under its limit, sign-off's just over,
and the load's pin capacitance grows from SS to FF. No swap mends it: the RVT twin of
the load would take 0.03 fF off at SS and 0.05 fF at FF, where 0.13 fF is missing.
It needs a buffer beside the driver. The third round does not add buffers, and
the fourth round's rule (run P22) skipped this driver, whose output had 8.1 ps of
setup slack, short of the 20 ps that the rule asks. The routed picture under these
rounds is ``runs/route_p19.png`` (run P19's route before its ECO rounds and fill).

The checks not run here (among them lock, bench, equiv, routing, drc, lvs, ir,
clocks and the own checks) have not judged run P21's layout, and it is no release.
Run P20's partial run also ran clocks, which passed 16 of 16 items on run P20's
layout, whose clock trees are the same.

Run P22: a fourth round with buffers beside drivers that cannot grow (dropped)
-------------------------------------------------------------------------------

Flow of the commit that records this run: ``ECO_SIZE_ONLY=1 ECO_DRIVER_BUFFERS=1``
from ``7_eco3`` (before the trim ECO). Besides the third round's sizing, a flop or a
gate of the largest size that drives a pin over 256 ps or its capacitance limit gets
a BUFx6f beside it that drives its whole net, if its output has 20 ps of setup
slack. Repair (607 s): 143 pins, 73 drivers, 4 sized up, 68 buffered, one
(``_190842_``, 8.1 ps) left; 75 cells, 152 nets. Route clean in one attempt
(1912, 50, 24, 1, 1, 0; 1,663 s). The flow's extraction of ``7_eco4``: setup
+7.86 ps, no slew or capacitance miss, but hold -2.00 ps at
``u_cpl_buffer.u_bank2_lo.u_macro/wd_in[1]`` (and -1.47 ps at ``wd_in[69]``):
the buffers sped up the long write data nets into the completion SRAMs, whose
wire had been their hold margin. Since the third round with the trim ECO already
reads no slew miss and passes hold, the fourth round is not in the flow
(``ECO_DRIVER_BUFFERS`` stays off), and its database was not taken further.

Run P23: a buffer beside the last capacitance driver
----------------------------------------------------

Flow of commit dfb46a8: the capacitance ECO (``make cap``), a round of
``flow/eco.tcl`` with ``ECO_DRIVER_LIST=flow/eco_cap_drivers.txt`` from run P21's
trim database (``7_trim`` with its extraction) and no other repair. The list names
``_190842_`` (AOI21x1_ASAP7_75t_SL) and a BUFx4f; the stage checks that the instance
exists with that master, reports its net (``_056222_``: 22.55 fF of wire, 22.87 to
23.07 fF in all, driver at x 261 um and its one load at x 221 um, so the wire is about
three times the pins' distance) and puts the buffer beside the driver, driving the
net. One cell added, 0.1 um of displacement, 2 nets routed again. The route ended
clean in one attempt (7, 1, 0; 1,988 s, nearly all of it pin access and the
router's passes over the whole block). The flow's extraction of ``7_cap``: setup
+14.13 ps (``ef_wr_data[87]``; ``ef_wr_data[73]`` +14.34), hold +4.87 ps, no slew or
capacitance miss. Final database and GDS from it, and sign-off on a copy of the
checkout with that database, ``--only parasitics,slack,electrical``:

::

    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row pcie_rxtl:electrical: remove the row
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=1 setup_slack_ns=0.014123 hold_slack_ns=0.00487

Every slew, capacitance and fanout item passed in both modes at SS, TT and FF; the
one failing item is the pending row, which no longer has a miss under it, and so was
removed. Setup +14.12 ps and hold +4.87 ps in both modes at every corner. This is a
partial run on a layout made in run P19's build folder from databases of several
commits (route of a4aa8bf, rounds of a4aa8bf, 362e4ae and c4838c2, capacitance ECO of
dfb46a8), with the other checks not run, so it is no release; worst paths in
``runs/p23_paths.txt``.

What follows
------------

The flow now runs three ECO rounds (``ECO_ROUNDS := 3``: the first two repair as
before, the third sizes only, all route incrementally), the trim ECO, and the
capacitance ECO of ``flow/eco_cap_drivers.txt`` (``FINAL_SOURCE := 7_cap``). Its
list names one instance of run P21's netlist; on a rebuild the stage stops if that
instance is missing or has another master, and a pin that a rebuild puts over its
limit elsewhere would need the list read again from sign-off. Release 1.2 then needs
``make signoff`` on a fresh clone into an empty build folder. By the stage times of
runs P19 to P23 the ECO rounds and the capacitance ECO take about four hours, some
three more than release 1.1's single ECO, on top of the 7.5 hours of release 1.1's
run, so that run spans more than one session and resumes from its stamped stages.
