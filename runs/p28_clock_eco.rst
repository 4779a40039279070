Run P28: the clock ECO on run P27's layout
==========================================

Run P28 is run P27's layout (release 1.2) carried on from its capacitance ECO
database (``7_cap``) by two new stages: the clock ECO (``flow/eco_clock.tcl``,
``7_clk``) and a sizing and hold ECO round on its result (``7_clk2``), then the final
stage and the views. It was made in a copy of run P27's build folder with the flow of commit f53eb91
(``make -o cap clock``, then ``make -o clock views``; the views committed at bd7ec3f),
since a full rebuild at these commits would run every stage again from synthesis: the
order engine's source has changed by one comment since run P27's synthesis.
Slack marked "flow's extraction" comes from ``flow/extract.tcl`` at the slow corner
(setup) and the fast corner (hold); on run P27 that extraction equalled sign-off's
SS parasitics but for the date line.

Why bank 3's registers came last
--------------------------------

Read on run P27's final layout with sign-off's SS parasitics (func SDC, one-off
script that walks the lclk tree from the port and reads the arrival at each clock
buffer's input and output; not kept). Every lclk register passes the same levels:
three trunk buffers, the root mux, three upper BUFx24 levels, a branch BUFx24, a
bottom BUFx16f and a leaf driver (a leaf buffer or a clock gate clone). The 1,431
leaf drivers' outputs spread from 331.5 to 419.7 ps (median 357.2 ps).

Wire delay, ps, into each level on the path to the latest leaf driver (bank 3's
capture gate clone 23) and to the earliest (a leaf buffer of the order engine):

.. list-table::
   :header-rows: 1

   * - Into
     - Latest
     - Earliest
   * - level 1 (``clktree_lclk_1_17`` against ``1_12``)
     - 38.4
     - 23.1
   * - level 0 (``0_21`` against ``0_14``)
     - 11.0
     - 6.8
   * - branch (``clkbranch_lclk_40`` against ``11``)
     - 15.0
     - 3.6
   * - bottom (``clkbottom_lclk_158`` against ``44``)
     - 20.2
     - 3.0
   * - leaf driver
     - 4.6 (ICGx5, 38.1 ps of cell delay)
     - 1.3 (BUFx4f, 18.6 ps)

The flops after 391 ps all hang below four branch buffers, each standing one micron
outside the mouth of a macro channel, where ``flow/cts.tcl`` puts a channel's
branch: ``clkbranch_lclk_40`` (the channel between completion bank 3's two macros, 43 leaf
drivers from 383.4 to 419.7 ps), ``45`` (completion bank 1's, up to 399.0 ps), ``46``
(posted bank 1's, south row, up to 394.9 ps) and ``39`` (completion bank 2's, up to
391.6 ps); the next branch's latest leaf driver read 380.0 ps. Each of their nets runs
80 to 85 um on M5 into its channel (three of them measured) to bottom buffers up to
70 um deep, 82 to 97 um of half perimeter, and reads 20 to 32 ps of wire delay into
its deepest bottom buffer, where the median branch reads 3.5 ps. Four other channel
branches read 17 to 26 ps there, but their upper levels are shorter, and their
latest leaf drivers came at 375.5 to 379.6 ps. Bank 3's branch also hangs on
``clktree_lclk_0_21``, which the median split placed among the east edge's
branches 56 um away, and that upper buffer on ``clktree_lclk_1_17``, 100 um east of
the root buffer. The clock tree stage balances only the leaf drivers, on placement
estimates, and bank 3's gate clones were already ICGx5, the largest size, so
nothing took these delays up. Release 1.1's database is no longer at hand, so its
tree was not read against this one.

The clock ECO
-------------

``flow/eco_clock.tcl`` reads a routed stage with its own extraction and times the
functional SDC. A branch buffer whose latest register arrives more than
``CLOCK_ECO_MARGIN`` (30 ps) after its domain's median register takes its
grandparent's net instead of its parent's, which saves one upper BUFx24 and that
buffer's wires; only connections change. On run P27's ``7_cap`` with ``7_cap.spef``
(lclk median 357.9 ps, latest 423.7 ps; fclk and pclk had no late branch):

- ``clkbranch_lclk_40`` (669 registers, latest 423.7 ps) from ``clktree_lclk_0_21``
  to ``clktree_lclk_1_17``
- ``clkbranch_lclk_45`` (431, 401.7 ps) from ``0_10`` to ``1_7``
- ``clkbranch_lclk_39`` (405, 397.1 ps) from ``0_16`` to ``1_12``
- ``clkbranch_lclk_46`` (395, 396.5 ps) from ``0_5`` to ``1_2``

Eight nets lost their wires; the incremental route ended with 0 violations in one
attempt (827 s at 12 threads). On its own extraction (``7_clk.spef``),
``scripts/report_clock_tree.tcl`` read:

::

    mode func  corner slow    lclk   20788   388.8 ps  56.5 ps     FAIL
    mode func  corner slow    fclk    1105   181.9 ps  27.7 ps     PASS
    mode func  corner slow    pclk      66   137.3 ps   2.6 ps     PASS
    mode shift corner slow    lclk   20788   375.9 ps  56.5 ps     PASS

lclk's skew is within 80 ps, and its insertion under release 1.1's 395.8 ps but over
the 350 ps limit. The moved registers are clocked 22 to 53 ps earlier on average
(below), so timing moved with them: setup -12.46 ps (the enables of bank 3's gate
clones, launched from order engine registers) and hold -19.41 ps at FF, the worst on
scan inputs launched from registers below a moved branch and on the egress register
file's write data inputs (the round below found 115 endpoints under its 5 ps hold
margin).

Sizing and hold round
---------------------

``7_clk2`` is a round of the timing ECO (``flow/eco.tcl`` with ``ECO_SIZE_ONLY=1``, as
the third round of run P27) on ``7_clk``'s extraction: 10 drivers sized for slew, 23
cells sized for setup, 109 hold buffers, 140 cells added or resized in all; the
session read setup +15.77 ps and hold +5.00 ps. Its incremental route stopped once on
a pin without access point (``u_cpl_buffer.g_bank[3].first_data[201]``, net
``_001199_`` freed for the second attempt), whose route ended with 0 violations
(1,866 s for both attempts at 12 threads). On its own extraction (``7_clk2.spef``) setup
reads +13.87 ps and hold +5.00 ps, with no slew or capacitance miss, and the clock tree
report the same 388.8 / 56.5 ps as after the clock ECO.

Sign-off
--------

``signoff run signoff/pcie_rxtl.toml --record -j 14`` at commit bd7ec3f, clean
working tree, about 4,430 s (the layout picture and a clock tree report ran beside
it). Verdict::

    SIGNOFF PASS pcie_rxtl: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures read from that run (report.json; the record is ``runs/signoff.csv``, the worst
paths ``runs/p28_paths.txt``): setup func +13.9 / +133.2 / +194.3 ps at SS / TT / FF,
shift +4,468.6 ps at SS; hold func +20.7 / +11.4 / +3.6 ps, shift +20.7 / +11.4 /
+5.0 ps; worst slew 299.9 ps at SS (``_157968_/B``), worst load 21.47 fF at SS
(``_137191_/Y``); clock slew 46.6 ps at TT; port registers within 19.2 ps of lclk's
mean arrival at SS; IR drop VDD 1.25% (8.74 mV), VSS 1.05% (7.33 mV); power 190.7
mW at TT; 131,237 placed cells of 18,774.0 um2; 0 DRC and 0 router violations; 24 of
24 gatesim items. With this record committed, ``signoff run
signoff/pcie_rxtl.toml --release -j 14`` at commit f843e97 (clean working tree, same
build folder, 4,092 s, beside the own checks) ended::

    SIGNOFF PASS pcie_rxtl: 30 passed; not applicable: frozen, antenna, levels, faults

record 19 of 19 (every figure within the record). This layout is release 1.3.

Own checks
----------

``make own-checks SIGNOFF_OUT=<a copy of that run's folder>`` on the same layout
(the copy, since the release run empties the folder):

- scan shift: 16 chains of 1,370 to 1,371 flops, 1,035 bits in 1,435 cycles, PASS
- four-state: PASS, broken copy caught
- utilization: outline as frozen, 57.5% of the core, PASS
- cell shares: SLVT 16.1% (21,103 of 131,237 cells), hold and delay buffers 1.65% of
  cell area (lclk 1.00%, macro inputs 0.59%), PASS
- LEF pins: 685 signal pins, PASS; timing models: SS, TT and FF PASS, 1,256 arcs each
  within 0.57, 0.84 and 0.69 ps
- port margins: PASS, least setup 19.4 ps (west outputs, SS), least hold 3.6 ps (west
  inputs, FF)
- macro vias: 3,304 M4 supply bars, all with a via to M5, PASS
- clock tree: FAIL on lclk's insertion delay alone::

      mode func  corner slow    lclk   20788   388.8 ps  56.5 ps     FAIL
      mode func  corner slow    fclk    1105   181.9 ps  27.7 ps     PASS
      mode func  corner slow    pclk      66   137.3 ps   2.6 ps     PASS
      mode shift corner slow    lclk   20788   375.9 ps  56.5 ps     PASS
      mode shift corner slow    fclk    1105   286.3 ps  27.7 ps     PASS
      mode shift corner slow    pclk      66   143.5 ps   2.6 ps     PASS

  so ``make own-checks`` exits with an error.

lclk arrival at the leaf drivers
--------------------------------

The same tree walk as above on run P28's final layout with sign-off's SS parasitics
(leaf driver outputs, ps, earliest / mean / latest):

.. list-table::
   :header-rows: 1

   * - Below
     - Run P27
     - Run P28
   * - ``clkbranch_lclk_40``
     - 383.4 / 404.6 / 419.7
     - 343.7 / 364.8 / 379.8
   * - ``clkbranch_lclk_45``
     - 377.3 / 388.3 / 399.0
     - 342.0 / 352.9 / 363.6
   * - ``clkbranch_lclk_46``
     - 385.2 / 391.7 / 394.9
     - 332.6 / 339.1 / 342.3
   * - ``clkbranch_lclk_39``
     - 367.1 / 380.8 / 391.6
     - 344.7 / 358.4 / 369.2
   * - the other branches
     - 331.5 / 356.9 / 380.0
     - 332.2 / 362.4 / 386.1

The four moved branches came 22 to 53 ps earlier on average; the others 5.5 ps later,
since each upper buffer of the second level now drives a fifth child over a longer
net. The latest leaf driver is now the header queue's non-posted gate clone below
``clkbranch_lclk_33`` (386.1 ps), in the west column, 24.7 ps after the leaf drivers' median
(361.4 ps), within the rule's 30 ps. The insertion
delay is bound by the earliest registers (about 332 ps) and the levels above them,
not by one late branch.
