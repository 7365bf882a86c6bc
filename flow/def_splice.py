#!/usr/bin/env python3
"""Splice the wiring of the changed nets from a routed DEF into the placed ECO's DEF."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def nets_section(lines):
    """Return the first and last line index of the NETS section's entries."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    return start, end


def entries(lines, start, end):
    """Map each net to the lines of its entry."""
    found = {}
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            raise SystemExit(f"def_splice: unread line {index + 1}: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[match.group(1)] = lines[first:index + 1]
        index += 1
    return found


def count(lines, section):
    line = next(line for line in lines if line.startswith(section + " "))
    return int(line.split()[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    placed = open(args.placed).readlines()
    routed = open(args.routed).readlines()
    changed = set(open(args.nets).read().split())
    if count(placed, "COMPONENTS") != count(routed, "COMPONENTS"):
        raise SystemExit("def_splice: the routed DEF has other components than the placed one")

    start, end = nets_section(placed)
    placed_entries = entries(placed, start, end)
    routed_start, routed_end = nets_section(routed)
    routed_entries = entries(routed, routed_start, routed_end)
    print(f"def_splice: {len(placed_entries)} nets placed, {len(routed_entries)} routed as nets, "
          f"{len(changed)} changed")

    missing = [name for name in changed if name not in placed_entries or name not in routed_entries]
    if missing:
        raise SystemExit(f"def_splice: {len(missing)} changed nets missing, such as {sorted(missing)[:5]}")
    unrouted = [name for name in changed if not any("ROUTED" in line for line in routed_entries[name])
                and len(re.findall(r"\( \S+ \S+ \)", "".join(routed_entries[name]))) > 1]
    if unrouted:
        raise SystemExit(f"def_splice: {len(unrouted)} changed nets have no wire, such as {sorted(unrouted)[:5]}")

    body = []
    for name, lines in placed_entries.items():
        body.extend(routed_entries[name] if name in changed else lines)
    with open(args.out, "w") as out:
        out.writelines(placed[:start + 1] + body + placed[end:])
    print(f"def_splice: wrote {args.out} with {len(changed)} nets spliced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
