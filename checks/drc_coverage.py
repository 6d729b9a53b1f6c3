#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# One thread a process: the window files are read by --jobs processes.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")
import numpy as np  # noqa: E402

try:
    import klayout.db as db
except ImportError:
    db = None

sys.path.insert(0, str(Path(__file__).resolve().parent))
import design_files  # noqa: E402
from design_files import CheckError  # noqa: E402

NAME = "drc_coverage"
WINDOW_UM = 10.0
# A window file holds every shape within 0.6 um of its window, whole, and one tap cell that may lie
# outside. Shapes left out of a window's zone must therefore fit in one tap-sized box.
MARGIN_UM = 0.6
TOLERANCE_UM = 0.01
TAP_UM = 1.0
DECK_END = "DECK FINISHED"
WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


# DEF
class Routing:
    def __init__(self, design, scale, die):
        self.design = design
        self.scale = scale
        self.die = die
        self.nets = []
        self.supply_nets = 0
        self.segments = None
        self.points = None


def def_header(text, path):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not (design and units and die):
        raise CheckError(f"{path} lacks its DESIGN, UNITS or DIEAREA statement")
    scale = float(units.group(1))
    values = [int(value) / scale for value in re.findall(r"-?\d+", die.group(1))]
    xs, ys = values[0::2], values[1::2]
    return design_files.unescape(design.group(1)), scale, (min(xs), min(ys), max(xs), max(ys))


ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WORD_OPTIONS = {"USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP",
                "SHIELDNET", "FREQUENCY", "XTALK"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_routing(text, path):
    routing = Routing(*def_header(text, path))
    start = re.search(r"^\s*NETS\s+\d+\s*;", text, re.M)
    if not start:
        raise CheckError(f"{path} has no NETS section")
    end = re.compile(r"^\s*END\s+NETS\b", re.M).search(text, start.end())
    if not end:
        raise CheckError(f"{path} ends inside its NETS section")
    words = text[start.end():end.start()].split()

    segments = []
    points = []
    index = 0
    count = len(words)
    while index < count:
        if words[index] != "-":
            raise CheckError(f"NETS: statement starting '{' '.join(words[index:index + 4])}' not understood")
        net = len(routing.nets)
        name = design_files.unescape(words[index + 1])
        index += 2
        net_segments = []
        net_points = []
        use = "SIGNAL"
        while words[index] == "(":
            index = words.index(")", index) + 1
        while words[index] != ";":
            if words[index] != "+":
                raise CheckError(f"net {name}: '{words[index]}' not understood")
            option = words[index + 1]
            index += 2
            if option in ROUTE_STARTS:
                index = read_wires(words, index, name, net, net_segments, net_points)
            elif option in WORD_OPTIONS:
                if option == "USE":
                    use = words[index]
                index += 1
            elif option in ("FIXEDBUMP", "SYNTHESIZED"):
                pass
            elif option == "PROPERTY":
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                raise CheckError(f"net {name}: option '+ {option}' not read")
        index += 1
        routing.nets.append(name)
        if use in ("POWER", "GROUND"):
            routing.supply_nets += 1
            continue
        segments.extend(net_segments)
        points.extend(net_points)

    routing.segments = np.array(segments, dtype=float).reshape(-1, 5)
    routing.segments[:, :4] /= routing.scale
    routing.points = np.array(points, dtype=float).reshape(-1, 3)
    routing.points[:, :2] /= routing.scale
    return routing


def read_wires(words, index, name, net, segments, points):
    """Reads the wires of one net up to its next option or its end. Each segment is kept as x1 y1 x2
    y2 net, each routing point and via as x y net."""
    previous = None
    index += 1  # the first wire's layer
    while True:
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
                raise CheckError(f"net {name}: point ( {' '.join(values)} ) not understood")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and (x, y) != previous:
                if x != previous[0] and y != previous[1]:
                    raise CheckError(f"net {name}: diagonal segment at ( {x} {y} )")
                segments.append((previous[0], previous[1], x, y, net))
            previous = (x, y)
            points.append((x, y, net))
            index = close + 1
        elif word == "NEW":
            previous = None
            index += 2
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y)
            index = close + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in ("+", ";"):
            return index
        else:
            # A via at the current point; the wire goes on from there on the via's other layer.
            index += 1
            if words[index] in ORIENTATIONS:
                index += 1


