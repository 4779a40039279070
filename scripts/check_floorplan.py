#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
MACRO_MASTERS = ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64"]

UTILIZATION = 0.54
UTILIZATION_BELOW = 0.04       # placement only adds cells
UTILIZATION_ABOVE = 0.06       # scan stitch and placement repair
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
KEEPOUT_SIZE_UM = 12.0
KEEPOUT_NORTH_UM = 10.0        # top edge at most this far below the core's north edge
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
MACRO_ORIENTATIONS = {"R0", "MY"}
MACRO_SPACING_UM = 14.0
TOP_SIGNAL_LAYER = 7
CHAIN_COUNT = 16
CHAIN_BALANCE = 0.10

# Sides that the requirements fix; clocks and resets go where the flow's pin settings put them.
REQUIRED_SIDES = [
    ("rx_*", "west"), ("rq_*", "west"), ("fc_*", "west"),
    ("eg_*", "east"),
    ("apb_*", "south"), ("scan_*", "south"), ("test_mode", "south"),
]
FLEXIBLE_PORTS = ["lclk", "fclk", "pclk", "sclk", "lrst_n", "frst_n", "prst_n"]
REGION_SIDES = {"left": "west", "right": "east", "bottom": "south", "top": "north"}

# DATABASE DUMP
# openroad reads the design and prints one line per object. Chains are traced there, through
# buffers, delay cells and lockup latches, from scan_in[i] to scan_out[i].
DUMP = r"""
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }

set die [$block getDieArea]
set core [$block getCoreArea]
puts "DIE [box $die]"
puts "CORE [box $core]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "MACRO" : "CELL"}]
    puts "$kind [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
}
foreach blockage [$block getBlockages] {
    puts "BLOCKAGE [expr {[$blockage isSoft] ? "soft" : "hard"}] [box [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    puts "OBSTRUCTION [[$shape getTechLayer] getName] [box $shape]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set layer "-"
    set shape ""
    foreach pin [$bterm getBPins] {
        foreach b [$pin getBoxes] {
            set layer [[$b getTechLayer] getName]
            set shape [box $b]
        }
    }
    if {$shape eq ""} { set shape "- - - -" }
    puts "PIN [$bterm getName] [$bterm getIoType] $layer $shape"
}

proc passes {inst} {
    return [regexp {^(BUF|HB|DLL)} [[$inst getMaster] getName]]
}

proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list PORT [$bterm getName] {}] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend found [list FLOP $inst [dict keys $seen]]
            } elseif {[passes $inst] && $pin in {A D}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

proc latched {nets} {
    foreach name $nets {
        set net [$::block findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match DLL* [[[$iterm getInst] getMaster] getName]]} { return 1 }
        }
    }
    return 0
}

proc domain {inst} {
    set property [odb::dbStringProperty_find $inst scan_domain]
    return [expr {$property eq "NULL" ? "-" : [$property getValue]}]
}

for {set index 0} {$index < 16} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "CHAIN $index BROKEN no net on scan_in\[$index\]"
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set previous ""
    set visited {}
    set status ""
    while {$status eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set status "BROKEN [llength $loads] scan loads after [llength $flops] flops"
            break
        }
        lassign [lindex $loads 0] kind target path
        if {$kind eq "PORT"} {
            set status [expr {$target eq "scan_out\[$index\]" ? "END" : "BROKEN ends on $target"}]
            break
        }
        if {[dict exists $visited [$target getName]]} {
            set status "BROKEN loops at [$target getName]"
            break
        }
        dict set visited [$target getName] 1
        set change ""
        if {$previous ne "" && [domain $previous] ne [domain $target]} {
            set change [expr {[latched $path] ? "latched" : "unlatched"}]
        }
        lappend flops [list [$target getName] [domain $target] $change]
        set previous $target
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            set status "BROKEN [$target getName] drives nothing"
        }
    }
    set domains [lsort -unique [lmap flop $flops {lindex $flop 1}]]
    set unlatched [llength [lsearch -all -index 2 $flops unlatched]]
    puts "CHAIN $index $status flops=[llength $flops] domains=[join $domains ,] unlatched=$unlatched"
}
"""


def fail_to_run(message):
    print(f"check_floorplan: FAIL: {message}")
    sys.exit(1)


