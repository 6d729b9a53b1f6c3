#!/usr/bin/env python3
"""Reads a stepping's hand-off views as chip integration would and holds them to the plan.

The LEF abstract: the block's size against the level's settings (its frozen core and margin), each signal pin on its edge and layer, clock pins marked as clocks,
the supply pins on M9; with --pins-as, every pin's layer and shapes as in another abstract, for a grade
that must replace that one in the chip top. The Liberty models at SS, TT and FF: every port has its arcs, FF is faster than TT
and TT than SS, the insertion delay meets its limit, and each port's arcs leave a margin against the
budget that the mode's SDC gives it. Prints the figures that integration needs, one table a corner.
"""
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import design_files  # noqa: E402
from design_files import CheckError  # noqa: E402
from floorplan import PIN_SIDES, SUPPLY_PIN_LAYER, numbers, read_settings  # noqa: E402

NAME = "views"
DESIGN = "saimaa_demod"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

# PLAN
# The die comes from the level's settings (flow/settings.tcl with the level's overlay).
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
CLOCKS = ("core_clk", "fe_clk")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
INSERTION_LIMIT = 350.0          # ps, late core_clk arrival at every sink, at SS
EDGE_TOLERANCE = 0.001           # um

# Where the tables are read: the sign-off port driver gives about 20 ps, and every output sees 4 fF.
REFERENCE_TRANSITION = 20.0      # ps
REFERENCE_LOAD = 4.0             # fF

# Interfaces, in the order of the integration note. Scan ports are judged in the shift mode.
INTERFACES = (
    ("ingress", ("in_valid", "in_hdr", "in_data[*]"), "func"),
    ("in_ready", ("in_ready",), "func"),
    ("reset", ("core_rst_n",), "func"),
    ("out_ready", ("out_ready",), "func"),
    ("egress", ("out_valid", "out_last", "out_status", "out_data[*]"), "func"),
    ("scan", ("scan_in[*]", "scan_en", "scan_out[*]"), "shift"),
)


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attr(self, key, default=None):
        return self.attrs.get(key, default)


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!]*|[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?|[{}();:,]')


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise CheckError(f"{path}: cannot read '{gap.strip()[:40]}'")
        tokens.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise CheckError(f"{path}: cannot read the end of the file")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = tokenize(design_files.read_text(path), path)
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            found = tokens[index] if index < len(tokens) else "the end"
            raise CheckError(f"{path}: expected '{token}', found '{found}'")
        index += 1

    def statements(group):
        nonlocal index
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            index += 1
            if tokens[index] == ":":
                index += 1
                value = []
                while tokens[index] != ";":
                    value.append(unquote(tokens[index]))
                    index += 1
                index += 1
                group.attrs[name] = " ".join(value)
                continue
            expect("(")
            args = []
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(unquote(tokens[index]))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                index += 1
                child = Group(name, args)
                statements(child)
                expect("}")
                group.groups.append(child)
            else:
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                group.attrs.setdefault(name, args)

    top = Group("file", [])
    statements(top)
    if index != len(tokens):
        raise CheckError(f"{path}: unbalanced braces")
    libraries = top.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    """A lookup table with its template's variables, read at given transitions and loads."""

    def __init__(self, group, templates, path):
        name = group.args[0] if group.args else "scalar"
        rows = [numbers(row) for row in group.attr("values", [])]
        if not rows or not rows[0]:
            raise CheckError(f"{path}: a {group.kind} table has no values")
        if name == "scalar":
            self.variables, self.indices = [], []
        else:
            if name not in templates:
                raise CheckError(f"{path}: template {name} is not defined")
            self.variables, self.indices = templates[name]
            if group.attr("index_1"):
                self.indices = [numbers(group.attr(f"index_{n + 1}")[0]) for n in range(len(self.variables))]
        self.rows = rows
        shape = [len(rows), len(rows[0])] if len(self.variables) == 2 else [len(rows[0])]
        if self.variables and [len(index) for index in self.indices] != shape[:len(self.variables)]:
            raise CheckError(f"{path}: a {group.kind} table does not fit template {name}")

    def at(self, values):
        if not self.variables:
            return self.rows[0][0]
        points = [values[variable] for variable in self.variables]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.rows[0], points[0])
        column = [interpolate(self.indices[1], row, points[1]) for row in self.rows]
        return interpolate(self.indices[0], column, points[0])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    for n in range(len(index) - 1):
        if point <= index[n + 1] or n == len(index) - 2:
            low, high = index[n], index[n + 1]
            return values[n] + (values[n + 1] - values[n]) * (point - low) / (high - low)
    return values[-1]


READ_AT = {"related_pin_transition": REFERENCE_TRANSITION, "input_net_transition": REFERENCE_TRANSITION,
           "constrained_pin_transition": REFERENCE_TRANSITION,
           "total_output_net_capacitance": REFERENCE_LOAD}


