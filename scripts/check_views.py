#!/usr/bin/env python3
# Hand-off views against the routed layout and sign-off timing
import argparse
import bisect
import re
import sys


def fail(message):
    print(f"check_views: FAIL {message}")
    return 1


# Read the routed DEF's outline and pins
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for layer, x1, y1, x2, y2, rest in re.findall(
                r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)(.*?)(?=\+ LAYER|$)", entry, re.S):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\w+)", rest)
            if not place:
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\w+)", entry)
            px, py, orient = float(place.group(1)), float(place.group(2)), place.group(3)
            if orient != "N":
                raise ValueError(f"{path}: pin {name.group(1)} has orientation {orient}")
            box = (px + float(x1), py + float(y1), px + float(x2), py + float(y2))
            shapes.append((layer, tuple(round(v / units, 3) for v in box)))
        pins[name.group(1).replace("\\", "")] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes)}
    return die, pins


# Read the abstract's size and pins
def read_lef(path, top):
    text = open(path).read()
    macro = re.search(rf"\nMACRO {re.escape(top)}\n(.*?)\nEND {re.escape(top)}", text, re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO {top}")
    body = macro.group(1)
    size = [float(v) for v in re.search(r"SIZE (\S+) BY (\S+) ;", body).groups()]
    origin = re.search(r"ORIGIN (\S+) (\S+) ;", body)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        raise ValueError(f"{path}: origin is not 0 0")
    pins = {}
    for name, pin_body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", body, re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", pin_body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(round(float(v), 3) for v in words[1:5])))
        pins[name.replace("\\", "")] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes)}
    return size, pins


def side_of(box, width, height):
    x1, y1, x2, y2 = box
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(gaps, key=gaps.get)


