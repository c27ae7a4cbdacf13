============================
Khulna-IME integration notes
============================

Khulna-IME goes into the modem top as one hard block, ``ime``, with its ports on all four edges and its supply
taken from its own M9 straps. These notes give what you need to place it, feed it and time it. The ports and
registers are specified in the Khulna-IME interface specification, and the design, clocking and floorplan in
the Khulna-IME specification.


Hand-off views
==============

The Makefile builds the views below under ``build/flow/RUN/results/asap7/ime/base/``, where ``RUN`` is ``main``
unless you set it, and ``make handoff`` gathers them with the LEF abstract and the Liberty models in
``build/handoff/``. It needs only the
checkout, the installed OpenROAD flow scripts and the ASAP7 kit. The SRAM power assumption that goes with the
views is given under SRAM power.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - View
     - File
     - Target
     - Contents
   * - GDS
     - ``6_final.gds``
     - ``make gds``
     - The routed layout with fill. The kit has no layout for the two SRAM macros, so their cells are empty.
   * - Netlist
     - ``6_final.v``
     - ``make gds``
     - The final netlist with scan chains, clock tree and repair buffers, without physical-only cells.
       ``make synth`` writes the synthesized netlist ``1_2_yosys.v``, before the scan swap.
   * - SPEF
     - ``6_final.spef``
     - ``make gds``
     - One extraction with the kit's rules, made at the end of the flow.
   * - SDC
     - ``constraints/ime.sdc`` and ``6_final.sdc``
     - ``make gds`` for the copy
     - The source constraints for both modes, and the flow's copy at the final stage.
   * - LEF
     - none
     - none
     - ``make handoff`` writes ``ime.lef`` with write_abstract_lef.
   * - Liberty, SS and FF
     - none
     - none
     - ``make handoff`` writes ``ime_ss.lib`` and ``ime_ff.lib`` for setup and ``ime_ss_min.lib`` and
       ``ime_ff_min.lib`` for hold, each pair in a session of its own corner. You read the pair of a corner
       with ``read_liberty -max`` and ``read_liberty -min``.

``constraints/ime.sdc`` gives the mode named by ``SIGNOFF_MODE`` (``func`` or ``shift``). Without it, it gives the
flow's own mode, in which ``test_mode`` and ``scan_en`` are left free, and ``6_final.sdc`` is written in that mode.
The file reads the sign-off command's ``sdc.tcl`` to find the mean clock arrival, so it needs that command
installed.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - Requirement
   * - ``clk``
     - 1105.92 MHz (904.2 ps) in ``func``, 100 MHz in ``shift``. The block is timed with 27 ps of setup and 10 ps
       of hold uncertainty, which must cover the jitter of the clock that you deliver.
   * - ``cfg_clk``
     - 245.76 MHz (4.069 ns) in ``func``, 100 MHz in ``shift``. Asynchronous to ``clk``. Timed with 120 ps of
       setup and 10 ps of hold uncertainty.
   * - ``rst_n``
     - Active low and asynchronous to ``clk``. Hold it low for at least 4 cycles of ``clk``, with ``clk``
       running. The path from the port to its synchronizer is bounded to 904.2 ps.
   * - ``cfg_rst_n``
     - Active low and asynchronous to ``cfg_clk``. Hold it low for at least 4 cycles of ``cfg_clk``, with
       ``cfg_clk`` running. Bounded to 904.2 ps like ``rst_n``.

Each reset is synchronized in its own domain by two flip-flops, and either domain can be reset alone. The
interface specification, section Resets, gives the edges at which the ready, valid and acknowledge outputs are 0
around a reset. In ``shift`` both clocks run at 10 ns and ``test_mode`` passes each reset port straight to its
domain.


Port budgets
============

