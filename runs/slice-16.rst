Run slice-16: pin registers placed at their pins, setup then fails on the release outputs
=========================================================================================

Run slice-15 failed hold on `rel_ready`'s pin register, which the placer
had put 820 um from its pin. Commit 8aeb9b3 moved every pin register and its
port buffer to its pin's height, 15 um inside the core's east edge, ahead of
the detailed placement (flow/rld_slice/pin_registers.tcl, a
PRE_DETAIL_PLACE_TCL hook), both for input ports and for output ports. On the
placement 354 cells moved, and `rel_ready_q` and `slot_start_q` stood about
50 um from the edge. The slice was rebuilt from synthesis in the working
build (15:17 to 15:41) and its final report reads::

    final slow: setup -0.541 ns (TNS -0.761), hold 0.245 ns (TNS 0.000)
    final fast: setup 1.582 ns (TNS 0.000), hold 0.020 ns (TNS 0.000)
    final router markers: 0

The hold of the input registers is met (fast +0.020 ns), but the release
output registers now stand at the pins, and their data paths cross the slice
from the sequencer and the banks to them: the worst, `stamp_slot[1]` to
`rel_data[35]`, drives 224 fF through an `sg13g2_inv_1` and three
`sg13g2_buf_1` (slew up to 1.6 ns) and misses by 0.541 ns. Global route had
read -0.873 ns, and its repair did not close it.

The change was taken out of the flow again (the run's sign-off was stopped),
so the slice's flow is that of run slice-15. The next attempt places only the
input ports' registers at their pins, whose paths start at a register and
have a whole cycle to the logic, and keeps the output registers beside the
logic that feeds them, where the output budget's long wire is on the pin side.
