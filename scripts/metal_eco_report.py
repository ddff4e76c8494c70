#!/usr/bin/env python3
"""Reports a metal-only change: the spares it used, and each net whose wires differ, with its length by layer
before and after. Fails where a cell was added, removed, moved or changed, or where a held layer changed."""

import argparse
import collections
import sys

from bus_plan import read_def


def lengths(segments):
    by_layer = collections.Counter()
    for layer, start, end in segments:
        by_layer[layer] += abs(start[0] - end[0]) + abs(start[1] - end[1])
    return by_layer


def shapes(segments):
    return sorted((layer, min(start, end), max(start, end)) for layer, start, end in segments)


def describe(by_layer):
    return " ".join(f"{layer} {length:.1f}" for layer, length in sorted(by_layer.items()) if length > 0) or "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--spares", required=True, help="the change's table of spares used")
    parser.add_argument("--held", nargs="*", default=[], help="routing layers whose wires must not change")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    before_components, before_nets = read_def(arguments.before)
    after_components, after_nets = read_def(arguments.after)
    failures = []
    for name in sorted(set(before_components) | set(after_components)):
        if before_components.get(name) != after_components.get(name):
            failures.append(f"cell {name}: {before_components.get(name)} became {after_components.get(name)}")

    lines = ["spares used", ""]
    with open(arguments.spares) as stream:
        lines.extend(line.rstrip() for line in stream)
    lines += ["", f"{'net':40s} {'pins':>9s} {'before (um by layer)':40s} after (um by layer)"]
    rerouted = 0
    total = 0.0
    for name in sorted(set(before_nets) | set(after_nets)):
        old_pins, old_segments = before_nets.get(name, ([], []))
        new_pins, new_segments = after_nets.get(name, ([], []))
        if shapes(old_segments) == shapes(new_segments) and sorted(old_pins) == sorted(new_pins):
            continue
        rerouted += 1
        old_lengths = lengths(old_segments)
        new_lengths = lengths(new_segments)
        total += sum(new_lengths.values())
        lines.append(f"{name:40s} {len(old_pins):4d}>{len(new_pins):<4d} {describe(old_lengths):40s} {describe(new_lengths)}")
        for layer in arguments.held:
            if shapes([s for s in old_segments if s[0] == layer]) != shapes([s for s in new_segments if s[0] == layer]):
                failures.append(f"net {name} changed its {layer} wires")
    lines.append("")
    lines.append(f"{rerouted} nets with changed wires or pins, {total:.1f} um of wire on them after the change")
    lines.extend(f"FAIL {failure}" for failure in failures[:50])
    if len(failures) > 50:
        lines.append(f"FAIL and {len(failures) - 50} more")
    lines.append("METAL ECO FAIL" if failures else "METAL ECO PASS: no cell changed, no held layer's wires changed")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[-4:]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
