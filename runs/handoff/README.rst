Hand-off manifests
==================

These manifests were written by ``make handoff`` (scripts/handoff_manifest.py) in run r23,
for the base, the rounding and the convergence flag, from the clean clone at 5678079. The
one file that differed from that commit, runs/signoff.csv, held the record runs' rows that
were committed after it. The views themselves are not kept in the repository, and
``make handoff VARIANT=NAME`` writes them again into build/handoff/NAME.

The flagged lane's SDC of each mode holds the bounds of the flag's four crossings from
eco/flag_crossings.sdc (10 ``set_max_delay`` lines against the base lane's 6), since each
variant's SDC comes from the SDC list of its sign-off configuration. The tops of all three
variants miss the die-area goal (137,200.9 against at most 137,000 um2), so these views are
those of a top that is not signed off.
