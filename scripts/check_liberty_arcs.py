#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import re
import sys

# An arc agrees when the model and the block's own path differ by no more than this. The
# JSON report gives four digits, so a path of 5 ns is read to 1 ps and the tolerance
# grows with the rounding of the two arrivals that it subtracts.
TOLERANCE_PS = 1.0
TOLERANCE_SHARE = 0.01


class Failure(Exception):
    pass


# LIBERTY
class Tokens:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = text.replace("\\\n", " ")
        self.items = iter(match.group(0) for match in re.finditer(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text))
        self.back = []

    def push(self, token):
        self.back.append(token)

    def __iter__(self):
        return self

    def __next__(self):
        return self.back.pop() if self.back else next(self.items)


def parse_group(stream, kind, args):
    group = {"kind": kind, "args": args, "attributes": {}, "groups": []}
    for token in stream:
        if token == "}":
            return group
        name = token
        following = next(stream)
        if following == ":":
            value = next(stream)
            end = next(stream)
            group["attributes"][name] = value.strip('"')
            if end != ";":
                # write_timing_model ends the cell's area without a semicolon
                if name != "area":
                    raise Failure(f"Liberty: attribute {name} not ended by ';' but {end!r}")
                stream.push(end)
        elif following == "(":
            values = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    values.append(item.strip('"'))
            after = next(stream)
            if after == "{":
                group["groups"].append(parse_group(stream, name, values))
            elif after == ";":
                group["attributes"][name] = values
            else:
                raise Failure(f"Liberty: {name}(...) followed by {after!r}")
        else:
            raise Failure(f"Liberty: unread statement at {name!r} {following!r}")
    raise Failure("Liberty: file ends inside a group")


def read_liberty(path):
    with open(path) as lib:
        stream = Tokens(lib.read())
    kind = next(stream)
    if kind != "library" or next(stream) != "(":
        raise Failure(f"{path}: no library group")
    name = next(stream).strip('"')
    if next(stream) != ")" or next(stream) != "{":
        raise Failure(f"{path}: unread library header")
    return parse_group(stream, "library", [name])


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in value.replace('"', "").replace(",", " ").split()]


def table_value(table, templates, first, second):
    template = templates.get(table["args"][0], {}) if table["args"] else {}
    attributes = dict(template)
    attributes.update(table["attributes"])
    values = numbers(attributes["values"])
    index_1 = numbers(attributes["index_1"]) if "index_1" in attributes else [0.0]
    index_2 = numbers(attributes["index_2"]) if "index_2" in attributes else [0.0]
    variables = [attributes.get("variable_1", ""), attributes.get("variable_2", "")]
    point = {}
    for variable in variables:
        if "capacitance" in variable:
            point[variable] = second
        elif variable:
            point[variable] = first
    x = point.get(variables[0], 0.0)
    y = point.get(variables[1], 0.0) if variables[1] else 0.0
    if len(values) != len(index_1) * len(index_2):
        raise Failure(f"table {table['kind']} has {len(values)} values for {len(index_1)} x {len(index_2)} indices")
    rows = [values[i * len(index_2):(i + 1) * len(index_2)] for i in range(len(index_1))]
    return interpolate_2d(index_1, index_2, rows, x, y)


def interpolate_1d(index, values, x):
    if len(index) == 1:
        return values[0]
    position = 0
    while position < len(index) - 2 and x > index[position + 1]:
        position += 1
    x0, x1 = index[position], index[position + 1]
    weight = (x - x0) / (x1 - x0)
    return values[position] + weight * (values[position + 1] - values[position])


def interpolate_2d(index_1, index_2, rows, x, y):
    column = [interpolate_1d(index_2, row, y) for row in rows]
    return interpolate_1d(index_1, column, x)


