Release 1.3: ECO 2, re_ready falls with a release request
=========================================================

Release 1.3 is release 1.2's layout with one gate added. In release 1.2 a beat taken as a release drains was
lost, and the set that it closed was never reported. The mend was made as an ECO in the way that ECO 1 was:
patches that make applies to a copy of the sources (eco2/rtl.patch and eco2/tb.patch, after ECO 1's), a script
on release 1.2's final database (eco2/eco2.tcl), and a sign-off configuration of its own
(signoff/ime_eco2.toml) with the locked limits, a ``[frozen]`` table and the change's goals.

The fault
---------

``re_ready`` is a register. In release 1.2 its next state left out the release, so in the cycle after
``u_ce_buf.releasing`` rose it still held the value decided before the release, and the port could take one
more beat at the end of that cycle. In that same cycle ``ime_ce_buf`` found the beat pipeline empty, because
``beats_busy`` counts only the beats already in the input stage, asserted ``discard`` and moved to OPEN. The taken
beat arrived in the input register after the drain and was not sorted, since sorting needs READY. With the
synchronizers taking their input at the first edge, the release reaches the compute domain at the 3rd ``clk``
edge after ``cfg_ack`` rises, ``releasing`` rises at the 4th, and the lost beat is one offered in the cycle
before the 5th. The same happens to the first beat of a burst when the release arrives in the first cycle of
READY.

The buffer control decides the drain, and the discard of the open sets, only while ``ending`` or ``releasing``
is set. After an end of burst ``re_ready`` already stays 0 until the end beat is sorted, so only the release
needed a change. eco2/rtl.patch adds ``!release_request`` to the next state of ``re_ready``, so that it falls
at the edge at which ``releasing`` rises and is 0 in every cycle in which the drain can be decided. A beat
taken up to that edge is counted busy by the input stage before the decision.

The bench case
--------------

eco2/tb.patch ends bench run ``reset_compute`` with a release sweep. For each step the carrier's filter history
is restarted, the first set is written, and the beats of the case that close no set are sent (12 in the case
tests/cases/eco1/reset_compute). The input then pauses for 60 cycles, and the release is written while the next
beat, which closes process 0's set on subband 0, is offered in one cycle only, before ``clk`` edge 2 to 12
counted from the rise of ``cfg_ack``, one edge a step. The beat must be taken up to edge 4 and not after, a
taken beat must bring its closed set's pair bit-exact (the case's first two records), a beat that is not taken
must bring no record, and DROPS and ERRORS must read as before the sweep after every step. The clock gate bench
(``ime_gate_tb``) also fails any beat taken while ``u_ce_buf.buffer_hold`` is 1, in every run.

On release 1.2's copy (ECO 1's patches, with eco2/tb.patch) the run failed::

      edge 4: beat taken, 2 records
      edge 5: beat taken, 0 records
    BENCH FAIL at 7039000 ps, cycle 7786: release sweep, edge 5: the beat was taken after re_ready should have fallen
    BENCH FAIL at 7093000 ps, cycle 7847: release sweep, edge 5: the beat was taken, but 0 of the 2 records of its closed set came out
    BENCH FAIL at 7785000 ps, cycle 8612: ERRORS after release sweep step 6: register 003 reads 0194000c, expected 01940000 under mask ffffffff

The beat left in the input register was processed into the next step's set of the same carrier and burst, and
the 12 beats of that step then counted as protocol errors. The clock gate bench on the same copy failed with
``hold: a beat was taken while the buffer is held for a drain``. With the mend, edges 2 to 4 took the beat with
2 records each and edges 5 to 12 took nothing, and the gate bench reported no beat taken in 206 held cycles of
that run. A scratch copy with ``LANES`` = 2 in the RTL and the bench gave the same outcome on both copies. That
copy is not a project check.

A first version of the sweep ran at the start of ``reset_compute``. It shifted the random draws of the run's
compute reset, and sign-off's mutant 5 (``u_accum.valid_c5`` reset to 1), which release 1.2's draw caught, then
survived (27 of 30). At the end of the run the earlier draws are unchanged and the mutant is caught again.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2's copy
     - Release 1.3's copy
   * - Bench runs
     - 12 of 12 (11 of 12 with the sweep)
     - 12 of 12
   * - REs per cycle, cycles per SINR pair
     - 1.0101, 8.0
     - 1.0101, 8.0
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (the same four survivors)
   * - Clock gate bench
     - 26 of 26 gates closed in 11 runs
     - 26 of 26 gates closed in 11 runs, no beat taken while held
   * - eco/count_hold.sh on the copy
     - ``COUNT PASS``
     - ``COUNT PASS``, and ``COUNT FAIL`` with eco/count_wrap.patch

