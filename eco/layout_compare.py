"""Next-state functions of two lane netlists compared on random register states.

python3 eco/layout_compare.py NETLIST_A NETLIST_B [PATTERNS] [SEED]
"""
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_functions import combinational_cells, propagate, read_netlist  # noqa: E402

first, second = sys.argv[1:3]
PATTERNS = int(sys.argv[3]) if len(sys.argv) > 3 else 65536
random.seed(int(sys.argv[4]) if len(sys.argv) > 4 else 1)
MASK = (1 << PATTERNS) - 1
functions = combinational_cells()

# Every register, memory output and input port is a variable shared by both netlists under its
# name, and functional mode holds scan_en and test_mode at zero. A flop holds its state, so its
# QN reads the complement.
variables = {}


def variable(key):
    if key not in variables:
        variables[key] = random.getrandbits(PATTERNS)
    return variables[key]


def points_of(path):
    cells, ports = read_netlist(path)
    values = {}
    for name in ports["input"]:
        values[name] = 0 if name in ("scan_en", "test_mode") else variable("input " + name)
    registers = {}
    for master, name, pins in cells:
        if re.match(r"(SDF|DFF)", master):
            if name.startswith("spare_") or "QN" not in pins:
                continue
            values[pins["QN"]] = MASK ^ variable("register " + name)
            registers[name] = pins
        elif master.startswith("fakeram"):
            for pin, net in pins.items():
                if pin.startswith("rd_out"):
                    values[net] = variable(f"memory {name} {pin}")
    left = propagate(cells, functions, values, MASK)

    # Compare points: each register's D, the clock gates' enables, the memories' inputs and the
    # outputs but the scan chains'. A register whose SE is not held at zero is a point of its own.
    points = {}
    for master, name, pins in cells:
        if name in registers:
            points["register " + name] = values.get(pins["D"])
            if "SE" in pins and values.get(pins["SE"]) != 0:
                points["scan enable " + name] = values.get(pins["SE"])
        elif master.startswith("ICG"):
            points["gate " + name] = values.get(pins.get("ENA"))
        elif master.startswith("fakeram"):
            for pin, net in pins.items():
                if not pin.startswith(("rd_out", "clk")):
                    points[f"memory {name} {pin}"] = values.get(net)
    for name in ports["output"]:
        if not name.startswith("scan_out"):
            points["output " + name] = values.get(name)
    return points, len(left)


a, left_a = points_of(first)
b, left_b = points_of(second)
shared = [key for key in a if key in b]
different = [key for key in shared if a[key] != b[key] or a[key] is None]
print(f"layout_compare: {PATTERNS} patterns, {left_a} and {left_b} cells outside the logic (clock trees)")
print(f"layout_compare: {len(shared)} points in both, {len(a) - len(shared)} only in {first}, "
      f"{len(b) - len(shared)} only in {second}, {len(different)} different")
for key in sorted(set(a) - set(b)):
    print(f"only in {first}: {key}")
for key in sorted(set(b) - set(a)):
    print(f"only in {second}: {key}")
for key in sorted(different):
    print(f"different: {key}")
