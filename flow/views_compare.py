#!/usr/bin/env python3
# Hand-off views against the block's own timing and layout
import argparse
import collections
import itertools
import os
import re
import sys

# Tolerances
# A model arc may differ from report_checks by 0.5 ps or 0.3% of the arc,
# whichever is larger: on run 14 the late clock-to-output arcs came out 0.1 to
# 0.2% above report_checks at every corner, the others within 0.12 ps. A written
# constraint must give the same times to the timer's print resolution, and the
# LEF has 1 nm resolution. Sign-off picks its reference registers with its own
# timer, which differed from the router's by up to 0.17 ps there on run 14.
ARC_TOLERANCE_PS = 0.5
ARC_TOLERANCE_SHARE = 0.003
FACT_TOLERANCE_PS = 0.001
PIN_TOLERANCE_UM = 0.001
SIGNOFF_TOLERANCE_PS = 0.5

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")


class CannotRun(Exception):
    pass


class Report:
    """Lines for compare.txt, printed as they come, and a count of failures."""

    def __init__(self):
        self.lines = []
        self.failures = 0
        self.compared = 0

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def judge(self, ok, text):
        self.compared += 1
        if not ok:
            self.failures += 1
        self.say(("" if ok else "FAIL ") + text)


def need(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    return path


# Liberty

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """Parse a Liberty file into nested groups; attributes keep their last value."""
    tokens = [token for token in TOKEN.findall(open(need(path)).read())
              if not token.startswith("/*") and token != "\\\n"]
    root = Group("file", [])
    stack = [root]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            stack.pop()
            at += 1
        elif token == ";":
            at += 1
        elif at + 1 < len(tokens) and tokens[at + 1] == ":":
            stack[-1].attrs[token] = tokens[at + 2].strip('"')
            at += 3
        elif at + 1 < len(tokens) and tokens[at + 1] == "(":
            end = tokens.index(")", at)
            args = [word.strip('"') for word in tokens[at + 2:end] if word != ","]
            at = end + 1
            if at < len(tokens) and tokens[at] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                at += 1
            else:
                stack[-1].attrs[token] = args
        else:
            raise CannotRun(f"{path}: cannot parse near '{' '.join(tokens[at:at + 5])}'")
    return root


def numbers(text):
    return [float(word) for word in text.split(",") if word.strip()]


def first_entry(table, templates):
    """The table's value at its first indices, with those indices."""
    template = templates.get(table.args[0]) if table.args else None
    index_1 = table.attrs.get("index_1") or (template.attrs.get("index_1") if template else None)
    index_2 = table.attrs.get("index_2") or (template.attrs.get("index_2") if template else None)
    rows = table.attrs.get("values")
    if not rows or not index_1 or not index_2:
        raise CannotRun(f"table {table.kind} has no values or indices")
    return numbers(rows[0])[0], numbers(index_1[0])[0], numbers(index_2[0])[0]


def liberty_pins(library):
    cells = library.find("library")[0].find("cell") if library.find("library") else []
    if len(cells) != 1:
        raise CannotRun(f"the Liberty file holds {len(cells)} cells, not one")
    pins = {}
    for group in cells[0].groups:
        members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            pins[pin.args[0]] = pin
    power = {group.args[0] for group in cells[0].find("pg_pin")}
    return pins, power


# Port paths of report_checks

def read_port_reports(path):
    """Split the report into blocks, keyed by kind, port, edge and side."""
    blocks = {}
    key = None
    for line in open(need(path)):
        if line.startswith("## "):
            key = tuple(line.split()[1:5])
            blocks[key] = []
        elif key:
            blocks[key].append(line.rstrip("\n"))
    if not blocks:
        raise CannotRun(f"{path} holds no port reports")
    return blocks


def split_paths(lines):
    """The paths of one block, each from its Startpoint line; one or more."""
    chunks = []
    for line in lines:
        if line.startswith("Startpoint:") or not chunks:
            chunks.append([])
        chunks[-1].append(line)
    return [chunk for chunk in chunks if any(line.startswith("Startpoint:") for line in chunk)] or [lines]


LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+([v^] )?(.*\S)\s*$")


def path_figures(lines):
    """Times of one full-format path: edges, port, arrival, required and their parts."""
    figures = {"clocks": [], "edges": []}
    text = "\n".join(lines)
    if "No paths found" in text or "Startpoint:" not in text:
        raise CannotRun("report_checks found no path")
    for line in lines:
        match = LINE.match(line)
        if not match:
            continue
        delay, time, mark, what = match.groups()
        time = float(time)
        clock = re.match(r"clock (\S+) \(rise edge\)", what)
        if clock:
            figures["clocks"].append(clock.group(1))
            figures["edges"].append(time)
        elif what == "data arrival time" and "arrival" not in figures:
            figures["arrival"] = time
        elif what == "data required time" and "required" not in figures:
            figures["required"] = time
        elif what == "clock uncertainty":
            figures["uncertainty"] = float(delay)
        elif what == "clock reconvergence pessimism":
            figures["crpr"] = float(delay)
        elif what.endswith(" (in)") or what.endswith(" (out)"):
            figures["port"] = time
            figures["mark"] = mark.strip() if mark else ""
    for name in ("arrival", "required", "port"):
        if name not in figures:
            raise CannotRun(f"the path has no {name} line")
    if len(figures["edges"]) != 2:
        raise CannotRun("the path has no launch and capture edge")
    return figures


def compare_liberty(report, build, corner):
    library = read_liberty(f"{build}/views/recon_{corner}.lib")
    templates = {group.args[0]: group for group in library.find("library")[0].find("lu_table_template")}
    pins, _ = liberty_pins(library)
    blocks = read_port_reports(f"{build}/views_check/ports_{corner}.rpt")
    largest = 0.0
    largest_share = 0.0
    for (kind, port, edge, side), lines in sorted(blocks.items()):
        name = f"liberty {corner}: {port} {edge}"
        # An output's block holds several paths: the model's clock-to-output
        # arc is the earliest (or latest) arrival over them, while
        # report_checks ranks paths by slack, which the clock reconvergence
        # credit moves (run 65: pix_valid rise early, 2.0 ps apart at SS)
        try:
            paths = [path_figures(chunk) for chunk in split_paths(lines)]
        except CannotRun as problem:
            report.judge(False, f"{name} {side}: cannot compare: {problem}")
            continue
        if kind == "input" or len(paths) == 1:
            figures = paths[0]
        else:
            pick = min if side == "min" else max
            figures = pick(paths, key=lambda each: each["arrival"] - each["edges"][0])
        if figures["mark"] != ("^" if edge == "rise" else "v"):
            report.judge(False, f"{name} {side}: the reported path does not {edge} at the port")
            continue
        launch, capture = figures["clocks"]
        if kind == "input":
            # The check arc: data time into the block against the capturing clock's
            inside = figures["arrival"] - figures["port"]
            clock_side = (figures["required"] - figures["edges"][1]
                          - figures.get("uncertainty", 0.0) - figures.get("crpr", 0.0))
            flat = inside - clock_side if side == "max" else clock_side - inside
            arc_type = "setup_rising" if side == "max" else "hold_rising"
            table_kind = f"{edge}_constraint"
            related = capture
        else:
            # The delay arc: output time after the launching clock's edge at its port
            flat = figures["arrival"] - figures["edges"][0]
            arc_type = "rising_edge"
            table_kind = f"cell_{edge}"
            related = launch
        arcs = [timing for timing in pins.get(port, Group("pin", [])).find("timing")
                if timing.attrs.get("related_pin") == related and timing.attrs.get("timing_type") == arc_type
                and (kind == "input" or ("sdf_cond" in timing.attrs) == (side == "min"))]
        tables = [table for timing in arcs for table in timing.find(table_kind)]
        arc_name = {("input", "max"): "setup", ("input", "min"): "hold",
                    ("output", "max"): "late", ("output", "min"): "early"}[(kind, side)]
        if len(tables) != 1:
            report.judge(False, f"{name} {arc_name} to {related}: the model has {len(tables)} such arcs")
            continue
        value, slew, second = first_entry(tables[0], templates)
        if slew != 0.0 or (kind == "input" and second != 0.0):
            report.judge(False, f"{name} {arc_name}: the model's first indices are {slew} and {second}, not 0")
            continue
        if kind == "output":
            own = float(pins[port].attrs.get("capacitance", "nan"))
            if abs(second - own) > 0.001:
                report.judge(False, f"{name} {arc_name}: first load index {second} fF is not the pin's {own} fF")
                continue
        difference = value - flat
        share = abs(difference) / abs(flat) if flat else 0.0
        if abs(difference) > largest:
            largest, largest_share = abs(difference), share
        report.judge(abs(difference) <= max(ARC_TOLERANCE_PS, ARC_TOLERANCE_SHARE * abs(flat)),
                     f"{name} {arc_name} ({related}): model {value:.2f} ps, report_checks {flat:.2f} ps, "
                     f"difference {difference:+.2f} ps ({100 * share:.2f}%)")
    report.say(f"liberty {corner}: {len(blocks)} arcs, largest difference {largest:.2f} ps "
               f"({100 * largest_share:.2f}% of its arc), tolerance {ARC_TOLERANCE_PS} ps or "
               f"{100 * ARC_TOLERANCE_SHARE:.1f}%")


# Constraints

CATEGORIES = {
    "clocks": {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
               "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense"},
    "port delays": {"set_input_delay", "set_output_delay"},
    "exceptions": {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
                   "set_disable_timing"},
}


def sdc_commands(path):
    """Commands of an SDC file, each on one line, comments dropped."""
    commands = []
    pending = ""
    for line in open(need(path)):
        line = line.rstrip("\n")
        if not pending and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1].strip() + " "
            continue
        command = (pending + line.strip()).strip()
        pending = ""
        if command:
            commands.append(re.sub(r"\s+", " ", command))
    return commands


