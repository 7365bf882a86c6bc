#!/usr/bin/env python3
"""Mutant draws of several configurations and seeds, run and tabled"""
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CONFIGS = ["ofdm_ilv", "ofdm_ilv_b", "ofdm_ilv_e", "ofdm_ilv_f"]
SEEDS = ["default", "2", "3", "4", "5"]
BARS = {"all": (26, 30), "control": (14, 20)}


def draw_folder(root, config, seed):
    return os.path.join(root, f"{config}_{seed}")


def run_draw(root, config, seed, cores):
    # Run the mutant check alone, in a folder of its own
    out = draw_folder(root, config, seed)
    command = ["signoff", "run", f"signoff/{config}.toml", "--only", "mutants", "-j", str(cores), "--out", out]
    if seed != "default":
        command += ["--seed", seed]
    start = time.time()
    with open(out + ".log", "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    print(f"draw {config} seed {seed}: exit {status} in {time.time() - start:.0f} s", flush=True)
    # Exit 1 is a draw under a bar, which the table shows; any other failure is the command's own
    if status not in (0, 1):
        raise SystemExit(f"draw {config} seed {seed}: the command failed, log {out}.log")
    return status


def read_draw(root, config, seed):
    # Read the caught counts and the survivors of one draw
    path = os.path.join(draw_folder(root, config, seed), "mutants", "mutants.csv")
    if not os.path.exists(path):
        raise SystemExit(f"missing draw: {path}")
    counts = {"all": [0, 0], "control": [0, 0]}
    own = {"all": 0, "control": 0}
    survivors = []
    with open(path) as table:
        for row in csv.DictReader(table):
            if row["draw"] not in counts:
                raise SystemExit(f"unread draw kind {row['draw']!r} in {path}")
            if row["verdict"] == "caught":
                counts[row["draw"]][0] += 1
                counts[row["draw"]][1] += 1
                # A run of an extra bench is named after its top
                if row["run"].startswith("test="):
                    own[row["draw"]] += 1
                elif "_tb.test=" not in row["run"]:
                    raise SystemExit(f"unread run {row['run']!r} in {path}")
            elif row["verdict"] in ("equivalent", "set aside"):
                continue
            elif row["verdict"] == "survived":
                counts[row["draw"]][1] += 1
                survivors.append(row)
            else:
                raise SystemExit(f"unread verdict {row['verdict']!r} in {path}")
    for kind, (caught, drawn) in counts.items():
        if drawn != BARS[kind][1]:
            raise SystemExit(f"{path}: {drawn} {kind} mutants, expected {BARS[kind][1]}")
    return counts, own, survivors


def project_path(change):
    # Name a file of the build folder from the project's root, as the build link would
    return re.sub(r"^(\.\./)+.*?/build/", "build/", change)


def table(root):
    # One table per configuration, with every survivor
    lines = []
    failed = 0
    for config in CONFIGS:
        lines += [config, "~" * len(config), "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - Draw", "     - Caught, all", "     - Caught, control", "     - Survivors (number, draw: change)"]
        for seed in SEEDS:
            counts, own, survivors = read_draw(root, config, seed)
            under = [kind for kind in BARS if own[kind] < BARS[kind][0]]
            failed += bool(under)
            marks = {}
            for kind in BARS:
                marks[kind] = "" if own[kind] == counts[kind][0] else f" ({own[kind]} by the design's bench alone)"
                marks[kind] += " (under the bar)" if kind in under else ""
            name = "default" if seed == "default" else f"``--seed {seed}``"
            lines += [f"   * - {name}",
                      f"     - {counts['all'][0]} of 30{marks['all']}",
                      f"     - {counts['control'][0]} of 20{marks['control']}"]
            if survivors:
                items = [f"{row['number']}, {row['draw']}: ``{project_path(row['change'])}``" for row in survivors]
                lines.append("     - " + items[0])
                for item in items[1:]:
                    lines += ["", "       " + item]
            else:
                lines.append("     - none")
        lines.append("")
    return "\n".join(lines), failed


def summary(before, after):
    # Caught counts by the design's bench alone, one row per draw, before and after
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Configuration", "     - Draw", "     - All, before",
             "     - All, after", "     - Control, before", "     - Control, after"]
    for config in CONFIGS:
        for seed in SEEDS:
            cells = []
            for kind in BARS:
                for root in (before, after):
                    caught = read_draw(root, config, seed)[1][kind]
                    cells.append(f"{caught} of {BARS[kind][1]}" + (" (under)" if caught < BARS[kind][0] else ""))
            name = "default" if seed == "default" else f"seed {seed}"
            lines += [f"   * - ``{config}``", f"     - {name}"] + [f"     - {cell}" for cell in cells]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root", help="folder of the draws, for example build/draws/before")
    parser.add_argument("--run", action="store_true", help="run the draws before tabling them")
    parser.add_argument("--parallel", type=int, default=5)
    parser.add_argument("--cores", type=int, default=3)
    parser.add_argument("--against", help="folder of earlier draws, for a table of both by the design's bench alone")
    args = parser.parse_args()
    if args.run:
        os.makedirs(args.root, exist_ok=True)
        jobs = [(config, seed) for config in CONFIGS for seed in SEEDS]
        with ThreadPoolExecutor(args.parallel) as pool:
            list(pool.map(lambda job: run_draw(args.root, *job, args.cores), jobs))
    if args.against:
        print(summary(args.against, args.root))
        return
    text, failed = table(args.root)
    print(text)
    print(f"draws under a bar: {failed} of {len(CONFIGS) * len(SEEDS)}")


if __name__ == "__main__":
    main()
