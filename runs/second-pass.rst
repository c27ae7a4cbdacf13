Second pass: bench timing, grid, register names and the ECO round
=================================================================

The first pass (:doc:`final-pass`) left setup, hold, slew, a supply short, V8 spacing, the final-netlist
simulation and the RTL comparison open. This pass found the cause of each, changed the bench, the grid, one RTL
file and the flow, and ran three layouts: ``r2``, ``main`` and ``main_eco``. Every figure below comes from
``signoff run signoff/ime.toml`` on the named run (``-D run=NAME``) unless the flow's own log is named.

Final-netlist simulation
------------------------

Sign-off's gate-level run of ``carriers`` on the first pass's final netlist, repeated with a probe of the
port registers, showed this at the first register access::

    PROBEN t=50000 seen=1 before=1 ackseen=0 req=1 pr_state=1 ack_state=1
    PROBEN t=54000 seen=0 before=1 ackseen=1 req=0 pr_state=1 ack_state=1
    BENCH FAIL at 60000 ps, cycle 66: cfg_ack stayed high two cycles after cfg_req was sampled low

The block dropped ``cfg_ack`` two edges after the request fell, as in RTL. The bench's port checker, though,
had sampled ``cfg_req`` low at the same edge at which the register task lowered it with a nonblocking
assignment, so the task's assignment had landed first. That is a race inside the bench, which the netlist's
evaluation order exposed. The task now drives the port a tenth of a cycle after the edge and reads ``cfg_ack``
and ``cfg_rdata`` through the values the checker sampled at the edge.

The next run failed only ``reset_config``, in its last test, with records beyond the expected count. The test
held ``scan_en`` at 1 around a reset through the ``test_mode`` bypass, and in the netlist that shifts every
chain. It now holds ``test_mode`` alone, as capture cycles do, and doc/interface.rst says that a reset acts only
while ``scan_en`` is 0. Sign-off's gatesim on the first pass's netlist then passed all 24 items (12 runs, on the
synthesized and the final netlist, from three random starts and from all ones).

Supply short and V8 spacing
---------------------------

A query of the first pass's database at the short showed an M8 landing pad of a ``VDD`` rail stack inside a
``VSS`` M8 strap::

    VDD M8 5.846 3.49 6.034 3.53
    VSS M8 2.2 3.18 191.12 4.38

The rail stacks ran from M2 straight to M9 through M8, which was a separate grid, so pdngen saw neither the
other rail's strap nor the strap's own V8 arrays, which the stacks' cuts also crowded (2,150 V8.S.1-2
markers). flow/pdn.tcl now puts a 0.544 um M7 strap under the centre of each M9 strap, stacks the rails and the
macro pins only up to M7, and joins M7 to M8 and M8 to M9 where they cross, all in one grid. M7 carries 1,811 um
of signal wire in run ``main``, so the straps cost the router little.

Register names
--------------

Sign-off's RTL comparison on the first pass found 806 registers differing, all in or behind the covariance
lanes' stage-1 rows. Synthesis had renamed the two-dimensional register array ``stage_row``, so those
registers had no partner in the RTL (points.txt: ``only in the final netlist: ...stage_row[0][100]``).
rtl/ime_cov_lane.sv now keeps each row in a register of its own, with the same logic; all twelve bench runs
pass. This is the only RTL change since the freeze at 70ff096, and its reason is this report.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - ``r2``
     - first-pass synthesis (RTL 70ff096), new grid, ``SETUP_SLACK_MARGIN`` = 10
     - GDS. Sign-off on the layout checks: setup +24.0 ps, hold +4.7 ps, no slew miss, grid, routing, LVS and
       DRC pass, power 43.1 mW, IR drop 2.17%.
   * - ``main``
     - RTL 24349d8 (the stage-1 rows), a clean synthesis to GDS in ``build/flow/r3``, moved to ``main``
     - GDS. 83,083 cells at synthesis. Flow: detailed placement -22.2 ps, global route +8.1 ps after repair
       with no overflow, detailed route 0 violations. Sign-off: 25 checks pass; setup -16.5 ps (15 endpoints,
       ``u_re_in/lane_type`` to the residual registers), hold -2.3 ps at FF (2 endpoints, estimate write data
       into an estimate macro), 65 slew pins at SS on three nets of 64 to 115 loads, and the RTL comparison
       (169 registers, all behind registers that synthesis removed or renamed).
   * - ``main_eco``
     - ECO round on ``main``: flow/eco.tcl with flow/eco_repair.tcl and sign-off's SPEF of ``main``
     - see below

