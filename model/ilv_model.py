#!/usr/bin/env python3
# Reference model of the interleaver

import argparse
import math
import sys
from dataclasses import dataclass, field

MAX_N = 900
MAX_DEPTH = 16
MAX_BANDS = 20
MAX_PILOTS = 32
Q_LIMIT = 16
COUNT_LIMIT = 0xFFFF


class ConfigError(Exception):
    pass


@dataclass
class Config:
    depth: int = 1
    spacing: int = 0
    active_first: int = 0
    active_last: int = 0
    plc_start: int = 0
    plc_enable: bool = False
    bands: list = field(default_factory=list)
    pilots: list = field(default_factory=list)


@dataclass
class Merged:
    n: int
    depth: int
    active_first: int
    runs: list

    def index(self, k):
        return subcarrier_index(self.active_first, self.runs, k)


def merge(config):
    """Merge the tables into excluded runs and compute N, or raise ConfigError."""

    # counts and depth
    if config.depth == 0 or config.depth > MAX_DEPTH:
        raise ConfigError(f"depth {config.depth} outside 1 to {MAX_DEPTH}")
    if len(config.bands) > MAX_BANDS:
        raise ConfigError(f"band count {len(config.bands)} above {MAX_BANDS}")
    if len(config.pilots) > MAX_PILOTS:
        raise ConfigError(f"pilot count {len(config.pilots)} above {MAX_PILOTS}")

    # active range
    first = config.active_first
    last = config.active_last
    if first > last:
        raise ConfigError(f"active range {first} to {last} is empty")
    if config.spacing == 0 and last > 4095:
        raise ConfigError(f"active last {last} above 4095 at 50 kHz")

    # band and pilot order
    previous_last = None
    for band_first, band_last in config.bands:
        if band_first > band_last:
            raise ConfigError(f"band {band_first} to {band_last} is reversed")
        if previous_last is not None and band_first <= previous_last:
            raise ConfigError(f"band at {band_first} does not start above {previous_last}")
        previous_last = band_last
    for earlier, pilot in zip(config.pilots, config.pilots[1:]):
        if pilot <= earlier:
            raise ConfigError(f"pilot {pilot} not above pilot {earlier}")

    # collect the runs
    runs = [(band_first, band_last, "band") for band_first, band_last in config.bands]
    runs += [(pilot, pilot, "pilot") for pilot in config.pilots]
    if config.plc_enable:
        plc_size = 8 if config.spacing == 0 else 16
        runs.append((config.plc_start, config.plc_start + plc_size - 1, "plc"))
    for run_first, run_last, kind in runs:
        if run_first < first or run_last > last:
            raise ConfigError(f"{kind} {run_first} to {run_last} outside the active range")

    # sort, check overlap, join touching runs
    runs.sort()
    joined = []
    for run_first, run_last, kind in runs:
        if joined and run_first <= joined[-1][1]:
            raise ConfigError(f"{kind} at {run_first} overlaps the run ending at {joined[-1][1]}")
        if joined and run_first == joined[-1][1] + 1:
            joined[-1] = (joined[-1][0], run_last)
        else:
            joined.append((run_first, run_last))

    n = (last - first + 1) - sum(run_last - run_first + 1 for run_first, run_last in joined)
    if n == 0 or n > MAX_N:
        raise ConfigError(f"N = {n} outside 1 to {MAX_N}")
    return Merged(n, config.depth, first, joined)


def subcarrier_index(active_first, runs, k):
    index = active_first + k
    for run_first, run_last in runs:
        if run_first > index:
            break
        index += run_last - run_first + 1
    return index


def permutation(n, rotation):
    """Return P as a list: output position k reads time-interleaver position P[k]."""
    columns = min(32, n)
    rows = math.ceil(n / columns)
    last_row = n - (rows - 1) * columns
    order = []
    for j in range(columns):
        column = (j + rotation) % columns
        height = rows if column < last_row else rows - 1
        order.extend(row * columns + column for row in range(height))
    return order


def rotation_step(n):
    return 7 if min(32, n) >= 8 else 1


