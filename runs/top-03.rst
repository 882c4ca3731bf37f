top-03: first global route of the top
=====================================

Placement of top-02 went through the tree and into global route with the
plans stacked in the north of the strip. Placed timing was +0.97 ns (a beam
counter's four-way add). After the tree the flow's own view had 5,146
endpoints short, among them `scan_en` into the clock gates' SCE (free in the
flow's SDC) and the APB read data, which the post-tree repair did not close.
The registers' mean clock arrival was 3.61 ns at the slow corner, the tree
having been balanced against the slices' views. Global route did not
converge. After three rounds of 30 extra iterations it was stopped. The fifth
iteration's report held 20,000 congested gcells and an overflow of 28,419,
most of it at edges that have no capacity at all::

    violation type: Horizontal congestion
    	srcs: net:u_beam_counters/increment\[63\] net:net13132
    	comment: capacity:0 usage:2 overflow:2
    	bbox = (1260.0000, 712.8000) - (1267.2000, 720.0000) on Layer -

That gcell lies 140 um inside `u_slice1`: the router detoured over the slices,
whose abstract blocks every layer, because the cross was full. A trial on the
same database with smaller adjustments (0.3 on Metal2, 0.2 on Metal3, 0.1
above) ended at an overflow of 2,986 after ten iterations, at 32% overall
usage, most of it vertical (Metal4 1,560, TopMetal1 683).

.. list-table:: Trial global route on the top-03 tree
   :header-rows: 1

   * - layer
     - resource
     - demand
     - overflow
   * - Metal2
     - 277,260
     - 113,547
     - 384
   * - Metal3
     - 379,854
     - 184,358
     - 159
   * - Metal4
     - 360,221
     - 85,587
     - 1,560
   * - Metal5
     - 448,761
     - 100,607
     - 200
   * - TopMetal1
     - 61,250
     - 6,877
     - 683

Usage is low and the overflow local, so the floorplan and not the die size
is at fault. Plan B stood in the strip at the height of the north slices' pin
groups (y 1545 to 1812 um), leaving 31 um on each side of it for their feed
registers and for every vertical net between those pins and the band, and
blocking Metal1 to Metal4 in between. Fix for the next run: the plans go to
the two ends of the strip, A near the north edge and B near the south edge,
each beyond the slices' pin groups with a channel of 60 and 80 um to its edge
for the north and south pins, and the top places at a target density of 0.50
in place of 0.55.
