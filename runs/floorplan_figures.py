#!/usr/bin/env python3
"""Floorplan figures of a placed layout, for the run records: blocked area by item, free rows, the placed
fill of the free rows, and the ACS region's density. Free rows are those of the floorplan check's spare
tile query (rows outside macro halos and pin channels).

    python3 runs/floorplan_figures.py --def 2_place.def --lef ... --settings flow/settings.tcl [--settings OVERLAY]
"""
import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import design_files  # noqa: E402
import floorplan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    args = parser.parse_args()

    library = design_files.read_lefs(args.lef)
    design = design_files.read_def(args.def_file)
    values = floorplan.read_settings(args.settings, [])
    units = design.units
    boxes = [(component, macro, design_files.placed_box(component, macro, units))
             for component, macro in ((c, library.macro(c.master)) for c in design.components.values())
             if macro.is_block]
    wanted = sum(floorplan.macro_counts(values["macro_counts"]).values())
    if len(boxes) != wanted:
        sys.exit(f"{len(boxes)} macros placed, not {wanted}")
    cx0, cy0, cx1, cy1 = design.core_box(library)
    core = (cx1 - cx0) * (cy1 - cy0) / units ** 2

    # Free rows: the spare check's tiles summed.
    tiles = floorplan.spare_tiles(design, library, values, boxes)
    free = sum(share * (box[2] - box[0]) * (box[3] - box[1]) for box, share, _ in tiles.values()) / units ** 2
    rows = sum((step_x * (count_x - 1) + library.sites[site][0] * units) * library.sites[site][1] * units * count_y
               for _, _, count_x, count_y, step_x, _, site in design.rows) / units ** 2
    macros = sum((x1 - x0) * (y1 - y0) for _, _, (x0, y0, x1, y1) in boxes) / units ** 2

    # Placed standard cells: netlist, spares, tree and repair; not taps, fill or decap.
    placed = 0.0
    centres = []
    for component in design.components.values():
        macro = library.macro(component.master)
        if macro.is_block or design_files.is_physical(component.master) or component.master.startswith("TAPCELL"):
            continue
        if component.status not in ("PLACED", "FIXED", "FIRM"):
            continue
        area = macro.width * macro.height
        placed += area
        centres.append((component.x / units + macro.width / 2, component.y / units + macro.height / 2, area,
                        component.name))

    # Blocked core area by item on a 0.02 um raster: macros, their halos, then each pin channel beyond
    # the halos. A pair's shared channel counts once, under the macros that face into it.
    step = 0.02
    width, height = round((cx1 - cx0) / units / step), round((cy1 - cy0) / units / step)

    def cells(box):
        x0, y0, x1, y1 = ((value - origin) / units / step for value, origin in zip(box, (cx0, cy0, cx0, cy0)))
        return (slice(max(0, round(y0)), max(0, min(height, round(y1)))),
                slice(max(0, round(x0)), max(0, min(width, round(x1)))))

    taken = numpy.zeros((height, width), dtype=bool)
    for _, _, box in boxes:
        taken[cells(box)] = True
    blocked = [("macros", taken.sum())]
    halo = round(floorplan.HALO * units)
    for _, _, (x0, y0, x1, y1) in boxes:
        taken[cells((x0 - halo, y0 - halo, x1 + halo, y1 + halo))] = True
    blocked.append(("halos", taken.sum() - blocked[0][1]))
    depths = floorplan.channel_depths(values["pin_channels"])
    channels = []
    for component, macro, (x0, y0, x1, y1) in boxes:
        depth = round(depths[component.master] * units)
        edge = floorplan.pin_edge(macro)
        edge = floorplan.MIRROR[component.orient].get(edge, edge)
        zone = {"west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1),
                "south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth)}[edge]
        # Channels that overlap or abut, such as those of a stacked column, count as one.
        group = next((group for group in channels if any(zone[0] <= other[2] and other[0] <= zone[2]
                                                         and zone[1] <= other[3] and other[1] <= zone[3]
                                                         for _, other in group)), None)
        if group is None:
            group = []
            channels.append(group)
        group.append((component.name, zone))
    by_class = {}
    for group in channels:
        before = taken.sum()
        for _, zone in group:
            taken[cells(zone)] = True
        master = design.components[group[0][0]].master
        by_class.setdefault(master, []).append(taken.sum() - before)
    square = step * step
    print("blocked core area: " + ", ".join(f"{label} {count * square:.0f} um2" for label, count in blocked)
          + "; pin channels beyond the halos: " + ", ".join(
              f"{master} {sum(counts) * square:.0f} um2"
              + (f" ({' + '.join(f'{count * square:.0f}' for count in counts)})" if len(counts) > 1 else "")
              for master, counts in by_class.items())
          + f"; open {(taken.size - taken.sum()) * square:.0f} um2")
    print(f"core {core:.0f} um2, rows {rows:.0f} um2; macros {macros:.0f} um2; "
          f"rows under halos and pin channels {rows - free:.0f} um2")
    print(f"free rows {free:.0f} um2; placed cells {placed:.0f} um2, {100 * placed / free:.1f} % of the free rows")

    text = Path(args.def_file).read_text()
    match = re.search(r"-\s+acs_region\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        sys.exit("the DEF has no acs_region")
    rx0, ry0, rx1, ry1 = (int(value) / units for value in match.groups())
    region = (rx1 - rx0) * (ry1 - ry0)
    inside = [c for c in centres if rx0 <= c[0] < rx1 and ry0 <= c[1] < ry1]
    array = sum(c[2] for c in inside if c[3].startswith("u_viterbi.u_acs_array"))
    total = sum(c[2] for c in inside)
    print(f"ACS region {rx1 - rx0:.2f} x {ry1 - ry0:.2f} um, {region:.0f} um2: placed cells {total:.0f} um2, "
          f"{100 * total / region:.1f} %; of them the array's own {array:.0f} um2")


if __name__ == "__main__":
    main()
