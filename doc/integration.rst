Integration notes
=================

pcie_rxtl is hardened flat and handed to the chip as one macro. These notes say
what the chip must provide around it and what it can expect from it. Ports,
registers and behaviour are in *Interface of pcie_rxtl*; the floorplan and the
budgets behind these figures are derived in *Plan of pcie_rxtl*.

Outline and pins
----------------

The core is sized by the outline rule of the plan (54% starting utilization at an
aspect of 3:2) and the die adds 2.16 um on each side. The outline is fixed at the
RTL freeze (commit 3e0a772): a core of 315.900 x 210.600 um (66,528.5 um2)
and a die of 320.220 x 214.920 um (68,821.7 um2).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - west
     - ``rx_*``, ``rq_*``, ``fc_*``, ``lclk``, ``lrst_n``
     - M4
   * - east
     - ``eg_*``, ``fclk``, ``frst_n``
     - M4
   * - south
     - ``apb_*``, ``pclk``, ``prst_n``, ``sclk``, ``scan_*``, ``test_mode``,
       ``scan_en``
     - M5

The west pins lie in the band between the tag table and header queue register
files, and the east pins face the egress register files.

Keep-out
--------

The chip's thermal and process monitor sits in a 12 x 12 um keep-out 6 um below
the north core edge, between completion banks 1 and 2. The block places no cell
there and leaves M1 to M4 free over it, so the monitor and its wiring can use
those layers. M5 to M7 signals and the supply straps cross it.

Power
-----

Signals use M1 to M7. M8 and M9 carry power only. The M9 straps (1.6 um wide, a VDD
and a VSS strap every 21.6 um) are the block's supply pins and must be
fed from the chip's M9 or bumps along their whole length. The block's own static
drop has not been analysed yet; the chip must leave room for it within the 2% of
the specification, shared between the levels.

Clocks and resets
-----------------

- lclk, fclk and pclk are asynchronous to each other. Each passes a root mux
  inside the block, which selects sclk in test mode.
- Each reset is synchronized inside the block, so it may be released at any time.
  All three must be asserted together at power-on.
- Port budgets count from the mean clock arrival at the block's registers, so the
  chip balances its clock to the block's clock pins with the insertion delay that
  the final timing views will state. At placement the block's own trees give
  about 390 ps on lclk, 183 ps on fclk and 97 ps on pclk at SS (run P9), so lclk
  is over the block's budget of 350 ps; skew is within 80 ps in every domain.
  On the first routed layout (run P9, extracted by sign-off) lclk grows to
  730 ps with 363 ps of skew, because its tree nets detour around the north
  macro row like the data nets. fclk (188 ps, 29 ps of skew) and pclk (97 ps)
  stay close to their placed figures. The lclk figures will change.

Test
----

``test_mode`` and ``scan_en`` are static in functional operation and must be held
low. In shift mode sclk clocks all three domains, and 16 chains run from
``scan_in[i]`` to ``scan_out[i]``. The chains invert, and their order is written
by the flow with the layout.

Hand-off views
--------------

The routed GDS, netlist, SPEF, both-mode SDC, LEF and Liberty views are not
built yet. The SRAM macros have typical timing views only, so every timing and
IR figure of this block is an estimate that rests on those abstract models.
