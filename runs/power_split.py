#!/usr/bin/env python3
"""Splits a sign-off run's workload power into the SRAMs' part and the logic's.

Reads the run's report.json and its per-instance power table (power/instances.tsv) from the sign-off
output folder, and the per-macro figures from the limits file. The SRAMs' part is their clock-pin
internal power, which the kit's Liberty gives on every clock edge whatever the chip enable, their
leakage and switching, and the per-macro figures that the analysis adds. The rest is the logic: clock
tree, registers, combinational cells and their leakage.

    python3 runs/power_split.py build/signoff/saimaa_demod signoff/saimaa_demod.limits.toml
"""
import csv
import json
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
        ("per-macro figures added by the analysis", added, "1.5, 1.0 and 0.4 mW a 256x64, 128x64 and 64x28"),
        ("SRAMs together", sram, f"sign-off macro_power_mw {figures['macro_power_mw']:.2f}"),
        ("clock tree", figures["clock_power_mw"], ""),
        ("registers", figures["sequential_power_mw"], ""),
        ("combinational logic", figures["combinational_power_mw"], ""),
        ("logic, clock tree and leakage together", logic, ""),
        ("workload power", total, f"run {report['name']}, verdict {report['verdict']}"),
    ]
    for label, value, note in rows:
        print(f"{label:42} {value:7.2f} mW  {note}".rstrip())
    if abs(sram - figures["macro_power_mw"]) > 0.05:
        sys.exit(f"the SRAMs' parts add to {sram:.2f} mW, not the run's {figures['macro_power_mw']:.2f}")


if __name__ == "__main__":
    main()
