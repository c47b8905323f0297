# Cells touched by the ECO rounds

import argparse
import re
import sys
import time


def progress(message):
    print(f"eco_report: {message}", flush=True)


def read_lef(paths):
    """Give each macro's class, size and pin directions."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_liberty(paths):
    """Give the cells with flip-flops or latches, the clock gates, and each cell's clock pins."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        for match in re.finditer(r"(\w+)\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;|\{|\}", text):
            token = match.group(0)
            if match.group(1):
                depth += 1
                group, argument = match.group(1), match.group(2).strip()
                if group == "cell":
                    cell = argument
                    cell_depth = depth
                    cells.setdefault(cell, {"storage": False, "clock_gate": False, "clock_pins": set()})
                elif cell and group in ("ff", "latch", "ff_bank", "latch_bank"):
                    cells[cell]["storage"] = True
                elif cell and group == "pin" and pin is None:
                    pin = argument
                    pin_depth = depth
            elif match.group(3):
                attribute, value = match.group(3), match.group(4).strip()
                if cell and attribute == "clock_gating_integrated_cell":
                    cells[cell]["clock_gate"] = True
                elif cell and pin and attribute == "clock" and value == "true":
                    cells[cell]["clock_pins"].add(pin)
            elif token == "{":
                depth += 1
            elif token == "}":
                if pin is not None and depth == pin_depth:
                    pin = None
                if cell is not None and depth == cell_depth:
                    cell = None
                depth -= 1
    return cells


