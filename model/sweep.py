#!/usr/bin/env python3
# Sustained rate sweep of the write scheduler

import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

FIELDS = ["n", "m", "figure", "accepted_cycles", "delivered_cycles", "cells", "max_queue",
          "forced_writes", "buffer_stalls", "merges", "joins", "mismatches", "deadlock",
          "capacity_error"]
GOAL = 1000
GOAL_DEPTH = 4
FLOOR = 600
PROCESSES = 4


def sweeps(layout):
    plan = [(stepping, depth, False) for stepping in "AB" for depth in (4, 5, 6)]
    plan += [(stepping, 4, True) for stepping in "AB"]
    return [(stepping, depth, hold, layout) for stepping, depth, hold in plan]


def run_part(binary, sweep, n_range, m_range, offset):
    stepping, depth, hold, layout = sweep
    command = [binary, "-d", str(depth), "-s", stepping, "-l", layout,
               "-n", n_range, "-m", m_range, "-k", f"{PROCESSES}:{offset}"]
    if hold:
        command.append("-q")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{' '.join(command)} failed: {result.stderr.strip()}")
    rows = []
    for line in result.stdout.splitlines():
        if line.startswith("#"):
            continue
        values = line.split()
        if len(values) != len(FIELDS):
            raise RuntimeError(f"unparsed line from {' '.join(command)}: {line!r}")
        rows.append(dict(zip(FIELDS, map(int, values))))
    return rows


def span(text):
    first, _, last = text.partition(":")
    return int(first), int(last or first)


def main():
    parser = argparse.ArgumentParser(description="Sweep the sustained rate over N and M")
    parser.add_argument("--binary", required=True, help="compiled cycle model")
    parser.add_argument("--output", required=True, help="summary file")
    parser.add_argument("--layout", choices=["plan", "bank_p", "flat"], default="plan")
    parser.add_argument("--n", default="1:900", help="range of N, FIRST:LAST")
    parser.add_argument("--m", default="1:16", help="range of M, FIRST:LAST")
    arguments = parser.parse_args()

    started = time.time()
    n_first, n_last = span(arguments.n)
    m_first, m_last = span(arguments.m)
    expected_cases = (n_last - n_first + 1) * (m_last - m_first + 1)

    # run every sweep in slices of N, four processes at a time
    plan = sweeps(arguments.layout)
    jobs = {}
    with ThreadPoolExecutor(PROCESSES) as pool:
        for sweep in plan:
            for offset in range(PROCESSES):
                jobs[sweep, offset] = pool.submit(run_part, arguments.binary, sweep,
                                                  arguments.n, arguments.m, offset)
        results = {}
        for sweep in plan:
            rows = []
            for offset in range(PROCESSES):
                rows += jobs[sweep, offset].result()
            rows.sort(key=lambda row: (row["n"], row["m"]))
            results[sweep] = rows
            stepping, depth, hold, _ = sweep
            print(f"stepping {stepping} WQ_DEPTH {depth} hold {'on' if hold else 'off'}:"
                  f" {len(rows)} cases after {time.time() - started:.0f} s", flush=True)

    # judge each sweep
    failures = []
    lines = []
    notes = []
    for sweep in plan:
        stepping, depth, hold, _ = sweep
        rows = results[sweep]
        name = f"{stepping} {depth} {'on' if hold else 'off'}"
        if len(rows) != expected_cases:
            failures.append(f"{name}: {len(rows)} cases, expected {expected_cases}")
            continue
        worst = min(rows, key=lambda row: row["figure"])
        ties = sum(row["figure"] == worst["figure"] for row in rows)
        below_goal = sum(row["figure"] < GOAL for row in rows)
        below_floor = sum(row["figure"] < FLOOR for row in rows)
        deadlocks = [row for row in rows if row["deadlock"]]
        mismatches = sum(row["mismatches"] for row in rows)
        capacity = sum(row["capacity_error"] for row in rows)
        max_queue = max(row["max_queue"] for row in rows)
        queue_case = next(row for row in rows if row["max_queue"] == max_queue)
        forced_cases = sum(row["forced_writes"] > 0 for row in rows)
        buffer_stalls = sum(row["buffer_stalls"] for row in rows)
        lines.append([stepping, depth, "on" if hold else "off", worst["figure"],
                      f"{worst['n']},{worst['m']}", ties, below_goal, below_floor, max_queue,
                      f"{queue_case['n']},{queue_case['m']}", forced_cases, len(deadlocks),
                      mismatches, buffer_stalls])

        # the specification's rules for every sweep
        if mismatches:
            failures.append(f"{name}: {mismatches} cells left with the wrong label or order")
        if capacity:
            failures.append(f"{name}: {capacity} cases address beyond the macro")
        if deadlocks:
            first = min(deadlocks, key=lambda row: (row["n"] * row["m"], row["n"]))
            failures.append(f"{name}: the stream stops in {len(deadlocks)} cases,"
                            f" the smallest at N={first['n']} M={first['m']}")
        if buffer_stalls:
            failures.append(f"{name}: the frequency interleaver stalled {buffer_stalls} cycles")

        # rate targets without the hold
        if not hold and below_floor:
            failures.append(f"{name}: {below_floor} cases below the floor of {FLOOR},"
                            f" worst {worst['figure']} at N={worst['n']} M={worst['m']}")
        if not hold and depth == GOAL_DEPTH and below_goal:
            failures.append(f"{name}: {below_goal} cases below the goal of {GOAL},"
                            f" worst {worst['figure']} at N={worst['n']} M={worst['m']}")
        running = [row for row in rows if not row["deadlock"]]
        if hold and running:
            slowest = min(running, key=lambda row: row["figure"])
            notes.append(f"{name}: the {len(running)} cases that keep running give at least"
                         f" {slowest['figure']} (N={slowest['n']} M={slowest['m']})")
        if hold:
            reaching = sum(row["max_queue"] >= depth - (stepping == "B") for row in rows)
            notes.append(f"{name}: a queue reaches the forced-write threshold in {reaching} cases")

    elapsed = time.time() - started
    with open(arguments.output, "w") as summary:
        summary.write(f"# Generated by model/sweep.py --layout {arguments.layout}"
                      f" --n {arguments.n} --m {arguments.m} (make -f model/model.mk sweep)\n")
        summary.write(f"# {expected_cases} cases a sweep, {len(plan)} sweeps,"
                      f" {elapsed:.0f} s on {PROCESSES} processes\n")
        summary.write("# figure: 1000 times the smaller of cells accepted and delivered a cycle,"
                      " rounded down, over at least 20 symbols after the lines have filled\n")
        summary.write("# worst: the first (N, M) with the lowest figure, ties: cases at that figure,"
                      " forced: cases with a forced write, stopped: cases in which the stream"
                      " stops\n\n")
        header = ["stepping", "WQ_DEPTH", "hold", "worst", "at N,M", "ties", "below 1000",
                  "below 600", "max queue", "at N,M", "forced", "stopped", "mismatches",
                  "buffer stalls"]
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
        for row in [header] + lines:
            summary.write("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
            summary.write("\n")
        summary.write("\n")
        for note in notes:
            summary.write(f"note {note}\n")
        for failure in failures:
            summary.write(f"FAIL {failure}\n")
        summary.write(f"{'PASS' if not failures else 'FAIL'} sweep\n")

    with open(arguments.output) as summary:
        print(summary.read(), end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
