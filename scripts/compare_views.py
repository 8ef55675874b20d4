#!/usr/bin/env python3
"""Compare two releases' hand-off views file by file.

Files named with --equal must be the same byte for byte. The abstract named
with --abstract must be the same once its antenna figures are set aside,
since those follow each layout's own wiring, and the pin table named with
--pin-order must give every pin the same direction, edge, layer, shape and
clock, its budgets aside. Every file is listed as equal or different, with
its changed line count and the first changed lines, so that a reader sees
what the chip must take again.

A release laid out on a new outline names its pin table with --pins-kept
instead. There every pin must keep its direction, clock, budgets, layer and
size and stay on its edge, and the signal pins of each edge must stand in
the same order along it, wherever they now are. The supply landings stand
in groups at the chip's taps, and each tap must lie at the same fraction of
its edge with the same landings around it. The die size comes from the
abstract named with --abstract-kept, whose pins are held the same way and
must agree with the pin table, or else from the pin table's own extent.

With --arcs the timing models' arcs are listed by port group and corner:
for each kind of arc the group's worst in each release and the change, read
at zero input transition and at each output's load from the constraints
named with --output-load, and the largest input capacitance. Every port
must fall in a group and keep its direction. Arcs that only one release
has, such as those of a scan chain now clocked the other way round, are
listed after the table.
"""
import argparse
import difflib
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import lookup, parse_liberty  # noqa: E402

EDGES = ("north", "east", "south", "west")
SUPPLIES = ("VDD", "VSS")
TABLE_COLUMNS = ["pin", "direction", "edge", "layer", "x0_um", "y0_um", "x1_um", "y1_um", "clock"]
SIZE_TOLERANCE_UM = 0.001
SHOWN_FAULTS = 20

# the landings are drawn to the nanometre from a tap at a fraction of the
# die width, so a tap may sit half a nanometre off its ideal place
TAP_TOLERANCE_UM = 0.005

PORT_GROUPS = [
    ("pixel stream", r"^s_axis_"),
    ("result record", r"^res_|^irq$"),
    ("control port", r"^s_axil_"),
    ("clocks and resets", r"^(ctl_)?(clk|rst_n)$"),
    ("scan and test", r"^scan_|^test_mode$"),
]

