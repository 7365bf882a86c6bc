#!/usr/bin/env python3
# Idle power of a changed block against its start

import argparse
import sys

STATES = ("reset", "configured", "after_workload", "apb")


def fail(message):
    print(f"idle rise FAIL: {message}", flush=True)
    sys.exit(1)


# Total power of each instance in one window's table, in mW
def window(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"no instance table in {path}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line {number} of {path}")
        try:
            power[fields[0]] = float(fields[5]) * 1e3
        except ValueError:
            fail(f"unparsed power on line {number} of {path}")
    if not power:
        fail(f"no instances in {path}")
    return power


# Instance names listed one a line
def names(path):
    try:
        return {line.strip() for line in open(path) if line.strip()}
    except OSError as error:
        fail(f"cannot read {path}: {error}")


parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--windows", required=True, help="folder of the changed block's window tables")
parser.add_argument("--reference-name", required=True)
parser.add_argument("--reference-windows", required=True, help="folder of the start block's window tables")
parser.add_argument("--drivers", required=True, help="start cells that drive a changed net")
parser.add_argument("--tolerance-pct", type=float, required=True, help="of the start block's power in each state")
args = parser.parse_args()
drivers = names(args.drivers)
if not drivers:
    fail(f"no drivers in {args.drivers}")
print(f"idle rise: {args.name} against {args.reference_name}, {len(drivers)} cells drive changed nets, "
      f"at most {args.tolerance_pct:.1f}% of each state elsewhere", flush=True)

# Split each state's rise between new cells, drivers of changed nets and every other start cell
# A driver's new pins raise its own power and change the slew that its loads see, so the other start cells may
# move a little, up to the tolerance.
misses = 0
for state in STATES:
    own = window(f"{args.windows}/{state}.tsv")
    reference = window(f"{args.reference_windows}/{state}.tsv")
    missing = [name for name in reference if name not in own and "FILLER" not in name]
    if missing:
        fail(f"{len(missing)} start cells missing from {args.name}'s {state} table, such as {missing[:3]}")
    total = sum(own.values())
    total_reference = sum(reference.values())
    new = sum(power for name, power in own.items() if name not in reference)
    driven = sum(own[name] - reference[name] for name in reference if name in drivers and name in own)
    other = sum(own[name] - reference[name] for name in reference if name not in drivers and name in own)
    ok = abs(other) <= args.tolerance_pct / 100 * total_reference
    misses += not ok
    print(f"{'pass' if ok else 'FAIL'} idle {state} {args.name} {total:.4f} mW, {args.reference_name} "
          f"{total_reference:.4f} mW ({total - total_reference:+.4f}): new cells {new:+.4f}, drivers of changed nets "
          f"{driven:+.4f}, other cells {other:+.4f}", flush=True)
if misses:
    fail(f"{misses} idle states of {args.name} rise outside the new cells and the drivers of changed nets")
print(f"idle rise: every rise of {args.name} over {args.reference_name} lies in the new cells and the drivers of changed nets")
