#!/usr/bin/env python3
# Endpoints by class and unit
#
#   python3 flow/endpoint_classes.py build/ofdm_ilv_d/4_place.endpoints.tsv

import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "signoff"))
from path_classes import CLASSES, classify  # noqa: E402

RECOVERY_PINS = {"RESET_B", "SET_B"}


def unit(pin):
    name = pin.split("/", 1)[0]
    return name.split(".", 1)[0] if name.startswith("u_") else "top"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: endpoint_classes.py ENDPOINTS.tsv")
    path = Path(sys.argv[1])
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"FAIL {path}:{number}: a row of {len(fields)} fields")
            slack, end, start, start_clock, end_clock = fields
            rows.append((float(slack), end, start, start_clock, end_clock))
    header = open(path).readline()
    if not header.startswith("# endpoints"):
        sys.exit(f"FAIL {path}: no header line")
    classes = defaultdict(list)
    for slack, end, start, start_clock, end_clock in rows:
        clocks = {}
        if "/" in start:
            clocks[start.rsplit("/", 1)[0]] = start_clock
        if "/" in end:
            clocks[end.rsplit("/", 1)[0]] = end_clock
        role = "recovery" if end.rsplit("/", 1)[-1] in RECOVERY_PINS else "setup"
        is_port = "/" not in start or "/" not in end
        kind = classify(role, is_port, end, start, clocks)
        if kind not in CLASSES:
            sys.exit(f"FAIL {path}: class {kind} of {end} is not a known class")
        classes[kind].append((slack, end, start))
    print(header[2:].strip())
    print()
    print(f"{len(rows)} endpoints in all.")
    print()
    print("=========================== ========= ===========")
    print("Class                       Endpoints Worst (ns)")
    print("=========================== ========= ===========")
    for kind in CLASSES:
        found = classes.get(kind, [])
        worst = f"{min(found)[0]:+.3f}" if found else "none"
        print(f"{kind:<27} {len(found):>9} {worst:>11}")
    print("=========================== ========= ===========")
    for kind in CLASSES:
        found = classes.get(kind, [])
        if not found:
            continue
        groups = defaultdict(list)
        for slack, end, start in found:
            groups[(unit(start), unit(end))].append((slack, end, start))
        print()
        print(f"{kind}:")
        print()
        for (start_unit, end_unit), group in sorted(groups.items(), key=lambda item: min(item[1])[0]):
            slack, end, start = min(group)
            print(f"- {start_unit} to {end_unit}: {len(group)} endpoints, worst {slack:+.3f} ns, from {start} to {end}")


if __name__ == "__main__":
    main()
