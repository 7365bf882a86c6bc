#!/usr/bin/env python3
# Worst paths by class
#
# Reads the endpoint slacks that the sign-off command's timing check writes for each mode and corner
# (build/signoff/NAME/timing/MODE/CORNER/sta.tsv) and prints the worst setup or recovery path at the slow corner and
# the worst hold or removal path at the fast corner of every class, as a reStructuredText table.
#
#   python3 signoff/path_classes.py build/signoff/ofdm_ilv

import re
import sys
from pathlib import Path

CLASSES = [
    "half-cycle SRAM read",
    "into an SRAM",
    "port",
    "crossing bound",
    "scan",
    "reset",
    "clock gate enable",
    "register to register",
]
RESET_PORTS = {"rst_n", "preset_n"}
SRAM_INPUT = re.compile(r"/(addr[01]|din0|wmask0|csb[01]|web0)(\[\d+\])?$")
SIDES = {"setup": ("max", "ss_100C_1v60"), "hold": ("min", "ff_n40C_1v95")}


def read_table(path):
    rows = []
    clocks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    sys.exit(f"FAIL {path}:{number}: a slack row of {len(fields)} fields")
                side, role, is_port, slack, end, start = fields[1:]
                rows.append((side, role, is_port == "1", float(slack), end, start))
            elif fields[0] == "sink":
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
    if not rows:
        sys.exit(f"FAIL {path}: no slack rows")
    return rows, clocks


def clock_of(pin, clocks):
    if "/" not in pin:
        return None
    return clocks.get(pin.rsplit("/", 1)[0])


def classify(role, is_port, end, start, clocks):
    end_pin = end.rsplit("/", 1)[-1]
    if role in ("recovery", "removal") or start in RESET_PORTS:
        return "reset"
    if end_pin == "SCD" or end.startswith("scan_out") or start.startswith("scan_in"):
        return "scan"
    if re.search(r"/dout[01]\[\d+\]$", start):
        return "half-cycle SRAM read"
    if SRAM_INPUT.search(end):
        return "into an SRAM"
    if is_port or "/" not in start:
        return "port"
    start_clock = clock_of(start, clocks)
    end_clock = clock_of(end, clocks)
    if start_clock and end_clock and start_clock != end_clock:
        return "crossing bound"
    if end_pin == "GATE":
        return "clock gate enable"
    return "register to register"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: path_classes.py build/signoff/NAME")
    run = Path(sys.argv[1])
    modes = sorted(path.name for path in (run / "timing").iterdir() if path.is_dir()) if (run / "timing").is_dir() else []
    if not modes:
        sys.exit(f"FAIL {run}/timing: no modes")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("Mode", "Class", "Check", "Corner", "Slack, ns", "Endpoint", "Startpoint", "Paths"):
        print(f"   {'*' if heading == 'Mode' else ' '} - {heading}")
    for mode in modes:
        for check, (side, corner) in SIDES.items():
            path = run / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                sys.exit(f"FAIL {path}: missing")
            rows, clocks = read_table(path)
            worst = {}
            counts = {}
            for row_side, role, is_port, slack, end, start in rows:
                if row_side != side:
                    continue
                name = classify(role, is_port, end, start, clocks)
                counts[name] = counts.get(name, 0) + 1
                if name not in worst or slack < worst[name][0]:
                    worst[name] = (slack, role, end, start)
            print(f"worst paths: {mode} {corner} {side}, {sum(counts.values())} endpoints", file=sys.stderr)
            for name in CLASSES:
                if name not in worst:
                    continue
                slack, role, end, start = worst[name]
                cells = [mode, name, role, corner, f"{slack:.3f}", f"``{end}``", f"``{start}``", str(counts[name])]
                print(f"   * - {cells[0]}")
                for cell in cells[1:]:
                    print(f"     - {cell}")


if __name__ == "__main__":
    main()
