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


Clock slew at FF
----------------

On release 1.0's ``main_eco`` with sign-off's extraction, scripts/targets.sh named a leaf buffer input as the worst
``clk`` tree pin at FF and the root at SS::

    REPORT clk func SS clock-tree slew 103.6 ps at clkbuf_0_clk/A, worst of 10595 pins (the SDC sets no -clock_path limit)
    REPORT clk func FF clock-tree slew 90.7 ps at clkbuf_leaf_50_clk_regs/A, worst of 10595 pins (the SDC sets no -clock_path limit)

The leaf pin is nearly as slow at SS (94.4 ps), where it ranks third behind the root and ``delaybuf_11_clk/A``. The
script prints only the worst pin of each clock, so the SS line does not show it. Over all 10,595 pins the FF slew
is 0.59 of the SS slew at the median, but the five buffer inputs on ``clknet_3_4_0_clk_regs`` keep 0.89 to 0.96 of
it.

That net is the cause. The tree builder placed ``clkbuf_3_4_0_clk_regs`` (``BUFx12f``) at (117.3, 66.7) um and gave
it leaf buffers 55 to 89 um away to the south-west. The net is routed as a chain through those leaves, 160 um in
all on M4 and M5, with 2.7 kohm and 20.9 fF of wire between the driver and ``clkbuf_leaf_50_clk_regs/A``
at (93.2, 1.4) um. The driver switches three times faster at FF, but the wire delay to the pin does not change,
and the slew at the far end is set by the wire. Both corners read one extraction. The FF Liberty gives the buffer inputs more
capacitance (1.10 to 1.39 fF against 0.86 to 1.16 fF), which loads the net with 30.4 fF at FF against 28.9 fF at
SS. The clock path reported at SS, then at FF::

    Cap    Slew   Delay    Time   Description
    28.88   34.19   27.51  283.04 ^ clkbuf_3_4_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
            94.41   29.93  312.98 ^ clkbuf_leaf_50_clk_regs/A (BUFx12_ASAP7_75t_L)

    30.41   11.21   14.85  159.73 ^ clkbuf_3_4_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
            90.71   30.04  189.77 ^ clkbuf_leaf_50_clk_regs/A (BUFx12_ASAP7_75t_L)

The script reads the layout correctly. Neither session printed STA-1650. The 770 unannotated drivers are the same
at both corners, and each drives a net without routed wire. The FF session reads the platform's FF files, and every
instance has a Liberty cell. The clock port has the same driving cell and load at both corners. The slew is the
larger of rise and fall in the late analysis at both corners (90.7 and 89.9 ps at FF). Shift mode reads the same
figure, because the pin's driver is a plain tree buffer with no gate or mux before it.

The long net is built by ``clock_tree_synthesis`` itself. Rebuilt from the placed database of ``main`` with
flow/clock.tcl, the tree came out with the same buffer at the same place and the same loads. Without that file's M5
clock wire estimate, the tree changed and its worst leaf buffer input rose to 135.0 ps. flow/clock_balance.tcl
hangs the two macro clock gates of ``u_fs_b0_hi`` on this net through their delay buffers, near the driver, which
adds 0.2 ps to the wire delay at the pin. ``-distance_between_buffers 40`` leaves the net as it is, because the
tree builder buffers only the segments between its branch points.

A scripted repeater was then tried in the tree stage on release 1.0's placed database, at placement
parasitics with the M5 estimate at SS. It put one ``BUFx12f`` halfway between the driver of each tree net and the
centre of the loads over 60 ps. Three nets took one each, and the worst tree pin below the root fell from
106.6 to 54.0 ps and the worst register clock pin from 85.1 ps (``u_cdc/copy_req``) to 36.0 ps. After the gate
balance the skew estimate fell from 48.2 to 46.4 ps. But the macro clock gates were then hung on one of the
repeaters' nets, which made 50 registers 14 ps later, and the skew estimate after hanging read 53.0 ps against
52.4 ps without the step. The macro clock pins spread over 25.1 ps against 18.5 ps, in a window that allows 30.

.. list-table::
   :header-rows: 1

   * - Tree-stage estimate at SS, release 1.0 placement
     - Without the step
     - With the step
   * - Worst tree pin below the root
     - 106.6 ps
     - 54.0 ps
   * - Worst register clock pin
     - 85.1 ps
     - 36.0 ps
   * - Register skew after gate balance
     - 48.2 ps
     - 46.4 ps
   * - Register skew after macro gate hanging
     - 52.4 ps
     - 53.0 ps
   * - Macro clock pins after the registers' mean
     - 45.3 to 63.8 ps
     - 49.4 to 74.5 ps

The step is not in the flow of release 1.1. No limit is broken without it, and with it the macro window and the
register skew lose margin unless the macro gate hanging learns to avoid the repeaters' nets, which was not tried
through routing and sign-off. The long nets stay a known weakness of the tree. The SS line of scripts/targets.sh
names only the worst pin of each clock, which is why the leaf did not show at SS.
