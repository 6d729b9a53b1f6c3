#!/usr/bin/env python3
"""Splits a sign-off run's workload power into the SRAMs' part and the logic's.

Reads the run's report.json and its per-instance power table (power/instances.tsv) from the sign-off
output folder, and the per-macro figures from the limits file. The SRAMs' part is their clock-pin
internal power, which the kit's Liberty gives on every clock edge whatever the chip enable, their
leakage and switching, and the per-macro figures that the analysis adds. The rest is the logic: clock
tree, registers, combinational cells and their leakage.

Each SRAM's clock duty is read from the workload's activity (activity/activity.tcl): the toggle rate
of its clock gate's output over that of the gate's clock input. Without clock gates it is 100%.

    python3 runs/power_split.py build/signoff/saimaa_demod signoff/saimaa_demod.limits.toml
"""
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

MACRO_PREFIX = "fakeram"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1].strip())
    folder = Path(sys.argv[1])
    report = json.loads((folder / "report.json").read_text())
    figures = report["figures"]
    limits = tomllib.loads(Path(sys.argv[2]).read_text())
    per_macro = limits["power"]["macro_mw"]
    clock = next(entry for entry in limits["timing"]["clock"] if entry["name"] == "core_clk")

    macros = {}
    with open(folder / "power" / "instances.tsv", newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith(MACRO_PREFIX):
                macros[row["instance"]] = (row["cell"], *(1e3 * float(row[key]) for key in
                                                           ("internal_w", "switching_w", "leakage_w")))
    if not macros:
        sys.exit(f"no {MACRO_PREFIX} instance in {folder / 'power' / 'instances.tsv'}")
    internal = sum(entry[1] for entry in macros.values())
    switching = sum(entry[2] for entry in macros.values())
    leakage = sum(entry[3] for entry in macros.values())
    added = sum(per_macro[entry[0]] for entry in macros.values())
    sram = internal + switching + leakage + added
    total = figures["power_mw"]
    logic = total - sram

    rows = [
        (f"SRAM clock-pin internal power, {len(macros)} macros", internal,
         f"{internal / len(macros):.2f} mW a macro at {clock['period_ns']:g} ns"),
        ("SRAM leakage and pin switching", leakage + switching, ""),
        ("per-macro figures added by the analysis", added,
         ", ".join(f"{per_macro[cell]:g} mW a {cell.split('_')[-1]}"
                   for cell in sorted({entry[0] for entry in macros.values()}))),
        ("SRAMs together", sram, f"sign-off macro_power_mw {figures['macro_power_mw']:.2f}"),
        ("clock tree", figures["clock_power_mw"], ""),
        ("registers", figures["sequential_power_mw"], ""),
        ("combinational logic", figures["combinational_power_mw"], ""),
        ("logic, clock tree and leakage together", logic, ""),
        ("workload power", total, f"run {report['name']}, verdict {report['verdict']}"),
    ]
    for label, value, note in rows:
        print(f"{label:42} {value:7.2f} mW  {note}".rstrip())

    duties = clock_duties(folder / "activity" / "activity.tcl", macros)
    print()
    print(f"{'SRAM class':16} {'macros':>6} {'clock duty':>11} {'clock-pin power':>16}")
    for master in sorted({entry[0] for entry in macros.values()}):
        names = [name for name, entry in macros.items() if entry[0] == master]
        duty = sum(duties[name] for name in names) / len(names)
        power = sum(macros[name][1] for name in names)
        print(f"{master:16} {len(names):6d} {100 * duty:10.1f}% {power:13.2f} mW")
    if abs(sram - figures["macro_power_mw"]) > 0.05:
        sys.exit(f"the SRAMs' parts add to {sram:.2f} mW, not the run's {figures['macro_power_mw']:.2f}")


# ::so::activity(NAME) {rate density}; a macro's gate is named after its wrapper
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def clock_duties(path, macros):
    rates = {}
    wanted = {}
    for name in macros:
        wrapper = name.rsplit(".", 1)[0]
        wanted[f"{wrapper}.u_clock_gate.u_icg.CLK"] = (name, "in")
        wanted[f"{wrapper}.u_clock_gate.u_icg.GCLK"] = (name, "out")
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match and match.group(1).replace("\\", "") in wanted:
                name, side = wanted[match.group(1).replace("\\", "")]
                rates.setdefault(name, {})[side] = float(match.group(2))
    duties = {}
    for name in macros:
        entry = rates.get(name, {})
        if not entry:
            duties[name] = 1.0
        elif set(entry) != {"in", "out"} or entry["in"] <= 0:
            sys.exit(f"{path}: the clock gate of {name} lacks the activity of its input or output")
        else:
            duties[name] = entry["out"] / entry["in"]
    return duties


if __name__ == "__main__":
    main()
