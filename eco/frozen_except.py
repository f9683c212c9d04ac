"""Cells of a revised lane whose type or input drivers differ from its base, as a frozen.except list.

python3 eco/frozen_except.py BASE.v REVISED.v NEW_PREFIX [NEW_PREFIX ...]

Writes the TOML array lines to standard output. Cells whose names start with a NEW_PREFIX are
new by design and go in as one pattern each. Base cells missing from the revised netlist (spare
flops renamed to the registers they now hold) are listed by their base names. Exits 1 when
nothing changed or when a revised cell outside the prefixes has no counterpart in the base.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_functions import combinational_cells, read_netlist  # noqa: E402

base_path, revised_path, *prefixes = sys.argv[1:]
if not prefixes:
    sys.exit("frozen_except: name at least one prefix of the new cells")

# Register, clock gate and memory outputs, beside the combinational ones from the Liberty
SEQUENTIAL_OUTPUTS = re.compile(r"^(Q|QN|GCLK|rd_out(\[\d+\])?)$")
# Fill and decap are given up and placed again around new cells, and carry no logic
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
functions = combinational_cells()


def drivers_of(path):
    cells, ports = read_netlist(path)
    driver = {port: port for port in ports["input"]}
    for master, name, pins in cells:
        outputs = functions.get(master, {})
        for pin, net in pins.items():
            if pin in outputs or SEQUENTIAL_OUTPUTS.match(pin):
                driver[net] = f"{name}.{pin}"
    inputs = {}
    for master, name, pins in cells:
        if PHYSICAL.match(master):
            continue
        outputs = functions.get(master, {})
        seen = {}
        for pin, net in pins.items():
            if pin in ("VDD", "VSS") or pin in outputs or SEQUENTIAL_OUTPUTS.match(pin):
                continue
            seen[pin] = driver.get(net, net)
        inputs[name] = (master, seen)
    return inputs


base = drivers_of(base_path)
revised = drivers_of(revised_path)
if not set(base) & set(revised):
    sys.exit("frozen_except: the two netlists share no cell name")

changed = []
for name, (master, seen) in revised.items():
    if any(name.startswith(prefix) for prefix in prefixes):
        continue
    if name not in base:
        sys.exit(f"frozen_except: {name} is new but carries none of the prefixes {prefixes}")
    if base[name] != (master, seen):
        changed.append(name)
removed = [name for name in base if name not in revised]
if not changed and not removed:
    sys.exit("frozen_except: no cell of the base changed")

for prefix in prefixes:
    print(f'  "{prefix}*",')
for name in sorted(changed + removed, key=lambda text: [int(part) if part.isdigit() else part
                                               for part in re.split(r"(\d+)", text)]):
    print(f'  "{name}",')
print(f"frozen_except: {len(changed)} cells of the base changed, {len(removed)} gone", file=sys.stderr)
