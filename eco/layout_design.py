"""Design file of a patched lane for the sign-off: the lane's, with the patched RTL and bench.

python3 eco/layout_design.py RTL_DIR BENCH_DIR OUT [--option PLUSARG]... [--test PLUSARGS]...
"""
import argparse
import glob
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("rtl_dir")
parser.add_argument("bench_dir")
parser.add_argument("out")
parser.add_argument("--option", action="append", default=[], help="plusarg added to every test")
parser.add_argument("--test", action="append", default=[], help="plusargs of a test added to the bench")
arguments = parser.parse_args()
rtl_dir, bench_dir, out = arguments.rtl_dir, arguments.bench_dir, arguments.out
with open("designs/lane.json") as source:
    design = json.load(source)

# Lane sources from the patched copy
patched = []
for pattern in design["files"]:
    if not pattern.startswith("rtl/"):
        sys.exit(f"layout_design: unexpected source {pattern}")
    patched.append(f"{rtl_dir}/{pattern[len('rtl/'):]}")
design["files"] = patched

# The testbench opens tests/cases relative to the folder it runs in, and the sign-off runs it
# from the project's root, so the rounded cases are read through the bench copy that
# eco-layout-bench writes. The rest of the top stays on the committed sources.
bench = design["bench"]
if bench["data"] != ["tests/cases"] or "tb/*.sv" not in bench["files"] or glob.glob("tb/*.sv") != ["tb/chest_tb.sv"]:
    sys.exit("layout_design: the lane's bench no longer reads tb/*.sv and tests/cases")
testbench = f"{bench_dir}/chest_tb.sv"
if not os.path.isfile(testbench):
    sys.exit(f"layout_design: {testbench} is missing")
bench["files"] = [testbench if pattern == "tb/*.sv" else pattern for pattern in bench["files"]]
bench["data"] = [f"{bench_dir}/cases"]
bench["plusargs"] = [" ".join([line] + arguments.option) for line in bench["plusargs"] + arguments.test]

with open(out, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
