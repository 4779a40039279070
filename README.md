# pcie_rxtl

pcie_rxtl is the receive transaction layer of a PCIe Gen5 x8 root port, hardened
flat in ASAP7. It takes TLPs from the data link layer as 256-bit beats on lclk
(1.0 GHz), queues posted and non-posted requests in SRAM, reassembles the
completions of up to 256 outstanding reads in request order, and hands all three
classes to the fabric on fclk (1.2 GHz) under the PCIe ordering rules, with
relaxed-ordering and ID-based bypass. 22 SRAM macros hold the data, the headers,
the tag table and the egress FIFO. APB on pclk gives the control and status
registers, and 16 scan chains shift on sclk.

![routed layout of run P9](runs/route.png)

The picture is the routed database of run P9 before fill (see runs/runs.rst):
completion banks along the north edge with the monitor keep-out between banks 1
and 2, posted banks on the south edge, tag table and header queues in the west
column, egress register files east of bank 3. Supply straps are drawn over it.

## Targets and results

The frozen RTL has been through the whole flow once (run P9): placement, clock
trees, global and detailed routing with no router violation, fill and a GDS, and
the full sign-off run. Timing is far from met on the routed layout, because
east-west nets across the north macro row detour around the banks (below), so
nothing is signed off. Figures name the run and commit that made them; the
sign-off figures come from `signoff run` on the layout of run P9 (flow of commit
d282eb7, final stage of that commit).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, SS, 5% OCV, both modes | 0 at sign-off | func: -627.2 ps at SS (6,548 of 46,207 endpoints, -708.2 ns in all), -219.1 ps at TT, -31.7 ps at FF; rq_ready output -59.8 ps at SS; shift meets by over 4 ns | sign-off timing reports of the run on P9 |
| Hold slack, SS/TT/FF, both modes | 0 at sign-off | -295.6 ps at FF (1,782 endpoints), -283.2 ps at TT, -272.2 ps at SS, in both modes, from the lclk tree's routed skew | sign-off timing reports of the run on P9 |
| Clock skew per domain | 80 ps | lclk 363.3 ps (missed), fclk 28.6 ps, pclk 1.3 ps, both modes | run P9, `scripts/report_clock_tree.tcl` with sign-off's SS parasitics |
| Insertion delay, lclk and fclk | 350 ps | lclk 729.7 ps (missed), fclk 188.0 ps (func; 304.0 ps through sclk in shift) | as above; 390.1 and 183.4 ps at the clock tree stage |
| SLVT share of cells | at most 35% | 11.6% | run P9, `scripts/report_cell_shares.tcl` |
| Hold and delay buffers | under 10% of standard-cell area | 1.82% (lclk 0.69%, macro inputs 1.12%) | run P9 |
| Starting utilization, outline | 54%, outline fixed at freeze | outline as frozen; cells and macros 56.4% of the core after repair and trees | run P9, `scripts/report_utilization.tcl` |
| Static IR drop per rail | 2% | not yet reported by the sign-off run when this was written | sign-off ir, run P9 |
| Global route overflow | 0 | 68 after 15 iterations | run P9 |
| Detailed route, DRC, LVS | no violation | 0 router violations; sign-off drc and lvs pass | run P9 |
| Ingress rate, workload run | at least 252 Gb/s | 255.18 Gb/s | sign-off bench in the run on P9 |
| Egress rate, workload run | at least 252 Gb/s | 253.93 Gb/s (3 of seeds 1 to 8 fall below 252) | sign-off bench in the run on P9 |
| Completion to eg_, idle port | 13 lclk + 5 fclk periods (17.17 ns) | 15.96 ns worst | sign-off bench in the run on P9 |
| Size | about 50,000 cells (ceiling 100,000) | 115,904 synthesized, 126,381 placed and routed without fill | run P9 |
| Scan chains | 16, balanced within 10% | 16 chains of 1,335 to 1,336 flops, 3 lockup latches, one chain across all three domains; the shift simulation of the final netlist passes | run P9, `scripts/check_scan_shift.py` |
| Bench runs | all pass | 12 of 12 on the RTL; every run on the synthesized and final netlists from three random starts and all ones | sign-off bench and gatesim in the run on P9 |
| Coverage | 90% of lines and branches | 99.87% of lines, 99.43% of branches, 3 of 926 points excluded with reasons | sign-off coverage, same run |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 19 of 20 | sign-off mutants, same run |
| Equivalence, RTL to final netlist | equal | equal with scan_en and test_mode at 0 | sign-off equiv, same run |
| Four-state outputs after reset | none unknown | none unknown, broken copy caught (`make xcheck`) | commit e81a374 |

The full sign-off run on the layout of run P9 (`signoff run signoff/pcie_rxtl.toml
--record -j 14`, started from commit d282eb7's final stage) had passed lock, design,
size, bench, coverage, equiv, mutants, gatesim, rtl, drc, lvs, grid, placement,
parasitics and corners, and failed slack and electrical, when this was written. Two checks failed on the configuration and were corrected
after it: structure (APB data bits 31:24, which no register uses, are now allowed
with their reason) and crossings (a binary register that the final netlist no longer
merges into the published token pointer, named as a crossing; crossings passes on
its own since). Power, IR, clocks, routing, macros and record had not reported when the
session's runs ended, so the run left no verdict and no runs/signoff.csv. The
misses above stand in `signoff/pending`.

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

- Routed timing. On the global routes of run P9 the worst path is -545.8 ps
  (TNS -384.6 ns). Over a macro only M6 runs horizontally, so a net between two
  bank channels of the north row, such as the line data of banks 1 and 3, leaves
  through the channels and detours through the middle of the die (a 114 um net
  with about 510 um of wire). A trial that fenced each bank's registers into its
  own channel was worse (runs/p9_first_route.rst). Next: the line buffers of
  banks 2 and 3 east of the keep-out gap, or a gap in the macro row for the line
  data, judged at global route, then the routed ECO stage (`make eco`, written
  but not yet run) for the last violations.
- Sign-off items that fail on run P9 stand in `signoff/pending` with their
  figures, together with lclk insertion delay (pending since run P7).
- The clock tree stage names each buffer's output net after the buffer. The
  final stage renames those 880 nets, since a Verilog module has one namespace;
  the tree script itself should name them apart.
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
grid, placement, own clock trees with skew met in every domain, detailed
routing without violations, fill and GDS, the scan shift simulation on the final
netlist, the four-state check, the utilization and cell share checks, and in the
landing checks the sign-off of the sources, the model tests, the four-state
check, coverage, the flow through placement, the floorplan check and the early
sign-off of the placed database.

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
| `scripts/` | own checks and reports (floorplan, scan shift, utilization, clock tree, cell shares) |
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
