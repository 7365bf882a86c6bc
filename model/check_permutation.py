#!/usr/bin/env python3
# Bijection of the frequency permutation

import sys
import time

import ilv_model


def main():
    started = time.time()
    failures = []
    checked = 0
    narrow_rotations = []
    for n in range(1, ilv_model.MAX_N + 1):
        columns = min(32, n)
        rows = -(-n // columns)
        if rows > 1 and columns != 32:
            failures.append(f"N={n}: {rows} rows with {columns} columns")

        # every rotation, reachable or not
        for rotation in range(columns):
            order = ilv_model.permutation(n, rotation)
            checked += 1
            if len(order) != n or sorted(order) != list(range(n)):
                failures.append(f"N={n} rotation {rotation}: not a bijection on 0 to {n - 1}")

        # rotations that the symbol sequence reaches
        step = ilv_model.rotation_step(n)
        reached = {symbol * step % columns for symbol in range(columns)}
        if len(reached) != columns:
            narrow_rotations.append((n, len(reached)))

        if n % 100 == 0:
            print(f"N up to {n}: {checked} permutations, {len(failures)} failures", flush=True)

    for failure in failures[:20]:
        print("FAIL", failure)
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    for n, count in narrow_rotations:
        print(f"note N={n}: the rotation takes only {count} of {min(32, n)} values")
    print(f"{'PASS' if not failures else 'FAIL'} permutation: {checked} permutations"
          f" in {time.time() - started:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
