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

The picture is the routed database of run P27 before its ECO rounds and fill. Run
P29, release 1.4, is that layout made again from an empty build folder with the power
grid stage that takes out two doubled via stacks, through the same ECO rounds as run
P27 and the clock ECO of run P28; the ECO rounds rerouted the nets that they changed
(the first round every net, from the same guides), so the final wires differ in detail
(earlier pictures in runs/): completion banks along the north edge with the monitor
keep-out between banks 1 and 2, posted banks on the south edge, tag table and header
queues in the west column, egress register files east of bank 3. Supply straps are
drawn over it.

## Targets and results

**Release 1.4 (run P29) is not signed off.** The command signs its layout off
(`SIGNOFF PASS`, below), but the project's own clock tree report reads lclk's
insertion delay at 388.8 ps against the specification's 350 ps. lclk's skew (56.5 ps)
is within its 80 ps. Its GDS passes the project's cut spacing check over the whole
die; the GDS of releases 1.2 and 1.3 fails it at two doubled via stacks of the supply
grid, which sign-off's drc, reading windows of the die, did not report (Detailed
route, DRC, LVS, below).

Run P29 is the layout of the present RTL (logic of commit 6f2e789) in the
specification's outline, made with the flow of commit 8ce656d from an empty build
folder in a fresh checkout, synthesis to the final stage and the views. It differs
from run P28 (release 1.3, run P27's layout carried on by the clock ECO;
runs/p28_clock_eco.rst says why and how) in the four supply grid via arrays that the
power grid stage now takes out: every stage's timing on the flow's extraction equals
runs P27 and P28, and its sign-off figures, its worst paths and its views (LEF and
the three timing models, byte for byte) equal run P28's. Its full sign-off,
`signoff run signoff/pcie_rxtl.toml --record -j 14` at commit 4486b00 with a clean
working tree (the command that `make signoff` runs, 4,483 s), ended
`SIGNOFF PASS pcie_rxtl: 29 passed; not applicable: frozen, antenna, levels, faults, record`,
and wrote to runs/signoff.csv the same 17 figures as run P28's full run.
The release run, `signoff run signoff/pcie_rxtl.toml --release -j 14` on the same
layout at the same commit (clean working tree, 4,785 s), ended
`SIGNOFF PASS pcie_rxtl: 30 passed; not applicable: frozen, antenna, levels, faults`,
with every figure within the record (record 19 of 19). That layout is release 1.4
(tag v1.4 on commit 4486b00; runs/p29_signoff.txt).
The project's own checks were run on the same layout (`make own-checks`, with the
full run's parasitics and timing facts). Rows name another run where they are not
run P29's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, SS, 5% OCV, both modes | 0 at sign-off | met: func +13.9 ps at SS, +133.2 ps at TT, +194.3 ps at FF; shift +4,468.6 ps at SS | sign-off slack; runs/p28_paths.txt |
| Hold slack, SS/TT/FF, both modes | 0 at sign-off | met: func +20.7 / +11.4 / +3.6 ps at SS / TT / FF, shift +20.7 / +11.4 / +5.0 ps | sign-off slack; runs/p28_paths.txt |
| Clock skew per domain | 80 ps | met: lclk 56.5 ps in both modes, fclk 27.7 ps, pclk 2.6 ps | `scripts/report_clock_tree.tcl` with sign-off's SS parasitics; runs/p28_clock_eco.rst |
| Insertion delay, lclk and fclk | 350 ps | **missed on lclk**: 388.8 ps in func (375.9 ps through sclk in shift); release 1.1 read 395.8 ps. The earliest lclk registers arrive at about 332 ps through the trunk from the port to the root mux and six buffer levels, so the limit asks for a shallower tree than the clock tree stage builds; three attempts at the tree have missed it (runs/lclk_tree.rst). fclk 181.9 ps in func (286.3 ps through sclk in shift) | as above |
| Clock slew | 60 ps | met on every clock pin in both modes (worst 46.6 ps at TT; sign-off clocks, 16 of 16 items) | sign-off clocks |
| Port budgets, SS/TT/FF | met at every edge | least setup margin 19.4 ps (west outputs at SS), least hold margin 3.6 ps (west inputs at FF); port registers within 19.2 ps of their domain's mean arrival (sign-off clocks) | `scripts/port_margins.py` on sign-off's timing facts |
| SLVT share of cells | at most 35% | 16.1% (21,103 of 131,237 cells) | `scripts/report_cell_shares.tcl` on the final netlist |
| Hold and delay buffers | under 10% of standard-cell area | 1.65% (lclk 1.00%, macro inputs 0.59%, fclk 0.05%, pclk under 0.01%) | `scripts/report_cell_shares.tcl` on the final netlist |
| Starting utilization, outline | 54%, outline fixed at freeze | outline as frozen (die 68,821.7 um2, goal at most 68,822; core 315.900 x 210.600 um); cells and macros 57.5% of the core | `scripts/report_utilization.tcl`; sign-off goals |
| Power, workload run at TT | reported | 190.7 mW (sign-off power, workload activity; the macros at the specification's figures, 144.6 mW of it) | sign-off power |
| Static IR drop per rail | 2% | met: VDD 1.25% (8.74 mV), VSS 1.05% (7.33 mV), with the grid that gives every macro supply bar a via; estimates, since the macro powers are the specification's figures | sign-off ir |
| Slew and capacitance | the kit's limits | met at SS, TT and FF in both modes: worst slew 299.9 ps at SS (`_157968_/B`, limit 320), worst load 21.47 to 21.58 fF (`_137191_/Y`, limit 23.04) | sign-off electrical, 13 of 13 items |
| Global route overflow | 0 | 0 | run P29 global route |
| Detailed route, DRC, LVS | no violation | none found: 0 router violations on the route and on every ECO route; sign-off drc, lvs, grid and routing pass, its drc on 146 of the die's 726 windows; over the whole die the cut spacing check passes (693,253 cuts on V4 to V9, runs/p29_cut_spacing.txt), and the deck's other rules are not run outside sign-off's windows (`signoff/pending`, row cut_spacing). The GDS of releases 1.2 and 1.3 breaks V7.S.1-2-3 (45 nm) at (3.9, 69.4) and (25.8, 69.4) um, where two VSS M7 straps end over the header queue's top edge and the core grid and the register files' grid each put an M6-M7 and an M7-M8 array on the crossing, 4 and 2 nm apart: V6 cuts overlap, merged V7 cuts stand 44 nm apart (the cut spacing check on the power grid stage of that flow, rerun at commit 8ce656d's parent: 14 V6 and 42 V7 groups of overlapping cuts) | sign-off; `scripts/check_cut_spacing.py` |
| Ingress rate, workload run | at least 252 Gb/s | 255.18 Gb/s | sign-off bench |
| Egress rate, workload run | at least 252 Gb/s | 254.54 Gb/s; 255.79 to 256.21 Gb/s in the four rate mixes of header-only and data TLPs on the RTL of ecc1eb2 (229.8 to 245.0 Gb/s before 96b4a62) | sign-off bench; doc/verification.rst |
| Completion to eg_, idle port | 13 lclk + 5 fclk periods (17.17 ns) | 15.96 ns worst | sign-off bench |
| Size | about 50,000 cells (ceiling 100,000) | 118,242 synthesized, of which 107,077 logic cells, buffers and ties aside, and 21,959 registers; 131,237 placed and routed without fill | sign-off size and placement |
| Scan chains | 16, balanced within 10% | 16 chains of 1,370 to 1,371 flops; the shift simulation of the final netlist passes through every chain (1,035 bits compared in 1,435 sclk cycles) | `scripts/check_scan_shift.py` on the final netlist |
| Bench runs | all pass | 12 of 12 on the RTL, and every run on the synthesized and final netlists from four initial states each (sign-off gatesim, 24 of 24); seeds 1 to 8 on the RTL of ecc1eb2 with the rate mixes, the timeout race and the finish straddling a timeout (108 runs) | sign-off bench and gatesim; doc/verification.rst |
| Coverage | 90% of lines and branches | 99.88% of lines (1,631 of 1,633), 99.45% of branches (717 of 721), 3 points excluded with reasons | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (4 more proved equivalent) and 20 of 20; survivors 16 and 24 (State, below) | sign-off mutants |
| Equivalence, RTL to final netlist | equal | equal with scan_en and test_mode at 0 (21,959 registers, 313 outputs, 3,120 macro inputs) | sign-off equiv and rtl |
| Four-state outputs after reset | none unknown | none unknown, broken copy caught | `make xcheck` |
| Hand-off views | LEF, Liberty per corner, GDS, netlist, SPEF, SDC | built by `make views` from the final database, one session a corner; the committed LEF and models equal the rebuilt ones (sign-off rebuilt, 4 of 4); the LEF's 685 signal pins match the database; the models' 1,256 arcs a corner lie within 0.57 ps (SS), 0.84 ps (TT) and 0.69 ps (FF) of the block's own port paths, each output arc read at its pin's own capacitance, as the top's timer reads it | `make views`, `make check-views` |