def dump_design(design):
    if not shutil.which("openroad"):
        fail_to_run("openroad is not installed")
    if design.suffix == ".odb":
        load = f"read_db {{{design}}}\n"
    elif design.suffix == ".def":
        lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef"]
        lefs += sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
        lefs += [PLATFORM / f"lef/{master}.lef" for master in MACRO_MASTERS]
        load = "".join(f"read_lef {{{lef}}}\n" for lef in lefs) + f"read_def {{{design}}}\n"
    else:
        fail_to_run(f"{design} is neither an .odb nor a .def")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(load + DUMP)
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                             capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail_to_run("openroad ran past 30 minutes")
    finally:
        os.unlink(script.name)
    if run.returncode:
        fail_to_run(f"openroad could not read {design}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    return run.stdout.splitlines()


def parse_dump(lines):
    design = {"cells": [], "macros": [], "blockages": [], "obstructions": [], "pins": [], "chains": {}}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        tag = fields[0]
        if tag in ("DIE", "CORE"):
            design[tag.lower()] = tuple(map(float, fields[1:5]))
        elif tag in ("CELL", "MACRO"):
            entry = {"name": fields[1], "master": fields[2], "orient": fields[3], "status": fields[4],
                     "box": tuple(map(float, fields[5:9]))}
            design["macros" if tag == "MACRO" else "cells"].append(entry)
        elif tag == "BLOCKAGE":
            design["blockages"].append({"hard": fields[1] == "hard", "box": tuple(map(float, fields[2:6]))})
        elif tag == "OBSTRUCTION":
            design["obstructions"].append({"layer": fields[1], "box": tuple(map(float, fields[2:6]))})
        elif tag == "PIN":
            box = None if fields[4] == "-" else tuple(map(float, fields[4:8]))
            design["pins"].append({"name": fields[1], "direction": fields[2], "layer": fields[3], "box": box})
        elif tag == "CHAIN":
            design["chains"][int(fields[1])] = " ".join(fields[2:])
    for needed in ("die", "core"):
        if needed not in design or area(design[needed]) <= 0:
            fail_to_run(f"the design has no {needed} area")
    return design


# FLOW SETTINGS
def read_flow_settings(flow):
    text = ""
    for path in sorted(flow.glob("*.tcl")):
        text += path.read_text() + "\n"
    if not text:
        fail_to_run(f"no flow scripts in {flow}")
    settings = {"pin_sides": [], "pin_layers": [], "routing": {}}
    for match in re.finditer(r"set_io_pin_constraint\s+-pin_names\s+\[\w+\s+\{([^}]*)\}\]\s+-region\s+(left|right|top|bottom):", text):
        for pattern in match.group(1).split():
            settings["pin_sides"].append((pattern, REGION_SIDES[match.group(2)]))
    for match in re.finditer(r"place_pins\b[^\n]*?-hor_layers\s+(\S+)\s+-ver_layers\s+(\S+)", text):
        settings["pin_layers"] += [match.group(1), match.group(2)]
    for match in re.finditer(r"set_routing_layers\b([^\n]*)", text):
        for kind, low, high in re.findall(r"-(signal|clock)\s+(M\d)-(M\d)", match.group(1)):
            settings["routing"][kind] = (low, high)
    for name in ("utilization", "aspect"):
        match = re.search(rf"^set {name} ([\d.]+)", text, re.M)
        settings[name] = float(match.group(1)) if match else None
    return settings


# GEOMETRY
def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-3 and
            min(first[3], second[3]) - max(first[1], second[1]) > 1e-3)


def covers(outer, inner, slack=1e-3):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def covered_by_blockages(region, blockages):
    step = 0.5
    y = region[1] + step / 2
    while y < region[3]:
        x = region[0] + step / 2
        while x < region[2]:
            if not any(b["hard"] and covers(b["box"], (x, y, x, y)) for b in blockages):
                return False
            x += step
        y += step
    return True


