# Kyushu-RLD

Kyushu-RLD is the return-link burst demultiplexer and aligner of a
beam-hopping payload processor, in IHP SG13G2 at 115.2 MHz. Four port slices
(`rld_slice`, one hardened partition placed four times) take the MF-TDMA
bursts of 32 carriers from the demodulator bank on the west edge, check their
header and CRC-16, stamp them with superframe, slot and beam, hold them for two
slots and release them through a 4x4 crossbar to four output ports on the east
edge. The top (`rld_top`) owns the hopping plans, the slot timing, the
crossbar, the framers with their credit counts, the per-beam counters and the
APB register block.

![Top level after global route, run top-07](runs/top-07.png)

The design is **not signed off**. The trial netlist has been placed at both
levels, the slice has been routed to GDS, and the top has been taken through
global route with no overflow. The top's detailed route and the full sign-off
runs of both levels are open.

## Targets and results

Every figure in the table comes from the RTL of commit 9809850, which has not
changed since, and names the run that made it (runs/README.rst and the record
beside it, which gives the flow of that run). Misses stand in signoff/pending, which is empty after run slice-08. Top figures rest on the slice's abstract, and flat figures on estimated
top parasitics, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core`, slice | 8.68 ns, setup uncertainty 0.26 ns, hold 0.05 ns, 5% OCV | full sign-off run, SIGNOFF PASS: setup +0.14 ns (slow), hold +0.025 ns (fast), both modes | slice-08 |
| `clk_core`, top | as above | global route, no repair: setup +0.08 ns, hold -0.08 ns (slow); on the slice's abstract, so an estimate | top-07 |
| flat timing | both levels, both corners | top after its tree with the routed slice: setup -1.07 ns (a cloned clock gate, since removed), hold -0.08 ns (estimates) | flat-01 |
| release latency | at most 8 cycles | 6 cycles, every uncontended burst (RTL) | bench `test=workload`, `test=shared` |
| throughput | 14.7 Gb/s | 14.747 Gb/s (RTL) | bench `test=workload` |
| slice utilization | 52% | 52.2% (routed slice, cells and SRAMs over the core) | slice-05 |
| outline | 1.5 : 1 rectangle | 3339.84 x 2226.42 um (1.500), trial | top-07 |
| channels between slices | at most 30 um | no gap without top logic (band 223 um and strip 540 um hold the top) | top-07 |
| slice layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, grid as specified, routing check passed | slice-05 |
| top layers | signals to TopMetal1, grid Metal5, TopMetal1, TopMetal2 | signals Metal2 to TopMetal1 at global route, grid as specified | top-07 |
| static IR drop | 1.5% per level | slice 0.062% on `VDD`, 0.055% on `VSS`; top not run | slice-08 |
| size | about 15,000 cells a level, 14 SRAMs | slice 11,179 logic cells at 8 carriers, top 20,748 of its own; 14 SRAMs | slice-02, top-01 |

The slice holds fewer cells than the plan estimated even at the largest
`CARRIERS` (8), and the top more, mostly in its 32 four-way beam counters.
Neither was padded or cut.

## Status

Closed:

- the specification (doc/plan.rst, doc/interface.rst, doc/floorplan.rst) and
  the design review table (doc/design_review.rst), with the second reading's
  cases S1 to S4,
- the full-size RTL of both levels, the reference model with its cases, and
  the testbench: eleven runs pass, 99.8% of lines and 98.5% of branches are
  covered, and the mutant bars are met at both levels,
- constraints by level and mode, and the flow of both levels through
  placement on a designed floorplan, with the stage, floorplan and early
  sign-off checks in CI,
- the slice routed to GDS, whose full `signoff run` gives SIGNOFF PASS (run
  slice-08), and the top through global route with no overflow (run
  top-07),
- the project's own scan shift simulation (every chain of both placed levels
  flushes), four-state reset check, flat timing, slice budget and clock
  scripts.

Open:

- the slice back-end targets live in flow/backend.mk, which the project
  Makefile does not include yet (run them with `make -f Makefile -f
  flow/backend.mk`),
- the top's detailed route, fill and GDS, and the assembled GDS,
- hold at the fast corner in the routed slice and in flat timing, and the
  slice budget misses that flat-01 lists,
- flat timing on the routed top with extracted parasitics,
- the top's own `clk_core` flops all stand in scan chain 4, nearly twice as
  long as chains 0 to 3 (scan-01),
- the top's full `signoff run`,
- RTL freeze is not declared.

Listed weaknesses of the checks are in tb/README.rst (what the testbench does
not check, and the surviving mutants) and in the run records.

## Build and test

The project needs these tools on the machine: `signoff` (the sign-off
command, which judges every level), OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 PDK with its SRAMs in `$PDK_ROOT`, and Python 3 with pytest.

| command | what it does |
|---|---|
| `make test` | the test command: lock check, pytest (model, check scripts), bench and mutants at both levels, the slice flow through global placement with its stage checks, early sign-off of both levels, floorplan check |
| `make slice-place`, `make top-place` | synthesis, floorplan and placement of a level, in build/flow/ |
| `make xcheck` | four-state reset simulation of the RTL in Icarus |
| `make cases` | regenerates the reference cases in tests/cases/ from the model |

build/ is a link to a folder under /var/cache on the development machines, so
that long results survive a fresh checkout. Every stage is redone when the
content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file (`rld_slice*`, `rld_top*`, wrappers) |
| tb/ | the top-level testbench and the four-state reset check |
| model/ | Python reference model and case generator |
| tests/ | reference cases (tests/cases/) and pytest checks |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configuration and hooks of both levels, flow make targets |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification (plan, interface, floorplan) and design review |
| runs/ | run table, run records and layout pictures |
| scripts/ | the project's own checks |
