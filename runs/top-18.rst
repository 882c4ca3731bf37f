Run top-18: release 1.3's top, detailed route stopped without converging
========================================================================

The top of release 1.3 (RTL of commit 2f1bd28) built by `make top-eco2-gds`
with release 1.0's flow on the views of run slice-15, at eight threads. A
first start at commit c094bd9 was stopped at global route when the
reset-cone check showed `SLOTS_PER_SF` still cleared asynchronously, and the
run began again at 2f1bd28 at 11:24.

Synthesis to the clock tree took 9 minutes, the global route with its repair
18. Global route has no overflow (29.7% of the resources, 5.03 m of wire),
and the functional mode reads (`make top-groute-timing`)::

    global route slow: setup -0.075 ns (TNS -0.075), hold 0.192 ns (TNS 0.000)
    global route fast: setup 3.010 ns (TNS 0.000), hold -0.052 ns (TNS -0.233)

with one slew pin (a scan input of the west receive pipeline behind a slice
edge diode, 3.44 ns of 2.51) and one capacitance pin (0.61 pF of 0.60) over.
The tree step inserted 382 hold buffers and the global route 2. The flow's own
worst slack at global route, -4.75 ns, is the recovery of the core reset
from `test_mode`, which the flow leaves free and sign-off holds at 0.

The detailed route did not converge. Its violation count by iteration:

.. code-block:: text

   40778 18617 17440 3568 2140 1814 1690 1619 1416 980 521 332 273 150 113 92 58 58 58

It stood at 58 from the 17th optimization iteration, and was stopped in the
19th after about three hours (release 1.0's top routed in 79 minutes). Since
the slice has to change for its pin registers (run slice-15), whose views the
top reads, the top is to be built again in any case.

The router's report of its 15th iteration (92 markers: 66 shorts, 26 spacing)
was read afterwards. Every marker is on Metal2, Metal3 or Metal5 in the south
end of the crossbar region, at x = 1440 to 1540 um and y = 760 to 800 um, and
seven at (1520, 920) um. Nearly all are between nets of `g_fifo[1]`, among
them its entry gates' clock leaves. The global route had overflowed in the
same place before its extra iterations cleared it. The region's cell area by
40 um band (standard cells without fill, a cell counted at its centre) shows
why:

.. list-table::
   :header-rows: 1

   * - database
     - region
     - south end (703 to 823 um)
     - middle (983 to 1263 um)
     - north end (1423 to 1503 um)
   * - 3_place
     - 0.64
     - 0.82 to 0.93
     - 0.40 to 0.64
     - 0.78 to 0.95
   * - 5_1_grt
     - 0.77
     - 0.93 to 1.02
     - 0.47 to 0.73
     - 0.93 to 1.01

In the band at 703 to 823 um the placed logic takes 0.79 of the area, the
entry gates' leaf buffers (`sg13g2_buf_8`) 0.08 and the hold buffers 0.06
more by global route. The region was sized for its members at 60%, above the
placement density of 0.45, so the placer could not spread them to its target
there. The next top sizes the region for 50% (flow/rld_top/floorplan.tcl).

Not reached: the route, the ECO rounds, the top's sign-off, the own checks
and the hand-off of release 1.3.
