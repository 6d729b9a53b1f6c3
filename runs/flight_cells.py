#!/usr/bin/env python3
"""The cells that a flight ECO added to its base layout, each with the distance to its end: the first
cell other than a buffer, or the port, that its output reaches. For the run records.

    python3 runs/flight_cells.py --base BASE.def --flight FLIGHT.def --lef ...
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import design_files  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--flight", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    library = design_files.read_lefs(args.lef)
    base = design_files.read_def(args.base)
    flight = design_files.read_def(args.flight)
    units = flight.units
    netlist = design_files.netlist_from_def(flight, library)
    added = sorted(name for name, component in flight.components.items()
                   if name not in base.components and not design_files.is_physical(component.master)
                   and not component.master.startswith("TAPCELL"))
    if not added:
        sys.exit("the flight layout adds no cell to the base")
    resized = sorted(name for name, component in flight.components.items()
                     if name in base.components and base.components[name].master != component.master
                     and not design_files.is_physical(component.master))

    def outputs(name):
        macro = library.macro(flight.components[name].master)
        return [pin for pin, shape in macro.pins.items() if shape.direction == "OUTPUT"]

    def ends(name, seen):
        """Instances and ports that the cell's outputs reach past buffers."""
        found = []
        for pin in outputs(name):
            net = netlist.pins.get((name, pin))
            if net is None:
                continue
            for load, load_pin in netlist.loads.get(net, []):
                if flight.components[load].master.startswith("BUF"):
                    if load not in seen:
                        found += ends(load, seen | {load})
                else:
                    found.append((load, load_pin))
            found += [(port, "") for port in netlist.ports_on_net.get(net, [])]
        return found

    print(f"{len(added)} cells added, {len(resized)} resized")
    print(f"{'cell':40} {'master':22} {'um':>6}  end")
    distances = []
    for name in added:
        component = flight.components[name]
        x, y = component.x / units, component.y / units
        best = None
        for end, pin in ends(name, {name}):
            if end in flight.components:
                other = flight.components[end]
                ex, ey = other.x / units, other.y / units
            else:
                (ex, ey), _ = flight.ports[end].placed
                ex, ey = ex / units, ey / units
            distance = abs(ex - x) + abs(ey - y)
            if best is None or distance < best[0]:
                best = (distance, f"{end}/{pin}" if pin else end)
        if best is None:
            print(f"{name:40} {component.master:22} {'-':>6}  drives nothing")
            continue
        distances.append(best[0])
        print(f"{name:40} {component.master:22} {best[0]:6.1f}  {best[1]}")
    print(f"distance to the end: median {sorted(distances)[len(distances) // 2]:.1f} um, "
          f"largest {max(distances):.1f} um")


if __name__ == "__main__":
    main()
