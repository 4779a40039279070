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
