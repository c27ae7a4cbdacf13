============================
Khulna-IME integration notes
============================

Khulna-IME goes into the modem top as one hard block, ``ime``, with its ports on all four edges and its supply
taken from its own M9 straps. These notes give what you need to place it, feed it and time it. The ports and
registers are specified in the Khulna-IME interface specification, and the design, clocking and floorplan in
the Khulna-IME specification.


Hand-off views
==============

``make signoff`` builds run ``main`` to GDS and runs the ECO round on it (run ``main_eco``, release 1.1's
layout), applies ECO 1 to that database (``make eco1``, run ``main_eco1``, release 1.2's layout) and ECO 2 to the
result (``make eco2``), and signs off run ``main_eco2``, which is release 1.3. ``make handoff`` writes the views
below from the final database of ``main_eco2`` into ``build/handoff/`` and checks them, and
``make handoff RUN=main_eco1`` or ``RUN=main_eco`` writes those of release 1.2 or 1.1 into a folder of its own. It needs only the checkout, the installed OpenROAD flow scripts, the ASAP7 kit and
the sign-off command. The SRAM power assumption that goes with the views is given under SRAM power.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``ime.gds``
     - The routed layout with fill. The kit has no layout for the two SRAM macros, so their cells are empty.
   * - ``ime.lef``
     - The abstract from write_abstract_lef, with the die outline, the signal pins and the M9 supply straps as
       pins.
   * - ``ime.v``
     - The final netlist with scan chains, clock tree and repair buffers, without physical-only cells.
   * - ``ime_ss.spef``, ``ime_ff.spef``
     - The extraction with the kit's rules. The kit has one set of rules, so both files hold the same
       parasitics.
   * - ``ime_ss.lib``, ``ime_ff.lib``
     - Timing models for setup (late delays) at SS and FF.
   * - ``ime_ss_min.lib``, ``ime_ff_min.lib``
     - Timing models for hold (early delays). Read each corner's pair with ``read_liberty -max`` and
       ``read_liberty -min``.
   * - ``ime_func.sdc``
     - The functional constraints, with the port delays counted from the reference registers of the layout.
   * - ``ime_power.txt``
     - The SRAM power assumption of the power and IR figures.

Each corner's models are written in a session with only that corner loaded. write_timing_model supplies the
arcs, and every check and clock-to-output value is then measured flat in the same session, with the drivers,
loads and 5% derates of the port budgets below. ``make handoff`` runs two checks on the views:
scripts/handoff_check.py holds the names, pins, area and outline of the views to the netlist, and
scripts/model_check.sh times every port group at SS and FF from the models and flat from ``ime.v`` and its
SPEF, and fails where a model reads more than 5 ps more slack than flat timing.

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

The timing models carry the block's clock insertion in their arcs, so the top balances its tree to the
block's clock pins with the latencies of the release that you integrate. The table gives those of release 1.2,
the arrivals at the register clock pins of its layout, with sign-off's extraction and the 5% derate, from
scripts/targets.sh on ``main_eco1``, with release 1.1's beside them. ECO 1 added 49 flip-flops behind existing
clock gates and moved the arrivals by at most 1.7 ps (the latest ``cfg_clk`` pin at SS). ECO 2 adds no clock
sink and leaves the clock wires as they were, and scripts/targets.sh on ``main_eco2`` read the same arrivals, so
the table holds for release 1.3 too.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Clock
     - SS, release 1.2 (ps)
     - FF, release 1.2 (ps)
     - SS, release 1.1 (ps)
     - FF, release 1.1 (ps)
   * - ``clk``
     - 320.5 to 358.0, mean 335.8 (macro pins 379.3 to 407.7)
     - 181.6 to 212.8, mean 192.8 (macro pins 212.6 to 241.0)
     - 320.2 to 357.5, mean 335.5 (macro pins 378.8 to 407.4)
     - 181.4 to 212.7, mean 192.6 (macro pins 212.4 to 240.9)
   * - ``cfg_clk``
     - 240.4 to 252.7, mean 245.3
     - 132.2 to 143.2, mean 136.9
     - 240.5 to 251.0, mean 245.1
     - 132.2 to 143.2, mean 136.7

The macro clock pins of ``clk`` arrive 30 to 80 ps after the registers' mean by design. Each reset is synchronized
in its own domain by two flip-flops, and either domain can be reset alone. You may stop either clock, low and
without a short pulse, outside its domain's reset. The block then waits, and the status bound counts from when both
clocks run again. The interface specification, section Resets, gives the edges at which the ready, valid and
acknowledge outputs are 0 around a reset. In ``shift`` both clocks run at 10 ns and ``test_mode`` passes each reset
port straight to its domain.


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
a sharper clock edge than the models assume, and the block's outputs then switch earlier than the models show. With
``BUFx6f_ASAP7_75t_L`` on every input, release 1.1's models read up to 10.6 ps more hold slack at the outputs than
flat timing at SS and 4.0 ps at FF, and with 4 fF on every port as well, 16.4 and 9.3 ps. Keep that margin at the
block's outputs, or time them flat.


Pins
====

``flow/pins.tcl`` gives each group of ports an edge and a span, and the placer chooses each pin's position within
its span at global placement. Pins on the west and east edges are on M4, and pins on the north and south edges on
M5. The table gives where the pins of release 1.1 lie, from scripts/pin_spans.tcl on the final database of
``main_eco``, measured from the die's lower-left corner (die 181.44 x 120.96 um). ECO 1 moves no port or pin,
and the frozen check of release 1.2's sign-off holds ``main_eco1`` to the pins of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 14 32

   * - Edge
     - Ports
     - Layer
     - Allowed span
     - Pins of release 1.1
   * - West
     - ``re_`` (137 pins)
     - M4
     - the whole edge
     - y from 49.45 to 62.51 um
   * - North
     - ``ce_`` (216 pins)
     - M5
     - x from 27.9 to 63.8 um, over the three estimate macros
     - x from 43.12 to 63.76 um
   * - East
     - ``rpt_`` (34 pins)
     - M4
     - y from 0 to 76.8 um, below the report RAM
     - y from 58.86 to 62.03 um
   * - South
     - ``clk``
     - M5
     - x from 88.7 to 92.7 um
     - x = 90.73 um
   * - South
     - ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_en``, ``test_mode``
     - M5
     - the whole edge
     - x = 91.02, 92.46, 89.10, 93.71 and 94.28 um
   * - South
     - ``cfg_`` (77 pins), ``scan_in`` and ``scan_out`` (16 pins)
     - M5
     - the whole edge
     - x from 0.78 to 94.67 um

The clock pin stands near the middle of the south edge, where the block's clock tree starts. The allowed spans
follow the macros, so they move if the outline is ever derived again.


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
of flip-flops returns its pattern inverted. ECO 1 adds 33 flip-flops to chains of the compute domain and 16
inside chain 7 without stitching the chains again, so in release 1.2 the compute chains can differ in length by
up to 34 flip-flops. The Khulna-IME specification, section Scan, gives the bounds.


Release and open items
======================

These notes describe release 1.3, run ``main_eco2``. It is release 1.2 (commit d2f2abb, run ``main_eco1``) with
ECO 2, which makes ``re_ready`` fall at the edge at which a release request sets ``releasing`` (the interface
specification, Commands) and changes no port or pin. Release 1.2 is release 1.1 (commit 545a26f, run
``main_eco``) with ECO 1, which adds the clamp count below. ``make signoff`` builds both ECOs on release 1.1's
database and signs off release 1.3. It passed sign-off under signoff/ime_eco2.toml (29 checks, goals 12 of 12)
with every project script, and its hand-off views passed both of their checks (every model within 0.05 ps of flat
timing at SS and at FF). Its setup slack at SS is +12.461 ps and its hold slack at FF +10.034 ps, as in release
1.2, the static drop peaks at 2.63% on ``VSS`` and 1.77% on ``VDD``, and the workload power is 37.17 mW.


Clamp count
-----------

Release 1.2 gives a new field in the ERRORS register (0x003). The interface specification, section Clamped adds,
gives its rules.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Register
     - Field
     - Contents
   * - ERRORS (0x003)
     - [15:0]
     - Protocol-error beats, as in release 1.1
   * - ERRORS (0x003)
     - [31:16]
     - Beats whose add into their covariance set clamped at least one of its four values. Reads 0 in release
       1.1.

A beat counts once, however many values clamped. The count holds at 0xFFFF, and only a compute reset clears it. A
read does not clear it, and neither does a configuration reset. A nonzero count means that at least one set was
clamped, so the SINR reported from that set rests on saturated values. Software that expects 0 in ERRORS[31:16]
must be changed to read the field. The count is made at least 9 ``clk`` edges after a beat is taken, and both
fields reach the register through the status handshake, so read them 20 ``cfg_clk`` cycles after traffic stops.


Points to carry at the top
--------------------------

Release 1.1 was built by ``make signoff`` with the flow of commit 1bdb02d, passed sign-off with nothing pending,
and its hand-off views passed both of their checks. These points hold for both releases:

* The power and IR figures rest on the SRAM power assumption above, and paths through the macros on their
  typical-only views, so both are estimates.
* The IR result holds only for the assumed bumps. The block's ``VSS`` drop peaks at 2.63% in its north-west
  corner (34.8 um from the nearest ``VSS`` feed point in release 1.1), so a ``VSS`` bump near that corner gives
  the most back.
* The timing models are exact for the drivers and loads of the port budgets. With a stronger driver, keep the
  margin given under Port budgets at the block's outputs, or time them flat.
* Hold inside the block has 10.0 ps at FF in releases 1.2 and 1.3 (3.2 ps in release 1.1). Flat timing of the top with
  the block's netlist and SPEF adds the top's own on-chip variation, which can take a few ps of that.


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
