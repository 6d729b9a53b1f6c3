#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import drc_coverage  # noqa: E402
from design_files import CheckError  # noqa: E402
from drc_coverage import Grid, def_header, label, locate, read_routing, share, wire_by_window  # noqa: E402

CACHE = Path("build/drc_seeds")
PROBE_TIMEOUT_S = 1800
POLL_S = 0.5


# LEVEL
class Level:
    def __init__(self, config, def_file, windows):
        self.config = config
        try:
            settings = tomllib.loads(Path(config).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CheckError(f"cannot read {config}: {error}") from None
        self.name = settings.get("name", Path(config).stem)
        self.def_file = def_file or settings.get("files", {}).get("def")
        if not self.def_file:
            raise CheckError(f"{config} names no files.def; give --def")
        try:
            data = Path(self.def_file).read_bytes()
        except OSError as error:
            raise CheckError(f"cannot read {self.def_file}: {error.strerror}") from None
        self.def_sum = hashlib.sha256(data).hexdigest()
        self.text = data.decode("utf-8", errors="replace")
        self.design, _, self.die = def_header(self.text, self.def_file)
        self.grid = Grid(self.die)
        self.windows = windows or drawn_count(self.grid.count)
        self.cache = CACHE / self.name

    def entry(self, seed):
        return self.cache / ("release.json" if seed is None else f"seed{seed}.json")

    def folder(self, seed):
        return self.cache / ("probe_release" if seed is None else f"probe_s{seed}")


def drawn_count(count):
    # The ASAP7 sign-off DRC checks 36 windows of a larger die or a fifth of them, whichever is more.
    return count if count <= 36 else max(36, math.ceil(count / 5))


def seed_name(seed):
    return "release" if seed is None else f"seed {seed}"


def seed_list(text):
    seeds = set()
    for part in text.split(","):
        low, _, high = part.strip().partition("-")
        if not low.isdigit() or high and not high.isdigit():
            raise CheckError(f"seeds '{text}' are not a list such as 1-30 or 2,4,7-9")
        seeds.update(range(int(low), int(high or low) + 1))
    return sorted(seeds)


# PROBE
def children_of():
    children = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            parent = int((entry / "stat").read_text().rsplit(")", 1)[1].split()[1])
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(parent, []).append(int(entry.name))
    return children


def send(pid, number):
    try:
        os.kill(pid, number)
    except ProcessLookupError:
        pass


def stop_tree(process):
    """Kills the sign-off run and all that it started."""
    # The deck's processes each lead a process group of their own, so the group of the run does not
    # hold them. The tree is frozen from the top first, so that no process starts another meanwhile.
    frozen = []
    pending = [process.pid]
    while pending:
        pid = pending.pop()
        send(pid, signal.SIGSTOP)
        frozen.append(pid)
        pending.extend(children_of().get(pid, []))
    for pid in frozen:
        try:
            if os.getpgid(pid) == pid:
                os.killpg(pid, signal.SIGKILL)
        except (ProcessLookupError, PermissionError):
            pass
        send(pid, signal.SIGKILL)
    process.wait()


def numbered_windows(drc):
    files = {}
    for path in drc.glob("window*.gds"):
        number = re.fullmatch(r"window(\d+)\.gds", path.name)
        if number:
            files[int(number.group(1))] = path
    return files


def probe(config, seed, folder, cores, expected):
    """Runs the draw until its windows are cut and the deck has started on them, then stops it."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    drc = folder / "drc"
    command = ["signoff", "run", config, "--only", "drc", "-j", str(cores), "--out", str(folder)]
    if seed is not None:
        command += ["--seed", str(seed)]
    log = folder.with_suffix(".log")
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
    # The draw cuts every window file before the deck starts on the first, so a deck command line
    # marks the cut as finished.
    try:
        while not any(drc.glob("window*.log.cmd")):
            if process.poll() is not None:
                raise CheckError(f"{seed_name(seed)}: the run ended (exit {process.returncode}) before the deck "
                                 f"started; see {log}")
            if time.monotonic() - start > PROBE_TIMEOUT_S:
                raise CheckError(f"{seed_name(seed)}: the deck had not started after {PROBE_TIMEOUT_S} s")
            time.sleep(POLL_S)
    finally:
        stop_tree(process)
    seconds = time.monotonic() - start

    files = numbered_windows(drc)
    if sorted(files) != list(range(expected)):
        raise CheckError(f"{seed_name(seed)}: {len(files)} window files cut, numbered up to "
                         f"{max(files, default=-1)}, where the draw takes {expected}")
    return seconds, command


def locate_folder(folder, design, grid, expected, seed):
    files = numbered_windows(Path(folder) / "drc")
    if sorted(files) != list(range(expected)):
        raise CheckError(f"{seed_name(seed)}: {folder} holds {len(files)} window files, numbered up to "
                         f"{max(files, default=-1)}, where the draw takes {expected}")
    windows = []
    for number in range(expected):
        place = locate(files[number], design, grid.xs, grid.ys)
        if isinstance(place, str):
            raise CheckError(f"{seed_name(seed)}: {place}")
        if place in windows:
            raise CheckError(f"{seed_name(seed)}: window{number}.gds and window{windows.index(place)}.gds "
                             f"are both window {label(place)}")
        windows.append(place)
    return windows


def probe_and_locate(config, def_file, design, grid, expected, folder, seed, cores, keep):
    seconds, command = probe(config, seed, folder, cores, expected)
    named = exported_def(folder)
    if named.resolve() != Path(def_file).resolve():
        raise CheckError(f"{seed_name(seed)}: the draw was cut from {named}, not from {def_file}")
    windows = locate_folder(folder, design, grid, expected, seed)
    if not keep:
        shutil.rmtree(folder)
    return {"seed": seed, "command": " ".join(command), "probe_s": round(seconds, 1), "windows": windows}


def exported_def(folder):
    export = Path(folder) / "layout" / "export.tcl"
    if not export.is_file():
        raise CheckError(f"{export} is missing, so it is unknown which DEF the draw cut")
    named = re.search(r'^set ::so::def "([^"]*)"', export.read_text(), re.M)
    if not named or not named.group(1):
        raise CheckError(f"{export} names no DEF")
    return Path(named.group(1))


def save(level, result):
    entry = dict(result, config=level.config, design=level.design, def_file=level.def_file,
                 def_sha256=level.def_sum, grid=[level.grid.columns, level.grid.rows])
    entry["windows"] = [list(window) for window in result["windows"]]
    level.cache.mkdir(parents=True, exist_ok=True)
    text = re.sub(r"\[\s+(\d+),\s+(\d+)\s+\]", r"[\1, \2]", json.dumps(entry, indent=1))
    level.entry(result["seed"]).write_text(text + "\n")


def load(level, seed):
    path = level.entry(seed)
    if not path.is_file():
        raise CheckError(f"{seed_name(seed)} of {level.name} has not been probed ({path} is missing)")
    entry = json.loads(path.read_text())
    if entry["def_sha256"] != level.def_sum:
        raise CheckError(f"{path} was probed on another {level.def_file} (sha256 {entry['def_sha256'][:12]}, "
                         f"now {level.def_sum[:12]}); probe it again")
    windows = [tuple(window) for window in entry["windows"]]
    if len(set(windows)) != level.windows:
        raise CheckError(f"{path} holds {len(set(windows))} windows, where the draw takes {level.windows}")
    return entry, windows


# CHOICE
def coverage(matrix, wire, chosen):
    return float(wire[matrix[list(chosen)].any(axis=0)].sum())


def greedy(matrix, wire, fixed, candidates, count):
    covered = matrix[fixed].any(axis=0)
    chosen = []
    for _ in range(count):
        gains = [(float(wire[matrix[index] & ~covered].sum()), -index) for index in candidates
                 if index not in chosen]
        best = -max(gains)[1]
        chosen.append(best)
        covered |= matrix[best]
    return chosen


def improve(matrix, wire, fixed, candidates, chosen):
    """Swaps one seed at a time, the best swap first, while the covered wire grows."""
    chosen = list(chosen)
    counts = matrix[fixed + chosen].sum(axis=0)
    current = float(wire[counts > 0].sum())
    outside = [index for index in candidates if index not in chosen]
    while outside:
        best = (current, None, None)
        for position, leaving in enumerate(chosen):
            remaining = counts - matrix[leaving]
            values = ((remaining[None, :] + matrix[outside]) > 0) @ wire
            at = int(values.argmax())
            if values[at] > best[0] + 1e-6:
                best = (float(values[at]), position, at)
        if best[1] is None:
            return chosen, current
        current, position, at = best
        counts = counts - matrix[chosen[position]] + matrix[outside[at]]
        chosen[position], outside[at] = outside[at], chosen[position]
    return chosen, current


def choose(level, seeds, draws, starts, random_seed, given):
    release, release_windows = load(level, None)
    entries = {seed: load(level, seed) for seed in seeds}
    routing = read_routing(level.text, level.def_file)
    wire_grid = wire_by_window(level.grid, routing.segments)
    rows = level.grid.rows
    wire = wire_grid.reshape(-1)
    total = float(wire.sum())

    order = [None] + seeds
    matrix = drc_coverage.np.zeros((len(order), level.grid.count), dtype=bool)
    for index, seed in enumerate(order):
        windows = release_windows if seed is None else entries[seed][1]
        for column, row in windows:
            matrix[index, column * rows + row] = True
    candidates = list(range(1, len(order)))
    count = draws - 1
    if len(candidates) < count:
        raise CheckError(f"{len(candidates)} probed seeds cannot fill {count} draws after the release draw")

    print(f"{level.name}: {level.def_file}, {level.grid.columns} x {level.grid.rows} = {level.grid.count} "
          f"windows, {level.windows} a draw; signal wire {total:.3f} um")
    print(f"release draw alone: {share(coverage(matrix, wire, [0]), total):.2f}%")

    first = greedy(matrix, wire, [0], candidates, count)
    greedy_share = share(coverage(matrix, wire, [0] + first), total)
    print(f"greedy: {' '.join(str(order[index]) for index in first)}: {greedy_share:.2f}%")

    generator = random.Random(random_seed)
    starting = [first] + [generator.sample(candidates, count) for _ in range(starts - 1)]
    ends = [improve(matrix, wire, [0], candidates, start) for start in starting]
    best_wire = max(covered for _, covered in ends)
    best = sorted(next(chosen for chosen, covered in ends if covered == best_wire))
    reached = sum(1 for _, covered in ends if covered > best_wire - 1e-6)
    swapped = share(ends[0][1], total)
    print(f"swaps from the greedy set: {' '.join(str(order[index]) for index in sorted(ends[0][0]))}: "
          f"{swapped:.2f}%")
    print(f"swaps from {starts} starts (random seed {random_seed}), best reached from {reached}: "
          f"{' '.join(str(order[index]) for index in best)}: {share(best_wire, total):.2f}%")

    result = {"level": level.name, "def_file": level.def_file, "def_sha256": level.def_sum,
              "signal_wire_um": round(total, 3), "greedy": [order[index] for index in first],
              "greedy_share": round(greedy_share / 100, 6), "chosen": [order[index] for index in best],
              "starts": starts, "random_seed": random_seed}
    result["draws"] = table(level, matrix, wire, total, order, [0] + best, "chosen")
    if given:
        missing = [seed for seed in given if seed not in seeds]
        if missing:
            raise CheckError(f"given seeds {missing} are not among the probed seeds")
        result["given"] = table(level, matrix, wire, total, order,
                                [0] + [order.index(seed) for seed in given], "given")
    return result


def table(level, matrix, wire, total, order, indices, title):
    print(f"\n{title} draws, predicted from the probes")
    print(f"{'draw':>4}  {'seed':>7}  {'windows':>7}  {'new':>4}  {'new wire um':>12}  {'new share':>9}  "
          f"{'cumulative':>10}")
    covered = drc_coverage.np.zeros(level.grid.count, dtype=bool)
    lines = []
    for number, index in enumerate(indices, 1):
        added = matrix[index] & ~covered
        covered |= matrix[index]
        added_wire = float(wire[added].sum())
        cumulative = float(wire[covered].sum())
        seed = "release" if order[index] is None else str(order[index])
        print(f"{number:4}  {seed:>7}  {int(matrix[index].sum()):7}  {int(added.sum()):4}  {added_wire:12.3f}  "
              f"{share(added_wire, total):8.2f}%  {share(cumulative, total):9.2f}%")
        lines.append({"seed": order[index], "new_windows": int(added.sum()), "new_wire_um": round(added_wire, 3),
                      "cumulative_share": round(cumulative / total, 6)})
    unchecked = level.grid.count - int(covered.sum())
    print(f"unchecked: {unchecked} windows, {total - float(wire[covered].sum()):.3f} um "
          f"({share(total - float(wire[covered].sum()), total):.2f}%)")
    return lines


# COMMANDS
def command_probe(args, level):
    wanted = ([None] if not args.no_release else []) + seed_list(args.seeds)
    if not args.again:
        wanted = [seed for seed in wanted if not cached(level, seed)]
    if not wanted:
        print(f"{level.name}: every seed asked for is probed already")
        return
    if shutil.which("signoff") is None:
        raise CheckError("the signoff command is not on PATH")
    print(f"{level.name}: {len(wanted)} draws to probe, {args.parallel} at a time at -j {args.cores}, "
          f"{level.windows} windows each")
    failures = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.parallel) as pool:
        running = {pool.submit(probe_and_locate, level.config, level.def_file, level.design, level.grid,
                               level.windows, level.folder(seed), seed, args.cores, args.keep): seed
                   for seed in wanted}
        for future in concurrent.futures.as_completed(running):
            seed = running[future]
            try:
                result = future.result()
            except CheckError as error:
                failures.append(str(error))
                print(f"FAILED {error}", flush=True)
                for other in running:
                    other.cancel()
                continue
            save(level, result)
            print(f"{seed_name(seed):>8}: {result['probe_s']:6.1f} s, {len(result['windows'])} windows located",
                  flush=True)
    if hashlib.sha256(Path(level.def_file).read_bytes()).hexdigest() != level.def_sum:
        raise CheckError(f"{level.def_file} changed while the draws were probed")
    if failures:
        raise CheckError(f"{len(failures)} probes failed, the first: {failures[0]}")


def cached(level, seed):
    try:
        load(level, seed)
    except CheckError:
        return False
    return True


def command_locate(args, level):
    seed = None if args.seed == "release" else seed_list(args.seed)[0]
    named = exported_def(args.folder)
    if named.resolve() != Path(level.def_file).resolve():
        raise CheckError(f"{args.folder} was cut from {named}, not from {level.def_file}")
    report = Path(args.folder) / "report.json"
    if report.is_file():
        inputs = json.loads(report.read_text()).get("inputs", {})
        sums = [value for key, value in inputs.items() if str(named).endswith(key)]
        if sums and sums[0] != level.def_sum:
            raise CheckError(f"{level.def_file} has changed since {args.folder} was drawn")
    windows = locate_folder(args.folder, level.design, level.grid, level.windows, seed)
    save(level, {"seed": seed, "command": f"located from {args.folder}", "probe_s": None, "windows": windows})
    print(f"{seed_name(seed)}: {len(windows)} windows located in {args.folder}")


def command_choose(args, level):
    given = seed_list(args.given) if args.given else []
    result = choose(level, seed_list(args.seeds), args.draws, args.starts, args.random_seed, given)
    output = level.cache / "choice.json"
    output.write_text(json.dumps(result, indent=1) + "\n")
    print(f"\nwritten {output}")


def main():
    parser = argparse.ArgumentParser(description="Probe the sign-off DRC draws of a level for their windows, "
                                                 "and choose the seeds that check the most signal wire.")
    parser.add_argument("--def", dest="def_file", help="routed DEF to weigh windows by (default: files.def)")
    parser.add_argument("--windows", type=int, help="windows a draw takes (default: from the die)")
    commands = parser.add_subparsers(dest="command", required=True)

    probing = commands.add_parser("probe", help="cut the windows of the release draw and of seeded ones")
    probing.add_argument("config")
    probing.add_argument("--seeds", default="1-30")
    probing.add_argument("--parallel", type=int, default=4, help="probes at a time")
    probing.add_argument("-j", dest="cores", type=int, default=3, help="cores of each probe")
    probing.add_argument("--no-release", action="store_true", help="leave out the draw without --seed")
    probing.add_argument("--again", action="store_true", help="probe cached seeds again")
    probing.add_argument("--keep", action="store_true", help="keep the probe folders")

    locating = commands.add_parser("locate", help="take a draw's windows from its output folder")
    locating.add_argument("config")
    locating.add_argument("folder")
    locating.add_argument("--seed", required=True, help="the draw's seed, or 'release'")

    choosing = commands.add_parser("choose", help="choose seeds from the probed ones")
    choosing.add_argument("config")
    choosing.add_argument("--seeds", default="1-30")
    choosing.add_argument("--draws", type=int, default=12, help="draws with the release draw")
    choosing.add_argument("--starts", type=int, default=200, help="starts of the swap search, the greedy one included")
    choosing.add_argument("--random-seed", type=int, default=1)
    choosing.add_argument("--given", help="seeds to predict as well, such as 4,8,9")

    args = parser.parse_args()
    if drc_coverage.db is None:
        raise CheckError("the klayout Python module, which reads the window files, is not installed")
    level = Level(args.config, args.def_file, args.windows)
    {"probe": command_probe, "locate": command_locate, "choose": command_choose}[args.command](args, level)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        sys.exit(f"drc_seeds: {error}")
