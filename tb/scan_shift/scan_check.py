#!/usr/bin/env python3
"""Scan chain checks on a gate-level netlist, before and after the shift simulation."""
import argparse
import json
import re
import sys
from pathlib import Path

PARTITIONS = {"chest": ["lane", "lane", "denoiser", "lane", "lane"]}
SCAN_CELL = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$")
OTHER_SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "logic"}
MARGIN = 256
MIN_OVERLAP = 128


def plain(name):
    return name.strip().replace("\\", "")


def is_synchronizer(name):
    return ("/u_sync/" in name or "_sync/" in name) and ("stage1" in name or "stage2" in name)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"(?m)(^|\s)//.*$", r"\1", text)


PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]']+)\s*$", re.S)


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.instances = {}
        self.assigns = {}


def parse_netlists(paths):
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+([\w$]+)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1), path)
            for statement in match.group(2).split(";"):
                declaration = DECLARATION.match(statement)
                if declaration:
                    width = 1
                    if declaration.group(2):
                        width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
                    for name in declaration.group(5).split(","):
                        if name.strip():
                            module.ports.append((declaration.group(1), plain(name), width))
                    continue
                assign = ASSIGN.match(statement)
                if assign:
                    module.assigns[plain(assign.group(1))] = plain(assign.group(2))
                    continue
                instance = INSTANCE.match(statement)
                if instance and instance.group(1) not in KEYWORDS:
                    pins = {pin: plain(net) for pin, net in PIN.findall(instance.group(3))}
                    module.instances[plain(instance.group(2))] = (instance.group(1), pins)
            modules[module.name] = module
    return modules


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 4:
            current = int(fields[1])
            chains[current] = {"clock": fields[2], "length": int(fields[3]), "cells": []}
        elif current is None:
            raise SystemExit(f"{path}:{number}: register before the first chain line")
        else:
            chains[current]["cells"].append(plain(line))
    return chains


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            names = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2) + match.group(3)))
            outputs[match.group(1)] = names
    return outputs


def trace_clock(module, drivers, net):
    ports = {name for direction, name, width in module.ports if direction == "input"}
    seen = set()
    while net not in ports:
        if net in seen:
            return None
        seen.add(net)
        if net in module.assigns:
            net = module.assigns[net]
            continue
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, pins = module.instances[driver]
        if CLOCK_BUFFER.match(cell):
            net = pins.get("A")
        elif CLOCK_GATE.match(cell):
            net = pins.get("CLK")
        else:
            return None
    return net


def check_module(module, chains, outputs, errors, lines):
    scan = {}
    kept = []
    spares = 0
    for name, (cell, pins) in module.instances.items():
        # Spare flops stay off the chains until a late change uses them
        if SCAN_CELL.match(cell) and name.startswith("spare_"):
            spares += 1
        elif SCAN_CELL.match(cell):
            scan[name] = (cell, pins)
        elif OTHER_SEQUENTIAL.match(cell):
            kept.append((name, cell))

    lines.append(f"{module.name}: {len(scan)} scan flops, {spares} spare flops, {len(kept)} other flops ({module.path})")
    for name, cell in sorted(kept):
        verdict = "synchronizer" if is_synchronizer(name) else "NOT A SYNCHRONIZER STAGE"
        lines.append(f"  {cell:26s} {name}  {verdict}")
        if not is_synchronizer(name):
            errors.append(f"{module.name}: {name} ({cell}) is neither a scan flop nor a synchronizer stage")

    drivers = {}
    for name, (cell, pins) in module.instances.items():
        for pin in ({"GCLK"} if CLOCK_GATE.match(cell) else outputs.get(cell, ())):
            if pin in pins:
                drivers[pins[pin]] = name

    owner = {}
    for index, chain in sorted(chains.items()):
        if len(chain["cells"]) != chain["length"]:
            errors.append(f"{module.name} chain {index}: header says {chain['length']}, {len(chain['cells'])} registers listed")
        wrong_clock = 0
        for name in chain["cells"]:
            if name in owner:
                errors.append(f"{module.name}: {name} is on chain {owner[name]} and chain {index}")
            owner[name] = index
            if name not in scan:
                found = module.instances.get(name)
                errors.append(f"{module.name} chain {index}: {name} is " + (f"a {found[0]}" if found else "not in the netlist"))
                continue
            clock = trace_clock(module, drivers, scan[name][1].get("CLK", ""))
            if clock != chain["clock"]:
                wrong_clock += 1
                if wrong_clock <= 5:
                    errors.append(f"{module.name} chain {index}: {name} is clocked from {clock}, not {chain['clock']}")
        lines.append(f"  chain {index} on {chain['clock']}: {len(chain['cells'])} registers, {wrong_clock} on another clock")
    listed = sum(chain["length"] for chain in chains.values())
    lines.append(f"  {len(scan)} scan flops in the netlist, {listed} on the chains")
    if listed != len(scan):
        errors.append(f"{module.name}: {len(scan)} scan flops but the chain headers add up to {listed}")
    for name in sorted(set(scan) - set(owner)):
        errors.append(f"{module.name}: scan flop {name} is on no chain")


