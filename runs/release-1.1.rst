Release 1.1: scan chains by clock, hold margins by class and an LVT recovery
============================================================================

Release 1.1 is release 1.0's block with its function, RTL and targets unchanged, built again to win back the
area and power that release 1.0 spent on hold buffers and SLVT leakage. The record "Release 1.0: where the hold
buffers go" found the cause. 5,843 of 7,692 hold buffers sat on scan shift steps, because the chains were
stitched by location alone and the flow repaired every shift step to the functional hold margin.

The release run ``main_eco`` was built by ``make signoff SIGNOFF_ARGS=--record`` at 8 threads in a clean clone
with an empty build folder. It ended SIGNOFF PASS with 28 checks passed, the goals of 9,900 um2 and 37.5 mW
met, and every project script passed (Results, below).

Scan chains by clock
--------------------

flow/scan.tcl now orders each clock's flip-flops by unit clock gate after global placement, and the tree stage
orders each chain again by gate and leaf buffer (the specification's Scan). The chains keep 1,156 or 1,157
flip-flops in the compute domain and 668 in the configuration domain, and no chain ends on a synchronizer's
first stage (scripts/check_floorplan.tcl). The tree stage of run ``main`` logged::

    scan: steps between clock leaves went from 3192 to 895
    scan: removed 4 buffers left without loads

scripts/hold_buffers.tcl read the shift steps of the same run after the tree (placement parasitics) and after
routing (sign-off's FF extraction, before the ECO round). The figures are of the first release-1.1 run, started
at commit 9b76a89. The release run, with the chain ends of commit fcfea6c, logged 3,197 and 905 steps.

.. list-table:: Q-to-SI steps of run ``main`` at FF
   :header-rows: 1

   * - Launch and capture clock
     - Release 1.0 (``main_eco``)
     - Release 1.1, routed ``main``
     - Buffered in 1.1
   * - Same leaf
     - 2,671
     - 7,858
     - 0
   * - Same gate, other leaf
     - 4,633
     - 880
     - 11
   * - Other gate
     - 1,449
     - 15
     - 6

Between gates the chains now step 15 times, where a lock-up latch was not needed. The hold repair handles
those steps, whose check skew was 20.6 ps on average at FF in the routed ``main``.

Hold margins by class
---------------------

The tree stage repairs functional hold to 15 ps with the scan inputs set aside and then the scan inputs to 5 ps,
global routing leaves the scan inputs out, and the ECO round repairs functional hold to 15 ps and the scan
inputs to 10 ps (the specification's Sizes and margins, with the drift that sets each figure). The tree stage
also may use the RVT hold buffer cells (HB1 to HB4). Its log::

    repair_timing -setup_margin 10 -hold_margin 15 -repair_tns 100 -hold -verbose
    [INFO RSZ-0046] Found 10131 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0046] Found 36 endpoints with hold violations.
    worst slack min 5.32

The functional repair stopped short of 15 ps at some macro inputs (-31.8 ps against the margin), and the shift
pass, which repairs every endpoint to 5 ps, took them to 5.3 ps. The ECO round repairs them again on the
extracted wires. RSZ-0032's count of inserted buffers wraps at 902, so the counts below come from the database.

.. list-table:: Hold buffers by class, string ends at FF
   :header-rows: 1

   * - Class
     - Release 1.0 ``main_eco``
     - Release 1.1 ``main`` of the first run (before the ECO round)
   * - Flip-flop SI
     - 5,843
     - 20
   * - Flip-flop D
     - 598
     - 263
   * - Flip-flop SE
     - 43
     - 63
   * - Clock gate enable
     - 2
     - 1
   * - Macro input
     - 514
     - 245
   * - Logic only
     - 692
     - 661
   * - All
     - 7,692
     - 1,253

In release 1.1 most hold buffers are HB4xp67 (1,190 of 1,253 in ``main``), each worth about three BUFx2.

Leakage
-------

scripts/leakage_by_vt.tcl breaks the leakage down at TT, the corner of sign-off's power, with sign-off's
workload activity, and counts the SLVT cells by their worst setup slack at SS. On release 1.0's ``main_eco``::

    REPORT leakage SLVT 13928 cells (18.2% of standard cells) 0.1673 mW (80.6% of standard-cell leakage)
    REPORT leakage LVT 15331 cells (20.0% of standard cells) 0.0358 mW (17.2% of standard-cell leakage)
    REPORT leakage RVT 47450 cells (61.9% of standard cells) 0.0046 mW (2.2% of standard-cell leakage)
    REPORT leakage standard cells 76709 0.2077 mW, macros 8 1.0312 mW, total 1.2389 mW
    REPORT SLVT setup slack at SS above 100 ps: 10140 cells

So 10,140 of the 13,928 SLVT cells had more than 100 ps of setup slack, and the macros' Liberty leakage (1.03 mW)
is most of the total, which no Vt choice reaches. flow/eco_vt.tcl swaps each SLVT cell outside the clock tree,
the clock gates and the port buffers to its LVT twin, from the most slack down, and undoes a swap that takes a
path below 20 ps at SS (the round's 8 ps setup margin and 12 ps for the drift to sign-off). It runs after the
round's detailed route, because a twin keeps its outline, pins and wires. In the round of commit 59ac77f it
logged::

    eco: swapped 12607 SLVT cells to LVT (12412 in the first pass, 195 on retry), 1004 kept SLVT for the margin, in 141 s
    eco: Vt after the swap: SLVT 1331 (1.9%), LVT 27981, RVT 41136, worst setup 8.04 ps

That round ended with router violations. The release run's round swapped 12,606 cells, and its leakage is
under Results.

The swap was also measured on release 1.0's layout, in a separate clone, with the swap margin at 8 ps rather
than 20: once inside release 1.0's ECO round and once applied to the routed ``main_eco`` with no new routing.
Sign-off read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 ``main_eco``
     - ECO round with the swap
     - Swap on the routed ``main_eco``
   * - Workload power
     - 38.042 mW
     - 37.637 mW
     - 37.639 mW
   * - Leakage, with the macros
     - 1.239 mW
     - 1.096 mW
     - 1.096 mW
   * - SLVT cells
     - 13,928 (18.2%)
     - 874 (1.1%)
     - 882 (1.1%)
   * - Setup at SS, func
     - +19.4 ps
     - +2.3 ps
     - +8.3 ps
   * - Hold at FF, func
     - +6.1 ps
     - +6.0 ps
     - +5.9 ps

The swap alone saves about 0.41 mW, short of the 0.54 mW the power goal needs from release 1.0. The eight
macro views leak 1.03 mW, which sign-off counts on top of the 2.5 mW a macro, and no Vt choice reaches it. In
the ECO round at 8 ps, the session read 8.3 ps where sign-off read 2.3 ps, which supports the 20 ps swap margin.
These were not full sign-offs: gatesim, crossings, IR and the project's scripts were not run on them.

Macro input hold
----------------

The record "Release 1.0: timing and static drop by class" proposed aiming the macro clock gates at 45 ps. The
extraction of release 1.0 read the macro pins from 15.6 ps before to 5.2 ps after the 55 ps aim, so at 45 ps the
earliest would sit near 29 ps, below the 30 ps edge of the window. The aim stays at 55 ps and was not tried at
45 ps. The macro inputs keep the functional hold margin.

Clock slew at FF
----------------

The 90.7 ps at ``clkbuf_leaf_50_clk_regs/A`` at FF comes from a tree net whose far loads are wire-bound at both
corners, not from scripts/targets.sh. The record "Clock tree: where the compute clock spreads" gives the cause
and a repeater step that was tried and left out of the flow.

ECO round
---------

The round needed five fixes on the way, each found by a stop in run ``main_eco`` of this release:

.. list-table::
   :header-rows: 1

   * - Stop
     - Cause
     - Fix
   * - ``invalid command name "NULL"`` in the slew split
     - the timer's net name, with brackets, found no database net
     - map the timer's net to the database (5e673f8), and take the loads from the timer's pins (75f4c7d)
   * - ``domain error`` in the slew split
     - a slew net with one load cannot be split
     - leave it to repair_design (4a60999)
   * - DRT-1231 at ``u_accum/accumulator[1][5]$_DFFE_PP_/SI`` with the Vt swaps ahead of the route, and with a
       free site beside each moved cell (a22a5a0)
     - see the last row
     - swap Vt after the route, and route that cell's nets again from new global routes (59ac77f)
   * - 191 router violations (71 shorts, 70 spacing, 50 end of line), most in ``u_re_in`` at the west edge
     - the retry after DRT-1231 sent the whole block through the detailed router with the wires of the Vt-swapped
       cells kept, and it did not converge in 64 iterations
     - route again every net of a cell whose master the round changes before the route, as release 1.0's round
       did (1d7a757)
   * - DRT-1231 at the same pin, with every changed cell's nets routed again
     - The pin's net is untouched by the round. Its wire from run ``main`` ends on the SDFHx1 pin's M2 stub at
       x = 111.720 um, which is the edge of a first-pass routing window, while the pin's access point lies at
       x = 111.645 um in the window to the left. An incremental route counts the pin in the right-hand window,
       finds no access point there and stops.
     - destroy every signal wire after the round's incremental global route, and route the whole block in
       detail from the global routes (1bdb02d)

The pin's geometry was read from the round's database just before the detailed route (flow/eco.tcl stopped
there by a copy of the script outside the repository). On that database the full route followed run ``main``'s
own route pass by pass and ended with 0 violations:

.. list-table::
   :header-rows: 1

   * - Violations after pass
     - 1
     - 2
     - 3
     - last
   * - Run ``main``, detailed route
     - 19,758
     - 1,994
     - 1,136
     - 0
   * - ECO database, every wire routed again (6 threads, 52 minutes)
     - 19,413
     - 1,887
     - 1,161
     - 0

Results
-------

The release run started at commit 0eb588b in a clean clone with an empty build folder. Commit 1bdb02d, which
changes only flow/eco.tcl, was pulled into the clone while run ``main`` was being routed, and the stage stamps
started no earlier stage again. Run ``main`` reached GDS with 0 router violations, and its ECO round read::

    worst slack max 25.66
    worst slack min -2.10
    [INFO RSZ-0032] Inserted 16 hold buffers.
    [INFO RSZ-0032] Inserted 91 hold buffers.
    eco: routing all 69437 signal nets again in detail
    [INFO DRT-0199]   Number of violations = 0.
    eco: swapped 12606 SLVT cells to LVT (12425 in the first pass, 181 on retry), 1034 kept SLVT for the margin, in 155 s
    eco: Vt after the swap: SLVT 1358 (1.9%), LVT 27986, RVT 41247, worst setup 20.12 ps

The full detailed route took 36 minutes. Sign-off of ``main_eco`` ended::

    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

scripts/xcheck.sh, scripts/scan_shift.sh (8 of 8 chains), scripts/targets.sh, scripts/exceptions.sh, the clock
gate bench (26 of 26 gates closed) and scripts/check_floorplan.tcl (84 passed, 0 failed) passed on it. On the same
run, ``signoff run signoff/ime.toml --release`` ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``make handoff`` passed scripts/handoff_check.py (0 failed) and scripts/model_check.sh (every port group
within 0.05 ps of flat timing at SS and at FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 ``main_eco``
     - Release 1.1 ``main_eco``
   * - Hold buffers (scripts/targets.sh)
     - 7,692
     - 1,486 (1,386 HB4xp67)
   * - Standard-cell area (sign-off)
     - 10,203 um2
     - 9,792 um2
   * - Standard-cell leakage at TT (scripts/leakage_by_vt.tcl)
     - 0.208 mW, 0.167 mW of it in SLVT
     - 0.069 mW, 0.014 mW of it in SLVT
   * - Leakage with the macros (sign-off)
     - 1.239 mW
     - 1.100 mW
   * - Workload power (sign-off estimate)
     - 38.04 mW
     - 37.15 mW
   * - Internal, switching power (sign-off)
     - 11.09 mW, 5.71 mW
     - 10.52 mW, 5.53 mW
   * - Setup slack at SS, func (sign-off)
     - +19.4 ps
     - +6.5 ps
   * - Hold slack at FF and SS, func (sign-off)
     - +6.1 ps, +19.9 ps
     - +3.2 ps, +24.9 ps
   * - SLVT share (scripts/targets.sh)
     - 18.2%
     - 1.9%
   * - Register skew of ``clk`` at SS (scripts/targets.sh)
     - 40.8 ps
     - 37.3 ps
   * - Macro clock pins after the registers' mean (scripts/targets.sh)
     - 39.4 to 60.2 ps, 20.8 ps apart
     - 43.3 to 71.8 ps, 28.6 ps apart
   * - Static drop, VSS and VDD (sign-off)
     - 2.70%, 1.79%
     - 2.63%, 1.77%
   * - Wire length (sign-off)
     - 364,046 um
     - 339,691 um

Power fell by 0.89 mW. Leakage gave 0.14 mW, and the rest is internal and switching power of the logic, which
lost about 6,200 hold buffers that switched with the flip-flops driving them. The clock network stayed at
4.96 mW and the macros at 21.06 mW.

The hold buffers of ``main_eco`` by the end of each string (scripts/hold_buffers.tcl at FF with sign-off's
extraction): 114 on scan inputs, 301 on flip-flop D pins, 62 on the scan enable's string, 1 on a clock gate
enable, 274 on macro inputs and 734 on logic only. Of the 8,753 Q-to-SI steps, 111 are buffered, one buffer
each. scripts/hold_drift.tcl read the drift from run ``main`` to ``main_eco``, with every wire routed again, on
the endpoints under 30 ps without a buffer added by the round: scan inputs -6.2 ps at worst (-2.3 ps on one
leaf), D pins -3.9 ps, SE pins -5.0 ps, macro inputs -4.2 ps. That stays inside the round's margins.

Setup at SS fell from 19.4 to 6.5 ps. The round's session read 20.12 ps after the swap, with the parasitics of
run ``main``, and sign-off read 6.5 ps on the new wires, so the drift from the session to sign-off was 13.6 ps,
more than the 12 ps that the swap margin allows for. Sign-off's worst path at SS starts at
``u_re_in/lane_type``, fans out through two BUFx6f repeaters (19 and 61 loads) and ends at
``g_lane[0].u_residual/out_e[12]``, with 11 of its 20 cells LVT and 6 SLVT. An STA session on the final database at SS
(flow/views.tcl's setup, outside the flow) read the path once with sign-off's parasitics of ``main_eco`` and
once with those of run ``main``:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Path slack
     - Wire delay, ``place6431/Y`` to ``_5056_/A``
     - Slew at ``_5056_/A``
   * - Sign-off's extraction of ``main_eco``
     - 6.5 ps
     - 22.1 ps
     - 100.9 ps
   * - Sign-off's extraction of ``main``
     - 21.2 ps
     - 3.6 ps
     - 77.1 ps

The full route put ``_5056_`` at the far end of the repeater's 61-load net. The Vt swaps are the same in both
rows, so the wires took the slack. The round does not repair setup after its route.

Hand-off models under other drivers
-----------------------------------

The probe of the record "Timing models against flat timing", section Other drivers and loads, ran again on
release 1.1's views: scripts/model_check.sh on copies of the hand-off folder whose ``ime_func.sdc`` had
4 fF in place of 10 fF on the 76 outputs, ``BUFx6f_ASAP7_75t_L`` in place of ``BUFx2_ASAP7_75t_L`` on every
input, or both with 4 fF on every port. The check passed on the first copy and failed on the other two at the
output hold, as on release 1.0:

.. list-table:: Largest output hold difference, model less flat timing
   :header-rows: 1

   * - Copy of the constraints
     - SS, release 1.0
     - SS, release 1.1
     - FF, release 1.0
     - FF, release 1.1
   * - Outputs loaded with 4 fF
     - +2.5 ps
     - +2.3 ps
     - +4.1 ps
     - +3.8 ps
   * - ``BUFx6f_ASAP7_75t_L`` on every input
     - +11.2 ps
     - +10.6 ps
     - +4.2 ps
     - +4.0 ps
   * - ``BUFx6f_ASAP7_75t_L`` and 4 fF on every port
     - +17.2 ps
     - +16.4 ps
     - +9.7 ps
     - +9.3 ps

The integration notes, section Port budgets, give the release 1.1 figures.

Not done or unchecked
---------------------

* The release run was not started from the release commit itself. It started at 0eb588b, and 1bdb02d was
  pulled in before the ECO round, as described under Results. A second clean clone at 545a26f ran the plain
  ``make signoff``, and its databases of ``main`` and ``main_eco`` equalled the release run's byte for byte
  (placement, tree, global route, detailed route, final database, netlist and DEF). Its sign-off ended
  SIGNOFF PASS with 29 checks (the record check passed against runs/signoff.csv) and scripts/xcheck.sh passed.
  Its other project scripts were still running when this record was written.
* The setup drift from the ECO session to sign-off (13.6 ps) is above the 12 ps that the swap margin allows
  for. Sign-off still reads +6.5 ps. The full route lengthened one wire of a 61-load net on the worst path, and
  the round does not repair setup after the route.
* The cause of DRT-1231 was read off one pin. Other pins of the same kind were not counted, and the full route
  costs about 20 minutes more than an incremental one.
* The macro clock pins spread over 28.6 ps against the 30 ps limit, 7.8 ps more than in release 1.0.
* The tree stage's functional hold repair ended short of its margin (RSZ-0064).
* The repeater for wire-bound tree nets is not in the flow.
