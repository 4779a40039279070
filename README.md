# pcie_rxtl

pcie_rxtl is the receive transaction layer of a PCIe Gen5 x8 root port, hardened
flat in ASAP7. It takes TLPs from the data link layer as 256-bit beats on lclk
(1.0 GHz), queues posted and non-posted requests in SRAM, reassembles the
completions of up to 256 outstanding reads in request order, and hands all three
classes to the fabric on fclk (1.2 GHz) under the PCIe ordering rules, with
relaxed-ordering and ID-based bypass. 22 SRAM macros hold the data, the headers,
the tag table and the egress FIFO. APB on pclk gives the control and status
registers, and 16 scan chains shift on sclk.

![routed layout of run P10](runs/route.png)

The picture is the routed database of run P10 before fill (see runs/runs.rst):
completion banks along the north edge with the monitor keep-out between banks 1
and 2, posted banks on the south edge, tag table and header queues in the west
column, egress register files east of bank 3. Supply straps are drawn over it.

## Targets and results

The frozen RTL has been through the whole flow from an empty build folder (run
P10, flow of commit 6f49404): placement, clock trees kept within the macro
channels, global and detailed routing with no router violation, fill and a GDS,
the full sign-off run in both modes at SS, TT and FF, and the project's own
checks. Timing is far from met on the routed layout, because east-west nets
across the north macro row detour around the banks, and the static IR drop is
twice its limit at the egress register files, so nothing is signed off. Figures
name the run that made them; the sign-off figures come from `make signoff` on
the layout of run P10 (`signoff run signoff/pcie_rxtl.toml --record -j 14` and
the own checks), at commit 17c1983.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, SS, 5% OCV, both modes | 0 at sign-off | func: -606.4 ps at SS (6,437 of 46,045 endpoints, -731.1 ns in all), -232.4 ps at TT (482 endpoints), -55.5 ps at FF (3); rq_ready output -63.8 ps at SS; shift meets | sign-off slack, run P10 (P9: -627.2 ps at SS) |
| Hold slack, SS/TT/FF, both modes | 0 at sign-off | -78.7 ps at FF (964 endpoints), -55.6 ps at TT (355), -46.6 ps at SS (78), in both modes | sign-off slack, run P10 (P9: -295.6 ps at FF) |
| Clock skew per domain | 80 ps | lclk 179.3 ps (missed), fclk 27.3 ps, pclk 1.2 ps, both modes (P9: lclk 363.3 ps) | run P10, `scripts/report_clock_tree.tcl` with sign-off's SS parasitics |
| Insertion delay, lclk and fclk | 350 ps | lclk 523.7 ps (missed; 475.7 ps through sclk in shift), fclk 183.8 ps (func; 305.9 ps through sclk in shift) (P9: lclk 729.7 ps) | as above; 404.7 and 182.8 ps at the clock tree stage |
| Clock slew | 60 ps | 61.1 ps at TT on 16 of 21,410 clock pins (bank 3 incoming data registers), both modes; met at SS and FF | sign-off clocks, run P10 |
| SLVT share of cells | at most 35% | 11.6% (14,557 of 125,957 cells) | run P10, `scripts/report_cell_shares.tcl` |
| Hold and delay buffers | under 10% of standard-cell area | 1.30% (lclk 0.87%, macro inputs 0.42%) | run P10 |
| Starting utilization, outline | 54%, outline fixed at freeze | outline as frozen; cells and macros 56.3% of the core | run P10, `scripts/report_utilization.tcl` |
| Power, workload run at TT | reported | 190.5 mW (macros 144.7 mW) | sign-off power, run P10 |
| Static IR drop per rail | 2% | VDD 4.07% (28.5 mV), VSS 4.71% (33.0 mV), both at the egress register file u_egress_fifo.u_rf0 in the north-east corner | sign-off ir, run P10 |
| Slew and capacitance | the kit's limits | slew over 320 ps on 4,526 pins at SS (1,372 at FF), worst 2.0 ns on the line data into bank 3; 107 pins over 46.08 fF, worst 70 fF on the header queue's read data | sign-off electrical, run P10 (P9: 31.0 ns on the reset synchronizer's tie net) |
| Global route overflow | 0 | 56 after 15 iterations | run P10 (P9: 68) |
| Detailed route, DRC, LVS | no violation | 0 router violations; sign-off drc, lvs, grid, routing (0 opens, 0 shorts, 0 rule violations) and macros pass | run P10 |
| Ingress rate, workload run | at least 252 Gb/s | 255.18 Gb/s | sign-off bench, run P10 |
| Egress rate, workload run | at least 252 Gb/s | 253.93 Gb/s (3 of seeds 1 to 8 fall below 252) | sign-off bench, run P10 |
| Completion to eg_, idle port | 13 lclk + 5 fclk periods (17.17 ns) | 15.96 ns worst | sign-off bench, run P10 |
| Size | about 50,000 cells (ceiling 100,000) | 115,882 synthesized (105,015 logic cells, buffers and ties aside; 21,407 registers), 125,957 placed and routed without fill | run P10 |
| Scan chains | 16, balanced within 10% | 16 chains of 1,335 to 1,336 flops, 3 lockup latches, one chain across all three domains; the shift simulation of the final netlist passes (1,027 bits compared in 1,400 sclk cycles) | run P10, `scripts/check_scan_shift.py` |
| Bench runs | all pass | 12 of 12 on the RTL; every run on the synthesized and final netlists from three random starts and all ones | sign-off bench and gatesim, run P10 |
| Coverage | 90% of lines and branches | 99.87% of lines (1,595 of 1,597), 99.43% of branches (700 of 704), 3 points excluded with reasons | sign-off coverage, run P10 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 19 of 20 | sign-off mutants, run P10 |
| Equivalence, RTL to final netlist | equal | equal with scan_en and test_mode at 0 | sign-off equiv, run P10 |
| Four-state outputs after reset | none unknown | none unknown, broken copy caught (`make xcheck`) | run P10, own checks |

`make signoff` on the layout of run P10 ended `SIGNOFF FAIL pcie_rxtl (not signed
off): 24 passed; failed: ir, clocks; open: slack, electrical`. Lock, size, design,
structure, bench, coverage, crossings, equiv, gatesim, placement, mutants, rtl,
drc, grid, lvs, parasitics, corners, power, exceptions, sdc, constrained, macros,
routing and goals passed; IR and the clock slew at TT had no pending row when the
run started, since no earlier run had reported them, and now stand in
`signoff/pending` with the other misses. The run's figures are in
`runs/signoff.csv`, which `signoff run --record` writes, the worst setup and hold path of each mode and corner in
`runs/p10_paths.txt` (cut from the sign-off timing reports by
`scripts/path_excerpts.py`), and the run's record in `runs/p10_channel_trees.rst`.

## RTL freeze

The RTL is frozen at commit 3e0a772. From there on an RTL change needs a reason
from a report, a review finding or a failing test. The outline follows from the
synthesized netlist of that commit with scan flops (16,441.9 um2 of standard
cells, 115,904 cells with the macros) and the 19,475.5 um2 of macros at 54%
starting utilization and 3:2:

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 315.900 | 210.600 | 66,528.5 |
| Die | 320.220 | 214.920 | 68,821.7 |

## State

Open, in the order it is taken:

- Routed timing. At sign-off run P10 misses setup by 606.4 ps at SS (-468.5 ps,
  TNS -361.0 ns, on its global routes). Over a macro only M6 runs horizontally, so a net between two
  bank channels of the north row leaves through the channels and detours through
  the middle of the die. Three ways were tried on run P10 and dropped: buffers at
  the channel mouths (20,000 or more overflowed edges after five congestion
  iterations, -3,141 ps on global routes), the same with each bank's cells fenced
  into its channel (-892.5 ps at placement, repair did not finish), and mouth
  buffers added only at the clock tree stage (-2,469 ps on global routes).
  Next: the line buffers of banks 2 and 3 east of the keep-out gap, or a gap in
  the macro row for the line data, judged at global route, then the routed ECO stage for the last violations. `make eco`
  was started on run P10 for the first time: sizing took setup from -606.4 to
  -487.8 ps on the extracted parasitics, hold repair added only 6 buffers, and
  its incremental route stopped on DRT-1231 (a scan enable pin without an access
  point), so it saved no database (runs/p10_channel_trees.rst).
- The lclk tree. Its groups no longer reach across a macro, but the gate clones
  deep in the bank channels (up to 75 um from the mouth) hang below tree buffers
  that stand outside the row, and come 70 ps after the median at the clock tree
  stage (skew 97.8 ps on placement estimates). Next: one tree branch per channel,
  with its buffer at the mouth.
- Hold buffers: 2,149 at the clock tree stage of run P10 (run P9: 568).
- Sign-off items that fail on run P10 stand in `signoff/pending` with their
  figures, together with the lclk insertion delay and skew.
- The hand-off views (`make views`) are written but not yet run.
- The `timeout` run fails from seeds 1, 3, 4, 6 and 7: the RTL frees one slot
  every two lclk cycles, and the specification gives no rate for slot frees
  (doc/verification.rst, Open misses).
- The design is about twice the size estimate (the plan, Sizing parameter).
- The workload's egress rate is marginal over seeds (three of seeds 1 to 8 fall
  below 252 Gb/s).
