#!/usr/bin/env python3
"""Constraint files of one mode, in the order that a sign-off configuration reads them.

usage: scripts/handoff_sdc.py signoff/NAME.toml MODE
"""

import glob
import os
import re
import sys
import tomllib
from pathlib import Path

VARIABLE = re.compile(r"\$(\w+)")


def load(path, seen):
    if path in seen:
        sys.exit(f"handoff sdc: {path} is included twice")
    seen.add(path)
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"handoff sdc: cannot read {path}: {error}")
    included = config.get("include", [])
    modes = list(config.get("mode", []))
    variables = dict(config.get("vars", {}))
    for name in [included] if isinstance(included, str) else included:
        more_modes, more_variables = load(name, seen)
        modes += more_modes
        variables.update(more_variables)
    return modes, variables


# Paths follow the sign-off's rules: relative to the project's root, with $FLOW_HOME,
# $PDK_ROOT and the entries of [vars] replaced, and * expanded.
def expand(pattern, variables):
    def value(match):
        name = match.group(1)
        if name in variables:
            return str(variables[name])
        if name in ("FLOW_HOME", "PDK_ROOT") and name in os.environ:
            return os.environ[name]
        sys.exit(f"handoff sdc: {pattern} names ${name}, which is not set")

    path = VARIABLE.sub(value, pattern)
    found = sorted(glob.glob(path)) if "*" in path else [path]
    if not found or not all(Path(name).is_file() for name in found):
        sys.exit(f"handoff sdc: {pattern} names no file")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scripts/handoff_sdc.py signoff/NAME.toml MODE")
    config, mode_name = sys.argv[1], sys.argv[2]
    modes, variables = load(config, set())
    matches = [mode for mode in modes if mode.get("name") == mode_name]
    if len(matches) != 1:
        sys.exit(f"handoff sdc: {config} has {len(matches)} modes named {mode_name}, so its constraints are unknown")
    mode = matches[0]
    # A mode's own variables are set by the sign-off before it reads the files, which the
    # hand-off does not repeat.
    if mode.get("vars"):
        sys.exit(f"handoff sdc: mode {mode_name} of {config} sets variables, which the hand-off cannot pass on")
    files = [name for pattern in mode.get("sdc", []) for name in expand(pattern, variables)]
    if not files:
        sys.exit(f"handoff sdc: mode {mode_name} of {config} lists no SDC")
    print("\n".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
