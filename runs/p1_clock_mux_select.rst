Run P1: test_mode timed into every clock pin
=============================================

The first placement of the full design ran on the working tree of 16:35, when the
unit bodies were written but not all committed (after commit 0b9d195), through our
floorplan, power grid and a placement stage with timing-driven global placement.

What the tools said
-------------------

Timing-driven global placement spent 30 minutes in its first virtual repair, and
repair_timing then started from::

    0* | ... | -3336.439 | -444933.4 | -4385167.0 | 10309 | u_egress_fifo.g_part\[0\].u_rf.u

A plain STA of the synthesized netlist showed the cause on the worst path::

    Startpoint: test_mode (input port)
    Endpoint: u_egress_fifo.g_part[0].u_rf.u_macro/wclk (internal path endpoint)
      6884 13134.17 13166.02 ^ u_lclk_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
    -3166.02   slack (VIOLATED)

Diagnosis
---------

The flow's SDC leaves ``test_mode`` free and bounds it with
``set_max_delay 10000``. Through the select arcs of the root clock muxes that
bound reached every macro clock pin across the unbuffered clock net (6,884 loads
before the tree), and the repair then worked on clock pins.

Fix
---

- The select arcs of the three root muxes are disabled in the flow's SDC
  (commit b134278); the sign-off modes hold ``test_mode`` by case analysis anyway.
  At synthesis no path was then worse than -100 ps.
- Timing-driven global placement took too long at this size, so placement is now
  routability-driven only, and setup repair moved to a stage of its own
  (``4_repair``), outside the landing checks.
- ``detailed_placement`` failed on a buffer that repair had put over a macro (the
  default displacement of 100 rows cannot leave an 84 um macro); the limit is now
  600 x 400 um.

| | before | after |
|---|---|---|
| worst setup slack, synthesized netlist (ps) | -3,166 | > -100 |
