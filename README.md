# pcie_rxtl

pcie_rxtl is the receive transaction layer of a PCIe Gen5 x8 root port, hardened
flat in ASAP7. It takes TLPs from the data link layer as 256-bit beats on lclk
(1.0 GHz), queues posted and non-posted requests in SRAM, reassembles the
completions of up to 256 outstanding reads in request order, and hands all three
classes to the fabric on fclk (1.2 GHz) under the PCIe ordering rules, with
relaxed-ordering and ID-based bypass. 22 SRAM macros hold the data, the headers,
the tag table and the egress FIFO. APB on pclk gives the control and status
registers, and 16 scan chains shift on sclk.

![routed layout of run P15](runs/route.png)

The picture is the routed database of run P15 before its ECO and fill; the ECO
routed every net again from the same guides, so the release's wires differ in
detail (see
runs/runs.rst; run P10's is runs/route_p10.png):
completion banks along the north edge with the monitor keep-out between banks 1
and 2, posted banks on the south edge, tag table and header queues in the west
column, egress register files east of bank 3. Supply straps are drawn over it.

## Targets and results

**The block is not signed off.** Its present RTL (commit 6f2e789) has not yet been
laid out in the specification's outline to the end (State, below). The figures below come from run P16, release
1.1, a layout of the RTL before commit 96b4a62, except where a row names a later
RTL: run P15's layout (the flow built from an empty build folder, synthesis to
the route at commit 0f5904c and the ECO stage at 6e7430c), with the trim ECO of
commit 9ac49a6 on top, which swaps 71 cells for their SLVT twins of the same
size and pins and changes no wire, and `make signoff` on its final database at
commit f1b156f, whose working tree was clean. That run ended `SIGNOFF OPEN pcie_rxtl (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record`.
Setup and hold pass in both modes at SS, TT and FF. What stays open is slew on
44 pins at SS (63 at FF) and one capacitance pin, and, among the own checks,
the lclk insertion delay. The misses stood in `signoff/pending` with their
causes; the electrical row was removed once run P23's layout passed electrical
(below), so a new run on release 1.1 would read electrical as failed. Rows name their run where it is not run P16.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, SS, 5% OCV, both modes | 0 at sign-off | met: func +3.6 ps at SS (worst at the order engine's egress write data `ef_wr_data[73]`), +144.8 ps at TT, +196.3 ps at FF; shift +4,422.6 ps at SS (run P15: -16.3 ps; run P13: -44.2 ps; run P10: -606.4 ps) | sign-off slack; runs/p16_paths.txt |
| Hold slack, SS/TT/FF, both modes | 0 at sign-off | met: func +17.0 / +10.0 / +3.1 ps at SS / TT / FF, shift +17.0 / +10.0 / +3.0 ps (run P13: -3.0 ps at FF; run P10: -78.7 ps) | sign-off slack; runs/p16_paths.txt |
| Clock skew per domain | 80 ps | lclk 71.1 ps, fclk 15.2 ps, pclk 1.9 ps, in both modes (run P10: lclk 179.3 ps) | `scripts/report_clock_tree.tcl` with sign-off's SS parasitics |
| Insertion delay, lclk and fclk | 350 ps | lclk 395.8 ps in func (missed by 45.8 ps; 381.4 ps through sclk in shift), fclk 182.1 ps in func (299.6 ps through sclk in shift) (run P13: lclk 393.3 ps; run P10: 523.7 ps). Three attempts have missed lclk's limit: run P7's own trees, run P13's channel branches, and wide upper-level clock wires (trial R: 341.6 ps on global routes but 401.5 ps routed, dropped) | as above; trial R with the flow's extraction, runs/lclk_tree.rst |
| Clock slew | 60 ps | met on every clock pin at SS, TT and FF in both modes (sign-off clocks, 16 of 16 items) | sign-off clocks |
| Port budgets, SS/TT/FF | met at every edge | least setup margin 29.7 ps (east inputs at SS), least hold margin 12.5 ps (south inputs at FF); every edge and corner in doc/integration.rst | `scripts/port_margins.py` on sign-off's timing facts |
| SLVT share of cells | at most 35% | 14.8% (18,940 of 127,937 cells; run P15: 14.7%) | `scripts/report_cell_shares.tcl` on the final netlist |
| Hold and delay buffers | under 10% of standard-cell area | 1.57% (lclk 0.92%, macro inputs 0.60%, fclk 0.05%, pclk 0.01%) | `scripts/report_cell_shares.tcl` on the final netlist |
| Starting utilization, outline | 54%, outline fixed at freeze | outline as frozen (die 68,821.7 um2, goal at most 68,822); cells and macros 56.7% of the core | `scripts/report_utilization.tcl`; sign-off goals |
| Power, workload run at TT | reported | 190.0 mW (sign-off power, workload activity; the macros at the specification's figures) | sign-off power |
| Static IR drop per rail | 2% | met: VDD 1.26% (8.82 mV), VSS 0.95% (6.66 mV), with the register-file grid; estimates, since the macro powers are the specification's figures (run P10, before that grid: 4.07% and 4.71%) | sign-off ir |
| Slew and capacitance | the kit's limits | slew over 320 ps on 44 pins at SS (worst 376.8 ps at `wire9391/A`), 44 at TT and 63 at FF (worst 379.0 ps); 60 of them are scan enable pins of clock gate clones, mostly the order engine's slot map gate; one pin at 24.3 fF against 23.04 (run P15: 100 pins at SS; run P13: 158; run P10: 4,526). Since then run P21, no release: none over 320 ps, one pin at 23.07 to 23.17 fF against 23.04; run P23, no release: met at every corner in both modes | sign-off electrical (runs P21 and P23: `--only parasitics,slack,electrical`) |
| Global route overflow | 0 | 0, with repair of setup, hold and slew on the global routes' own parasitics | runs/p13_grt_repair.rst |
| Detailed route, DRC, LVS | no violation | 0 router violations on the route (32 minutes at 14 threads) and on the ECO's full route (28 minutes), and the trim ECO changes no wire; sign-off drc, lvs, grid and routing pass | sign-off |
| Ingress rate, workload run | at least 252 Gb/s | 255.18 Gb/s | sign-off bench |
| Egress rate, workload run | at least 252 Gb/s | 254.57 Gb/s on the default seed, 253.80 to 254.95 Gb/s on seeds 1 to 8; on the RTL of ecc1eb2 254.54 Gb/s, and 255.79 to 256.21 Gb/s in the four rate mixes of header-only and data TLPs (229.8 to 245.0 Gb/s before 96b4a62) | sign-off bench; bench on the RTL of 65b20cc and ecc1eb2, doc/verification.rst |
| Completion to eg_, idle port | 13 lclk + 5 fclk periods (17.17 ns) | 15.96 ns worst | sign-off bench |
| Size | about 50,000 cells (ceiling 100,000) | 115,865 synthesized (run P10: 115,882, of which 105,015 logic cells, buffers and ties aside, and 21,407 registers); 127,937 placed and routed without fill | sign-off size; `scripts/report_utilization.tcl` |
| Scan chains | 16, balanced within 10% | 16 chains of 1,335 to 1,336 flops, 3 lockup latches, one chain across all three domains; the shift simulation of the final netlist passes through every chain (1,025 bits compared in 1,400 sclk cycles) | `scripts/check_scan_shift.py` on the final netlist |
| Bench runs | all pass | 12 of 12 on the RTL, and every run on the synthesized and final netlists (sign-off gatesim, 24 of 24); seeds 1 to 8 on the RTL of 65b20cc (108 runs). On the RTL of ecc1eb2 with the rate mixes, the timeout race and the finish straddling a timeout: 12 of 12, and seeds 1 to 8 (108 runs); on 6f2e789 12 of 12 (sign-off bench), and 12 of 12 on its synthesized netlist of run P26, each from four initial states (sign-off gatesim with `--only gatesim`, whose final-netlist item could not run before the final database existed and failed); not yet on a final netlist of that RTL | sign-off bench and gatesim; doc/verification.rst |
| Coverage | 90% of lines and branches | 99.88% of lines (1,607 of 1,609), 99.44% of branches (705 of 709), 3 points excluded with reasons; on the RTL of 6f2e789 99.88% (1,631 of 1,633) and 99.45% (717 of 721) | sign-off coverage (6f2e789: `--only lock,design,bench,coverage,mutants`) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 19 of 20; the three survivors are read as unseen at the ports (doc/verification.rst); on the RTL of 6f2e789 28 of 30 (4 more proved equivalent) and 20 of 20, survivors 16 and 24 (the same on ecc1eb2) | sign-off mutants |
| Equivalence, RTL to final netlist | equal | equal with scan_en and test_mode at 0 | sign-off equiv and rtl |
| Four-state outputs after reset | none unknown | none unknown, broken copy caught | `make xcheck` |
| Hand-off views | LEF, Liberty per corner, GDS, netlist, SPEF, SDC | built by `make views` from the final database; the committed LEF and models equal the rebuilt ones (sign-off rebuilt, 4 of 4); the LEF's 685 signal pins match the database, and the models' 1,256 arcs lie within 3.8 ps of the block's own port paths at each corner | `make views`, `make check-views` |

In that run lock, rebuilt, size, structure, design, bench, coverage, crossings,
equiv, gatesim, mutants, lvs, drc, rtl, placement, power, grid, macros,
parasitics, slack, corners, routing, exceptions, clocks, sdc, constrained, ir and
goals passed, electrical stays open under its pending row, and frozen, antenna,
levels, faults and record do not apply. The run's figures are in
`runs/signoff.csv` (`signoff run --record`), and the worst setup and hold path of
each mode and corner in `runs/p16_paths.txt` (cut from the sign-off timing
reports by `scripts/path_excerpts.py`; run P15's are in `runs/p15_paths.txt`).
The own checks that `make signoff` runs after the command (scan shift,
four-state, utilization, cell shares, views, port margins) passed, except the
clock tree report, which fails on lclk's insertion delay, so `make signoff`
exits with an error.

Since release 1.1 the flow has changed in six places, and no release has been
made with them, so the table above still describes release 1.1. The clock tree
stage gives each group of up to 8 clock gate clones a scan enable buffer of its
own (run P17: on the flow's extraction of the route, 118 slew and no capacitance
miss, none of them on a clone's scan enable pin, where run P15 had 158 and 1). The
power grid gives the register files no halo above and below, so that every M4
supply bar of every macro has a via to M5 (14 bars at the seams of the stacked
register files had none, which `scripts/check_macro_vias.tcl` now checks in the
own checks); run P19 routed that grid with 0 violations. The timing ECO's detailed
route runs in a new OpenROAD session for each attempt (`scripts/eco_route.sh`,
`flow/eco_route.tcl`), so that a stop on a pin without access point (`DRT-1231`)
restarts clean with that pin's net freed, and it routes only the nets whose pins
changed. And the ECO runs in three rounds, each repaired on the previous round's
own extraction, the third by sizing alone, since a pin swap or a new buffer is
timed there without its wire (runs/p20_eco_rounds.rst). On run P19's route
(-56.0 ps on the flow's extraction) the first round read -157.1 ps, the second
(run P20) -59.0 ps, the third (run P21) +8.1 ps and, after the trim ECO, +14.0 ps
with no slew or capacitance miss. Sign-off, run with `--only
parasitics,slack,electrical` on run P21's final layout at commit c4838c2, passed
parasitics and slack (42 of 42 items: setup +14.00 ps, hold +4.87 ps, both modes,
SS, TT and FF) and left electrical open on one pin: no slew over 320 ps at any
corner, and `_190842_/Y` at 23.07 fF (SS) to 23.17 fF (FF) against 23.04, an
AOI21x1 that needs a buffer. The capacitance ECO (`make cap`, run P23 at commit
dfb46a8) put a BUFx4f beside it; sign-off with the same `--only` on run P23's final
layout passed parasitics, slack (setup +14.12 ps, hold +4.87 ps) and every slew,
capacitance and fanout item of electrical at SS, TT and FF in both modes, so the
electrical pending row was removed (runs/p20_eco_rounds.rst, runs/p23_paths.txt).
Runs P21 and P23 were made in run P19's build folder from databases of several
commits, their other checks were not run, and neither is a release. Two more changes came with run P26 (runs/p25_release.rst). The first
ECO round routes in full (every signal net again from its global route), since its
incremental route of 3,426 changed nets on run P26 stopped six times on pins
without access point, and the freed nets are read one a line, so that escaped
names keep their backslashes (commit 22a5db5). And the floorplan keeps the
outline as fixed at the RTL freeze (core 315.900 x 210.600 um) instead of sizing
it from the synthesized area, which on the RTL of 6f2e789 had given a die of
69,517 um2, over the specification's outline (commit cfb90df).

## RTL freeze

The RTL was frozen at commit 3e0a772. From there on an RTL change needs a reason
from a report, a review finding or a failing test. Four changes have been made since:

- Commit 65b20cc keeps a completion from cutting into a request TLP that holds the
  older egress token while that TLP's next beat is ready (two flops and one term in
  the order engine), because the workload run fell below 252 Gb/s of egress rate
  on three seeds; the bench, coverage, mutants and the latency run were run on it
  (doc/verification.rst).
- Commit 96b4a62 mends three faults seen at the ports, each with a run of the bench
  that fails on the RTL before it and passes on it (doc/verification.rst). The
  posted buffer refused a drain read whenever the ingress wrote the bank of the same
  parity, and with header-only and data TLPs mixed the refusals recurred, so egress
  fell to 229.8 to 245.0 Gb/s in the four mixes of the `rate_mix` run (256.0 to
  255.8 Gb/s after); a one-beat hold register now takes the write instead
  (the plan, Units and memories). A completion looked up in the two cycles around
  its read's timeout decision was half applied; the decision now waits while one
  for the head's tag is in the tag table's lookup or update register. And two
  functions of the order engine read module registers that were not their
  arguments, so an event-driven simulator hung a read completed after a posted
  write; they take them as arguments. Synthesis gives 118,734 cells (115,865
  before). The layout of release 1.1 is of the RTL before this change.
- Commit ecc1eb2 keeps a read that a completion has finished from timing out while
  that completion's last beats are held back on `rx_` (a finished bit per slot in
  the slot map), a fault that the design review of the hold register and the
  timeout wait found (doc/design_review.rst, R22); the bench's finish straddle
  fails on the RTL before it and passes on it.
- Commit 6f2e789 changes timing only: the slot map's clock gate takes its enable
  from a register of its own, and the posted buffer's write data select reads the
  hold register alone, because run P25's route missed setup by 79.9 ps and 22.6 ps
  on those paths (runs/p25_release.rst). The bench and the four-state check pass
  on it.

The outline follows from the synthesized netlist of the
frozen commit with scan flops (16,441.9 um2 of standard cells, 115,904 cells with
the macros) and the 19,475.5 um2 of macros at 54% starting utilization and 3:2:

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 315.900 | 210.600 | 66,528.5 |
| Die | 320.220 | 214.920 | 68,821.7 |

## State

Release 1.1 is the final layout of run P16, signed off by the command at commit
f1b156f but for electrical, with its views from `make views` (they equal release
1.0's). Release 1.0 was run P15's layout at commit ad64204. Neither is signed off,
and both are layouts of the RTL before commit 96b4a62, so neither has the three
mends of that commit or the changes after it (RTL freeze, above).
Open, in the order it is taken:

- The layout of the present RTL (commit 6f2e789) and release 1.2 from it. Run P26
  (fresh clone, empty build folder) went through the route, the three ECO rounds
  (-164.88, -25.67 and +14.17 ps on the flow's extraction; the first round's
  repaired nets were routed three to five times their pins' span in the
  completion bank area, as on run P19), the trim ECO, the final stage and the
  views, and sign-off with `--only parasitics,slack,electrical` on it passed
  parasitics and slack (setup +14.17 ps, hold +5.01 ps, both modes, SS, TT and FF)
  and failed electrical on two slew pins at SS (341.0 ps at
  `u_cpl_buffer.g_bank[2].incoming_data[48]$_DFF_P_/D` and 322.7 ps at
  `gate_se_buffer_35/A`, against 320; both at the far end of a long net whose
  driver has no larger size). Its outline, though, was sized from the synthesized
  area and came out over the specification's (die 69,517 um2 against 68,822, as
  were runs P24 and P25), so run P26 goes no further. Run P27 lays out the same
  RTL in the frozen outline at commit cfb90df, each stage stamped by the content of
  its inputs so that the run resumes across sessions (`make final views`, then
  `make signoff`): it has passed the global route (+15.73 / -5.04 ps, 0 overflow)
  and the detailed route (0 violations; -40.67 / -8.31 ps on the flow's extraction,
  runs/route_p27.png), and its three ECO rounds (-152.52 / -11.69, -27.36 / -8.84
  and +11.59 / +4.59 ps). The third round's incremental route had first left one M3
  spacing violation under completion bank 2 through its three rounds of violation
  repair; with 23 nets of that spot freed before it (`ECO_FREE_NETS_3`, commit 734291a,
  runs/p27_eco3.rst) it routed clean in one attempt. The trim ECO kept +11.59 / +4.59
  ps and left 4 slew pins over 320 ps at SS on the flow's extraction, all on one scan
  flop's output net, so the final stage takes the capacitance ECO with a buffer beside
  that flop (commit 4507856); that stage was running at this commit. Then `make
  signoff`, and
  `signoff run signoff/pcie_rxtl.toml --release` if nothing is open. The bench
  runs pass on the synthesized netlist of run P26 (sign-off gatesim); no final
  netlist of this RTL has been simulated, and no release has been made since
  release 1.1.
- A read announced in the last lclk cycle before a tick boundary takes the next
  tick, because the slot's tick is written an edge after the announce, so it
  times out 1.25 *T* + 1 cycle after its announce, one cycle past the bound in the
  Interface of pcie_rxtl, Completion timeout (seen in a simulation of the RTL at
  every tick phase; the bench checks only the lower bound).
- The lclk insertion delay, 395.8 ps against 350. Three attempts have missed
  the limit (run P7's own trees, run P13's channel branches, wide upper-level
  clock wires in trial R), and the best stays near run P13's 393.3 ps, limited
  by the 166 um trunk from the lclk port to the root mux and the depth of the gate
  clones in the bank channels (runs/lclk_tree.rst). Skew meets 80 ps.
- The design is about twice the size estimate (the plan, Sizing parameter).
- Mutants survive. On the RTL of commit 6f2e789 with the present bench, sign-off
  drew 54 mutants: 48 caught, 4 equivalent, and mutants 16 (`cache_at_head[10]`
  stuck at 0) and 24 (`completion_load` stuck at 1) survived; the three survivors
  of the frozen RTL are read as unseen at the ports in doc/verification.rst, for
  mutant 16 on a bound of 14 cached records read from the RTL and a scratch stress
  run, not on a proof.
- The PDN-0195 warnings of the power grid stage are explained and removed in the
  flow (14 macro supply bars at the register-file seams had no via; see
  runs/p17_incremental_eco.rst). Run P19 routed the new grid with 0 violations,
  but no release has it yet, and its static IR has not been run.
- The timing ECO (`flow/eco.tcl`) passed its list of costly hold buffers to
  `remove_buffers` as one argument up to release 1.1; with more than one buffer
  in it, `get_cells` matches nothing and `remove_buffers` would take out every
  buffer of the block (seen in a scratch session: a list of two cells matched
  none). Each buffer is now its own argument. Runs P15, P16 and P17 removed no
  buffer there (their lists were empty), so the new form has not yet run on a
  list of buffers.

Closed: specification and review table (rows R1 to R28), reference model and
Murphi models, RTL of every unit, self-checking testbench with twelve runs
(including a test-mode phase), constraints for both modes, floorplan, power grid,
placement, own clock trees kept within the macro channels, one
tie cell per tied pin, detailed routing without violations, fill and GDS, the full
sign-off run and the project's own checks on a layout made from an empty build
folder (run P10), the scan shift simulation on the final netlist, the four-state
check, the utilization and cell share checks, the egress rate on every seed 1 to 8,
the slot free rate in the specification, model and bench (the `timeout` run passes
on every seed), timing repair on the global routes with no overflow (run P13),
the `rq_ready` port budget, the lclk skew, setup and hold in every mode and corner and static IR on run P16's final layout, an ECO stage whose route ends without violations, the trim ECO of threshold voltage swaps, the port margins measured at every edge and corner, the hand-off views with their own checks, the integration notes and the plan as built,
and in the landing checks the sign-off of the sources with mutants, the model
tests, the four-state check, coverage, the flow through placement, the floorplan
check and the early sign-off of the placed database.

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
| `views/` | the abstract LEF and the SS, TT and FF timing models as `make views` wrote them from the last final layout |

## Tools

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout with its Python module (`PYTHON_EXE`), Python 3 with pytest, and rumur
(Debian package) for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks (`.ci/run`): sign-off of lock, design, bench, coverage and mutants beside the flow through placement, model tests, four-state check, floorplan check, early sign-off of the placed database |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make repair`, `make cts`, `make grt`, `make route`, `make final` | one flow stage each, rerun only when its inputs' content changes; databases in `build/pcie_rxtl/`, the GDS from `make final` |
| `make timing` | extracted timing of the routed database |
| `make eco`, `make trim`, `make cap`, `make final` | timing ECO on the routed database in three rounds (`ECO_ROUNDS`), each repaired in one session on the previous stage's own extraction, the third by sizing alone, and each detailed route in a new session for each attempt, of only the nets whose pins changed (it fails if any violation is left; `ECO_ROUTE=full` routes every net again); the trim ECO of threshold voltage swaps on the last round's database (no wire changes); the capacitance ECO, a buffer beside each driver that `CAP_DRIVERS` lists (`flow/eco_cap_drivers.txt`, empty for the present netlist; run P23's list is `runs/p23_cap_drivers.txt`, for the netlist of run P21 at commit dfb46a8), routed incrementally; and the final database from the trim ECO's; `make final FINAL_SOURCE=7_cap`, `7_eco3` or `7_route` takes another database instead |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF and Liberty per corner, both SDCs (`make check-views` checks the LEF and the models, `make check-views-broken` shows both checks failing on bad input) |
| `make signoff` | the full flow and the views, `signoff run` and the project's own checks on the final layout (`make own-checks` alone: scan shift, four-state, utilization, clock tree, cell shares, view checks) |
| `make xcheck` | four-state simulation after reset, with a broken copy that must fail |
| `make model` | both Murphi models (outside CI) |
| `make lint` | Verilator lint of the RTL |

`build/` is a scratch folder and is not committed.
