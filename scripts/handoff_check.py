#!/usr/bin/env python3
"""Stage records behind the hand-off files, followed back to synthesis.

usage: scripts/handoff_check.py FILE...
"""

import hashlib
import re
import subprocess
import sys
from pathlib import Path

RECORD = re.compile(r"^([0-9a-f]{64})  (.+)$")
CORNER_VIEW = re.compile(r"^views/.+_(SS|TT|FF)\.lib$")

digests = {}
committed = {}


def digest(path):
    if path not in digests:
        hasher = hashlib.sha256()
        try:
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    hasher.update(block)
            digests[path] = hasher.hexdigest()
        except FileNotFoundError:
            digests[path] = None
    return digests[path]


def committed_digest(path):
    if path not in committed:
        result = subprocess.run(["git", "--no-optional-locks", "cat-file", "blob", f"HEAD:{path}"],
                                capture_output=True)
        committed[path] = hashlib.sha256(result.stdout).hexdigest() if result.returncode == 0 else None
    return committed[path]


# A stage removes its stamp while it runs again, so its log also shows that a folder has it.
def has_stage(folder, stage):
    return (folder / f"{stage}.stamp").is_file() or (folder / f"{stage}.log").is_file()


def stamp_of(path):
    """The stamp of the stage that writes a file in a level's build folder, or None."""
    folder, name = path.parent, path.name
    relative = name
    if folder.name in ("views", "reports"):
        relative = f"{folder.name}/{name}"
        folder = folder.parent
    # Files further down, such as a revision's patched RTL, come from make rules without a
    # stamp, so only their content is checked.
    if folder.parent.name != "build":
        return None
    corner = CORNER_VIEW.match(relative)
    if corner:
        views = f"views_{corner.group(1)}"
        if has_stage(folder, views):
            return folder / f"{views}.stamp"
        return folder / f"timing_func_{corner.group(1)}.stamp"
    # Scan chains come from the place stage, or from the eco stage in a revision, which has none.
    if name == "scan_chains.txt":
        return folder / ("place.stamp" if has_stage(folder, "place") else "eco.stamp")
    if relative.startswith("views/") or name in ("final.v", "final.spef", "final.def", "final.odb"):
        return folder / "final.stamp"
    if name == "final.gds":
        return folder / "gds.stamp"
    if relative.startswith("reports/place_"):
        return folder / "place.stamp"
    return folder / f"{Path(name).stem}.stamp"


# A stage whose stamp is gone has not finished, and an input that has changed since its
# stage ran, or a repository file read in a form not committed at HEAD, makes the files
# behind it stale.
def check(roots):
    problems = []
    seen = set()
    pending = list(roots)
    while pending:
        stamp = pending.pop()
        if stamp in seen:
            continue
        seen.add(stamp)
        if not stamp.is_file():
            problems.append(f"{stamp}: no stamp, so the stage has not finished")
            continue
        for line in stamp.read_text().splitlines():
            record = RECORD.match(line)
            if not record:
                continue
            recorded, name = record.groups()
            current = digest(name)
            if current is None:
                problems.append(f"{stamp}: input {name} is missing")
            elif current != recorded:
                problems.append(f"{stamp}: input {name} has changed since the stage ran")
            if name.startswith("build/"):
                writer = stamp_of(Path(name))
                if writer is not None:
                    pending.append(writer)
            elif committed_digest(name) != recorded:
                problems.append(f"{stamp}: {name} was read as it is not committed at HEAD")
    return problems, len(seen)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: scripts/handoff_check.py FILE...")
    roots = [stamp_of(Path(name)) for name in sys.argv[1:]]
    if None in roots:
        sys.exit("handoff check: every file must lie in a level's build folder (build/LEVEL)")
    problems, stamps = check(roots)
    for problem in problems:
        print(f"handoff check: {problem}")
    if problems:
        failed = len({problem.split(":")[0] for problem in problems})
        print(f"handoff check: FAIL, {failed} of {stamps} stage records do not hold")
        return 1
    print(f"handoff check: {stamps} stage records hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
