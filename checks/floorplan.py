#!/usr/bin/env python3
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import design_files  # noqa: E402

NAME = "floorplan"

# TARGETS
# Each level is held to its own floorplan settings (the flow's, with the level's overlay on top): the
# starting utilization, outline, channel depths and macro positions come from there. What stands here is
# the same for every level.
UTILIZATION_TOLERANCE = 2.0     # points; rows snap the core, and placement resizes netlist cells
ASPECT_TOLERANCE = 0.01
POSITION_TOLERANCE = 0.06       # um, a site and the rounding of the floorplan's arithmetic
HALO = 2.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
ROW_SHIFT = 2.2                 # um, the eight rows that a macro may move to put its pins on the M4 tracks
UPRIGHT = ("N", "FN", "FS", "S")
CHAINS = 16
FE_CHAIN = 15
NO_TAIL = ("*meta_q*",)
NORTH_PINS = ("core_clk", "core_rst_n")
PIN_SIDES = (("in_*", "west"), ("fe_clk", "west"), ("out_*", "east"), ("core_clk", "north"),
             ("core_rst_n", "north"), ("scan_*", "south"))

def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer.strip())
    if not match:
        raise design_files.CheckError(f"layer {layer} not understood")
    return int(match.group(1))


def equal_to(target):
    return lambda value: abs(float(value) - target) < 1e-6


def at_least(target):
    return lambda value: float(value) >= target


def layers_up_to(top):
    return lambda value: layer_number(value.split("-")[-1]) <= layer_number(top)


def share(value):
    return 0.0 < float(value) < 1.0


def numbers(text):
    return [float(word) for word in text.split()]


def pairs(value, kind):
    words = value.split()
    if len(words) % 2 or not words:
        raise ValueError(value)
    return {name: kind(number) for name, number in zip(words[::2], words[1::2])}


def channel_depths(value):
    """The pin channel depth of each macro class, as NAME DEPTH pairs."""
    return pairs(value, float)


def macro_counts(value):
    """The macros of each class that the level holds, as NAME COUNT pairs."""
    counts = pairs(value, int)
    if any(count <= 0 for count in counts.values()):
        raise ValueError(value)
    return counts


def frozen_core(value):
    return len(numbers(value)) == 2 and all(number > 0 for number in numbers(value))


# Names in the flow's settings file, each with the test its value must pass.
SETTINGS = {
    "target_utilization": ("starting utilization", share),
    "aspect_ratio": ("aspect ratio", lambda value: float(value) >= 1.0),
    "core_margin": ("core margin", lambda value: float(value) > 0),
    "frozen_core": ("core", frozen_core),
    "macro_halo": ("macro halo", at_least(HALO)),
    "macro_masters": ("macro classes", lambda value: bool(value.split())),
    "macro_counts": ("macro counts", lambda value: bool(macro_counts(value))),
    "bank_master": ("deinterleaver macro", lambda value: bool(re.fullmatch(r"\w+", value))),
    "bank_edge": ("bank row edge", lambda value: value in ("", "north", "south")),
    "pin_channels": ("pin channels", lambda value: all(depth >= 2 * HALO for depth in channel_depths(value).values())),
    "bank_pair_gap": ("bank pair gap", at_least(2 * HALO)),
    "survivor_site": ("survivor site", lambda value: value in ("band", "east")),
    "egress_strip": ("egress strip", lambda value: float(value) > 0),
    "column_centre": ("corner-turn column", share),
    "north_window": ("north pin window", lambda value: len(numbers(value)) == 2
                     and 0 <= numbers(value)[0] < numbers(value)[1] <= 1),
    "signal_layers": ("signal layers", layers_up_to(TOP_SIGNAL_LAYER)),
    "clock_layers": ("clock layers", layers_up_to(TOP_SIGNAL_LAYER)),
    "scan_core_chains": ("core_clk chains", equal_to(CHAINS - 1)),
    "scan_fe_chain": ("fe_clk chain", equal_to(FE_CHAIN)),
    "spare_prefix": ("spare prefix", lambda value: bool(re.fullmatch(r"\w+", value))),
    "spare_tile": ("spare tile", lambda value: 10.0 <= float(value) <= 40.0),
    "spare_min_free": ("spare tile share", lambda value: 0.0 < float(value) <= 0.5),
}


class Report:
    def __init__(self):
        self.failed = []

    def item(self, label, ok, text):
        print(f"{'ok  ' if ok else 'FAIL'} {label:16} {text}")
        if not ok:
            self.failed.append(label)