def category(command):
    word = command.split()[0]
    for name, words in CATEGORIES.items():
        if word in words:
            return name
    return "environment"


def read_facts(path):
    facts = collections.defaultdict(list)
    for line in open(need(path)):
        parts = line.rstrip("\n").split("\t")
        if len(parts) != 3:
            raise CannotRun(f"{path}: unparsed line '{line.strip()}'")
        facts[(parts[0], parts[1])].append(parts[2])
    return facts


def same_fact(left, right):
    """Equal words, and numbers within the tolerance."""
    if len(left) != len(right):
        return False
    for one, other in zip(sorted(left), sorted(right)):
        words_one = re.split(r"(-?\d+\.\d+)", one)
        words_other = re.split(r"(-?\d+\.\d+)", other)
        if len(words_one) != len(words_other):
            return False
        for at, (word, word_other) in enumerate(zip(words_one, words_other)):
            if at % 2 == 1:
                if abs(float(word) - float(word_other)) > FACT_TOLERANCE_PS:
                    return False
            elif word != word_other:
                return False
    return True


def compare_sdc(report, build, mode, corner, label):
    name = f"sdc {mode} {corner}"
    handed = f"{build}/views/recon_{mode}_{corner}.sdc"

    # The hand-off file must stand alone
    text = open(need(handed)).read()
    sourced = [command for command in sdc_commands(handed) if command.split()[0] in ("source", "read_sdc", "include")]
    helper = [word for word in ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built")
              if word in text]
    report.judge(not sourced and not helper,
                 f"{name}: {os.path.basename(handed)} sources no file and names no helper"
                 + (f" (found: {', '.join(sourced + helper)})" if sourced or helper else ""))

    # The fresh session must hold the same constraints as the flow's
    flow = collections.defaultdict(collections.Counter)
    fresh = collections.defaultdict(collections.Counter)
    for command in sdc_commands(f"{build}/views_check/sdc_{mode}_{corner}.flow.sdc"):
        flow[category(command)][command] += 1
    for command in sdc_commands(f"{build}/views_check/sdc_{mode}_{corner}.{label}.sdc"):
        fresh[category(command)][command] += 1
    for kind in list(CATEGORIES) + ["environment"]:
        missing = flow[kind] - fresh[kind]
        extra = fresh[kind] - flow[kind]
        total = sum(flow[kind].values())
        detail = ""
        if missing or extra:
            sample = list(missing)[:1] + list(extra)[:1]
            detail = (f": {sum(missing.values())} missing, {sum(extra.values())} added, e.g. "
                      + "; ".join(command[:160] for command in sample))
        report.judge(not missing and not extra, f"{name}: {kind}: {total} commands in the flow's session{detail}")

    # The timer must give the same clocks, port times and slacks
    flow_facts = read_facts(f"{build}/views_check/sdc_{mode}_{corner}.flow.tsv")
    fresh_facts = read_facts(f"{build}/views_check/sdc_{mode}_{corner}.{label}.tsv")
    groups = {"clocks": ("clock", "waveform", "reference"), "port times": ("arrival", "required"),
              "endpoint slacks": ("slack_max", "slack_min")}
    for title, kinds in groups.items():
        keys = {key for key in set(flow_facts) | set(fresh_facts) if key[0] in kinds}
        differing = sorted(key for key in keys if not same_fact(flow_facts.get(key, []), fresh_facts.get(key, [])))
        detail = ""
        if differing:
            key = differing[0]
            detail = (f": {len(differing)} differ, e.g. {key[0]} {key[1]}: "
                      f"{'/'.join(flow_facts.get(key, ['none']))} against {'/'.join(fresh_facts.get(key, ['none']))}")
        report.judge(bool(keys) and not differing,
                     f"{name}: {title}: {len(keys)} facts, same within {FACT_TOLERANCE_PS} ps{detail}")


