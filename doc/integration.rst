Integration notes
=================

pcie_rxtl is hardened flat and handed to the chip as one macro. These notes say
what the chip must provide around it and what it can expect from it. Ports,
registers and behaviour are in *Interface of pcie_rxtl*, and the floorplan and
budgets behind these figures are derived in *Plan of pcie_rxtl*.

The block is handed over as release 1.4, the final layout of run P29, whose views
are in ``views/``. **Release 1.4 is not signed off**: the command signs its layout
off (``SIGNOFF PASS`` with ``--release`` at commit 4486b00), but the project's own
clock tree report reads lclk's insertion delay at 388.8 ps against the
specification's 350 ps, so the chip must allow for it (Clocks, below).
Release 1.4 is release 1.3's layout (run P28) made again from an empty build folder
with a power grid stage that takes out four doubled via arrays; every timing figure,
the LEF (pins, obstructions and outline) and the three timing models are equal to
release 1.3's. **The GDS of releases 1.2 and 1.3 breaks the kit's V7 spacing rule**
(V7.S.1-2-3, 45 nm) at two places of the supply grid, which sign-off's drc did not
report: at (3.9, 69.4) and (25.8, 69.4) um, where two VSS M7 straps end over the top
edge of the header queue's register files, two M6 to M7 and two M7 to M8 via arrays
stand 4 and 2 nm apart, so their V6 cuts overlap and their merged V7 cuts stand
44 nm apart. Both lie under the block's own M8 straps, inside the outline, and a top
cannot mend them: use release 1.4's GDS, which passes the project's cut spacing
check over the whole die (V4 to V9, 693,253 cuts).
The figures below are run P29's, equal to run P28's, unless a run is named. Every timing and IR figure is
an estimate, because the SRAM macros have abstract models with typical timing only.

Outline and pins
----------------

The outline is fixed at the RTL freeze (commit 3e0a772): a core of 315.900 x
210.600 um inside a die of 320.220 x 214.920 um (68,821.7 um2), 2.16 um all
round. Signal pins lie on three edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins
     - Span (um, die coordinates)
   * - west
     - ``rx_*``, ``rq_*``, ``fc_*``, ``lclk``, ``lrst_n``
     - M4
     - 305
     - y 71.360 to 177.136
   * - east
     - ``eg_*``, ``fclk``, ``frst_n``
     - M4
     - 262
     - y 100.608 to 212.736
   * - south
     - ``apb_*``, ``pclk``, ``prst_n``, ``sclk``, ``scan_*``, ``test_mode``,
       ``scan_en``
     - M5
     - 118
     - x 131.924 to 248.938

The north edge has no pin. Every pin is 24 nm wide and 84 nm deep, flush with
the die edge.

Clocks
------

