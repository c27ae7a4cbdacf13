Clean rebuild of the signed-off layout
======================================

The signed-off run ``main_eco`` was built in steps, some of them started by hand (see :doc:`third-pass`).
``make final`` puts those steps in one target, and this run checks that it rebuilds the same layout from
committed files alone. It ran on a machine new to the project, with an empty build folder and no earlier
database, from commit db1b5a0 (RTL as in commit 5748676)::

    make final RUN=main NUM_CORES=8

The target ran ``make gds``, ``make eco_spef``, ``make eco`` and ``make signoff RUN=main_eco``, and ended with
exit status 0 after 9,822 s (2 hours 44 minutes) on 8 threads.

Flow
----

The flow's log gave the same figures at each stage as the third pass. Detailed routing of ``main`` ended with
0 violations, and the ECO round read::

    worst slack max 7.59
    worst slack min 5.06
    eco: split net8862, 58 loads, in two halves
    eco: split 1 nets for slew
    worst slack max 11.93
    worst slack min 9.23

Sign-off
--------

The sign-off command on the rebuilt ``main_eco`` ended::

    PASS  slack        36 of 36 items passed, 164 s
    PASS  gatesim      24 of 24 items passed, 417 s
    PASS  rtl          7 of 7 items passed, 792 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the run's figures with runs/signoff.csv, so this run is held to the recorded
figures by the command itself. The figures in its report are the same as the recorded ones to the last digit
given.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``main_eco``, third pass
     - ``main_eco``, rebuilt
   * - Setup slack, SS (ps)
     - +12.14
     - +12.14
   * - Hold slack, FF (ps)
     - +8.11
     - +8.11
   * - Cells at synthesis
     - 82,968
     - 82,968
   * - Cell area (um2)
     - 11,730.4
     - 11,730.4
   * - Wire length (um)
     - 414,914
     - 414,914
   * - Power at the workload (mW, an estimate with 2.5 mW a macro)
     - 43.28
     - 43.28
   * - Static drop, worst rail (an estimate with 2.5 mW a macro)
     - 2.17%
     - 2.17%
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Line and branch coverage
     - 99.3%, 98.2%
     - 99.3%, 98.2%

The project's scripts passed on the rebuilt final netlist and database: scripts/xcheck.sh (621 compute edges,
0 unknown control outputs), scripts/scan_shift.sh (8 of 8 chains return their pattern) and scripts/targets.sh
(starting utilization 55.9%, SLVT 21.2%, ``clk`` skew 105.7 ps at SS). scripts/check_floorplan.tcl on the placed
database of ``main`` passed 84 items and failed none.

Continuous integration
----------------------

.ci/run ran on a fresh clone of the same commit with an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``PDK_ROOT`` set. It passed in 1,195 s. The lock check had nothing to compare there, since
the clone has no locked limits beside it (N/A). Design, bench, coverage and mutants passed, and so did the flow
through global placement, the early sign-off (lock N/A, placement, constrained, exceptions and sdc passed)
and the floorplan check (84 passed, 0 failed).

Hand-off views
--------------

``make handoff RUN=main_eco`` wrote the nine views of the rebuilt layout. Read against the netlist and the
abstract, both timing models showed two faults. write_timing_model gives the cell the area of its instances
(14,003.287 um2) rather than the die's 24,776.086 um2, and it writes ``VDD`` and ``VSS`` as signal inputs,
which a parent's synthesis would treat as ports to drive. flow/views_corner.tcl now sets the area to the die's
and rewrites the two supplies as ``pg_pin`` groups with a ``voltage_map`` at the corner's voltage (0.63 V at
SS, 0.77 V at FF). OpenSTA and Yosys read both models back without an error, and OpenSTA gives the SS cell an
area of 24,776.09 um2.

scripts/handoff_check.py, which ``make handoff`` now runs, compares the views with one another: the LEF pins
and their directions, both models' pins and area, the SPEF design names, the ports and clocks of the SDC,
the macros of the power assumption, and the GDS top cell and its extent against the LEF outline. On the
rebuilt views it passed 23 items and failed none (215 s for the whole target). On a copy with the old area
in the SS model and ``re_valid`` cut from the LEF it failed both items and exited 1::

    FAIL ime.lef signal pins match the netlist (485 of 486; missing ['re_valid'], extra [])
    FAIL ime_ss.lib area 14003.287 um2 equals the outline's 24776.086 um2
    handoff: 2 failed

Release
-------

A release run (``signoff run signoff/ime.toml -D run=main_eco --release``) on commit 2c7c7d0, which records
this rebuild, ended SIGNOFF PASS with 29 checks, the record check among them (20 of 20), in 801 s. The
hand-off edits above were being made in the work tree while it ran, so the release run was repeated on commit
f45ed7a with a clean tree. It ended the same way (29 passed, record 20 of 20) in 904 s, and .ci/run on a fresh
clone of that commit passed in 1,197 s.

Not checked
-----------

The GDS of the earlier ``main_eco`` was on the replaced machine, so the two layouts were compared by their
figures only, not file against file. The hand-off check reads the views' names, areas and outlines, not
their delays, which only the corner check in flow/views_corner.tcl (arcs on each clock) looks at.
