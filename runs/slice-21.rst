Run slice-21: release 1.5's slice, with diodes at its SRAMs
============================================================

The slice built by `make -j2 signoff SIGNOFF_FLAGS=--record` in the working
checkout at commit 74be453 (the block diodes), from its RTL, at four threads
for the back end. The RTL, constraints and floorplan are release 1.4's. The
global-route hook placed 111 diodes at the level's input gates and 872 block
diodes (722 SRAM input pins, 150 gates behind SRAM outputs), all within
28.4 um of their pins once legalized; after the repair (12 design buffers,
95 hold buffers) 81 more, where a repair had split a net or moved the first
diode over 50 um away. Antenna repair at global route added 12 diodes and
the detailed route 1.

::

    final slow: setup 0.223 ns (TNS 0.000), hold 0.215 ns (TNS 0.000)    (routed, before the round)
    final fast: setup 1.595 ns (TNS 0.000), hold 0.042 ns (TNS 0.000)
    final router markers: 0
    eco: extracted, 0 slew and 0 capacitance misses, setup 0.223 ns, hold 0.042 ns
    eco: 1 block diodes added for 872 block pins and gates
    final slow: setup 0.220 ns (TNS 0.000), hold 0.219 ns (TNS 0.000)
    final fast: setup 1.595 ns (TNS 0.000), hold 0.042 ns (TNS 0.000)

The timing ECO round had nothing to repair. It added one diode at a pin
whose nearest diode stood 50.2 um away, by the distance test that the rounds
used at commit 74be453; from commit 2c7f7fc a round adds a diode only where a
block pin's net holds none, and the slice of release run top-24 (slice part
slice-22) has no such diode. Sign-off, with `--record`:

::

    SIGNOFF PASS rld_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run slice-18 (release 1.3 and 1.4)
     - run slice-21
   * - setup, slow corner
     - +0.253 ns
     - +0.220 ns (`stamp_slot[1]` to bank 0's command clock gate)
   * - hold, fast corner
     - +0.038 ns
     - +0.037 ns
   * - cell area, wire
     - 367,084 um2, 1.175 m
     - 372,326 um2, 1.183 m
   * - utilization (cells and SRAMs over the core)
     - 52.8%
     - 53.2%
   * - power on the workload
     - 15.60 mW
     - 15.63 mW
   * - static IR drop
     - 0.077%
     - 0.076%
   * - clock insertion and skew (slow), clock slew (typical)
     - 1.95 ns, 0.492 ns, 117.5 ps
     - 1.95 ns, 0.510 ns, 119.4 ps
   * - coverage, mutants
     - 100%, 99.38%, 26 of 30 and 20 of 20
     - 100%, 99.38%, 26 of 30 and 20 of 20

The strict antenna check passes the slice's GDS after its round with no
marker (run record antenna-04).