Each clock port drives a trunk of strong buffers to a root mux at the centroid
of its registers, which selects sclk in test mode, and a tree of the block's own
below it. The chip balances its clock to each port with the insertion delay of
the table. Insertion is the clock tree path from the port to the registers as
the Liberty model of each corner states it, from the earliest to the latest
register, without derate (``make views``, printed by ``make check-views``). The
mean arrival at the port registers is sign-off's clock arrival at the registers at
the far end of the port paths (``make port-margins``, ``scripts/port_margins.py``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion SS (ps)
     - Insertion TT (ps)
     - Insertion FF (ps)
     - Mean at port registers SS / TT / FF (ps)
   * - ``lclk``
     - 1.0 ns
     - 292.5 to 389.7
     - 233.6 to 317.8
     - 202.9 to 282.1
     - 332.7 / 268.3 / 235.1
   * - ``fclk``
     - 833.3 ps
     - 128.2 to 179.1
     - 100.2 to 143.7
     - 85.6 to 125.0
     - 155.0 / 118.8 / 100.0
   * - ``pclk``
     - 10 ns
     - 112.2 to 134.1
     - 87.0 to 98.9
     - 73.8 to 81.1
     - 126.0 / 96.3 / 80.9
   * - ``sclk`` (shift)
     - 10 ns
     -
     -
     -
     - 320.3 / 254.7 / 221.1

Skew over each domain's flip-flops at SS (``scripts/report_clock_tree.tcl`` with
sign-off's parasitics) is 56.5 ps on lclk, 27.7 ps on fclk and 2.6 ps on pclk,
within the 80 ps of the specification. lclk's insertion of 388.8 ps misses the 350 ps
limit, so the chip must allow for it; fclk's is 181.9 ps.

lclk, fclk and pclk are asynchronous to each other, and the block synchronizes
every crossing. sclk is present in test mode only. It enters each domain at that
domain's root mux and then takes that domain's tree, and the models, being
functional, give it no insertion.

Port budgets
------------

The budgets count from the mean clock arrival at the block's port registers, so
the chip times its side of each port against that arrival. Minimum delays are 0.
The margins are sign-off's, the least slack over the endpoints whose
worst path starts or ends at a port of that edge, in functional mode, and in
shift mode for the scan ports (``make port-margins``). The reset inputs are
bounded by ``set_max_delay`` and left out.

.. list-table::
   :header-rows: 1

   * - Edge
     - Clock
     - Input delay
     - Output delay
     - Margin SS (ps)
     - Margin TT (ps)
     - Margin FF (ps)
   * - west
     - lclk
     - 400 ps
     - 450 ps
     - in 240.5 / 23.8, out 19.4 / 121.0
     - in 353.3 / 18.7, out 133.2 / 81.4
     - in 411.6 / 3.6, out 194.3 / 58.3
   * - east
     - fclk
     - 375 ps (``eg_ready``)
     - 420 ps
     - in 53.0 / 25.3, out 178.0 / 99.9
     - in 157.1 / 15.0, out 246.8 / 65.4
     - in 199.9 / 8.5, out 286.1 / 45.8
   * - south
     - pclk
     - 5 ns
     - 5 ns
     - in 4,522.5 / 48.4, out 4,780.1 / 109.7
     - in 4,663.6 / 26.1, out 4,842.6 / 73.5
     - in 4,739.6 / 13.6, out 4,877.6 / 52.5
   * - south, scan
     - sclk (shift)
     - 2 ns
     - 2 ns
     - in 7,593.1 / 45.9, out 7,521.4 / 148.4
     - in 7,697.6 / 33.5, out 7,656.0 / 98.7
     - in 7,737.6 / 22.3, out 7,725.2 / 69.0

Each margin is setup / hold. Every budget is met at SS, TT and FF. The least margins are on the west outputs at SS (19.4 ps of
setup) and on the west inputs at FF (3.6 ps of hold).

Resets
------

Each domain has its own asynchronous, active-low reset. The block synchronizes
the release, so a reset can be released at any time, and it must be held for at
least 3 cycles of its running clock. At power-on all three are asserted together.
A port can still take a transfer, and ``fc_*`` can still release credits, at the
third edge of its clock after its reset is asserted, and none after it.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Ports
     - State
   * - ``lrst_n``
     - ``rx_ready`` and ``rq_ready`` low; ``rx_ready`` rises within 16 lclk
       cycles of the release
     - all lclk state, credits and outstanding reads are lost, so the link must
       retrain, and every register returns to its reset value. TLPs already
       published to fclk still leave whole on ``eg_``
   * - ``frst_n``
     - ``eg_valid`` low from the third fclk edge
     - TLPs in the egress FIFO are dropped, credits and tags are still released,
       and the next TLP starts with ``eg_sop``; nothing in the lclk queues is lost
   * - ``prst_n``
     - ``apb_pready`` low
     - the APB slave clears and the registers keep their values

An APB access is judged when the pclk side takes it, at the edge that samples
its access phase, and one already waiting when ``prst_n`` is released is taken at
the fifth or sixth pclk edge after the release. It completes with
``apb_pslverr``, and a write has no effect, if lclk logic is in reset when the
access is taken or the pclk side has not yet acknowledged the end of that reset.

Test and scan
-------------

``test_mode`` and ``scan_en`` are static and must be held low in functional
operation. With ``test_mode`` high, sclk clocks all three domains through their
root muxes and the reset synchronizers pass the raw resets. With ``scan_en`` high
as well, every clock gate is open and 16 chains shift from ``scan_in[i]`` to
``scan_out[i]`` at up to 100 MHz.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
     - Domains
   * - 0
     - 1,370
     - 2
     - lclk, pclk, fclk
   * - 1
     - 1,370
     - 1
     - fclk, lclk
   * - 2 to 15
     - 1,370 to 1,371
     - 0
     - lclk

The chains invert, since ASAP7's scan flop has only QN, and the flow writes their
order with the layout. The shift simulation of the final netlist passes through
every chain (``scripts/check_scan_shift.py``, 1,035 bits compared in 1,435 sclk cycles).

Power
-----

Signals use M1 to M7. M8 and M9 carry power only. The block's supply pins are its
M9 straps, 15 for VDD and 15 for VSS, each 1.6 um wide and 210.6 um long (y 2.151
to 212.769 um). The straps repeat every 21.6 um, a VSS strap at x = 3.36 + 21.6 k
um and its VDD strap 3.2 um east of it. The chip must feed them from its M9 or its
bumps along their whole length.

The specification allows a static drop of 2% per rail (14 mV of 0.7 V). In a
hierarchy the drops of the levels add, so the chip's own grid and bumps must
leave the block its 2% within the chip's limit. Fed with ideal supplies over its M9
pins, the block drops 8.74 mV (1.25%) on VDD and 7.33 mV (1.05%) on VSS, within its
share (sign-off ir). The register files have their own M5 and M6
grid, without which run P10 dropped 4.07% and 4.71% at the egress register file
in the north-east corner. These figures rest on the macro powers of the
specification and the workload's activity, and are estimates.

Keep-out
--------

The chip's thermal and process monitor goes into a 12 x 12 um keep-out at x
135.939 to 147.939 um and y 194.736 to 206.736 um in die coordinates, 6 um below
the north core edge in the gap between completion banks 1 and 2. The block
places no cell there and has no M1 to M4 metal over it, so the monitor and its
wiring can use those layers. Signals on M5 to M7 and the supply straps cross it.

Hand-off views
--------------

``make views`` writes the views from the final database (or the ECO's, through
``FINAL_SOURCE``) into ``build/pcie_rxtl/views``. The abstract LEF and the three
Liberty models are also committed in ``views/``, and every sign-off run compares
them with the rebuilt ones (the rebuilt check).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - layout
     - ``pcie_rxtl.gds``
     - the final stage's GDS, with filler cells of all three thresholds
   * - netlist
     - ``pcie_rxtl.v``
     - the final stage's netlist, without fillers, decaps and taps
   * - parasitics
     - ``pcie_rxtl_SS.spef``, ``_TT``, ``_FF``
     - OpenRCX with the platform's rules and via resistances; the rules hold one
       set of values, so the three files are one extraction
   * - constraints
     - ``pcie_rxtl_func.sdc``, ``pcie_rxtl_shift.sdc``
     - the committed SDC of each mode with the reference register of each port
       budget written out, chosen with SS, TT and FF loaded
   * - abstract
     - ``pcie_rxtl.lef``
     - pins and M9 supply pins from the database, M1 to M9 obstructed over the
       outline, M1 to M4 open over the keep-out
   * - timing models
     - ``pcie_rxtl_SS.lib``, ``_TT``, ``_FF``
     - ``write_timing_model`` in one session a corner with that corner alone
       loaded, from the functional SDC without driving cells and output loads

Notes for the chip:

- The models carry no derate and no clock uncertainty. The chip applies its own,
  as for any cell.
- The model SDC has no driving cell and no output load, so the models count
  neither into their arcs and the chip's own drivers and loads are not counted
  twice. The first models were written with the SDC's 10 fF output load in
  place, and their clock-to-output arcs came out 4 to 27 ps later than the
  block's own paths at SS. The arc check caught it.
- Each output has one clock-to-output arc, the latest path of its corner. The
  early paths to an output can be much earlier (up to 282.8 ps on ``rq_ready`` at
  SS), so hold at the chip on paths from the block's outputs must be judged by
  flat timing with the netlist and SPEF, not by the models.
- Each output pin carries the block's own wire and pin load on that port as its
  capacitance, which the chip's timer adds to the chip's own load on the net; the arc
  tables are indexed by that total.
- The reference registers in the SDC are the block's own pin names. For flat
  timing the chip prefixes them with the block's instance path.
- ``scan_in`` and the raw resets are bounded by ``set_max_delay`` inside the
  block, but the models give them setup arcs against the clock of the register
  that they reach, which is stricter.
- VDD and VSS appear in the models as plain input pins, and the models' area is
  the area of the instances, not of the outline.

The SPEF equals sign-off's own extraction of the layout but for its date line
(compared with ``diff``). Two own checks cover what sign-off does not judge in these views
(``make check-views``, part of ``make signoff``), and each is seen to fail on a
bad input (``make check-views-broken``):

- ``scripts/check_lef_pins.py`` holds every LEF pin to the database's name,
  direction, layer, shape and edge and to the plan's edge, the supply pins to the
  M9 straps, and the obstructions to the outline less the keep-out. It fails on a
  LEF with ``rx_valid`` moved to M6.
- ``scripts/check_liberty_arcs.py`` holds every setup, hold and clock-to-output
  arc of a model to the block's own worst path through that port at its corner,
  each output arc read at its pin's own capacitance, as the chip's timer reads it. It
  fails on the FF model against the SS paths, the fault that several corners in one
  session gave.

Results on the views of run P29 (``make views``, then the commands named):

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - LEF pins and obstructions
     - ``make check-views``
     - pass: 685 signal pins (305 west and 262 east on M4, 118 south on M5), 29
       VDD and 30 VSS pin shapes on M9 (as the check counts them), keep-out open on M1 to M4 and free of metal
       in the GDS
   * - model arcs, SS / TT / FF
     - ``make check-views``
     - pass: 1,256 arcs each, worst difference 0.57 / 0.84 / 0.69 ps
   * - bad LEF
     - ``make check-views-broken``
     - fails as it must, on ``rx_valid: layer M6 in the LEF, M4 in the database``
   * - FF model against the SS paths
     - ``make check-views-broken``
     - fails as it must, 1,237 of 1,256 arcs differ, by up to 262.95 ps
   * - committed views against the rebuilt ones
     - ``signoff run signoff/pcie_rxtl.toml`` (rebuilt)
     - pass, 4 of 4

The arc check leaves out the 35 ports that the SDC bounds by ``set_max_delay``
(``scan_in``, ``scan_out`` and the raw resets) and the early output paths, which
the models do not carry. The models are for functional mode only, and the scan
ports are timed at the chip with the shift SDC. The views of run P29 were built by ``make views`` before its sign-off run, which found the committed ones (run P28's) equal to them.