In the full sign-off run lock, rebuilt, size, design, structure, bench, coverage,
equiv, grid, mutants, gatesim, rtl, placement, lvs, drc, macros, parasitics,
electrical, slack, corners, power, clocks, exceptions, sdc, constrained, crossings,
ir, routing and goals passed, and frozen, antenna, levels, faults and record do not
apply. The figures are in `runs/signoff.csv` (`signoff run --record`), and the worst
setup and hold path of each mode and corner in `runs/p28_paths.txt` (cut from the
sign-off timing reports by `scripts/path_excerpts.py`; run P29's reports give the
same excerpts, byte for byte). Of the own checks, the scan shift, four-state,
utilization, cell share, port margin, macro via and cut spacing checks, the LEF pin
check and the model check at SS, TT and FF passed; the clock tree report fails on
lclk's insertion delay, so `make signoff` exits with an error.
`make check-cut-spacing-broken` fails, as it must, on run P29's GDS with one V7 cut
planted 44 nm from another.

Release 1.3 is run P28's final layout (commit f843e97), release 1.2 run P27's
(commit 99443e4), and release 1.1 run P16's (commit f1b156f), a layout of the RTL
before commit 96b4a62; their figures are in runs/runs.rst, runs/p28_clock_eco.rst,
runs/p27_signoff.rst and runs/p16_paths.txt. The GDS of releases 1.2 and 1.3 breaks
the kit's V7 spacing at the two doubled via stacks; that of release 1.1 was not
measured by the cut spacing check.