# SETTINGS
# Files are read in order, so a level's overlay replaces the flow's values.
def read_settings(paths, overrides):
    values = {}
    for path in paths:
        for line in design_files.read_text(path).splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    for text in overrides:
        if "=" not in text:
            raise design_files.CheckError(f"--set wants NAME=VALUE, not {text}")
        key, value = text.split("=", 1)
        values[key] = value.replace(",", " ")
    return values


def check_settings(report, values, source):
    for key, (label, test) in SETTINGS.items():
        if key not in values:
            report.item("settings", False, f"{key} not found in {source}")
            continue
        try:
            ok = test(values[key])
        except ValueError:
            ok = False
        report.item("settings", ok, f"{label}: {key} = {values[key]}")

    # The macro classes agree: those read, counted and given channels, the deinterleaver's among them.
    try:
        classes = (set(values["macro_masters"].split()), set(macro_counts(values["macro_counts"])),
                   set(channel_depths(values["pin_channels"])))
    except (KeyError, ValueError):
        return
    ok = classes[0] == classes[1] == classes[2] and values.get("bank_master") in classes[0]
    report.item("settings", ok, f"macro classes: macro_masters, macro_counts and pin_channels name "
                f"{' '.join(sorted(classes[0]))}" + ("" if ok else f", {' '.join(sorted(classes[1]))} and "
                                                      f"{' '.join(sorted(classes[2]))}"))


# OUTLINE AND UTILIZATION
def stage_of(design, library):
    if any(layers for layers in design.net_layers.values()):
        return "routed"
    for component in design.components.values():
        if component.status in ("PLACED", "FIXED") and not design_files.is_physical(component.master) \
                and not library.macro(component.master).is_block:
            return "placed"
    return "floorplan"


def check_outline(report, design, values):
    x0, y0, x1, y1 = design.die
    width, height = (x1 - x0) / design.units, (y1 - y0) / design.units
    ratio = width / height
    try:
        aspect = float(values["aspect_ratio"])
        margin = float(values["core_margin"])
        core_width, core_height = numbers(values["frozen_core"])
    except (KeyError, ValueError):
        report.item("outline", False, "aspect_ratio, core_margin or frozen_core missing from the settings")
        return
    ok = abs(ratio / aspect - 1) <= ASPECT_TOLERANCE
    report.item("outline", ok, f"die {width:.2f} x {height:.2f} um, {ratio:.4f}:1 against {aspect}:1 "
                f"within {ASPECT_TOLERANCE * 100:g} %")
    want_width, want_height = core_width + 2 * margin, core_height + 2 * margin
    ok = abs(width - want_width) < 1e-3 and abs(height - want_height) < 1e-3
    report.item("die", ok, f"{width:.3f} x {height:.3f} um, {width * height:.0f} um2, against the settings' "
                f"{want_width:.3f} x {want_height:.3f} um (core {core_width:g} x {core_height:g} um, "
                f"margin {margin:g} um)")


def check_utilization(report, design, library, spare_prefix, values):
    cx0, cy0, cx1, cy1 = design.core_box(library)
    core = (cx1 - cx0) * (cy1 - cy0) / design.units ** 2
    netlist_cells = added_cells = taps = macros = 0.0
    for component in design.components.values():
        macro = library.macro(component.master)
        area = macro.width * macro.height
        if macro.is_block:
            macros += area
        elif component.master.startswith("TAPCELL"):
            taps += area
        elif design_files.is_physical(component.master):
            continue
        elif component.source in ("TIMING", "DIST") or component.name.startswith(spare_prefix):
            added_cells += area
        else:
            netlist_cells += area
    starting = 100.0 * (netlist_cells + macros) / core
    now = 100.0 * (netlist_cells + added_cells + taps + macros) / core
    try:
        target = 100.0 * float(values["target_utilization"])
    except (KeyError, ValueError):
        report.item("utilization", False, "target_utilization missing from the settings")
        return starting
    ok = abs(starting - target) <= UTILIZATION_TOLERANCE
    report.item("utilization", ok, f"netlist cells and macros {starting:.1f} % of the {core:.0f} um2 core "
                f"against {target:g} +- {UTILIZATION_TOLERANCE:g}; with taps and added cells {now:.1f} %")
    return starting


