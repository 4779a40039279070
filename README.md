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

The picture is the placed database of run P2 (see runs/runs.rst): completion
banks along the north edge with the monitor keep-out between banks 1 and 2,
posted banks on the south edge, tag table and header queues in the west column,
egress register files in the east strip.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), on
the RTL of commit d0e2ea8 or later as each run says. Nothing is signed off yet:
the flow has reached placement, and clock trees, routing and the full sign-off run
are still to come. Timing before the clock tree uses ideal clocks and placement
parasitic estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| lclk setup slack, SS, placed | at least -50 ps at placement, 0 at sign-off | -594 ps (legal placement, before repair) | run P4 |
| fclk setup slack, SS, placed | at least -42 ps at placement, 0 at sign-off | -69 ps (legal placement, before repair) | run P4 |
| Hold, SS/TT/FF, both modes | 0 ps | not run (no clock tree yet) | |
| Clock skew per domain | 80 ps | not run | |
| Insertion delay, lclk and fclk | 350 ps | not run | |
| SLVT share of cells | at most 35% | 8.6% | run P3, `scripts/report_cell_shares.tcl` |
| Hold and delay buffers | under 10% of standard-cell area | 0% (none before the clock tree) | run P3 |
| Starting utilization | 54% | 53.9% (core 313.9 x 209.3 um) | run P3 floorplan |
| Static IR drop per rail | 2% | not run | |
| Ingress rate, workload run | at least 252 Gb/s | 255.2 Gb/s | bench, commit d0e2ea8 |
| Egress rate, workload run | at least 252 Gb/s | 252.1 Gb/s | bench, commit d0e2ea8 |
| Completion to eg_, idle port | 13 lclk + 5 fclk periods (17.17 ns) | 15.96 ns worst | bench `latency`, commit d0e2ea8 |
| Size | about 50,000 cells (ceiling 100,000) | 107,391 synthesized, about 116,000 placed | synthesis at commit d0e2ea8, run P3 |
| Scan chains | 16, balanced within 10% | 16 chains of 1,304 to 1,305 flops, one across all three domains | run P3 |
| Bench runs | all pass | 11 of 12; `bank_conflict` misses its throughput check | commit d0e2ea8 |


## State

Open work, in the order it is taken:

- Setup timing at placement. The worst paths are the order engine's head release
  (window compare and release actions); the window compare is being moved into a
  registered flag. See runs P3 and P4.
- `bank_conflict`: when more than 16 reads finish behind the head, their records
  are read back from the tag table one at a time (listed in `signoff/pending`).
- The design is about twice the size estimate (see the plan, Sizing parameter).
- Clock trees, routing, GDS and the full sign-off run in both modes (`flow/cts.tcl`
  and `flow/route.tcl` are written but not yet run on the full design), the scan
  shift simulation and the four-state run after reset.

Closed: specification, review table, reference model and Murphi models, RTL of
every unit, self-checking testbench with twelve runs, constraints for both modes,
floorplan, power grid and placement stages, the floorplan check and the early
sign-off of the placed database in CI.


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
| `doc/` | plan, interface, units, design review, verification notes |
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
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make route` | one flow stage each, rerun only when its inputs' content changes; databases in `build/pcie_rxtl/` |
| `make model` | both Murphi models (outside CI) |
| `make lint` | Verilator lint of the RTL |

`build/` is a scratch folder and is not committed.