# WINDOWS
class Grid:
    def __init__(self, die):
        left, bottom, right, top = die
        self.columns = math.ceil(round((right - left) / WINDOW_UM, 6))
        self.rows = math.ceil(round((top - bottom) / WINDOW_UM, 6))
        self.xs = np.linspace(left, right, self.columns + 1)
        self.ys = np.linspace(bottom, top, self.rows + 1)

    @property
    def count(self):
        return self.columns * self.rows

    def column_of(self, x):
        return np.clip(np.searchsorted(self.xs, x, side="right") - 1, 0, self.columns - 1)

    def row_of(self, y):
        return np.clip(np.searchsorted(self.ys, y, side="right") - 1, 0, self.rows - 1)

    def box(self, column, row):
        return (self.xs[column], self.ys[row], self.xs[column + 1], self.ys[row + 1])


def label(window):
    return f"({window[0]},{window[1]})"


def overlaps(low, high, edges):
    """Length of each interval [low, high] inside each span of edges, as spans x intervals."""
    return np.clip(np.minimum(high[None, :], edges[1:, None]) - np.maximum(low[None, :], edges[:-1, None]),
                   0, None)


def wire_by_window(grid, segments):
    """Signal wire length in each window, a segment split where it crosses window edges. A wire
    lying on an edge goes to the window above or to the right of it."""
    wire = np.zeros((grid.columns, grid.rows))
    x1, y1, x2, y2 = segments[:, 0], segments[:, 1], segments[:, 2], segments[:, 3]
    flat = y1 == y2
    pieces = overlaps(np.minimum(x1, x2)[flat], np.maximum(x1, x2)[flat], grid.xs)
    rows = grid.row_of(y1[flat])
    for column in range(grid.columns):
        wire[column] += np.bincount(rows, weights=pieces[column], minlength=grid.rows)
    upright = ~flat
    pieces = overlaps(np.minimum(y1, y2)[upright], np.maximum(y1, y2)[upright], grid.ys)
    columns = grid.column_of(x1[upright])
    for row in range(grid.rows):
        wire[:, row] += np.bincount(columns, weights=pieces[row], minlength=grid.columns)
    return wire


def net_windows(grid, segments, points):
    """Windows that hold any wire piece, via or routing point of the selected routing."""
    held = set(zip(grid.column_of(points[:, 0]).tolist(), grid.row_of(points[:, 1]).tolist()))
    x1, y1, x2, y2 = segments[:, 0], segments[:, 1], segments[:, 2], segments[:, 3]
    flat = y1 == y2
    pieces = overlaps(np.minimum(x1, x2)[flat], np.maximum(x1, x2)[flat], grid.xs)
    for column, segment in zip(*np.nonzero(pieces > 0)):
        held.add((int(column), int(grid.row_of(y1[flat][segment]))))
    pieces = overlaps(np.minimum(y1, y2)[~flat], np.maximum(y1, y2)[~flat], grid.ys)
    for row, segment in zip(*np.nonzero(pieces > 0)):
        held.add((int(grid.column_of(x1[~flat][segment])), int(row)))
    return held


# DRAW FOLDERS
def locate(path, design, xs, ys):
    """The window of the grid whose zone touches every shape of a window file but one tap's.
    Returns (column, row) or the reason the file cannot be placed."""
    try:
        layout = db.Layout()
        layout.read(str(path))
    except RuntimeError as error:
        return f"{path.name} cannot be read: {str(error).splitlines()[0]}"
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        return f"{path.name} has top cells {[cell.name for cell in tops]}, not {design}"
    if tops[0].child_cells():
        layout.flatten(tops[0].cell_index(), -1, True)
    boxes = []
    for layer in layout.layer_indexes():
        for shape in tops[0].shapes(layer).each():
            box = shape.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        return f"{path.name} holds no shape"
    boxes = np.array(boxes, dtype=float) * layout.dbu
    reach = MARGIN_UM + TOLERANCE_UM
    across = (boxes[:, 0][None, :] <= xs[1:, None] + reach) & (boxes[:, 2][None, :] >= xs[:-1, None] - reach)
    up = (boxes[:, 1][None, :] <= ys[1:, None] + reach) & (boxes[:, 3][None, :] >= ys[:-1, None] - reach)
    touching = np.rint(across.astype(np.float32) @ up.astype(np.float32).T).astype(int)
    missed = len(boxes) - touching

    fits = []
    for column, row in zip(*np.nonzero(missed <= 100)):
        outside = boxes[~(across[column] & up[row])]
        if len(outside) == 0 or (outside[:, 2].max() - outside[:, 0].min() <= TAP_UM
                                 and outside[:, 3].max() - outside[:, 1].min() <= TAP_UM):
            fits.append((int(column), int(row)))
    if len(fits) == 1:
        return fits[0]
    if fits:
        return f"{path.name}: its {len(boxes)} shapes fit the windows {' '.join(map(label, fits))} alike"
    column, row = np.unravel_index(np.argmin(missed), missed.shape)
    return (f"{path.name}: its {len(boxes)} shapes fit no window of the die "
            f"(window {label((column, row))} leaves {missed[column, row]} out)")