def compare_signoff(report, build, mode, corner, signoff):
    """Reference registers' mean latency against sign-off's own choice."""
    theirs = {}
    for line in open(need(f"{signoff}/timing/{mode}/{corner.upper()}/sta.tsv")):
        parts = line.rstrip("\n").split("\t")
        if parts[0] == "reference":
            theirs[parts[1]] = (parts[2], float(parts[3]) * 1000)
    ours = {}
    for (kind, clock), values in read_facts(f"{build}/views_check/sdc_{mode}_{corner}.flow.tsv").items():
        if kind == "reference":
            pin, time = values[0].rsplit(" ", 1)
            ours[clock] = (pin, float(time))
    if not ours or set(ours) != set(theirs):
        raise CannotRun(f"reference clocks {sorted(ours)} against sign-off's {sorted(theirs)}")
    for clock in sorted(ours):
        difference = ours[clock][1] - theirs[clock][1]
        report.judge(abs(difference) <= SIGNOFF_TOLERANCE_PS,
                     f"sdc {mode} {corner}: {clock} reference {ours[clock][0]} at {ours[clock][1]:.3f} ps, "
                     f"sign-off's {theirs[clock][0]} at {theirs[clock][1]:.3f} ps, difference {difference:+.3f} ps")


def compare_parasitics(report, build, corner, signoff):
    """The SPEF against sign-off's, line by line but for the date."""
    ours = f"{build}/views/recon_{corner}.spef"
    theirs = f"{signoff}/parasitics/{corner.upper()}.spef"
    lines = 0
    differing = None
    with open(need(ours)) as left, open(need(theirs)) as right:
        for one, other in itertools.zip_longest(left, right):
            lines += 1
            if one != other and not (one and other and one.startswith("*DATE") and other.startswith("*DATE")):
                differing = (lines, (one or "end of file").strip()[:80], (other or "end of file").strip()[:80])
                break
    report.judge(differing is None, f"spef {corner}: recon_{corner}.spef against sign-off's {corner.upper()}.spef: "
                 + (f"{lines} lines, the same but for the date" if differing is None
                    else f"line {differing[0]} differs: '{differing[1]}' against '{differing[2]}'"))


