Kyushu-RLD floorplan
====================

The die is a rectangle 1.5 times as wide as it is tall. The four port slices
stand in its corners, each with its pin edge toward the centre, and the top's
own logic fills the cross between them: a horizontal band between the north
and south slices and a vertical strip between the west and east ones. These
notes derive the slice and die outlines, the band and strip, the SRAM clock and
the slice port budgets from trial synthesis and placement. The runs that give
each figure are in the run table (runs/README.rst). Top figures up to run
top-07 rest on an early slice abstract (the slice's views after its clock
tree) and are estimates. From run top-09 on, the top is placed on the views of
the routed slice.

Slice
-----

Contents
~~~~~~~~

The slice holds two 512x64 banks and the 256x32 descriptor table. Its logic
comes mostly from flip-flops: every one of them becomes a scan flop of 63.5 um2
in the floorplan, against 49 um2 for the plain flop.

.. list-table:: Slice area (run slice-02)
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - 512x64 banks (784.48 x 191.34 um)
     - 2
     - 300,206
   * - 256x32 descriptor table (416.64 x 118.78 um)
     - 1
     - 49,488
   * - logic cells after synthesis, without the ABC buffers
     - 11,179
     - 237,900
   * - of which flip-flops, clock gates
     - 3,430, 85
     -
   * - standard cells after placement (scan flops, port buffers, ties)
     -
     - 321,900
   * - standard cells after the clock tree and global route
     -
     - 351,000

Outline
~~~~~~~

The specification asks for 52% utilization, counted as cells and SRAMs over
the core. We size the core for the area after global route, the last stage that adds
cells before routing::

    core = (349,694 + 351,000) / 0.52 = 1.347 mm2

The banks are 784.48 um long, and the pins must sit on a short edge, so the
slice is wider than it is tall. The channel between the banks must hold the
turned descriptor table (416.64 um) with room on both sides for its routing.
We take 260 rows (982.80 um) by 1380.00 um, which is 1.356 mm2 and leaves a
channel of 600.12 um. With a margin of 4.80 um on the east and west sides and
one row on the north and south sides, the slice outline is 1389.60 x 990.36 um.
Placement lands at 49.5% and global route at 51.7%.

Macros and keep-outs
~~~~~~~~~~~~~~~~~~~~

- The south bank is mirrored (MX) and the north bank is upright (R0), both
  flush with the west edge of the core, so their pins (all on the macro's
  bottom edge) face each other across the channel.
- The descriptor table is turned (R90), flush with the west edge, centred in
  the channel, with its pins facing east along the channel toward the slice
  pins.
- Two rows (7.56 um) along each bank's pin edge, and four sites along the
  table's, are kept free of cells for the Metal2 escapes of the macro pins.
  The read registers of each SRAM sit right behind them.

Logic fills the channel from the table to the pins. The north-east and
south-east corners, beside the banks, stay mostly empty: they are the slack
that the 52% target leaves, and the clock tree and repair use them.

Pins
~~~~

All 193 signal pins are on the east edge at the mouth of the channel, at
1.26 um pitch, alternately on Metal3 and Metal5, in five groups 6.3 um apart.
From the south end up:

.. list-table::
   :header-rows: 1

   * - group
     - pins
   * - release
     - `rel_ready`, `rel_valid`, `rel_tag`, `rel_data`
   * - events and scan outputs
     - `ev_*`, `scan_out`
   * - clock, reset and test inputs
     - `scan_in`, `scan_en`, `test_mode`, `clk_core`, `rst_n`
   * - slot and dwell
     - `slot_start`, `slot_index`, `slot_seq`, `sf_number`, `dwell_*`
   * - receive
     - `rx_valid`, `rx_start`, `rx_end`, `rx_carrier`, `rx_data`

The release bus is the one that runs to the centre of the die, and the top
mirrors the south slices so that this end of the group faces the band in all
four corners. The group spans 267 um, centred on the channel.

Power grid
~~~~~~~~~~