class Model:
    """One corner's timing model of the block: per pin, its arcs read at the reference point."""

    def __init__(self, path):
        library = parse_liberty(path)
        load_unit = [word.lower() for word in library.attr("capacitive_load_unit", [])]
        if library.attr("time_unit") != "1ps" or load_unit != ["1", "ff"]:
            raise CheckError(f"{path}: units are not ps and fF")
        templates = {}
        for template in library.find("lu_table_template"):
            variables = [template.attr(f"variable_{n}") for n in (1, 2, 3) if template.attr(f"variable_{n}")]
            for variable in variables:
                if variable not in READ_AT:
                    raise CheckError(f"{path}: template variable {variable} not understood")
            indices = [numbers(template.attr(f"index_{n + 1}")[0]) for n in range(len(variables))]
            templates[template.args[0]] = (variables, indices)
        cells = [cell for cell in library.find("cell") if cell.args == [DESIGN]]
        if len(cells) != 1:
            raise CheckError(f"{path}: no cell {DESIGN}")
        self.pins = {}
        self.directions = {}
        pins = [(pin, "") for pin in cells[0].find("pin")]
        for bus in cells[0].find("bus"):
            pins += [(pin, bus.attr("direction", "")) for pin in bus.find("pin")]
        for pin, bus_direction in pins:
            name = pin.args[0]
            self.directions[name] = pin.attr("direction", bus_direction)
            arcs = []
            for timing in pin.find("timing"):
                kind = timing.attr("timing_type", "combinational")
                related = timing.attr("related_pin", "")
                early = timing.attr("sdf_cond") is not None
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                        value = Table(table, templates, path).at(READ_AT)
                        arcs.append((kind, related, table.kind, early, value))
            self.pins[name] = arcs
        if not self.pins:
            raise CheckError(f"{path}: the cell has no pins")

    def values(self, pin, kind, related=None, tables=("cell_rise", "cell_fall", "rise_constraint",
                                                        "fall_constraint"), early=None):
        return [value for arc_kind, arc_related, table, arc_early, value in self.pins.get(pin, [])
                if arc_kind == kind and (related is None or arc_related == related) and table in tables
                and (early is None or arc_early == early)]

    def tree(self, clock, kind):
        found = self.values(clock, kind, tables=("cell_rise",))
        if not found:
            raise CheckError(f"no {kind} arc on {clock}")
        return found[0]


# SDC
class Budgets:
    """A mode's clocks, uncertainties and port delays, from the SDC that the views hold."""

    def __init__(self, path):
        self.periods = {}
        self.setup = {}
        self.hold = {}
        self.delays = {}
        for line in design_files.read_text(path).splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "create_clock":
                self.periods[option(words, "-name")] = float(option(words, "-period"))
            elif words[0] == "set_clock_uncertainty":
                target = self.setup if "-setup" in words else self.hold
                target[words[-1]] = float(words[2])
            elif words[0] in ("set_input_delay", "set_output_delay"):
                clock = re.search(r"get_clocks \{([^}]*)\}", line)
                ports = re.search(r"get_ports \{([^}]*)\}\]$", line)
                if not clock or not ports:
                    raise CheckError(f"{path}: cannot read '{line[:60]}'")
                limit = "max" if "-max" in words else "min"
                for port in ports.group(1).split():
                    self.delays.setdefault((port, limit), []).append((clock.group(1), float(words[1])))
        if not self.periods:
            raise CheckError(f"{path}: no clocks")


def option(words, name):
    if name not in words:
        raise CheckError(f"no {name} in '{' '.join(words[:6])}'")
    return words[words.index(name) + 1]


def matches(pin, patterns):
    """Port patterns with * as the only wildcard; brackets stand for themselves."""
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), pin) for pattern in patterns)


# CHECKS
class Report:
    def __init__(self):
        self.failures = []

    def item(self, label, ok, text):
        print(f"{'ok  ' if ok else 'BAD '} {label:22} {text}")
        if not ok:
            self.failures.append(f"{label}: {text}")


def planned_die(settings):
    values = read_settings(settings, [])
    try:
        width, height = numbers(values["frozen_core"])
        margin = float(values["core_margin"])
    except (KeyError, ValueError):
        raise CheckError(f"frozen_core or core_margin not found in {' and '.join(settings)}")
    return width + 2 * margin, height + 2 * margin


