Third pass: register names, the release drain and the mutant survivors
======================================================================

The second pass (:doc:`second-pass`) left one sign-off item open, the RTL comparison's random runs, and three
mutant survivors without a better test. This pass found the cause of the first, found and fixed a fault on the
release path while working on the second, changed two bench checks and three RTL files, and rebuilt the layout
as run ``main`` and its ECO round ``main_eco``. Every figure below comes from ``signoff run signoff/ime.toml``
on the named run (``-D run=NAME``) unless the flow's own log or a script is named.

Unnamed flip-flops
------------------

The second pass read the 14 unnamed flip-flops behind ``u_sinr.shared_carry`` as a recoded operand register.
Tracing them through the synthesized netlist of run ``main`` (the fan-in and fan-out of each, to the nearest
named flip-flops) showed otherwise::

    _32127_ D<- cycle_valid, norm_mantissa, top_bits
    _32127_ Q-> shared_right

Their inputs are the next state of the normalized mantissa, and their outputs feed the shared operand. Yosys
turns the reciprocal seed table into a ROM, and its memory_dff pass then folds the table's address register
(``norm_mantissa[14:9]``) into a synchronous read port. memory_map builds that port with a new data register,
which drives an unnamed wire, so the flip-flops get no name. In the RTL comparison's random runs these start
apart from the RTL, which has no such register. A table written as a packed constant gave the same 14 flip-flops
(the ``memory_bmux2rom`` pass makes a ROM of it too). The same fold took the snapshot FIFO's read pointer in
``u_accum`` into three more unnamed flip-flops.

rtl/ime_sinr.sv now looks the seed up from the rounded mantissa into a 14-bit register of its own,
``norm_seed``, loaded with the determinant's mantissa. The table's output goes to that register alone, so
memory_dff folds the output register instead, and the register keeps the name of the wire it drives. Bits 15
and 14 of a seed are always 0 and 1, so neither ``norm_seed`` nor ``seed`` stores them, and model/gen_tables.py
now fails if a seed leaves [2^14, 2^15) (given a table holding 32768, it printed ``FAIL: SEED[1] = 32768 lies
outside [2^14, 2^15)``). rtl/ime_accum.sv keeps the FIFO's entries in packed arrays, which are
registers to synthesis rather than a memory. A probe synthesis of these changes had no unnamed flip-flop (there
were 17), and signoff/ime.toml no longer lists the operand register or seed bit 14 under ``[[retimed]]``.

Release drain
-------------

While the mutant that loads ``set_rb_count`` outside SEALED was being studied, reading ``u_re_in`` showed that
a release stopped the sorting of beats while the input's hold and skid registers still held the beats taken
after the command (``re_ready`` is registered, so up to two). ``busy`` counted neither register, so the buffer
opened with them held, and they were then sorted against the next set: added to its sums if its carrier and
burst number matched, dropped otherwise. The interface specification says that beats already taken pass
through the pipeline.

A variant of the release in ``reset_config`` that offers the cut burst's beats back to back from the cycle in
which the command is written took 16 of 20 beats before the buffer opened, and failed on the RTL before the fix::

    BENCH FAIL at 911000 ps, cycle 1007: record 0 is 08002100 (... sinr 2100), expected 08001d8d (... sinr 1d8d)

rtl/ime_re_in.sv now sorts held beats during a release and counts a held beat as busy. After an end of burst no
beat is held, since none is taken until the end beat is sorted, so the end of a burst is unchanged. The variant
is now the bench's release test and passes; a copy of the bench that starts the beats 0 to 12 cycles after the
command passed at every offset.

Mutants
-------