def model_arcs(library):
    time_unit = library["attributes"].get("time_unit", "1ns")
    scale = {"1ns": 1000.0, "1ps": 1.0}.get(time_unit)
    if scale is None:
        raise Failure(f"Liberty time unit {time_unit} is not read by this check")
    capacitance = library["attributes"].get("capacitive_load_unit", ["1", "ff"])
    load_scale = float(capacitance[0]) * {"ff": 1.0, "pf": 1000.0}[capacitance[1].lower()]
    templates = {}
    for group in library["groups"]:
        if group["kind"].endswith("_template"):
            templates[group["args"][0]] = group["attributes"]
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Failure(f"the library holds {len(cells)} cells, not one")
    pins = []
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            pins.extend(member for member in group["groups"] if member["kind"] == "pin")
    arcs = []
    for pin in pins:
        # The top's timer counts an output pin's own capacitance into the total output
        # net capacitance that indexes the pin's tables (write_timing_model puts the
        # block's load on the port there), so the arc at no load of the top's own is read
        # at that capacitance, not at 0 fF. Read at 0 fF, below the tables' first index,
        # run P27's SS model gave rx_ready 452.6 ps against its 457.9 ps at the pin's 1.70
        # fF, which OpenSTA also reported for a top holding the model, and the block 457.9 ps.
        own_load = 0.0
        if pin["attributes"].get("direction") == "output":
            own_load = float(pin["attributes"].get("capacitance", 0.0))
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin", "")
            for table in timing["groups"]:
                if table["kind"] not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    continue
                arcs.append({"pin": pin["args"][0], "related": related, "type": kind,
                             "edge": "rise" if "rise" in table["kind"] else "fall",
                             "table": table, "templates": templates, "scale": scale, "load_scale": load_scale,
                             "own_load": own_load})
    return arcs


# BLOCK PATHS
def read_paths(path):
    with open(path) as report:
        text = report.read()
    # Warnings that the session printed while reporting stand between the documents
    text = "\n".join(line for line in text.split("\n") if not re.match(r"\[(WARNING|INFO) ", line))
    decoder = json.JSONDecoder()
    position = 0
    paths = []
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        document, position = decoder.raw_decode(text, position)
        paths.extend(document.get("checks", []))
    if not paths:
        raise Failure(f"{path}: no path read")
    return paths


def seconds_to_ps(value):
    return float(value) * 1e12


def rounding_ps(*values):
    return sum(0.5 * 10 ** (math.floor(math.log10(abs(float(value)))) - 3) * 1e12 for value in values if float(value))


def keep_worst(figures, key, value, rounding, earliest=False):
    if key not in figures or (value < figures[key][0] if earliest else value > figures[key][0]):
        figures[key] = (value, rounding)


def block_figures(paths, kind):
    figures = {}
    bounded = set()
    for path in paths:
        source = path.get("source_path") or []
        if not source:
            raise Failure(f"a path to {path.get('endpoint')} has no source path")
        if kind == "from":
            port = path["startpoint"]
            if not path.get("source_clock") or not path.get("target_clock"):
                bounded.add(port)
                continue
            # Counted from the port and from the clock edge at the clock port: the data path,
            # the register's setup or hold time and its clock latency
            data = seconds_to_ps(path["data_arrival_time"]) - seconds_to_ps(source[0]["arrival"])
            latency = seconds_to_ps(path["target_clock_path"][-1]["arrival"])
            margin = seconds_to_ps(path["margin"])
            pessimism = seconds_to_ps(path.get("crpr", 0.0))
            rounding = rounding_ps(path["data_arrival_time"], source[0]["arrival"])
            if path["path_type"] == "max":
                key, value = (port, "setup_rising", path["target_clock"]), data + margin - latency - pessimism
            else:
                key, value = (port, "hold_rising", path["target_clock"]), latency + margin - data - pessimism
            keep_worst(figures, key, value, rounding)
        else:
            port = path["endpoint"]
            if not path.get("source_clock"):
                bounded.add(port)
                continue
            # The path starts at the launching register with its clock latency, and every
            # clock rises at 0, so the arrival at the port is the clock-to-output delay
            if path.get("source_clock_edge") != "rise":
                raise Failure(f"{port}: a path launched on the {path.get('source_clock_edge')} edge")
            delay = seconds_to_ps(path["data_arrival_time"])
            key = (port, f"{path['path_type']}_{kind}", path["source_clock"])
            keep_worst(figures, key, delay, rounding_ps(path["data_arrival_time"]), path["path_type"] == "min")
    return figures, bounded


def bounded_ports(path):
    # Ports that the SDC bounds by set_max_delay with the clock latency ignored: the block
    # times them against that bound, the model against their registers' clock
    patterns = []
    with open(path) as sdc:
        for line in sdc:
            if line.startswith("set_max_delay"):
                patterns += re.findall(r"-(?:from|to) \[get_ports \{?([^\]}]+)\}?\]", line)
    names = [name for group in patterns for name in group.split()]
    if not names:
        raise Failure(f"{path}: no set_max_delay on a port")
    return names


