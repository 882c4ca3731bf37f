slice-06: wire capacitance at global route
==========================================

The slice was placed and given its tree again for the new port hold budgets
(inputs may change 0.2 ns before the mean clock arrival, outputs must hold
0.4 ns after it) and the 6 ns budget of the test ports. The back end ran as in
slice-05, with five sites kept free beside the east and west sides of every
SRAM and one row past their corners. The global route met setup by 0.29 ns in
the functional mode, but the routed slice missed it on four endpoints::

    final slow: setup -0.057 ns (TNS -0.156), hold 0.170 ns (TNS 0.000)
    g_bank[0].u_bank/g_entry[5].u_gate.u_gate/GATE (sg13g2_slgcp_1)    9.24    9.30   -0.06 (VIOLATED)
    rel_data[31] (output)                   4.75    4.80   -0.05 (VIOLATED)
    rel_data[16] (output)                   4.75    4.79   -0.04 (VIOLATED)
    rel_tag[1] (output)                     4.75    4.76   -0.01 (VIOLATED)

The same endpoints read +0.85 ns and +1.00 ns at global route. Setup came out
worse after extraction, not better as on the earlier runs, because these paths
are long wires. The output register `rel_data[31]` stands 770 um from its pin,
and its Q net also carries the scan connection to `sf_number_q[3]` beside the
pins. Global route gave that net 0.067 pF and extraction 0.162 pF.

We fitted the extracted capacitance of the 970 signal nets longer than 200 um
against their routed length on each layer. The platform's figures, which the
global-route estimate uses, put Metal5 at half of what extraction gives:

.. list-table:: Wire capacitance (fF/um)
   :header-rows: 1

   * - layer
     - platform
     - extracted, nominal
     - extracted, slow corner
   * - Metal2
     - 0.169
     - 0.152
     - 0.170
   * - Metal3
     - 0.183
     - 0.139
     - 0.155
   * - Metal4
     - 0.166
     - 0.117
     - 0.131
   * - Metal5
     - 0.086
     - 0.164
     - 0.183

The repair hook now sets the slow-corner figures before it estimates. With them
the same register path read +0.35 ns at global route against -0.05 ns routed,
so the setup margin of the repair went from 0.05 to 0.40 ns, and the repair
runs whenever a path falls inside it.

The DRC fix of slice-05 needs sign-off to confirm it. No cell is left within
five sites of an SRAM side.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-05
     - slice-06
   * - setup, slow (ns)
     - +0.31
     - -0.057 (TNS -0.156)
   * - hold, slow and fast (ns)
     - +0.21, +0.065
     - +0.17, +0.055
   * - design area (um2), utilization
     - 707,602, 52%
     - 716,287, 53%
   * - detailed route (minutes, four threads)
     - 11
     - 19

Sign-off was not run on this database.