- Three mutants survive: two that we reason cannot be seen at the ports, and
  one (a stale second copy of the head record) that a 15-entry record cache
  would hide (doc/verification.rst).

Closed: specification and review table (rows R1 to R20), reference model and
Murphi models, RTL of every unit, self-checking testbench with twelve runs
(including a test-mode phase), constraints for both modes, floorplan, power
grid, placement, own clock trees kept within the macro channels, one tie cell per
tied pin, detailed routing without violations, fill and GDS, the full sign-off
run and the project's own checks on a layout made from an empty build folder
(run P10), the scan shift simulation on the final netlist, the four-state check,
the utilization and cell share checks, and in the landing checks the sign-off of
the sources, the model tests, the four-state check, coverage, the flow through
placement, the floorplan check and the early sign-off of the placed database.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pcie_rxtl.sv` is the top |
| `models/` | Verilog models of the three SRAM macros with their LEF pins |
| `tb/` | the self-checking top-level testbench |
| `tests/` | directed cases written here (`cases/`), the scan shift bench (`scan/`) |
| `model/` | Python reference model with its tests, and the Murphi models |
| `constraints/` | functional and shift SDC, and the flow's SDC |
| `flow/` | synthesis settings and the Tcl stages: floorplan, scan, power grid, placement, clock tree, routing |
| `scripts/` | own checks and reports (floorplan, scan shift, utilization, clock tree, cell shares, path excerpts of the sign-off timing reports) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface, units, design review, verification and integration notes |
| `runs/` | table of runs, records of the runs that decided something, pictures |

## Tools

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout with its Python module (`PYTHON_EXE`), Python 3 with pytest, and rumur
(Debian package) for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks (`.ci/run`): sign-off of lock, design, bench and coverage, model tests, four-state check, flow through placement, floorplan check, early sign-off of the placed database |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make repair`, `make cts`, `make grt`, `make route`, `make final` | one flow stage each, rerun only when its inputs' content changes; databases in `build/pcie_rxtl/`, the GDS from `make final` |
| `make timing` | extracted timing of the routed database |
| `make eco`, then `make final FINAL_SOURCE=7_eco` | timing ECO on the routed database, and the final database from it |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF and Liberty per corner, both SDCs |
| `make signoff` | the full flow, `signoff run` and the project's own checks on the final layout (`make own-checks` alone: scan shift, four-state, utilization, clock tree, cell shares) |
| `make xcheck` | four-state simulation after reset, with a broken copy that must fail |
| `make model` | both Murphi models (outside CI) |
| `make lint` | Verilator lint of the RTL |

`build/` is a scratch folder and is not committed.