def check_lef(report, path, die):
    library = design_files.read_lefs([path])
    if DESIGN not in library.macros:
        raise CheckError(f"{path}: no macro {DESIGN}")
    block = library.macros[DESIGN]
    size_ok = all(abs(got - want) < EDGE_TOLERANCE for got, want in zip((block.width, block.height), die))
    report.item("lef size", size_ok, f"{block.width:g} x {block.height:g} um, plan {die[0]:g} x {die[1]:g}")
    wrong = []
    counts = {}
    for name, pin in sorted(block.pins.items()):
        if name in SUPPLIES:
            continue
        side = next((edge for pattern, edge in PIN_SIDES if matches(name, [pattern])), None)
        if side is None or not pin.shapes:
            wrong.append(f"{name} (no planned edge or no shape)")
            continue
        for layer, x0, y0, x1, y1 in pin.shapes:
            touches = {"west": abs(x0) < EDGE_TOLERANCE, "east": abs(x1 - block.width) < EDGE_TOLERANCE,
                       "south": abs(y0) < EDGE_TOLERANCE, "north": abs(y1 - block.height) < EDGE_TOLERANCE}
            if not touches[side] or layer != EDGE_LAYERS[side]:
                wrong.append(f"{name} ({layer} at {x0:g},{y0:g}; plan {side} on {EDGE_LAYERS[side]})")
        counts[side] = counts.get(side, 0) + 1
    text = ", ".join(f"{counts.get(side, 0)} {side} on {EDGE_LAYERS[side]}" for side in EDGE_LAYERS)
    report.item("lef pins", not wrong, text + (f"; off plan: {' '.join(wrong[:6])}" if wrong else ""))
    unmarked = [clock for clock in CLOCKS if clock not in block.pins or block.pins[clock].use != "CLOCK"]
    report.item("lef clock pins", not unmarked, "USE CLOCK" + (f"; not on {' '.join(unmarked)}"
                                                              if unmarked else f" on {' '.join(CLOCKS)}"))
    bad = []
    for supply, use in SUPPLIES.items():
        pin = block.pins.get(supply)
        if pin is None or pin.use != use or not pin.shapes or \
                any(shape[0] != SUPPLY_PIN_LAYER for shape in pin.shapes):
            bad.append(supply)
    report.item("lef supply pins", not bad, f"VDD and VSS on {SUPPLY_PIN_LAYER}" +
                (f"; wrong: {' '.join(bad)}" if bad else ""))
    return {name for name in block.pins if name not in SUPPLIES}


def check_same_pins(report, path, reference):
    """Every pin of the abstract, supplies too, on the same layers and shapes as in the reference."""
    pins = design_files.read_lefs([path]).macros[DESIGN].pins
    library = design_files.read_lefs([reference])
    if DESIGN not in library.macros:
        raise CheckError(f"{reference}: no macro {DESIGN}")
    wanted = library.macros[DESIGN].pins
    differ = sorted(set(pins) ^ set(wanted))
    for name in sorted(set(pins) & set(wanted)):
        got = sorted(pins[name].shapes)
        want = sorted(wanted[name].shapes)
        if len(got) != len(want) or any(a[0] != b[0] or any(abs(p - q) > EDGE_TOLERANCE
                                                              for p, q in zip(a[1:], b[1:]))
                                        for a, b in zip(got, want)):
            differ.append(name)
    report.item("lef pins as reference", not differ, f"{len(pins)} pins as in {reference}" if not differ
                else f"{len(differ)} pins differ from {reference}: {' '.join(differ[:6])}")


def interface_figures(model, budgets, patterns, mode):
    """Worst arcs of an interface at one corner, and the margins they leave against the mode's budgets.

    The model times every arc from the clock pin, and the budgets count from the mean register arrival,
    which the model does not give: it is taken as the midpoint of the early and late tree paths.
    """
    figures = {}
    for pin in sorted(model.pins):
        if not matches(pin, patterns):
            continue
        direction = model.directions[pin]
        for clock in CLOCKS:
            period = budgets.periods.get(clock)
            if period is None:
                raise CheckError(f"the {mode} SDC has no clock {clock}")
            mean = (model.tree(clock, "min_clock_tree_path") + model.tree(clock, "max_clock_tree_path")) / 2
            setup_u = budgets.setup.get(clock, 0.0)
            hold_u = budgets.hold.get(clock, 0.0)
            late = [delay for bound, delay in budgets.delays.get((pin, "max"), []) if bound == clock]
            if direction == "input":
                setups = model.values(pin, "setup_rising", clock)
                holds = model.values(pin, "hold_rising", clock)
                if not setups and not holds:
                    continue
                if not setups or not holds or not late:
                    raise CheckError(f"{pin} has {'no budget' if not late else 'half its arcs'} on {clock}")
                setup, hold = max(setups), max(holds)
                margins = (period - setup_u - max(late) - mean - setup, mean - hold - hold_u)
                worst = ("setup", setup, "hold", hold)
            else:
                lates = model.values(pin, "rising_edge", clock, early=False)
                earlies = model.values(pin, "rising_edge", clock, early=True) or lates
                if not lates:
                    continue
                if not late:
                    raise CheckError(f"{pin} has no budget on {clock}")
                slow, fast = max(lates), min(earlies)
                margins = (period - setup_u - max(late) + mean - slow, fast - mean - hold_u)
                worst = ("clock to output", slow, "early", fast)
            key = (clock, direction)
            old = figures.get(key)
            if old is None:
                figures[key] = [pin, *worst, *margins, 1]
            else:
                old[2] = max(old[2], worst[1])
                old[4] = min(old[4], worst[3]) if direction == "output" else max(old[4], worst[3])
                if margins[0] < old[5]:
                    old[5], old[0] = margins[0], pin
                old[6] = min(old[6], margins[1])
                old[7] += 1
    return figures