def pin_side(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.5 else "inside"


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
        if not passed:
            self.failures += 1


# CHECKS
def check_utilization(design, settings, report):
    core = design["core"]
    logic = [cell for cell in design["cells"] if not re.match(r"(TAPCELL|FILLER|DECAP)", cell["master"])]
    used = sum(area(cell["box"]) for cell in logic) + sum(area(macro["box"]) for macro in design["macros"])
    utilization = used / area(core)
    low, high = UTILIZATION - UTILIZATION_BELOW, UTILIZATION + UTILIZATION_ABOVE
    report.item("utilization", low <= utilization <= high,
                f"{100 * utilization:.1f}% of the core in cells and macros (outline rule {100 * UTILIZATION:.0f}%, "
                f"band {100 * low:.0f} to {100 * high:.0f}%)")
    report.item("outline_rule", settings["utilization"] == UTILIZATION and settings["aspect"] == ASPECT,
                f"flow sizes the core at utilization {settings['utilization']} and aspect {settings['aspect']}")
    width, height = core[2] - core[0], core[3] - core[1]
    report.item("aspect", abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                f"core {width:.2f} x {height:.2f} um, {width / height:.3f} (3:2 within {ASPECT_TOLERANCE})")


def check_keepout(design, report):
    core = design["core"]
    found = [b["box"] for b in design["blockages"] if b["hard"]
             and abs(b["box"][2] - b["box"][0] - KEEPOUT_SIZE_UM) < 0.1
             and abs(b["box"][3] - b["box"][1] - KEEPOUT_SIZE_UM) < 0.1]
    if len(found) != 1:
        report.item("keepout", False, f"{len(found)} hard placement blockages of {KEEPOUT_SIZE_UM:g} x {KEEPOUT_SIZE_UM:g} um, not one")
        return
    box = found[0]
    north = core[3] - box[3]
    off_centre = abs((box[0] + box[2]) / 2 - (core[0] + core[2]) / 2)
    report.item("keepout_place", covers(core, box) and 0 <= north <= KEEPOUT_NORTH_UM and off_centre > 1.0,
                f"at ({box[0]:.2f}, {box[1]:.2f}), {north:.2f} um below the north edge, {off_centre:.2f} um off centre")
    inside = [cell["name"] for cell in design["cells"] + design["macros"] if overlap(cell["box"], box)]
    report.item("keepout_cells", not inside, f"{len(inside)} cells inside" + (f": {', '.join(inside[:5])}" if inside else ""))
    missing = [layer for layer in KEEPOUT_LAYERS
               if not any(o["layer"] == layer and covers(o["box"], box) for o in design["obstructions"])]
    report.item("keepout_layers", not missing, "M1 to M4 blocked" if not missing else f"not blocked on {', '.join(missing)}")


def check_macros(design, report):
    macros = design["macros"]
    if not macros:
        report.item("macros", False, "no macro in the design")
        return
    wrong = [f"{m['name']} {m['orient']}" for m in macros if m["orient"] not in MACRO_ORIENTATIONS]
    report.item("orientation", not wrong, f"{len(macros)} macros, all R0 or MY" if not wrong else f"not R0 or MY: {', '.join(wrong)}")

    # Gaps between facing macros, and between a macro and the core edge, are flush or 14 um
    # wide, or else covered by a hard placement blockage, because rows there get no taps.
    core = design["core"]
    gaps = []
    for first in macros:
        a = first["box"]
        for second in macros:
            b = second["box"]
            if first is second:
                continue
            if min(a[3], b[3]) > max(a[1], b[1]) and b[0] >= a[2] - 1e-3:
                gaps.append((f"{first['name']} | {second['name']}", (a[2], max(a[1], b[1]), b[0], min(a[3], b[3])), "x"))
            if min(a[2], b[2]) > max(a[0], b[0]) and b[1] >= a[3] - 1e-3:
                gaps.append((f"{first['name']} / {second['name']}", (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]), "y"))
        gaps.append((f"{first['name']} to west edge", (core[0], a[1], a[0], a[3]), "x"))
        gaps.append((f"{first['name']} to east edge", (a[2], a[1], core[2], a[3]), "x"))
        gaps.append((f"{first['name']} to south edge", (a[0], core[1], a[2], a[1]), "y"))
        gaps.append((f"{first['name']} to north edge", (a[0], a[3], a[2], core[3]), "y"))
    bad = []
    for name, region, axis in gaps:
        # The gap is the distance across it, not the length of the facing edges
        width = region[2] - region[0] if axis == "x" else region[3] - region[1]
        if width <= 1e-3 or width >= MACRO_SPACING_UM - 1e-3:
            continue
        if any(overlap(m["box"], region) for m in macros):
            continue
        if not covered_by_blockages(region, design["blockages"]):
            bad.append(f"{name} {width:.2f} um")
        elif any(overlap(cell["box"], region) for cell in design["cells"]):
            bad.append(f"{name} {width:.2f} um holds cells")
    report.item("macro_gaps", not bad, "every gap flush, 14 um or more, or blocked" if not bad else "; ".join(bad[:6]))


