"""Nets of the base lane that carry the CORDIC correction, found by exhaustive simulation.

python3 eco/layout_flag_nets.py NETLIST OUT
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_functions import combinational_cells, propagate, read_netlist  # noqa: E402

netlist_path, out_path = sys.argv[1:3]
WIDTH = 16
INPUTS = WIDTH + 2
PATTERNS = 1 << INPUTS
MASK = (1 << PATTERNS) - 1

functions = combinational_cells()
cells, ports = read_netlist(netlist_path)


def output_net(pattern):
    found = [pins["QN"] for master, name, pins in cells if re.match(pattern, name)]
    if len(found) != 1:
        sys.exit(f"layout_flag_nets: {len(found)} registers match {pattern}")
    return found[0]


# Sources: the angle, zero and sign registers of the CORDIC output, each by its QN
angle_n = [output_net(rf"u_datapath/cordic_angle\[{bit}\]\$") for bit in range(WIDTH)]
zero_n = output_net(r"u_datapath/cordic_zero\$")
upper = output_net(r"u_datapath/u_cordic/y\[13\]\[23\]\$")


def variable(index):
    period = 1 << (index + 1)
    block = ((1 << (1 << index)) - 1) << (1 << index)
    return block * (MASK // ((1 << period) - 1))


values = {}
for index, net in enumerate(angle_n + [zero_n, upper]):
    values[net] = variable(index)
sources = len(values)

# correction = cordic_zero ? 0 : cordic_angle + {{15{~cordic_upper}}, 1'b1}
angle = [MASK ^ values[net] for net in angle_n]
zero = MASK ^ values[zero_n]
down = MASK ^ values[upper]
carry = 0
correction = []
for bit in range(WIDTH):
    addend = MASK if bit == 0 else down
    correction.append((angle[bit] ^ addend ^ carry) & (MASK ^ zero))
    carry = (angle[bit] & addend) | (angle[bit] & carry) | (addend & carry)

# Forward cone of the sources, and every net of each bit in either polarity, earliest first
propagate(cells, functions, values, MASK)
drivers = {}
for master, name, pins in cells:
    for pin in functions.get(master, {}):
        if pin in pins:
            drivers[pins[pin]] = name
# A bit that no net carries (ABC may fold it into a wider gate) leaves the correction to be
# built from its source registers, so their nets are written too.
order = {net: index for index, net in enumerate(values)}
missing = []
with open(out_path, "w") as out:
    for bit in range(WIDTH):
        matches = []
        for net, value in values.items():
            if value == correction[bit]:
                matches.append((net, "true"))
            elif value == MASK ^ correction[bit]:
                matches.append((net, "inverted"))
        if not matches:
            missing.append(bit)
        matches.sort(key=lambda match: order[match[0]])
        for net, polarity in matches:
            out.write(f"correction {bit} {net} {polarity} {drivers.get(net, '')}\n")
    for bit, net in enumerate(angle_n):
        out.write(f"source angle_n {bit} {net}\n")
    out.write(f"source zero_n 0 {zero_n}\n")
    out.write(f"source upper 0 {upper}\n")
if missing:
    print(f"layout_flag_nets: {len(values) - sources} nets evaluated, no net carries bits {missing} of the correction")
else:
    print(f"layout_flag_nets: {len(values) - sources} nets evaluated, every bit of the correction found")