def class_lines(n, depth, d):
    return max(0, -(-(n - d) // depth))


def class_rows(n, depth):
    """Return (d, words, padded words, base) for every class held in the store."""
    rows = []
    base = 0
    for d in range(1, depth):
        words = -(-class_lines(n, depth, d) // 2)
        padded = -(-words // 8) * 8
        rows.append((d, words, padded, base))
        base += d * padded // 8
    return rows


def store_location(n, depth, position, symbol):
    """Return (bank, in-bank address, half) of a cell, or None for class 0."""
    d = position % depth
    if d == 0:
        return None
    line = position // depth
    word = line // 2
    _, _, padded, base = class_rows(n, depth)[d - 1]
    return (d + word) % 8, base + (symbol % d) * padded // 8 + word // 8, line % 2


class Interleaver:
    """Transaction model: cells in, output symbols out, one call per cell taken."""

    def __init__(self):
        self.short_symbols = 0
        self.discarded_cells = 0
        self.reset()

    def reset(self):
        """Core reset: the framing counters of stepping F keep their counts."""
        self.running = None
        self.pending = None
        self.install_count = 0
        self.symbol = []
        self.discarding = False
        self.history = []
        self.completed = 0
        self.read_install = None
        self.read_count = 0
        self.framing_events = []
        self.outputs = []

    def counters(self):
        """Return SHORT_SYMBOLS and DISCARDED_CELLS as software reads them."""
        return min(self.short_symbols, COUNT_LIMIT), min(self.discarded_cells, COUNT_LIMIT)

    def clear_counters(self):
        self.short_symbols = 0
        self.discarded_cells = 0

    def apply(self, config):
        try:
            merged = merge(config)
        except ConfigError as error:
            self.pending = None
            return error
        if self.running is None:
            self._install(merged)
        else:
            self.pending = merged
        return merged

    def _install(self, merged):
        self.running = merged
        self.pending = None
        self.install_count += 1
        self.history = []
        self.completed = 0
        self.symbol = []
        self.discarding = False

    def take(self, label, sym_start=False, cfg_start=False):
        """Take one input cell and return the output symbols it completes."""
        if self.running is None:
            raise RuntimeError("cell offered while the core is unconfigured")
        finished = []

        # pad a short symbol
        if sym_start and 0 < len(self.symbol) < self.running.n:
            self.framing_events.append(("short", self.completed, len(self.symbol)))
            self.short_symbols += 1
            self.symbol += [0] * (self.running.n - len(self.symbol))
            finished.append(self._complete())

        # discard cells outside a symbol, one event for each run of them
        if not self.symbol and not sym_start:
            if not self.discarding:
                self.framing_events.append(("long", self.completed))
            self.discarding = True
            self.discarded_cells += 1
            return finished
        self.discarding = False

        # install at the first cell of the chosen symbol
        if sym_start and cfg_start and self.pending is not None:
            self._install(self.pending)

        self.symbol.append(label & 0xFFF)
        if len(self.symbol) == self.running.n:
            finished.append(self._complete())
        return finished

    def _complete(self):
        merged = self.running
        written = self.symbol
        self.symbol = []
        self.history.append(written)

        # time interleaver with the zero label while q < d
        q = min(self.completed, Q_LIMIT)
        delayed = []
        for n in range(merged.n):
            d = n % merged.depth
            delayed.append(self.history[-1 - d][n] if q >= d else 0)
        self.history = self.history[-merged.depth:]
        self.completed += 1

        # read side takes the configuration of the symbol it starts
        if self.read_install != self.install_count:
            self.read_install = self.install_count
            self.read_count = 0
        else:
            self.read_count += 1
        columns = min(32, merged.n)
        rotation = (self.read_count * rotation_step(merged.n)) % columns

        # permuted read with subcarrier index and markers
        order = permutation(merged.n, rotation)
        output = []
        for k, position in enumerate(order):
            output.append((delayed[position], merged.index(k), k == 0, k == merged.n - 1))
        self.outputs.append(output)
        return output


def parse_number(text):
    return int(text, 0)


def parse_config(words):
    config = Config()
    for word in words:
        key, _, value = word.partition("=")
        if key == "depth":
            config.depth = parse_number(value)
        elif key == "spacing":
            config.spacing = parse_number(value)
        elif key == "active":
            first, last = value.split(":")
            config.active_first = parse_number(first)
            config.active_last = parse_number(last)
        elif key == "plc":
            config.plc_enable = True
            config.plc_start = parse_number(value)
        elif key == "bands":
            for pair in filter(None, value.split(",")):
                first, last = pair.split(":")
                config.bands.append((parse_number(first), parse_number(last)))
        elif key == "pilots":
            config.pilots = [parse_number(pilot) for pilot in filter(None, value.split(","))]
        else:
            raise ValueError(f"unknown configuration field {key}")
    return config


def format_symbol(symbol):
    return " ".join(f"{label:03x}:{index}" for label, index, _, _ in symbol)


def run_case(path, verbose=False):
    """Run a case file and return a list of mismatch messages."""
    model = Interleaver()
    config = Config()
    produced = []
    expected = []
    failures = []

    with open(path) as case:
        lines = case.readlines()
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        command, arguments = words[0], words[1:]
        where = f"{path}:{number}"

        if command == "config":
            config = parse_config(arguments)
        elif command == "apply":
            result = model.apply(config)
            got = "error" if isinstance(result, ConfigError) else f"N={result.n}"
            if verbose:
                print(f"apply: {got} ({result})" if got == "error" else f"apply: {got}")
            if arguments and arguments[0] != got:
                failures.append(f"{where}: apply gave {got}, expected {arguments[0]}")
        elif command == "symbol":
            for position, label in enumerate(arguments):
                produced += model.take(parse_number(label), sym_start=position == 0)
        elif command == "cell":
            flags = set(arguments[1:])
            unknown = flags - {"start", "cfg"}
            if unknown:
                raise ValueError(f"{where}: unknown cell flags {sorted(unknown)}")
            produced += model.take(parse_number(arguments[0]), "start" in flags, "cfg" in flags)
        elif command == "output":
            expected.append((where, arguments))
        elif command == "framing":
            got = len(model.framing_events)
            if got != parse_number(arguments[0]):
                failures.append(f"{where}: {got} framing events, expected {arguments[0]}")
        elif command == "counts":
            if len(arguments) != 2:
                raise ValueError(f"{where}: counts takes SHORT_SYMBOLS and DISCARDED_CELLS")
            got = model.counters()
            want = tuple(parse_number(count) for count in arguments)
            if got != want:
                failures.append(f"{where}: SHORT_SYMBOLS and DISCARDED_CELLS {got[0]} {got[1]},"
                                f" expected {' '.join(arguments)}")
        elif command == "reset":
            model.reset()
        else:
            raise ValueError(f"{where}: unknown command {command}")

    # compare output symbols
    for symbol in produced:
        if verbose:
            print("output", format_symbol(symbol))
        for k, (_, _, start, end) in enumerate(symbol):
            if start != (k == 0) or end != (k == len(symbol) - 1):
                failures.append(f"{path}: markers wrong at position {k}")
    if len(produced) != len(expected):
        failures.append(f"{path}: {len(produced)} output symbols, expected {len(expected)}")
    for symbol, (where, cells) in zip(produced, expected):
        want = [(parse_number("0x" + cell.split(":")[0]), int(cell.split(":")[1])) for cell in cells]
        got = [(label, index) for label, index, _, _ in symbol]
        if got != want:
            failures.append(f"{where}: output symbol differs\n  got    {format_symbol(symbol)}")
    return failures


def generate_case(config_text, symbols, seed):
    """Print a case file of random labels with the model's output symbols."""
    import random

    config = parse_config(config_text.split())
    model = Interleaver()
    result = model.apply(config)
    if isinstance(result, ConfigError):
        print(f"config {config_text}")
        print(f"apply error  # {result}")
        return
    generator = random.Random(seed)
    print(f"# {symbols} symbols of random labels, seed {seed}")
    print(f"config {config_text}")
    print(f"apply N={result.n}")
    produced = []
    for _ in range(symbols):
        labels = [generator.randrange(4096) for _ in range(result.n)]
        print("symbol " + " ".join(f"0x{label:03x}" for label in labels))
        for position, label in enumerate(labels):
            produced += model.take(label, sym_start=position == 0)
    for symbol in produced:
        print("output", format_symbol(symbol))
    print("framing 0")
    print("counts 0 0")


def main():
    parser = argparse.ArgumentParser(description="Expected output of the interleaver")
    parser.add_argument("cases", nargs="*", help="case files to run and compare")
    parser.add_argument("--quiet", action="store_true", help="print only the result")
    parser.add_argument("--config", help="print a random case for this configuration,"
                        " for example 'depth=16 active=100:999'")
    parser.add_argument("--symbols", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if arguments.config is not None:
        generate_case(arguments.config, arguments.symbols, arguments.seed)
        return 0
    if not arguments.cases:
        parser.error("no case files given")

    failed = 0
    for path in arguments.cases:
        failures = run_case(path, verbose=not arguments.quiet)
        for failure in failures:
            print("FAIL", failure)
        print(f"{'PASS' if not failures else 'FAIL'} {path}")
        failed += bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
