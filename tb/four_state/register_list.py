#!/usr/bin/env python3
"""Registers of chest with a reset value, from the netlist that elaborate.tcl writes with both resets asserted."""
import argparse
import json
import sys


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            known = names.get(bit)
            if known is None or (known[0].startswith("$") and not name.startswith("$")):
                names[bit] = (name, index)
    return names


def ranges(indices):
    indices = sorted(set(indices))
    start = previous = indices[0]
    for index in indices[1:]:
        if index != previous + 1:
            yield start, previous
            start = index
        previous = index
    yield start, previous


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--list", required=True)
    parser.add_argument("--checker", required=True)
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"]["chest"]
    names = bit_names(module)

    reset = {}
    unreset = {}
    for cell in module["cells"].values():
        if cell["type"] != "$dff":
            continue
        for q, d in zip(cell["connections"]["Q"], cell["connections"]["D"]):
            name, index = names[q]
            target = reset if d in ("0", "1") else unreset
            target.setdefault(name, []).append(index)

    # Private names do not survive into the simulation netlist
    hidden = [name for name in reset if name.startswith("$")]
    if hidden:
        sys.exit(f"registers without a public name: {' '.join(sorted(hidden))}")
    if not reset:
        sys.exit("no register with a reset value found")

    entries = []
    for name in sorted(reset):
        width = len(module["netnames"][name]["bits"])
        offset = module["netnames"][name].get("offset", 0)
        if module["netnames"][name].get("upto"):
            sys.exit(f"{name}: ascending ranges are not handled")
        for low, high in ranges(reset[name]):
            entries.append((name, low + offset, high + offset, width, offset))

    with open(args.list, "w") as listing:
        for name, low, high, width, offset in entries:
            listing.write(f"{name} [{high}:{low}]\n")

    # Checker task for the testbench
    with open(args.checker, "w") as checker:
        checker.write("task automatic check_registers(input bit idle, output int unknown);\n")
        checker.write("  unknown = 0;\n")
        for name, low, high, width, offset in entries:
            whole = (low - offset, high - offset) == (0, width - 1)
            select = "" if whole else f" [{high}:{low}]"
            reference = f"dut.\\{name} {select}"
            label = f"{name}[{high}:{low}]"
            checker.write(f"  if (^({reference}) === 1'bx) begin\n")
            checker.write(f"    $display(\"FAIL after %0s: register {label} = %b\", idle ? \"idle\" : \"reset\", {reference});\n")
            checker.write("    unknown++;\n")
            checker.write("  end\n")
        checker.write("endtask\n")
        checker.write(f"localparam int REGISTER_RANGES = {len(entries)};\n")
        checker.write(f"localparam int REGISTER_BITS = {sum(high - low + 1 for _, low, high, _, _ in entries)};\n")

    unreset_bits = sum(len(bits) for bits in unreset.values())
    print(f"{len(entries)} register ranges, {sum(len(b) for b in reset.values())} bits with a reset value, "
          f"{unreset_bits} bits without")


if __name__ == "__main__":
    main()
