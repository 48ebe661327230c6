#!/usr/bin/env python3
# ==============================================================================
# x_probe.py : probe of unknown registers for the four-state check
# ==============================================================================
"""Write a probe module that names every register of a netlist whose output
is still unknown when the four-state bench ends.

    x_probe.py NETLIST.v TOP PROBE.v

The netlist may be hierarchical (the synthesized one) or flat (written from
the database). The probe prints one line per unknown register,
"X_PROBE unknown PATH", and a closing count, "X_PROBE N of M registers
unknown". It stops if it finds no register at all.
"""

import re
import sys

# Sequential cells of the kit and their output pin
OUTPUT_PIN = [
    (re.compile(r"^(DFFHQN|SDFH|SDFL|DFFLQN)"), "QN"),
    (re.compile(r"^(DFFHQ|DFFLQ|DHL|DLL)"), "Q"),
]

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)


def escape(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return name if name.startswith("\\") else "\\" + name


def modules(text):
    bodies = {}
    starts = list(MODULE.finditer(text))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        bodies[match.group(1).lstrip("\\")] = text[match.end():end]
    return bodies


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: x_probe.py NETLIST.v TOP PROBE.v")
    netlist, top, probe = sys.argv[1:]
    bodies = modules(open(netlist).read())
    if top not in bodies:
        sys.exit(f"x_probe: module {top} not found in {netlist}")

    # Walk the instance tree from the top
    registers = []
    stack = [(top, "")]
    while stack:
        module, path = stack.pop()
        for match in INSTANCE.finditer(bodies[module]):
            master = match.group(1).lstrip("\\")
            name = escape(match.group(2))
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            here = f"{path}.{name} " if name.startswith("\\") else f"{path}.{name}"
            if master in bodies:
                stack.append((master, here))
                continue
            for pattern, pin in OUTPUT_PIN:
                if pattern.match(master):
                    registers.append((here, pin))
                    break
    if not registers:
        sys.exit(f"x_probe: no register found under {top}")

    with open(probe, "w") as out:
        out.write("module txnc_x_probe;\n  int unknown = 0;\n  final begin\n")
        for path, pin in registers:
            reference = f"txnc_x_check_tb.dut{path}.{pin}"
            label = path.lstrip(".").replace("\\", "").replace(" ", "").replace('"', "")
            out.write(f'    if ($isunknown({reference})) begin unknown++; $display("X_PROBE unknown {label}"); end\n')
        out.write(f'    $display("X_PROBE %0d of {len(registers)} registers unknown", unknown);\n')
        out.write("  end\nendmodule\n")
    print(f"x_probe: {len(registers)} registers in {probe}")


if __name__ == "__main__":
    main()