The macro models in tb/models now require the inputs of each access to have held for three quarters of a clock
period at the clock edge (the period is read from the gated clock's high phase). A correct design launches them
a full period ahead. This fails the survivor whose filter-state write gate runs on the falling edge: the write
lands half a cycle early with the same word, which no zero-delay result shows. The ``carriers`` run now leads
every set's first write with a first write of the paired carrier that selects no macro, so that the sequence
preparation starts twice in a row; it fails the survivor that loads the Gold x1 offset outside the first
preparation cycle (record 52 sinr 1010, expected 1844). Each new check was run on an RTL copy with the one fault
applied by hand and seen to fail, and passes on the RTL.

Sign-off's mutation check on commit 3f096d2 (``--only lock,design,bench,coverage,mutants``) caught 29 of 30 and
17 of 20 in control. Four survivors remain, and no bench test answers them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Fault
     - Why no port result shows it
   * - 25
     - ``u_ce_buf.fetch_previous`` stuck at 0
     - Line fetches then take the serving macro's read port in every cycle instead of every other one. Filter
       reads wait longer and beats wait less; records, their order and the counts never change. The interface
       specification gives the line fetch priority and promises no issue times.
   * - 92
     - ``set_rb_count`` loaded outside SEALED
     - The limits are stale only in the first READY cycle, in which no beat can be sorted, since ``re_ready`` is
       registered. With the release fix no held beat reaches that cycle, so the fault changes nothing.
   * - 104
     - ``!copy_ack`` inverted in ``u_cdc.config_taken``
     - STATUS pending clears one ``cfg_clk`` cycle later. The compute side's copy and ``ce_ready`` are
       unchanged; only a STATUS read in that one cycle sees it, and the specification does not fix that cycle.
   * - 106
     - ``u_ce_buf.lines_loaded`` stuck at 1
     - Redundant: in SEALED, no fetch pending or in flight already means that every line is loaded, since a seal
       sets every fetch pending and clears every loaded bit in the same edge.

These are listed weaknesses. An assertion inside the RTL would show 104; it was not added in this pass.

Runs
----

Both runs were built from commit 5748676 (the RTL of this pass); the bench commit 3f096d2 that followed changes
no RTL file.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - ``main``
     - RTL 5748676, a clean synthesis to GDS (``make gds``, 8 threads, about 1 hour 43 minutes)
     - GDS. 82,968 cells at synthesis. Flow: detailed placement -19.0 ps, global route +7.6 ps after repair
       with no overflow, detailed route 0 violations, final report +7.6 ps. Sign-off: 26 checks pass, setup
       +7.6 ps, hold +4.7 ps at FF; it failed slew (18 pins at SS on one scan-enable net of 58 loads, worst
       0.332 ns against 0.32), the RTL comparison's register item (below) and the record, whose figures still
       came from the second pass.
   * - ``main_eco``
     - ECO round on ``main``: flow/eco.tcl with flow/eco_repair.tcl and sign-off's SPEF of ``main`` (35 minutes
       to GDS)
     - GDS and SIGNOFF PASS (below)

The RTL comparison on ``main`` found no difference in its random runs, so the pending row of the random item
was removed. Its register item failed on 155 registers, all behind ``u_re_in.s1_j``::

    note: 5 registers of the RTL have no partner: sinr_rec1[16], u_gold.id_term[0], ..., u_re_in.s1_j[1]
    note: 1 registers of the final netlist have no partner: u_re_in.s1_j[0][1]

In the synthesized netlist, ``s1_j[0][0]`` loads ``look_j[1]`` and feeds ``lane_j[1]``, and ``s1_j[0][1]``
loads ``look_j[0]``: synthesis moved lane 0's phase select from ahead of the stage-1 register to behind it.
signoff/ime.toml lists ``u_re_in.s1_j[*]`` under ``[[retimed]]`` with that reason, so that what they feed rests
on the random runs, which found no difference.

In the ECO round's own session, timed with sign-off's SPEF of ``main``::

    worst slack max 7.59        (before the edits)
    worst slack min 5.06
    eco: split net8862, 58 loads, in two halves
    worst slack max 11.93       (after, new wires estimated)
    worst slack min 9.23

Detailed routing of the round ended with 0 violations. Sign-off on ``main_eco``
(``signoff run signoff/ime.toml -D run=main_eco --record -j 12``) ended::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    figures: ... synth_cells=82968 ... cell_area_um2=11730 wire_length_um=4.1491e+05 power_mw=43.284
             period_ns=0.9042 setup_slack_ns=0.01214 hold_slack_ns=0.008113 ...
    SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other passing checks were lock, placement, size, grid, structure, design, bench, macros, equiv, crossings,
coverage, parasitics, corners, lvs, power, constrained, clocks, exceptions, sdc, ir, drc, routing and goals.
Setup is +12.1 ps at SS (``u_ce_buf/nbr0_word[57]`` to a residual register of lane 1), hold +8.1 ps at FF,
the worst slew 0.286 ns against 0.32, the clock slew 52.2 ps against 60, power 43.3 mW at the workload (21.0 mW
in the eight macros), and the worst static drop 2.17% on VSS and 1.33% on VDD. The RTL comparison proved 9,192 of
9,400 registers, and the 64 random runs of 20,000 cycles found no difference. Coverage is 99.3% of lines and
98.2% of branches. The figures are recorded in runs/signoff.csv.

A release run on the commit that recorded these figures (``signoff run signoff/ime.toml -D run=main_eco
--release``) ended::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on ``main_eco``'s final netlist and database all passed: scripts/xcheck.sh (621 compute edges, no
unknown control output), scripts/scan_shift.sh (all eight chains return their pattern) and scripts/targets.sh
(starting utilization 55.9%, SLVT 21.2% of standard cells, final utilization 58.3%, die 192.78 x 128.52 um,
``clk`` skew 105.7 ps at SS over 8,581 sinks with insertion 294.9 to 400.6 ps).

``make handoff RUN=main_eco`` wrote the nine hand-off views to build/handoff_main_eco. Read back: the SS and FF
Liberty views differ as they should (``rpt_valid`` clock-to-output 354 ps at SS, 207 ps at FF, first table
entry), and the SS and FF SPEF files are the same apart from their date line, since the platform has one set of
extraction rules.
