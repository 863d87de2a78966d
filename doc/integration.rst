Integration notes
=================

kulan_ddrc is one flat hard block. The chip places it with its requestor pins
against the fabric on the north side, its DRAM pins against the pad ring on
the south side, and its register, clock, reset and scan pins on the east side. The behaviour at
the pins is in "Interface of kulan_ddrc".

Views
-----

``make views`` builds the hand-off views of the final (ECO) layout in
``build/views/``. None of them is committed.

============================ ====================================================
file                         contents
============================ ====================================================
``kulan_ddrc.gds``           layout, with the SRAMs' own layout merged
``kulan_ddrc.lef``           abstract, occupied layers blocked
``kulan_ddrc_slow.lib``,     timing model of the functional mode at each corner,
``_typ.lib``, ``_fast.lib``  on the extracted parasitics
``kulan_ddrc.v``             routed netlist
``kulan_ddrc.spef``          extracted parasitics (nominal rules)
``kulan_ddrc_func.sdc``,     flat constraints of each mode
``kulan_ddrc_shift.sdc``
============================ ====================================================

Each timing model is written in an OpenROAD session of its own. With several
corners loaded, the fast model would get the slow corner's clock-to-output,
which hides hold misses at the top. The models leave out the input driving
cell of the block's constraints, since the chip's own drivers replace it, and
the clock source latency, so the chip adds its own tree's latency.

Clocks and resets
-----------------

``clk_core`` must be 137.5 MHz in functional mode and at most 25 MHz in shift.
It enters at the middle of the east edge and its insertion delay inside the
block is budgeted at 2.7 ns, so the chip's tree can balance the block against
the fabric on the same pad. ``clk_reg`` is 25 MHz and asynchronous to it.

The block forwards ``ck_out`` and ``dqs_out[4:0]`` itself, each ``clk_core``
divided by four, so the chip only routes them to the pads with matched delays
per lane. The read strobes ``dqs_in[4:0]`` come back from the pad ring as
clocks of unknown phase.

``rst_core_n`` and ``rst_reg_n`` may be asserted asynchronously. Each is
released inside the block through a two-stage synchronizer, which
``scan_mode`` bypasses. After ``rst_core_n`` the DRAM init sequence must be run
again through the register port.

Port budgets
------------

================ ===================================================
pins             budget
================ ===================================================
``core*``        3.3 ns input and output delay against ``clk_core``
``reg_*``        20 ns against ``clk_reg``
``ddr_*``        valid 10 ns before and after each ``ck_out`` rising edge at the pins
write lanes      DQ, DM and enables within 0.4 ns of the lane's strobe, designed
                 one-cycle offset removed
read lanes       DQ valid 2.2 ns before and after each strobe edge at the pins
scan             a quarter of the shift clock's period
================ ===================================================

Drivers and loads assumed: ``sg13g2_buf_4`` on every input, 30 fF on the
DRAM-side outputs and 10 fF elsewhere.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS. TopMetal2 is
free for the chip. The SRAMs' array supply is joined to VDD inside the block.
The static IR drop limit is 3% per rail for the block alone, so the chip's
share of its own grid comes on top.

Bring-up
--------

Program TIMING0, TIMING1, GATE and EMRS, then write INIT_START and wait for
STATUS.init_done. Requests may be sent before that and wait in the queues.
GATE_OFFSET of each rank is chosen from the round trip between the ``ck_out``
pin and the ``dqs_in`` pin, as "Interface of kulan_ddrc" shows under Read data and the read gate. A burst of
STROBE_ERRORS after bring-up usually means a wrong offset.
