#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import design_files  # noqa: E402

NAME = "scan_shift"
CHAINS = 16
PATTERN = "0011"


# CELL MODELS
# The kit models only the RVT cells. LVT and SLVT cells behave alike, so each module is copied under
# their names. The UDPs stay in the RVT files alone, because a second definition is an error.
def write_cell_models(model_dir, work):
    sources = sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise design_files.CheckError(f"no RVT cell models in {model_dir}")
    outputs = []
    for suffix in ("L", "SL"):
        parts = []
        for source in sources:
            text = design_files.read_text(source)
            text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
        output = Path(work) / f"cells_{suffix.lower()}vt.v"
        output.write_text("".join(parts))
        outputs.append(str(output))
    empty = Path(model_dir) / "empty.v"
    if empty.exists():
        text = design_files.read_text(empty)
        for suffix in ("L", "SL"):
            output = Path(work) / f"physical_{suffix.lower()}vt.v"
            output.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            outputs.append(str(output))
    return outputs


def prepare(args):
    library = design_files.read_lefs(args.lef)
    modules = design_files.read_verilog(args.netlist)
    top = design_files.pick_top(modules, args.top)
    netlist = design_files.netlist_from_verilog(modules, top, library)
    chains = design_files.trace_chains(netlist, CHAINS)
    broken = [f"chain {chain['index']} {chain['error']}" for chain in chains if chain["error"]]
    empty = [f"chain {chain['index']} is empty" for chain in chains if not chain["flops"] and not chain["error"]]
    if broken or empty:
        for line in broken + empty:
            print(line)
        design_files.finish(NAME, False, "-", f"{len(broken) + len(empty)} chains cannot be traced")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + len(PATTERN) + 4
    with open(work / "chains.txt", "w") as handle:
        for chain in chains:
            handle.write(f"{chain['index']} {len(chain['flops'])} {chain['inversions'] % 2}\n")
    with open(work / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            bit = PATTERN[cycle] if cycle < len(PATTERN) else "0"
            handle.write(bit * CHAINS + "\n")
    models = write_cell_models(args.models, work)
    with open(work / "cells.f", "w") as handle:
        for model in sorted(Path(args.models).glob("asap7sc7p5t_*_RVT_*.v")):
            handle.write(f"{model}\n")
        if (Path(args.models) / "empty.v").exists():
            handle.write(f"{Path(args.models) / 'empty.v'}\n")
        for model in models:
            handle.write(f"{model}\n")
    with open(work / "shift.env", "w") as handle:
        handle.write(f"top={top}\ncycles={cycles}\n")
    print(f"{top}: {sum(len(chain['flops']) for chain in chains)} scan flops, longest chain {longest}, "
          f"{cycles} shift cycles")


def judge(args):
    work = Path(args.work)
    chains = []
    for line in design_files.read_text(work / "chains.txt").split("\n"):
        if line.strip():
            index, length, parity = (int(word) for word in line.split())
            chains.append((index, length, parity))
    stimulus = [line.strip() for line in design_files.read_text(work / "stimulus.txt").split("\n") if line.strip()]
    observed = [line.strip() for line in design_files.read_text(work / "observed.txt").split("\n") if line.strip()]
    if len(observed) != len(stimulus):
        design_files.finish(NAME, False, "-", f"the simulation gave {len(observed)} of {len(stimulus)} cycles")

    failed = []
    lengths = []
    for index, length, parity in chains:
        column = CHAINS - 1 - index     # $fwrite prints scan_out[15] first
        wrong = []
        seen = []
        for cycle in range(length - 1, len(observed)):
            sent = stimulus[cycle - length + 1][column]
            expected = str(int(sent) ^ parity)
            value = observed[cycle][column]
            seen.append(value)
            if value != expected:
                wrong.append(cycle)
        lengths.append(str(length))
        if wrong:
            sent = "".join(stimulus[cycle][column] for cycle in range(len(observed) - length + 1))
            failed.append(index)
            print(f"chain {index:2d}: length {length}, {'inverting' if parity else 'not inverting'}, "
                  f"sent {sent}, scan_out[{index}] showed {''.join(seen)}")
    print(f"chain lengths {' '.join(lengths)}")
    if failed:
        design_files.finish(NAME, False, f"{CHAINS - len(failed)}/{CHAINS}",
                            f"pattern lost on chain{'s' if len(failed) > 1 else ''} {' '.join(map(str, failed))}")
    print(f"every chain shows {PATTERN} and the flush after its length")
    design_files.finish(NAME, True, f"{CHAINS}/{CHAINS}")


def main():
    parser = design_files.CheckParser(NAME, description="Scan chains for scan_shift.sh, and its verdict.")
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--netlist")
    parser.add_argument("--top")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--models", help="folder of the kit's RVT cell models")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    if args.step == "prepare":
        if not args.netlist or not args.lef or not args.models:
            parser.error("prepare needs --netlist, --lef and --models")
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    design_files.run_check(NAME, main)
