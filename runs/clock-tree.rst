Clock tree: where the compute clock spreads
===========================================

The two-lane layout ``main_eco`` passed sign-off with 105.7 ps of ``clk`` skew at SS over 8,581 sinks, over a
tenth of the period. This record finds where that spread comes from, sets targets for the register tree and
for the macro clock pins apart, and gives the skew and insertion of each clock of the one-lane layout.

Every figure here is the late arrival of the rising edge at SS with the derates of constraints/ime.sdc. Two
scripts read it. scripts/clock_spread.tcl breaks the arrivals of ``clk`` down by kind of sink, by the clock
gates and buffers on the path, by region and by clock gate. scripts/clock_targets.tcl, which scripts/targets.sh
runs in each mode at each corner, reports insertion and skew of both clocks and holds ``clk`` to its targets.

The two-lane tree
-----------------

On the final database of ``main_eco`` with sign-off's SS extraction of ``main``, scripts/clock_spread.tcl
gave::

    registers                            8558 sinks  min  294.5  max  351.4  mean  315.4  spread   56.9 ps
    macro clock pins                       15 sinks  min  374.6  max  400.0  mean  388.2  spread   25.4 ps

Most of the 105.7 ps is the macro clock pins. Each is clocked through its own clock gate and a leaf buffer
hung on the nearest register leaf, by design, so they arrive 59 to 85 ps after the registers' mean. The
registers alone spread 56.9 ps, for two reasons:

* The ungated registers spread 43 ps by place. The south-west corner, far from the ``clk`` pin at the middle of
  the south edge, arrived last (``u_gold`` at 351 ps, 2 um from the corner), and the north-east first.
* Each clock gate's registers arrive together but away from the ungated ones. The gated branches of
  ``u_re_in``, ``u_filter`` and ``u_ce_buf`` came 24 to 29 ps before the ungated mean (326.5 ps), and those of
  ``u_report`` and ``u_cdc``'s status gate 9 to 15 ps after it.

Trunk length and the macro leaf buffers do not widen the register spread: the leaf buffers feed only the
macros, and the spread inside each gate's branch is under 10 ps.

Targets
-------

The specification (Clock tree) now asks for at most 50 ps of skew over the register clock pins at SS, each
macro clock pin 30 to 80 ps after the registers' mean, and at most 30 ps over the macro clock pins.
scripts/clock_targets.tcl checks all three at SS. On the two-lane layout it fails two of them, as it should::

    FAIL clk func SS register skew 56.9 ps, target at most 50 ps
    FAIL clk func SS macro clock pins 59.2 to 84.6 ps after the registers' mean, target 30 to 80 ps
    PASS clk func SS macro clock pin spread 25.4 ps, target at most 30 ps

Gate balance
------------

The tree builder balances a gated branch against the ungated registers only coarsely, and its
``-balance_levels`` option is obsolete in this OpenROAD (CTS-0132, the tree came out bit for bit the same).
flow/clock_balance.tcl, which flow/clock_repair.tcl runs after the tree, moves each register clock gate whose
registers arrive more than 6 ps from the ungated mean: an early gate gets a buffer ahead of its clock input,
and a late one is clocked from one tree level higher, each kept only if it brings the gate nearer.

On the one-lane tree of a067131, from placement estimates, the registers spread 51.3 ps without it and 40.1 ps
with it. In run ``main`` at 0fd02d1 it moved three gates up a level and left four, and the placement estimate
read::

    registers                            8090 sinks  min  294.3  max  330.4  mean  312.5  spread   36.1 ps
    macro clock pins                       15 sinks  min  360.8  max  378.7  mean  373.1  spread   17.8 ps

The placement estimate and the extraction do not order the branches alike. Once extracted, the gated branches
of ``main`` came early again, by 4 to 30 ps against the ungated mean of 323.7 ps, and the ungated registers
spread 29.2 ps by place. The register tree still met its target at 47.9 ps::

    0 gates                              3147 sinks  min  311.0  max  340.2  mean  323.7  spread   29.2 ps
    1 gates                              4943 sinks  min  292.3  max  315.1  mean  304.6  spread   22.8 ps

Macro clock pins
----------------

