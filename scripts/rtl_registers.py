#!/usr/bin/env python3
"""Match the top's own RTL register bits with the flops of its netlists."""
import argparse
import json
import re
import sys

TOP = "chest"
REGISTER_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr",
}
FLOP_CELL = re.compile(r"(DFF|SDF|ASYNC|DHL|DLL)\w*_ASAP7_75t_\w+$")
SPARE = re.compile(r"spare_")

# Flop names in the netlist
# Yosys names a mapped flop after the register bit it drives, with the internal cell type
# as suffix (u_node/req$_SDFFE_PP0N_); other tools append _reg. Hierarchy is joined with
# '/', generate scopes with '.', and a single-bit register has no index.
FLOP_NAME = re.compile(r"^(?P<base>.+?)(\$_[A-Z0-9_]+_|_reg)?$")

INSTANCE = re.compile(r"^(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\(")
DECLARATION = re.compile(r"^(input|output|inout|wire|assign|supply0|supply1)\b")
TOKEN = re.compile(r"\\\S+|;|[^\\;]+")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def design(path):
    """Register bits of the top with every public name of each bit."""
    with open(path) as handle:
        module = json.load(handle)["modules"][TOP]
    names = {}
    values = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for position, bit in enumerate(bits):
            index = offset + (len(bits) - 1 - position if net.get("upto") else position)
            bit_name = name if len(bits) == 1 else f"{name}[{index}]"
            values[bit_name] = bit
            if isinstance(bit, int):
                names.setdefault(bit, []).append(bit_name)
    registers = set()
    for cell in module["cells"].values():
        if cell["type"] in REGISTER_TYPES:
            registers.update(cell["connections"]["Q"])
    for bit in registers:
        if bit not in names:
            fail(f"register bit {bit} of {path} has no public name")
        # the register's own scope is the deepest name, the one synthesis keeps
        names[bit].sort(key=lambda name: (-name.count("/"), name))
    return {"registers": registers, "names": names, "values": values}


def removed_by_opt(before, kept, after):
    """Register bits that opt took out, with the reason, and any it could not explain."""
    removed = []
    unexplained = []
    owners = {}
    for bit in sorted(before["registers"], key=lambda bit: before["names"][bit][0]):
        name = before["names"][bit][0]
        value = kept["values"].get(name)
        if isinstance(value, str):
            removed.append(f"{name}: constant {value}")
        elif value not in kept["registers"]:
            unexplained.append(f"{name}: not a register after opt")
        elif value in owners:
            removed.append(f"{name}: merged with {owners[value]}")
        else:
            owners[value] = name
            if after["values"].get(name) not in after["registers"]:
                removed.append(f"{name}: no load")
    return removed, unexplained


def netlist_flops(path):
    """Own flops and spare flops of the top module of a netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements = []
    current = []
    for token in TOKEN.findall(text):
        if token == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(token)
    tail = "".join(current).strip()

    flops = []
    spares = []
    modules = []
    for statement in statements:
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            modules.append(statement.split()[1].split("(")[0])
            continue
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        name = match["name"].lstrip("\\")
        if FLOP_CELL.match(match["cell"]):
            (spares if SPARE.match(name) else flops).append(name)
    if tail != "endmodule":
        fail(f"{path}: unparsed text at the end: {tail[:120]}")
    if modules != [TOP]:
        fail(f"{path}: expected module {TOP} only, found {modules}")
    return flops, spares


def compare(path, after, removed):
    flops, spares = netlist_flops(path)
    bit_of = {name: bit for bit, names in after["names"].items()
              if bit in after["registers"] for name in names}
    matched = {}
    extra = []
    for flop in sorted(flops):
        bit = bit_of.get(FLOP_NAME.match(flop)["base"])
        if bit is None or bit in matched:
            extra.append(flop)
        else:
            matched[bit] = flop
    missing = sorted(after["names"][bit][0] for bit in after["registers"] if bit not in matched)

    print(f"netlist {path}")
    registers = len(after["registers"])
    print(f"  {'RTL register bits':<28} {registers} (and {len(removed)} removed by opt)")
    print(f"  {'netlist flops':<28} {len(flops)} (and {len(spares)} spares left out)")
    print(f"  {'matched':<28} {len(matched)}")
    print(f"  {'RTL bits without flop':<28} {len(missing)}")
    print(f"  {'flops without RTL bit':<28} {len(extra)}")
    for name in missing:
        print(f"    no flop for {name}")
    for name in extra:
        print(f"    no RTL bit for {name}")
    return not missing and not extra


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--proc", required=True, help="design after proc and flatten (JSON)")
    parser.add_argument("--kept", required=True, help="after opt with every named wire kept (JSON)")
    parser.add_argument("--opt", required=True, help="after plain opt (JSON)")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    before = design(arguments.proc)
    kept = design(arguments.kept)
    after = design(arguments.opt)
    removed, unexplained = removed_by_opt(before, kept, after)
    print(f"RTL register bits after proc: {len(before['registers'])}")
    print(f"removed by opt: {len(removed)}")
    for line in removed:
        print(f"  {line}")
    for line in unexplained:
        print(f"  unexplained {line}")

    passed = not unexplained
    for path in arguments.netlists:
        passed &= compare(path, after, removed)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
