Run 13: timing models at least as pessimistic as sign-off
=========================================================

With the scripts of commit ``6c2c81f``: ``make views``, ``make views-check``,
``make views-check-fault`` and ``make views-check-model-fault`` on run 12's
build (release 1.1's layout, not rebuilt), then ``make lane-table`` and
``make integration-figures`` naming run 12. The layout, the netlist, the
SPEF and the constraints are those of release 1.1, and the lane table and
the clock, port and power tables came out unchanged. Only the Liberty models
changed.

Cause
-----

Release 1.1's models were write_timing_model's output as it stands. Placed
alone in a top under the block's constraints, they read the requestor inputs
up to 0.206 ns above sign-off at the slow corner. A path through one port of
each kind showed what the arcs left out:

- Input setup and hold arcs are single values of nominal delay. Sign-off
  takes the data 5% late and the capture clock 5% early for setup, and the
  other way round for hold. On ``core0_wr_valid`` (2.65 ns of data, 1.66 ns
  of clock insertion at the slow corner) that is 0.22 ns, and its model read
  0.200 ns above sign-off.
- Clock-to-output arcs are nominal, and the top's 5% derates then cover
  them. The forwarded clock's arc, though, read about 90 ps above the
  ``ck_out`` latency that sign-off times, which made the DRAM commands'
  setup up to 86 ps optimistic.
- The constraints' ``sg13g2_buf_4`` drives the routed net of each input in
  sign-off, and the model's pin capacitance at the top. On the long scan and
  reset nets it read 75 ps faster at the top (``scan_in[4]``: 0.444 ns in
  sign-off, 0.369 ns at the top).
- The old check compared two ports of each interface, and allowed 50 ps plus
  5% of the delay inside the block.

Fix
---

write_timing_model now only gives the list of arcs and the table shapes. For
each arc, ``flow/model_arcs.tcl`` times the block's worst path again in the
same session, with sign-off's derates and driving cells: late data against
early clock for setup, early data against late clock for hold, and the late
and the early clock-to-output at sign-off's port load. ``scripts/model_libs.py``
writes a late and an early model of each corner from them, places the first
pair in a top, and adds the driver difference of each input's data and clock
pin wherever the top would read better than the block. The chip reads the
late model for setup and the early one for hold, and sets the block's own
cell derate to 1.0.

The check now times every port check that has an arc, setup and hold at all
three corners (1,794 a corner), against sign-off's figure for the same path,
or the routed netlist's where sign-off does not list that path. A model slack
more than 10 ps above it fails.

Result
------

::

    model_libs: slow: 3770 arc tables written into the late and early models, 1921 moved for the input drivers, by 0.074 ns at most
    model_libs: fast: 3770 arc tables written into the late and early models, 1928 moved for the input drivers, by 0.080 ns at most
    FIGURE liberty_paths_optimistic all 0.000 max 0.000 pass
    RESULT views_check pass

Sign-off's slack less the model's, least and most over every port check of
each interface (ns). Release 1.1's figures come from the same check on the
models that write_timing_model wrote in this run, which are release 1.1's,
in a top with the chip's 5% derates left on the block's arcs as release 1.1's
notes had it.

============== =========== =================== ==================
interface      check       release 1.1         release 1.2
============== =========== =================== ==================
requestor      setup, slow -0.206 to 0.190     0.000 to 0.172
requestor      hold, fast  -0.071 to 0.070     -0.004 to 0.076
register       setup, slow -0.093 to 0.049     0.000 to 0.044
register       hold, fast  -0.022 to 0.011     0.000 to 0.019
commands       setup, slow -0.086 to 0.044     0.028 to 0.028
commands       hold, fast  0.022 to 0.064      0.012 to 0.013
write lanes    setup, slow 0.150 to 0.179      0.145 to 0.174
write lanes    hold, fast  0.068 to 0.079      0.066 to 0.077
read lanes     setup, slow -0.082 to -0.049    0.000 to 0.006
read lanes     hold, fast  -0.022 to -0.018    0.000 to 0.000
resets, scan   setup, slow -0.189 to 0.165     -0.009 to 0.171
resets, scan   hold, fast  -0.085 to 0.082     -0.004 to 0.076
============== =========== =================== ==================

Under the new rule, release 1.1's models fail 2,872 of the 5,382 port checks.
The release 1.2 models fail none. The largest remaining optimism, 9 ps on
``scan_in[9]`` and ``scan_in[13]``, comes from the check's top, which moves
each budget by the mean clock arrival where sign-off counts it from the
register nearest the mean. The pessimism that stays is the shared clock path
that sign-off credits and a model cannot: the requestor outputs against a
register inside the block (0.17 ns), ``ck_out`` and the command registers
(28 ps), and a lane's data and strobe (0.145 to 0.174 ns). The integration
notes set the lane arcs aside for the chip and give the pin-to-pad margin
that the lane table leaves.

With the model fault, setup arcs of ``core0_wr_valid`` 50 ps short, the check
failed at that pin at all three corners and nowhere else::

    MISS timing: Liberty setup slack at core0_wr_valid (slow) is 0.424, 0.050 above the sign-off figure 0.374
    FIGURE liberty_paths_optimistic all 3.000 max 0.000 fail

The layout part and its fault case, and the netlist part (within 0.006 ns of
sign-off's worst slack in both modes at every corner), gave what they gave
on run 12.

Not checked
-----------

The models hold for sign-off's input drivers and clock slews. The check arcs
are single values, so a chip that drives the pins more weakly, or with a
slower clock edge, reads them better than they are. The views were not used
at a chip top.
