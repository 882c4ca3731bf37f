slice-04: hold margin at global route
=====================================

The back end of run slice-03 in a flow variant of its own, with the fast SPEF
scaled correctly and the hold margin of the global-route repair raised from
0.03 to 0.10 ns. The repair added 434 hold buffers (+0.5% of the design
area), and the global route met hold at the fast corner by 0.09 ns.

Results
-------

The routed slice still missed hold at the fast corner, by 0.011 ns on one
bank input, and three read data pins of the descriptor table still broke
their capacitance limit, as in slice-03::

    final fast: setup 2.175 ns (TNS 0.000), hold -0.011 ns (TNS -0.011)
    u_descriptors/u_sram/u_macro/A_DOUT[12]    0.06    0.08   -0.01 (VIOLATED)

The same hold path read +0.114 ns at global route. Its net is a few microns
long, and global route took it at twice its routed capacitance, so the SRAM
saw a slower input slew, and the SRAM's hold time falls steeply with a slower
slew:

.. list-table:: `command_data[1]` to `g_bank[0]` `A_DIN[1]`, fast corner
   :header-rows: 1

   * - figure
     - global route
     - routed, extracted
   * - net capacitance (pF)
     - 0.054
     - 0.028
   * - slew at the pin (ns)
     - 0.199
     - 0.109
   * - SRAM hold time (ns)
     - 0.253
     - 0.327
   * - slack (ns)
     - +0.114
     - -0.011

No flop-to-flop path moved that far, so a larger margin everywhere would
mostly buy buffers where none are needed. The repair hook now gives the SRAM
clock pins a hold uncertainty of 0.15 ns while it repairs, in place of the
clock's 0.05 ns, and takes it off again before the constraints are written.

The table's read registers were placed 200 to 250 um from its pins, on the
side of the logic that reads them (`read_data[12]` at (318, 284) for a pin at
(123, 433)). The global-route repair had met the 0.064 pF limit with nothing
to spare, and extraction adds about a tenth. Repair now works to a margin of
25% on capacitance and 20% on slew.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-03
     - slice-04
   * - hold buffers at global route
     - 18
     - 434
   * - setup, slow (ns)
     - +0.29
     - +0.39
   * - hold, fast (ns)
     - -0.014
     - -0.011
   * - capacitance violations
     - 3
     - 3
   * - design area (um2)
     - 699,620
     - 706,413

Not checked here: sign-off, DRC and LVS.
