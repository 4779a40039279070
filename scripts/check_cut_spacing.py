#!/usr/bin/env python3
"""Spacing of the upper via layers, V4 to V9, over the whole die.

Reads the cuts of each layer from a GDS (the layer numbers of the flow's stream map) or
from a list that scripts/write_cuts.tcl writes from a database, merges touching and
overlapping cuts, and measures the Euclidean distance between every two cuts of a layer
that lie closer than the kit's rule for that layer (Design rules of the ASAP7 kit, V4.S
to V9.S, as the kit's KLayout deck states them). Each pair is measured from its two
rectangles, corner to corner where they do not face each other, so a gap is found
whatever the length of the edges that bound it. Cuts that touch or overlap, other than
identical copies, are a fault of their own, whatever the shape of their union.

V0 to V3, whose rules depend on the metal around the cut, are not measured here.

--plant LAYER adds one cut 1 nm closer than the rule to the left of the leftmost cut of
LAYER before the measurement: the check must then fail.
"""
import argparse
import math
import sys
from collections import defaultdict

# layer: (GDS layer number in the flow's stream map, least spacing in nm)
RULES = {
    "V4": (45, 33),
    "V5": (55, 33),
    "V6": (65, 45),
    "V7": (75, 45),
    "V8": (85, 57),
    "V9": (95, 57),
}
SHOWN = 10


class Failure(Exception):
    pass


def read_gds(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path}: {len(tops)} top cells, expected 1")
    top = tops[0]
    nm = layout.dbu * 1000.0
    cuts = {}
    for name, (number, _) in RULES.items():
        index = layout.find_layer(number, 0)
        rects = []
        shapes = []
        if index is not None:
            shapes = top.begin_shapes_rec(index).each()
        odd = []
        for item in shapes:
            polygon = item.shape().polygon.transformed(item.trans())
            box = polygon.bbox()
            rect = (box.left * nm, box.bottom * nm, box.right * nm, box.top * nm)
            if polygon.is_box():
                rects.append(rect)
            else:
                odd.append(rect)
        merged, bad = merge_rects(rects)
        cuts[name] = (merged, bad + odd)
    return cuts


def merge_rects(rects):
    """Cuts after merging: identical copies count once; cuts that touch or overlap
    otherwise are returned as bad, by the box around them."""
    rects = sorted(set(rects))
    parent = list(range(len(rects)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, j in close_pairs(rects, 0.0, touching=True):
        parent[find(i)] = find(j)
    groups = defaultdict(list)
    for i in range(len(rects)):
        groups[find(i)].append(rects[i])
    merged, bad = [], []
    for members in groups.values():
        if len(members) == 1:
            merged.append(members[0])
        else:
            bad.append((min(r[0] for r in members), min(r[1] for r in members),
                        max(r[2] for r in members), max(r[3] for r in members)))
    return merged, bad


def read_list(path):
    """Lines 'LAYER XMIN YMIN XMAX YMAX' in database units, after a line 'dbu_per_micron N'."""
    scale = None
    raw = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "dbu_per_micron" and len(fields) == 2:
                scale = 1000.0 / float(fields[1])
                continue
            if scale is None or len(fields) != 5:
                raise Failure(f"{path}:{number}: unread line: {line.rstrip()}")
            if fields[0] not in RULES:
                continue
            x0, y0, x1, y1 = (float(value) * scale for value in fields[1:])
            raw[fields[0]].append((x0, y0, x1, y1))
    if scale is None:
        raise Failure(f"{path}: no dbu_per_micron line")
    return {name: merge_rects(raw[name]) for name in RULES}


def distance(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def close_pairs(rects, rule, touching=False):
    """Index pairs of rectangles whose distance is below rule (or zero, when touching)."""
    bucket = 500.0
    buckets = defaultdict(list)
    for i, r in enumerate(rects):
        for bx in range(int((r[0] - rule) // bucket), int((r[2] + rule) // bucket) + 1):
            for by in range(int((r[1] - rule) // bucket), int((r[3] + rule) // bucket) + 1):
                buckets[(bx, by)].append(i)
    seen = set()
    for members in buckets.values():
        for m, i in enumerate(members):
            for j in members[m + 1:]:
                pair = (i, j) if i < j else (j, i)
                if pair in seen:
                    continue
                d = distance(rects[i], rects[j])
                if (touching and d == 0.0) or (not touching and d < rule - 1e-6):
                    seen.add(pair)
                    yield pair


def plant(cuts, name):
    rects, bad = cuts[name]
    if not rects:
        raise Failure(f"--plant {name}: the layout has no {name} cut")
    rule = RULES[name][1]
    # Left of the leftmost cut, so that it meets no other
    first = min(rects)
    shift = (first[2] - first[0]) + rule - 1.0
    rects.append((first[0] - shift, first[1], first[2] - shift, first[3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--cuts", help="list written by scripts/write_cuts.tcl")
    parser.add_argument("--plant", choices=sorted(RULES))
    args = parser.parse_args()
    try:
        cuts = read_gds(args.gds) if args.gds else read_list(args.cuts)
        if args.plant:
            plant(cuts, args.plant)
        total_cuts = sum(len(rects) for rects, _ in cuts.values())
        if total_cuts == 0:
            raise Failure("no cut on V4 to V9")
        faults = 0
        for name, (_, rule) in RULES.items():
            rects, bad = cuts[name]
            pairs = list(close_pairs(rects, rule))
            least = min((distance(rects[i], rects[j]) for i, j in pairs), default=None)
            faults += len(pairs) + len(bad)
            print(f"{name}: {len(rects)} cuts, rule {rule} nm, {len(pairs)} pairs closer"
                  + (f" (least {least:.1f} nm)" if least is not None else "")
                  + f", {len(bad)} groups of touching or overlapping cuts")
            for i, j in sorted(pairs, key=lambda p: (rects[p[0]][0], rects[p[0]][1]))[:SHOWN]:
                a, b = rects[i], rects[j]
                print(f"  {name} {distance(a, b):.1f} nm between ({a[0] / 1000:.3f}, {a[1] / 1000:.3f})"
                      f" and ({b[0] / 1000:.3f}, {b[1] / 1000:.3f}) um")
            for r in bad[:SHOWN]:
                print(f"  {name} touching or overlapping cuts: ({r[0] / 1000:.3f}, {r[1] / 1000:.3f})"
                      f" to ({r[2] / 1000:.3f}, {r[3] / 1000:.3f}) um")
    except Failure as failure:
        print(f"check_cut_spacing: FAIL: {failure}")
        return 1
    if faults:
        print(f"check_cut_spacing: FAIL: {faults} faults")
        return 1
    print(f"check_cut_spacing: PASS ({total_cuts} cuts)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
