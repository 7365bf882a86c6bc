#!/usr/bin/env python3
# Capacity and bank sequence of the delay-line store

import argparse
import sys
import time

import numpy

from ilv_model import MAX_DEPTH, MAX_N, class_rows

BANKS = 8
BANK_WORDS = 512
PLAN_MAX_WORDS = 480


def word_locations(n, depth, layout):
    """Return the bank and in-bank address of every (class, row, word), padding excluded."""
    banks = []
    addresses = []
    for d, words, padded, base in class_rows(n, depth):
        if layout == "unpadded":
            padded = words
        word = numpy.arange(words)
        row = numpy.arange(d)[:, None]
        if layout == "bank_p":
            bank = word % BANKS
        else:
            bank = (d + word) % BANKS
        banks.append(numpy.broadcast_to(bank, (d, words)).ravel())
        addresses.append((base + row * (padded // 8) + word // 8).ravel())
    if not banks:
        return numpy.zeros(0, int), numpy.zeros(0, int)
    return numpy.concatenate(banks), numpy.concatenate(addresses)


def cell_banks(n, depth, layout):
    position = numpy.arange(n)
    d = position % depth
    word = position // depth // 2
    bank = word % BANKS if layout == "bank_p" else (d + word) % BANKS
    return d, bank


def main():
    parser = argparse.ArgumentParser(description="Check the store layout for every N and M")
    parser.add_argument("--layout", choices=["plan", "unpadded", "bank_p"], default="plan")
    parser.add_argument("--max-n", type=int, default=MAX_N)
    arguments = parser.parse_args()

    started = time.time()
    failures = []
    largest = (0, None)
    largest_used = (0, None)
    checked = 0
    for n in range(1, arguments.max_n + 1):
        for depth in range(1, MAX_DEPTH + 1):
            checked += 1

            # unique bank addresses below the macro size
            bank, address = word_locations(n, depth, arguments.layout)
            keys = bank * 65536 + address
            if numpy.unique(keys).size != keys.size:
                failures.append(f"N={n} M={depth}: two words share a bank address")
            if address.size and address.max() >= BANK_WORDS:
                failures.append(f"N={n} M={depth}: address {address.max()} beyond {BANK_WORDS - 1}")

            # words spanned in a bank, padding included, and words holding cells
            if address.size:
                span = max(int(address[bank == b].max()) + 1 for b in numpy.unique(bank))
                used = int(numpy.bincount(bank, minlength=BANKS).max())
                if span > largest[0]:
                    largest = (span, (n, depth))
                if used > largest_used[0]:
                    largest_used = (used, (n, depth))

            # adjacent store cells never share a bank
            d, cell_bank = cell_banks(n, depth, arguments.layout)
            both = (d[:-1] > 0) & (d[1:] > 0)
            if numpy.any(both & (cell_bank[:-1] == cell_bank[1:])):
                first = int(numpy.nonzero(both & (cell_bank[:-1] == cell_bank[1:]))[0][0])
                failures.append(f"N={n} M={depth}: cells {first} and {first + 1} share a bank")

            # cells of one class 1 word stay two cells apart into the next symbol
            if numpy.any(d == 1):
                class_one = numpy.nonzero(d == 1)[0]
                word = class_one // depth // 2
                last = numpy.zeros(word.max() + 1, int)
                first = numpy.full(word.max() + 1, n)
                numpy.maximum.at(last, word, class_one)
                numpy.minimum.at(first, word, class_one)
                if numpy.any(n - last + first < 2):
                    failures.append(f"N={n} M={depth}: a class 1 word recurs in the next cycle")

        if n % 100 == 0:
            print(f"N up to {n}: {checked} cases, {len(failures)} failures", flush=True)

    for failure in failures[:20]:
        print("FAIL", failure)
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    span, (span_n, span_m) = largest
    used, (used_n, used_m) = largest_used
    print(f"largest bank span {span} words at N={span_n} M={span_m} (first of its size)")
    print(f"largest bank use {used} words holding cells at N={used_n} M={used_m}")
    if arguments.layout == "plan" and span != PLAN_MAX_WORDS:
        failures.append(f"largest span {span} differs from the plan's {PLAN_MAX_WORDS}")
        print("FAIL", failures[-1])
    print(f"{'PASS' if not failures else 'FAIL'} store layout {arguments.layout}: {checked} cases"
          f" in {time.time() - started:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
