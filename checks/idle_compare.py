#!/usr/bin/env python3
# Idle power against a reference stepping

import re
import sys

STATES = ("reset", "configured", "after_workload", "apb")


def fail(message):
    print(f"idle compare FAIL: {message}", flush=True)
    sys.exit(1)


# Cell power of every idle state in one idle power report
def idle_cells(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    figures = {}
    for state in STATES:
        values = re.findall(rf"^{state}_cells_mw (\d+\.\d+)$", text, re.M)
        if len(values) != 1:
            fail(f"{len(values)} figures {state}_cells_mw in {path}")
        figures[state] = float(values[0])
    return figures


if len(sys.argv) != 5:
    fail("usage: idle_compare.py NAME REPORT REFERENCE_NAME REFERENCE_REPORT")
name, report, reference_name, reference_report = sys.argv[1:]
own = idle_cells(report)
reference = idle_cells(reference_report)
print(f"idle compare: {name} from {report}, {reference_name} from {reference_report}", flush=True)

# Compare each state in mW
misses = 0
for state in STATES:
    ok = own[state] <= reference[state]
    misses += not ok
    print(f"{'pass' if ok else 'FAIL'} idle {state} {name} {own[state]:.4f} mW, {reference_name} {reference[state]:.4f} mW "
          f"({own[state] - reference[state]:+.4f})", flush=True)
if misses:
    fail(f"{misses} idle states of {name} above {reference_name}'s")
print(f"idle compare: no idle state of {name} above {reference_name}'s")
