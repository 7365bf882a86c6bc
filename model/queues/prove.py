#!/usr/bin/env python3
"""Proofs of the write scheduler's queue bound and queue mutants"""

import argparse
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# Cell models and the units that the scheduler instantiates
MODELS = ["tb/models/sky130_fd_sc_hd__sdlclkp_1.v", "tb/models/sky130_fd_sc_hd__buf_2.v"]
SCHEDULER_UNITS = ["clock_gate.sv", "eco_tap.sv", "secded_encode.sv", "secded_decode.sv"]

# Steppings: the RTL folder, the queue count at which in_ready falls, and whether the scheduler holds words.
# Steppings C and D run stepping B's RTL.
STEPPINGS = {
    "A": ("rtl", 5, False),
    "B": ("build/ofdm_ilv_b/rtl", 4, False),
    "E": ("build/ofdm_ilv_e/rtl", 4, True),
    "F": ("build/ofdm_ilv_f/rtl", 4, True),
}

SLOT_CHANGES = ["HIT_CELL_INVERTED", "HIT_ADDRESS_BIT5", "HIT_ADDRESS_BIT1", "KEPT_MERGE_LAST", "PUSH_HERE_LAST"]
FOURTH_CHANGES = ["OCCUPANCY_KEPT", "ADDRESS_LOAD_SHIFT", "WORD_LOAD_MERGE"]

# Each case: name, stepping, change (None for the address unit), mode, ready count, expected verdict
CASES = [(f"bank_order_{stepping.lower()}", stepping, None, "prove", None, "PASS") for stepping in STEPPINGS]
CASES += [(f"{change.lower()}_a", "A", change, "prove", STEPPINGS["A"][1], "PASS") for change in SLOT_CHANGES]
for stepping in ("B", "E", "F"):
    CASES += [(f"{change.lower()}_{stepping.lower()}", stepping, change, "prove", STEPPINGS[stepping][1], "PASS")
              for change in SLOT_CHANGES + FOURTH_CHANGES]

# Runs that must fail, so that a proof that passes everything is seen
# In stepping A a queue holds five entries, and its fifth is kept while its bank is read, which changes the net of
# the mutant that loses it. From stepping B on a queue reaches four entries, so a bound of three must fail. The
# bank order alone lets queue 7 hold four entries while bank 7 is read, so the mutant that loses the fourth entry
# is out of this proof's reach.
CASES += [("occupancy_kept_a_fails", "A", "OCCUPANCY_KEPT", "bmc", 5, "FAIL"),
          ("ready_three_b_fails", "B", "", "bmc", 3, "FAIL"),
          ("kept_fourth_b_fails", "B", "KEPT_FOURTH", "bmc", 4, "FAIL")]

SBY_TEMPLATE = """[options]
mode {mode}
depth {depth}
multiclock on

[engines]
smtbmc yices

[script]
read_slang {options}--top {top} {files}
prep -top {top}

[files]
{paths}
"""

# Each proof takes a few seconds, so one that runs for minutes has hung
CASE_TIMEOUT = 600


def scheduler_copy(source, output):
    """Copy the scheduler without its own concurrent assertions"""
    # The front end does not read the implication of stepping E's assertion, and an induction step would start the
    # sampling registers of the others from any value. The queue invariants of the proof imply the queue assertion.
    kept = []
    dropped = 0
    for line in open(source):
        if line.strip().startswith("assert property ("):
            if not line.rstrip().endswith(");"):
                sys.exit(f"prove: assertion over several lines in {source}")
            dropped += 1
        else:
            kept.append(line)
    if dropped == 0:
        sys.exit(f"prove: no assertion found in {source}")
    with open(output, "w") as handle:
        handle.writelines(kept)


def write_case(build, name, stepping, change, mode, ready):
    folder = os.path.join(build, name)
    os.makedirs(folder, exist_ok=True)
    rtl, _, held = STEPPINGS[stepping]
    paths = [os.path.join(ROOT, model) for model in MODELS]
    if change is None:
        paths += [os.path.join(ROOT, rtl, unit) for unit in ("clock_gate.sv", "delay_address.sv")]
        paths.append(os.path.join(HERE, "bank_order.sv"))
        top = "bank_order"
        options = "-D PAIR " if held else ""
        depth = 20
    else:
        paths += [os.path.join(ROOT, rtl, unit) for unit in SCHEDULER_UNITS]
        scheduler_copy(os.path.join(ROOT, rtl, "write_scheduler.sv"), os.path.join(folder, "write_scheduler.sv"))
        paths += [os.path.join(folder, "write_scheduler.sv"), os.path.join(HERE, "queue_proof.sv")]
        top = "queue_proof"
        options = "-D HELD " if held else ""
        options += f"-D {change} " if change else ""
        options += "-D AFTER_CLEAR " if mode == "bmc" else ""
        options += f"-G READY={ready} "
        depth = 4 if mode == "prove" else 64
    files = " ".join(os.path.basename(path) for path in paths)
    text = SBY_TEMPLATE.format(mode=mode, depth=depth, options=options, top=top, files=files,
                               paths="\n".join(paths))
    sby = os.path.join(folder, "proof.sby")
    with open(sby, "w") as handle:
        handle.write(text)
    return sby


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build/model/queues"))
    parser.add_argument("--only", nargs="*", help="case names to run")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    cases = [case for case in CASES if not args.only or case[0] in args.only]
    if not cases:
        sys.exit("prove: no case selected")

    # Run each case and compare its verdict with the expected one
    wrong = []
    for name, stepping, change, mode, ready, expected in cases:
        sby = write_case(build, name, stepping, change, mode, ready)
        start = time.time()
        result = subprocess.run(["timeout", str(CASE_TIMEOUT), "sby", "-f", sby], cwd=os.path.dirname(sby),
                                capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        status = lines[-1].split("DONE (")[-1].split(",")[0] if lines and "DONE (" in lines[-1] else "ERROR"
        if result.returncode == 124:
            status = "TIMEOUT"
        seconds = time.time() - start
        mark = "ok" if status == expected else "WRONG"
        print(f"{name:28s} stepping {stepping}  {mode:5s} {status:7s} expected {expected:4s} {seconds:6.1f} s  {mark}",
              flush=True)
        if status != expected:
            wrong.append(name)
            for line in lines[-6:]:
                print(f"    {line}", flush=True)
    if wrong:
        sys.exit(f"prove: {len(wrong)} of {len(cases)} cases gave the wrong verdict: {' '.join(wrong)}")
    print(f"prove: all {len(cases)} cases gave the expected verdict")


if __name__ == "__main__":
    main()