Slice signals use Metal2 to Metal5. The grid has Metal1 rails, TopMetal1
straps (2.2 um at 75.6 um pitch), which are the slice's supply pins for the
top, and Metal5 straps (2 um at 22 um pitch) across the banks, where they cross
the banks' upright Metal4 supply pins (`VDD!`, `VDDARRAY!`, `VSS!`). Metal5 is
the only signal layer over the SRAMs, so it carries no straps elsewhere. The
table is turned, so its Metal4 supply pins run east-west, and the TopMetal1
straps cross them directly.

SRAM read path and clock
------------------------

At the slow corner a bank reads in 6.53 ns at its placed load, 6.85 ns with
the 5% late derate. The read register at the macro needs 0.35 ns of setup, and
the clock has 0.26 ns of uncertainty. With the SRAM clocked with the registers,
that leaves::

    8.68 - 0.26 - 6.85 - 0.35 = 1.22 ns

less whatever the tree gives the SRAM late. The tree builder balances SRAMs on
a macro tree of their own, and in run slice-01 it clocked the banks 0.15 ns
after their read registers, for a read slack of 1.05 ns. The SRAM inputs need
0.85 to 1.05 ns of hold at the slow corner on their 195 address, data and
control pins, and hold repair added 331 buffers to the slice.

So each SRAM takes its clock from a point of the tree 0.7 ns ahead of the
registers' mean arrival at the slow corner, through a buffer of its own at the
clock pin (flow/scripts/post_cts.tcl, `SRAM_CLOCK_EARLY`). The script walks up
the tree from the SRAM's clock pin and picks the net whose arrival, plus the
new buffer, comes nearest that point. In run slice-02 the banks were clocked
at 1.10 and 1.16 ns against a register mean of 1.81 ns, the read slack rose to
1.76 and 1.90 ns (2.86 ns for the table), hold repair put 69 buffers in the
whole slice, the inputs met hold at the fast corner with 0.10 ns or more, and
the address setup slack stayed above 7.2 ns.

Top
---

Band
~~~~

The band height is set first by the east edge. Its 296 pins (four ports of 73
outputs and a credit input) go on Metal3 and Metal5 at 0.42 um pitch,
alternately, and span 124.3 um. The 296 east-bound nets run along the band on
the horizontal layers, Metal3 and Metal5 at 0.42 um pitch. After the top's
global-route adjustments (0.1 on Metal3, 0.05 on Metal5) a band of height h
offers 2.38 h x (0.9 + 0.95) = 4.40 h usable tracks, and the nets may take at
most about 60% of them::

    h >= 296 / (0.6 x 4.40) = 112 um

The first outline took 48 rows (181.44 um) for the band, as the plan had
estimated. Its global route overflowed where the band meets the strip (runs
top-03 and top-04): there the east-bound nets cross the event and beam
counters and the crossbar, which the placer gathers at the centre of the die,
and the strip was too narrow to take them. The band now has 59 rows
(223.02 um), and through the die's aspect ratio the strip grows with it. The
east-bound nets alone take 30% of its usable tracks. The top's adjustments are
lower than the slice's (0.65, 0.5 and 0.15 on Metal2, Metal3 and above),
because the crossbar's 16 buses of 73 bits meet where the strip joins the
east band, and global route converged there only with 0.3, 0.1 and 0.05
(run top-06). With them the top routes globally with no overflow, using 27%
of its resources (run top-07).

Strip and die
~~~~~~~~~~~~~

With the band, two slice heights and a core margin of 11.34 um (three rows) on
each side, the die is::

    height = 2 x 990.36 + 223.02 + 2 x 11.34 = 2226.42 um

and the aspect ratio sets its width at 1.5 times that, 3339.84 um on the
0.48 um site grid (ratio 1.50009). With a core margin of 10.08 um on each
side, the strip between the west and east slices is::

    strip = 3339.84 - 2 x 10.08 - 2 x 1389.60 = 540.48 um

The cross offers 1.81 mm2 for the top's own cells (about 0.62 mm2 after
placement) and the plan SRAMs (0.159 mm2). No gap between slices is left
without top logic: the band and the strip are the only space between them.

