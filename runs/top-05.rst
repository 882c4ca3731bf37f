top-05: turned plans, and a wider cross
=======================================

The plans were turned (R90) and set in the middle of the strip's ends, so that
they block 191 um of the strip's 478 and leave its sides to the slice pins'
traffic. Three failures followed before the top placed again.

- The grid had sparse Metal5 straps in the cross, for a mesh between the
  TopMetal1 straps. With the plans turned they left the rails between the
  plans and the east slices unconnected::

      [WARNING PDN-0178] Remaining channel (1736.1600, 355.1000) - (1875.3600, 370.6600) on Metal1 for nets: VDD
      [ERROR PDN-0179] Unable to repair all channels.

  The Metal5 straps were dropped. The turned plans' Metal4 supply pins run
  east-west and the TopMetal1 straps cross them, as for the slice's table.
- Detailed placement failed with 812 overlaps and 401 cells off the site grid
  (`DPL-0033`), most of them around the plans. Turned, a plan's pin edge and
  the keep-out beside it no longer fell on the 0.48 um site grid, so the rows
  that start there were off it. This was found only two runs later (below).
  Meanwhile plan B moved from 60 to 121 um from the south edge, to give the
  APB side of the register block room under it.
- Then a single receive pipeline register of slice 2 stayed where global
  placement had put it, 223 um inside `u_slice2`, beside plan A::

      [INFO DPL-0035]  g_rx\[2\].u_pipeline/out_data\[2\]$_DFF_PN0_
      [ERROR DPL-0036] Detailed placement failed.

  The columns beside the turned plans were 143 um wide, and the cells that
  serve the north slices' pins filled them.

Together with the overflow of runs top-03 and top-04 at the junction of the
band and the strip, this showed a cross too narrow for the top's logic at the
centre of the die. The band grew from 48 to 59 rows (181.44 to 223.02 um),
which through the aspect ratio widens the strip from 478.08 to 540.48 um: die
3339.84 x 2226.42 um (+3.9% in area), cross 1.81 mm2 in place of 1.54.

On the wider cross, detailed placement failed once more, with 623 cells off
the site grid, and its improver stopped with `bad optional access`. The plans'
pin edges now land on the site grid, and the improver is off for the top
(`ENABLE_DPO = 0`).
