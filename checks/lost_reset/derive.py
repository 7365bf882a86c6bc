#!/usr/bin/env python3
# Mutated copies for the lost-reset proofs

import re
import sys


def block_with(text, name):
    """Return the span of the always_ff block whose reset branch clears name."""
    for match in re.finditer(r"^    always_ff @\(posedge (\w+) or negedge (\w+)\) begin\n(.*?)^    end\n", text,
                             re.M | re.S):
        if re.search(r"if \(!%s\)(.*?)%s <= " % (match.group(2), name), match.group(3), re.S):
            return match
    sys.exit(f"derive: no always_ff block resets {name}")


def next_value(body, name):
    """Return the value that the block loads into name outside reset."""
    values = [value for value in re.findall(r"\b%s <= ([^;]+);" % name, body) if not re.fullmatch(r"[0-9']+\w*", value)]
    if len(values) != 1:
        sys.exit(f"derive: {name} loads {len(values)} values outside reset")
    return values[0]


def rename_module(text, old, new):
    text, count = re.subn(r"^module %s \(" % old, f"module {new} (", text, flags=re.M)
    if count != 1:
        sys.exit(f"derive: module {old} not found")
    return text


def shadow(text, module, name, busy):
    """Keep the unit as it is and add the register without its reset beside the real one."""
    block = block_with(text, name)
    value = next_value(block.group(3), name)
    text = rename_module(text, module, f"{module}_shadow")
    ports = r"\1,\n    output logic        %s_mutant,\n    output logic        %s_mutant\n);" % (name, busy)
    text, count = re.subn(r"(\n    output logic\s+%s)\n\);" % busy, ports, text, count=1)
    if count != 1:
        sys.exit(f"derive: output {busy} is not the last port")
    assign = re.search(r"^    assign %s = ([^;]+);\n" % busy, text, re.M)
    if not assign:
        sys.exit(f"derive: no assign of {busy}")
    mutant_busy = re.sub(r"\b%s\b" % name, f"{name}_mutant", assign.group(1))
    added = (f"\n    // Mutant: {name} without its reset\n"
             f"    always_ff @(posedge {block.group(1)}) begin\n"
             f"        {name}_mutant <= {value};\n"
             f"    end\n\n"
             f"    assign {busy}_mutant = {mutant_busy};\n")
    block = block_with(text, name)
    return text[:block.end()] + added + text[block.end():]


def mutant(text, module, name):
    """Rename the unit and take the reset off one register, whose block must load nothing else."""
    block = block_with(text, name)
    assigned = set(re.findall(r"\b(\w+) <= ", block.group(3)))
    if assigned != {name}:
        sys.exit(f"derive: the block of {name} also loads {sorted(assigned - {name})}")
    value = next_value(block.group(3), name)
    replaced = (f"    always_ff @(posedge {block.group(1)}) begin\n"
                f"        {name} <= {value};\n"
                f"    end\n")
    text = text[:block.start()] + replaced + text[block.end():]
    return rename_module(text, module, f"{module}_mutant")


def main():
    if len(sys.argv) < 6 or sys.argv[1] not in ("shadow", "mutant"):
        sys.exit("usage: derive.py shadow SOURCE OUTPUT MODULE REGISTER BUSY | mutant SOURCE OUTPUT MODULE REGISTER")
    kind, source, output, module, name = sys.argv[1:6]
    text = open(source).read()
    if kind == "shadow":
        text = shadow(text, module, name, sys.argv[6])
    else:
        text = mutant(text, module, name)
    with open(output, "w") as handle:
        handle.write(text)
    print(f"derive: {output}, {module} with {name} without its reset ({kind})")


if __name__ == "__main__":
    main()
