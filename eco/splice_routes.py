#!/usr/bin/env python3
"""Puts the routes of the changed nets, from the scratch session's DEF, into the patched DEF."""
import argparse
import re
import sys


def net_entries(text):
    """The NETS section's entries by net name, each with its span in the text."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for match in re.finditer(r"\n\s*- (\S+) .*?;(?=\s*\n)", text[start:end], re.S):
        entries[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return entries


def route_lengths(text, units):
    """Wire length in um on each layer of a net entry's routing statements."""
    lengths = {}
    routing = text[text.index("+ ROUTED") + len("+ ROUTED"):] if "+ ROUTED" in text else ""
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.split()
        if not words:
            continue
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            last = points[-1] if points else (None, None)
            points.append((float(last[0] if x == "*" else x), float(last[1] if y == "*" else y)))
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
        if length:
            lengths[words[0]] = lengths.get(words[0], 0.0) + length / units
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--kept", required=True, help="the changed nets that keep their wiring, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    kept = {line.strip() for line in open(args.kept) if line.strip()}
    def_names = {name: name.replace("[", "\\[").replace("]", "\\]") for name in names}
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", routed).group(1))
    replacements = []
    new_wire = {}
    for name, def_name in def_names.items():
        key = def_name if def_name in patched_entries else name
        stub = key + "_eco_stub" if name in kept else key
        if key not in patched_entries or stub not in routed_entries:
            sys.exit(f"net {name} is missing from {'the patched' if key not in patched_entries else 'the routed'} DEF")
        old_start, old_end, old_text = patched_entries[key]
        new_text = routed_entries[stub][2]
        if ("+ ROUTED" in old_text) != (name in kept):
            sys.exit(f"net {name} is {'' if name in kept else 'not '}to keep its wiring, but the patched DEF "
                     f"has {'none' if name in kept else 'some'}")
        pins = len(re.findall(r"\( \S+ \S+ \)", new_text.split("+")[0]))
        if "+ ROUTED" not in new_text and pins > 1:
            sys.exit(f"net {name} has no route in the routed DEF")
        for layer, length in route_lengths(new_text, units).items():
            new_wire[layer] = new_wire.get(layer, 0.0) + length
        if name in kept:
            # DEF takes several ROUTED statements for a net: the stub's route follows the old wiring.
            new_text = old_text.rstrip().rstrip(";").rstrip() + "\n      " + \
                new_text[new_text.index("+ ROUTED"):].rstrip().rstrip(";").rstrip() + " ;"
        elif old_text.split("+")[0].split() != new_text.split("+")[0].split():
            sys.exit(f"net {name} has other pins in the two DEFs")
        replacements.append((old_start, old_end, new_text))

    for start, end, text in sorted(replacements, reverse=True):
        patched = patched[:start] + text + patched[end:]
    open(args.out, "w").write(patched)
    print(f"spliced the routes of {len(replacements)} nets")
    print("new wire: " + ", ".join(f"{layer} {length:.1f} um" for layer, length in sorted(new_wire.items())))


if __name__ == "__main__":
    main()
