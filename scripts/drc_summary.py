#!/usr/bin/env python3
"""Summary of a detailed router violation report, for reading why an ECO route does
not converge.

usage: drc_summary.py REPORT [CHANGED_NETS] [--dbu-per-um N] [--top N]

REPORT is the router's -output_drc file, whose entries read

    violation type: <rule>
      srcs: net:<name> net:<name> inst:<name> ...
      bbox = ( x1, y1 ) - ( x2, y2 ) on Layer <layer>

CHANGED_NETS, when given, lists the nets that the ECO rerouted, one a line. Each
violation is then put in a class by what its sources are: a changed net, an untouched
net, a supply net (VDD or VSS), or only instances (pins and cell obstructions). The
report gives counts by rule and layer, by class, and the 10 um squares with the most
violations. A report that gives no violation, or an entry that cannot be read, stops the
script with an error, since a count read from it would be wrong.
"""
import argparse
import collections
import re
import sys

SUPPLY = {"VDD", "VSS"}


def parse(path):
    entries = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = re.match(r"violation type:\s*(.+)$", text)
            if match:
                if current is not None and "layer" not in current:
                    sys.exit(f"{path}:{number}: entry before this line has no bbox line")
                current = {"rule": match.group(1).strip(), "nets": [], "insts": [], "other": []}
                entries.append(current)
                continue
            if current is None:
                sys.exit(f"{path}:{number}: line outside an entry: {text}")
            match = re.match(r"srcs:(.*)$", text)
            if match:
                for source in match.group(1).split():
                    kind, _, name = source.partition(":")
                    if kind == "net":
                        current["nets"].append(name)
                    elif kind in ("inst", "iterm", "bterm", "term"):
                        current["insts"].append(name)
                    else:
                        current["other"].append(source)
                continue
            match = re.match(
                r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", text)
            if match:
                x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
                current["box"] = (x1, y1, x2, y2)
                current["layer"] = match.group(5)
                continue
            sys.exit(f"{path}:{number}: unread line: {text}")
    if entries and "layer" not in entries[-1]:
        sys.exit(f"{path}: last entry has no bbox line")
    if not entries:
        sys.exit(f"{path}: no violation in the report")
    return entries


def classify(entry, changed):
    kinds = set()
    for net in entry["nets"]:
        if net in SUPPLY:
            kinds.add("supply")
        elif changed is not None and net in changed:
            kinds.add("changed")
        elif changed is not None:
            kinds.add("untouched")
        else:
            kinds.add("signal")
    if entry["insts"] and not entry["nets"]:
        kinds.add("instance only")
    elif entry["insts"]:
        kinds.add("instance")
    if not kinds:
        kinds.add("no source")
    return " + ".join(sorted(kinds))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("changed", nargs="?")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()
    entries = parse(args.report)
    changed = None
    if args.changed:
        with open(args.changed) as handle:
            changed = {line.strip() for line in handle if line.strip()}
        if not changed:
            sys.exit(f"{args.changed}: no net listed")
    print(f"{len(entries)} violations in {args.report}")
    by_rule = collections.Counter((e["rule"], e["layer"]) for e in entries)
    print("\nby rule and layer:")
    for (rule, layer), count in sorted(by_rule.items(), key=lambda item: -item[1]):
        print(f"  {count:6d}  {rule}  {layer}")
    by_class = collections.Counter(classify(e, changed) for e in entries)
    print("\nby sources:")
    for kind, count in by_class.most_common():
        print(f"  {count:6d}  {kind}")
    squares = collections.Counter()
    examples = {}
    for entry in entries:
        x1, y1, x2, y2 = entry["box"]
        key = (int((x1 + x2) / 2 // 10) * 10, int((y1 + y2) / 2 // 10) * 10)
        squares[key] += 1
        examples.setdefault(key, entry)
    print(f"\n{args.top} squares of 10 um with the most violations:")
    for (x, y), count in squares.most_common(args.top):
        entry = examples[(x, y)]
        print(f"  {count:6d}  at ({x}, {y}) um, e.g. {entry['rule']} on {entry['layer']}: "
              f"{' '.join(entry['nets'][:3])} {' '.join(entry['insts'][:2])}".rstrip())
    nets = collections.Counter(n for e in entries for n in set(e["nets"]))
    print(f"\n{args.top} nets in the most violations:")
    for net, count in nets.most_common(args.top):
        tag = ""
        if changed is not None:
            tag = " (supply)" if net in SUPPLY else (" (changed)" if net in changed else " (untouched)")
        print(f"  {count:6d}  {net}{tag}")


if __name__ == "__main__":
    main()
