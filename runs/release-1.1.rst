Release 1.1: scan chains by clock, hold margins by class and an LVT recovery
============================================================================

Release 1.1 is release 1.0's block with its function, RTL and targets unchanged, built again to win back the
area and power that release 1.0 spent on hold buffers and SLVT leakage. It is not signed off, because the ECO
round's detailed route stopped on DRT-1231 in every attempt (ECO round, below). The record "Release 1.0: where the hold
buffers go" found the cause. 5,843 of 7,692 hold buffers sat on scan shift steps, because the chains were
stitched by location alone and the flow repaired every shift step to the functional hold margin.

Scan chains by clock
--------------------

flow/scan.tcl now orders each clock's flip-flops by unit clock gate after global placement, and the tree stage
orders each chain again by gate and leaf buffer (the specification's Scan). The chains keep 1,156 or 1,157
flip-flops in the compute domain and 668 in the configuration domain, and no chain ends on a synchronizer's
first stage (scripts/check_floorplan.tcl). The tree stage of run ``main`` logged::

    scan: steps between clock leaves went from 3192 to 895
    scan: removed 4 buffers left without loads

scripts/hold_buffers.tcl read the shift steps of the same run after the tree (placement parasitics) and after
routing (sign-off's FF extraction, before the ECO round):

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
     - Release 1.1 ``main`` (before the ECO round)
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

That round ended with router violations, so the leakage after the swap was not measured by sign-off or by
scripts/leakage_by_vt.tcl.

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

The round needed four fixes on the way, each found by a stop in run ``main_eco`` of this release:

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
   * - DRT-1231 at ``u_accum/accumulator[1][5]$_DFFE_PP_/SI``
     - not found; the pin is on an unchanged LVT flip-flop. It stopped the router with the Vt swaps ahead of the
       route (first run) and with a free site beside each moved cell (a22a5a0)
     - swap Vt after the route, and route that cell's nets again from new global routes (59ac77f)
   * - 191 router violations (71 shorts, 70 spacing, 50 end of line), most in ``u_re_in`` at the west edge
     - the same DRT-1231, after which the retry sent the whole block through the detailed router, which did not
       converge in 64 iterations
     - route again every net of a cell whose master the round changes before the route, as release 1.0's round
       did, where the earlier commits had kept the wires of cells that repair moved to another Vt (1d7a757)

Results
-------

No release 1.1 layout reached sign-off. The figures of run ``main``, before the ECO round, against release 1.0's
signed-off ``main_eco``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 ``main_eco``
     - Release 1.1 ``main``, before the ECO round
   * - Hold buffers (scripts/targets.sh)
     - 7,692
     - 1,253
   * - Standard-cell area
     - 10,203 um2 (sign-off)
     - 9,764 um2 (scripts/targets.sh)
   * - SLVT share (scripts/targets.sh)
     - 18.2%
     - 19.8%
   * - Worst setup and hold slack
     - +19.4 ps at SS, +6.1 ps at FF (sign-off)
     - -0.1 ps and +2.1 ps, read by the ECO round's session with sign-off's extraction at the flow's corners
   * - Router violations
     - 0
     - 0

Not done or unchecked
---------------------

* Release 1.1 is not signed off, and ``signoff run --release`` and ``make handoff`` were not run for it. The
  goals of cell area (9,900 um2) and power (37.5 mW) in signoff/ime.toml were not measured on a 1.1 layout.
* The cause of DRT-1231 at ``u_accum/accumulator[1][5]$_DFFE_PP_/SI`` was not found. It appeared with and
  without the Vt swaps ahead of the route, with a free site beside moved cells, and with every changed cell's
  nets routed again. Its retry sends the whole block back through the detailed router, which once ended with
  191 violations after 64 iterations.
* The release run was started at commit 9b76a89, and the ECO round's fixes came after its start. Commit fcfea6c
  changed the chain order after the run, so the flow at HEAD has not been run past global placement.
* The tree stage's functional hold repair ended short of its margin (RSZ-0064).
* The repeater for wire-bound tree nets is not in the flow.
