Run P27: the third ECO round's violation under completion bank 2
=================================================================

Run P27 lays out the RTL of commit 6f2e789 in the frozen outline, from an empty build
folder at commit cfb90df (runs.rst). Its first two ECO rounds routed clean; the third
(sizing alone, 94 cells added or resized, 213 nets with changed pins, estimated
+16.31 / +5.00 ps on the second round's extraction) did not.

The violation
-------------

The third round's incremental route (``scripts/eco_route.sh``) ended each of its three
rounds of violation repair with one violation, always the same kind at the same height
(router reports, stage 7_eco3)::

    violation type: Metal Spacing
        srcs: inst:u_cpl_buffer.u_bank2_lo.u_macro net:net9458
        bbox = (159.4800, 128.7230) - (159.4980, 128.7360) on Layer M3   (round 1)
        bbox = (159.2640, 128.7230) - (159.2820, 128.7360) on Layer M3   (round 2)
        bbox = (155.3040, 128.7230) - (155.3220, 128.7360) on Layer M3   (round 3)

so the stage failed after 3,061 s and kept ``7_eco3_violations.odb``.

Read from that database (one-off OpenROAD Python scripts, not kept):

- net9458 is driven by ``wire9459``, which the round sized from BUFx2 to BUFx3 (slew
  267.3 to 222.8 ps), so its net was routed again. It runs from that buffer at
  (110.5, 157.4) um to two flops of completion banks 1 and 3 at y = 160 um, on either
  side of the bank 2 macros (x 153.954 to 170.674 um, y from 128.736 um up).
- Its guide passes under the macro in the global route cell row y = 128.25 to
  128.82 um, which straddles the macro's lower edge. The last M2 track under the macro
  is at y = 128.709 um (pitch 36 nm). The router took a via from that track to M3; the
  via's M3 landing reaches y = 128.723 um, 13 nm from the macro's M3 obstruction, where
  the rule is 18 nm.
- The macro's master has obstructions on M1 to M4 over its whole outline and its pins
  on M4, so no legal M3 shape lies within 18 nm of that edge.

Tried: keep-out strip (dropped)
-------------------------------

A blockage on M3 along the whole lower edge of the macro, 17 nm wide (one DBU less than
the spacing, so that no legal shape touches it), made after the database was read and
removed before it was saved. One attempt from ``7_eco3_violations.odb`` with net9458
freed and the strip in place: 79 violations after the first iteration, then 2 to the
30th, the same spacing violation at x = 156.708 um and a short with the strip itself.
The router took the violation as a cost and kept the via there, so the strip was not
committed.

Freed neighbours (committed)
----------------------------

``scripts/nets_in_window.py`` on ``7_eco3_violations.odb``, layer M2, window x 154.5 to
161.0 um, y 128.25 to 128.736 um (that row under the macro), gives 23 nets with M2 wires
there, net9458 among them. The Makefile's ``ECO_FREE_NETS_3`` lists them, and the third
round's repair stage frees them before saving (``ECO_FREE_NETS`` in ``flow/eco.tcl``), so
the route moves them together with the round's own nets. All 23 have the SIGNAL type in
the database, and none is a clock tree net (those are named after their clock).

A trial attempt, run by hand in the same build folder from ``7_eco3_repair.odb`` with
those 23 nets freed (the database that the repair stage now saves): violations 3,366,
110, 43, 6, 6 and 0 over six iterations, one attempt in 14 minutes. The stage was then
run by ``make final views`` at commit 734291a (cfb90df with this list; flow/eco.tcl as of
cfb90df), whose first two rounds kept their stamps.

The list names nets of that layout only; another layout clears it. The third round's
extra environment (``ECO_SIZE_ONLY=1`` and the list) now stands in its repair stage's
command line, so that it is part of the stage's stamp.