# MACROS
def pin_edge(macro):
    """Edge of the unrotated macro that its signal pins sit on."""
    distances = {"west": 0.0, "east": 0.0, "south": 0.0, "north": 0.0}
    count = 0
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, x0, y0, x1, y1 in pin.shapes:
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            distances["west"] += x
            distances["east"] += macro.width - x
            distances["south"] += y
            distances["north"] += macro.height - y
            count += 1
    if count == 0:
        raise design_files.CheckError(f"the LEF of {macro.name} has no signal pin shapes")
    return min(distances, key=distances.get)


MIRROR = {"N": {}, "FS": {"south": "north", "north": "south"}, "FN": {"west": "east", "east": "west"},
          "S": {"west": "east", "east": "west", "south": "north", "north": "south"}}


def check_macros(report, design, library, values):
    placed = []
    counts = {}
    for component in design.components.values():
        macro = library.macro(component.master)
        if not macro.is_block:
            continue
        counts[component.master] = counts.get(component.master, 0) + 1
        placed.append((component, macro))
    try:
        wanted = macro_counts(values["macro_counts"])
    except (KeyError, ValueError):
        report.item("macro count", False, "macro_counts missing from the settings")
        wanted = None
    if wanted is not None:
        extra = sorted(set(counts) - set(wanted))
        report.item("macro count", counts == wanted,
                    ", ".join(f"{counts.get(master, 0)}/{number} {master}" for master, number in wanted.items())
                    + (f", not in the settings: {' '.join(f'{counts[master]} {master}' for master in extra)}"
                       if extra else ""))

    unplaced = [component.name for component, _ in placed if component.status not in ("PLACED", "FIXED")]
    turned = [f"{component.name} {component.orient}" for component, _ in placed
              if component.orient not in UPRIGHT]
    report.item("macro placement", not unplaced, f"{len(placed) - len(unplaced)} of {len(placed)} placed"
                + (f", unplaced: {' '.join(unplaced[:4])}" if unplaced else ""))
    report.item("orientation", not turned, "none turned by 90 degrees" if not turned else " ".join(turned[:4]))
    if unplaced or turned:
        return []
    return [(component, macro, design_files.placed_box(component, macro, design.units))
            for component, macro in placed]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_halos(report, design, library, boxes):
    halo = round(HALO * design.units)
    zones = [(component.name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo))
             for component, _, (x0, y0, x1, y1) in boxes]
    inside = []
    checked = 0
    for component in design.components.values():
        if component.status not in ("PLACED", "FIXED"):
            continue
        macro = library.macro(component.master)
        if macro.is_block:
            continue
        checked += 1
        box = design_files.placed_box(component, macro, design.units)
        for macro_name, zone in zones:
            if overlaps(box, zone):
                inside.append(f"{component.name} near {macro_name}")
    text = f"{checked} placed cells, {len(inside)} within {HALO:g} um of a macro"
    if inside:
        text += ": " + ", ".join(inside[:3])
    report.item("halo", not inside, text)


