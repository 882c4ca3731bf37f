top-06: the wider cross through the tree, and the route adjustments
===================================================================

The die of 3339.84 x 2226.42 um (band 223.02 um, strip 540.48 um), the plans
turned with their pin edges on the site grid. Placement went through, with
the feed registers within 76 um of their slice pins, and the floorplan check
passed.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - worst path
   * - placement (ideal clocks)
     - +0.56
     - plan A's read into its register at the macro (no early clock yet)
   * - after the tree
     - +0.75
     - a beam counter's 32-bit four-way add (`increment` to `value`)

Hold after the tree was +0.03 ns. The plans' clocks were moved ahead as in
the slice::

    sram clock: u_plan_store.u_plan_a/u_macro from u_plan_store.u_plan_a/delaynet_4_clk_core, about 2.87 ns against a register mean of 3.52 ns

Global route with the adjustments of run top-04 (0.5 on Metal2, 0.3 on Metal3,
0.15 above) still did not converge: 10,998 of overflow at the fifth iteration,
1,411 at the twentieth, 2,299 at the twenty-fifth, and another round after
that. It sat where the strip meets the east band (x 1900 to 2100 um, y 900 to
1200 um), on the crossbar's own nets::

    ('g_fifo[#].u_fifo', 1994), ('g_port[#].u_arbiter', 744), ('top:rel_data#', 532),
    ('top:xbar_data#', 362), ('g_port[#].u_framer', 335), ('top:head_data#', 289)

The four FIFO heads and the four port multiplexers meet there, 16 buses of 73
bits in a few hundred microns. Trials of ten iterations on the same tree:

.. list-table::
   :header-rows: 1

   * - adjustments (Metal2, Metal3, Metal4 to TopMetal1)
     - overflow
     - usage
   * - 0.4, 0.15, 0.1 (30 iterations)
     - did not converge
     -
   * - 0.3, 0.1, 0.05
     - 0
     - 27.1%

The top takes the last set. Higher adjustments buy detailed-route time on a
flat block, and cost the top the tracks that its crossbar needs.