def model_keys(arcs):
    return [(arc["pin"], arc["type"], arc["related"]) for arc in arcs]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("reports", help="prefix of the session's port path reports (_from, _rise_to, _fall_to.json)")
    parser.add_argument("sdc", help="the mode's SDC, whose set_max_delay ports the model cannot show")
    parser.add_argument("--load", type=float, default=0.0,
                        help="output load in fF at which the block's paths were timed (the model's SDC has none)")
    args = parser.parse_args()
    bounded_patterns = bounded_ports(args.sdc)

    library = read_liberty(args.liberty)
    arcs = model_arcs(library)
    block = {}
    bounded = set()
    for kind in ("from", "rise_to", "fall_to"):
        figures, unclocked = block_figures(read_paths(f"{args.reports}_{kind}.json"), kind)
        block.update(figures)
        bounded |= unclocked
    for port, _, _ in list(block) + list(model_keys(arcs)):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in bounded_patterns):
            bounded.add(port)

    # MODEL FIGURES
    # Inputs take the worse of the rise and fall constraints, since one search from a port
    # gives its worst path over both edges; outputs compare each edge at the SDC's load
    # (--load) and the pin's own capacitance
    model = {}
    insertion = {}
    for arc in arcs:
        load = args.load / arc["load_scale"] + arc["own_load"]
        value = table_value(arc["table"], arc["templates"], 0.0, load) * arc["scale"]
        if arc["type"] in ("setup_rising", "hold_rising"):
            key = (arc["pin"], arc["type"], arc["related"])
            model[key] = max(model.get(key, value), value)
        elif arc["type"] == "rising_edge":
            model[(arc["pin"], f"max_{arc['edge']}_to", arc["related"])] = value
        elif arc["type"] in ("max_clock_tree_path", "min_clock_tree_path"):
            insertion.setdefault(arc["pin"], {})[f"{arc['type'].split('_')[0]} {arc['edge']}"] = value
        else:
            raise Failure(f"{arc['pin']}: arc type {arc['type']} is not read by this check")

    faults = []
    compared = 0
    worst = 0.0
    for key in sorted(model):
        port, kind, clock = key
        if port in bounded:
            continue
        if key not in block:
            faults.append(f"{port} {kind} {clock}: in the model, no such path in the block")
            continue
        value, rounding = block[key]
        difference = model[key] - value
        compared += 1
        worst = max(worst, abs(difference))
        if abs(difference) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(value)) + rounding:
            faults.append(f"{port} {kind} {clock}: model {model[key]:.1f} ps, block {value:.1f} ps")
    modelled_edges = {(port, kind) for port, kind, _ in model}
    min_outputs = 0
    for key in sorted(block):
        port, kind, clock = key
        if kind.startswith("min_"):
            min_outputs += 1
            continue
        if port in bounded:
            continue
        if key not in model:
            faults.append(f"{port} {kind} {clock}: a path in the block, no arc in the model"
                          + (" (the model names another clock)" if (port, kind) in modelled_edges else ""))

    # REPORT
    print(f"check_liberty_arcs: {library['args'][0]}: {compared} arcs compared, worst difference {worst:.2f} ps")
    for port in sorted(insertion):
        figures = insertion[port]
        print(f"check_liberty_arcs: clock {port} insertion "
              + ", ".join(f"{name} {value:.1f} ps" for name, value in sorted(figures.items())))
    if bounded:
        print(f"check_liberty_arcs: note: {len(bounded)} ports are bounded by set_max_delay "
              f"in the block, so their model arcs are not compared: {', '.join(sorted(bounded)[:6])}"
              + (" and more" if len(bounded) > 6 else ""))
    spreads = []
    for (port, kind, clock), (value, _) in block.items():
        late = (port, kind.replace("min_", "max_"), clock)
        if kind.startswith("min_") and late in block:
            spreads.append((block[late][0] - value, port))
    widest = max(spreads) if spreads else (0.0, "none")
    print(f"check_liberty_arcs: note: the model gives each output one clock-to-output, the late one; "
          f"the block's {min_outputs} early output paths have no arc, and come up to {widest[0]:.1f} ps "
          f"before the late ones ({widest[1]})")
    for fault in faults[:30]:
        print(f"check_liberty_arcs: {fault}")
    if len(faults) > 30:
        print(f"check_liberty_arcs: and {len(faults) - 30} more")
    if not compared:
        faults.append("no arc compared")
    verdict = "FAIL" if faults else "PASS"
    print(f"check_liberty_arcs: {verdict} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, IndexError, KeyError, StopIteration, json.JSONDecodeError) as error:
        print(f"check_liberty_arcs: FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
