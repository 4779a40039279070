Runs P24 and P25: layouts of the mended RTL from a fresh clone
================================================================

The RTL changed twice after release 1.1. Commit 96b4a62 gave the posted buffer a
one-beat hold register, made the timeout decision wait for a completion in the
tag table's lookup or update register, and passed the drain state to two functions
of the order engine as arguments. Commit ecc1eb2 added a finished bit per slot, so
that a read whose completion is still delivering its data is never timed out. The
layout of release 1.1 therefore no longer matches the RTL, and the block is laid
out again from synthesis.

Both runs are ``make`` of the flow targets, a stage at a time, in a fresh clone of
main with ``build/`` linked to an empty folder. Each stage is stamped by the content
of its inputs and its command line, so a later session resumes from the last
stamped stage after pulling newer commits that leave those inputs alone.

Run P24: RTL of 96b4a62 (stopped after the route)
-------------------------------------------------

Flow of commit 96b4a62. Synthesis gave 118,734 cells (release 1.1: 115,865). The
route was clean of overflow, and the detailed route ended with one violation after
60 iterations (33 minutes at 12 threads). The review of the hold register and the
timeout wait (rows R21 to R28 of the design review) then found that a finished
read whose data is held back on ``rx_`` could time out, so the RTL changed again
and the run was stopped there. Its figures remain as a reference for run P25.

Run P25: RTL of ecc1eb2 (stopped after the route)
-------------------------------------------------

Flow of commit ecc1eb2, which is the flow of commit 38a5039 (the final stage takes
the trim ECO's database, and the capacitance ECO's list starts empty).
Synthesis gave 119,691 cells. The route is ``runs/route_p25.png`` (before fill).

.. list-table::
   :header-rows: 1

   * - Stage
     - P24 (96b4a62)
     - P25 (ecc1eb2)
   * - placement, setup before repair (ps)
     - -230.6
     - -304.2
   * - repair after placement (ps)
     - +58.3
     - -3.2
   * - clock trees with repair, setup / hold (ps)
     - -1.27 / -0.07
     - +0.02 / -0.03
   * - hold buffers in the tree stage
     - 1,758
     - 1,601
   * - global route before repair, setup / hold (ps)
     - -299.6 / -48.2
     - -97.1 / -31.0
   * - global route after repair, setup / hold (ps)
     - +10.05 / -1.93
     - +12.50 / -4.92
   * - overflow
     - 0
     - 0
   * - stage times: synthesis, placement, repair, trees, global route (s)
     - 164, 174, 194, 351, 1,535
     - 144, 141, 215, 326, 1,081
   * - detailed route
     - 1 violation after 60 iterations (1,953 s)
     - 0 violations after 5 iterations (1,776 s)
   * - flow's extraction of the route, setup / hold (ps)
     - -60.43 / -4.83, 277 slew or capacitance lines
     - -79.87 / -10.52, TNS -1.65 ns, 64 endpoints under 0

The slack figures are the flow's reports at each stage (placement estimates, then
global routes, then the extraction of the routed database), not sign-off's.

The 64 setup misses of run P25's route fall in three groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
   * - ``u_order_engine.u_slot_map_gate`` and its clones, ``ENA``
     - 20
     - -79.87
   * - ``u_cpl_buffer.g_bank[*].captured[*]``
     - 26
     - -51.17
   * - ``u_order_engine.ring_data[*][*]``
     - 14
     - -15.92
   * - ``u_posted_buffer.u_bank1_lo.u_macro/wd_in[*]``
     - 4
     - -22.59

The first group is new. The slot map's gate enable was the OR of four event
registers, and the worst path starts at ``expire_valid``, which also drives the
tag table's 256 tag compares and was placed there::

    u_order_engine.expire_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   87.5  435.5
    wire5795/Y .. wire4599/Y (eight buffers)                                887.7
    _149566_/Y (AND5x1_ASAP7_75t_SL)                                 76.9  964.6
    _149567_/Y (INVx4_ASAP7_75t_SL), four buffers to 258 clones            1283.3
    slack (VIOLATED)                                                       -79.9

So 450 ps go in wire from the register to the gate, and 290 ps in the buffer
tree to the clones. The posted buffer's path runs from ``hold_address[0]`` through
the read refusal compare to the select of the 256-bit write data mux. Both are
mended in the RTL of commit 6f2e789 with the same function: the enable has a
register of its own, loaded from the inputs of the four event registers, and the
write data select is the hold register's bank alone, since a bank that is read is
not written. Run P25 was stopped there. The completion buffer's capture paths were
also in the misses of runs P15 to P19, and the timing ECO mended them there.

