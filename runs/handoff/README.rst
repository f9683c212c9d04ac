Hand-off manifests
==================

These manifests were written by ``make handoff`` (scripts/handoff_manifest.py) in run r21,
for the base and the rounding. The views themselves are not kept in the repository, and
``make handoff VARIANT=NAME`` writes them again into build/handoff/NAME.
