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

The placement estimate and the extraction do not order the branches alike. On the two-lane layout the gated
branches came early once extracted, so the balance is judged on the extracted layout below.