Slices, SRAMs and pins
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - corner
     - orientation
     - pin edge
   * - `u_slice0`
     - north-west
     - R0
     - east
   * - `u_slice1`
     - south-west
     - MX
     - east
   * - `u_slice2`
     - north-east
     - MY
     - west
   * - `u_slice3`
     - south-east
     - R180
     - west

The four orientations make the slices point-symmetric about the die centre,
so every slice pin stands at the same distance from the centre as the same pin
of the other three, and one set of slice budgets serves all four placements.

- Plans A and B stand turned (R90, pins facing east) in the middle of the
  strip's north and south ends, A 60 um from the north edge and B 121 um from
  the south edge. Turned, each blocks 191 um of the strip's 540, so the
  strip's sides stay free for the feed registers beside the slice pins and
  for the vertical nets between the slices and the band (runs top-03 to
  top-05). The channels to the edges carry the nets of the north and south
  pins, and the southern one also holds the APB side of the register block.
  Each plan's pin edge lands on the site grid, so the rows beside it start
  on a site, and four sites along it are kept free for the pins' escapes. The
  slot timer between them reads one plan a superframe, and the register block
  at the south end writes the shadow one.
- The registers that drive each slice's inputs (the last receive delay, the
  slot fan-out, the slice reset register and the crossbar's ready) are moved
  beside the pins that they drive after global placement, 8 um into the strip,
  and legalized there (flow/rld_top/feed_place.tcl). The long wire of each
  path is so kept ahead of the register, where the pipeline gives it a whole
  cycle. Synthesis keeps each per-slice module whole, so equal registers of
  different slices are never merged into one.
- Each slice output that drives top cells gets an `sg13g2_buf_8` that takes
  all its loads before the cells are placed (flow/rld_top/block_outputs.tcl),
  and after global placement the buffer moves beside its slice pin, 8 um
  into the strip, as the feed registers do. The slice drives its outputs
  through its own port driver, whose timing view gives the pin 0.16 to
  0.20 pF of its own and about 1.9 ns of transition at 0.3 pF, and the
  resizer repairs no net that a block drives. In run top-13 two slice
  outputs reached eight crossbar FIFO entries each at 2.61 ns against their
  2.507 ns limit. With the buffer the slice drives a few microns of wire, and
  the long net to the crossbar is the top's to repair. The last slice's four
  scan outputs drive top ports and are left to the port buffering.
- West pins: the four receive ports in the band, those of the south slices
  lowest. East pins: the four output ports in the band, each credit beside its
  port. North: `sf_strobe` and `sf_number` on the strip. South, on the strip:
  APB, `pclk`, `presetn`, `clk_core` in the middle, `core_rst_n`, `irq` and
  the test ports. North and south pins are on Metal2 and Metal4 at 0.96 um.

Crossbar region
~~~~~~~~~~~~~~~

A top path that carries the crossbar's logic can cross only part of the die
in one `clk_core` cycle at the slow corner. We derive that length and place
the crossbar to stay inside it. Measured figures come from the routed top of
run top-10 and are read without derate. The clock row is the exception, since
it measures the derate. The estimates of repeated wire were timed in OpenSTA
on a chain of equal buffers with distributed wire at the best spacing, with
the slow Liberty and the platform's wire RC. Their capacitance is scaled by
1.12, as the flow scales it for the slow-corner extraction. A measured stage
is a buffer and the wire it drives, with one or two sinks and a span over
0.8 mm. It is timed from the buffer's input to its farthest sink and divided
by the Manhattan span.

.. list-table:: Wire reach at the slow corner
   :header-rows: 1

   * - figure
     - value
     - source
   * - repeated wire, `sg13g2_buf_4` every 1.0 mm
     - 0.63 ns/mm
     - estimate, platform signal RC
   * - repeated wire, `sg13g2_buf_8` every 0.7 to 1.0 mm
     - 0.46 ns/mm (0.38 on Metal3 every 1.1 mm, 0.33 on Metal5 every
       1.6 mm)
     - estimate, platform signal RC, and for the layers their resistance with
       the fitted capacitance
   * - `sg13g2_buf_8` stages, median of 113
     - 0.40 ns/mm
     - top-10
   * - `sg13g2_buf_2` stages, median of 243
     - 0.73 ns/mm
     - top-10
   * - `net10997` and the `sg13g2_buf_2` ahead of it, 3.21 ns over a 1.99 mm
       span (4.69 mm of wire)
     - 1.61 ns/mm
     - top-10
   * - `sg13g2_sdfrbpq_1` clock to Q at 10 fF, setup at 0.3 ns data slew
     - 0.32 ns, 0.44 ns
     - slow Liberty
   * - skew and clock derate less reconvergence, worst of the 256 crossbar
       endpoints
     - 0.47 ns
     - top-10
   * - crossbar logic, gates from `read_pointer` to `beat_data` on the worst
       path
     - 3.85 ns
     - top-10

