Run P17: scan enable buffers for the gate clones, the grid at the register-file seams, and the ECO's route read
=============================================================================================================

Release 1.1 (run P16) left electrical open: slew over 320 ps on 44 pins at SS
and 63 at FF, 60 of them scan enable (SE) pins of clock gate clones, and one
capacitance pin. Every new cell needs a new route, and the timing ECO routed the
whole block again because its incremental route had stuck at 2,514 violations
(run P13) and 3,402 (trim ECO version 1, run P16), while every full route drew new
detours. This record covers the work on that class after release 1.1: the clones'
scan enable in the clock tree stage, a fault of the power grid at the seams of the
stacked register files, and what the router does with a routed database that it
reads back. Nothing here has been judged by sign-off.

Run P17 was built on a new machine from an empty build folder, with the flow of
commit 97d4058 but for the clock tree stage of commit 6bdc96f (the power grid
stage had already run with the grid of release 1.1), ``make route`` at 14 router
threads, then the flow's extraction (``7_route_rc``).

Scan enable of the gate clones
------------------------------

``flow/cts.tcl`` splits each large clock gate into clones, one for each group of
up to 24 registers, and every clone's SE pin hung on the scan enable net together
with the flops' SE pins. The stage now parts the clones of each SE net by macro
channel and by bisection into groups of at most 8 clones within 60 um of half
perimeter, and gives each group a BUFx4 at its centre, driven from the scan enable
net; ``repair_design`` then buffers the net above those buffers. On run P17 the
stage made 788 clones and 136 such buffers.

.. list-table::
   :header-rows: 1

   * - Flow's extraction of the routed database (``7_route_rc``)
     - Run P15 (release 1.0 and 1.1 before their ECOs)
     - Run P17
   * - setup, worst / total (SS)
     - -44.19 ps / -0.56 ns
     - -47.66 ps / -0.42 ns
   * - hold, worst
     - -2.98 ps
     - -7.09 ps
   * - slew misses / capacitance misses
     - 158 / 1
     - 118 / 0
   * - slew misses on a clone's SE pin
     - most of the 158 (the slot map gate's clones)
     - 0
   * - detailed route
     - 0 violations, 32 minutes
     - 0 violations, 71 minutes at 14 threads

The clock trees of run P17, read by ``scripts/report_clock_tree.tcl`` with the
flow's extraction of the routed database (func, SS): lclk 400.2 ps of insertion
and 72.7 ps of skew, fclk 179.7 / 13.7 ps, pclk 136.7 / 2.0 ps; in shift mode
lclk 383.6 / 72.7 ps. Release 1.1's figures (lclk 395.8 / 71.1, fclk 182.1 /
15.2, pclk 136.6 / 1.9) are sign-off's parasitics on the ECO's final layout, so
the two are not the same measure: the comparison with the same parasitics waits
for a sign-off run of a layout with these buffers.

The power grid at the register-file seams
-----------------------------------------

The power grid stage gave seven PDN-0195 warnings (via stacks removed) and six
PDN-0110 warnings (no via inserted) beside the register files, on every run since
P13. Read on run P17's grid database (``3_pdn.odb``) with
``scripts/check_macro_vias.tcl``, which counts the M4 to M5 vias on every M4
supply bar of every macro:

::

    check_macro_vias: 22 macros, 3304 M4 supply bars, 14 without a via to M5
    check_macro_vias: FAIL

The 14 bars are the two bars next to each seam of the stacked register files:
the top VSS and VDD bars of the header queue's posted macros (y 35.18 and 35.57
um) and the bottom VSS and VDD bars of the non-posted macros above them (35.76
and 36.14 um), and the bars beside the three seams of the egress column (y 128.3
to 184.8 um). Each macro had its own grid with a 0.5 um halo, and each grid kept
its straps clear of its neighbour's halo, so the register-file M5 straps of both
macros stopped 0.5 um short of the seam (the posted macros' VSS straps end at y
35.188 um, 4 nm into the top bar: PDN-0110). The removed via stacks were core
M2 to M5 stacks on the rail row at y 69.935 um above the non-posted macros (x
2.65, 8.05, 24.25 and 29.65 um) and M5 to M6 stacks at y 156.03 um between
egress register files, whose enclosures reached into a halo. No macro supply pin
was cut off, since every pin kept the vias of its other bars, but the plan
derives the grid for a via on every bar.