def main():
    parser = design_files.CheckParser(NAME, description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, help="a stepping's views folder")
    parser.add_argument("--stepping", default="", help="name printed with the figures")
    parser.add_argument("--pins-as", default="", help="an abstract whose pins these must equal")
    parser.add_argument("--settings", action="append", required=True,
                        help="the flow's settings file, then the level's overlay; later files win")
    options = parser.parse_args()
    folder = Path(options.views)
    report = Report()

    lef_pins = check_lef(report, folder / f"{DESIGN}.lef", planned_die(options.settings))
    if options.pins_as:
        check_same_pins(report, folder / f"{DESIGN}.lef", options.pins_as)
    models = {corner: Model(folder / f"{DESIGN}_{corner}.lib") for corner in CORNERS}
    budgets = {mode: Budgets(folder / f"{DESIGN}_{mode}.sdc") for mode in MODES}

    for corner, model in models.items():
        missing = sorted(lef_pins ^ set(model.pins))
        report.item(f"{corner} pins", not missing, f"{len(model.pins)} pins, as in the LEF" if not missing
                    else f"LEF and Liberty differ in {' '.join(missing[:6])}")
        bare = sorted(pin for pin in model.pins if pin not in CLOCKS and not model.pins[pin])
        report.item(f"{corner} arcs", not bare, "every port has arcs" if not bare
                    else f"no arcs on {' '.join(bare[:6])}")

    # INSERTION DELAY
    print(f"insertion delay at {REFERENCE_TRANSITION:g} ps, early / late, ps ({options.stepping or folder})")
    for clock in CLOCKS:
        print(f"     {clock:10}" + "".join(
            f"  {corner} {models[corner].tree(clock, 'min_clock_tree_path'):6.1f} /"
            f" {models[corner].tree(clock, 'max_clock_tree_path'):6.1f}" for corner in CORNERS))
    late_ss = models["ss"].tree("core_clk", "max_clock_tree_path")
    report.item("insertion delay", late_ss <= INSERTION_LIMIT,
                f"core_clk {late_ss:.1f} ps at SS, limit {INSERTION_LIMIT:g}")
    slower = []
    for clock in CLOCKS:
        late = [models[corner].tree(clock, "max_clock_tree_path") for corner in CORNERS]
        if not late[0] > late[1] > late[2]:
            slower.append(f"{clock} tree {' '.join(f'{value:.1f}' for value in late)}")

    # INTERFACES
    worst_margin = None
    for name, patterns, mode in INTERFACES:
        for corner in CORNERS:
            figures = interface_figures(models[corner], budgets[mode], patterns, mode)
            if not figures:
                report.item(f"{name} {corner}", False, "no arcs")
                continue
            for (clock, direction), (pin, what, slow, early, fast, setup_m, hold_m, count) in sorted(
                    figures.items()):
                label = f"{name} {direction[:2]} {corner}"
                ok = setup_m >= 0 and hold_m >= 0
                report.item(label, ok, f"{count:3d} pins on {clock}: {what} {slow:6.1f}, {early} {fast:6.1f};"
                            f" margin setup {setup_m:7.1f} hold {hold_m:6.1f} ({mode}, worst {pin})")
                worst_margin = min(worst_margin, setup_m, hold_m) if worst_margin is not None \
                    else min(setup_m, hold_m)
        for clock in CLOCKS:
            arcs = []
            for corner in CORNERS:
                figures = interface_figures(models[corner], budgets[mode], patterns, mode)
                entry = figures.get((clock, "output"))
                if entry:
                    arcs.append(entry[2])
            if len(arcs) == len(CORNERS) and not arcs[0] > arcs[1] > arcs[2]:
                slower.append(f"{name} clock to output on {clock} {' '.join(f'{value:.1f}' for value in arcs)}")
    report.item("ff faster than ss", not slower, "trees and clock-to-output, SS > TT > FF" if not slower
                else "; ".join(slower[:4]))

    figure = f"{worst_margin:.1f}" if worst_margin is not None else "-"
    design_files.finish(NAME, not report.failures, figure,
                        f"{len(report.failures)} items: {report.failures[0]}" if report.failures else "")


if __name__ == "__main__":
    design_files.run_check(NAME, main)
