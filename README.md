# pcie_rxtl

pcie_rxtl is the receive transaction layer of a PCIe Gen5 x8 root port, hardened
flat in ASAP7. It takes TLPs from the data link layer as 256-bit beats on lclk
(1.0 GHz), queues posted and non-posted requests in SRAM, reassembles the
completions of up to 256 outstanding reads in request order, and hands all three
classes to the fabric on fclk (1.2 GHz) under the PCIe ordering rules, with
relaxed-ordering and ID-based bypass. 22 SRAM macros hold the data, the headers,
the tag table and the egress FIFO. APB on pclk gives the control and status
registers, and 16 scan chains shift on sclk.

![routed layout of run P27](runs/route_p27.png)

The picture is the routed database of run P27 before its ECO rounds and fill; the
ECO rounds rerouted the nets that they changed (the first round every net, from the
same guides), so the final wires differ in detail (earlier pictures in runs/):
completion banks along the north edge with the monitor keep-out between banks 1
and 2, posted banks on the south edge, tag table and header queues in the west
column, egress register files east of bank 3. Supply straps are drawn over it.

## Targets and results

**Release 1.2 (run P27) is signed off by the command: `SIGNOFF PASS` with
`--release`.** Of the project's own checks, the clock tree report misses lclk's skew
and insertion delay, and the view check one arc of the SS timing model.