# Compare the abstract with the routed layout
def compare_layout(def_path, lef_path, top):
    status = 0
    die, def_pins = read_def(def_path)
    size, lef_pins = read_lef(lef_path, top)
    width, height = die[2] - die[0], die[3] - die[1]
    if die[:2] != [0.0, 0.0] or abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        status |= fail(f"LEF size {size[0]} x {size[1]} against the DEF's die {die}")
    signal = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    sides = {}
    for name, pin in sorted(signal.items()):
        other = lef_pins.get(name)
        if other is None:
            status |= fail(f"pin {name} of the DEF is missing from the LEF")
            continue
        if other["direction"] != pin["direction"]:
            status |= fail(f"pin {name} is {other['direction']} in the LEF and {pin['direction']} in the DEF")
        if other["shapes"] != pin["shapes"]:
            status |= fail(f"pin {name} has {other['shapes']} in the LEF and {pin['shapes']} in the DEF")
        for layer, box in pin["shapes"]:
            key = (side_of(box, width, height), layer)
            sides[key] = sides.get(key, 0) + 1
    for name in sorted(set(lef_pins) - set(def_pins)):
        status |= fail(f"pin {name} of the LEF is not in the DEF")
    power = sorted(name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND"))
    for name in power:
        if name not in lef_pins:
            status |= fail(f"supply pin {name} of the DEF is missing from the LEF")
    print(f"check_views: layout {top}: size {size[0]} x {size[1]} um, {len(signal)} signal pins and "
          f"{len(power)} supply pins compared")
    for (side, layer), count in sorted(sides.items()):
        print(f"check_views:   {side:5s} {layer:7s} {count} pin shapes")
    if not signal:
        status |= fail("no signal pins in the DEF")
    return status


# Parse a Liberty file into templates and pin timing groups
def read_liberty(path):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
        indices = {k: [float(v) for v in s.split(",")] for k, s in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        templates[name] = (variables, indices)
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{\n(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        direction = re.search(r"direction : (\w+);", body).group(1)
        capacitance = re.search(r"\n      capacitance : (\S+);", body)
        arcs = []
        for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            related = re.search(r'related_pin : "([^"]+)"', timing)
            kind = re.search(r"timing_type : (\w+);", timing)
            if not related or not kind:
                continue
            tables = {}
            for table, template, values in re.findall(r"(\w+)\((\w+)\) \{\s*values\((.*?)\);", timing, re.S):
                rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
                tables[table] = (template, rows)
            arcs.append({"related": related.group(1), "type": kind.group(1),
                         "sdf_cond": "sdf_cond" in timing, "tables": tables})
        pins[name] = {"direction": direction, "arcs": arcs,
                      "capacitance": float(capacitance.group(1)) if capacitance else 0.0}
    return templates, pins


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


# Look a table up at the given values of its variables
def lookup(templates, template, rows, values):
    if template == "scalar":
        return rows[0][0]
    variables, indices = templates[template]
    if "2" not in variables:
        i0, i1, f = interpolate(indices["1"], values[variables["1"]])
        row = rows[0] if len(rows) == 1 else [r[0] for r in rows]
        return row[i0] + f * (row[i1] - row[i0])
    i0, i1, f = interpolate(indices["1"], values[variables["1"]])
    j0, j1, g = interpolate(indices["2"], values[variables["2"]])
    top = rows[i0][j0] + g * (rows[i0][j1] - rows[i0][j0])
    bottom = rows[i1][j0] + g * (rows[i1][j1] - rows[i1][j0])
    return top + f * (bottom - top)


# Read the sign-off run's clocks, port budgets and port slacks
def read_sta(path):
    clocks, uncertainty, reference, budgets, derate = {}, {}, {}, {}, {}
    slacks = {"max": {}, "min": {}}
    load = None
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "clock":
            clocks[words[1]] = float(words[2])
        elif words[0] == "reference":
            reference[words[1]] = float(words[3])
        elif words[:2] == ["sdc", "set_clock_uncertainty"]:
            uncertainty[(words[4], words[2].lstrip("-"))] = float(words[3])
        elif words[:2] == ["sdc", "set_input_delay"] or words[:2] == ["sdc", "set_output_delay"]:
            port = words[-1].split(":", 1)[1]
            clock = words[4].split(":", 1)[1]
            budgets[(port, words[5].lstrip("-"))] = (clock, float(words[2]))
        elif words[:2] == ["sdc", "set_timing_derate"]:
            derate[words[2].lstrip("-")] = float(words[3])
        elif words[:2] == ["sdc", "set_load"]:
            load = float(words[3])
        elif words[0] == "slack":
            kind, value, endpoint, startpoint = words[1], float(words[4]), words[5], words[6]
            for name in (endpoint, startpoint):
                if "/" not in name:
                    slacks[kind][name] = min(value, slacks[kind].get(name, value))
    if not clocks or not reference or not budgets:
        raise ValueError(f"{path}: clocks, reference latencies or port budgets missing")
    return {"clocks": clocks, "uncertainty": uncertainty, "reference": reference, "budgets": budgets,
            "slacks": slacks, "load": load, "derate": derate.get("late", 1.0) - derate.get("early", 1.0)}


# Predict each port's slack from the timing view and compare it with sign-off's
def compare_timing(lib_path, sta_path, check, slew, allowance):
    status = 0
    templates, pins = read_liberty(lib_path)
    sta = read_sta(sta_path)
    load_pf = (sta["load"] or 0.0) / 1000.0
    wanted = {"setup": ("setup_rising", "max"), "hold": ("hold_rising", "min")}[check]
    compared, room, free, gaps, delay_only, unlisted = 0, None, [], {}, [], []
    for name, pin in sorted(pins.items()):
        if name in sta["clocks"]:
            continue
        direction = pin["direction"]
        if direction == "input":
            arcs = [a for a in pin["arcs"] if a["type"] == wanted[0]]
        else:
            arcs = [a for a in pin["arcs"] if a["type"] == "rising_edge" and a["sdf_cond"] == (check == "hold")]
            if check == "hold" and not arcs:
                arcs = [a for a in pin["arcs"] if a["type"] == "rising_edge"]
        budget = sta["budgets"].get((name, wanted[1]))
        signoff = sta["slacks"][wanted[1]].get(name)
        if not arcs and signoff is None:
            free.append(name)
            continue
        if arcs and budget is None and signoff is not None:
            delay_only.append(name)
            continue
        if not arcs or budget is None:
            status |= fail(f"{check} {name}: view arcs {len(arcs)}, budget {budget}, sign-off slack {signoff}")
            continue
        clock, delay = budget
        if arcs[0]["related"] != clock:
            status |= fail(f"{check} {name}: view relates it to {arcs[0]['related']}, sign-off to {clock}")
            continue
        period = sta["clocks"][clock]
        latency = sta["reference"][clock]
        margin = sta["uncertainty"].get((clock, check), 0.0)
        values = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                  "input_net_transition": slew, "total_output_net_capacitance": load_pf + pin["capacitance"]}
        figures = [lookup(templates, t, rows, values) for a in arcs for t, rows in
                   [v for k, v in a["tables"].items() if k in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]]
        if not figures:
            status |= fail(f"{check} {name}: the view's arc has no table")
            continue
        if direction == "input" and check == "setup":
            predicted = period - margin - (latency + delay) - max(figures)
        elif direction == "input":
            predicted = latency + delay - max(figures) - margin
        elif check == "setup":
            predicted = period + latency - margin - delay - max(figures)
        else:
            predicted = min(figures) - latency + delay - margin
        if predicted < 0:
            status |= fail(f"{check} {name}: the view misses the port budget by {-predicted:.3f} ns")

        # Sign-off lists the worst start point of each end point, so some ports have no slack of their own
        if signoff is None:
            unlisted.append(predicted)
            continue
        # The view cannot hold the derated spread of the reference latency nor the ideal port driver
        tolerance = sta["derate"] * latency + allowance
        gap = predicted - signoff
        room = tolerance - abs(gap) if room is None else min(room, tolerance - abs(gap))
        gaps.setdefault(direction, []).append(gap)
        compared += 1
        if abs(gap) > tolerance:
            status |= fail(f"{check} {name}: view gives {predicted:.3f} ns, sign-off {signoff:.3f} ns, "
                           f"{tolerance:.3f} ns allowed")
    limits = ", ".join(f"{clock} {sta['derate'] * latency + allowance:.3f} ns" for clock, latency in
                       sorted(sta["reference"].items()))
    print(f"check_views: timing {lib_path.split('/')[-1]} {check}: {compared} ports compared, gaps allowed {limits}, "
          f"least room left {room if room is not None else 0.0:.3f} ns; untimed in both: {' '.join(free) or 'none'}")
    if unlisted:
        print(f"check_views:   {len(unlisted)} ports without a sign-off slack of their own, budget met by the view "
              f"with at least {min(unlisted):.3f} ns")
    if delay_only:
        print(f"check_views:   under a maximum delay only, not compared: {' '.join(delay_only)}")
    for direction, values in sorted(gaps.items()):
        print(f"check_views:   {direction:6s} {len(values)} ports, view minus sign-off from {min(values):+.3f} "
              f"to {max(values):+.3f} ns")
    if compared == 0:
        status |= fail(f"{check}: no port compared")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow-lib", required=True)
    parser.add_argument("--slow-sta", required=True)
    parser.add_argument("--fast-lib", required=True)
    parser.add_argument("--fast-sta", required=True)
    parser.add_argument("--slew", type=float, default=0.05)
    parser.add_argument("--driver-allowance", type=float, default=0.15)
    args = parser.parse_args()
    try:
        status = compare_layout(args.def_path, args.lef, args.top)
        status |= compare_timing(args.slow_lib, args.slow_sta, "setup", args.slew, args.driver_allowance)
        status |= compare_timing(args.fast_lib, args.fast_sta, "hold", args.slew, args.driver_allowance)
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        status = fail(f"could not read the views: {error!r}")
    print("check_views: FAIL" if status else "check_views: pass")
    return 1 if status else 0


if __name__ == "__main__":
    sys.exit(main())