def check_pins(design, settings, report):
    die = design["die"]
    flexible = {}
    for pattern, side in settings["pin_sides"]:
        for port in FLEXIBLE_PORTS:
            if fnmatch.fnmatchcase(port, pattern):
                flexible.setdefault(port, side)
    conflicts = [f"{pattern} {side}" for pattern, side in settings["pin_sides"]
                 for required, wanted in REQUIRED_SIDES if pattern == required and side != wanted]
    report.item("pin_settings", bool(settings["pin_sides"]) and not conflicts,
                f"{len(settings['pin_sides'])} pin patterns in the flow" + (f", wrong side: {', '.join(conflicts)}" if conflicts else ""))

    wrong = []
    unplaced = []
    for pin in design["pins"]:
        bare = pin["name"].split("[")[0]
        wanted = next((side for pattern, side in REQUIRED_SIDES if fnmatch.fnmatchcase(bare, pattern)), None)
        if wanted is None:
            wanted = flexible.get(bare, "south")
        if pin["box"] is None:
            unplaced.append(pin["name"])
            continue
        side = pin_side(pin["box"], die)
        if side != wanted:
            wrong.append(f"{pin['name']} {side} (wants {wanted})")
    report.item("pin_sides", not wrong and not unplaced and bool(design["pins"]),
                f"{len(design['pins'])} pins" + (f", unplaced: {', '.join(unplaced[:5])}" if unplaced else "")
                + (f", wrong side: {', '.join(wrong[:6])}" if wrong else ""))


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def check_layers(design, settings, report):
    routing = settings["routing"]
    problems = []
    for kind in ("signal", "clock"):
        if kind not in routing:
            problems.append(f"no set_routing_layers -{kind}")
            continue
        low, high = map(layer_number, routing[kind])
        if low < 1 or high > TOP_SIGNAL_LAYER:
            problems.append(f"{kind} on {routing[kind][0]}-{routing[kind][1]}")
    for layer in settings["pin_layers"]:
        if not layer_number(layer) or layer_number(layer) > TOP_SIGNAL_LAYER:
            problems.append(f"pins on {layer}")
    high_pins = [pin["name"] for pin in design["pins"] if pin["layer"] != "-" and (layer_number(pin["layer"]) or 99) > TOP_SIGNAL_LAYER]
    if high_pins:
        problems.append(f"{len(high_pins)} pins above M{TOP_SIGNAL_LAYER}")
    report.item("layers", not problems, f"signals on M1 to M{TOP_SIGNAL_LAYER}" if not problems else "; ".join(problems))


def check_chains(design, report):
    chains = design["chains"]
    lengths = {}
    broken = []
    unlatched = []
    crossing_all = 0
    for index in range(CHAIN_COUNT):
        line = chains.get(index, "BROKEN not traced")
        match = re.match(r"END flops=(\d+) domains=(\S*) unlatched=(\d+)", line)
        if not match:
            broken.append(f"{index}: {line}")
            continue
        lengths[index] = int(match.group(1))
        domains = match.group(2).split(",")
        if "-" in domains:
            broken.append(f"{index}: flops without a scan_domain")
        if int(match.group(3)):
            unlatched.append(str(index))
        if {"lclk", "fclk", "pclk"} <= set(domains):
            crossing_all += 1
    report.item("chains", not broken, f"{len(lengths)} of {CHAIN_COUNT} chains run from scan_in to scan_out"
                + (f"; {'; '.join(broken[:4])}" if broken else ""))
    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        report.item("chain_balance", shortest > 0 and longest <= (1 + CHAIN_BALANCE) * shortest,
                    f"{shortest} to {longest} flops (within {100 * CHAIN_BALANCE:.0f}%)")
    if broken:
        report.item("lockups", False, "not judged, since chains are broken")
    else:
        report.item("lockups", not unlatched, "every change of domain has a lockup latch" if not unlatched
                    else f"unlatched change in chains {', '.join(unlatched)}")
    report.item("chain_domains", crossing_all >= 1, f"{crossing_all} chains cross lclk, fclk and pclk")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets.")
    parser.add_argument("design", type=Path, help="placed .odb, or a .def")
    parser.add_argument("--flow", type=Path, default=ROOT / "flow", help="folder of the flow scripts whose settings are held")
    arguments = parser.parse_args()
    if not arguments.design.is_file():
        fail_to_run(f"{arguments.design} does not exist")

    settings = read_flow_settings(arguments.flow)
    design = parse_dump(dump_design(arguments.design))
    report = Report()
    check_utilization(design, settings, report)
    check_keepout(design, report)
    check_macros(design, report)
    check_pins(design, settings, report)
    check_layers(design, settings, report)
    check_chains(design, report)
    if report.failures:
        print(f"check_floorplan: FAIL: {report.failures} checks failed")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