We take the derate as the constraints set it: 5% late on the launch clock and
the data path, 5% early on the capture clock, with the credit for their common
tree. The clock row holds that and the skew together. With the 0.26 ns setup
uncertainty, the wire budget of a register-to-register path is::

    no logic         8.68 - 0.26 - 0.47 - 1.05 x 0.32 - 0.44 = 7.17 ns
    crossbar logic   7.17 - 1.05 x 3.85 = 3.13 ns

The longest wire is the budget over 1.05 times the delay per mm. Repeated with
`sg13g2_buf_8` at the best spacing, one cycle carries 14.8 mm of span without
logic and 6.5 mm with the crossbar's logic (estimates). The repair after
global route does not repeat that well. At the rate of the worst repeated net
of top-10 the same budgets carry 4.2 mm and 1.85 mm. We design to that rate,
so a single-cycle path with the crossbar's logic must span at most about
1.8 mm. A path without logic reaches farther than from the strip to the west
or east edge.

The logic figure is the worst FIFO read path of top-10 (`g_fifo[1].u_fifo` to
`g_port[3].u_arbiter`) without its clock to Q, repeaters and wire. It holds
the read pointer's fanout, the 8:1 read mux and the 4:1 AND-OR at the
arbiter's output. Its gates drive the loads of a spread placement, so the
figure errs high. With no wire load at all, the worst of these paths has
2.4 ns of logic. In top-10 the FIFOs stood in the strip and the arbiters in
the east band (cells centred at x = 1560 to 2130 um and 2510 to 2570 um), and
this path spanned about 2 mm. It missed setup by 0.430 ns.

The four FIFOs, the four port arbiters and the credit counts therefore stand
in one placement region across the strip where it meets the band
(flow/rld_top/floorplan.tcl, CROSSBAR REGION). The script finds the members by
instance name and leaves out each FIFO's ready register and each credit pin
register, which stand at the slice pins and at the east edge. The region spans
the strip less a 40 um channel beside each slice for the feed registers and
the vertical nets. It is centred on the band and sized so that its members
fill 50% of it. In run top-18 it was sized for 60% (460.48 x 820.26 um). The
placer then packed the FIFOs at both ends of the region to 0.93 of the rows'
area in the densest 40 um band, against 0.45 to 0.5 in its middle.
The clock gates' leaf buffers and the hold buffers took that band past 1.0
by global route, and the detailed route stalled at 58 markers there, nearly
all on `g_fifo[1]`'s nets. Sized for 50% in run top-19, the region came to
460.48 x 986.58 um at (1439.68, 619.92) um for 8,839 cells of 226,495 um2.
Its densest 40 um band held 0.70 after placement and 0.83 at global route,
and the detailed route ended clean in 39 minutes. Any two of its cells are
then at most 1.45 mm apart, inside the 1.8 mm limit.

Each port's transit register follows its crossbar output register and takes
the run east to the framer. The 1.4 mm from the region's east side to the east
pins is therefore covered by paths that carry at most the framer's own logic,
and no path that reads a FIFO and arbitrates also runs down the band. The
credit pin register reaches its count, and each FIFO its ready register beside
the slice pin, through a small count or compare only. The FIFOs' write side
crosses the slice edge and is held by the release output budget (Slice port
budgets). In run top-11, routed with the region and its ECO, no crossbar
path is among the 30 worst setup endpoints of flat timing at the slow corner,
the 30th of which has +0.25 ns (record checks-04).