def break_chain(netlist, name, copy):
    text = Path(netlist).read_text()
    found = re.search(re.escape("\\" + name) + r"\s", text) or re.search(r"(?<![\w\\])" + re.escape(name) + r"\s", text)
    if not found:
        raise SystemExit(f"cannot find {name} in {netlist}")
    end = text.index(";", found.end())
    statement = text[found.end():end]
    cut, count = PIN.subn(lambda pin: ".SI(1'b0)" if pin.group(1) == "SI" else pin.group(0), statement)
    if count == 0 or ".SI(1'b0)" not in cut:
        raise SystemExit(f"{name} has no SI pin")
    Path(copy).write_text(text[:found.end()] + cut + text[end:])


def prepare(args):
    netlists = args.netlist
    for path in netlists + args.chains + args.models:
        if not Path(path).is_file():
            raise SystemExit(f"missing input: {path}")
    modules = parse_netlists(netlists)
    outputs = cell_outputs(args.models)
    levels = [args.level] + PARTITIONS.get(args.level, [])
    chain_sets = {Path(path).parent.name: read_chains(path) for path in args.chains}
    errors = []
    lines = []

    for level in dict.fromkeys(levels):
        if level not in modules:
            raise SystemExit(f"module {level} is not in {' '.join(netlists)}")
        check_module(modules[level], chain_sets[level], outputs, errors, lines)

    # Expected lengths at the level, partitions included
    expected = {}
    clocks = {}
    for level in levels:
        for index, chain in chain_sets[level].items():
            expected[index] = expected.get(index, 0) + chain["length"]
            clocks.setdefault(index, chain["clock"])
            if chain["clock"] != clocks[index]:
                errors.append(f"chain {index} is on {chain['clock']} in {level} and on {clocks[index]} elsewhere")

    top = modules[args.level]
    scan_width = {name: width for direction, name, width in top.ports}
    if scan_width.get("scan_in") != len(expected) or scan_width.get("scan_out") != len(expected):
        errors.append(f"{args.level}: scan_in/scan_out are not {len(expected)} bits wide")

    # Copy with one chain connection cut
    if args.break_chain:
        own = chain_sets[args.level][0]["cells"]
        victim = own[len(own) // 2]
        copy = Path(args.out) / Path(netlists[0]).name
        break_chain(netlists[0], victim, copy)
        netlists = [str(copy)] + netlists[1:]
        lines.append(f"bad input: SI of {victim} (chain 0, position {len(own) // 2 + 1} of {len(own)}) tied to 0 in {copy}")

    # Bench wrapper with every other input held
    held = []
    for direction, name, width in top.ports:
        if direction != "input" or name in ("clk", "ring_clk", "scan_in"):
            continue
        value = "1'b1" if name in ("scan_en", "test_mode") or name.endswith("rst_n") else f"{width}'d0"
        held.append(f"    .{name}({value})")
    chain_count = len(expected)
    wrapper = [
        "module scan_wrapper (",
        "  input clk,",
        "  input ring_clk,",
        f"  input [{chain_count - 1}:0] scan_in,",
        f"  output [{chain_count - 1}:0] scan_out",
        ");",
        f"  {args.level} u_dut (",
        "    .clk(clk),",
        "    .ring_clk(ring_clk),",
        "    .scan_in(scan_in),",
        "    .scan_out(scan_out),",
        ",\n".join(held),
        "  );",
        "endmodule",
    ]
    Path(args.out, "scan_wrapper.sv").write_text("\n".join(wrapper) + "\n")

    # Empty models of the physical-only cells
    known = set(outputs)
    empty = set()
    for module in modules.values():
        for cell, pins in module.instances.values():
            if not pins and cell not in known and cell not in modules:
                empty.add(cell)
    Path(args.out, "physical_cells.v").write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(empty)))

    ring_chains = sum(1 << index for index, clock in clocks.items() if clock == "ring_clk")
    setup = {
        "netlists": netlists,
        "expected": expected,
        "clocks": clocks,
        "chains": chain_count,
        "ring_chains": ring_chains,
        "cycles": max(expected.values()) + MARGIN,
    }
    Path(args.out, "setup.json").write_text(json.dumps(setup, indent=1))
    lines.append("expected chain lengths at " + args.level + ": " +
                 ", ".join(f"{index}: {length} ({clocks[index]})" for index, length in sorted(expected.items())))
    for line in lines:
        print(line)
    for error in errors[:40]:
        print("FAIL " + error)
    if len(errors) > 40:
        print(f"FAIL ... and {len(errors) - 40} more netlist errors")
    return 1 if errors else 0


