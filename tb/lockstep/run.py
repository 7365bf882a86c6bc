# Lockstep runs of the design's bench

import argparse
import concurrent.futures
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

SUMMARY = re.compile(r"^LOCKSTEP clk_cycles (\d+) pclk_cycles (\d+) mismatches (\d+)$")
MISMATCH = re.compile(r"^LOCKSTEP MISMATCH ")
BENCH_VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")


# One run as BENCH:NAME or BENCH:NAME/SEED
def command(binaries, run, period):
    bench, _, test = run.partition(":")
    if bench not in binaries or not test:
        raise ValueError(f"run {run} names no bench of {sorted(binaries)}")
    name, _, seed = test.partition("/")
    arguments = shlex.split(binaries[bench]) + [f"+test={name}", f"+period_ns={period}"]
    if seed:
        arguments.append(f"+seed={seed}")
    return arguments


def execute(binaries, run, period, logs, timeout):
    log = logs / (run.replace(":", "-").replace("/", "_") + ".log")
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command(binaries, run, period), stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return run, log, status, time.monotonic() - start


# Judge one log
# A run that stopped early, printed no count or ran out of time is never a pass, whatever it expected.
def judge(log, status, expect):
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [m.group(1) for m in map(BENCH_VERDICT.match, lines) if m]
    bench = verdicts[-1] if verdicts and "FAIL" not in verdicts else "FAIL" if verdicts else "none"
    summaries = [m for m in map(SUMMARY.match, lines) if m]
    first = next((line for line in lines if MISMATCH.match(line)), "")
    result = {"bench": bench, "first": first}
    if status == "timeout":
        return False, "timeout", result
    if len(summaries) != 1:
        return False, f"{len(summaries)} lockstep counts in the log", result
    clk_cycles, pclk_cycles, mismatches = (int(value) for value in summaries[0].groups())
    result.update(clk=clk_cycles, pclk=pclk_cycles, mismatches=mismatches)
    if clk_cycles == 0 or pclk_cycles == 0:
        return False, "no cycles compared", result
    if expect == "mismatch":
        if mismatches > 0 and first:
            return True, "caught", result
        return False, "no mismatch", result
    if status != 0:
        return False, f"exit {status}", result
    if bench != "PASS":
        return False, f"bench {bench}", result
    if mismatches != 0 or first:
        return False, "mismatch", result
    return True, "pass", result


def main():
    parser = argparse.ArgumentParser(description="Run the lockstep of stepping E beside stepping C")
    parser.add_argument("--name", default="e-lockstep")
    parser.add_argument("--bench", action="append", default=[], metavar="BENCH=COMMAND")
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--period", default="12.207")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=900)
    parser.add_argument("--expect", choices=["pass", "mismatch"], default="pass")
    parser.add_argument("runs", nargs="+")
    options = parser.parse_args()

    binaries = dict(entry.split("=", 1) for entry in options.bench)
    for bench, line in binaries.items():
        program = shlex.split(line)[0]
        if not pathlib.Path(program).is_file() and not shutil.which(program):
            print(f"{options.name} FAIL: no program {program} for bench {bench}", flush=True)
            return 1
    try:
        for run in options.runs:
            command(binaries, run, options.period)
    except ValueError as error:
        print(f"{options.name} FAIL: {error}", flush=True)
        return 1

    options.logs.mkdir(parents=True, exist_ok=True)
    print(f"{options.name}: {len(options.runs)} runs, {options.jobs} at a time, logs in {options.logs}", flush=True)
    start = time.monotonic()
    passed, failed = [], []
    totals = {"clk": 0, "pclk": 0, "mismatches": 0}

    # run and judge each as it ends
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(execute, binaries, run, options.period, options.logs, options.timeout)
                   for run in options.runs]
        for future in concurrent.futures.as_completed(futures):
            run, log, status, seconds = future.result()
            good, reason, result = judge(log, status, options.expect)
            for key in totals:
                totals[key] += result.get(key, 0)
            counts = (f"clk {result['clk']:>7} pclk {result['pclk']:>7} mismatches {result['mismatches']:<4}"
                      if "clk" in result else "no count")
            verdict = ("caught" if options.expect == "mismatch" else "pass") if good else "FAIL"
            print(f"{run:<18} {verdict:<6}  {counts}  bench {result['bench']:<4}  {seconds:6.1f} s"
                  + ("" if good else f"  {reason}, {log}"), flush=True)
            if result["first"]:
                print(f"    {result['first']}", flush=True)
            (passed if good else failed).append(run)

    seconds = time.monotonic() - start
    print(f"{options.name}: {len(passed)} passed, {len(failed)} failed, {totals['clk']} clk and {totals['pclk']} "
          f"pclk cycles compared, {totals['mismatches']} mismatches, {seconds:.0f} s", flush=True)
    if failed:
        print(f"{options.name} FAIL: {' '.join(sorted(failed))}", flush=True)
        return 1
    if options.expect == "mismatch":
        print(f"{options.name}: the lockstep failed on every run of the wrong copy, as it should", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