The transit registers and framers stand in a second region, the east half of
the band from 40 um past the strip to the east edge region (EAST BAND). Each
is a register stage with only wire ahead of it, so wirelength gives it no
place of its own along its path, and in a placement without the region they
spread from 800 to 3,260 um east, into the west band.

The east output registers and the credit pin registers stand in a third
region at the east pins, 40 um short of the core edge, sized for its members
at 60% of its area (EAST EDGE). In run top-11 they shared the east band
region with the framers and stood 900 to 1,150 um from the pins, so each
output port was a 1.1 mm wire on a port buffer, and five of those buffers
were over their capacitance limit at sign-off. The region stops short of the
pins because the placer's port buffers stand there: with a region up to the
core edge, buffering a port net stopped the placer with RSZ-2008.

The regions steer global placement only. Legalization keeps every cell that
is not a member out of a region, and the buffers that repair puts on
`scan_en` and the resets after placement fall inside them, so the regions are
released before the first legalization (flow/rld_top/release_regions.tcl) and
the members then move only locally. The buffered `scan_en` net (7,322 pins)
is held with the resets while the cells are placed, because buffering it
across the regions stopped the placer with RSZ-2008.

Power grid
~~~~~~~~~~

Top signals use Metal2 to TopMetal1, and never cross a slice: the slice
abstract obstructs Metal1 to TopMetal1 over its whole outline. The grid has
Metal1 rails and TopMetal1 straps in the cross, and TopMetal2 straps (4 um at
60 um pitch) over the whole die, which are the top's supply pins. Metal5 has
no straps at the top: sparse Metal5 straps in the cross left the rails between
the turned plans and the east slices without a connection (PDN-0179), and the
plans no longer need them. The plans are turned, so their Metal4 supply pins
run east-west and the TopMetal1 straps cross them directly, as in the slice's
table. The TopMetal2 straps drop onto the slices' TopMetal1 straps through a
macro grid that has only that connection.

Release 1.2 adds the Metal5 straps that the specification's top grid names
(flow/rld_top/pdn12.tcl). Metal5 runs east-west like the cell rails, and the
grid generator joins two parallel layers only along their whole overlap,
which would wall off Metal2 to Metal4 under every strap, so the straps are a
second grid, built after the first, that joins only the TopMetal1 straps.
Each strap is 1.6 um wide and lies midway between two rails, clear of the
rails' stacked vias, with a VDD and a VSS strap two rows apart in every
75.6 um (20 rows), the TopMetal1 pitch. At global route the straps take
3.7% of Metal5's capacity, where the top uses 14.4% of it (run top-15).

We set the pitch from the band's Metal5 use and from the drop, both read on
release 1.2's placement (run top-17). Metal5 carries the band's east-bound
nets, and the band's west half is where it is busiest:

.. list-table::
   :header-rows: 1

   * - Metal5 at global route
     - no straps (release 1.0)
     - straps at 75.6 um
   * - band west, signal use
     - 40.7%
     - 40.4%
   * - band east, strip, signal use
     - 15.8%, 7.3%
     - 15.3%, 6.3%
   * - area that the straps cover (band, strip)
     - 0.4%, 0.3% (plan grids)
     - 3.9%, 3.6%
   * - busiest 7.56 um row of the band
     - 62.8%
     - 61.7%

