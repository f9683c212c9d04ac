Hand-off manifests
==================

These manifests were written by ``make handoff`` (scripts/handoff_manifest.py) for the
base, the rounding and the convergence flag, from the clean clone at d167b24 with no file
changed against it: the partitions and lane revisions of run r23 and the tops of run r24.
The views themselves are not kept in the repository, and ``make handoff VARIANT=NAME``
writes them again into build/handoff/NAME.

The flagged lane's SDC of each mode holds the bounds of the flag's four crossings from
eco/flag_crossings.sdc (10 ``set_max_delay`` lines against the base lane's 6), since each
variant's SDC comes from the SDC list of its sign-off configuration. The tops of all three
variants are 905.796 x 150.390 um (136,222.7 um2), and each passes sign-off with the release
bars in run r24.
