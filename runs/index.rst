Runs
====

Each row is one run of the flow (``make ... RUN=NAME``, under ``build/flow/NAME``). Setup and hold slack are
the flow's own figures at SS and FF, in ps, from its stage reports and logs; sign-off figures are named as
such. Area is the flow's design area of standard cells and macros. A dash means the stage did not report the
figure or the run did not reach it.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Area (um2)
     - Record
   * - ``main`` (trial)
     - first bench pass
     - synthesis, 83,974 cells
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,746
     - :doc:`trial-synthesis`
   * - ``lanes1``
     - same, ``LANES`` = 1
     - synthesis, 71,069 cells
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11,197
     - :doc:`trial-synthesis`
   * - ``main`` (trial)
     - first bench pass
     - detailed placement
     - -75.4
     - -5,946
     - \-
     - \-
     - \-
     - 13,368
     - :doc:`first-layout`
   * - ``main`` (trial)
     - first bench pass
     - clock tree, macro clocks on their own tree
     - -17.0
     - \-
     - -84.9
     - \-
     - \-
     - 13,659
     - :doc:`first-layout`
   * - ``main`` (trial)
     - first bench pass
     - clock tree, macro clocks on the register tree
     - -17.0
     - -683
     - -42.4
     - \-
     - \-
     - \-
     - :doc:`first-layout`
   * - ``ci``
     - frozen
     - global placement
     - -13.2
     - -341
     - +34.7
     - \-
     - \-
     - \-
     - :doc:`first-layout`
   * - ``lead``
     - first bench pass
     - global route (from the first clock tree of ``main``)
     - -19.0
     - -395
     - \-
     - 0
     - \-
     - 14,395
     - :doc:`first-layout`
   * - ``main``
     - frozen
     - GDS and sign-off
     - -6.3 (sign-off)
     - -48.8 (sign-off)
     - -3.1 (sign-off)
     - 0
     - 2,150 V8 markers, 1 short
     - 14,114
     - :doc:`final-pass`
   * - ``r2``
     - frozen, new grid
     - GDS and sign-off of the layout checks
     - +24.0 (sign-off)
     - 0 (sign-off)
     - +4.7 (sign-off)
     - 0
     - 0 judged markers
     - \-
     - :doc:`second-pass`
   * - ``main``
     - 24349d8 (stage-1 rows)
     - GDS and sign-off
     - -16.5 (sign-off)
     - -145 (sign-off)
     - -2.3 (sign-off)
     - 0
     - 0 judged markers
     - 14,142
     - :doc:`second-pass`
   * - ``main_eco``
     - 24349d8 (stage-1 rows)
     - ECO round on ``main``, GDS and sign-off
     - +23.8 (sign-off)
     - 0 (sign-off)
     - +8.0 (sign-off)
     - \-
     - 0 judged markers
     - \-
     - :doc:`second-pass`
   * - ``main``
     - 5748676 (named seed and FIFO registers, release drain)
     - GDS and sign-off
     - +7.6 (sign-off)
     - 0 (sign-off)
     - +4.7 (sign-off)
     - 0
     - 0 judged markers
     - 14,152
     - :doc:`third-pass`
   * - ``main_eco``
     - 5748676 (named seed and FIFO registers, release drain)
     - ECO round on ``main``, GDS and SIGNOFF PASS
     - +12.1 (sign-off)
     - 0 (sign-off)
     - +8.1 (sign-off)
     - \-
     - 0 judged markers
     - 14,153
     - :doc:`third-pass`
   * - ``main_eco`` (rebuilt)
     - 5748676 (named seed and FIFO registers, release drain)
     - ``make final`` from an empty build folder, GDS, ECO round and SIGNOFF PASS
     - +12.1 (sign-off)
     - 0 (sign-off)
     - +8.1 (sign-off)
     - 0
     - 0 judged markers
     - 14,153
     - :doc:`clean-rebuild`
   * - ``main``
     - a067131 (``LANES`` = 1, frozen)
     - synthesis, 71,156 cells, outline 181.44 x 120.96 um
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11,200
     - :doc:`one-lane`
   * - ``size_lanes2``
     - a067131 with ``LANES`` = 2 (``make synth RUN=size_lanes2 LANES=2``)
     - synthesis, 82,976 cells
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,747
     - :doc:`size-by-unit`
   * - ``main``
     - 0fd02d1 (one add a beat)
     - clock tree and gate balance
     - -2.7
     - \-
     - -34.5
     - \-
     - \-
     - 12,058
     - :doc:`one-lane`, :doc:`clock-tree`
   * - ``main``
     - 0fd02d1 (one add a beat)
     - GDS, sign-off timing only
     - -9.0 (sign-off)
     - \-
     - -0.2 (sign-off)
     - 0
     - 0 router violations
     - 12,629
     - :doc:`one-lane`
   * - ``main_eco`` (first round)
     - 0fd02d1 (one add a beat)
     - ECO round on ``main`` with ``u_ce_nbr0``'s gates a level up, GDS and SIGNOFF PASS
     - +13.4 (sign-off)
     - 0 (sign-off)
     - +5.9 (sign-off)
     - \-
     - 0 judged markers
     - 12,628
     - :doc:`one-lane`
   * - ``main_eco`` (second round)
     - 0fd02d1 (one add a beat)
     - ECO round on ``main`` with ICGx5 macro gates and no leaf buffers, GDS and SIGNOFF PASS
     - +13.4 (sign-off)
     - 0 (sign-off)
     - +7.6 (sign-off)
     - \-
     - 0 judged markers
     - 12,628
     - :doc:`one-lane`, :doc:`clock-tree`
   * - ``main_eco`` (third round)
     - 0fd02d1 (one add a beat)
     - ECO round on ``main`` with ICGx8DC gates at the west macros, GDS, SIGNOFF PASS and every project script
     - +13.4 (sign-off)
     - 0 (sign-off)
     - +2.9 (sign-off)
     - \-
     - 0 judged markers
     - 12,628
     - :doc:`one-lane`, :doc:`clock-tree`
   * - ``main`` (release, first start)
     - 64a4227 (four more unit gates), flow of d4f9121
     - stopped in floorplan, when the clock scripts' SPEF reading was found wrong and the macro aim was set again
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release`
   * - ``main`` (release, second start)
     - 64a4227, flow of 91bd1a2
     - stopped after the tree, macro clock pins 17.0 to 76.0 ps after the registers' mean
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release`
   * - ``main`` (release)
     - 64a4227, flow of 36fb9ec, clean clone and empty build folder
     - GDS, 0 router violations; sign-off's extraction meets the clock targets
     - +5.8
     - 0
     - +4.1
     - 0
     - 0
     - 12,587
     - :doc:`release`, :doc:`hold-buffers`
   * - ``main_eco`` (release, first round)
     - 64a4227, ECO of 36fb9ec
     - GDS; sign-off failed clock slew at ``u_cdc/copy_req`` (72.1 ps at TT)
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - :doc:`release`
   * - ``main_eco`` (release, second round)
     - 64a4227, ECO of 17563a5 (register moved off its trunk)
     - GDS; sign-off failed hold at FF by 0.14 ps at one macro input
     - \-
     - \-
     - -0.1 (sign-off)
     - \-
     - 0
     - \-
     - :doc:`release`
   * - ``main_eco`` (release)
     - 64a4227, ECO of 29d46ac (hold margin 15 ps)
     - GDS, SIGNOFF PASS (28 checks), every project script, and ``--release`` SIGNOFF PASS (29 checks)
     - +19.4 (sign-off)
     - 0 (sign-off)
     - +6.1 (sign-off)
     - \-
     - 0 judged markers
     - 12,619
     - :doc:`release`, :doc:`timing-and-ir`, :doc:`hold-buffers`
   * - ``main`` (first run of 1.1, other folder)
     - 64a4227, flow of b65b90a
     - GDS, 0 router violations; its ECO round stopped in the slew split and on DRT-1231
     - \-
     - \-
     - +5.3 (tree stage)
     - 0
     - 0
     - \-
     - :doc:`release-1.1`
   * - ``main`` (first release-1.1 run)
     - 64a4227, flow of 9b76a89, clean clone and empty build folder
     - GDS, 0 router violations, 1,253 hold buffers
     - \-
     - \-
     - +5.3 (tree stage), +2.1 at FF (sign-off's extraction)
     - 0
     - 0
     - 9,764 (standard cells)
     - :doc:`release-1.1`
   * - ``main_eco`` (release 1.1, rounds of a22a5a0 and 59ac77f)
     - 64a4227, ECO of a22a5a0, then of 59ac77f
     - stopped on DRT-1231; then, after a full second route, 191 router violations
     - \-
     - \-
     - \-
     - \-
     - 191
     - \-
     - :doc:`release-1.1`
   * - ``main_eco`` (release 1.1, round of 1d7a757)
     - 64a4227, ECO of 1d7a757
     - stopped on DRT-1231, then stopped by hand in the second route
     - \-
     - \-
     - +10.0 (ECO session, before the route)
     - \-
     - \-
     - \-
     - :doc:`release-1.1`
   * - ECO database of the round of 1d7a757
     - 64a4227, every wire routed again outside the flow, 6 threads
     - detailed route, 0 router violations in 52 minutes
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - :doc:`release-1.1`
   * - ``main`` (release 1.1)
     - 64a4227, flow of 0eb588b, clean clone and empty build folder
     - GDS, 0 router violations, 1,379 hold buffers
     - +25.7 (ECO session, sign-off's extraction)
     - \-
     - +5.0 (tree stage), -2.1 at FF (ECO session, sign-off's extraction)
     - 0
     - 0
     - \-
     - :doc:`release-1.1`
   * - ``main_eco`` (release 1.1)
     - 64a4227, ECO of 1bdb02d (every net routed again, SLVT to LVT)
     - GDS, SIGNOFF PASS (28 checks, goals met), every project script, and ``--release`` SIGNOFF PASS (29 checks)
     - +6.5 (sign-off)
     - 0 (sign-off)
     - +3.2 (sign-off)
     - \-
     - 0
     - 9,792 (standard cells, sign-off)
     - :doc:`release-1.1`
   * - ECO 1 trial, ripple carry (release 1.1's database, other clone)
     - ECO 1 before cf0063c, 6 threads, changed nets routed in detail
     - detailed route, 0 router violations
     - -56.1 (ECO session, own extraction)
     - \-
     - +9.9 (ECO session)
     - \-
     - 0
     - \-
     - :doc:`release-1.2`
   * - ECO 1 trial, carry look-ahead (release 1.1's database, other clone)
     - ECO 1 of cf0063c, 6 threads, changed nets routed in detail
     - GDS, sign-off: 26 checks and the goals passed, routing, DRC and LVS failed
     - +12.5 (sign-off)
     - \-
     - +10.0 (sign-off)
     - \-
     - 0 (router), 20,738 (sign-off's rule check)
     - 9,830 (standard cells, sign-off)
     - :doc:`release-1.2`
   * - ``main_eco1`` (release 1.2, first run)
     - ECO 1 of 9860239 (every net routed again), clean clone
     - GDS, 0 router violations; sign-off failed LVS (6 M2 ends missing from the GDS) and was stopped
     - +10.7 (ECO session, own extraction)
     - \-
     - +9.5 (ECO session)
     - \-
     - 0 (router)
     - \-
     - :doc:`release-1.2`
   * - ``main_eco1`` (release 1.2)
     - ECO 1 of 911a6dd (changed nets routed again), clean clone
     - GDS, SIGNOFF PASS (29 checks, goals 11 of 11), every project script, and ``--release`` SIGNOFF PASS (30 checks)
     - +12.5 (sign-off)
     - 0 (sign-off)
     - +10.0 (sign-off)
     - \-
     - 0
     - 9,830 (standard cells, sign-off)
     - :doc:`release-1.2`
   * - ``main_eco2`` (release 1.3, first run)
     - ECO 2 of 6b345e0 (OA21 on the command flip-flops), this checkout with an empty build folder
     - GDS, 0 router violations; sign-off 28 checks passed, goals failed (setup and hold under release 1.2's)
     - +12.457 (sign-off)
     - 0 (sign-off)
     - +10.031 (sign-off)
     - \-
     - 0
     - 9,830 (standard cells, sign-off)
     - :doc:`release-1.3`
   * - ``main_eco2`` (release 1.3, second run)
     - ECO 2 of d177168 (AND2 on the buffer control's NAND3)
     - GDS, 0 router violations; sign-off 28 checks passed, goals failed (setup and hold under release 1.2's), every project script
     - +12.457 (sign-off)
     - 0 (sign-off)
     - +10.031 (sign-off)
     - \-
     - 0
     - 9,830 (standard cells, sign-off)
     - :doc:`release-1.3`
   * - ``main_eco2t`` (trial of the route ended after three passes, outside the flow)
     - ECO 2 of d177168 with ``-droute_end_iter 2``
     - GDS, 62 router violations (clock nets' rule spacing); SIGNOFF PASS (30 checks, goals 12 of 12)
     - +12.461 (sign-off)
     - 0 (sign-off)
     - +10.034 (sign-off)
     - \-
     - 62 (router), 0 (sign-off)
     - 9,830 (standard cells, sign-off)
     - :doc:`release-1.3`
   * - ``main_eco2`` (release 1.3)
     - ECO 2 of cc7c8a9 (route ended after three passes), this checkout
     - GDS, SIGNOFF PASS (29 checks, goals 12 of 12), every project script, and ``--release`` SIGNOFF PASS (30 checks)
     - +12.461 (sign-off)
     - 0 (sign-off)
     - +10.034 (sign-off)
     - \-
     - 62 (router), 0 (sign-off)
     - 9,830 (standard cells, sign-off)
     - :doc:`release-1.3`