Every port of the four interfaces is registered at the edge where it enters or leaves. The input and output delays
below are the time that the top takes outside the block. They count from the mean arrival of the block's own clock
at its registers in the layout, not from the clock port. The minimum delay of every port is 0. Every port is
driven by a ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 14 14

   * - Interface
     - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - RE input
     - ``re_valid``, ``re_data``, ``re_tag`` in, ``re_ready`` out
     - ``clk``
     - 407
     - 407
   * - Estimate writes
     - ``ce_valid``, ``ce_we``, ``ce_addr``, ``ce_carrier``, ``ce_subframe``, ``ce_burst``, ``ce_first``,
       ``ce_last``, ``ce_data`` in, ``ce_ready`` out
     - ``clk``
     - 497
     - 497
   * - Reports
     - ``rpt_ready`` in, ``rpt_valid``, ``rpt_data`` out
     - ``clk``
     - 452
     - 452
   * - Registers
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` in, ``cfg_ack``, ``cfg_rdata`` out
     - ``cfg_clk``
     - 1630
     - 1630
   * - Scan, chains 0 to 6
     - ``scan_in[6:0]`` in, ``scan_out[6:0]`` out
     - ``clk``
     - 4000 in ``shift``, 361.7 in ``func``
     - 4000 in ``shift``, 361.7 in ``func``
   * - Scan, chain 7
     - ``scan_in[7]`` in, ``scan_out[7]`` out
     - ``cfg_clk``
     - 4000 in ``shift``, 1627.6 in ``func``
     - 4000 in ``shift``, 1627.6 in ``func``

In ``shift`` the functional ports keep their ``func`` delays, since scan shift still clocks their registers.
Outside ``shift`` the scan ports keep 40% of their clock's period. ``test_mode`` and ``scan_en`` are held
constant in each mode and have no budget.

The Liberty models are measured with the drivers and loads above. A stronger driver on ``clk`` or ``cfg_clk`` gives
a sharper clock edge than the models assume, and the block's outputs then switch earlier than the models show.
With ``BUFx6f_ASAP7_75t_L`` on every input, the models read up to 11.2 ps more hold slack at the outputs than
flat timing at SS and 4.2 ps at FF, and with 4 fF on every port as well, 17.2 and 9.7 ps. Keep that margin at
the block's outputs, or time them flat.


Pins
====

``flow/pins.tcl`` gives each group of ports an edge and a span, and the placer chooses each pin's position within
its span at global placement, so the final layout holds the positions that count. Pins on the west and east edges
are on M4, and pins on the north and south edges on M5. The spans below are those of the present floorplan (die
181.44 x 120.96 um), measured from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40

   * - Edge
     - Ports
     - Layer
     - Span
   * - West
     - ``re_`` (137 pins)
     - M4
     - The whole edge
   * - North
     - ``ce_`` (216 pins)
     - M5
     - Over the three estimate macros, from the west side of ``u_ce_nbr0`` to the east side of ``u_ce_srv``
       (x from 27.9 to 63.8 um)
   * - East
     - ``rpt_`` (34 pins)
     - M4
     - From the die's bottom to one halo below the report RAM (y from 0 to 76.8 um)
   * - South
     - ``clk``
     - M5
     - Within 2 um of the middle of the edge (x from 88.7 to 92.7 um), where the block's clock tree starts
   * - South
     - ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``cfg_``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out`` (98 pins)
     - M5
     - The whole edge

The spans follow the macros, so they move when the outline is derived again at RTL freeze.


Power
=====

The block has two rails, ``VDD`` and ``VSS``, and its supply pins are its M9 straps. The standard cells take
their supply from rails on M1 and M2, which stacks of vias join to M7 straps under the M9 straps. The macros' M4
supply pins are joined to the M7 straps in the same way. The M7 straps join the M8 straps, and the M8 straps
the M9 straps, where they cross.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 42

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M9
     - vertical
     - 1.0
     - 6.48
     - One ``VDD`` and one ``VSS`` strap in each pitch, so that each 8.36 um macro has a whole strap of each rail
       over it. These are the block's supply pins.
   * - M8
     - horizontal
     - 1.2
     - 10.8
     - One ``VDD`` and one ``VSS`` strap in each pitch. They tie the M9 straps together across the die.
   * - M7
     - vertical
     - 0.544
     - 6.48
     - One under the centre of each M9 strap, on the same rail. They carry the rails and the macro pins up to
       M8, so that no via stack passes through an M8 strap of the other rail.

The IR analysis assumes that the modem top feeds the block through bumps over its M9 straps. Each rail's bumps
stand 50 um apart in rows 50 um apart, with a 16 um pad. Measured from the die's lower-left corner, the ``VDD``
bumps are at (25 + 50i, 25 + 50j) um and the ``VSS`` bumps at (50 + 50i, 25 + 50j) um, for every i and j that fall
on the die. The feed points are the segments of the rail's M9 straps under each pad. Every strap of the rail whose
centre line lies within 8 um of the bump's x takes a point on that centre line at the bump's y, 8 um below it and
8 um above it, wherever the strap reaches. ``make sources`` prints the points from the floorplan in the form that
the sign-off configuration takes, and the present floorplan gives 54 points on ``VDD`` and 42 on ``VSS``. The
modem top places the real bumps. If they stand elsewhere, the points and the IR result must be made again.

The static drop is at most 3% of the supply on each rail, measured from those feed points. That is the block's
own share. The drop in the modem top, from its bumps down to the M9 straps, adds to it, so the two levels share
the modem's limit and the top must leave the block its 3%.


SRAM power
==========

Each of the eight macros is counted at 2.5 mW at full activity, 20 mW for the block, in the power and IR
analysis. Every power or IR figure that rests on this is an estimate. The kit's macro Liberty gives every clock
edge 1.345 pJ on each clock pin, about 6 mW a macro at 1105.92 MHz, which would count on top of the 2.5 mW.
``make views`` therefore writes run-time copies of the two macro Liberty files with that clock-pin energy
removed, and the power and IR analysis reads them. The timing tables are unchanged. The macro Liberty has a
typical view only, so paths through the macros are timed with a 10% derate, and their figures are estimates
too.


Scan
====

The design is full scan, on eight chains that are stitched by location after global placement. The macros are not
scanned.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Ports
   * - 0 to 6
     - ``clk``
     - ``scan_in[6:0]``, ``scan_out[6:0]``, the compute domain shared evenly from west to east
   * - 7
     - ``cfg_clk``
     - ``scan_in[7]``, ``scan_out[7]``, the configuration domain

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - Normal operation. The scan ports are unused.
   * - ``shift``
     - 1
     - 1
     - Both clocks at 10 ns. Every clock gate is open, the reset synchronizers are bypassed, and the chains shift.

No chain mixes the two clocks. ASAP7's scan flip-flop has only an inverted output, so a chain of an odd number
of flip-flops returns its pattern inverted.


What the top must not do
========================

* Gate ``clk`` or ``cfg_clk`` with an enable taken from a port of the block. The block gates its own units from
  their own state, and it needs both clocks running to finish a handshake between the domains, to drain a burst
  and to act on a reset.
* Assume any phase or frequency relation between ``clk`` and ``cfg_clk``. They are asynchronous, and every
  crossing between them is inside the block. Drive ``cfg_`` from logic on ``cfg_clk`` only, and ``re_``,
  ``ce_`` and ``rpt_`` from logic on ``clk`` only.
* Stop a domain's clock during its reset, or release a reset before its minimum length.
* Drive ``test_mode`` or ``scan_en`` to 1 outside scan test. ``test_mode`` bypasses the reset synchronizers.
* Route signals across the block. Its signals use M1 to M7 and its supply straps M7 to M9.