def check_pin_channels(report, design, library, boxes, depths):
    core = design.core_box(library)
    blocked = []
    for component, macro, (x0, y0, x1, y1) in boxes:
        depth = round((depths[component.master] - POSITION_TOLERANCE) * design.units)
        edge = pin_edge(macro)
        edge = MIRROR[component.orient].get(edge, edge)
        channel = {"west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1),
                   "south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth)}[edge]
        others = [other.name for other, _, box in boxes if other is not component and overlaps(channel, box)]
        outside = channel[0] < core[0] or channel[1] < core[1] or channel[2] > core[2] or channel[3] > core[3]
        if others or outside:
            blocked.append(f"{component.name} ({edge}: {' '.join(others) if others else 'core edge'})")
    text = f"{', '.join(f'{depth:g} um' for depth in sorted(set(depths.values())))} in front of {len(boxes)} pin edges"
    if blocked:
        text += ", blocked: " + ", ".join(blocked[:3])
    report.item("pin channel", not blocked, text)


# MACRO POSITIONS
# The plan's placement rules, with the level's figures. With bank_edge empty, bank b stands straight
# above bank b + 4 and the bank pairs the settings' gap apart. With bank_edge set, the tall banks stand
# in one row on that core edge, each pair mirrored about its pin channel, the pairs the gap apart, and
# every bank has its read pins at the band end of its pin edge and its clock pin at the core edge. The
# survivors' east edge lies the egress strip from the core's, in the decoder band or east of the bank
# block by the survivor_site setting, and the corner-turn column's centre at its share of the core width.
def check_bank_rows(problems, banks, gap):
    for bank in range(4):
        north, south = banks.get(bank), banks.get(bank + 4)
        if north is None or south is None:
            problems.append(f"bank pair {bank}/{bank + 4} incomplete")
            continue
        if abs(north[0] - south[0]) > POSITION_TOLERANCE or north[1] < south[3]:
            problems.append(f"bank {bank} is not straight above bank {bank + 4}")
    if len(banks) == 8:
        # Pairs are 0-1 and 2-3 in the north row; the gap lies between bank 1 and bank 2.
        pair_gap = banks[2][0] - banks[1][2]
        if abs(pair_gap - gap) > POSITION_TOLERANCE:
            problems.append(f"bank pairs {pair_gap:.2f} um apart, not {gap:g}")
    if not all(bank in banks for bank in range(8)):
        return None
    return min(banks[bank][1] for bank in range(4)), max(banks[bank][3] for bank in range(4, 8))


def pins_y(component, macro, prefix, units):
    """Mean height in um of the macro's pins whose names start with the prefix, as placed."""
    centres = [pin_centre(component, macro, name, units)[1] / units for name in macro.pins if name.startswith(prefix)]
    if not centres:
        raise design_files.CheckError(f"the LEF of {macro.name} has no pin {prefix}*")
    return sum(centres) / len(centres)


def check_bank_edge(problems, banks, gap, depth, edge, core, units):
    cx0, cy0, cx1, cy1 = core
    if sorted(banks) != [0, 1, 2, 3]:
        problems.append(f"banks {' '.join(str(bank) for bank in sorted(banks))} placed, not 0 to 3")
        return None
    for bank, (component, macro, box) in banks.items():
        if edge == "south" and box[1] - cy0 > ROW_SHIFT or edge == "north" and cy1 - box[3] > ROW_SHIFT:
            problems.append(f"bank {bank} is not on the {edge} edge")
        read = pins_y(component, macro, "rd_out", units)
        clock = pins_y(component, macro, "clk", units)
        band_end = box[3] if edge == "south" else box[1]
        if abs(read - band_end) > abs(clock - band_end):
            problems.append(f"bank {bank} has its clock pin, not its read pins, at the band end")
    for left, right in ((0, 1), (2, 3)):
        channel = banks[right][2][0] - banks[left][2][2]
        if abs(channel - depth) > POSITION_TOLERANCE:
            problems.append(f"banks {left} and {right} {channel:.2f} um apart, not the channel's {depth:g}")
    pair_gap = banks[2][2][0] - banks[1][2][2]
    if abs(pair_gap - gap) > POSITION_TOLERANCE:
        problems.append(f"bank pairs {pair_gap:.2f} um apart, not {gap:g}")
    bottom = min(box[1] for _, _, box in banks.values())
    top = max(box[3] for _, _, box in banks.values())
    return (top, cy1) if edge == "south" else (cy0, bottom)


def check_macro_positions(report, design, library, boxes, values):
    units = design.units
    core = tuple(value / units for value in design.core_box(library))
    cx0, cy0, cx1, cy1 = core
    placed = {component.name: tuple(value / units for value in box) for component, _, box in boxes}
    problems = []

    def find(pattern):
        names = sorted(name for name in placed if fnmatch.fnmatchcase(name, pattern))
        if not names:
            problems.append(f"no macro {pattern}")
        return names

    try:
        depths = channel_depths(values["pin_channels"])
        gap = float(values["bank_pair_gap"])
        site = values["survivor_site"]
        strip = float(values["egress_strip"])
        centre = float(values["column_centre"])
        edge = values["bank_edge"]
        bank_depth = depths[values["bank_master"]]
    except (KeyError, ValueError):
        report.item("macro positions", False, "position settings missing")
        return
    bank_names = [name for name in find("*u_deinterleaver*")
                  if re.search(r"u_(bank|macro)(\d+)\.u_macro$", name)]
    if edge:
        boxes_by_name = {component.name: (component, macro, tuple(value / units for value in box))
                         for component, macro, box in boxes}
        banks = {int(re.search(r"u_(?:bank|macro)(\d+)\.u_macro$", name).group(1)): boxes_by_name[name]
                 for name in bank_names}
        band = check_bank_edge(problems, banks, gap, bank_depth, edge, core, units)
        banks = {bank: entry[2] for bank, entry in banks.items()}
    else:
        banks = {int(re.search(r"u_(?:bank|macro)(\d+)\.u_macro$", name).group(1)): placed[name]
                 for name in bank_names}
        rows = check_bank_rows(problems, banks, gap)
        band = None if rows is None else (rows[1], rows[0])
    survivors = [placed[name] for name in find("*u_surv*")]
    if survivors and banks:
        east = max(survivor[2] for survivor in survivors)
        if abs(east - (cx1 - strip)) > POSITION_TOLERANCE:
            problems.append(f"survivors' east edge {cx1 - east:.2f} um from the core's, not {strip:g}")
        block_east = max(box[2] for box in banks.values())
        middle = (min(survivor[1] for survivor in survivors) + max(survivor[3] for survivor in survivors)) / 2
        west = min(survivor[0] for survivor in survivors)
        if site == "band" and (band is None or not band[0] < middle < band[1]):
            problems.append("survivors not in the decoder band")
        if site == "east" and west < block_east + depths["fakeram7_128x64"] - POSITION_TOLERANCE:
            problems.append(f"survivors {west - block_east:.2f} um east of the bank block, less than their channel")
    column = [placed[name] for name in find("*u_corner_turn*")]
    if column:
        middle = (min(box[0] for box in column) + max(box[2] for box in column)) / 2
        if abs(middle - (cx0 + centre * (cx1 - cx0))) > POSITION_TOLERANCE:
            problems.append(f"corner-turn column at {(middle - cx0) / (cx1 - cx0):.4f} of the core width, "
                            f"not {centre:g}")
    text = f"banks, survivors ({site}) and corner-turn column"
    if problems:
        text += ": " + ", ".join(problems[:4])
    report.item("macro positions", not problems, text)


# SRAM CLOCK GATES
# Each SRAM's clock gate drives its clock pin, through the pin buffer once the tree is built, and stands
# within GATE_REACH of that pin. The far corner of a bank's pin edge lies about 60 um from the nearest
# register clock pin that the tree may hang the gate beside.
GATE_REACH = 90.0
GATE_MASTER = "ICGx4_*"


def pin_centre(component, macro, pin_name, units):
    shapes = macro.pins[pin_name].shapes
    x = sum((x0 + x1) / 2 for _, x0, _, x1, _ in shapes) / len(shapes)
    y = sum((y0 + y1) / 2 for _, _, y0, _, y1 in shapes) / len(shapes)
    if component.orient in ("FN", "S"):
        x = macro.width - x
    if component.orient in ("FS", "S"):
        y = macro.height - y
    return component.x + x * units, component.y + y * units


def check_macro_gates(report, design, library, boxes):
    netlist = design_files.netlist_from_def(design, library)
    problems = []
    distances = []
    for component, macro, _ in boxes:
        net = netlist.pins.get((component.name, "clk"))
        gate = None
        for _ in range(4):
            drivers = netlist.drivers.get(net, []) if net is not None else []
            if len(drivers) != 1:
                break
            driver = drivers[0][0]
            master = netlist.masters[driver]
            if fnmatch.fnmatchcase(master, GATE_MASTER):
                gate = design.components[driver]
                break
            if not master.startswith("BUF"):
                break
            net = netlist.pins.get((driver, "A"))
        if gate is None:
            problems.append(f"{component.name}/clk has no {GATE_MASTER} gate")
            continue
        pin_x, pin_y = pin_centre(component, macro, "clk", design.units)
        distance = (abs(gate.x - pin_x) + abs(gate.y - pin_y)) / design.units
        distances.append(distance)
        if distance > GATE_REACH:
            problems.append(f"{gate.name} {distance:.1f} um from {component.name}/clk")
    text = f"{len(distances)} of {len(boxes)} SRAM clock pins behind a gate"
    if distances:
        text += f", farthest {max(distances):.1f} um against {GATE_REACH:g}"
    if problems:
        text += ": " + ", ".join(problems[:3])
    report.item("SRAM gates", not problems, text)


# PINS
def side_of(design, port):
    (x, y), _ = port.placed
    x0, y0, x1, y1 = design.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pin_sides(report, design):
    wrong = []
    signal_ports = [port for port in design.ports.values() if port.use not in ("POWER", "GROUND")]
    if not signal_ports:
        raise design_files.CheckError("the DEF has no signal ports")
    for port in signal_ports:
        wanted = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(port.name, pattern)), None)
        if wanted is None:
            wrong.append(f"{port.name} (no side given)")
        elif port.placed is None:
            wrong.append(f"{port.name} (not placed)")
        elif side_of(design, port) != wanted:
            wrong.append(f"{port.name} ({side_of(design, port)}, not {wanted})")
    text = f"{len(signal_ports) - len(wrong)} of {len(signal_ports)} signal ports on their edge"
    if wrong:
        text += ": " + ", ".join(wrong[:4])
    report.item("pin sides", not wrong, text)