def statements(text):
    """Split a DEF section into its statements, each without its leading dash and closing semicolon."""
    for part in text.split(";"):
        part = part.strip()
        if part.startswith("-"):
            yield part[1:].strip()


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    """Give a routed DEF's components, pins, power shapes and net connections."""
    progress(f"reading {path}")
    started = time.time()
    with open(path) as handle:
        text = handle.read()
    layout = {"components": {}, "pins": {}, "power": {}, "nets": {}}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", statement)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place and place.group(2) else None
        layout["components"][words[0]] = (words[1], location)
    for statement in statements(section(text, "PINS")):
        layout["pins"][statement.split()[0]] = " ".join(statement.split())
    for statement in statements(section(text, "SPECIALNETS")):
        name = statement.split()[0]
        shapes = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s", statement, maxsplit=1)
        wiring = shapes[1] if len(shapes) > 1 else ""
        layout["power"][name] = sorted(" ".join(part.split()) for part in re.split(r"\bNEW\b", wiring))
    for statement in statements(section(text, "NETS")):
        head = statement.split(" + ", 1)[0]
        name = head.split()[0]
        layout["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    progress(f"read {len(layout['components'])} components and {len(layout['nets'])} nets in {time.time() - started:.0f} s")
    return layout


class Design:
    def __init__(self, layout, masters, liberty):
        self.layout = layout
        self.masters = masters
        self.liberty = liberty
        self.pin_net = {}
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net

    def master_of(self, inst):
        return self.layout["components"][inst][0]

    def is_filler(self, master):
        return self.masters.get(master, {}).get("class", "").startswith("CORE SPACER")

    def is_block(self, master):
        return self.masters.get(master, {}).get("class", "").startswith("BLOCK")

    def is_register(self, master):
        return self.liberty.get(master, {}).get("storage", False) and not self.liberty[master]["clock_gate"]

    def standard_cells(self):
        return {name: value for name, value in self.layout["components"].items()
                if not self.is_filler(value[0]) and not self.is_block(value[0])}

    def area(self, cells):
        total = 0.0
        for master, _ in cells.values():
            size = self.masters.get(master)
            if size is None:
                sys.exit(f"eco_report: master {master} is in no LEF")
            total += size["width"] * size["height"]
        return total

    def driver(self, net):
        for inst, pin in self.layout["nets"].get(net, []):
            if inst == "PIN":
                continue
            direction = self.masters[self.master_of(inst)]["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                return inst
        return None

    def has_port(self, net):
        return any(inst == "PIN" for inst, _ in self.layout["nets"].get(net, []))

    def clock_tree(self):
        """Give the cells and nets between the clock ports and the register and macro clock pins."""
        tree_cells = set()
        tree_nets = set()
        reaches = {}

        def walk(net, depth):
            # Follow a clock net back to a port through buffers, inverters and clock gates
            if net in reaches:
                return reaches[net]
            reaches[net] = False
            if self.has_port(net):
                reaches[net] = True
            else:
                inst = self.driver(net)
                if inst is None or depth > 64 or self.is_register(self.master_of(inst)):
                    return False
                master = self.master_of(inst)
                clock_pins = self.liberty.get(master, {}).get("clock_pins", set())
                inputs = [pin for pin, info in self.masters[master]["pins"].items()
                          if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
                followed = [pin for pin in inputs if pin in clock_pins] or inputs
                found = False
                for pin in followed:
                    source = self.pin_net.get((inst, pin))
                    if source and walk(source, depth + 1):
                        found = True
                if found:
                    tree_cells.add(inst)
                reaches[net] = found
            if reaches[net]:
                tree_nets.add(net)
            return reaches[net]

        for inst, (master, _) in self.layout["components"].items():
            for pin in self.liberty.get(master, {}).get("clock_pins", set()):
                if self.is_register(master) or self.is_block(master):
                    net = self.pin_net.get((inst, pin))
                    if net:
                        walk(net, 0)
        for net in tree_nets:
            for inst, pin in self.layout["nets"][net]:
                if inst != "PIN" and inst not in tree_cells and not self.is_register(self.master_of(inst)) \
                        and not self.is_block(self.master_of(inst)):
                    tree_cells.add(inst)
        return tree_cells, tree_nets


def describe(component):
    master, location = component
    return f"{master} at {location[0]} {location[1]} {location[2]}" if location else f"{master}, unplaced"


def compare_cells(before, after):
    """Give the standard cells added, removed, resized and moved between two layouts."""
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    kept = set(before) & set(after)
    resized = sorted(name for name in kept if before[name][0] != after[name][0])
    moved = sorted(name for name in kept if before[name][1] != after[name][1])
    return {"added": added, "removed": removed, "resized": resized, "moved": moved}


def frozen_faults(base, base_tree, design):
    """List every change to the macros, flip-flops, clock trees, pins and power grid of the base."""
    faults = []
    components = design.layout["components"]
    for name, (master, location) in base.layout["components"].items():
        kind = "macro" if base.is_block(master) else "flip-flop" if base.is_register(master) else None
        if kind is None:
            continue
        if name not in components:
            faults.append(f"{kind} {name} was removed")
        elif components[name] != (master, location):
            faults.append(f"{kind} {name} changed from {describe((master, location))} to {describe(components[name])}")
    for name, (master, _) in components.items():
        if name not in base.layout["components"] and (design.is_block(master) or design.is_register(master)):
            faults.append(f"{'macro' if design.is_block(master) else 'flip-flop'} {name} was added")

    tree_cells, tree_nets = base_tree
    round_cells, round_nets = design.clock_tree()
    for name in sorted(tree_cells):
        if name not in components:
            faults.append(f"clock tree cell {name} was removed")
        elif components[name] != base.layout["components"][name]:
            faults.append(f"clock tree cell {name} changed from {describe(base.layout['components'][name])} to {describe(components[name])}")
    for name in sorted(round_cells - tree_cells):
        faults.append(f"clock tree cell {name} was added")
    for net in sorted(tree_nets):
        if sorted(base.layout["nets"][net]) != sorted(design.layout["nets"].get(net, [])):
            faults.append(f"clock net {net} connects other pins")
    for net in sorted(round_nets - tree_nets):
        faults.append(f"clock net {net} was added")

    for name, text in base.layout["pins"].items():
        if design.layout["pins"].get(name) != text:
            faults.append(f"pin {name} differs")
    for name in sorted(set(design.layout["pins"]) - set(base.layout["pins"])):
        faults.append(f"pin {name} was added")
    for name, shapes in base.layout["power"].items():
        if design.layout["power"].get(name) != shapes:
            faults.append(f"power grid of {name} differs")
    for name in sorted(set(design.layout["power"]) - set(base.layout["power"])):
        faults.append(f"special net {name} was added")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Count the cells that ECO rounds touch and check the frozen set")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--round", action="append", required=True, metavar="NAME=DEF", help="each round's DEF, in order")
    parser.add_argument("--max-touched-pct", type=float, required=True)
    parser.add_argument("--max-area-pct", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    liberty = read_liberty(arguments.liberty)
    progress(f"read {len(masters)} LEF macros and {len(liberty)} Liberty cells")
    base = Design(read_def(arguments.base), masters, liberty)
    base_cells = base.standard_cells()
    base_area = base.area(base_cells)
    base_tree = base.clock_tree()
    progress(f"base: {len(base_cells)} standard cells, {base_area:.0f} um2, "
             f"{len(base_tree[0])} clock tree cells on {len(base_tree[1])} clock nets")

    lines = ["ECO rounds against the routed base", "",
             "A cell that is resized and moved counts in both columns and once as touched.", "",
             f"base: {arguments.base}, {len(base_cells)} standard-cell instances, cell area {base_area:.0f} um2",
             f"limits: {arguments.max_touched_pct:g}% of the instances touched, cell area up {arguments.max_area_pct:g}%",
             "", f"{'step':<16} {'added':>7} {'removed':>7} {'resized':>7} {'moved':>7} {'touched':>7} "
             f"{'touched %':>9} {'area um2':>10} {'area %':>7}"]
    failures = []
    previous = base_cells
    for entry in arguments.round:
        name, path = entry.split("=", 1)
        design = Design(read_def(path), masters, liberty)
        cells = design.standard_cells()
        area = design.area(cells)
        for label, reference, total in ((name, previous, False), (f"{name} total", base_cells, True)):
            change = compare_cells(reference, cells)
            touched = len(set().union(*change.values()))
            touched_pct = 100.0 * touched / len(base_cells)
            grown = area - base.area(reference)
            grown_pct = 100.0 * grown / base_area
            lines.append(f"{label:<16} {len(change['added']):>7} {len(change['removed']):>7} {len(change['resized']):>7} "
                         f"{len(change['moved']):>7} {touched:>7} {touched_pct:>9.3f} {grown:>+10.1f} {grown_pct:>+7.3f}")
            progress(f"{label}: {touched} cells touched ({touched_pct:.3f}%), area {grown:+.1f} um2 ({grown_pct:+.3f}%)")
            if total:
                if touched_pct > arguments.max_touched_pct:
                    failures.append(f"{name} touches {touched_pct:.3f}% of the base's instances, over {arguments.max_touched_pct:g}%")
                if grown_pct > arguments.max_area_pct:
                    failures.append(f"{name} grows the cell area by {grown_pct:.3f}%, over {arguments.max_area_pct:g}%")
        progress(f"{name}: checking the frozen set")
        for fault in frozen_faults(base, base_tree, design):
            failures.append(f"{name}: {fault}")
        previous = cells

    lines.append("")
    if failures:
        lines.append(f"FAIL: {len(failures)} faults")
        lines.extend(f"FAIL {failure}" for failure in failures[:200])
    else:
        lines.append("PASS: within the limits, and macros, flip-flops, clock trees, pins and power grid as in the base")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        for failure in failures[:20]:
            progress(f"FAIL {failure}")
        sys.exit(1)
    progress(f"PASS, report in {arguments.report}")


if __name__ == "__main__":
    main()
