"""Logic functions of the ASAP7 cells, evaluated on bit vectors that hold one pattern per bit."""
import glob
import gzip
import os
import re


def compile_function(function):
    # Liberty's !, *, ^ and + in that order of binding, with MASK for all ones
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^]|[01]", function)
    position = 0

    def parse(level):
        nonlocal position
        operators = [("|", "+"), ("^", "^"), ("&", "*")]
        if level == len(operators):
            token = tokens[position]
            position += 1
            if token == "!":
                return f"(MASK ^ {parse(level)})"
            if token == "(":
                inner = parse(0)
                position += 1
                return inner
            if token in ("0", "1"):
                return "0" if token == "0" else "MASK"
            return f"pins['{token}']"
        python, liberty = operators[level]
        left = parse(level + 1)
        while position < len(tokens) and tokens[position] == liberty:
            position += 1
            left = f"({left} {python} {parse(level + 1)})"
        return left

    return compile(parse(0), function, "eval")


def combinational_cells():
    """{master: {output pin: code}} from the typical Liberty of every Vt, flops and memories left out."""
    cells = {}
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    for path in glob.glob(f"{lib_dir}/asap7sc7p5t_*_TT_nldm_*.lib*"):
        if "SEQ" in path or "SRAM" in path or "FAKE" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)', text, re.S):
            outputs = {}
            for pin, function in re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"',
                                            cell.group(2), re.S):
                outputs[pin] = compile_function(function)
            if outputs:
                cells[cell.group(1)] = outputs
    return cells


def read_netlist(path):
    """Cells as (master, name, {pin: net}), with bus pins split into bits, and the port bits."""
    with open(path) as source:
        text = source.read()
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net.lstrip("\\").strip()
        cells.append((master, name.lstrip("\\"), pins))
    ports = {"input": [], "output": []}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports[direction] += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports[direction].append(name)
    return cells, ports


def propagate(cells, functions, values, mask):
    """Values of every net that the known ones determine; returns the cells left unevaluated."""
    pending = [cell for cell in cells if cell[0] in functions]
    changed = True
    while changed:
        changed = False
        rest = []
        for master, name, pins in pending:
            outputs = functions[master]
            inputs = {pin: net for pin, net in pins.items() if pin not in outputs and pin not in ("VDD", "VSS")}
            if all(net in values for net in inputs.values()):
                known = {pin: values[net] for pin, net in inputs.items()}
                for pin, code in outputs.items():
                    if pin in pins:
                        values[pins[pin]] = eval(code, {"MASK": mask}, {"pins": known}) & mask
                changed = True
            else:
                rest.append((master, name, pins))
        pending = rest
    return pending
