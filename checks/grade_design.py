#!/usr/bin/env python3
"""A speed grade's design description against the base's: the same RTL, bench, model and everything else,
with only the clock periods and the flow's constraint file of the grade.

The grade's core_clk period must also be the one that its locked limits and its flow constraints give, so
that the bench, the synthesis and the sign-off command all run the grade at one period.
"""
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import design_files  # noqa: E402
from design_files import CheckError  # noqa: E402

NAME = "grade_design"


def read_json(path):
    try:
        return json.loads(design_files.read_text(path))
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: {error}") from None


def read_toml(path):
    try:
        return tomllib.loads(design_files.read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path}: {error}") from None


def sdc_period(path, variable):
    """The period that a flow SDC sets by 'set VARIABLE N', in ps."""
    match = re.search(rf"^set {variable} (\d+(?:\.\d*)?)\s*$", design_files.read_text(path), re.M)
    if not match:
        raise CheckError(f"{path}: no 'set {variable}' line")
    return float(match.group(1))


def main():
    parser = design_files.CheckParser(NAME, description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base's design description")
    parser.add_argument("--grade", required=True, help="the grade's design description")
    parser.add_argument("--limits", required=True, help="the grade's locked limits")
    options = parser.parse_args()
    base = read_json(options.base)
    grade = read_json(options.grade)
    failures = []

    # Everything but the clocks and the flow's constraint file is the base's.
    for key in sorted(set(base) | set(grade)):
        if key in ("clocks", "flow"):
            continue
        if base.get(key) != grade.get(key):
            failures.append(f"'{key}' differs from the base's")
    base_flow = dict(base.get("flow") or {})
    grade_flow = dict(grade.get("flow") or {})
    base_flow.pop("sdc", None)
    grade_flow.pop("sdc", None)
    if base_flow != grade_flow:
        failures.append("'flow' differs from the base's in more than its constraint file")
    base_clocks = {clock["port"]: clock for clock in base.get("clocks") or []}
    grade_clocks = {clock["port"]: clock for clock in grade.get("clocks") or []}
    if set(base_clocks) != set(grade_clocks):
        failures.append("the clock ports differ from the base's")

    # Each clock's period and target are the limits' period.
    limits = {clock["name"]: clock["period_ns"] for clock in read_toml(options.limits)["timing"]["clock"]
              if "func" in clock.get("modes", ["func"]) and clock["name"] != "*"}
    for port, clock in sorted(grade_clocks.items()):
        period = limits.get(port)
        if period is None:
            failures.append(f"the limits give {port} no period")
            continue
        for key in ("period_ns", "target_ns"):
            if clock.get(key) is None or abs(clock[key] - period) > 1e-9:
                failures.append(f"{port} {key} {clock.get(key)} is not the limits' {period:g} ns")
        print(f"{port:9} {clock.get('period_ns')} ns, limits {period:g} ns, base {base_clocks.get(port, {}).get('period_ns')} ns")

    # The flow's constraint file sets the same periods, in ps.
    sdcs = (grade.get("flow") or {}).get("sdc") or []
    if len(sdcs) != 1:
        failures.append(f"the flow names {len(sdcs)} constraint files, not one")
    else:
        for port, variable in (("core_clk", "core_period"), ("fe_clk", "fe_period")):
            if port in limits:
                ps = sdc_period(sdcs[0], variable)
                if abs(ps - 1000.0 * limits[port]) > 1e-6:
                    failures.append(f"{sdcs[0]} sets {variable} {ps:g} ps, limits {limits[port]:g} ns")

    for failure in failures:
        print(f"BAD  {failure}")
    design_files.finish(NAME, not failures, f"{len(grade_clocks)} clocks",
                        f"{len(failures)} items: {failures[0]}" if failures else "")


if __name__ == "__main__":
    design_files.run_check(NAME, main)
