checks-09: the project's own checks on runs slice-18 and top-19
===============================================================

`make own-checks` on the slice after its timing ECO round (`eco/6_final` of
run slice-18) and on the top after its fourth round (`eco4/6_final` of run
top-19), at commit 663839c, on three threads, beside the top's
sign-off run. It ended::

    OWN CHECKS PASS

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - flat-timing
     - pass at both corners in both modes: setup +0.382 ns (func slow, inside a slice), hold +0.014 ns (fast, both modes)
   * - slice-budgets
     - pass in all four placements, worst +0.116 ns (`u_slice0`, `ev_hdr_err` hold, func slow)
   * - clock-report
     - pass
   * - floorplan-slice, floorplan-top
     - pass (top utilization 88.5% of the core with the slices, outline 1.500, the top's chains 3,573, 3,572 and 95 flops)
   * - scan-slice, scan-top
     - pass, every chain flushes (Verilator), four in the slice and seven at the top
   * - xcheck-netlist
     - pass, no control output unknown after reset (Icarus)
   * - reset-cone
     - pass on the routed top: no asynchronous reset reaches the plan SRAMs' inputs or the APB access registers

Flat timing::

    mode   corner  setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
    func   fast    +3.046     0.000      0        +0.014    0.000     0
    func   slow    +0.382     0.000      0        +0.087    0.000     0
    shift  fast    +7.916     0.000      0        +0.014    0.000     0
    shift  slow    +6.574     0.000      0        +0.087    0.000     0

The worst setup path of the whole design lies inside each slice, a bank's
command clock gate (`stamp_slot[1]` to `u_command_gate.u_gate/GATE`). The
slice's own sign-off reads +0.253 ns through its SDC's budgets, where flat
timing reads the real arrivals. Across the slice pins the worst is +1.234 ns
setup (`u_slice0`, `scan_in[2]`) and +0.295 ns hold on a release output
(`u_slice1` `rel_data[5]`).

The same part on the top after its second round (before the slice clock
round) failed slice-budgets on 34 release outputs of `u_slice1` and
`u_slice3`, by up to 0.070 ns, with flat hold at +0.226 ns there (run
record top-19). The clock report shows what the round changed: at the slow
corner the four slices' registers now have mean arrivals of 3.978, 4.089,
4.002 and 4.063 ns (3.978, 3.854, 4.002 and 3.841 before), and the top's
own registers 4.324 ns.
