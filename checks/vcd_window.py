# Time windows of a value change dump

import re
import sys

CHUNK_BYTES = 1 << 26
PENDING_BYTES = 1 << 28
TICK_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
TIME_LINE = re.compile(rb"\n#(\d+)(?=\n)")
VECTOR_LINE = re.compile(rb"^([bBrR]\S+)[ \t]+(\S+)[ \t]*$", re.M)
ODD_LINE = re.compile(rb"\n(?:[^01xzXZ#bBrR$\n]|\$(?!dumpvars|dumpall|dumpon|dumpoff|end\b))")


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


# Last values that one stretch of the dump sets
# Every line is keyed by what follows its first character, which for a scalar line is the signal's code. The time
# line and keyword lines are cut off first. A vector line leaves a key with a space in it, which matches no code, and
# is then keyed again by its own code.
def take_values(piece, values):
    if piece.startswith(b"#"):
        piece = piece[piece.find(b"\n") + 1:]
    lines = piece.split(b"\n")
    if b"$" in piece:
        lines = [line for line in lines if not line.startswith(b"$")]
    values.update(zip([line[1:] for line in lines], lines))
    for value, code in VECTOR_LINE.findall(piece):
        values[code] = value + b" " + code


# One window and its output
class Window:
    def __init__(self, start_ns, end_ns, path, ticks_per_ns, clock_code):
        self.start = round(start_ns * ticks_per_ns)
        self.end = round(end_ns * ticks_per_ns)
        self.ticks_per_ns = ticks_per_ns
        self.rise = b"\n1" + clock_code + b"\n"
        self.rises = 0
        self.path = path
        self.state = "before"
        self.out = None
        self.lines = 0

    def open(self, header, values, codes):
        missing = [code for code in codes if code not in values]
        if missing:
            fail(f"{self.path}: {len(missing)} of {len(codes)} signals have no value before tick {self.start}")
        self.out = open(self.path, "wb")
        self.out.write(header)
        self.out.write(b"#%d\n$dumpvars\n" % self.start)
        self.out.write(b"\n".join(values[code] for code in codes))
        self.out.write(b"\n$end\n")
        self.state = "in"

    # Copy one time step and count the clock's rising edges in it, outside any checkpoint
    def write(self, piece):
        self.out.write(piece)
        self.lines += piece.count(b"\n")
        where = piece.find(b"$dumpall")
        if where >= 0:
            piece = piece[:where] + piece[piece.find(b"$end", where):]
        self.rises += (b"\n" + piece).count(self.rise)

    def period_ns(self):
        return (self.end - self.start) / self.ticks_per_ns / self.rises if self.rises else float("inf")

    def close(self):
        self.out.write(b"#%d\n" % self.end)
        self.out.close()
        self.state = "done"


# Header up to the end of the definitions
def read_header(dump):
    header = []
    for line in dump:
        header.append(line)
        if b"$enddefinitions" in line:
            return b"".join(header)
    fail("the dump has no $enddefinitions")


# Tick length, signal codes and full signal names
def parse_header(header):
    text = header.decode("ascii", "replace")
    scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
    if not scale:
        fail("no timescale in the dump's header")
    tick_ps = int(scale.group(1)) * TICK_PS[scale.group(2)]
    codes = {}
    names = {}
    scopes = []
    for word, body in re.findall(r"\$(scope|upscope|var)\b(.*?)\$end", text, re.S):
        fields = body.split()
        if word == "scope" and len(fields) == 2:
            scopes.append(fields[1])
        elif word == "upscope" and scopes:
            scopes.pop()
        elif word == "var" and len(fields) >= 4:
            codes[fields[2].encode()] = True
            names[".".join(scopes + [fields[3]])] = (fields[2].encode(), fields[1])
        else:
            fail(f"unparsed ${word} in the dump's header")
    if not codes:
        fail("no signal in the dump's header")
    return 1000.0 / tick_ps, list(codes), names