def check_north_window(report, design, library, values):
    try:
        share0, share1 = numbers(values["north_window"])
    except (KeyError, ValueError):
        report.item("north window", False, "north_window missing from the settings")
        return
    cx0, _, cx1, _ = design.core_box(library)
    outside = []
    found = 0
    for port in design.ports.values():
        if port.name not in NORTH_PINS or port.placed is None:
            continue
        found += 1
        where = (port.placed[0][0] - cx0) / (cx1 - cx0)
        if not share0 - 0.005 <= where <= share1 + 0.005:
            outside.append(f"{port.name} at {where:.3f}")
    ok = found == len(NORTH_PINS) and not outside
    report.item("north window", ok, f"{found} of {len(NORTH_PINS)} pins within {share0:g} to {share1:g} of the "
                f"core width" + (": " + ", ".join(outside) if outside else ""))


# LAYERS
def check_layers(report, design, stage):
    top = layer_number(TOP_SIGNAL_LAYER)
    if stage == "routed":
        high = sorted(net for net, layers in design.net_layers.items()
                      if any(layer_number(layer) > top for layer in layers if re.fullmatch(r"M\d+", layer)))
        report.item("signal layers", not high, f"signal nets above {TOP_SIGNAL_LAYER}: {len(high)}"
                    + (f" ({' '.join(high[:4])})" if high else ""))
    else:
        print(f"     {'signal layers':16} not routed yet, settings only")
    misuse = sorted(net for net, layers in design.special_layers.items()
                    if design.special_uses.get(net) not in ("POWER", "GROUND")
                    and any(layer_number(layer) > top for layer in layers if re.fullmatch(r"M\d+", layer)))
    report.item("special nets", not misuse, f"above {TOP_SIGNAL_LAYER} only supply"
                + (f", also: {' '.join(misuse[:4])}" if misuse else ""))
    supplies = [port for port in design.ports.values() if port.use in ("POWER", "GROUND")]
    bare = sorted({port.net or port.name for port in supplies
                   if not any(shape[0] == SUPPLY_PIN_LAYER for shape in port.shapes)})
    ok = bool(supplies) and not bare
    text = f"{len(supplies)} supply pins" + (f", not on {SUPPLY_PIN_LAYER}: {' '.join(bare)}" if bare else
                                             f" on {SUPPLY_PIN_LAYER}")
    report.item("supply pins", ok, text)