# LEF, GDS and netlist

def read_lef(path):
    """Pins of the abstract, with direction, use and shapes, and the macro's size."""
    pins = {}
    size = None
    pin = None
    layer = None
    in_obs = False
    for line in open(need(path)):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": "", "use": "", "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs or pin is None:
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE":
            pin["use"] = words[1].upper()
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pin["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] in pins:
            pin = None
    if size is None or not pins:
        raise CannotRun(f"{path}: no SIZE or no PIN")
    return pins, size


def read_layer_map(flow_home):
    lyt = need(f"{flow_home}/platforms/asap7/KLayout/asap7.lyt")
    section = open(lyt).read().split("<lefdef>")[1]
    entries = re.findall(r"'(\S+) : (\d+)/(\d+)'", section)
    if not entries:
        raise CannotRun(f"{lyt}: no LEF/DEF layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def read_gds(path, layer_map):
    """Pin shapes by pin name, labels, the die box, and instances by cell."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(need(path))
    top = layout.top_cell()
    unit = layout.dbu
    boxes = []
    labels = collections.defaultdict(list)
    for name, (number, datatype) in layer_map.items():
        if not name.endswith((".PIN", ".LABEL")):
            continue
        metal = name.split(".")[0]
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if name.endswith(".PIN") and shape.is_box():
                box = shape.box
                rect = (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)
                boxes.append((metal, rect, shape.property(1)))
            elif name.endswith(".LABEL") and shape.is_text():
                text = shape.text
                labels[text.string].append((metal, text.x * unit, text.y * unit))

    # Name each pin shape by the label on it, else by its net
    # A port tied to another port's net (a constant output) keeps its own name
    # only in its label.
    by_metal = collections.defaultdict(list)
    for label, places in labels.items():
        for metal, x, y in places:
            by_metal[metal].append((label, x, y))
    shapes = collections.defaultdict(list)
    for metal, rect, net in boxes:
        names = {label for label, x, y in by_metal[metal]
                 if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]}
        owner = names.pop() if len(names) == 1 else net if not names else "several labels " + " ".join(sorted(names))
        shapes[owner].append((metal, rect))

    instances = collections.Counter()
    for instance in top.each_inst():
        instances[layout.cell(instance.cell_index).name] += instance.size()
    box = top.bbox()
    return shapes, labels, (box.width() * unit, box.height() * unit), instances


def same_shapes(lef_shapes, gds_shapes):
    """Match every LEF rectangle to one GDS rectangle on the same layer."""
    left = list(gds_shapes)
    for layer, rect in lef_shapes:
        match = next((other for other in left if other[0] == layer
                      and all(abs(a - b) <= PIN_TOLERANCE_UM for a, b in zip(rect, other[1]))), None)
        if match is None:
            return False, f"{layer} {rect} has no pin shape in the GDS"
        left.remove(match)
    if left:
        return False, f"the GDS has {len(left)} more shapes, e.g. {left[0][0]} {tuple(round(v, 4) for v in left[0][1])}"
    return True, ""


def read_netlist_ports(path):
    """Ports of module recon, bit by bit, with their directions."""
    text = open(need(path)).read()
    start = text.find("module recon")
    if start < 0:
        raise CannotRun(f"{path}: no module recon")
    body = text[start:text.find("endmodule", start)]
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$\\\[\]]+)\s*;", body, re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise CannotRun(f"{path}: module recon has no port declarations")
    return ports


def compare_names(report, title, left_name, left, right_name, right):
    missing = sorted(set(left) - set(right))
    extra = sorted(set(right) - set(left))
    turned = sorted(name for name in set(left) & set(right) if left[name] != right[name])
    detail = ""
    if missing or extra or turned:
        detail = (f": {len(missing)} only in the {left_name} {missing[:3]}, {len(extra)} only in the {right_name} "
                  f"{extra[:3]}, {len(turned)} with other directions {turned[:3]}")
    report.judge(not (missing or extra or turned),
                 f"{title}: {len(left)} in the {left_name}, {len(right)} in the {right_name}, "
                 f"same names and directions{detail}")


def compare_layout(report, build, lef_path, gds_path, netlist_path, flow_home):
    lef_pins, lef_size = read_lef(lef_path)
    report.say(f"pins: reading {gds_path}")
    shapes, labels, gds_size, instances = read_gds(gds_path, read_layer_map(flow_home))

    # Outline
    report.judge(all(abs(a - b) <= PIN_TOLERANCE_UM for a, b in zip(lef_size, gds_size)),
                 f"outline: LEF {lef_size[0]:.3f} x {lef_size[1]:.3f} um, GDS {gds_size[0]:.3f} x {gds_size[1]:.3f} um")

    # Pin shapes and labels, pin by pin
    bad = []
    for name, pin in sorted(lef_pins.items()):
        ok, why = same_shapes(pin["shapes"], shapes.get(name, []))
        if ok:
            inside = [label for label in labels.get(name, []) if any(
                layer == label[0] and rect[0] <= label[1] <= rect[2] and rect[1] <= label[2] <= rect[3]
                for layer, rect in pin["shapes"])]
            ok, why = bool(inside), "no label of that name on one of its shapes"
        if not ok:
            bad.append(f"{name}: {why}")
    unknown = sorted(set(shapes) - set(lef_pins))
    if unknown:
        bad.append(f"GDS pin shapes of nets that the LEF lacks: {unknown[:3]}")
    shape_count = sum(len(pin["shapes"]) for pin in lef_pins.values())
    report.judge(not bad, f"pins: {len(lef_pins)} LEF pins, {shape_count} rectangles, against the GDS pin shapes "
                          f"and labels: same layers and positions within {PIN_TOLERANCE_UM} um"
                 + (f": {len(bad)} differ, e.g. {'; '.join(bad[:3])}" if bad else ""))
    layers = collections.Counter(layer for pin in lef_pins.values() for layer, _ in pin["shapes"])
    report.say(f"pins: rectangles by layer {dict(sorted(layers.items()))}")

    # Netlist ports and Liberty pins against the LEF's signal pins
    signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    compare_names(report, "netlist ports", "LEF", signals, "netlist", read_netlist_ports(netlist_path))
    for corner in CORNERS:
        pins, power = liberty_pins(read_liberty(f"{build}/views/recon_{corner}.lib"))
        directions = {name: pin.attrs.get("direction", "") for name, pin in pins.items()}
        compare_names(report, f"liberty {corner} pins", "LEF", signals, "Liberty", directions)
        report.judge(power == supplies, f"liberty {corner} supplies: {sorted(power)} against the LEF's {sorted(supplies)}")

    # The GDS must hold the database's instances
    masters = {}
    for line in open(need(f"{build}/views_check/masters.tsv")):
        master, number = line.split("\t")
        masters[master] = int(number)
    placed = {name: number for name, number in instances.items() if not name.startswith("VIA_")}
    differing = sorted(name for name in set(masters) | set(placed) if masters.get(name, 0) != placed.get(name, 0))
    report.judge(not differing, f"instances: {sum(masters.values())} in the database, {sum(placed.values())} in the GDS, "
                                f"{len(masters)} masters"
                 + (f": {len(differing)} masters differ, e.g. {differing[0]} {masters.get(differing[0], 0)} "
                    f"against {placed.get(differing[0], 0)}" if differing else ", same count of each"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("BUILD", "build/recon"))
    parser.add_argument("--lef", help="abstract to compare; default the built one")
    parser.add_argument("--sdc-label", default="fresh", help="label of the fresh sessions' files")
    parser.add_argument("--cases", default=" ".join(f"{mode}_{corner}" for mode in MODES for corner in CORNERS),
                        help="constraint cases MODE_CORNER to compare")
    parser.add_argument("--only", default="sdc liberty layout", help="parts to compare")
    parser.add_argument("--signoff", help="a sign-off run's folder, whose reference registers and parasitics to compare")
    parser.add_argument("--out", help="default BUILD/views/compare.txt")
    arguments = parser.parse_args()
    build = arguments.build
    out = arguments.out or f"{build}/views/compare.txt"
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    report = Report()
    report.say(f"views: comparing the views in {build}/views")
    try:
        if "sdc" in arguments.only:
            for case in arguments.cases.split():
                mode, corner = case.split("_")
                compare_sdc(report, build, mode, corner, arguments.sdc_label)
                if arguments.signoff:
                    compare_signoff(report, build, mode, corner, arguments.signoff)
        if "liberty" in arguments.only:
            for corner in CORNERS:
                compare_liberty(report, build, corner)
                if arguments.signoff:
                    compare_parasitics(report, build, corner, arguments.signoff)
        if "layout" in arguments.only:
            compare_layout(report, build, arguments.lef or f"{build}/views/recon.lef",
                           f"{build}/views/recon.gds", f"{build}/views/recon.v", flow_home)
    except CannotRun as problem:
        report.say(f"FAIL cannot run: {problem}")
        report.failures += 1
        status = 2
    else:
        status = 1 if report.failures else 0
    verdict = "PASS" if status == 0 else "FAIL"
    report.say(f"views: {verdict}, {report.compared} comparisons, {report.failures} failed")
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