The ECO stage
-------------

Where the old next state of ``re_ready`` is 1, the buffer is READY (``state`` 2'b11) with neither ``ending`` nor
``releasing`` set, so ``release_request`` equals ``cmd_valid && cmd_release``. ``make eco2`` runs eco2/eco2.tcl
on the final database of ``main_eco1`` with sign-off's SPEF of it. This session rebuilt that database from an
empty build folder (``make eco1`` at da5d3e6), and its stage logs read the same figures as release 1.2's
record: the ECO round's Vt swap to +20.12 ps, and ECO 1's +6.50 ps and +3.19 ps before, 265 cells added, and
+12.46 ps and +10.03 ps after its swaps.

The first run (commit 6b345e0) added an OA21 (RVT) with the QN outputs of ``u_cdc/cmd_valid`` and
``u_cdc/cmd_release`` on A1 and A2 and the old next state on B. Both QN nets then ran from ``u_cdc`` at the south
edge (84.7, 18.9 um) to the ready flip-flop beside the west port (33.4, 52.9 um). The second run (commit d177168)
takes instead the NAND3 of the true values of ``cmd_valid``, ``state[1]`` and ``cmd_release`` that the
releasing flip-flop's next state already holds, and adds an AND2 of it and the old next state, so that only that
net grows. The second run logged::

    eco2: release 1.2: setup 12.46 ps, hold 10.03 ps
    eco2: release 1.2: u_re_in/re_ready$_SDFF_PP0_/D setup 333.17 ps from rst_n, hold 42.54 ps from re_valid
    eco2: u_re_in/eco2_release_hold drives the D of u_re_in/re_ready$_SDFF_PP0_ from u_re_in/_1876_ and u_ce_buf/_05804_
    eco2: u_re_in/eco2_release_hold at 33.43 53.19 um
    eco2: after the change: u_re_in/re_ready$_SDFF_PP0_/D setup 306.40 ps from rst_n, hold 54.78 ps from re_valid
    eco2: routing 3 nets again: u_re_in/_1876_, u_ce_buf/_05804_, u_re_in/eco2_release_hold_y
    [INFO DRT-0199]   Number of violations = 0.
    eco2: after the route: setup 12.46 ps, hold 10.03 ps
    eco2: after the route: u_re_in/re_ready$_SDFF_PP0_/D setup 303.35 ps from rst_n, hold 56.06 ps from re_valid

The incremental detailed route took 17 minutes at 8 threads in each run. It went through 67 (first run) or 74
(second run) violations after its first pass, then 62, 62, 3, 3 and 0 in both, with no DRT-1231 stop.

Both runs' sign-off failed only the goals on slack (Results below). A trial outside the flow then ran the
second run's script with the detailed route ended after its third pass (``-droute_end_iter 2``), as run
``main_eco2t``. Its router report held the 62 violations that every run had met after its first pass: 61 Metal
Spacing between a clock net with a CTS non-default rule and VDD or VSS, and one between
``clknet_0_u_report/unit_clock`` and ``u_report/_0446_``. Sign-off checks the LEF's spacing, not the rule's, and
release 1.2 passed with them. From the fourth pass the router had cleared them by rewiring the clock root, trunk
and unit nets, which moved release 1.2's worst paths. The trial's sign-off (``--out build/checks/try3``) ended
SIGNOFF PASS with 30 checks, setup at SS +12.461 ps and hold at FF +10.034 ps. Commit cc7c8a9 ends the stage's
route after its third pass and stops the stage if a violation is left that is not such a spacing. That check
passed on the trial's report and failed on two copies edited to hold a Metal Spacing between two signal nets and a
Cut Spacing. The third run, at cc7c8a9, logged::

    eco2: routing 3 nets again: u_re_in/_1876_, u_ce_buf/_05804_, u_re_in/eco2_release_hold_y
    eco2: 62 violations left, each the spacing of a clock net's non-default rule
    eco2: after the route: setup 12.46 ps, hold 10.03 ps
    eco2: after the route: u_re_in/re_ready$_SDFF_PP0_/D setup 303.35 ps from rst_n, hold 55.79 ps from re_valid

Its 5_route.odb, 6_final.odb, 6_final.def and 6_final.v equal the trial's byte for byte, and the GDS files differ
in 1,524 bytes, which were not examined.

Results
-------

``make signoff-eco2 SIGNOFF_ARGS=--record`` on the third run's ``main_eco2`` ended::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       8 of 8 items passed
    PASS  lvs          7 of 7 items passed, 216 s
    PASS  routing      6 of 6 items passed, 642 s
    PASS  drc          3 of 3 items passed, 680 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS ime_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

scripts/xcheck.sh, scripts/scan_shift.sh (8 of 8 chains), scripts/targets.sh (1,505 hold buffers, 1.9% SLVT,
``clk`` register skew 37.6 ps, macro clock pins 43.5 to 71.8 ps after the mean, every register and macro clock
arrival as in release 1.2), scripts/exceptions.sh, the clock gate bench of the patched copy (0 failed, no beat
taken while the buffer was held), scripts/check_floorplan.tcl (84 passed, 0 failed) and eco/count_hold.sh passed
on it. ``signoff run signoff/ime_eco2.toml --release`` on the same run ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ime_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` wrote its views, and scripts/handoff_check.py (0 failed) and scripts/model_check.sh (12 port
groups at SS and at FF, every model within 0.05 ps of flat timing) passed on them.

The first two runs' sign-off had passed 28 checks and failed the goals alone::

    FAIL  goals        10 of 12 items passed, 0 s
            fail setup_slack_func_SS_ns: 0.012457 (at least 0.012461)
            fail hold_slack_func_FF_ns: 0.010031 (at least 0.010034)

with the same two figures in both, on release 1.2's own worst paths (``u_accum/sum_operand[0]`` to
``u_accum/clamp_seen``, and the scan input of ``u_accum/accumulator[2][126]`` at FF). In both, the DEF wires of
``main_eco2`` differed from ``main_eco1``'s on the root and trunk nets of both clocks, on the unit clocks of
``u_accum``, ``u_ce_buf``, ``u_gold`` and ``u_regs``, and on six signal nets away from the gate, and the
``clk`` register skew read 38.0 ps. Sign-off counted 40 and 39 nets routed again, against 13 in the third run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 ``main_eco1``
     - Release 1.3 ``main_eco2``
   * - Cells added, removed, resized, moved (sign-off frozen)
     - \-
     - 1, 0, 0, 0 (goal: at most 1 added, none removed, resized or moved)
   * - Nets routed again (sign-off frozen)
     - \-
     - 13
   * - Setup slack at SS, func (sign-off)
     - +12.461 ps
     - +12.461 ps (goal: at least +12.461 ps)
   * - Hold slack at FF, SS and TT, func (sign-off)
     - +10.034 ps, +29.4 ps, +17.2 ps
     - +10.034 ps, +29.9 ps, +17.2 ps (goals: at least +10.034 ps at FF and +29 ps at SS)
   * - Slack at ``u_re_in/re_ready``'s D, setup and hold (the stage's session)
     - +333.17 ps, +42.54 ps
     - +303.35 ps, +55.79 ps
   * - Workload power (sign-off estimate)
     - 37.174 mW
     - 37.174 mW
   * - Standard-cell area (sign-off)
     - 9,830.1 um2
     - 9,830.2 um2
   * - Wire length (sign-off)
     - 342,533 um
     - 342,579 um
   * - Static drop, VSS and VDD (sign-off)
     - 2.63%, 1.77%
     - 2.63%, 1.77%
   * - Coverage of lines and branches (sign-off)
     - 99.29%, 98.09%
     - 99.29%, 98.31%

What failed or was not checked
------------------------------

* ECO 2's route leaves the 62 places where a clock net is closer to a supply strap or a neighbour than its
  non-default rule asks, as release 1.2 does. Sign-off's rules pass them.
* The plain ``make signoff`` has not run in one piece at the release commit. Its stages ran as ``make eco1`` at
  da5d3e6 and ``make eco2`` at cc7c8a9 in this checkout, whose build folder started empty.
* The release in the first cycle of READY has no directed bench case. The clock gate bench's hold check covers
  it wherever a run meets it, and no run was shown to meet it.
* Two lanes ran in a scratch copy only, where the sweep failed on release 1.2's RTL at edge 5 and passed with the
  mend.
* The 1,524 bytes in which the third run's GDS differs from the trial's were not examined.