The macro pins of ``main`` came 64.1 to 87.0 ps after the registers' mean, over the 80 ps target for
``u_ce_nbr0``, ``u_ce_nbr1`` and ``u_fs_b1_lo``. The ECO round took three tries at it (:doc:`one-lane`). Moving
``u_ce_nbr0``'s gates a tree level up overshot to 41.6 ps and loaded the upper net, so ``u_ce_nbr1`` came
later (86.1 ps, 44.5 ps apart). A probe found no free register leaf near those gates more than 4.1 ps earlier.
Sizing every macro gate up to an ICGx5 and driving the pins without the BUFx12 leaf buffers gave 56.9 to
80.4 ps and 23.5 ps apart, 0.4 ps over the target at one pin of the west macros, which the tree reaches last.
ICGx8DC gates for those four pins then gave 56.9 to 78.2 ps and 21.3 ps apart, which meets both targets. The
gates still hang on register leaves when the tree is built, and hanging them a level above the leaves there
would leave more room.

Skew and insertion of each clock
--------------------------------

scripts/targets.sh on the final database of the one-lane ``main_eco`` (third ECO round, RTL 0fd02d1) with
sign-off's extraction gave the figures below, the same in ``func`` and ``shift``. Insertion is counted from the
clock port.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Register pins
     - Register insertion (ps)
     - Register skew (ps)
     - Macro pins, insertion (ps)
     - Skew over all sinks (ps)
   * - ``clk``, SS
     - 8,090
     - 291.6 to 340.6, mean 311.8
     - 49.0
     - 15, 368.7 to 390.0
     - 98.4
   * - ``clk``, FF
     - 8,090
     - 163.1 to 201.5, mean 177.2
     - 38.4
     - 15, 210.1 to 232.2
     - 69.1
   * - ``cfg_clk``, SS
     - 668
     - 192.4 to 250.9, mean 227.7
     - 58.5
     - none
     - 58.5
   * - ``cfg_clk``, FF
     - 668
     - 104.7 to 142.4, mean 125.7
     - 37.6
     - none
     - 37.6

The configuration tree has no skew target. Its 58.5 ps at SS is 1.4% of its 4,069 ps period, and sign-off's
port skew check passed on it. The worst slew on any clock-tree pin was 121.5 ps at SS, at the input of the
root buffer, which the port drives, and sign-off's clock slew check at the register and macro pins read at most
38.4 ps at TT against 60 ps.

Correction: gated tree nets without parasitics
----------------------------------------------

The figures above that rest on sign-off's extraction were read wrongly. scripts/clock_spread.tcl and
scripts/clock_targets.tcl set the SPEF's divider (``|``) before read_spef. The tree builder names the nets
below a clock gate after the gate's net, such as ``clknet_leaf_70_u_ce_buf/unit_clock``, and the database
holds that name with an escaped slash. With the divider set, every such net failed to match and was timed
without its wires. OpenSTA warned about 1,000 times (STA-1650), and neither script failed on it. Every
register behind a gate therefore read early. The placement estimates, which need no SPEF, were not affected.

Read with the default divider, sign-off's extraction of the one-lane ``main_eco`` (third ECO round) gives the
figures below, with no warning. scripts/targets.sh now fails a session that prints STA-1650. Given the SPEF of
run ``main`` against the database of ``main_eco``, it printed::

    [WARNING STA-1650] build/checks/parasitics_main/slow.spef line 253877, net u_ce_buf/u_ce_nbr0/u_macro_wclk_leaf not found.
    FAIL shift.SS: the parasitics name nets that the database does not have, see build/targets/shift.SS.log
    TARGETS FAIL

.. list-table::
   :header-rows: 1

   * - Figure, ``clk`` at SS
     - Read with the divider set
     - Read with the default divider
   * - Register clock pins
     - 291.6 to 340.6 ps, mean 311.8
     - 310.8 to 348.4 ps, mean 329.3
   * - Register skew
     - 49.0 ps
     - 37.6 ps
   * - Macro clock pins after the registers' mean
     - 56.9 to 78.2 ps
     - 39.3 to 60.7 ps
   * - Macro clock pin spread
     - 21.3 ps
     - 21.3 ps

At FF the registers span 172.3 to 202.6 ps and the macro pins 210.1 to 232.2 ps. The ``cfg_clk`` registers
span 214.6 to 252.6 ps at SS (38.1 ps) and 119.0 to 142.4 ps at FF. So the gated branches do not come early
once extracted, as the section on the gate balance said. They arrive 0 to 14 ps after the ungated mean at SS.
The register skew target was met with 12.4 ps to spare, not 1.0 ps, and the macro pins with 9.3 ps above the
lower bound and 19.3 ps below the upper one. The tree stage's placement estimate for such gates on the nearest
register leaves read 47 to 52 ps, close to the extraction, so flow/setup.tcl aims the macro gates at 55 ps,
the middle of the window.
