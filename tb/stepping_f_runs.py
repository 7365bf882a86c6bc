# Bench runs of stepping F

import argparse
import concurrent.futures
import pathlib
import re
import shlex
import shutil
import sys
import time

# The lockstep's runner starts a run and names its log in the same way
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "lockstep"))
from run import command, execute  # noqa: E402

BENCH_VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")
ERROR = re.compile(r"\bERROR\b")


# A run passes when it exits 0 and its last verdict is BENCH PASS with no BENCH FAIL before it
def judge(log, status):
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [m.group(1) for m in map(BENCH_VERDICT.match, lines) if m]
    first_error = next((line for line in lines if ERROR.search(line)), "")
    if status == "timeout":
        return False, "timeout", first_error
    if status != 0:
        return False, f"exit {status}", first_error
    if not verdicts:
        return False, "no verdict", first_error
    if "FAIL" in verdicts or verdicts[-1] != "PASS":
        return False, "BENCH FAIL", first_error
    return True, "pass", first_error


def main():
    parser = argparse.ArgumentParser(description="Run stepping F's benches")
    parser.add_argument("--name", default="f-bench")
    parser.add_argument("--bench", action="append", default=[], metavar="BENCH=COMMAND")
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--period", default="12.207")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("--must-fail", default="", metavar="BENCH",
                        help="the runs of this bench must all fail, and the others are only reported")
    parser.add_argument("runs", nargs="+")
    options = parser.parse_args()

    benches = dict(entry.split("=", 1) for entry in options.bench)
    for bench, line in benches.items():
        program = shlex.split(line)[0]
        if not pathlib.Path(program).is_file() and not shutil.which(program):
            print(f"{options.name} FAIL: no program {program} for bench {bench}", flush=True)
            return 1
    try:
        for run in options.runs:
            command(benches, run, options.period)
    except ValueError as error:
        print(f"{options.name} FAIL: {error}", flush=True)
        return 1
    if options.must_fail and not any(run.startswith(options.must_fail + ":") for run in options.runs):
        print(f"{options.name} FAIL: no run of bench {options.must_fail} to fail", flush=True)
        return 1

    options.logs.mkdir(parents=True, exist_ok=True)
    print(f"{options.name}: {len(options.runs)} runs, {options.jobs} at a time, logs in {options.logs}", flush=True)
    start = time.monotonic()
    results = {}

    # run and judge each as it ends
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(execute, benches, run, options.period, options.logs, options.timeout)
                   for run in options.runs]
        for future in concurrent.futures.as_completed(futures):
            run, log, status, seconds = future.result()
            good, reason, first_error = judge(log, status)
            results[run] = good
            print(f"{run:<18} {'pass' if good else 'FAIL':<5} {seconds:7.1f} s" + ("" if good else f"  {reason}, {log}"),
                  flush=True)
            if not good and first_error:
                print(f"    {first_error[:160]}", flush=True)

    seconds = time.monotonic() - start
    passed = [run for run in options.runs if results[run]]
    failed = [run for run in options.runs if not results[run]]
    print(f"{options.name}: {len(passed)} passed, {len(failed)} failed, {seconds:.0f} s", flush=True)

    # Judge the whole
    if options.must_fail:
        own = [run for run in options.runs if run.startswith(options.must_fail + ":")]
        passing = [run for run in own if results[run]]
        if passing:
            print(f"{options.name} FAIL: runs that must fail passed: {' '.join(passing)}", flush=True)
            return 1
        print(f"{options.name}: every run of bench {options.must_fail} failed, as it must on this design", flush=True)
        return 0
    if failed:
        print(f"{options.name} FAIL: {' '.join(failed)}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
