Release 1.0: where the hold buffers go
======================================

The signed-off layout of release 1.0 carries 7,692 hold buffers. This record sorts them by the pins they
serve, using the layouts of release 1.0 (commit 3b27063): the routed run ``main`` before the ECO round, its
tree-stage database, and the signed-off run ``main_eco``. Most of them sit on scan shift steps, and the order
of the scan chains against the clock tree decides how many each step needs.

scripts/hold_buffers.tcl reads one database at FF with one set of parasitics. It reads the kit's FF Liberty of
every Vt and the macro views, as sign-off does, and the SDC with propagated clocks. No mode is set, so
``test_mode`` and ``scan_en`` stay free, as in the flow's own hold repair. The script finds the hold buffers,
follows each string of buffers forward to the pins where it ends, and times the hold check of every scan
input. It writes ``steps.csv`` (one row for each step from a flip-flop's ``QN`` to the next scan input) and
``endpoints.csv`` (the hold slack of every hold endpoint) into ``IME_OUT``. scripts/hold_drift.tcl compares two
``endpoints.csv`` files, endpoint by endpoint. Both are reports, not checks.

Runs
----

The scripts ran on the build folder of the release, three sessions at a time, at one thread each::

    export FLOW_HOME=/opt/orfs/flow
    IME_ODB=build/flow/main/results/asap7/ime/base/4_cts.odb IME_SPEF=placement IME_OUT=build/hold/main_tree \
        openroad -exit -no_init -threads 1 scripts/hold_buffers.tcl
    IME_ODB=build/flow/main/results/asap7/ime/base/6_final.odb IME_SPEF=build/checks/parasitics_main/fast.spef \
        IME_OUT=build/hold/main openroad -exit -no_init -threads 1 scripts/hold_buffers.tcl
    IME_ODB=build/flow/main_eco/results/asap7/ime/base/6_final.odb IME_SPEF=build/signoff/ime/parasitics/FF.spef \
        IME_OUT=build/hold/main_eco openroad -exit -no_init -threads 1 scripts/hold_buffers.tcl
    tclsh scripts/hold_drift.tcl build/hold/main_tree/endpoints.csv build/hold/main/endpoints.csv

The tree-stage session took 52 s, each final session 70 s (1.6 GB), and the comparison 1.4 s. With
``IME_SPEF=placement`` the wires are estimated from placement with the platform's values and clock wires on M5,
as flow/clock.tcl sets them for the tree. That session's worst hold slack is -45.8 ps at a macro input, where
the flow's own session ended its tree-stage repair with::

    worst slack min -45.22

Neither final session read a SPEF net that the database does not have. A missing SPEF, or one with a renamed
net (``STA-1650``), stops hold_buffers.tcl with ``FAIL`` and status 1, and hold_drift.tcl fails the same way on
a missing or unreadable file.

Hold buffers by class
---------------------

A hold buffer is an instance named ``hold<N>``, which is how repair_timing names them in the flow and in the
ECO round, or any HB cell. Each string of buffers counts once, from the hold buffer that no other hold buffer
feeds. A string whose ends are of several kinds takes the first of this order: scan input (SI), data input
(D), scan enable (SE), clock gate enable, macro input, output port, logic. Such strings are few (329 in
``main_eco``). Each buffer counts with its string.

.. list-table:: Strings and hold buffers by class
   :header-rows: 1

   * - Class
     - Strings, ``main`` tree stage
     - Buffers, ``main`` tree stage
     - Strings, ``main``
     - Buffers, ``main``
     - Strings, ``main_eco``
     - Buffers, ``main_eco``
   * - Flip-flop SI
     - 4,087
     - 4,587
     - 4,212
     - 5,572
     - 4,369
     - 5,843
   * - Flip-flop D
     - 266
     - 512
     - 266
     - 580
     - 266
     - 598
   * - Flip-flop SE
     - 1
     - 42
     - 1
     - 43
     - 1
     - 43
   * - Clock gate enable
     - 1
     - 2
     - 1
     - 2
     - 1
     - 2
   * - Macro input
     - 320
     - 419
     - 320
     - 511
     - 321
     - 514
   * - Logic only
     - 360
     - 536
     - 405
     - 675
     - 408
     - 692
   * - All
     - 5,035
     - 6,098
     - 5,205
     - 7,383
     - 5,366
     - 7,692

No string ends on an output port. The flow's buffers are BUFx2 (7,376) and BUFx6f (7), all RVT. The
tree-stage database holds 6,098, and global route added 1,285 more. The global-route log reports 381, because
the buffer count of its hold table runs to 902, starts again, and ends at 381. The ECO round added 309, all of
them ``HB4xp67_ASAP7_75t_R``, a cell that the platform's dont-use list (``*xp*``) keeps out of the flow. The
scan-input class grew by 271 of them. The one SE string is the ``scan_en`` tree, which sign-off never times
for hold because both sign-off modes hold ``scan_en`` constant.

Scan steps
----------

The chains hold 8,761 flip-flops in 8 chains, so 8,753 steps run from one flip-flop's ``QN`` to the next scan
input, through buffers only. Every register clock pin is reached from one of 15 roots: the 13 ICGx1 unit gates
(8,091 flip-flops) or a clock port (584 on ``clk``, 86 on ``cfg_clk``). ``main_eco`` has 797 leaf nets, each
driven by a BUFx12. A step is on the same leaf when both clock pins share a net, and on the same gate when
both reach the same root.

.. list-table:: Q-to-SI steps and their hold buffers at FF
   :header-rows: 1

   * - Clock of launch and capture
     - Steps
     - Buffered in ``main``
     - Buffers a step in ``main``
     - Buffered in ``main_eco``
     - Hold buffers in ``main_eco``
     - Buffers a step in ``main_eco``
   * - Same leaf
     - 2,671
     - 544
     - 0.24
     - 581
     - 700
     - 0.26
   * - Same gate, other leaf
     - 4,633
     - 2,328
     - 0.54
     - 2,439
     - 2,616
     - 0.56
   * - Other gate
     - 1,449
     - 1,335
     - 1.49
     - 1,344
     - 2,251
     - 1.55
   * - All
     - 8,753
     - 4,207
     - 0.61
     - 4,364
     - 5,567
     - 0.64

In the same-gate rows the gate may also be a clock port (441 steps are on the free ``clk`` at both ends). No
step is on the same leaf under two gates, and no step passes an inverter.

Each check was split into its terms. The skew is the late arrival at the capture clock pin less that at the
launch clock pin. The check skew is what the hold check sees: the capture clock late, less the common-path
pessimism removal, against the launch clock early. The need is the data delay at which a step has no slack
(hold time, the 10 ps uncertainty and the check skew), and the flow repairs to 15 ps above it.

.. list-table:: Terms of the scan-input hold check in ``main_eco``, means in ps
   :header-rows: 1

   * - Clock of launch and capture
     - Skew
     - Check skew
     - Need
     - Data delay, unbuffered steps
     - Data delay, buffered steps
     - Worst slack
   * - Same leaf
     - 0.0
     - 0.2
     - 14.9
     - 35.6
     - 47.5
     - 15.0
   * - Same gate, other leaf
     - 0.0
     - 5.2
     - 19.9
     - 38.9
     - 50.2
     - 6.1
   * - Other gate
     - 0.0
     - 18.4
     - 33.3
     - 48.4
     - 59.5
     - 8.8

The histograms of ``main_eco`` from the script, by skew and by check skew::

    hold: Q-to-SI steps by skew (capture less launch, late arrivals), 10 ps bins
      ps                same leaf  same leaf other leaf other leaf   buffers       min
                         buffered      plain   buffered      plain    a step     slack
        -40 to   -30             0          0          0          2      0.00      31.6
        -30 to   -20             0          0          1          5      0.17      16.4
        -20 to   -10             0          0         30         12      0.79      15.9
        -10 to     0           288       1081       1625       1361      0.53      10.3
          0 to    10           293       1009       2079        919      0.72       6.1
         10 to    20             0          0         40          0      2.75      16.0
         20 to    30             0          0          7          0      5.57      25.4
         30 to    40             0          0          1          0      6.00      31.3
    hold: Q-to-SI steps by check skew (capture late less pessimism, less launch early), 10 ps bins
      ps                same leaf  same leaf other leaf other leaf   buffers       min
                         buffered      plain   buffered      plain    a step     slack
        -10 to     0           108        590          3         30      0.18      15.4
          0 to    10           473       1500       2155       2159      0.46      15.0
         10 to    20             0          0       1114        107      1.18       6.1
         20 to    30             0          0        415          3      1.93       8.8
         30 to    40             0          0         81          0      2.89      15.1
         40 to    50             0          0          9          0      4.00      18.0
         50 to    60             0          0          6          0      5.83      27.7

The worst scan input of ``main_eco`` is sign-off's worst hold path, ``u_re_in/skid_data[8]`` at +6.1 ps. Its
step has no hold buffer and runs between two leaves of the free ``clk``. It read +15.4 ps in ``main``, and the
ECO round moved its skew from -4.6 to +5.8 ps, with no buffer changed.

Drift from the tree stage
-------------------------

The flow repairs hold at the tree stage to 15 ps on placement parasitics. hold_drift.tcl takes the same
endpoints in the tree-stage database of ``main`` and in its final database with the extracted ``fast.spef``,
and gives the final slack less the tree-stage slack. All 26,266 hold endpoints are in both. An endpoint counts
as buffered later when the buffer string into it holds a hold buffer that the tree stage did not have.
Buffers that global route placed ahead of logic are not seen this way.

.. list-table:: Final less tree-stage hold slack of ``main`` at FF, all endpoints, ps
   :header-rows: 1

   * - Class
     - Endpoints
     - Buffered later
     - Tree-stage worst
     - Final worst
     - Drift min
     - Drift 1%
     - Drift median
   * - Flip-flop SI
     - 8,761
     - 722
     - -34.7
     - 8.3
     - -26.0
     - -4.6
     - +0.1
   * - SI, same leaf
     - 2,671
     - 47
     - 14.2
     - 13.8
     - -7.4
     - -2.5
     - -0.1
   * - SI, other leaf
     - 6,082
     - 675
     - -34.7
     - 8.3
     - -11.9
     - -5.0
     - +0.2
   * - SI, other gate (part of the row above)
     - 1,449
     - 514
     - -34.7
     - 8.3
     - -11.9
     - -7.1
     - +1.8
   * - SI, chain head
     - 8
     - 0
     - 9.7
     - 13.1
     - -26.0
     - -26.0
     - -2.5
   * - Flip-flop D
     - 8,744
     - 67
     - -4.5
     - 5.4
     - -20.4
     - -5.4
     - +0.1
   * - Flip-flop SE
     - 8,093
     - 128
     - 37.1
     - 22.8
     - -47.7
     - -37.8
     - -1.5
   * - Macro input
     - 538
     - 52
     - -45.8
     - 5.5
     - -12.2
     - -8.2
     - +7.6
   * - Output port
     - 76
     - 0
     - 40.2
     - 40.7
     - -14.2
     - -14.2
     - -1.4

The largest drops fall on endpoints with room to spare (the D endpoint that lost 20.4 ps went from 89.9 to
69.5 ps). The margin is decided by the endpoints that the tree stage left near it. The table below keeps those
under 30 ps at the tree stage that got no hold buffer later.

.. list-table:: Drift of endpoints under 30 ps at the tree stage, not buffered later, ps
   :header-rows: 1

   * - Class
     - Endpoints
     - Final worst
     - Drift min
     - Drift 1%
     - Drift median
   * - SI, same leaf
     - 2,409
     - 13.8
     - -7.2
     - -1.8
     - -0.1
   * - SI, other leaf
     - 4,980
     - 8.3
     - -11.2
     - -5.0
     - +0.1
   * - SI, other gate (part of the row above)
     - 857
     - 8.3
     - -11.2
     - -6.9
     - -0.1
   * - Flip-flop D
     - 1,265
     - 5.4
     - -6.8
     - -5.5
     - +0.1
   * - Macro input
     - 419
     - 5.5
     - -12.2
     - -7.2
     - +7.3

No SE, clock gate or output port endpoint was under 30 ps at the tree stage.

Drift in the ECO round
----------------------

The same comparison between ``main`` and ``main_eco``, both with sign-off's extraction, shows what the ECO round
did to endpoints whose buffers it left alone::

    tclsh scripts/hold_drift.tcl build/hold/main/endpoints.csv build/hold/main_eco/endpoints.csv

Its header still reads "tree-stage" for the first file. The last table, for endpoints under 30 ps before the
round, gave:

.. list-table:: Hold slack drift in the ECO round at FF, ps
   :header-rows: 1

   * - Class
     - Endpoints
     - Min drift
     - 1st percentile
     - Median
   * - Flip-flop SI
     - 7,704
     - -9.7
     - -0.6
     - 0.0
   * - SI, same leaf
     - 2,399
     - -2.7
     - -0.1
     - 0.0
   * - SI, other leaf
     - 5,300
     - -9.7
     - -0.8
     - 0.0
   * - Flip-flop D
     - 1,316
     - -9.3
     - -5.9
     - 0.0
   * - Macro input
     - 391
     - -8.6
     - -3.0
     - -0.1

The scan inputs that lost more than 8 ps sit in ``u_re_in`` and ``u_gold``. None of them is below the two clock
nets that the round changed when it moved ``u_cdc/copy_req`` (``clknet_3_1_0_clk_regs`` and
``clknet_leaf_52_clk_regs``, 102 registers), so the move does not explain the drift, and new wires beside the
old ones are the likely cause. This was not traced further.

Cause
-----

A scan step has no logic, so its data delay is the flip-flop's clock-to-QN and a short wire, 35.6 ps on
average for the unbuffered steps on one leaf. The check needs 14.9 ps on one leaf (hold time, 10 ps of
uncertainty and almost no skew), and the flow repairs to 15 ps above that, about 30 ps. This is within a few
ps of the flip-flop's own delay, so even on one leaf a fifth of the steps (581 of 2,671) took a buffer.

Between leaves the check skew grows to 5.2 ps, and between gates to 18.4 ps on average (6 steps above
50 ps), while the skew of the late arrivals stays at 0.0 ps on average in every row. The difference is the 5%
early and late derate on the part of the clock paths that the two flip-flops do not share, which the
pessimism removal cannot take back. So 93% of the steps between gates are buffered, at 1.55 buffers a step,
and these 1,449 steps (17% of all) carry 2,251 of the 5,567 scan-input buffers.

The chains cross gates and leaves because flow/scan.tcl of the release stitches each clock's flip-flops by
location alone, in west-to-east stripes and a U within each, before the tree exists. Only 30% of the steps
stay on one leaf. The tree stage buffered the steps between gates at 1.03 a step, and global route added the
rest (722 scan inputs, 514 of them between gates) after the tree-stage repair could not reach 15 ps there
(-34.7 ps at a scan input).

The drift shows how much of the 15 ps each class uses. Near the margin, scan inputs on one leaf lost at most
7.2 ps (1.8 ps at the 1st percentile), scan inputs between leaves and D inputs lost at most 11.2 and 6.8 ps
(5.0 and 5.5 ps), and macro inputs lost at most 12.2 ps (7.2 ps). No endpoint of ``main`` ended below +5.4 ps
at FF.

What to change next
-------------------

* Scan order: stitch each chain gate by gate, and within a gate by location, so that steps between gates
  fall from 1,449 to about one for each gate change of a chain. Ordering by location within a gate should
  also keep more steps on one leaf, since the tree forms its leaves by location.
* Margin: the drift leaves room for a smaller hold margin on scan steps that share a leaf, but repair_timing
  takes one margin for every endpoint. The macro inputs use the most of it (12.2 ps), and their margin
  should stay.
* ECO round: give the ECO session the platform's dont-use list, or choose its hold buffer, so that it does not
  place ``HB4xp67``.

Not run
-------

Only FF in the flow's mode was read. SS, and the func and shift modes of sign-off, were not. ``main_eco`` has
no tree stage of its own, so its drift from the ECO round was read only for the one scan input above. The later
buffering seen by hold_drift.tcl covers only the buffer string right before each endpoint.
