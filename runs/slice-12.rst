slice-12: the slice from a clean build in the release run, sign-off passes
=========================================================================

The slice part of release run top-12: `make -j2 signoff SIGNOFF_FLAGS=--record`
from a clean clone of commit 59eb075 with an empty build folder built the
slice from its RTL (synthesis to the clock tree on eight threads, the back end
on four) in 31 minutes, from 11:30 to 12:01. The slice's RTL and flow are
those of run slice-11. The final report repeats it::

    final slow: setup 0.140 ns (TNS 0.000), hold 0.288 ns (TNS 0.000)
    final fast: setup 1.613 ns (TNS 0.000), hold 0.020 ns (TNS 0.000)
    final router markers: 0

The LEF and the three Liberty views came out byte for byte equal to run
slice-11's (compared with cmp), so the top of the same run reads the views
that run top-11 read.

Its full sign-off ran beside the top's back end, with `--record`, and
passed; runs/signoff.csv did not change, since every figure equals the
recorded one::

    SIGNOFF PASS rld_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.1396 ns (slow), hold +0.0252 ns (fast), 15.456 mW on the workload,
11,899 cells after synthesis, 52.7% utilization, IR drop 0.0615%, outline
1,376,204 um2 of the 1,376,300 um2 goal.