# timing type and sdf_cond to the arc's name; the extracted models keep
# their early delays in the groups with an sdf_cond
ARC_NAMES = {
    ("setup_rising", False): "setup",
    ("hold_rising", False): "hold",
    ("rising_edge", False): "clock to output late",
    ("rising_edge", True): "clock to output early",
    ("combinational", False): "input to output late",
    ("combinational", True): "input to output early",
    ("minimum_period", False): "clock period",
    ("min_pulse_width", False): "pulse width",
    ("max_clock_tree_path", False): "insertion late",
    ("min_clock_tree_path", False): "insertion early",
}
ARC_ORDER = list(dict.fromkeys(ARC_NAMES.values())) + ["input capacitance"]
CONSTRAINT_ARCS = {"setup", "hold", "clock period", "pulse width"}
SHORTEST_WORST = {"clock to output early", "input to output early", "insertion early"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def files_of(folder):
    found = set()
    for root, dirs, names in os.walk(folder):
        dirs[:] = [name for name in dirs if name != "work"]
        for name in names:
            if not name.startswith("compare_"):
                found.add(os.path.relpath(os.path.join(root, name), folder))
    return found


def text_changes(new, old, shown):
    try:
        new_lines = open(new).read().splitlines()
        old_lines = open(old).read().splitlines()
    except UnicodeDecodeError:
        return None, []
    # the netlist and parasitics of a new layout share almost nothing, and a
    # line diff of them would take minutes, so they get their sizes alone
    if max(len(new_lines), len(old_lines)) > 50000:
        return None, [f"{len(old_lines)} to {len(new_lines)} lines"]
    changed = 0
    examples = []
    matcher = difflib.SequenceMatcher(None, old_lines, new_lines, autojunk=False)
    for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        changed += max(old_end - old_start, new_end - new_start)
        for line in old_lines[old_start:old_end][:1]:
            if len(examples) < shown:
                examples.append(f"- {line.strip()[:110]}")
        for line in new_lines[new_start:new_end][:1]:
            if len(examples) < shown:
                examples.append(f"+ {line.strip()[:110]}")
    return changed, examples


def abstract_lines(path):
    return [line for line in open(path).read().splitlines() if "ANTENNA" not in line]


def pin_rows(path):
    rows = [line.split(",") for line in open(path).read().splitlines()]
    header = rows[0]
    if "clock" not in header:
        sys.exit(f"compare_views: {path} has no clock column")
    kept = header.index("clock") + 1
    return [tuple(row[:kept]) for row in rows]


def read_pin_table(path):
    """Pins of a pin table: {name: {'direction', 'clock', budget columns, 'shapes': [(edge, layer, box)]}}."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split(",")[:len(TABLE_COLUMNS)] != TABLE_COLUMNS:
        raise ValueError(f"{path}: no pin table header ({','.join(TABLE_COLUMNS)}, then the budgets)")
    header = lines[0].split(",")
    pins = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != len(header):
            raise ValueError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        name, direction, edge, layer = fields[:4]
        if edge not in EDGES:
            raise ValueError(f"{path}:{number}: unknown edge {edge!r}")
        try:
            box = tuple(float(value) for value in fields[4:8])
        except ValueError:
            raise ValueError(f"{path}:{number}: unreadable coordinates") from None
        properties = {"direction": direction, "clock": fields[8]}
        properties.update(zip(header[len(TABLE_COLUMNS):], fields[len(TABLE_COLUMNS):]))
        pin = pins.setdefault(name, dict(properties, shapes=[]))
        if any(pin[key] != value for key, value in properties.items()):
            raise ValueError(f"{path}:{number}: {name} has rows that disagree on its direction, clock or budgets")
        pin["shapes"].append((edge, layer, box))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def table_extent(pins, path):
    """Die size from the pins that reach the east and north edges."""
    reach = {edge: [] for edge in EDGES}
    for pin in pins.values():
        for edge, _, (x0, y0, x1, y1) in pin["shapes"]:
            reach[edge].append(x1 if edge == "east" else y1)
    if not reach["east"] or not reach["north"]:
        raise ValueError(f"{path} has no pin on the east or north edge to give the die size; name the abstract")
    return max(reach["east"]), max(reach["north"])


def read_abstract(path):
    """Size, pins, obstructions and the lines outside the pins of an abstract, its antenna figures aside."""
    size = None
    pins = {}
    obstructions = []
    others = []
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith(("ANTENNA", "#")):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                continue
            if words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                continue
            if words[0] == "RECT":
                if len(words) != 5:
                    raise ValueError(f"{path}:{number}: unreadable rectangle")
                box = tuple(float(value) for value in words[1:])
                if in_obstruction:
                    obstructions.append((layer, box))
                elif pin:
                    pins[pin]["shapes"].append((None, layer, box))
                else:
                    raise ValueError(f"{path}:{number}: a rectangle outside any pin or obstruction")
                continue
            if words[0] == "LAYER":
                layer = words[1]
            if pin:
                if words[0] == "DIRECTION":
                    pins[pin]["direction"] = words[1].lower()
                elif words[0] == "USE":
                    pins[pin]["use"] = words[1]
                elif words == ["END", pin]:
                    pin = None
                continue
            if words[0] == "OBS":
                in_obstruction = True
            elif words == ["END"] and in_obstruction:
                in_obstruction = False
            others.append(" ".join(words))
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no pins")
    for name, properties in pins.items():
        if properties["direction"] is None or not properties["shapes"]:
            raise ValueError(f"{path}: pin {name} has no direction or no shape")
    return size, pins, obstructions, others


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    for edge, reached in (("north", abs(y1 - height) <= SIZE_TOLERANCE_UM), ("south", abs(y0) <= SIZE_TOLERANCE_UM),
                          ("west", abs(x0) <= SIZE_TOLERANCE_UM), ("east", abs(x1 - width) <= SIZE_TOLERANCE_UM)):
        if reached:
            return edge
    return None


def along_edge(edge, box):
    """Centre along the edge, width along it and depth into the die."""
    x0, y0, x1, y1 = box
    if edge in ("north", "south"):
        return (x0 + x1) / 2, x1 - x0, y1 - y0
    return (y0 + y1) / 2, y1 - y0, x1 - x0


def placed(pins, die, label, faults):
    """Shapes by pin, sorted along the edges: {name: [(edge, along, width, depth, layer)]}."""
    shapes = {}
    astray = []
    for name, pin in pins.items():
        for listed, layer, box in pin["shapes"]:
            edge = edge_of(box, *die)
            if edge is None or (listed and listed != edge):
                astray.append(f"{name} on the {listed} edge" if listed else f"{name}, which touches no edge")
                continue
            shapes.setdefault(name, []).append((edge,) + along_edge(edge, box) + (layer,))
    if astray:
        faults.append(f"{len(astray)} pin shapes of {label} miss their edge of the {die[0]:g} x {die[1]:g} um die, "
                      f"such as {astray[0]}")
    for items in shapes.values():
        items.sort(key=lambda item: (EDGES.index(item[0]), item[1]))
    return shapes


def taps(shapes):
    """Supply landings by edge in groups of neighbours: {edge: [(centre, [(net, offset, width, depth, layer)])]}."""
    landings = {}
    for name in SUPPLIES:
        for edge, along, width, depth, layer in shapes.get(name, []):
            landings.setdefault(edge, []).append((along - width / 2, along + width / 2, name, depth, layer))
    # a landing closer to the one before than either is wide stands at the
    # same tap, as a VDD and a VSS landing do side by side
    found = {}
    for edge, items in landings.items():
        items.sort()
        groups = [[items[0]]]
        for item in items[1:]:
            last = groups[-1][-1]
            if item[0] - last[1] < min(item[1] - item[0], last[1] - last[0]):
                groups[-1].append(item)
            else:
                groups.append([item])
        found[edge] = []
        for group in groups:
            centre = (group[0][0] + group[-1][1]) / 2
            found[edge].append((centre, [(net, low - centre, high - low, depth, layer)
                                         for low, high, net, depth, layer in group]))
    return found


def same_landings(new, old):
    if len(new) != len(old):
        return False
    for (new_net, *new_sizes, new_layer), (old_net, *old_sizes, old_layer) in zip(new, old):
        if new_net != old_net or new_layer != old_layer:
            return False
        if any(abs(a - b) > SIZE_TOLERANCE_UM for a, b in zip(new_sizes, old_sizes)):
            return False
    return True


def landing_text(landings):
    return ", ".join(f"{net} {offset:+.3f} um {width:.3f} x {depth:.3f} on {layer}"
                     for net, offset, width, depth, layer in landings)


def kept_pins(new_pins, new_die, old_pins, old_die, labels):
    """Faults of pins on a new outline against those of the old, and a line for each edge."""
    new_label, old_label = labels
    faults = []
    lines = []
    for name in sorted(set(new_pins) ^ set(old_pins)):
        faults.append(f"{name} only in {new_label if name in new_pins else old_label}")
    new_shapes = placed(new_pins, new_die, new_label, faults)
    old_shapes = placed(old_pins, old_die, old_label, faults)
    common = sorted(set(new_shapes) & set(old_shapes))

    # properties and shapes
    for name in common:
        for key in sorted(set(new_pins[name]) & set(old_pins[name]) - {"shapes"}):
            new_value, old_value = new_pins[name][key], old_pins[name][key]
            if new_value != old_value:
                faults.append(f"{name} has {key} {new_value or 'none'!r} in {new_label}, "
                              f"{old_value or 'none'!r} in {old_label}")
        new_items, old_items = new_shapes[name], old_shapes[name]
        new_edges = [item[0] for item in new_items]
        old_edges = [item[0] for item in old_items]
        if new_edges != old_edges:
            faults.append(f"{name} is on the {'/'.join(new_edges)} edge in {new_label}, "
                          f"on the {'/'.join(old_edges)} edge in {old_label}")
            continue
        for new_item, old_item in zip(new_items, old_items):
            if new_item[4] != old_item[4]:
                faults.append(f"{name} is on {new_item[4]} in {new_label}, on {old_item[4]} in {old_label}")
            elif any(abs(a - b) > SIZE_TOLERANCE_UM for a, b in zip(new_item[2:4], old_item[2:4])):
                faults.append(f"{name} is {new_item[2]:.3f} x {new_item[3]:.3f} um in {new_label}, "
                              f"{old_item[2]:.3f} x {old_item[3]:.3f} um in {old_label}")

    # signal order along each edge
    signals = [name for name in common if name not in SUPPLIES
               and [item[0] for item in new_shapes[name]] == [item[0] for item in old_shapes[name]]]
    for edge in EDGES:
        sequences = []
        for shapes in (new_shapes, old_shapes):
            on_edge = [(item[1], name) for name in signals for item in shapes[name] if item[0] == edge]
            sequences.append([name for _, name in sorted(on_edge)])
        new_order, old_order = sequences
        if not new_order:
            continue
        moves = [position for position, (a, b) in enumerate(zip(new_order, old_order)) if a != b]
        first, last = (moves[0], moves[-1]) if moves else (0, 0)
        if len(moves) == 2 and (new_order[first], new_order[last]) == (old_order[last], old_order[first]):
            faults.append(f"{edge} edge: {old_order[first]} and {old_order[last]} have changed places")
        elif moves:
            faults.append(f"{edge} edge: {new_order[first]} stands at place {first + 1} in {new_label}, where "
                          f"{old_label} has {old_order[first]} ({len(moves)} pins out of place)")
        shift = max(abs(new_item[1] - old_item[1]) for name in signals
                    for new_item, old_item in zip(new_shapes[name], old_shapes[name]) if new_item[0] == edge)
        order = "" if moves else " in order"
        lines.append(f"{edge}: {len(new_order)} signal pins{order}, moved by up to {shift:.3f} um")

    # supply taps at the same fractions of their edges
    new_taps, old_taps = taps(new_shapes), taps(old_shapes)
    for edge in EDGES:
        new_list, old_list = new_taps.get(edge, []), old_taps.get(edge, [])
        if not new_list and not old_list:
            continue
        if len(new_list) != len(old_list):
            faults.append(f"{edge} edge: {len(new_list)} supply taps in {new_label}, {len(old_list)} in {old_label}")
            continue
        new_length = new_die[0] if edge in ("north", "south") else new_die[1]
        old_length = old_die[0] if edge in ("north", "south") else old_die[1]
        fractions = []
        for number, ((new_centre, new_landings), (old_centre, old_landings)) in enumerate(zip(new_list, old_list), 1):
            fraction = old_centre / old_length
            fractions.append(f"{fraction:.4f}")
            if abs(new_centre - fraction * new_length) > TAP_TOLERANCE_UM:
                faults.append(f"{edge} edge: supply tap {number} at {new_centre:.3f} um, {new_centre / new_length:.4f} "
                              f"of the edge in {new_label}, {fraction:.4f} in {old_label}")
            if not same_landings(new_landings, old_landings):
                faults.append(f"{edge} edge: supply tap {number} has {landing_text(new_landings)} in {new_label}, "
                              f"{landing_text(old_landings)} in {old_label}")
        lines.append(f"{edge}: {len(new_list)} supply taps at {', '.join(fractions)} of the edge")
    return faults, lines


def same_shapes(table_pins, abstract_pins, label):
    """Pins on which a release's pin table and abstract disagree, as one fault."""
    only = sorted(set(table_pins) ^ set(abstract_pins))
    differ = []
    for name in sorted(set(table_pins) & set(abstract_pins)):
        shapes = [sorted((layer,) + tuple(round(value, 3) for value in box) for _, layer, box in pins[name]["shapes"])
                  for pins in (table_pins, abstract_pins)]
        if shapes[0] != shapes[1] or table_pins[name]["direction"] != abstract_pins[name]["direction"]:
            differ.append((name, [(pins[name]["direction"],) + shape[0] for pins, shape in
                                  zip((table_pins, abstract_pins), shapes)]))
    faults = []
    if only:
        faults.append(f"{len(only)} pins in only one of {label}'s pin table and abstract, such as {only[0]}")
    if differ:
        name, (table_shape, abstract_shape) = differ[0]
        faults.append(f"{label}'s pin table and abstract disagree on {len(differ)} pins, such as {name} "
                      f"({' '.join(map(str, table_shape))} against {' '.join(map(str, abstract_shape))})")
    return faults


def kept_abstract(new, old, labels):
    """Faults of an abstract on a new outline outside its pins: the other lines and the obstructions."""
    (new_size, _, new_obstructions, new_others), (old_size, _, old_obstructions, old_others) = new, old
    faults = []
    for new_line, old_line in zip(new_others + [""], old_others + [""]):
        if new_line != old_line:
            faults.append(f"{new_line or 'no line'!r} in {labels[0]} where {labels[1]} has {old_line or 'no line'!r}")
            break

    # obstructions that reached a die edge reach the new one
    def scaled(box):
        return tuple(new_size[index % 2] if abs(value - old_size[index % 2]) <= SIZE_TOLERANCE_UM else value
                     for index, value in enumerate(box))
    moved = [(new_item, old_item) for new_item, old_item in zip(new_obstructions, old_obstructions)
             if new_item[0] != old_item[0]
             or any(abs(a - b) > SIZE_TOLERANCE_UM for a, b in zip(new_item[1], scaled(old_item[1])))]
    if len(new_obstructions) != len(old_obstructions) or moved:
        example = f", such as {moved[0][0][0]} {moved[0][0][1]}" if moved else ""
        faults.append(f"{len(new_obstructions)} obstructions in {labels[0]} and {len(old_obstructions)} in "
                      f"{labels[1]}, {len(moved)} not the same on the new outline{example}")
    return faults


def output_loads(path):
    """Load on each output port from the constraints, with '*' for all outputs."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    loads = {}
    for line in text.splitlines():
        if not line.strip().startswith("set_load"):
            continue
        match = re.fullmatch(r"\s*set_load\s+(?:-pin_load\s+)?([-\d.eE+]+)\s+"
                             r"\[(?:get_ports\s+(?:\{([^{}]+)\}|([^\s{}\[\]]+))|all_outputs)\]\s*", line)
        if not match:
            raise ValueError(f"{path}: unreadable output load: {line.strip()[:100]}")
        for port in (match.group(2) or match.group(3) or "*").split():
            loads[port] = float(match.group(1))
    if not loads:
        raise ValueError(f"{path}: no output load")
    return loads


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if re.search(pattern, name):
            return group
    return None


def liberty_arcs(path, loads):
    """Ports and arcs of a timing model: {name: direction}, {(arc, pin, related, edge): ns}."""
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    ports = {}
    arcs = {}
    for pin in pins:
        name = pin.args[0]
        ports[name] = pin.attributes.get("direction")
        if ports[name] not in ("input", "output", "inout"):
            raise ValueError(f"{path}: {name} has no direction")
        if ports[name] == "input":
            arcs[("input capacitance", name, "", "")] = float(pin.attributes["capacitance"])
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            early = "sdf_cond" in timing.attributes
            arc = ARC_NAMES.get((kind, early))
            if arc is None:
                condition = " with an sdf_cond" if early else ""
                raise ValueError(f"{path}: {name} has a {kind} arc{condition}, which is not read")
            if arc in CONSTRAINT_ARCS:
                tables = [table for table in timing.groups if table.kind.endswith("_constraint")]
            else:
                tables = [table for table in timing.groups if table.kind.startswith("cell_")]
            if not tables:
                raise ValueError(f"{path}: {name} has a {kind} arc without tables")
            for table in tables:
                edge = "rise" if "rise" in table.kind else "fall"
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                         "input_net_transition": 0.0}
                if ports[name] == "output":
                    load = loads.get(name, loads.get("*"))
                    if load is None:
                        raise ValueError(f"{path}: no output load for {name}")
                    capacitance = float(pin.attributes.get(f"{edge}_capacitance", pin.attributes["capacitance"]))
                    point["total_output_net_capacitance"] = capacitance + load
                key = (arc, name, timing.attributes.get("related_pin", ""), edge)
                if key in arcs:
                    raise ValueError(f"{path}: {name} has two {arc} arcs from {key[2]} on {edge}")
                arcs[key] = lookup(table, templates, point)
    if not arcs:
        raise ValueError(f"{path}: no arcs")
    return ports, arcs


def arc_table(corners, labels):
    """Faults and lines of the arcs by corner, port group and kind, the old release's against the new one's."""
    new_label, old_label = labels
    faults = []
    lines = [f"{'corner':<8} {'group':<18} {'arc':<22} {'count':>7} {old_label:>8} {new_label:>8} {'change':>10}  "
             f"worst, and the arc that moved most"]
    unmatched = []
    without_arcs = set()
    for corner, (new_ports, new_arcs), (old_ports, old_arcs) in corners:
        for name in sorted(set(new_ports) | set(old_ports)):
            if new_ports.get(name) != old_ports.get(name):
                faults.append(f"{corner} model: {name} is {new_ports.get(name, 'missing')} in {new_label}, "
                              f"{old_ports.get(name, 'missing')} in {old_label}")
            if port_group(name) is None:
                faults.append(f"{corner} model: {name} falls in no port group")
        for label, arcs, other in ((new_label, new_arcs, old_arcs), (old_label, old_arcs, new_arcs)):
            only = set(arcs) - set(other)
            if only:
                kinds = {}
                for arc, pin, related, _ in only:
                    kinds.setdefault((pin, related), set()).add(arc.replace(" late", "").replace(" early", ""))
                ports = [f"{pin} from {related} ({', '.join(sorted(names))})"
                         for (pin, related), names in sorted(kinds.items())]
                unmatched.append(f"{corner}: {len(only)} arcs only in {label}: {'; '.join(ports)}")
        timed = {key[1] for key in new_arcs if key[0] != "input capacitance"}
        without_arcs |= {name for name in new_ports if name not in timed}

        for group, _ in PORT_GROUPS:
            for arc in ARC_ORDER:
                worst = min if arc in SHORTEST_WORST else max
                chosen = []
                for arcs in (new_arcs, old_arcs):
                    keys = [key for key in arcs if key[0] == arc and port_group(key[1]) == group]
                    chosen.append((worst(keys, key=arcs.get), len(keys)) if keys else (None, 0))
                (new_key, new_count), (old_key, old_count) = chosen
                if new_key is None or old_key is None:
                    continue
                unit = "fF" if arc == "input capacitance" else "ps"
                change = (new_arcs[new_key] - old_arcs[old_key]) * 1000
                where = f"{new_key[1]} {new_key[3]}".strip()
                if new_key[1:] != old_key[1:]:
                    where += f" (was {old_key[1]} {old_key[3]})".replace(" )", ")")
                both = [key for key in new_arcs if key in old_arcs and key[0] == arc and port_group(key[1]) == group]
                if both:
                    most = max(both, key=lambda key: abs(new_arcs[key] - old_arcs[key]))
                    moved = (new_arcs[most] - old_arcs[most]) * 1000
                    where += f", {most[1]} {most[3]} {moved:+.1f} {unit}".replace("  ", " ")
                count = str(new_count) if new_count == old_count else f"{old_count}/{new_count}"
                lines.append(f"{corner:<8} {group:<18} {arc:<22} {count:>7} {old_arcs[old_key]:>8.4f} "
                             f"{new_arcs[new_key]:>8.4f} {change:>+7.1f} {unit}  {where}")
    lines += unmatched
    if without_arcs:
        lines.append(f"without arcs in {new_label}: {', '.join(sorted(without_arcs))}")
    return faults, lines, len(unmatched)


def pins_on_new_outline(args):
    """Faults of the pin table, and of the abstract if named, on a new outline, and the new die size."""
    faults = []
    releases = []
    try:
        for label, folder in zip(args.labels, (args.new, args.old)):
            table = read_pin_table(os.path.join(folder, args.pins_kept))
            die = table_extent(table, args.pins_kept)
            abstract = None
            if args.abstract_kept:
                abstract = read_abstract(os.path.join(folder, args.abstract_kept))
                if any(abs(a - b) > SIZE_TOLERANCE_UM for a, b in zip(die, abstract[0])):
                    faults.append(f"{label}'s pin table reaches {die[0]:g} x {die[1]:g} um, "
                                  f"its abstract is {abstract[0][0]:g} x {abstract[0][1]:g} um")
                faults += same_shapes(table, abstract[1], label)
                die = abstract[0]
            releases.append((table, die, abstract))
    except (OSError, ValueError, IndexError) as error:
        return faults + [f"cannot read the pins: {error}"], None

    (new_table, new_die, new_abstract), (old_table, old_die, old_abstract) = releases
    print(f"pins of {args.labels[0]} on a {new_die[0]:g} x {new_die[1]:g} um die against {args.labels[1]} on "
          f"{old_die[0]:g} x {old_die[1]:g} um, the sizes from {args.abstract_kept or args.pins_kept + ' alone'}")
    table_faults, lines = kept_pins(new_table, new_die, old_table, old_die, args.labels)
    for line in lines:
        print(f"         {line}")
    faults += [f"{args.pins_kept}: {fault}" for fault in table_faults]
    if args.abstract_kept:
        abstract_faults, _ = kept_pins(new_abstract[1], new_die, old_abstract[1], old_die, args.labels)
        abstract_faults += kept_abstract(new_abstract, old_abstract, args.labels)
        faults += [f"{args.abstract_kept}: {fault}" for fault in abstract_faults]
    return faults, new_die


def arcs_by_group(args):
    """Faults of the timing models and the count of arc sets found in one release only."""
    corners = []
    try:
        for name in args.arcs:
            corner = os.path.splitext(name)[0].rsplit("_", 1)[-1]
            models = [liberty_arcs(os.path.join(folder, name), output_loads(os.path.join(folder, args.output_load)))
                      for folder in (args.new, args.old)]
            corners.append((corner, *models))
    except (OSError, ValueError, KeyError, IndexError) as error:
        return [f"cannot read the timing models: {error}"], 0
    faults, lines, unmatched = arc_table(corners, args.labels)
    print(f"arcs by port group at zero input transition and the loads of {args.output_load}, "
          f"worst in {args.labels[1]} and {args.labels[0]} (ns, pF)")
    for line in lines:
        print(f"         {line}")
    return faults, unmatched


def show(faults):
    for fault in faults[:SHOWN_FAULTS]:
        print(f"FAIL     {fault}")
    if len(faults) > SHOWN_FAULTS:
        print(f"FAIL     and {len(faults) - SHOWN_FAULTS} more")


def fault_count(faults):
    return f"{len(faults)} fault{'s' if len(faults) > 1 else ''}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new", help="views of the release being handed over")
    parser.add_argument("old", help="views of the release it is compared with")
    parser.add_argument("--equal", nargs="*", default=[], help="files that must not differ")
    parser.add_argument("--abstract", help="abstract that must not differ but in its antenna figures")
    parser.add_argument("--pin-order", help="pin table that must not differ but in its budgets")
    parser.add_argument("--pins-kept", help="pin table of a release on a new outline")
    parser.add_argument("--abstract-kept", help="abstract of a release on a new outline, which gives the die size")
    parser.add_argument("--arcs", nargs="+", default=[], help="timing models whose arcs are listed by port group")
    parser.add_argument("--output-load", help="constraints that give the output loads for --arcs")
    parser.add_argument("--labels", nargs=2, default=["new", "old"], metavar=("NEW", "OLD"),
                        help="names of the two releases in the messages")
    parser.add_argument("--shown", type=int, default=4, help="changed lines shown for each file")
    args = parser.parse_args()
    if args.abstract_kept and not args.pins_kept:
        parser.error("--abstract-kept needs --pins-kept")
    if bool(args.arcs) != bool(args.output_load):
        parser.error("--arcs and --output-load go together")

    for folder in (args.new, args.old):
        if not os.path.isdir(folder):
            sys.exit(f"compare_views: no folder {folder}")
    new_files = files_of(args.new)
    old_files = files_of(args.old)
    failures = []
    missing = set()
    named = [args.abstract, args.pin_order, args.pins_kept, args.abstract_kept, args.output_load] + args.arcs
    for name in args.equal + [name for name in named if name]:
        if name not in new_files or name not in old_files:
            failures.append(f"{name} is missing from one of the releases")
            missing.add(name)

    print(f"views of {args.new} against {args.old}")
    for name in sorted(new_files | old_files):
        new = os.path.join(args.new, name)
        old = os.path.join(args.old, name)
        if name not in old_files:
            print(f"new      {name}")
            continue
        if name not in new_files:
            print(f"dropped  {name}")
            continue
        if digest(new) == digest(old):
            print(f"equal    {name}")
            continue
        if name in args.equal:
            failures.append(f"{name} differs")
        if name.endswith((".gds", ".png")):
            print(f"differs  {name} (binary, {os.path.getsize(old)} to {os.path.getsize(new)} bytes)")
            continue
        changed, examples = text_changes(new, old, args.shown)
        if changed is None:
            print(f"differs  {name} ({examples[0] if examples else 'binary'})")
            continue
        print(f"differs  {name} ({changed} lines changed)")
        for example in examples:
            print(f"         {example}")

    held = list(args.equal)
    if args.abstract and not failures:
        new_lines = abstract_lines(os.path.join(args.new, args.abstract))
        old_lines = abstract_lines(os.path.join(args.old, args.abstract))
        if new_lines != old_lines:
            failures.append(f"{args.abstract} differs beyond its antenna figures")
        held.append(f"{args.abstract} but for its antenna figures")
    if args.pin_order and not failures:
        new_rows = pin_rows(os.path.join(args.new, args.pin_order))
        old_rows = pin_rows(os.path.join(args.old, args.pin_order))
        if new_rows != old_rows:
            changed = [row[0] for row, other in zip(new_rows, old_rows) if row != other]
            failures.append(f"{args.pin_order} differs in pin order, place or shape"
                            f" ({len(changed) + abs(len(new_rows) - len(old_rows))} rows, such as "
                            f"{(changed or ['a row count'])[0]})")
        held.append(f"{args.pin_order} but for its budgets")

    # pins on a new outline
    kept = []
    if args.pins_kept and not missing & {args.pins_kept, args.abstract_kept}:
        faults, die = pins_on_new_outline(args)
        show(faults)
        if faults:
            failures.append(f"pins not kept on the new outline ({fault_count(faults)}, first {faults[0]})")
        else:
            kept.append(f"{' and '.join(name for name in (args.pins_kept, args.abstract_kept) if name)} kept on "
                        f"a {die[0]:g} x {die[1]:g} um outline")

    # arcs by port group
    if args.arcs and not missing & set(args.arcs + [args.output_load]):
        faults, unmatched = arcs_by_group(args)
        show(faults)
        if faults:
            failures.append(f"arcs not compared ({fault_count(faults)}, first {faults[0]})")
        else:
            kept.append(f"arcs of every port listed at {len(args.arcs)} corners"
                        f"{f', {unmatched} sets in one release only' if unmatched else ''}")

    if failures:
        print("FAIL: " + ", ".join(failures))
        sys.exit(1)
    if kept:
        print("PASS: " + "; ".join(([f"{', '.join(held)} equal"] if held else []) + kept))
    else:
        print(f"PASS: {', '.join(held) or 'no file'} equal")


if __name__ == "__main__":
    main()
