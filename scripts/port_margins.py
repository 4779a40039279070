#!/usr/bin/env python3
"""Port margins by edge, and the mean clock arrival at the port registers.

Reads the facts that the sign-off command's timing step writes for each mode and
corner (timing/MODE/CORNER/sta.tsv): one slack row per endpoint with the start of
its worst path, and one row per clock sink with its arrival. A port margin is the
least slack over the endpoints whose worst path starts at an input of that edge or
ends at an output of it, setup and hold apart; the port registers are the
registers at the other end of those paths. Functional mode gives every port but
the scan ports, shift mode the scan ports. Reset inputs (recovery and removal
checks) are left out of the margins and counted apart.

usage: port_margins.py SIGNOFF_TIMING_DIR
Any row it cannot read, a missing mode or corner, or an edge without a path fails.
"""
import fnmatch
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lef_pins import EDGES  # noqa: E402  (the plan's pin edges)

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SCAN = ("scan_*", "sclk")
CHECKS = {"setup": "setup", "latch setup": "setup", "output setup": "setup",
          "hold": "hold", "output hold": "hold", "recovery": "reset", "removal": "reset"}


class Failure(Exception):
    pass


def edge_of(port):
    for edge, patterns in EDGES:
        if any(fnmatch.fnmatchcase(port.split("[")[0], p) or fnmatch.fnmatchcase(port, p) for p in patterns):
            return edge
    raise Failure(f"port {port} is on no edge of the plan")


def is_scan(port):
    return any(fnmatch.fnmatchcase(port.split("[")[0], p) for p in SCAN)


def instance(pin):
    return pin.rsplit("/", 1)[0]


def read_facts(path):
    ports, slacks, sinks = {}, [], {}
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "port":
                    ports[fields[1]] = fields[2]
                elif kind == "slack":
                    side, check, is_output, value, end, start = fields[1:7]
                    if check not in CHECKS:
                        raise Failure(f"{path}:{number}: unknown check {check!r}")
                    slacks.append((side, CHECKS[check], float(value) * 1000.0, end, start))
                elif kind == "sink":
                    sinks[instance(fields[2])] = (fields[1], float(fields[3]) * 1000.0)
            except (ValueError, IndexError) as error:
                raise Failure(f"{path}:{number}: unread row ({error}): {line.strip()}")
    if not ports or not slacks or not sinks:
        raise Failure(f"{path}: no port, slack or sink rows")
    return ports, slacks, sinks


def margins(path, mode):
    ports, slacks, sinks = read_facts(path)
    table, registers, resets = {}, {}, 0
    for side, check, value, end, start in slacks:
        if end in ports and ports[end] == "output":
            port, register = end, instance(start)
            direction = "out"
        elif start in ports and ports[start] == "input":
            port, register = start, instance(end)
            direction = "in"
        else:
            continue
        if is_scan(port) != (mode == "shift"):
            continue
        if check == "reset":
            resets += 1
            continue
        key = (edge_of(port), direction, check)
        table[key] = min(table.get(key, value), value)
        if register in sinks:
            clock, arrival = sinks[register]
            registers.setdefault(clock, {})[register] = arrival
    return table, registers, resets


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    root = sys.argv[1]
    try:
        for mode in MODES:
            for corner in CORNERS:
                table, registers, resets = margins(os.path.join(root, mode, corner, "sta.tsv"), mode)
                edges = sorted({key[0] for key in table})
                if not edges:
                    raise Failure(f"{mode} {corner}: no port path")
                for edge in edges:
                    parts = []
                    for direction in ("in", "out"):
                        setup = table.get((edge, direction, "setup"))
                        hold = table.get((edge, direction, "hold"))
                        if setup is None and hold is None:
                            continue
                        if setup is None or hold is None:
                            raise Failure(f"{mode} {corner} {edge} {direction}: setup or hold missing")
                        parts.append(f"{direction} {setup:,.1f} / {hold:,.1f}")
                    print(f"margin {mode} {corner} {edge}: {', '.join(parts)}")
                for clock in sorted(registers):
                    arrivals = list(registers[clock].values())
                    print(f"arrival {mode} {corner} {clock}: mean {statistics.mean(arrivals):.1f} ps over "
                          f"{len(arrivals)} port registers (from {min(arrivals):.1f} to {max(arrivals):.1f})")
                print(f"resets {mode} {corner}: {resets} reset endpoints left out")
    except Failure as failure:
        print(f"port_margins: FAIL: {failure}")
        return 1
    print("port_margins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