The figures below come from run P27, the layout of the present RTL (logic of commit
6f2e789) in the specification's outline, made from an empty build folder in a fresh
clone: synthesis to the second ECO round at commit cfb90df, the third ECO round at commit
734291a (23 nets freed before its route, runs/p27_eco3.rst), the capacitance ECO
and the final stage at 4507856, the views at cd9132b. Its full sign-off,
`signoff run signoff/pcie_rxtl.toml --record -j 13` at commit cd9132b with a clean
working tree (the command that `make signoff` runs), ended
`SIGNOFF FAIL pcie_rxtl (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, levels, faults, record`:
synthesis had merged the top Gray bit of the egress FIFO's published token pointer
into its binary register `token_published[4]`, which the crossing list did not name.
Commit 0f5a71b names it, and `--only crossings` on the same layout then passed 9 of
9. The release run, `signoff run signoff/pcie_rxtl.toml --release -j 14` on the same
layout at commit 99443e4 (the entry and the record of the full run committed, clean
working tree, 3,853 s), ended
`SIGNOFF PASS pcie_rxtl: 30 passed; not applicable: frozen, antenna, levels, faults`,
with every figure within the record (record 19 of 19). That layout is release 1.2
(tag v1.2). The specification's clock targets that the command does not judge are
not all met, though: the own clock tree report reads lclk's skew and insertion delay
over their limits, and the view check one SS arc over its tolerance (below).
The project's own checks were run on the same layout (`make own-checks`); the clock
tree report and the view check fail (below). Rows name another run where they are
not run P27's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, SS, 5% OCV, both modes | 0 at sign-off | met: func +11.6 ps at SS, +140.4 ps at TT, +199.9 ps at FF; shift +4,483.4 ps at SS (release 1.1: +3.6 ps) | sign-off slack; runs/p27_paths.txt |
| Hold slack, SS/TT/FF, both modes | 0 at sign-off | met: func +20.1 / +11.5 / +4.6 ps at SS / TT / FF, shift +17.3 / +10.1 / +1.8 ps | sign-off slack; runs/p27_paths.txt |
| Clock skew per domain | 80 ps | **missed on lclk**: 92.1 ps in both modes (the latest flops are completion bank 3's capture registers at up to 423.7 ps, the earliest order engine registers at 331.6 ps; release 1.1: 71.1 ps); fclk 27.7 ps, pclk 2.6 ps | `scripts/report_clock_tree.tcl` with sign-off's SS parasitics; runs/p27_signoff.rst |
| Insertion delay, lclk and fclk | 350 ps | **missed on lclk**: 423.7 ps in func (410.8 ps through sclk in shift; release 1.1: 395.8 ps, run P13: 393.3 ps); fclk 181.9 ps in func (286.4 ps through sclk in shift). Three attempts have missed lclk's limit: run P7's own trees, run P13's channel branches, and wide upper-level clock wires (trial R) | as above; runs/lclk_tree.rst |
| Clock slew | 60 ps | met on every clock pin in both modes (worst 46.6 ps at TT; sign-off clocks, 16 of 16 items) | sign-off clocks |
| Port budgets, SS/TT/FF | met at every edge | least setup margin 26.7 ps (west outputs at SS), least hold margin 1.8 ps (south scan inputs at FF in shift mode); port registers within 17.8 ps of their domain's mean arrival (sign-off clocks) | `scripts/port_margins.py` on sign-off's timing facts |
| SLVT share of cells | at most 35% | 16.1% (21,089 of 131,128 cells) | `scripts/report_cell_shares.tcl` on the final netlist |
| Hold and delay buffers | under 10% of standard-cell area | 1.59% (lclk 0.95%, macro inputs 0.58%, fclk 0.05%, pclk under 0.01%) | `scripts/report_cell_shares.tcl` on the final netlist |
| Starting utilization, outline | 54%, outline fixed at freeze | outline as frozen (die 68,821.7 um2, goal at most 68,822; core 315.900 x 210.600 um); cells and macros 57.5% of the core | `scripts/report_utilization.tcl`; sign-off goals |
| Power, workload run at TT | reported | 190.7 mW (sign-off power, workload activity; the macros at the specification's figures, 144.6 mW of it) | sign-off power |
| Static IR drop per rail | 2% | met: VDD 1.25% (8.74 mV), VSS 1.05% (7.33 mV), with the grid that gives every macro supply bar a via; estimates, since the macro powers are the specification's figures | sign-off ir |
| Slew and capacitance | the kit's limits | met at SS, TT and FF in both modes: worst slew 303.8 ps at SS (`wire2173/A`, limit 320), worst load 21.47 to 21.58 fF (`_137191_/Y`, limit 23.04) | sign-off electrical, 13 of 13 items |
| Global route overflow | 0 | 0 | run P27 global route |
| Detailed route, DRC, LVS | no violation | 0 router violations on the route and on every ECO route; sign-off drc, lvs, grid and routing pass | sign-off |
| Ingress rate, workload run | at least 252 Gb/s | 255.18 Gb/s | sign-off bench |
| Egress rate, workload run | at least 252 Gb/s | 254.54 Gb/s; 255.79 to 256.21 Gb/s in the four rate mixes of header-only and data TLPs on the RTL of ecc1eb2 (229.8 to 245.0 Gb/s before 96b4a62) | sign-off bench; doc/verification.rst |
| Completion to eg_, idle port | 13 lclk + 5 fclk periods (17.17 ns) | 15.96 ns worst | sign-off bench |
| Size | about 50,000 cells (ceiling 100,000) | 118,242 synthesized, of which 107,077 logic cells, buffers and ties aside, and 21,959 registers; 131,128 placed and routed without fill | sign-off size; `scripts/report_utilization.tcl` |
| Scan chains | 16, balanced within 10% | 16 chains of 1,370 to 1,371 flops; the shift simulation of the final netlist passes through every chain (1,035 bits compared in 1,435 sclk cycles) | `scripts/check_scan_shift.py` on the final netlist |
| Bench runs | all pass | 12 of 12 on the RTL, and every run on the synthesized and final netlists from four initial states each (sign-off gatesim, 24 of 24); seeds 1 to 8 on the RTL of ecc1eb2 with the rate mixes, the timeout race and the finish straddling a timeout (108 runs) | sign-off bench and gatesim; doc/verification.rst |
| Coverage | 90% of lines and branches | 99.88% of lines (1,631 of 1,633), 99.45% of branches (717 of 721), 3 points excluded with reasons | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (4 more proved equivalent) and 20 of 20; survivors 16 and 24 (State, below) | sign-off mutants |
| Equivalence, RTL to final netlist | equal | equal with scan_en and test_mode at 0 (21,959 registers, 313 outputs, 3,120 macro inputs) | sign-off equiv and rtl |
| Four-state outputs after reset | none unknown | none unknown, broken copy caught | `make xcheck` |
| Hand-off views | LEF, Liberty per corner, GDS, netlist, SPEF, SDC | built by `make views` from the final database, one session a corner; the committed LEF and models equal the rebuilt ones (sign-off rebuilt, 4 of 4); the LEF's 685 signal pins match the database; the models' 1,256 arcs a corner lie within 3.4 ps (TT) and 2.5 ps (FF) of the block's own port paths, but **at SS two arcs miss** the check's 1% tolerance: `rx_ready`'s clock-to-output is 452.4 / 452.6 ps in the model against 457.2 / 457.9 ps in the block (fall / rise) | `make views`, `make check-views` |

In the full sign-off run lock, rebuilt, size, design, structure, bench, coverage,
equiv, grid, mutants, gatesim, rtl, placement, lvs, drc, macros, parasitics,
electrical, slack, corners, power, clocks, exceptions, sdc, constrained, ir,
routing and goals passed, crossings failed as said above, and frozen, antenna,
levels, faults and record do not apply. The figures are in `runs/signoff.csv`
(`signoff run --record`), and the worst setup and hold path of each mode and corner
in `runs/p27_paths.txt` (cut from the sign-off timing reports by
`scripts/path_excerpts.py`). Of the own checks, the scan shift, four-state,
utilization, cell share, port margin and macro via checks and the LEF pin check
passed; the clock tree report fails on lclk's skew and insertion delay and the
model check on the two SS arcs, so `make signoff` exits with an error
(runs/p27_signoff.rst).

Release 1.1 (run P16, commit f1b156f) is the layout of the RTL before commit
96b4a62; its figures are in runs/runs.rst and runs/p16_paths.txt.

Run P27's flow differs from release 1.1's in nine places. The clock tree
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
69,517 um2, over the specification's outline (commit cfb90df). Run P27 added three
more. Its third ECO round's incremental route left one M3 spacing violation at the
lower edge of a completion bank 2 macro through its three rounds of violation repair,
so the 23 nets with M2 wires in that global route cell row lose their wires before
the route (`ECO_FREE_NETS_3` in the Makefile, names of that layout, written by
`scripts/nets_in_window.py`; commit 734291a, runs/p27_eco3.rst); a keep-out strip
along the macro edge was tried first and did not help. The trim ECO left one scan
flop's output net (29.9 fF of wire for loads within 20 um) at up to 367.2 ps of slew
on the flow's extraction, so the final stage takes the capacitance ECO, with a
BUFx4f beside that flop (`flow/eco_cap_drivers.txt`, `FINAL_SOURCE := 7_cap`, commit
4507856). And the crossing list names the published token pointer's binary register
(commit 0f5a71b).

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

A later commit changes one comment of the order engine (the completion timeout
bound, now as the Interface of pcie_rxtl, Completion timeout, states it); the logic
is that of commit 6f2e789.

The outline follows from the synthesized netlist of the
frozen commit with scan flops (16,441.9 um2 of standard cells, 115,904 cells with
the macros) and the 19,475.5 um2 of macros at 54% starting utilization and 3:2:

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 315.900 | 210.600 | 66,528.5 |
| Die | 320.220 | 214.920 | 68,821.7 |

## State

Release 1.2 is run P27's final layout of the present RTL (logic of commit 6f2e789)
in the specification's outline, signed off by the command (`SIGNOFF PASS` with `--release`
at commit 99443e4), with its views from `make views`. It misses the lclk skew (92.1
ps against 80) and insertion delay (423.7 ps against 350) of the own clock tree
report, and one SS model arc is 4.8 ps off the block (Targets and results, above);
these stand in `signoff/pending` as project rows.
Release 1.1 is the final layout of run P16 (commit f1b156f) and release 1.0 run
P15's (commit ad64204); both are layouts of the RTL before commit 96b4a62, without
the mends of that commit and the changes after it (RTL freeze, above), and neither
is signed off. Open, in the order it is taken:

- The lclk clock tree of run P27: skew 92.1 ps against 80 and insertion delay
  423.7 ps against 350 (own clock tree report with sign-off's SS parasitics). The
  latest flops are completion bank 3's capture registers (576 flops arrive after
  400 ps), the earliest order engine registers (331.6 ps); on release 1.1 the same
  report read 71.1 ps and 395.8 ps. The cause is not yet found; the next step is to
  compare the tree of bank 3's capture clock with release 1.1's and with the other
  banks' (runs/p27_signoff.rst). Three earlier attempts at the insertion delay have
  missed it (run P7's own trees, run P13's channel branches, wide upper-level clock
  wires in trial R), limited by the 166 um trunk from the lclk port to the root mux
  and the depth of the gate clones in the bank channels (runs/lclk_tree.rst).
- The SS timing model of run P27: `rx_ready`'s clock-to-output is 4.8 and 5.3 ps
  (fall, rise) earlier in the model than in the block, over the view check's 1%
  tolerance (`make check-views`); TT and FF are within 3.4 and 2.5 ps. Not yet
  explained.
- The design is about twice the size estimate (the plan, Sizing parameter).
- Mutants survive. On the RTL of commit 6f2e789 with the present bench, sign-off
  drew 54 mutants: 48 caught, 4 equivalent, and mutants 16 (`cache_at_head[10]`
  stuck at 0) and 24 (`completion_load` stuck at 1) survived; the three survivors
  of the frozen RTL are read as unseen at the ports in doc/verification.rst, for
  mutant 16 on a bound of 14 cached records read from the RTL and a scratch stress
  run, not on a proof.
- The timing ECO (`flow/eco.tcl`) passed its list of costly hold buffers to
  `remove_buffers` as one argument up to release 1.1; with more than one buffer
  in it, `get_cells` matches nothing and `remove_buffers` would take out every
  buffer of the block (seen in a scratch session: a list of two cells matched
  none). Each buffer is now its own argument. Runs P15 to P17 and the three ECO
  rounds of run P27 removed no buffer there (their lists were empty), so the new
  form has not yet run on a list of buffers.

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
the `rq_ready` port budget, the lclk skew on run P16's final layout (not on run
P27's, above), setup, hold, slew, capacitance and static IR in every mode and
corner on run P27's final layout with the power grid that gives every macro supply
bar a via, the final netlist of the present RTL simulated by every bench run (sign-off
gatesim), an ECO stage whose route ends without violations, the trim ECO of
threshold voltage swaps, the port margins measured at every edge and corner, the
hand-off views with their own checks (but for the two SS arcs above), the
integration notes (of release 1.1) and the plan as built,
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
| `make eco`, `make trim`, `make cap`, `make clock`, `make final` | timing ECO on the routed database in three rounds (`ECO_ROUNDS`), each repaired in one session on the previous stage's own extraction, the third by sizing alone, and each detailed route in a new session for each attempt, of only the nets whose pins changed (it fails if any violation is left; `ECO_ROUTE=full` routes every net again); the trim ECO of threshold voltage swaps on the last round's database (no wire changes); the capacitance ECO, a buffer beside each driver that `CAP_DRIVERS` lists (`flow/eco_cap_drivers.txt`, one scan flop of run P27's netlist; run P23's list is `runs/p23_cap_drivers.txt`, for the netlist of run P21 at commit dfb46a8), routed incrementally; the clock ECO (`flow/eco_clock.tcl`), which moves each clock tree branch buffer whose latest register arrives more than `CLOCK_ECO_MARGIN` (30 ps) after its domain's median one level up its tree, on the capacitance ECO's own extraction, routes the changed nets incrementally, and repairs setup by sizing and hold by buffers in one more ECO round (7_clk2); and the final database from that round's; `make final FINAL_SOURCE=7_cap`, `7_trim`, `7_eco3` or `7_route` takes another database instead (with an empty capacitance list, 7_trim). The third round frees the nets of `ECO_FREE_NETS_3` before its route, names of run P27's layout |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF and Liberty per corner, both SDCs (`make check-views` checks the LEF and the models, `make check-views-broken` shows both checks failing on bad input) |
| `make signoff` | the full flow and the views, `signoff run` and the project's own checks on the final layout (`make own-checks` alone: scan shift, four-state, utilization, clock tree, cell shares, view checks) |
| `make xcheck` | four-state simulation after reset, with a broken copy that must fail |
| `make model` | both Murphi models (outside CI) |
| `make lint` | Verilator lint of the RTL |

`build/` is a scratch folder and is not committed.
