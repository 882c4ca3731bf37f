top-01: first top floorplan and placement
=========================================

The first top (20,748 logic cells without ABC buffers, 6,639 flops) on the
slice-01 abstract, in a die of 3139.20 x 2092.80 um with a band of 181.44 um
and a strip of 473.28 um. Placement met timing with ideal clocks (+0.97 ns,
crossbar FIFO head requests to the arbiter), and the floorplan check passed
everything but one rule.

.. figure:: top-01.png

   Top after placement: slices in the corners, the plans in the north of the
   strip, the top's cells in the band and the strip.

flow/scripts/slice_reach.py measured the distance from each slice pin to the
register at the other end, and two things were wrong::

    u_slice0  receive          1730.0 um  rx_data[2] to feed_rx_data\[98\]$_DFF_PN0_
    u_slice3  slot             1477.5 um  sf_number[19] to feed_sf_number\[19\]$_DFF_PN0_
    u_slice0  reset            1635.2 um  rst_n to _5087_

- Synthesis had merged the four slice reset registers into one
  (`g_slice_reset[0].u_retime.stage` drives all four `rst_n`), and the four
  copies of the slot fan-out registers too, since their inputs are equal. The
  frontend gives every instance a module of its own (`NAME$PATH`), so the
  synthesis script's count of copies found one of each. Fix: copies are
  counted by the name before the `$`, and every module with copies stays whole.
- Nothing held the feed registers next to their slice: the placer spread them
  along the 1.7 mm receive path. Fix: each slice's input drivers are fenced in a
  region along its pin group (flow/rld_top/floorplan.tcl).

The floorplan check also found that the slices' pin groups stood 1.32 um
further from the die centre in the north than in the south, because the core
was 0.66 um off the die centre vertically. The next outline centres it.
