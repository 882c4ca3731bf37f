slice-01: first slice through global route
==========================================

The first slice RTL in an outline of 1323.36 x 945.00 um, taken from the
plan's estimate and the first synthesis (9,438 logic cells without ABC
buffers, 3,294 flops). The placed timing below is of that RTL, and the run to
global route came a few RTL commits later, at 3,420 flops. Stock clock tree
settings apart from the kit's fanout limit.

Results
-------

Placed timing met with room in the functional mode (+0.71 ns at the slow
corner with ideal clocks) and global route showed no overflow (22.8% of the
resources). The worst register path is RTL, not floorplan::

    Startpoint: rx_carrier_q[0]$_DFF_PN0_
    Endpoint: u_events.g_event[5].backlog[1]$_DFF_PN0_
         8    0.057    0.303    0.529    0.529 v rx_carrier_q[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         ... 44 gates through the parser's header check and the event backlog counter
                                         7.344   data arrival time
                                         0.705   slack (MET)

Three things decided the next run.

- Utilization rose from 54% at placement to 59% after the tree. The tree
  builder took `sg13g2_buf_16` for every buffer: 1,444 clock cells of
  54,800 um2. Fix: `CTS_BUF_LIST` of `sg13g2_buf_2`, `_4` and `_8`.
- The banks were clocked 0.15 ns after their read registers (1.95 against
  1.80 ns), for a read slack of 1.05 ns, and hold repair put 331 buffers on the
  SRAM inputs. Fix: the early SRAM clock of the floorplan notes.
- The stage check failed on the placed database with 4,354 open supply pins::

      supplies: u_parser/place7162/VDD is not on a POWER net
      STAGE CHECK FAIL: 4354 problems in 3_place.odb

  The resizer's and the port buffers get no supply until the stock flow's
  final report. Fix: `global_connect` after detailed placement, after the
  tree and after global route (flow/scripts/connect_supplies.tcl).

An early flow run with the clock gates marked do-not-touch, to keep them from
the resizer, stopped in port buffering (`RSZ-3006 Failed to insert buffer
before loads for net scan_en`, the gate's SCE pin being do-not-touch), and the
mark also made `global_connect` skip their supply pins (ODB-0383). The gates
are in the platform's dont-use list, which keeps the resizer from choosing or
resizing them, so the mark was dropped.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - hold (ns)
     - design area (um2)
     - utilization
   * - placement, 3,294 flops
     - +0.71
     - -0.69 (before the tree)
     - 661,068
     - 53.7%
   * - global route, 3,420 flops
     - +0.72
     - 0.00
     - 731,577
     - 59.4%