class Draw:
    def __init__(self, folder):
        self.folder = folder
        self.status = ""
        self.windows = {}


def draw_files(given, def_file, design, def_sum, grid):
    """Checks a draw's report and window files, and lists the window files to place."""
    folder = Path(given)
    if (folder / "drc").is_dir() and (folder / "report.json").is_file():
        root, drc = folder, folder / "drc"
    elif folder.name == "drc" and (folder.parent / "report.json").is_file():
        root, drc = folder.parent, folder
    else:
        raise CheckError(f"{given} is neither a sign-off output folder with drc/ and report.json "
                         f"nor its drc/")
    draw = Draw(given)
    try:
        report = json.loads(design_files.read_text(root / "report.json"))
        check = report["checks"]["drc"]
        draw.status = check["status"]
        inputs = {key: value for key, value in report["inputs"].items() if key.endswith(".def")}
        top = report["top"]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{root / 'report.json'} holds no drc check with its inputs ({error})") from None
    if top != design:
        raise CheckError(f"{given}: the draw is of {top}, the DEF of {design}")

    # A revision's report also lists the DEF that it starts from, so the layout export names the one checked.
    export = root / "layout" / "export.tcl"
    named = None
    if export.is_file():
        named = re.search(r'^set ::so::def "([^"]*)"', design_files.read_text(export), re.M)
    if named and named.group(1):
        keys = [key for key in inputs if named.group(1) == key or named.group(1).endswith("/" + key)]
        if not keys:
            raise CheckError(f"{given}: the draw checked {named.group(1)}, which its report does not list")
    elif len(inputs) == 1:
        keys = list(inputs)
    else:
        raise CheckError(f"{given}: {export} is missing, so it is unknown which of "
                         f"{', '.join(inputs) or 'no DEF'} the draw checked")
    if inputs[keys[0]] != def_sum:
        raise CheckError(f"{given}: {def_file} is not the {keys[0]} that the draw checked "
                         f"(sha256 {def_sum[:12]}, the draw's {inputs[keys[0]][:12]})")

    files = {}
    for path in drc.glob("window*.gds"):
        number = re.fullmatch(r"window(\d+)\.gds", path.name)
        if number:
            files[int(number.group(1))] = path
    if not files:
        raise CheckError(f"{given}: no window files in {drc}")
    if sorted(files) != list(range(len(files))):
        lost = sorted(set(range(max(files) + 1)) - set(files))
        raise CheckError(f"{given}: window{lost[0]}.gds is missing")
    notes = [WINDOW_NOTE.search(note) for note in check.get("notes", [])]
    counted = next((note for note in notes if note), None)
    checked, total = (int(counted.group(1)), int(counted.group(2))) if counted else (grid.count, grid.count)
    if total != grid.count or checked != len(files):
        raise CheckError(f"{given}: the report counts {checked} of {total} windows, the folder holds "
                         f"{len(files)} of the DEF's {grid.count}")

    for number, path in sorted(files.items()):
        window_run(path, design)
    return draw, [files[number] for number in sorted(files)]


def window_run(path, design):
    """A window counts as checked only when the deck ran to its end on that file."""
    log = path.with_suffix(".log")
    command = path.with_suffix(".log.cmd")
    markers = path.with_suffix(".lyrdb")
    for needed in (log, command, markers):
        if not needed.is_file():
            raise CheckError(f"{needed} is missing")
    if DECK_END not in design_files.read_text(log):
        raise CheckError(f"{log} lacks '{DECK_END}': the deck stopped on {path.name}")
    switches = dict(re.findall(r"-rd\s+(\w+)=(\S+)", design_files.read_text(command)))
    source = switches.get("in_gds", switches.get("input", ""))
    target = switches.get("report_file", switches.get("report", ""))
    if Path(source).name != path.name or Path(target).name != markers.name:
        raise CheckError(f"{command} runs the deck on '{source}' into '{target}', not on {path.name}")
    try:
        for _, element in ElementTree.iterparse(markers):
            if element.tag == "top-cell":
                if element.text != design:
                    raise CheckError(f"{markers} is of {element.text}, not {design}")
                return
    except ElementTree.ParseError as error:
        raise CheckError(f"{markers} cannot be read: {error}") from None
    raise CheckError(f"{markers} names no top cell")