Run P26: RTL of 6f2e789
-----------------------

Flow of commit 6f2e789, in a fresh clone with an empty build folder. Synthesis
gave 118,264 cells, and the route is ``runs/route_p26.png`` (before fill). Every stage up to the route's extraction has run; the timing
ECO's first round was running when this record was written.

.. list-table::
   :header-rows: 1

   * - Stage
     - P26 (6f2e789)
     - Time (s)
   * - placement, setup before repair (ps)
     - -252.9
     - 130 (synthesis 135, floorplan 17, power grid 92)
   * - repair after placement (ps)
     - +35.8
     - 190
   * - clock trees with repair, setup / hold (ps); hold buffers
     - +6.95 / 0.00; 1,919
     - 355
   * - global route before repair, setup / hold (ps)
     - -163.7 / -13.2
     -
   * - global route after repair, setup / hold (ps); overflow
     - +10.16 / -1.54; 0
     - 1,659
   * - detailed route
     - 0 violations after 6 iterations
     - 2,181 (12 threads), fill 127
   * - flow's extraction of the route, setup / hold (ps)
     - -75.06 / -3.20, TNS -3.10 ns, 167 endpoints under 0
     - 243

The slot map gate and the posted buffer's write data are gone from the misses.
The 167 endpoints now lie in the order engine's fabric: 58 ``ring_data``, 44 of
the slot map's read mux (``view_group``), 14 ``slot_tag``, 13 ``head_record``,
8 completion buffer gate enables, 7 ``ef_wr_data`` and a few others; the worst is
``fetch_valid`` (-75.06 ps, the walk's fetch decision), then ``ring_data[*][48]``
(-53.0 ps) and ``view_group[5][5]`` (-50.5 ps). This is the scale that the three
ECO rounds closed on run P19's route (-56.0 ps to +8.1 ps, runs/p20_eco_rounds.rst),
and the flow goes on to them unchanged. The first round's repair changed 1,734
cells and the pins of 3,426 nets, and its own estimate on the route's extraction
was setup +16.61 ps and hold +5.01 ps; that estimate is not a routed figure.

ECO rounds
----------

The first round's incremental route (of the 3,426 nets) stopped six times on a pin
without access point (``DRT-1231``: scan enable, scan input and data pins of flops
that the repair did not touch, each stop in a later pass of the router than the one
before, about 13 minutes an attempt), and the seventh attempt failed at once: the
freed net ``u_order_engine.group_word\[60\]`` had been read back from the state file
as a Tcl list, which drops the escapes, and was not found. Commit 22a5db5 reads that
file one name a line and routes the first round in full (every signal net again from
its global route, as on runs P14 to P16), with each round's route mode in its repair
stage's stamp; the first round's repair was run again in that mode.

.. list-table::
   :header-rows: 1

   * - Stage (flow of 22a5db5)
     - Repair
     - Route
     - Flow's extraction, setup / hold (ps)
   * - first round (``7_eco``), full route
     - 478 slew buffers, 226 setup and 1,058 hold endpoints, 1,064 hold buffers; 1,734 cells, 3,426 nets; 344 s
     - 130,820 nets, 0 violations in one attempt, 1,996 s
     - -164.88 / -4.51, TNS -3.93 ns; worst slew 831.5 ps
   * - second round (``7_eco2``), incremental
     - 52 slew buffers, 152 setup and 101 hold endpoints, 100 hold buffers; 213 cells, 422 nets; 305 s
     - 0 violations, one ``DRT-1231`` restart, 1,253 s
     - -25.67 / +4.36, TNS -0.05 ns; worst slew 772.6 ps
   * - third round (``7_eco3``), sizing only
     - 193 slew drivers (93 sized up, 100 flops or gates of the largest size), 13 setup and 6 hold endpoints, 6 hold buffers; 114 cells, 267 nets; 229 s
     - 0 violations in one attempt, 1,001 s
     - +14.17 / +5.01, TNS 0; 29 pins over 320 ps (worst 406.9 ps)
   * - trim ECO (``7_trim``)
     - 42 drivers swapped to SLVT for slew, no setup miss to mend
     - no wire changed
     - +14.17 / +5.01; 2 pins over 320 ps: ``u_cpl_buffer.g_bank[2].incoming_data[48]$_DFF_P_/D`` 341.0 ps, ``gate_se_buffer_35/A`` 322.7 ps

The first round's full route made the setup worse, as the incremental route of run
P19's first round did (-157.1 ps): its worst net, ``net10099`` (a BUFx3 driving
``incoming_data[168]`` of completion banks 1 and 3, pins 63 um apart), was routed with
302 um of wire on M2 to M7, and ``net10263`` (71 um apart) with 212 um, three to
five times their pins' span, in the completion bank area where run P19's first round
drew the same detours. The guides of the nets that the repair makes come from the
incremental global route, which routes around the congestion of that area; the
second and third rounds then brought the layout back to +14.17 ps, as on run P19's
rounds. That the flow's first round depends on two more rounds to undo its own
detours is listed, not mended.