def main():
    if len(sys.argv) < 7 or (len(sys.argv) - 4) % 3 != 0:
        fail("usage: vcd_window.py DUMP CLOCK PERIOD_NS START_NS END_NS OUTPUT [START_NS END_NS OUTPUT ...]")
    source, clock = sys.argv[1], sys.argv[2]
    try:
        dump = open(source, "rb")
    except OSError as error:
        fail(f"cannot read {source}: {error.strerror}")
    header = read_header(dump)
    ticks_per_ns, codes, names = parse_header(header)
    if clock not in names or names[clock][1] != "1":
        fail(f"no one-bit signal {clock} in the dump")
    clock_code = names[clock][0]
    try:
        period_ns = float(sys.argv[3])
        bounds_ns = [float(word) for index, word in enumerate(sys.argv[4:]) if index % 3 != 2]
    except ValueError:
        fail("a period or window bound is not a number")
    windows = []
    for index in range(4, len(sys.argv), 3):
        start_ns, end_ns = bounds_ns[(index - 4) // 3 * 2:(index - 4) // 3 * 2 + 2]
        if not 0 <= start_ns < end_ns:
            fail(f"window {sys.argv[index]} to {sys.argv[index + 1]} ns is empty")
        windows.append(Window(start_ns, end_ns, sys.argv[index + 2], ticks_per_ns, clock_code))
    print(f"vcd window: {source}, {len(codes)} signals, {1000.0 / ticks_per_ns:g} ps a tick", flush=True)

    # Walk the dump one time step at a time
    # Chunks end at a time line, so no time step is split. Values are replayed only from the last checkpoint
    # ($dumpall) before a window, so the start values of a window late in a long dump cost no more than those of an
    # early one.
    checkpoint = {}
    pending = []
    pending_bytes = 0
    time = 0
    rest = b"\n"
    while rest:
        data = dump.read(CHUNK_BYTES)
        if data:
            chunk = rest + data
            cut = chunk.rfind(b"\n#")
            if cut <= 0:
                rest = chunk
                continue
            chunk, rest = chunk[:cut + 1], chunk[cut:]
        else:
            chunk, rest = rest + b"\n", b""
        odd = ODD_LINE.search(chunk)
        if odd:
            line = chunk[odd.start() + 1:chunk.find(b"\n", odd.start() + 1)]
            fail(f"unparsed line in the dump: {line[:60].decode('ascii', 'replace')}")
        marks = [(m.start() + 1, int(m.group(1))) for m in TIME_LINE.finditer(chunk)]
        if len(marks) != chunk.count(b"\n#"):
            fail("unparsed time line in the dump")
        bounds = [1] + [position for position, _ in marks] + [len(chunk)]
        times = [time] + [stamp for _, stamp in marks]
        for index, step in enumerate(times):
            if step < time:
                fail(f"time goes back from tick {time} to {step}")
            time = step
            piece = chunk[bounds[index]:bounds[index + 1]]
            if not piece.strip():
                continue
            for window in windows:
                if window.state == "before" and time >= window.start:
                    values = dict(checkpoint)
                    for earlier in pending:
                        take_values(earlier, values)
                    window.open(header, values, codes)
                    if time <= window.end:
                        if time == window.start:
                            window.write(piece[piece.find(b"\n") + 1:])
                        else:
                            window.write(piece)
                elif window.state == "in":
                    if time <= window.end:
                        window.write(piece)
                    else:
                        window.close()

            # Keep what later windows start from
            if any(window.state == "before" for window in windows):
                where = piece.rfind(b"$dumpall")
                if where >= 0:
                    block_end = piece.find(b"$end", where)
                    if block_end < 0:
                        fail(f"a $dumpall at tick {time} has no $end in its time step")
                    checkpoint = {}
                    take_values(piece[where:block_end], checkpoint)
                    pending = [piece[block_end:]]
                    pending_bytes = 0
                else:
                    pending.append(piece)
                    pending_bytes += len(piece)
                    if pending_bytes > PENDING_BYTES:
                        for earlier in pending:
                            take_values(earlier, checkpoint)
                        pending = []
                        pending_bytes = 0
    dump.close()

    # Close the windows that end at the last time step
    failed = False
    for window in windows:
        if window.state == "in" and time >= window.end:
            window.close()
        if window.state != "done":
            fail(f"the dump ends at tick {time}, before the window {window.start} to {window.end} ends")
        print(f"vcd window: ticks {window.start} to {window.end}, {window.lines} lines, written to {window.path}",
              flush=True)

        # Check the clock's mean period
        period = window.period_ns()
        if abs(period - period_ns) > 0.01 * period_ns:
            print(f"FAIL {clock} runs at {period:.4f} ns in {window.path}, not {period_ns:g} ns", flush=True)
            failed = True
        else:
            print(f"vcd window: {clock} {window.rises} rising edges, {period:.4f} ns apart", flush=True)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