# SCAN
def check_scan(report, design, library, required, spare_prefix):
    netlist = design_files.netlist_from_def(design, library)
    chains = design_files.trace_chains(netlist, CHAINS)
    if not any(chain["flops"] for chain in chains):
        if required:
            report.item("scan chains", False, "no scan_in port reaches a scan flop")
        else:
            print(f"     {'scan chains':16} not stitched yet at this stage")
        return
    on_chain = set()
    lengths = []
    problems = []
    for chain in chains:
        index = chain["index"]
        flops = chain["flops"]
        lengths.append(str(len(flops)))
        on_chain.update(flops)
        if chain["error"]:
            problems.append(f"chain {index} {chain['error']}")
            continue
        if not flops:
            problems.append(f"chain {index} is empty")
            continue
        wanted = "fe_clk" if index == FE_CHAIN else "core_clk"
        clocks = {design_files.clock_root(netlist, flop) for flop in flops}
        if clocks != {wanted}:
            problems.append(f"chain {index} clocked by {sorted(str(clock) for clock in clocks)}, not {wanted}")
        if any(fnmatch.fnmatchcase(flops[-1], pattern) for pattern in NO_TAIL):
            problems.append(f"chain {index} ends on {flops[-1]}")
    registers = [name for name, master in netlist.masters.items() if re.match(r"^(SDF|DFF|DHL|DLL)", master)]
    off_chain = [name for name in registers if name not in on_chain and not name.startswith(spare_prefix)]
    if off_chain:
        problems.append(f"{len(off_chain)} register{'s' if len(off_chain) > 1 else ''} on no chain, "
                        f"such as {off_chain[0]}")
    print(f"     {'chain lengths':16} {' '.join(lengths)}")
    report.item("scan chains", not problems, f"{len(on_chain)} flops on {CHAINS} chains"
                + (": " + ", ".join(problems[:3]) if problems else ", clocks kept apart, no chain ends on "
                   + " ".join(NO_TAIL)))


