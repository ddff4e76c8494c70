#!/usr/bin/env python3
"""Lists the nets whose pins differ between the start layout and the patched one, and writes the patched DEF
with those nets' wires taken off, so that only they are routed again."""
import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_entries(path):
    """Each net of the NETS section: its text and its pins, in file order."""
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"{path} has no NETS section")
    body = text[start.end():end.start()]
    entries = []
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        if not chunk.strip():
            continue
        name = chunk.split()[1]
        head = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", chunk)[0]
        pins = frozenset(PIN.findall(head))
        entries.append((name, chunk, pins))
    return text, start, end, entries


def strip_wires(chunk):
    """The net's entry without its routed wires."""
    parts = re.split(r"\n\s*\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", chunk, maxsplit=1)
    if len(parts) == 1:
        return chunk
    return parts[0].rstrip() + " ;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="the start layout's DEF")
    parser.add_argument("patched", help="the patched, placed DEF")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--removed", required=True, help="the start's nets that are gone, one a line")
    parser.add_argument("--output", required=True, help="the patched DEF with the changed nets unrouted")
    parser.add_argument("--release", help="held nets that the router may move after all, one a line")
    args = parser.parse_args()

    _, _, _, start_entries = net_entries(args.start)
    start_pins = {name: pins for name, _, pins in start_entries}
    text, start, end, entries = net_entries(args.patched)

    released = set()
    if args.release:
        released = {line.strip() for line in open(args.release) if line.strip()}
    changed = []
    chunks = []
    for name, chunk, pins in entries:
        if start_pins.get(name) != pins or name in released:
            changed.append(name)
            chunk = strip_wires(chunk)
        chunks.append(chunk)
    unknown = released - {name for name, _, _ in entries}
    if unknown:
        sys.exit(f"released nets not in the layout: {' '.join(sorted(unknown))}")
    names = {name for name, _, _ in entries}
    removed = [name for name in start_pins if name not in names]

    with open(args.output, "w") as out:
        out.write(text[:start.end()] + "".join(chunks) + text[end.start():])
    with open(args.nets, "w") as out:
        out.write("".join(f"{name}\n" for name in changed))
    with open(args.removed, "w") as out:
        out.write("".join(f"{name}\n" for name in removed))
    print(f"nets changed {len(changed) - len(released)}, released {len(released)}, removed {len(removed)}, of {len(entries)}")


if __name__ == "__main__":
    main()
