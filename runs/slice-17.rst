Run slice-17: input pin registers at their pins, final report met
=================================================================

The form that run slice-16 called for: before the detailed placement only
the input ports' registers and their port buffers move to their pin's height,
15 um inside the core's east edge (flow/rld_slice/pin_registers.tcl), 203
cells in all, and the release output registers stay where the placer puts
them. Built in a scratch copy of the checkout with its own build folder,
from the placement on (synthesis and floorplan as run slice-16), from 15:46
to 16:06, at the flow's thread counts. Global route read setup -0.792 ns
(slow) and hold +0.082 ns (fast) after its repair, and the final report::

    final slow: setup 0.307 ns (TNS 0.000), hold 0.228 ns (TNS 0.000)
    final fast: setup 1.611 ns (TNS 0.000), hold 0.045 ns (TNS 0.000)
    final router markers: 0

.. list-table::
   :header-rows: 1

   * - run
     - pin registers
     - final setup (slow)
     - final hold (fast)
   * - slice-15
     - where the placer puts them
     - +0.191 ns
     - -0.025 ns (sign-off -0.048 ns, `rel_ready`)
   * - slice-16
     - inputs and outputs at their pins
     - -0.541 ns
     - +0.020 ns
   * - slice-17
     - inputs at their pins
     - +0.307 ns
     - +0.045 ns

Not run: the slice's sign-off, its views and GDS, and the top on them. The
pending row of run slice-15 stays until a sign-off run of this slice replaces
it.