# REPORT
def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def window_lines(windows, width=96):
    lines, line = [], "   "
    for window in sorted(windows, key=lambda item: (item[1], item[0])):
        text = " " + label(window)
        if len(line) + len(text) > width:
            lines.append(line)
            line = "   "
        line += text
    if line.strip():
        lines.append(line)
    return lines


def read_net_list(path, routing):
    names = []
    for line in design_files.read_text(path).splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(design_files.unescape(line))
    if not names:
        raise CheckError(f"{path} lists no net")
    known = {name: number for number, name in enumerate(routing.nets)}
    absent = [name for name in names if name not in known]
    if absent:
        raise CheckError(f"{path}: {absent[0]} and {len(absent) - 1} more listed nets are not in "
                         f"the DEF's NETS")
    return {name: known[name] for name in names}


def main():
    parser = design_files.CheckParser(NAME, description="Share of the signal wire in the windows that "
                                                        "the sign-off DRC draws have checked.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the draws checked")
    parser.add_argument("draws", nargs="+", help="sign-off output folders of the DRC draws, in order")
    parser.add_argument("--target", type=float, help="least share of signal wire length, as 0.90")
    parser.add_argument("--nets", help="file of net names, one a line, whose windows must all be checked")
    parser.add_argument("--json", help="write the figures to this file too")
    parser.add_argument("--jobs", type=int, default=4, help="processes that read the window files")
    args = parser.parse_args()
    if db is None:
        raise CheckError("the klayout Python module, which reads the window files, is not installed")
    if args.target is not None and not 0 < args.target <= 1:
        raise CheckError(f"--target {args.target} is not a share between 0 and 1")

    try:
        data = Path(args.def_file).read_bytes()
    except OSError as error:
        raise CheckError(f"cannot read {args.def_file}: {error.strerror}") from None
    def_sum = hashlib.sha256(data).hexdigest()
    text = data.decode("utf-8", errors="replace")
    del data
    design, _, die = def_header(text, args.def_file)
    grid = Grid(die)

    # Window files
    # The files are placed in other processes while this one reads the nets.
    draws, files = [], []
    for given in args.draws:
        draw, paths = draw_files(given, args.def_file, design, def_sum, grid)
        draws.append(draw)
        files.append(paths)
    every = [path for paths in files for path in paths]
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        count = len(every)
        placing = pool.map(locate, every, [design] * count, [grid.xs] * count, [grid.ys] * count)
        routing = read_routing(text, args.def_file)
        del text
        try:
            places = list(placing)
        except (RuntimeError, concurrent.futures.process.BrokenProcessPool) as error:
            raise CheckError(f"a window file could not be read: {error}") from None
    at = 0
    for draw, paths in zip(draws, files):
        for path in paths:
            place = places[at]
            at += 1
            if isinstance(place, str):
                raise CheckError(f"{draw.folder}: {place}")
            if place in draw.windows.values():
                raise CheckError(f"{draw.folder}: {path.name} and another file are both "
                                 f"window {label(place)}")
            draw.windows[path.name] = place

    # Signal wire
    wire = wire_by_window(grid, routing.segments)
    total = wire.sum()
    lengths = np.abs(routing.segments[:, 2] - routing.segments[:, 0]) + \
        np.abs(routing.segments[:, 3] - routing.segments[:, 1])
    if total <= 0:
        raise CheckError(f"{args.def_file} holds no signal wire")
    if abs(lengths.sum() - total) > 1e-6 * total:
        raise CheckError(f"{lengths.sum() - total:.3f} um of signal wire lie outside the die")
    nets = read_net_list(args.nets, routing) if args.nets else {}

    # Coverage
    left, bottom, right, top = routing.die
    print(f"{routing.design}: die {right - left:.3f} x {top - bottom:.3f} um, {grid.columns} x {grid.rows} = "
          f"{grid.count} windows of {grid.xs[1] - grid.xs[0]:.3f} x {grid.ys[1] - grid.ys[0]:.3f} um")
    supply = f", supply nets left out: {routing.supply_nets}" if routing.supply_nets else ""
    print(f"signal wire {total:.3f} um in {len(routing.nets) - routing.supply_nets} nets{supply}")
    print()
    print(f"{'draw':4}  {'status':6}  {'windows':>7}  {'new':>4}  {'new wire um':>12}  {'new share':>9}  "
          f"{'cumulative':>10}  folder")
    first_draw = {}
    for number, draw in enumerate(draws, 1):
        added = [window for window in draw.windows.values() if window not in first_draw]
        for window in added:
            first_draw[window] = number
        added_wire = sum(wire[window] for window in added)
        covered = sum(wire[window] for window in first_draw)
        draw.added, draw.added_wire, draw.covered = added, added_wire, covered
        print(f"{number:4}  {draw.status:6}  {len(draw.windows):7}  {len(added):4}  {added_wire:12.3f}  "
              f"{share(added_wire, total):8.2f}%  {share(covered, total):9.2f}%  {draw.folder}")
    covered = sum(wire[window] for window in first_draw)
    unchecked = [(column, row) for column in range(grid.columns) for row in range(grid.rows)
                 if (column, row) not in first_draw]
    unchecked_wire = total - covered
    print(f"unchecked: {len(unchecked)} windows, {unchecked_wire:.3f} um "
          f"({share(unchecked_wire, total):.2f}%)")
    for number, draw in enumerate(draws, 1):
        print(f"\ndraw {number}, windows checked (column,row from the south-west):")
        print("\n".join(window_lines(draw.windows.values())))

    print("\nsignal wire per window in um, north at the top; * checked")
    for row in reversed(range(grid.rows)):
        print(f"{row:3} " + "".join(f"{wire[column, row]:6.0f}{'*' if (column, row) in first_draw else ' '}"
                                    for column in range(grid.columns)))
    print("    " + "".join(f"{column:6} " for column in range(grid.columns)))

    # Nets
    missing = {}
    for name, net in nets.items():
        held = net_windows(grid, routing.segments[routing.segments[:, 4] == net],
                           routing.points[routing.points[:, 2] == net])
        if not held:
            raise CheckError(f"net {name} has no routing in the DEF")
        for window in held - set(first_draw):
            missing.setdefault(window, []).append(name)
    if nets:
        print(f"\nlisted nets: {len(nets)}, unchecked windows holding them: {len(missing)}")
        for window, names in sorted(missing.items(), key=lambda item: (item[0][1], item[0][0]))[:50]:
            shown = " ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
            print(f"FAIL window {label(window)} unchecked, holds {shown}")
        if len(missing) > 50:
            print(f"     and {len(missing) - 50} windows more")

    if args.json:
        result = {
            "generator": "checks/drc_coverage.py",
            "def": args.def_file,
            "design": routing.design,
            "die_um": list(routing.die),
            "columns": grid.columns,
            "rows": grid.rows,
            "signal_wire_um": round(total, 3),
            "windows": [{"column": column, "row": row,
                         "box_um": [round(value, 4) for value in grid.box(column, row)],
                         "wire_um": round(float(wire[column, row]), 3),
                         "first_draw": first_draw.get((column, row))}
                        for row in range(grid.rows) for column in range(grid.columns)],
            "draws": [{"folder": draw.folder, "status": draw.status,
                       "windows": {name: list(window) for name, window in draw.windows.items()},
                       "new_windows": len(draw.added), "new_wire_um": round(float(draw.added_wire), 3),
                       "new_share": round(share(draw.added_wire, total) / 100, 6),
                       "cumulative_share": round(share(draw.covered, total) / 100, 6)} for draw in draws],
            "unchecked": {"windows": len(unchecked), "wire_um": round(float(unchecked_wire), 3)},
            "target": args.target,
            "nets": {"listed": len(nets),
                     "unchecked": {label(window): names for window, names in missing.items()}},
        }
        Path(args.json).write_text(json.dumps(result, indent=1) + "\n")

    figure = f"{share(covered, total):.2f}%"
    if missing:
        design_files.finish(NAME, False, figure, f"unchecked windows holding listed nets: {len(missing)}")
    if args.target is not None and covered < args.target * total:
        design_files.finish(NAME, False, figure, f"signal wire in checked windows under the target "
                                                 f"{100 * args.target:.2f}%")
    design_files.finish(NAME, True, figure)


if __name__ == "__main__":
    design_files.run_check(NAME, main)
