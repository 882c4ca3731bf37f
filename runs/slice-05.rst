slice-05: SRAM input hold, first full sign-off
==============================================

The back end of run slice-04 with the two fixes that its record names. During
the global-route repair the SRAM clock pins carry a hold uncertainty of
0.15 ns, and slew and capacitance are repaired with margins of 20% and 25%.
The repair buffered 20 nets for capacitance (13 over the margined limit, the
table's read data among them) and held 501 endpoints to the hold margin.

Results
-------

The routed slice met every timing check of the flow's final report, with no
slew, capacitance or fanout violation. Sign-off agreed to the picosecond on
the worst setup and hold paths, and passed every check but one::

    PASS  slack        36 of 36 items passed, 168 s
    PASS  lvs          11 of 11 items passed, 353 s
    PASS  gatesim      22 of 22 items passed, 890 s
    FAIL  drc          3 of 4 items passed, 906 s
            fail rule/NW.b1: 56 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (124.66, 687.96) in rld_slice, ...

All 56 markers lie along the east side of the descriptor table. The table's
NWell reaches 0.225 um past its outline and each cell's NWell 0.24 um past
its own, so a cell in the first free site beside the floorplan's keep-out of
four sites (1.92 um) leaves 1.715 um of PWell. Those cells were 50 fill cells,
five antenna diodes from the repair and one early SRAM clock buffer:

.. code-block:: text

    polygon: (123.805,685.383;123.805,690.537;125.52,689.99;125.52,685.93)

The global-route hook now blocks five sites (2.40 um) beside the east and
west sides of every SRAM before it legalizes any cell, and fill placement
keeps out of that blockage too.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-04
     - slice-05
   * - setup, slow (ns)
     - +0.39
     - +0.31
   * - hold, slow and fast (ns)
     - +0.01, -0.011
     - +0.21, +0.065
   * - capacitance violations
     - 3
     - 0
   * - DRC markers (sign-off)
     - not run
     - 56 (NW.b1)
   * - design area (um2)
     - 706,413
     - 707,602

The other sign-off figures of this run: power 15.05 mW on the workload at the
typical corner, static drop 0.07% on `VDD` and 0.05% on `VSS`, clock slew
120 ps, skew at the port registers 0.17 ns at the slow corner, wire length
1.08 m on Metal2 to Metal5, no antenna, no router marker, LVS clean.