The busiest row is one that no strap takes, and the rows beside the straps
fall to 9 to 15% signal use, so the band's nets moved to the rows in
between without overflow. The straps join TopMetal1 only, so they add no
path to the rails: the flow's static drop estimate on one placement, with
the flow's default activity at the slow corner, is 1.08% on VDD and 1.16% on
VSS both with and without them (`make ir-report`, IR_WITHOUT_STRAPS=1 for the
second), the worst in the strip among the crossbar's port arbiters on VDD
and at its south end on VSS. The drop therefore sets no bound on
the pitch, and a denser pitch would only take Metal5 tracks from the band,
so the straps stay at the TopMetal1 pitch. Sign-off's drop on the workload is
the measure (release 1.1's top: 0.155%). A grid that lowers the rails' own
drop needs Metal5 joined to the rails, which the generator does only along
whole straps.

Slice port budgets
------------------

Every slice data and control port is registered next to its pin inside the
slice, and every slice input comes from a register next to the slice in the
top, so each path across the slice edge has one long wire at most, on the
top's side. The placer alone puts an input's pin register near the logic that
reads it, so before the detailed placement each input register and its port
buffer are moved to their pin's height, 15 um inside the core's east edge,
and the detailed placement sets them on legal sites there
(flow/rld_slice/pin_registers.tcl). The release output registers stay beside
the sequencer and the banks that feed them, and their long wire runs to the
pins within the output budget. From release 1.1 `slot_start` also feeds the release's beat-slot
look-ahead ahead of its pin register. That path runs inside the slice to the
bank registers and is held to the same input budget. Budgets count from the mean clock arrival of the registers at
each level, and one set serves all four slices because their pin groups stand
at the same distance from the centre.

We measured each side's share at the slow corner: the top's on the placed top
(run top-02, ideal clocks, the worst of the four slices), the slice's on the
slice after its clock tree and global route (run slice-02).

.. list-table:: Shares of the 8.42 ns between registers (period less uncertainty)
   :header-rows: 1

   * - ports
     - farthest top register (um)
     - top side (ns)
     - slice side (ns)
   * - receive inputs
     - 179
     - 1.91
     - 1.05
   * - slot and dwell inputs
     - 122
     - 0.60
     - 1.38
   * - `rel_ready`
     - 35
     - 1.68
     - 0.98
   * - `rst_n`
     - 28
     - 0.98
     - 1.28
   * - release outputs
     - 1,413
     - 3.89
     - 1.48
   * - event outputs
     - 663
     - 0.62
     - 0.95

The top side of an input is the arrival at the slice pin. The top side of an
output is the delay from the slice pin to the top register plus its setup. The worst release
output is `rel_valid`, which reaches the FIFO's write and entry-enable logic
before its register. The top side gets a further 0.3 ns for its registers'
spread about the mean arrival, which sign-off bounds at ports. The slice side
was measured on its built tree and already holds its own.

The budget splits what is left evenly between the two sides::

    input  = (8.42 + 1.91 + 0.30 - 1.38) / 2 = 4.63, taken as 4.6 ns
    output = (8.42 + 3.89 + 0.30 - 1.48) / 2 = 5.57, taken as 5.6 ns

which leaves about 2.4 ns on each side of an input and 1.4 ns on each side of
an output. On the final outline (run top-06) the top side came to 1.95 ns for
the inputs and 2.15 ns for the release outputs, so the output budget leaves
the top 3.2 ns. We keep the budgets until the slice's routed views replace
the early ones.

The minimum budgets come from flat timing of the placed top with the routed
slice (run flat-01). At the slow corner the top's registers are clocked up to
0.3 ns after the slice registers' mean arrival, so the crossbar registers hold
their data that long, and at the fast corner the feed registers launch up to
0.05 ns before it. The slice therefore holds its outputs 0.4 ns past its mean
arrival (output minimum -0.4 ns) and takes inputs that change 0.2 ns before it
(input minimum -0.2 ns).

The test ports have a budget of their own, 6.0 ns both ways. Scan enters from
the south pins with 4 ns outside, and the wire to `u_slice0` adds about
1.1 ns, which the 4.6 ns input budget could not hold. At 8.68 ns in the flow's
own view the budget leaves the slice 2.4 ns from `scan_in` to its first scan
flop, and in shift mode the period is 40 ns.

Clock tree
----------

The kit's fanout limit of 8 binds the tree, so sinks are clustered by eight
(`CTS_CLUSTER_SIZE`) and the root is buffered every 100 um
(`CTS_BUF_DISTANCE`). The tree builder picked `sg13g2_buf_16` for every
buffer by itself, which in run slice-01 gave 1,444 clock cells of 54,800 um2
in the slice, five points of utilization. With `sg13g2_buf_2`, `_4` and `_8`
allowed the tree has 1,366 cells of 27,500 um2. The SRAM clocks are then moved ahead as
described above, and the port budgets are read again on the built tree before
timing repair (`SKIP_CTS_REPAIR_TIMING`, `POST_CTS_TCL`). Timing repair never
clones a gate (`SKIP_GATE_CLONING`), since it once cloned a hand-instantiated
clock gate at the top (run top-04).

The top's tree is balanced against the slices' views, which carry each
slice's own insertion delay as its clock pin's clock-tree path (0.95 to
1.77 ns at the slow corner). In run top-04 the top's registers had a mean
arrival of 3.61 ns at the slow corner. Only flat timing shows how well the
registers of the two levels line up.

In run top-19 the tree clocked the pins of `u_slice1` and `u_slice3`
0.16 ns before those of the other two slices at the slow corner, and the
crossbar registers then took those slices' release outputs up to 0.52 ns
after the slices' mean arrival, past the 0.4 ns that the outputs hold. A
round after the timing ECO (flow/rld_top/slice_clock.tcl) puts one buffer on
the clock net of each slice pin that arrives more than 0.05 ns before the
latest. In run top-19 it added about 0.21 ns at `u_slice1` and `u_slice3`,
and the worst output budget margin became +0.151 ns (record checks-09).

The tree builder can also leave a register on a branch net, beside the
inputs of the leaf buffers that the net drives. In run top-21 it put
`g_rx[0].u_pipeline/data[159]` on a level-7 branch net with 0.235 pF of
wire, and that clock pin had 244 ps of slew at the typical corner against
the specification's 150 ps. The clock pin round (flow/rld_top/clock_pins.tcl),
the top's last, puts a `sg13g2_buf_4` at every register clock pin whose
extracted slew at the slow corner is over 0.20 ns; the typical corner's
slews were 0.70 to 0.74 of the slow corner's on that top, so the bound
stands for about 140 to 148 ps. The tree step itself is unchanged, so
another placement can leave another register so.

In release 1.2 the top's tree gets buffers every 200 um and no dummy loads,
and a balance step after it (flow/rld_top/clock_tree.tcl). The tree builder
puts the 130 clock gates on the tree of the slices and plans and balances
them by its own delay estimate, and its register tree comes out late in the
west half of the band and early in the east half (run top-15). The step
times the placed tree and compares each branch, a clock gate or a leaf buffer
that drives registers, with a target: the slices' clock pin arrival plus
their own register latency (`SLICE_CLOCK_LATENCY`, 1.85 ns in run
slice-14), so that the slices' registers fall inside the top's window. A
late branch moves up its own path to the first net that brings it nearest
the target and has a free load, which cannot form a loop. An early branch
gets a chain of `sg13g2_buf_4` delay buffers, 0.16 ns each at the slow
corner. The slices' clock pins are branches too, with their registers
1.85 ns behind the pin, and the target stands 0.06 ns after the slices' mean,
which leaves fewer late branches whose whole path is at the fanout limit.
The step runs once, because a move loads the net that it joins and a second
pass spread the result again in every form tried (run top-16). Ahead of it,
a leaf whose sinks and buffer span more than 300 um is split into groups,
each with a buffer at its centre on the leaf buffer's own input net, so the
sinks keep their number of buffers. On release 1.0's placement the step took
the span of the top's registers from 0.663 to 0.326 ns (run top-15), and on
release 1.2's placements from 0.766 to 0.365 ns at four threads (run top-16)
and from 0.758 to 0.485 ns at eight (run top-17).

The step balances at the slow corner. A branch behind long wires loses less
of its delay at the fast corner than one behind buffers, so the gated
branches stand 0.10 ns behind the ungated ones at the fast corner where they
stand 0.07 ns behind at the slow one, and scan inputs between a gated and an
ungated neighbour need hold buffers. The chains cannot be reordered by clock
leaf, since release 1.2 keeps release 1.1's logic, chains included.

Back end
--------

Both levels go from the clock tree to GDS in the same flow variant
(flow/backend.mk), on the same global-route hooks. Before global route, a
diode is placed beside every gate on an input net of the level, beside
every input pin of each hardened block (the SRAMs at both levels, and the
slices at the top), and beside every gate that a block output drives
(flow/scripts/block_diodes.tcl). A block's view hides part of each net
across its edge: an SRAM's LEF gives an input pin its gate area but not the
macro's own wire from the pin to its gates, which takes up to 41% of the
kit's ratio, and the slice's abstract carries no antenna figures at all. So
the flow's antenna check and repair cannot see such a net whole, and the
diodes protect it whatever metal the route adds. After the repair that
follows global route, a block pin or block-driven gate with no diode of its
net within 50 um gets another, and in every round on a routed level, one
whose net holds no diode gets one (a split by a repair or a new cell at the
pin). The slice has 111 level-input diodes and 872 block diodes (722 SRAM
input pins, 150 gates behind SRAM outputs); the top has 252 and 1,148 (440
slice input pins, 332 gates behind slice outputs, 312 SRAM input pins, 64
gates behind SRAM outputs). After the repair, 81 more went into the slice
and 234 into the top, most of those beside the slices' pins, where the feed
registers crowd the rows and legalization had put the first diode up to
111 um away (runs slice-21 and top-23). The project's strict antenna check
(make antenna-strict) reads each level's GDS with the SRAMs' and the
slices' insides, as sign-off's antenna check cannot (run record
antenna-04).

NW.b1 wants 1.8 um of PWell between an SRAM's NWell and a cell's. Five sites
are blocked beside the east and west sides of every SRAM, and two rows along
the north and south sides of a turned one, before cells are legalized after
global route. Without the five sites, 56 markers stood beside the descriptor
table's pin side (runs slice-05 and slice-09).

Repair after global route works on wire capacitance fitted to the routed
slice's extraction, with a 0.4 ns setup margin, because long nets come out
slower once extracted. At the top that was not enough: run top-09 lost 0.5 ns
on a beam counter between global route and extraction. Its worst path is the
ripple of the counter's four-way add, and the gates on it are the smallest of
their kind. The repair's buffers at the top may land over a slice, so
legalization there searches as far as a slice is large.

The top's wires carry more capacitance than the slice's: a fit over the
routed top's 8,065 signal nets longer than 100 um (run top-12, routed length
per layer against each net's total in the slow extraction) gives 0.190,
0.216, 0.211 and 0.217 fF/um on Metal2 to Metal5 and 0.185 on TopMetal1, and
0.212 fF/um without layers. With the platform's 0.173 fF/um for placement and
the slice's layer figures at global route, a beam counter carry read
+0.336 ns at global route and -1.972 ns extracted, and a clear select that
drives 33 gates read under its margin and came out at 309 fF of 300. Since
commit 550fe0a every stage of the top reads the top's own figures
(flow/rld_top/parasitics.tcl): placement and its repair, the repair after the
tree, global route and the ECO. The ECO also swaps a driver that is still
over its capacitance limit after `repair_design` for the next drive strength
of its family, since `repair_design` judges a net by its own wire estimate,
not by the extraction. Each layer takes the platform's resistance with the
fitted capacitance (commit 4f811eb), because `set_layer_rc` given the
capacitance alone sets the resistance to zero.

A net that the ECO touches is timed from placement until it is routed and
extracted again, so the ECO repairs slew and capacitance, setup and hold
only where the extraction shows a miss, with the flow's dont-use cells. In
run top-13 its repair of a passing setup to its 0.3 ns margin read
-0.219 ns once extracted. In run top-14 it repaired hold alone and setup
stayed at +0.438 ns.

Scan
----

Flops are replaced by their scan twins in the floorplan, before the grid, and
stitched by location after a first global placement. The slice has four chains
of `clk_core` flops, each covering a quarter of the core along the pin edge and
snaking away from the pins and back in eight stripes, so both of its ends are
near the pins. In the top, chains 0 to 3 run from the south pins through the
four slices as the RTL wires them (3,420 flops each), chains 4 and 6 split
the top's own `clk_core` flops in two bands across the die (3,546 and 3,545
in run top-11), and chain 5 holds its `pclk` flops (95). In one chain the
top's 7,091 `clk_core` flops would set the shift time alone. No chain ends on
a synchronizer's first stage. scripts/check_floorplan.py traces every chain on
the placed database and fails when two chains of one domain differ by more
than 5%.
