slice-11: slice rebuilt on the changed hooks, sign-off passes
=============================================================

The shared global-route hooks changed for the top at commit 50f4856 (the
legalization search read from `BACKEND_LEGALIZE_ARGS`, diodes on long nets
under `LONG_NET_DIODE_SPAN`) and the tree repair at the same commit (setup
from the test pins left out under `REPAIR_SKIP_TEST_SETUP`). The slice sets
none of these, so its result should not move. Its stamps changed with the
files' content, and `make slice-gds slice-views` rebuilt it from the clock
tree on four threads in 23 minutes. The repair and the final report repeat
run slice-10 (one resize, 405 hold buffers)::

    final slow: setup 0.140 ns (TNS 0.000), hold 0.288 ns (TNS 0.000)
    final fast: setup 1.613 ns (TNS 0.000), hold 0.020 ns (TNS 0.000)
    final router markers: 0

The four views that the top reads (LEF and Liberty at three corners) came out
byte for byte equal to run slice-10's (md5 of each file compared).

The full `signoff run signoff/rld_slice.toml` at commit 69b037d first failed
only its record check, since runs/signoff.csv still held the top bench's
latency of 6 cycles, which is 7 since commit 48f864a. A second full run on
four jobs with `--record` wrote the figures and passed (20 minutes)::

    fail bench_release_latency_cycles: 7, recorded as 6 (within 0.12)
    SIGNOFF PASS rld_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other figure equals run slice-10's: setup +0.1396 ns, hold
+0.0252 ns, 15.456 mW, 11,899 cells, and the outline goal (1,376,214 um2 of
1,376,300) now applies and passes.