def compare(args):
    setup = json.loads(Path(args.out, "setup.json").read_text())
    streams = {}
    for line in Path(args.trace).read_text().splitlines():
        chain, cycle, bit_in, bit_out = line.split()
        stream = streams.setdefault(int(chain), ([], []))
        stream[0].append(bit_in)
        stream[1].append(bit_out)

    failures = 0
    for index in range(setup["chains"]):
        expected = setup["expected"][str(index)]
        if index not in streams:
            print(f"FAIL chain {index}: no trace")
            failures += 1
            continue
        sent = "".join(streams[index][0])
        received = "".join(streams[index][1])
        inverted = sent.translate(str.maketrans("01", "10"))
        cycles = len(sent)
        matches = []
        for delay in range(1, cycles - MIN_OVERLAP + 1):
            tail = received[delay:]
            if tail == sent[:cycles - delay]:
                matches.append((delay, "true"))
            elif tail == inverted[:cycles - delay]:
                matches.append((delay, "inverted"))
        parity = "inverted" if expected % 2 else "true"
        status = "pass"
        if len(matches) != 1:
            status = "FAIL"
            found = "no delay" if not matches else f"{len(matches)} delays"
            print(f"FAIL chain {index}: {found} reproduces the pattern over {cycles} cycles, {expected} expected")
        elif matches[0] != (expected, parity):
            status = "FAIL"
            print(f"FAIL chain {index}: measured {matches[0][0]} cycles {matches[0][1]}, expected {expected} {parity}")
        print(f"chain {index} ({setup['clocks'][str(index)]}): {cycles} bits shifted, measured length "
              f"{matches[0][0] if len(matches) == 1 else '-'}, expected {expected} {parity}: {status}")
        failures += status != "pass"
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--netlist", action="append", required=True)
    setup.add_argument("--chains", action="append", required=True)
    setup.add_argument("--models", action="append", required=True)
    setup.add_argument("--break-chain", action="store_true")
    result = commands.add_parser("compare")
    result.add_argument("--out", required=True)
    result.add_argument("--trace", required=True)
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