``flow/pdn.tcl`` now gives the register files no halo above and below (commit
6bdc96f). On the floorplan of run P17 the check then reads 3,304 bars and none
without a via (PASS), the seven PDN-0195 and six PDN-0110 warnings are gone, and
seven new PDN-0110 notices say that the core's M5 straps above the header queue
end 36 nm inside an M6 strap at y 69.43 um, too little for a via; there was no
via there with the halo either. Grids of their own for the stacked macros, with
the halo only on their outer edges, were tried first and left the bottom bar of
each non-posted macro without via (its vias at the seam stood in the other grid
and were removed, PDN-0195), so the single grid was kept. The check is in
``make own-checks``. The new grid has not yet been routed or judged by sign-off
(run P18 below).

The routed database read back by the router
--------------------------------------------

``flow/eco_probe.tcl`` reads run P17's routed database, takes out the fillers as
the ECO does, changes nothing else, and runs the detailed router for one
iteration over the unchanged wires (every signal net has its wires). The router
ran its pin access again for every instance (545 unique instance patterns), its
track assignment and its first iteration, which reported 0 violations from 10%
to 90% of the block (about 12 minutes, 24 GB), and then stopped::

    [ERROR DRT-1231] Pin u_order_engine.ring_data\[2\]\[219\]$_DFFE_PP_/SE does not have access point

So the router's reading of the wires is clean, and its stops on ``DRT-1231`` at
scan pins of untouched flops, which run P13's and the trim ECO's incremental
routes met two and three times, come from the router's own pin access run again
on an unchanged placement, not from the ECO's new cells. The ECO's retry (the
named pin's net loses its wires and the route starts again) is the answer the
stage already has; it costs a pin access and a first iteration each time.

The ECO's route of only the changed nets
----------------------------------------

The timing ECO (``flow/eco.tcl``, ``ECO_ROUTE=incremental``, router capped at 8
iterations and one round, so that the violation report could be read) on run
P17's routed database and the flow's extraction of it (-47.66 ps setup, -7.09 ps
hold, -0.42 ns in all): ``repair_design`` with 20% margins found 532 slew and 18
capacitance misses and inserted 540 buffers in 491 nets and resized 76 cells;
setup repair and hold repair (875 endpoints) then gave +15.05 ps of setup and
+5.00 ps of hold on the stage's own timing, with no hold buffer removed for
costing setup. 1,584 cells were added or resized, and the 3,081 nets on their
pins lost their wires; every other wire stayed.

First attempt. Pin access and track assignment as in the probe (track
assignment again worked on the guides of every net, about 1.1 million wires, as
in a full route), then the first iteration, which reads 0 violations at 10% and
20% of the block and then climbs: 4,671 at 30%, 8,348 at 50%, 11,643 at 80% and
90%. At its end the router stopped on ``DRT-1231`` at the same pin as in the
probe (``u_order_engine.ring_data[2][219]/SE``, net ``net6024``), so this stop
is the router's own, with or without the ECO's cells.

Second attempt, after the stage freed ``net6024`` and called the router again in
the same session::

    Completing 10% with 11643 violations.
    Completing 30% with 16313 violations.
    Completing 50% with 19998 violations.
    Completing 80% with 23297 violations.
    Completing 100% with 25264 violations.
    [1st optimization iteration]
    Completing 10% with 27438 violations.

It began with the first attempt's 11,643 violations still counted and added the
same steps again (+4,670 at 30%, +3,685 at 50%, +3,297 at 80%), so a route run
again in the same session after a stop keeps the stopped attempt's violation
markers, which no later iteration clears. Run P13's incremental route and the
trim ECO's each had such stops (two and three) before the attempt that stayed at
2,514 and 3,402 violations to its last iteration, which this explains at least in
part; their reports are not kept, so how much of those counts were stale
markers is not known. The attempt was stopped in its second iteration.

The stage now takes ``ECO_FREE_NETS``, nets that lose their wires before the first
attempt, and writes the violation report after every iteration (commit 07f4f7a).

Third attempt: the same ECO in a new session (the same repair, to the cell: 1,584
cells changed, 3,081 nets), with ``ECO_FREE_NETS=net6024`` and the router capped
at 4 iterations. No ``DRT-1231`` stop. The router's own lines::

    [0th optimization iteration]  Number of violations = 15802.
    [1st optimization iteration]  Number of violations = 536.

The first iteration's 15,802 were 8,601 shorts (M2 1,672, M3 1,793, M4 1,271, M5
1,010, M6 876), 3,650 end-of-line keep-outs, 1,029 metal spacing, 1,161 cut
spacing, 758 end-of-line and 2,179 rechecks, as the new nets were first drawn
across the untouched ones. ``scripts/drc_summary.py`` on the report after the
second iteration (``eco_drc.rpt-1.rpt``), with the list of changed nets:

::

    536 violations
    by sources:
         328  changed + untouched
         128  changed
          72  changed + supply
           5  changed + instance
           3  untouched
    most: 143 shorts on M2, 62 cut spacing on V5, 47 shorts on M3, 42 end-of-line keep-outs on M2
    10 um squares: 44 at (190, 200) um, all cut spacing on V5 of one changed net (net9213)