Final layout, partial sign-off and the outline
----------------------------------------------

The final stage took the trim ECO's database (``FINAL_SOURCE=7_trim``), and
``make views`` built the views from it. Sign-off with ``--only
parasitics,slack,electrical`` on that layout (checkout at 22a5db5, 1,239 s at 13 cores):

::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 2 pins over; worst u_cpl_buffer.g_bank[2].incoming_data[48]$_DFF_P_/D 0.341 ns (at most 0.32), gate_se_buffer_35/A 0.3227 ns (at most 0.32)
          fail slew/shift/SS: the same two pins
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=1 setup_slack_ns=0.014173 hold_slack_ns=0.005007

Sign-off read the same setup (+14.17 ps), hold (+5.01 ps) and the same two slew
pins as the flow's extraction of ``7_trim``. Worst paths: runs/p26_paths.txt. The
two pins are at the far ends of long nets: ``line_data[48]``, an OA21x2 (the
largest OA21) whose two loads stand 31 um apart, with 33.8 fF of wire (about five
times that span); and the scan enable net ``net6523``, a BUFx24 with 51 loads and
40.7 fF of wire, whose farthest load, the scan enable buffer of the bank 1 gate
clones, sees 322.7 ps.

The layout cannot be signed off for another reason: its outline. The floorplan
stage sized the core from the synthesized area at 54% utilization, and the RTL of
6f2e789 has more cells than the frozen RTL (16,844.6 um2 of cells with scan flops),
so the core came out 317.520 x 211.680 um and the die 321.84 x 216 um (69,517 um2),
over the specification's outline of 68,822 um2 (sign-off goals, and the own
utilization check). The rebuilt LEF showed it (SIZE 321.84 BY 216). Runs P24 and
P25 were sized the same way and were also over it (cores of 317.142 x 211.410 and
317.952 x 211.950 um). Commit cfb90df keeps the outline as fixed at the RTL
freeze (core 315.900 x 210.600 um, cells and macros 54.6% of it), and run P27
lays out the same RTL again with it; run P26 goes no further.

Run P27: the same RTL in the frozen outline
-------------------------------------------

Fresh clone of cfb90df into an empty build folder (``/var/cache`` link, 12 route
threads), ``make final views``. Synthesis 142 s (the same netlist as run P26),
floorplan 19 s with the core of 315.900 x 210.600 um, power grid 132 s. Placement
read -319.0 ps before repair (run P26: -252.9), repair -2.33 ps (run P26: +35.8),
the clock trees with their repair +2.95 / -0.05 ps with 1,710 hold buffers (run
P26: +6.95 / 0.00, 1,919). Global route with repair on its own parasitics: -45.85 /
-6.45 ps before repair, +15.73 / -5.04 ps after, 0 overflow (1,242 s; run P26:
+10.16 / -1.54 ps). Detailed route: 0 violations after 5 iterations (2,217 s at 12
threads), fill 128 s (picture: runs/route_p27.png). The flow's extraction of the
route: setup -40.67 ps at ``u_order_engine.ring_data[0][172]``, TNS -0.84 ns, hold
-8.31 ps, 143 slew lines over 320 ps in its report (run P26: -75.06 ps, TNS -3.10 ns,
-3.20 ps). The first ECO round's repair changed 1,485 cells and the pins of 2,898
nets (estimate +15.35 / +5.01 ps); its full route of 130,583 nets ended with 0
violations in one attempt (2,317 s), and its extraction read -152.52 / -11.69 ps,
TNS -2.05 ns, worst slew 705.5 ps at ``u_cpl_buffer.g_bank[3].incoming_data[128]``:
the same fall as run P26's first round (-164.88 ps), in the same completion bank
nets. The second round was running when this record was written; the third round,
the trim ECO, the final stage, the views and sign-off follow.
