"""Design file of the rounded lane for the sign-off: the lane's, with the patched RTL.

python3 eco/layout_design.py RTL_DIR OUT
"""
import json
import sys

rtl_dir, out = sys.argv[1:3]
with open("designs/lane.json") as source:
    design = json.load(source)

# Only the lane's own sources move to the patched copy; the bench keeps the committed ones.
patched = []
for pattern in design["files"]:
    if not pattern.startswith("rtl/"):
        sys.exit(f"layout_design: unexpected source {pattern}")
    patched.append(f"{rtl_dir}/{pattern[len('rtl/'):]}")
design["files"] = patched

with open(out, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
