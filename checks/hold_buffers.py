#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import design_files  # noqa: E402

NAME = "hold_buffers"


def main():
    parser = design_files.CheckParser(NAME, description="Hold buffers' share of the cell area.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    # The repair step names each hold cell 'hold' and a serial number, as in hold1234.
    parser.add_argument("--name", default=r"hold\d+", help="regular expression for hold cell names")
    parser.add_argument("--limit", type=float, default=10.0, help="largest share of cell area in percent")
    args = parser.parse_args()

    library = design_files.read_lefs(args.lef)
    design = design_files.read_def(args.def_file)
    pattern = re.compile(args.name)

    cell_area = 0.0
    hold_area = 0.0
    hold_masters = {}
    for component in design.components.values():
        macro = library.macro(component.master)
        if macro.is_block or design_files.is_physical(component.master):
            continue
        area = macro.width * macro.height
        cell_area += area
        if pattern.fullmatch(component.name):
            hold_area += area
            hold_masters[component.master] = hold_masters.get(component.master, 0) + 1
    if cell_area == 0:
        design_files.finish(NAME, False, "-", f"no standard cell found in {args.def_file}")

    count = sum(hold_masters.values())
    print(f"cell area {cell_area:.2f} um2 (fill, tap, decap and macros left out)")
    print(f"hold cells {count}, area {hold_area:.2f} um2")
    for master, number in sorted(hold_masters.items(), key=lambda item: -item[1])[:8]:
        print(f"  {number:6d} {master}")
    share = 100.0 * hold_area / cell_area
    figure = f"{share:.2f}"
    if share > args.limit:
        design_files.finish(NAME, False, figure, f"hold cells over {args.limit:g} % of cell area")
    design_files.finish(NAME, True, figure)


if __name__ == "__main__":
    design_files.run_check(NAME, main)
