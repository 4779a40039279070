# pcie_rxtl

pcie_rxtl is the receive transaction layer of a PCIe Gen5 x8 root port, hardened
flat in ASAP7. It takes TLPs from the data link layer as 256-bit beats on lclk
(1.0 GHz), queues posted and non-posted requests in SRAM, reassembles the
completions of up to 256 outstanding reads in request order, and hands all three
classes to the fabric on fclk (1.2 GHz) under the PCIe ordering rules, with
relaxed-ordering and ID-based bypass. 22 SRAM macros hold the data, the headers,
the tag table and the egress FIFO. APB on pclk gives the control and status
registers, and 16 scan chains shift on sclk.

![placed layout](runs/place.png)

The picture is the placed and repaired database of run P5 (see runs/runs.rst):
completion banks along the north edge with the monitor keep-out between banks 1 and 2,
posted banks on the south edge, tag table and header queues in the west column,
egress register files in the east strip. Supply straps are drawn over it.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). The
flow has reached placement with setup met and a first clock tree; routing and the
full sign-off run are still to come, so nothing is signed off. Timing before the
clock tree uses ideal clocks and placement parasitic estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| lclk setup slack, SS, 5% OCV | at least -50 ps at placement, 0 at sign-off | +0.3 ps after placement repair (-165 ps before) | run P5, commit b7b9795 |
| fclk setup slack, SS, 5% OCV | at least -42 ps at placement, 0 at sign-off | +0.6 ps after placement repair | run P5 |
| Hold, SS/TT/FF, both modes | 0 ps | -174 ps worst after the first clock trees and hold repair, on shift paths | run P6 (placement estimates) |
| Clock skew per domain | 80 ps | lclk 345 ps, fclk 68 ps, pclk 2 ps | run P6, slow corner, placement estimates |
| Insertion delay, lclk and fclk | 350 ps | lclk 749 ps, fclk 288 ps | run P6 |
| SLVT share of cells | at most 35% | 12.6% | run P5, `scripts/report_cell_shares.tcl` |
| Hold and delay buffers | under 10% of standard-cell area | 4.9% after the first clock trees | run P6 |
| Starting utilization | 54% | 54% by the outline rule, 55% after repair (core 312.3 x 208.2 um) | run P5 |
| Static IR drop per rail | 2% | not run | |
| Ingress rate, workload run | at least 252 Gb/s | 255.2 Gb/s | bench of commit 00fd4d4 (RTL of b7b9795) |
| Egress rate, workload run | at least 252 Gb/s | 252.1 Gb/s | bench of commit 00fd4d4 (RTL of b7b9795) |
| Completion to eg_, idle port | 13 lclk + 5 fclk periods (17.17 ns) | 15.96 ns worst | bench `latency` of commit 00fd4d4 |
| Size | about 50,000 cells (ceiling 100,000) | 107,706 synthesized, 112,316 placed | run P5 |
| Scan chains | 16, balanced within 10% | 16 chains of 1,311 to 1,312 flops, one across all three domains | run P5 |
| Bench runs | all pass | 11 of 12; `bank_conflict` misses its throughput check | bench of commit 00fd4d4 |

## State

Open work, in the order it is taken:

- Clock trees: the first lclk tree (run P6) has 749 ps of insertion and 345 ps of
  skew against 350 and 80, because the gated branches are not balanced, and hold
  is 174 ps short on shift paths. Then routing, GDS and the full sign-off run in
  both modes; `flow/route.tcl` is written but has not run, and the scan shift
  simulation and the four-state run after reset wait for a final netlist.
- `bank_conflict`: when more than 16 reads finish behind the head, their records
  are read back from the tag table one at a time (listed in `signoff/pending`).
- A known fault found by reasoning, not yet by a test: the 8-bit posted stamps
  can wrap for a read that finishes behind the head while more than 128 posted
  TLPs pass (the plan, Completion latency).
- The design is about twice the size estimate (the plan, Sizing parameter).
- The tag table takes an announce at most every other cycle; the order engine now
  counts an allocation in flight, so that bubble can go.
- Mutants and coverage are not yet in the landing checks, since one bench run
  still fails.

Closed: specification and review table, reference model and Murphi models, RTL of
every unit, self-checking testbench with twelve runs, constraints for both modes,
floorplan, power grid and placement stages with setup met at placement, the
floorplan check and the early sign-off of the placed database in the landing
checks.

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
| `scripts/` | own checks and reports (floorplan, scan shift, clock tree, cell shares) |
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
| `make test` | the landing checks (`.ci/run`): sign-off of lock, design and bench, model tests, flow through placement, floorplan check, early sign-off of the placed database |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make repair`, `make cts`, `make route` | one flow stage each, rerun only when its inputs' content changes; databases in `build/pcie_rxtl/` |
| `make model` | both Murphi models (outside CI) |
| `make lint` | Verilator lint of the RTL |

`build/` is a scratch folder and is not committed.
