#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import design_files  # noqa: E402

NAME = "vt_share"


def master_counts(path, top):
    if path.endswith(".def"):
        design = design_files.read_def(path)
        counts = {}
        for component in design.components.values():
            counts[component.master] = counts.get(component.master, 0) + 1
        return counts
    modules = design_files.read_verilog(path)
    return design_files.count_masters(modules, design_files.pick_top(modules, top))


def main():
    parser = design_files.CheckParser(NAME, description="SLVT share of the standard cells.")
    parser.add_argument("netlist", help="final netlist (.v) or DEF (.def)")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = master_counts(args.netlist, args.top)
    shares = {"LVT": 0, "RVT": 0, "SLVT": 0, "SRAM": 0}
    physical = 0
    others = {}
    for master, count in counts.items():
        if design_files.is_physical(master):
            physical += count
            continue
        vt = design_files.vt_of(master)
        if vt is None:
            others[master] = count
        else:
            shares[vt] += count
    cells = sum(shares.values())
    if cells == 0:
        design_files.finish(NAME, False, "-", f"no standard cell found in {args.netlist}")

    print(f"standard cells {cells}, left out: {physical} fill, tap and decap, "
          f"{sum(others.values())} others ({', '.join(sorted(others)) or 'none'})")
    for vt in ("LVT", "RVT", "SLVT", "SRAM"):
        if shares[vt] or vt != "SRAM":
            print(f"{vt:5} {shares[vt]:8d} {100.0 * shares[vt] / cells:6.2f} %")
    slvt = 100.0 * shares["SLVT"] / cells
    figure = f"{slvt:.2f}"
    if slvt > args.limit:
        design_files.finish(NAME, False, figure, f"SLVT share over {args.limit:g} %")
    design_files.finish(NAME, True, figure)


if __name__ == "__main__":
    design_files.run_check(NAME, main)
