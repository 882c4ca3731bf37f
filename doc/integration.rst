Kyushu-RLD integration notes
============================

Kyushu-RLD is handed to chip integration as two hardened levels. The port
slice `rld_slice` is routed once and placed four times in `rld_top`, which
holds the hopping plans, the slot timer, the crossbar, the framers and the
register block, and routes to the die edge.

The slice is signed off (run slice-10). The top is routed to GDS on the
routed slice but is not signed off: run top-10 misses setup by 0.430 ns at
the slow corner and hold by 0.004 ns at the fast corner, and slew,
capacitance, clock-pin slew and one antenna net are open. The views below are
of runs slice-10 and top-10. The top of run top-10 predates the transit
register after the crossbar and the seventh scan chain of Kyushu-RLD design
plan (Release latency, Clocks and modes), so its views are replaced when the
top is built again.

Figures that rest on an abstract are marked as estimates.

Views
-----

`make handoff` writes every view into build/handoff from the final
databases that `make signoff` leaves. It builds no database, and it fails on
a missing input, on one older than its database, and on a constraint that
finds nothing in the database, because the constraints then belong to
another build. The top's constraints already name `scan_in[6]` of the
seven-chain top, so the top of run top-10 fails that step, and its other
views are still written. The top's input is named
by `HANDOFF_TOP_FINAL`, which defaults to the ECO'd top. Until the ECO stage
is part of `make signoff` we pass the back end's top::

    make handoff HANDOFF_TOP_FINAL=build/flow/rld_top/results/ihp-sg13g2/rld_top/backend/6_final

The three parts (`handoff-slice`, `handoff-top`, `handoff-flat`) can also run
alone. Each level's folder holds a sources.txt with the commit and the input
files it was written from.

.. list-table::
   :header-rows: 1

   * - level
     - view
     - file in build/handoff
     - written by
     - database
   * - rld_slice
     - LEF abstract
     - rld_slice/rld_slice.lef
     - `make slice-views`
     - slice-10
   * - rld_slice
     - Liberty, slow, typical and fast
     - rld_slice/rld_slice_slow.lib, _typ.lib, _fast.lib
     - `make slice-views`
     - slice-10
   * - rld_slice
     - GDS
     - rld_slice/rld_slice.gds
     - `make slice-gds`
     - slice-10
   * - rld_slice
     - netlist
     - rld_slice/rld_slice.v
     - `make handoff`
     - slice-10
   * - rld_slice
     - SPEF, slow, typical and fast
     - rld_slice/rld_slice_slow.spef, _typ.spef, _fast.spef
     - `make slice-final`
     - slice-10
   * - rld_slice
     - SDC, functional and shift
     - rld_slice/rld_slice_func.sdc, _shift.sdc
     - `make handoff`
     - slice-10
   * - rld_top
     - GDS with the four slices merged
     - rld_top/rld_top.gds
     - `make top-gds`
     - top-10 on slice-10
   * - rld_top
     - LEF abstract of the die
     - rld_top/rld_top.lef
     - `make handoff`
     - top-10
   * - rld_top
     - Liberty timing model, slow, typical and fast
     - rld_top/rld_top_slow.lib, _typ.lib, _fast.lib
     - `make handoff`
     - top-10 on slice-10's Liberty (estimate)
   * - rld_top
     - netlist
     - rld_top/rld_top.v
     - `make handoff`
     - top-10
   * - rld_top
     - SPEF, slow, typical and fast
     - rld_top/rld_top_slow.spef, _typ.spef, _fast.spef
     - `make top-final`
     - top-10
   * - rld_top
     - SDC, functional and shift
     - rld_top/rld_top_func.sdc, _shift.sdc
     - `make handoff`
     - top-10
   * - flat
     - timing of both levels together, each mode at each corner, with the
       five worst paths of every path group and the worst 30 endpoints
     - flat/timing/MODE-CORNER.rpt, flat/timing/summary.txt
     - `make handoff`
     - slice-10 and top-10
   * - flat
     - slice port budgets in the four placements
     - flat/budgets/summary.txt
     - `make handoff`
     - slice-10 and top-10

Notes on the views:

- Each Liberty file is written in a session of its own, one corner at a
  time, because with several corners loaded every view would get the slow
  clock-to-output. The clock ports are undriven when the models are written.
  The top's SDC drives every input, its clocks too, with `sg13g2_buf_4`, and
  that driver would add 0.08 ns to every arc of the top's fast model.
- The netlists are written from the final databases. They hold every cell of
  the layout: the antenna diodes (125 in the slice, 3,139 in the top), which
  some nets of the SPEF files run through, fill and tie cells. The flow's own
  6_final.v leaves the diodes out. Neither netlist has supply pins.
- Each SDC is the sign-off constraints of its mode, read on the final
  database with its parasitics at the three corners and written back as
  plain SDC. A port budget then counts from the clock pin of the register
  nearest the mean clock arrival, which the file names, so each SDC belongs
  with the netlist of its own level. Read back with that netlist and the
  slow SPEF, each functional SDC gives the slow-corner slack of its level's
  sign-off run.
- The SPEF names of both levels are flat names that hold slashes, and the
  files use the slash as their divider. Read under an instance path (the
  slice's file once for each of the four slices), every slash in a name must
  be escaped first, as the flat timing scripts do for their own copies.
- The flat reports begin with the timer's annotation report. Only drivers
  without a net or without a load are unannotated (clock-tree dummy loads,
  unused SRAM outputs, `paddr[1:0]`), and the session stops on any loaded net
  without parasitics.

Slice pins
----------

All 193 signal pins of the slice are on its east edge in R0. Each pin is a
rectangle 0.2 um wide and 1.0 um deep at the edge, at 1.26 um pitch. The
layers alternate, Metal3 and Metal5, and every group starts on Metal3. Groups
are 7.56 um apart, centre to centre. The offset is that of the pin centre from
the slice's south edge in R0.

.. list-table:: Slice pins from the south end (R0)
   :header-rows: 1

   * - group
     - pins, in order
     - count
     - offset (um)
   * - release
     - `rel_ready`, `rel_valid`, `rel_tag[0]` to `[7]`, `rel_data[0]` to
       `[63]`
     - 74
     - 361.62 to 453.60
   * - events and scan outputs
     - `ev_crc_err`, `ev_hdr_err`, `ev_inactive`, `ev_late_drop`,
       `ev_len_err`, `ev_overrun`, `scan_out[0]` to `[3]`
     - 10
     - 461.16 to 472.50
   * - clock, reset and test inputs
     - `scan_in[0]` to `[3]`, `scan_en`, `test_mode`, `clk_core`, `rst_n`
     - 8
     - 480.06 to 488.88
   * - slot and dwell
     - `slot_start`, `slot_index[0]` to `[8]`, `slot_seq[0]` to `[7]`,
       `sf_number[0]` to `[31]`, `dwell_active`, `dwell_beam[0]`,
       `dwell_port[0]`, `dwell_rank[0]`, `dwell_share[0]`, `dwell_beam[1]`,
       `dwell_port[1]`, `dwell_rank[1]`, `dwell_share[1]`, `dwell_beam[2]`
       to `[4]`
     - 62
     - 496.44 to 573.30
   * - receive
     - `rx_valid`, `rx_start`, `rx_end`, `rx_carrier[0]` to `[3]`,
       `rx_data[0]` to `[31]`
     - 39
     - 580.86 to 628.74

The four instances stand in the corners of the die with their pin edges
toward the centre strip (Kyushu-RLD floorplan, Slices, SRAMs and pins). The
south slices are mirrored, so in all four the release group is the end of the
pin group nearest the band, 361.62 um from it.

.. list-table:: Placed slices (die 3339.84 x 2226.42 um)
   :header-rows: 1

   * - instance
     - corner
     - orientation
     - origin (um)
     - pin edge, x (um)
     - release group, y (um)
     - receive group, y (um)
   * - `u_slice0`
     - north-west
     - R0
     - 10.08, 1224.72
     - east, 1399.68
     - 1586.34 to 1678.32
     - 1805.58 to 1853.46
   * - `u_slice1`
     - south-west
     - MX
     - 10.08, 11.34
     - east, 1399.68
     - 640.08 to 548.10
     - 420.84 to 372.96
   * - `u_slice2`
     - north-east
     - MY
     - 1940.16, 1224.72
     - west, 1940.16
     - 1586.34 to 1678.32
     - 1805.58 to 1853.46
   * - `u_slice3`
     - south-east
     - R180
     - 1940.16, 11.34
     - west, 1940.16
     - 640.08 to 548.10
     - 420.84 to 372.96

The top's own pins, from its abstract:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers, pitch
     - span (um)
   * - west
     - `rx1_`, `rx3_`, `rx2_`, `rx0_` from the south, 156
     - Metal3 and Metal5, 0.42 um
     - y 1080.66 to 1145.76
   * - east
     - `tx1_`, `tx3_`, `tx2_`, `tx0_` from the south, each with its credit,
       296
     - Metal3 and Metal5, 0.42 um
     - y 1051.26 to 1175.16
   * - north
     - `sf_strobe`, `sf_number`, 33
     - Metal2 and Metal4, 0.96 um
     - x 1654.08 to 1684.80
   * - south
     - APB, `pclk`, `presetn`, `clk_core`, `core_rst_n`, `irq`, scan, 100
     - Metal2 and Metal4, 0.96 um
     - x 1622.40 to 1717.44

Slice port budgets
------------------

The budgets come from Kyushu-RLD floorplan (Slice port budgets). They count
from the mean clock arrival M of the slice's own registers, and one set
serves all four placements because every pin group stands at the same
distance from the centre. An input must arrive between M + min and M + max.
The top must require an output no earlier than M + 8.68 - 0.26 - max for
setup, and no later than M - min + 0.05 for hold.

.. list-table::
   :header-rows: 1

   * - ports
     - max (ns)
     - min (ns)
   * - receive, slot and dwell, `rel_ready`, `rst_n` inputs
     - 4.6
     - -0.2
   * - release and event outputs
     - 5.6
     - -0.4
   * - test inputs (`scan_in`, `scan_en`, `test_mode`)
     - 6.0
     - -0.2
   * - test outputs (`scan_out`)
     - 6.0
     - -0.4

`scan_en` and `test_mode` are constant in both modes, so their budgets
are never timed. In the shift mode the period is 40 ns and every budget holds
by far.

We measured the margin against these budgets in each placement on both
routed levels with their extracted parasitics, in both modes at the slow and
fast corners (run checks-03, on runs slice-10 and top-10). Every pin holds its
budget.

.. list-table:: Worst margin in each placement (ns), run checks-03
   :header-rows: 1

   * - instance
     - data setup
     - data hold
     - test setup
     - test hold
   * - `u_slice0`
     - +2.918 (`rel_valid`)
     - +0.251 (`slot_index[3]`)
     - +0.948 (`scan_in[0]`)
     - +0.353 (`scan_in[3]`)
   * - `u_slice1`
     - +2.280 (`rel_valid`)
     - +0.255 (`slot_index[6]`)
     - +2.948 (`scan_in[0]`)
     - +0.862 (`scan_in[2]`)
   * - `u_slice2`
     - +0.534 (`rel_valid`)
     - +0.283 (`ev_inactive`)
     - +2.423 (`scan_in[1]`)
     - +0.936 (`scan_in[3]`)
   * - `u_slice3`
     - +0.508 (`rel_valid`)
     - +0.253 (`sf_number[3]`)
     - +1.900 (`scan_out[3]`)
     - +0.563 (`scan_out[1]`)

The east slices' `rel_valid` has the least setup margin, because its path
runs the farthest into the crossbar FIFOs. No path inside or across a slice
fails flat (worst +0.132 ns setup and +0.059 ns hold inside a slice, +0.893 ns
and +0.312 ns across its pins, run checks-03).

Clocks
------

`clk_core` (8.68 ns) and `pclk` (20 ns) are asynchronous. Both run at 40 ns
in the shift mode. The top's tree drives each slice's `clk_core` pin, and
the slice's views carry the slice's own insertion delay as the clock-tree
path of that pin.

.. list-table:: Clock arrival (ns)
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - run
   * - slice alone: mean arrival at its registers from its clock pin
     - 1.847
     - 1.146
     - 0.756
     - slice-10
   * - slice alone: spread of its registers
     - 0.357
     - not measured
     - 0.149
     - checks-03
   * - slice alone: skew at its 189 port registers
     - 0.216
     - 0.136
     - 0.085
     - slice-10
   * - top: arrival at the four slice clock pins (estimate)
     - 1.782 to 1.842
     - not measured
     - 0.752 to 0.789
     - checks-03
   * - flat: mean arrival at each slice's registers
     - 3.510 to 3.607
     - not measured
     - 1.466 to 1.520
     - checks-03
   * - top: mean arrival at its own `clk_core` registers
     - 3.729
     - 2.306
     - 1.532
     - top-10
   * - top: skew at its 487 `clk_core` port registers
     - 0.251
     - 0.174
     - 0.125
     - top-10
   * - top: mean arrival at its `pclk` registers
     - 0.733
     - 0.458
     - 0.307
     - top-10

The arrival at the slice clock pins is measured at the top with each slice as
its abstract, whose pin load is the view's. Flat, the slices' registers run
0.12 to 0.22 ns ahead of the top's mean at the slow corner and up to 0.07 ns
at the fast corner.

The SRAM clocks are taken early on purpose. Each SRAM takes its clock from a
point of the tree about 0.7 ns ahead of the registers' mean at the slow
corner, through a buffer of its own at the clock pin. The SRAMs read in 6.4
to 6.6 ns at the slow corner against the 8.68 ns period, and their inputs
need 0.85 to 1.05 ns of hold, so the early clock adds margin to the read path
and saves most of the hold buffers at the inputs (Kyushu-RLD floorplan, SRAM
read path and clock). Measured leads on the register mean are 0.688 ns slow
and 0.292 ns fast in the slice, 0.910 ns and 0.347 ns for the top's plans
(run checks-03). A chip-level tree or skew repair must leave these leads in
place.

Power
-----

Both levels have one supply, VDD and VSS. The top's TopMetal2 straps cross
the slices' TopMetal1 straps and drop onto them through vias, and that is the
only connection between the two grids.

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
     - grid inside
   * - rld_slice
     - TopMetal1 straps, north-south over the whole height, 2.2 um wide at
       75.6 um pitch
     - Metal1 rails, Metal5 straps (2 um at 22 um) across the banks'
       Metal4 supply pins, TopMetal1 straps
   * - rld_top
     - TopMetal2 straps, east-west over the whole width of the core, 4.0 um
       wide at 60 um pitch
     - Metal1 rails and TopMetal1 straps (2.2 um at 75.6 um) in the cross,
       TopMetal2 straps over the whole die, no Metal5 straps

The specification allows 3% of static IR drop in all, 1.5% in each level
(Kyushu-RLD design plan, Targets). Sign-off measures each level with ideal
supplies at its own pins.

.. list-table:: Static IR drop, worst rail
   :header-rows: 1

   * - level
     - drop
     - share
     - run
   * - rld_slice
     - 0.74 mV (0.062%, VDD)
     - 1.5%
     - slice-10
   * - rld_top (estimate)
     - 2.01 mV (0.167%, VSS)
     - 1.5%
     - top-10

The top's figure rests on the slices' abstracts, which carry no power, and the
record does not show whether the slices' current was drawn through the top's
straps. The sum of the two, 0.23%, stands well inside 3% either way. On the
workload at the typical corner the slice draws 15.46 mW (run slice-10) and
the top 104.4 mW with its four slices (run top-10).

Layers and obstructions
-----------------------

Slice signals route on Metal2 to Metal5. Metal1 holds the cells' pins and
rails, and Metal5 is the only signal layer over the SRAMs, which block Metal1
to Metal4. Top signals route on Metal2 to TopMetal1 and never over a slice.

The slice abstract obstructs Metal1 to TopMetal1 from (4.80, 3.15) to
(1389.60, 987.21) um in R0. The pins stand inside the obstruction at the east
edge and are reached from outside it. TopMetal2 is free over the slice, and
the top's straps use it. The top's abstract obstructs Metal1 to TopMetal2
over the whole die, so nothing at chip level can cross the block, and its
TopMetal2 supply straps end 10.08 um inside the die edge on the west and east
sides.

Antenna protection
------------------

Neither abstract carries antenna figures, so no level's antenna check sees
a net that crosses a slice edge, and no chip-level check sees the gates
behind the top's pins. Diodes protect these nets by construction. They are
placed before global route by the back end's hook at each level:

- in the slice, a diode beside every gate on each input net, 111 for its 110
  inputs (run slice-10),
- in the top, a diode beside every slice input pin and beside every top gate
  that a slice output drives, 2,618 at the 768 slice pins (run top-10,
  record antenna-01),
- in the top, a diode beside every gate on each of the top's own input nets,
  so wire that the chip adds on a top input is covered too.

The top's hook now also puts a diode beside every gate on a net that spans
more than 400 um (`LONG_NET_DIODE_SPAN`). The top of run top-10 was built
before that.

No net across a slice edge has an antenna marker in the top of run top-10
(record antenna-01).
One net inside the top (`net14512` into `g_feed[0].u_feed/rx_data[21]`)
stands at 580 of 200 on Metal4 and is open.

Scan and test
-------------

In the shift mode `scan_en` and `test_mode` are 1, both clocks run at 25 MHz
from the tester, and the chains shift one bit a cycle from `scan_in[c]` to
`scan_out[c]`. Every chain holds the flops of one clock domain. Chains 0 to 3
run through `u_slice0`, `u_slice1`, `u_slice2` and `u_slice3` in turn, each
slice contributing its own chain c. Inside a slice each chain covers a
quarter of the core along the pin edge and snakes away from the pins and
back, so both of its ends are near the pins. The bit order of every chain is
the one in the netlists handed over, where the flow stitched the flops by
location.

.. list-table:: Chains (run checks-03, on runs slice-10 and top-10)
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 3
     - `scan_in[3:0]`, `scan_out[3:0]`
     - `clk_core`
     - 3,420 each (855 in each slice)
   * - 4
     - `scan_in[4]`, `scan_out[4]`
     - `clk_core`
     - 6,702, every `clk_core` flop of the top's own
   * - 5
     - `scan_in[5]`, `scan_out[5]`
     - `pclk`
     - 95

The specification now splits the top's own `clk_core` flops between chains
4 and 6, of about equal length, and the RTL has `scan_in[6:0]` and
`scan_out[6:0]` (Kyushu-RLD interface, Scan). The top of run top-10 was built
before that and has six chains. The lengths of a seven-chain top are not
measured yet.

At the top's pins the scan ports have 4.0 ns outside the block on their
clock (`pclk` for chain 5). In test mode every reset is taken straight from
its pin after the last register of the reset path, in the top and inside each
slice, so no flop resets during a shift. The tester holds `core_rst_n` and
`presetn` at 1 while it shifts. In the functional mode both resets are
asynchronous pins that reach only reset synchronizers, each released on its
own clock, and `core_rst_n` must stay low for at least 64 `clk_core` cycles
(Kyushu-RLD interface, Resets). The top's constraints bound each reset's
assertion within 8.68 ns.

Left to the integrator
----------------------

- Density fill. Neither GDS holds fill shapes, and sign-off does not check
  the kit's density rules (AFil.g to AFil.g3, GFil.g, Mn.j and Mn.k, MnFil.h
  and MnFil.k, TM1.c and TM1.d, TM2.c and TM2.d). The assembled GDS must be
  filled with the kit's filler scripts and then checked with the kit's
  density rule deck.
- The SRAMs are the kit's layouts and were black boxes to sign-off's DRC and
  LVS.
- The Liberty views carry timing only. Chip-level power must start from the
  sign-off figures above.
- No scan description file is written. The chains are read from the
  netlists.
- The top's supply straps on TopMetal2 must be joined to the chip's supply,
  and its `clk_core` and `pclk` pins driven by the chip's clock trees with
  the insertion delays above in mind.
- The top is not signed off. Its misses (setup -0.430 ns at the slow corner,
  hold -0.004 ns at the fast corner, 30 pins over the slew limit, one over
  capacitance, five clock pins over 150 ps of slew at the typical corner and
  the antenna net above, run top-10) stand in the sign-off pending list until
  a later top closes them. Flat timing of the same databases fails in the
  top's own logic only (func setup -0.430 ns, hold -0.001 ns, run checks-03).
