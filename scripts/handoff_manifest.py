#!/usr/bin/env python3
"""Manifest of a hand-off folder: notes, then every file with its size and SHA-256.

usage: scripts/handoff_manifest.py FOLDER VARIANT LEVEL=BUILD_DIR... [LEVEL.MODE="SDC..."]...
"""

import hashlib
import subprocess
import sys
from pathlib import Path

NOTES = """\
Each level's folder holds its GDS, abstract LEF, Liberty at SS, TT and FF, netlist,
SPEF and the SDC of the func and shift modes.

The SPEF is the only one of its level. The ASAP7 platform has one set of extraction
rules (rcx_patterns.rules), so the flow extracts once and every corner reads the same
parasitics. There are no corner-specific SPEF files.

The memories (fakeram_256x128, fakeram7_256x32) have a typical view only, which every
corner's Liberty reads, so the memory timing in the SS and FF views is typical and each
slack taken from these views is an estimate. In the GDS the memories are empty cells,
since the platform gives only their abstracts.

The partitions' Liberty and LEF are the flow's own views. The top's are written by
scripts/handoff_views.tcl in the same way, in the func mode at one corner a session with
no driving cell on the inputs. Every SDC is written by OpenSTA from the constraint files
that the level's sign-off configuration reads in that mode (listed above), on the final
database with its SPEF, at SS, TT and FF together. The port delays refer to the clock pin
of the register nearest the mean clock arrival at every corner (-reference_pin). Times are
in ps and capacitances in fF, the units of the ASAP7 libraries.

scripts/handoff_check.py found every stage record behind these files holding, back to
synthesis, with every repository file read as committed at the commit named above.
"""


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", "--no-optional-locks", *arguments], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else "unknown"


def main():
    if len(sys.argv) < 4:
        sys.exit('usage: scripts/handoff_manifest.py FOLDER VARIANT LEVEL=BUILD_DIR... [LEVEL.MODE="SDC..."]...')
    folder = Path(sys.argv[1])
    variant = sys.argv[2]
    sources = [argument.split("=", 1) for argument in sys.argv[3:]]

    lines = [f"# dufourspitze-chest hand-off, variant {variant}", ""]
    lines.append(f"commit {git('rev-parse', 'HEAD')}")
    changed = git("diff", "--name-only", "HEAD", "--")
    lines.append("files changed against the commit: " + (", ".join(changed.split()) or "none"))
    untracked = git("ls-files", "--others", "--exclude-standard", "--", "flow", "constraints", "scripts", "Makefile")
    lines.append("files not committed: " + (", ".join(untracked.split()) or "none"))
    for level, build in sources:
        if "." in level:
            lines.append(f"{level.replace('.', ' ')} constraints: {build}")
        else:
            lines.append(f"{level} from {build}")
    lines += ["", "## Notes", "", NOTES.rstrip(), "", "## Files", ""]

    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "manifest.txt")
    rows = [(str(path.relative_to(folder)), str(path.stat().st_size), sha256(path)) for path in files]
    width = max([len("file")] + [len(row[0]) for row in rows])
    size_width = max([len("bytes")] + [len(row[1]) for row in rows])
    lines.append(f"{'file':<{width}}  {'bytes':>{size_width}}  sha256")
    for name, size, digest in rows:
        lines.append(f"{name:<{width}}  {size:>{size_width}}  {digest}")

    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff manifest: {len(rows)} files in {folder}/manifest.txt")


if __name__ == "__main__":
    sys.exit(main())