# SPARE CELLS
SPARE_GROUP = 10                # spare gates a group holds besides its tie cell and flop
SPARE_TIED_FLOP_PINS = ("CLK", "D", "SI", "SE")


def spare_tiles(design, library, values, boxes):
    """Tiles of the core with the free row area in each, outside macro halos and pin channels."""
    cx0, cy0, cx1, cy1 = design.core_box(library)
    tile = float(values["spare_tile"]) * design.units
    columns = max(1, round((cx1 - cx0) / tile))
    rows = max(1, round((cy1 - cy0) / tile))
    width, height = (cx1 - cx0) / columns, (cy1 - cy0) / rows
    halo = round(HALO * design.units)
    depths = channel_depths(values["pin_channels"])
    zones = []
    for component, macro, (x0, y0, x1, y1) in boxes:
        depth = round(depths[component.master] * design.units)
        zones.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
        edge = MIRROR[component.orient].get(pin_edge(macro), pin_edge(macro))
        zones.append({"west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1),
                      "south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth)}[edge])
    site_rows = []
    for x, y, count_x, count_y, step_x, step_y, site in design.rows:
        site_width, site_height = (round(value * design.units) for value in library.sites[site])
        for index in range(count_y):
            row_y = y + index * step_y
            site_rows.append((x, row_y, x + step_x * (count_x - 1) + site_width, row_y + site_height))
    tiles = {}
    for column in range(columns):
        for row in range(rows):
            box = (cx0 + column * width, cy0 + row * height, cx0 + (column + 1) * width, cy0 + (row + 1) * height)
            free = 0.0
            for rx0, ry0, rx1, ry1 in site_rows:
                if ry0 < box[1] - 1 or ry1 > box[3] + 1:
                    continue
                spans = [(max(rx0, box[0]), min(rx1, box[2]))]
                for zone in zones:
                    if zone[1] >= ry1 or zone[3] <= ry0:
                        continue
                    spans = [piece for start, end in spans
                             for piece in ((start, min(end, zone[0])), (max(start, zone[2]), end))
                             if piece[1] > piece[0]]
                free += sum(end - start for start, end in spans) * (ry1 - ry0)
            tiles[(column, row)] = (box, free / ((box[2] - box[0]) * (box[3] - box[1])), zones)
    return tiles


def check_spares(report, design, library, values, boxes, required, used):
    prefix = values["spare_prefix"]
    spares = {name: component for name, component in design.components.items() if name.startswith(prefix)}
    if not spares:
        if required:
            report.item("spare cells", False, f"no cell named {prefix}*")
        else:
            print(f"     {'spare cells':16} not placed yet at this stage")
        return
    netlist = design_files.netlist_from_def(design, library)
    tiles = spare_tiles(design, library, values, boxes)
    minimum = float(values["spare_min_free"])

    # Groups: one in every tile that holds rows, none in a halo or pin channel.
    problems = []
    members = {key: [] for key in tiles}
    for name, component in spares.items():
        box = design_files.placed_box(component, library.macro(component.master), design.units)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for key, (tile, _, zones) in tiles.items():
            if tile[0] <= centre[0] < tile[2] and tile[1] <= centre[1] < tile[3]:
                members[key].append(name)
                if any(overlaps(box, zone) for zone in zones):
                    problems.append(f"{name} in a halo or pin channel")
                break
        if component.status == "UNPLACED":
            problems.append(f"{name} is not placed")
    holding = [key for key, (_, share, _) in tiles.items() if share >= minimum]
    for key in holding:
        tie = [name for name in members[key] if design.components[name].master.startswith("TIE")]
        gates = [name for name in members[key] if not design.components[name].master.startswith(("TIE", "SDF"))]
        if not tie or len(gates) < SPARE_GROUP:
            problems.append(f"tile {key[0]},{key[1]} ({100 * tiles[key][1]:.0f} % free rows) holds "
                            f"{len(gates)} spare gates and {len(tie)} tie cells")

    # Vt, tie-offs and open outputs. After a metal-only change (used=True) a spare whose output drives
    # a load is in use, and must then have an input off its tie cell.
    in_use = 0
    for name, component in spares.items():
        if design_files.vt_of(component.master) == "SLVT":
            problems.append(f"{name} is SLVT ({component.master})")
        if component.master.startswith("TIE"):
            continue
        pins = library.macro(component.master).pins
        inputs = {}
        loads = []
        for pin_name, pin in pins.items():
            if pin.use in ("POWER", "GROUND"):
                continue
            net = netlist.pins.get((name, pin_name))
            if pin.direction == "OUTPUT":
                if net is not None:
                    loads += netlist.loads.get(net, []) + [(port, "") for port in netlist.ports_on_net.get(net, [])]
                continue
            drivers = netlist.drivers.get(net, []) if net is not None else []
            inputs[pin_name] = len(drivers) == 1 and drivers[0][0].startswith(prefix) \
                and design.components[drivers[0][0]].master.startswith("TIE")
        if loads and used and not all(inputs.values()):
            in_use += 1
            continue
        if loads:
            problems.append(f"{name}/Y drives {len(loads)} loads" + (", with every input tied" if used else ""))
        for pin_name, tied in inputs.items():
            if not tied:
                what = "flop pin" if component.master.startswith("SDF") and pin_name in SPARE_TIED_FLOP_PINS \
                    else "input"
                problems.append(f"{name}/{pin_name} ({what}) is not on a spare tie cell")

    flops = sum(1 for component in spares.values() if component.master.startswith("SDF"))
    text = (f"{len(spares)} spares ({flops} flops, {in_use} in use) in {sum(1 for key in tiles if members[key])} tiles; "
            f"{len(holding)} of {len(tiles)} tiles hold {100 * minimum:g} % rows or more")
    if problems:
        text += ": " + ", ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else "")
    report.item("spare cells", not problems, text)


def main():
    parser = design_files.CheckParser(NAME, description="Floorplan, pin, layer and scan targets on a DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the floorplan or a later stage")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--settings", action="append", default=[],
                        help="the flow's settings file, then the level's overlay; later files win")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting's value, where the file lacks it; a list's words apart by commas")
    parser.add_argument("--no-scan", action="store_true", help="the stage comes before scan stitching")
    parser.add_argument("--spares-in-use", action="store_true",
                        help="a metal-only change may use spares: one whose output is loaded needs an input off its tie")
    args = parser.parse_args()

    library = design_files.read_lefs(args.lef)
    design = design_files.read_def(args.def_file)
    stage = stage_of(design, library)
    print(f"{design.name}: {stage} stage, {len(design.components)} components")
    report = Report()

    values = {}
    if not args.settings and not args.set:
        report.item("settings", False, "neither --settings nor --set given")
    else:
        values = read_settings(args.settings, args.set)
        check_settings(report, values, " and ".join(args.settings) or "--set")
    spare_prefix = values.get("spare_prefix", "spare_")
    check_outline(report, design, values)
    utilization = check_utilization(report, design, library, spare_prefix, values)
    boxes = check_macros(report, design, library, values)
    try:
        depths = channel_depths(values.get("pin_channels", ""))
    except ValueError:
        depths = None
    if boxes:
        check_halos(report, design, library, boxes)
        undepthed = sorted({component.master for component, _, _ in boxes} - set(depths or {}))
        if depths and undepthed:
            report.item("pin channel", False, f"no depth in pin_channels for {' '.join(undepthed)}")
            depths = None
        elif depths:
            check_pin_channels(report, design, library, boxes, depths)
        else:
            report.item("pin channel", False, "pin_channels missing from the settings")
        check_macro_positions(report, design, library, boxes, values)
        if depths and all(key in values for key in ("spare_prefix", "spare_tile", "spare_min_free")):
            check_spares(report, design, library, values, boxes, required=not args.no_scan, used=args.spares_in_use)
        else:
            report.item("spare cells", False, "spare or channel settings missing")
    if boxes and stage != "floorplan":
        check_macro_gates(report, design, library, boxes)
    check_pin_sides(report, design)
    check_north_window(report, design, library, values)
    check_layers(report, design, stage)
    check_scan(report, design, library, required=not args.no_scan, spare_prefix=spare_prefix)

    figure = f"{utilization:.1f}"
    if report.failed:
        design_files.finish(NAME, False, figure, ", ".join(dict.fromkeys(report.failed)))
    design_files.finish(NAME, True, figure)


if __name__ == "__main__":
    design_files.run_check(NAME, main)