After the route, the flow repairs the layout in stages, each on the previous stage's
own extraction and each routed in a new OpenROAD session for each attempt
(`scripts/eco_route.sh`), so that a stop on a pin without access point restarts clean
with that pin's net freed. Three timing ECO rounds come first: the first routes every
net again from its global route, the second only the nets whose pins changed, the
third by sizing alone, after freeing the 23 nets of `ECO_FREE_NETS_3` (names of run
P27's layout, runs/p27_eco3.rst); a pin swap or a new buffer is timed there without
its wire, which is why the third round sizes only (runs/p20_eco_rounds.rst); each
round buffers hold. Then the
trim ECO swaps threshold voltages alone, the capacitance ECO puts a BUFx4f beside
the one scan flop of `flow/eco_cap_drivers.txt` (runs/p25_release.rst,
runs/p27_signoff.rst), and the clock ECO moves each clock tree branch buffer whose
latest register comes more than 30 ps after its domain's median one level up its
tree, followed by one more round that sizes for slew and setup and buffers hold
(runs/p28_clock_eco.rst).
The clock tree stage gives each group of up to 8 clock gate clones a scan enable buffer
of its own, and the power grid gives every M4 supply bar of every macro a via to M5
(`scripts/check_macro_vias.tcl` checks it). The floorplan keeps the outline as fixed at
the RTL freeze (core 315.900 x 210.600 um).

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

Release 1.4 is run P29's final layout of the present RTL (logic of commit 6f2e789)
in the specification's outline, with its views from `make views`. The command signs
it off (Targets and results, above), but it is **not signed off**: the own clock tree
report reads lclk's insertion delay at 388.8 ps against 350, which stands in
`signoff/pending` as a project row. Its GDS passes the cut spacing check over the
whole die; sign-off's drc reads windows of the die, which stands in `signoff/pending`
as row cut_spacing, a 'tool:' row, with `make pdn` measuring the supply grid's cuts
and `make own-checks` the final GDS's in its place. Release 1.3 (run P28, commit
f843e97) and release 1.2 (run P27, commit 99443e4) are the same layout with the two
doubled via stacks that break the kit's V7 spacing, 1.2 before the clock ECO;
release 1.1 (run P16, commit f1b156f) and release 1.0 (run P15, commit ad64204) are
layouts of the RTL before commit 96b4a62. None of them is signed off. Open, in the
order it is taken:

- lclk's insertion delay, 388.8 ps against 350. The earliest lclk registers arrive at
  about 332 ps through the 166 um trunk from the lclk port to the root mux and six
  buffer levels below it, so the limit asks for a shallower tree than the clock tree
  stage builds, which only a new clock tree and a new layout can give. Three attempts
  at the tree have missed it (run P7's own trees, run P13's channel branches, wide
  upper-level clock wires in trial R; runs/lclk_tree.rst).
