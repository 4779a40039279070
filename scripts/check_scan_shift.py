#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = sorted((ROOT / "models").glob("*.v"))
TESTBENCH = ROOT / "tests/scan/scan_shift_tb.sv"
CHAIN_COUNT = 16
FLOP_DELAY_NS = "0.05"


def fail(message):
    print(f"check_scan_shift: FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number} is not 'chain position instance cell domain': {line}")
        chain, position, instance, cell, domain = fields
        chains.setdefault(int(chain), []).append((int(position), instance, cell, domain))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    lengths = {}
    for chain, elements in chains.items():
        positions = [element[0] for element in sorted(elements)]
        if positions != list(range(len(positions))):
            fail(f"chain {chain} in {path} has gaps in its positions")
        flops = [element for element in elements if element[2].startswith("SDFH")]
        if not flops:
            fail(f"chain {chain} in {path} has no scan flop")
        lengths[chain] = len(flops)
    return lengths


# CELL LIBRARY
# Only the RVT models ship, so LVT and SLVT cells are copies of their RVT twin. Flop and latch
# outputs get a small delay, because in a zero-delay simulation a flop behind a deeper clock
# tree would otherwise capture its neighbour's new value. The $setuphold checks drive the
# delayed_* wires in a simulator with timing checks only, so they are assigned here.
def read_cell_models():
    models = {}
    for path in sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", text, re.S | re.M):
            models[match.group(2)] = match.group(0)
    if not models:
        fail(f"no cell models in {CELL_MODELS}")
    return models


def prepare_model(name, text):
    body = text
    if re.match(r"(DFF|SDF|DLL|DHL)", name):
        body, count = re.subn(r"buf \((QN?), (int_fwire_\w+)\);", rf"buf #{FLOP_DELAY_NS} (\1, \2);", body)
        if not count:
            fail(f"the model of {name} has no output buffer to delay")
    header = re.match(r"\s*module\s+\w+\s*\(([^)]*)\)", body)
    pins = [pin.strip() for pin in header.group(1).split(",")] if header else []
    delayed = [pin for pin in pins if re.search(rf"\bdelayed_{pin}\b", body)]
    if delayed:
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
        body = re.sub(r"(\n\s*// Function)", "\n" + assigns + r"\1", body, count=1)
    body = re.sub(r"specify.*?endspecify", "", body, flags=re.S)
    return body


def write_library(netlist_text, models, path):
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", netlist_text, re.M))
    lines = ["`timescale 1ns/10ps"]
    lines += [text for name, text in models.items() if text.lstrip().startswith("primitive")]
    for cell in sorted(used):
        twin = re.sub(r"_ASAP7_75t_(SL|L|R)$", "_ASAP7_75t_R", cell)
        if twin not in models:
            fail(f"no simulation model for {cell}")
        text = prepare_model(twin, models[twin])
        lines.append(text.replace(f"module {twin}", f"module {cell}", 1))
    path.write_text("\n\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path, help="chains.txt written by flow/scan_stitch.tcl")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan_shift")
    parser.add_argument("--top", default="pcie_rxtl")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    for needed in (arguments.netlist, arguments.chains, TESTBENCH):
        if not needed.is_file():
            fail(f"{needed} does not exist")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    if not MACRO_MODELS:
        fail(f"no macro models in {ROOT / 'models'}")

    lengths = read_chains(arguments.chains)
    netlist_text = arguments.netlist.read_text()
    if not re.search(rf"^module {arguments.top}\b", netlist_text, re.M):
        fail(f"{arguments.netlist} has no module {arguments.top}")
    arguments.work.mkdir(parents=True, exist_ok=True)
    library = arguments.work / "cells.v"
    write_library(netlist_text, read_cell_models(), library)
    lengths_file = arguments.work / "lengths.hex"
    lengths_file.write_text("".join(f"{lengths[chain]:x}\n" for chain in range(CHAIN_COUNT)))
    print(f"check_scan_shift: {CHAIN_COUNT} chains of {min(lengths.values())} to {max(lengths.values())} flops")

    binary = arguments.work / "scan_shift.vvp"
    sources = [str(TESTBENCH), str(arguments.netlist), str(library)] + [str(model) for model in MACRO_MODELS]
    try:
        build = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb"] + sources,
                               capture_output=True, text=True, timeout=arguments.timeout)
        if build.returncode:
            messages = (build.stdout + build.stderr).splitlines()
            fail("iverilog failed:\n" + "\n".join(messages[:40]))
        run = subprocess.run(["vvp", "-n", str(binary), f"+lengths={lengths_file}", f"+seed={arguments.seed}"],
                             capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s")
    output = run.stdout + run.stderr
    (arguments.work / "scan_shift.log").write_text(output)
    print("\n".join(line for line in output.splitlines() if line.startswith(("MISMATCH", "SCAN SHIFT"))))
    if run.returncode or not re.search(r"^SCAN SHIFT PASS \d+ bits compared", output, re.M):
        fail(f"see {arguments.work / 'scan_shift.log'}")
    print("check_scan_shift: PASS")


if __name__ == "__main__":
    main()