The setup misses on ``main`` are the residual path that the first pass also missed, 10 ps further out after a
different placement. The slew misses are on nets that repair_design did not see: in an OpenROAD session with
sign-off's SPEF, ``report_check_types -max_slew`` counts 97 misses, and with global-route parasitics it counts
none, so the flow's repair had no reason to act.

The RTL comparison's remaining differences came through five RTL register bits that are only ever loaded with a
constant 1 (the low bit of 2 ID + 1 in the Gold initialization pipeline, bit 14 of the reciprocal seed, whose 64
entries all lie between 2^14 and 2^15, and the pair bit of the second record), which synthesis removes, and
through the SINR stage's shared operand register, whose 14 remaining flip-flops synthesis recoded without
names. signoff/ime.toml lists both under ``[[retimed]]`` with these reasons. (The third pass traced those 14
flip-flops to a copy of the seed table's address register that synthesis had made; see :doc:`third-pass`.)

ECO round
---------

``make eco RUN=main ECO_SPEF=...`` reads ``main``'s routed database and sign-off's SPEF of it, applies
flow/eco_repair.tcl, routes the changed nets and finishes the result to GDS as run ``main_eco``. The edits
split each net with a slew miss in two halves behind BUFx12f buffers, then run repair_design, setup repair and
hold repair with 8 ps margins. In the round's own session, timed with the SPEF::

    worst slack max -16.49      (before the edits)
    worst slack min -2.26
    eco: split u_re_in/net6704, 115 loads, in two halves
    eco: split u_regs/net7928, 95 loads, in two halves
    eco: split u_gold/net7722, 64 loads, in two halves
    worst slack max 13.02       (after, new wires estimated)
    worst slack min 8.01

Detailed routing of the round rerouted the changed nets to 0 violations, and the finish wrote the GDS. Sign-off
on ``main_eco`` (``signoff run signoff/ime.toml -D run=main_eco --record -j 12``) ended::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    FAIL  rtl          6 of 7 items passed
            fail random: 52 differences from the RTL in 64 random runs of 20000 cycles: u_sinr.shared_carry[10] in cycle 0, ...
    figures: ... cell_area_um2=11722 wire_length_um=4.0446e+05 power_mw=43.102 period_ns=0.9042 setup_slack_ns=0.023788 hold_slack_ns=0.008013
    SIGNOFF FAIL ime (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other passing checks were lock, placement, size, structure, grid, design, bench, macros, crossings,
coverage, equiv, parasitics, corners, exceptions, constrained, clocks, sdc, mutants and goals. The figures are
recorded in runs/signoff.csv. The one miss is the RTL comparison's random item: the shared operand register of
the SINR stage, listed under ``[[retimed]]``, starts apart from the RTL in each random run, and the registers
that it feeds differ from cycle 0. Its fix is an RTL change that keeps the operand's flip-flop names, which
needs a rebuild and was not made in this pass. It is listed in signoff/pending.

Own checks on ``main_eco``'s final netlist and database all passed: scripts/xcheck.sh (no unknown control
output after reset), scripts/scan_shift.sh (all eight chains return their pattern, 668 to 1,226 flip-flops
each) and scripts/targets.sh (starting utilization 55.7%, SLVT 20.5% of standard cells, final utilization
58.3%). With the row in signoff/pending, a repeat of the rtl check on ``main_eco`` reads OPEN.

``make handoff RUN=main_eco`` wrote the nine hand-off views (GDS, LEF, netlist, Liberty and SPEF for SS and
FF, functional SDC and the SRAM power note) to build/handoff_main_eco. They were not read back in this pass.

Mutants on ``main_eco``'s run drew three survivors, which are known weaknesses of the bench and are not yet
answered by a better test: 11 (a macro read clock inverted at another macro's write gate), 25
(``u_ce_buf.fetch_previous`` stuck at 0) and 105 (``u_ce_buf.lines_loaded`` stuck at 1). The check passed, with
28 of 30 and 19 of 20 caught.