- The clock ECO moves whole branches by one tree level: on run P28 its four moves
  took their leaf drivers 22 to 53 ps earlier on average, the rest of the lclk tree
  came 5.5 ps later on average under the added load, and the moves cost a sizing and
  hold round of 109 hold buffers. The clock tree stage still builds the trees that
  need it; folding the same rule into that stage, on global-route parasitics, has not
  been tried.
- The design is about twice the size estimate (the plan, Sizing parameter).
- Mutants survive. On the RTL of commit 6f2e789 with the present bench, sign-off
  drew 54 mutants: 48 caught, 4 equivalent, and mutants 16 (`cache_at_head[10]`
  stuck at 0) and 24 (`completion_load` stuck at 1) survived; the three survivors
  of the frozen RTL are read as unseen at the ports in doc/verification.rst, for
  mutant 16 on a bound of 14 cached records read from the RTL and a scratch stress
  run, not on a proof.
- The timing ECO (`flow/eco.tcl`) passes its list of costly hold buffers to
  `remove_buffers` one buffer an argument (one argument for the whole list, as up to
  release 1.1, matched no cell in a scratch session, so `remove_buffers` would have
  taken out every buffer of the block). No ECO round since, the last being run P29's,
  has found a hold buffer to remove, so this form has not yet run on a list of
  buffers.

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
the `rq_ready` port budget, the lclk skew (runs P28 and P29, by the clock ECO), setup, hold,
slew, capacitance and static IR in every mode and corner on run P29's final layout
with the power grid that gives every macro supply bar a via, the supply grid without
doubled via arrays and its V4 to V9 cut spacing measured over the whole die (run P29), the final netlist of
the present RTL simulated by every bench run (sign-off gatesim), the ECO stages
whose routes end without violations, the trim ECO of threshold voltage swaps, the
port margins measured at every edge and corner, the hand-off views with their own
checks at SS, TT and FF, the integration notes of release 1.4 and the plan as built,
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
| `scripts/` | own checks and reports (floorplan, scan shift, utilization, clock tree, cell shares, macro vias, cut spacing, path excerpts of the sign-off timing reports) |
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
| `make test` | the landing checks (`.ci/run`): sign-off of lock, design, bench, coverage and mutants beside the flow through placement, model tests, four-state check, floorplan check, the cut spacing check failing on a planted cut, early sign-off of the placed database |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make repair`, `make cts`, `make grt`, `make route`, `make final` | one flow stage each, rerun only when its inputs' content changes; databases in `build/pcie_rxtl/`, the GDS from `make final`; `make pdn` also measures the supply grid's V4 to V9 cuts (`scripts/check_cut_spacing.py`) and fails on any too close |
| `make timing` | extracted timing of the routed database |
| `make eco`, `make trim`, `make cap`, `make clock`, `make final` | timing ECO on the routed database in three rounds (`ECO_ROUNDS`), each repaired in one session on the previous stage's own extraction, the third by sizing alone, and each detailed route in a new session for each attempt, of only the nets whose pins changed (it fails if any violation is left; `ECO_ROUTE=full` routes every net again); the trim ECO of threshold voltage swaps on the last round's database (no wire changes); the capacitance ECO, a buffer beside each driver that `CAP_DRIVERS` lists (`flow/eco_cap_drivers.txt`, one scan flop of run P27's netlist; run P23's list is `runs/p23_cap_drivers.txt`, for the netlist of run P21 at commit dfb46a8), routed incrementally; the clock ECO (`flow/eco_clock.tcl`), which moves each clock tree branch buffer whose latest register arrives more than `CLOCK_ECO_MARGIN` (30 ps) after its domain's median one level up its tree, on the capacitance ECO's own extraction, routes the changed nets incrementally, and repairs setup by sizing and hold by buffers in one more ECO round (7_clk2); and the final database from that round's; `make final FINAL_SOURCE=7_cap`, `7_trim`, `7_eco3` or `7_route` takes another database instead (with an empty capacitance list, 7_trim). The third round frees the nets of `ECO_FREE_NETS_3` before its route, names of run P27's layout |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF and Liberty per corner, both SDCs (`make check-views` checks the LEF and the models, `make check-views-broken` shows both checks failing on bad input) |
| `make signoff` | the full flow and the views, `signoff run` and the project's own checks on the final layout (`make own-checks` alone: scan shift, four-state, utilization, clock tree, cell shares, view checks, port margins, macro vias, cut spacing of the final GDS; `make check-cut-spacing-broken` shows the cut spacing check failing on a planted cut) |
| `make xcheck` | four-state simulation after reset, with a broken copy that must fail |
| `make model` | both Murphi models (outside CI) |
| `make lint` | Verilator lint of the RTL |

`build/` is a scratch folder and is not committed.
