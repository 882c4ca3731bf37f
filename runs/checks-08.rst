checks-08: new checks seen to fail
==================================

Three checks came with the work on release 1.2. Each was run once on an input
that it must reject.

The top's GDS and the slice it merges
-------------------------------------

A stage now records the hash of each input beside the files it wrote
(flow/scripts/stage.py), and the hand-off's top part checks that the top's GDS
stage read the slice GDS that the slice part hands over
(`stage.py --check-input`). It was run in a scratch folder on a stage whose
command copies its input, as the GDS merge takes the slice's::

    $ stage.py --stamp gds.stamp --check-input in.gds
    [exit 0]
    (in.gds changed after the stage ran)
    $ stage.py --stamp gds.stamp --check-input in.gds
    stage gds: in.gds differs from the file that stage gds read
    [exit 1]
    (the stage runs again)
    $ stage.py --stamp gds.stamp --check-input in.gds
    [exit 0]
    (a record written before inputs were recorded)
    $ stage.py --stamp old.stamp --check-input in.gds
    stage old: old.sha256 lists no input: stage old ran before stages recorded their inputs, or was given none, so run it again
    [exit 1]

The stamps of the new and the earlier stage.py are equal for the same inputs
and command, so no stage runs again for the change itself. Every top GDS
stage does run again once, since the slice GDS is a new input of it. The
check has not yet run on a built top, whose GDS stages were not reached in
this build.

Cells of the top by kind
------------------------

scripts/top_cells.py counts a database's cells by the step that made them
and fails above a count per kind. On the slice after its clock tree, with a
limit of no hold buffer::

    hold buffers         176        2874
    fail: hold buffers: 176 cells, more than 0
    TOP CELLS FAIL

With sign-off's power/instances.tsv of the routed release 1.0 slice, built
again here (`signoff run signoff/rld_slice.toml --only power`, 15.456 mW as
in run slice-14), it shares out the whole figure: SRAMs 2.369 mW, clock buffers 3.630, clock gates 0.177, registers
6.722, hold buffers 0.159, repair buffers 0.085, logic 2.314.

Span of the top's tree
----------------------

The clock report takes `--span-limit` (`CLOCK_SPAN_LIMIT`, 0.40 ns for
release 1.2). It was not run on release 1.1's routed top in this build,
which had not reached it. A later build of commit 4f98009 ran it there
(`make clock-report STA_TOP_STAGE=eco11/6_final STA_SLICE_STAGE=eco11/6_final
CLOCK_SPAN_LIMIT=0.40`, flat, slow corner, extracted), and it fails as it
must::

    span: the top's registers 3.596 to 4.374 ns, 0.778 ns (limit 0.400)
    span: u_slice0 registers mean 3.764 ns
    span: u_slice1 registers mean 3.791 ns
    span: u_slice2 registers mean 3.856 ns
    span: u_slice3 registers mean 3.708 ns

    fail: span: the top's registers span 0.778 ns, over 0.400
    CLOCKS FAIL