So after one search-and-repair pass every violation but three involves a net
that the ECO rerouted, and the router works them down as it does in a full
route, where they meet untouched wires and supply shapes.

In the third iteration, at about 40% of the block with 459 violations counted,
the router stopped again on ``DRT-1231``, at another untouched flop's scan enable
pin (``u_cpl_buffer.g_bank[2].incoming_data[86]/SE``, net ``net6253``), so these
stops come during search and repair too, not only at the first iteration. The
stage's retry in the same session began again with the stopped attempt's 459
violations counted (5,130 at 30% of its first iteration); it was stopped there, at
the end of the session's time, and the stage saved no database.

What this settles, and what it does not
---------------------------------------

- The incremental route does converge where no stale markers are counted: from
  15,802 after its first iteration to 536 after its second, almost all on the
  changed nets.
- A retry after ``DRT-1231`` in the same session is not a clean route: it keeps
  the stopped attempt's markers. The retry has to start a new session from a
  saved database (with the named net freed), which the stage did not do then
  (it does since run P19, below).
- Why the router's pin access finds no access point, on a routed database, for
  scan enable pins that it routed before has not been read; it does so on the
  unchanged database too.
- No ECO version of run P17 reached 0 violations, an extraction or sign-off
  (run P19's did reach 0 violations and an extraction, below),
  so the ECO's repair of the electrical misses on its own extraction is not yet
  judged, and release 1.1 stays the best signed-off figure.

Run P18: the new grid through global route
------------------------------------------

Run P18 is run P17's flow with the power grid of commit 6bdc96f, built from an
empty build folder in a second checkout while run P17's trials ran. Its
placement and trees came out as run P17's (the clock tree stage's skew balance
passes read the same medians and spreads), 788 clones and 136 scan enable
buffers, and global route had no overflow (28.07% of the resources used, 27.77%
on run P17). The repair on global routes ended at -14.33 ps of setup and
-5.23 ps of hold, where run P17 ended at +13.80 and +0.13 ps. An earlier reading
of this record named the path from the ``eg_ready`` input to an egress FIFO clock
gate clone as the worst; that is the worst path of group fclk (+20.27 ps), not a
miss. Run P19 (below) repeated run P18's global route exactly (-14.33 / -5.23 ps)
and its stage report was read: setup TNS equals WNS, so one endpoint fails, the
order engine's egress write data ``u_order_engine.ef_wr_data[73]`` (lclk), the
endpoint that was also release 1.1's worst at sign-off. Its path ends in an
AOI21x1 driving 19.8 fF (211.6 ps of slew, 86.5 ps) and an OA21x2 driving
20.3 fF (118.4 ps of slew) into the register, so the miss is two weak gates on
long wires of one path, which the timing ECO on extracted wires mends, and not a
shortage of routing beside the egress column: the global route used 28.07% of
its resources with no overflow on any layer.

Run P19: the new grid routed, and the ECO's route in a session per attempt
--------------------------------------------------------------------------

Run P19 is the flow of commit a4aa8bf built with ``make route`` and ``make eco``
from an empty build folder on a new machine (synthesis to the route unchanged
since 6bdc96f: the power grid without the register-file halo, the clones' scan
enable buffers). Its global route repeated run P18's to the figure (no overflow,
28.07% of the resources, -14.33 / -5.23 ps after the repair). Detailed route:
0 violations in 74 minutes at 12 threads. The flow's extraction of the route
(``flow/extract.tcl``, func, slow corner) read -56.03 ps of setup, -0.366 ns of
TNS, -8.96 ps of hold, 118 slew and no capacitance miss (run P17 on the old
grid: -47.66, -0.42, -7.09, 118, 0).

The ECO's detailed route now runs in sessions of its own: ``flow/eco.tcl``
repairs and saves ``7_eco_repair.odb``, and ``scripts/eco_route.sh`` runs
``flow/eco_route.tcl`` once per attempt in a new OpenROAD session from a saved
database, so that no attempt starts with a stopped attempt's violation markers.
A pin without access point frees its net for the next attempt; a round that
ends with violations frees the nets they name and saves the next round's
database.

Repair (``ECO_ROUTE=incremental``): 565 slew and 10 capacitance misses found,
521 buffers in 510 nets and 97 cells resized; 88 setup endpoints, 39 cells
resized and 10 pin swaps; 806 hold buffers, none removed for costing setup;
1,455 cells added or resized, 2,856 nets with changed pins; +12.86 ps setup and
+5.00 ps hold on the extracted wires with estimates for the new nets. The route,
in the router's own lines:

::

    attempt 1: [0th] 15633, [1st] 497, then in the 2nd at 70%:
    [ERROR DRT-1231] Pin u_egress_fifo.g_entry\[2\].data\[160\]$_DFF_P_/D does not have access point
    attempt 2 (net _002200_ freed first): 15633, 494, 258, 20, 11, 11, 3, 2, 2, 0

Attempt 2 ended with 0 violations after 11 iterations (pin access 7 minutes,
route 28 minutes), and the stage took 69 minutes with both attempts; no antenna
violation. So the incremental route converges once each attempt starts clean,
and a ``DRT-1231`` stop costs one attempt (about 35 minutes here). This time the
stop came at a data pin of an untouched flop, not a scan enable pin.

The result is worse in timing. The flow's extraction of ``7_eco`` read
-157.06 ps of setup, -2.82 ns of TNS, -11.25 ps of hold, 50 slew and no
capacitance miss. The worst paths end in nets that the repair made:
``wire9480`` (BUFx2) drives 66.2 fF with 437 ps of slew into
``u_cpl_buffer.g_bank[3].incoming_data[1]`` (-157.1 ps), and an OR3x1 drives
35.1 fF into ``wire9539`` on the way to ``u_order_engine.nonposted_below[10]``
(-116.5 ps). The ECO's nets compared on the two extractions (route and ECO,
SPEF total capacitance): the 1,529 changed nets that existed before carry
5,583 fF against 12,403 fF, since the buffers split them, and only 11 grew by
more than 5 fF; untouched nets are unchanged within 4 fF. The misses are in the
1,327 new nets: ten of them carry 35 to 65 fF, all buffer outputs in the
completion bank area (x 100 to 225 um, y 125 to 190 um), nine with pins 44 to
75 um apart (the tenth, ``net9467``, is the feed of seven clone scan enable
buffers, 176 um, which now reach 530 ps of slew at their inputs). 65 fF on
``net9479``, whose pins lie within 72 x 2 um, is about 370 um of wire at the
platform's 0.17 fF/um. Their global-route guides in ``7_eco_repair.odb``
already make the detour: ``net9479`` spans 84 x 86 um in 147 guide boxes on
M1 to M7, ``net9480`` (two pins at one y) 81 x 41 um, ``net9469`` (two pins at
one y) 69 x 69 um. So the detours come from the incremental global route, which
finds the bank area's resources taken and sends the new nets round, not from
the detailed router; and the repair had sized those buffers for no wire at all
(below).

Why the buffers were sized for so little: at each of its three repairs the ECO's
session warned ``[WARNING EST-0027] no estimated parasitics. Using wire load
models.``, and the platform's Liberty has no wire load, so by the warning's own
words the resizer gave the nets that it made no wire parasitics at all (the
layers' values set by ``set_estimate_rc`` are not used once the extracted SPEF is
read). The full-route ECO of releases 1.0 and 1.1 ran the same repair, so this
reading applies to its electrical misses too.

A second repair round on the global routes' parasitics (``ECO_GRT_ROUNDS=2`` in
``flow/eco.tcl``) was tried on run P19's route, to the end of its first step:
``estimate_parasitics -global_routing`` after the first round's incremental
global route, written as SPEF and read back as the global route stage does. It
found the detours: the worst slew pins were the same as on the ECO's extraction
(``incoming_data[1]``: 670.3 ps against 761.0 extracted; the clone scan enable
buffers' inputs 464 ps against 530). But setup read +117.48 ps (extraction of
the route: -56.03), so the untouched nets' global-route estimates are far lighter
than their extracted wires, and ``repair_design`` stopped at once with
``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire6454/Y'
and net 'net6453' ...: found route to 1 pins, expected 6``, on an untouched net,
whose global route the session does not hold connected. Placement estimates under the extracted
parasitics were tried too, in a probe session (``estimate_parasitics -placement``
before ``read_spef``, so that the nets the resizer makes would get Steiner
estimates): ``repair_design`` stopped at once with ``[ERROR EST-0104]
inconsistent parasitics state``, so this OpenROAD does not mix the two. The option stays in
the stage, off by default, and is not usable as it stands; the next version
repairs only the nets that the first round made or changed (their drivers'
size, or buffers on their global routes), with the extracted parasitics kept
for the rest.

What follows for the ECO: the incremental route is now a route that ends
clean, but one repair round that sees no wire on its new nets is not enough, least
of all where the global route detours. The next version repairs a second time on the
new nets' global routes before the detailed route (as the global route stage's
rounds do), or keeps new buffers' nets out of the bank area. The full route
stays the default (commit f4bfd20); run P19's ECO database was not taken
through the trim ECO, final, views or sign-off.
