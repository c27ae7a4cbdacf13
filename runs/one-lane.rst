One lane: freeze, outline and layout
====================================

The block now has one covariance lane. Trial synthesis (:doc:`trial-synthesis`) counted 83,974 cells with two
lanes and 71,069 with one, and the size estimate is about 50,000, so ``LANES`` takes the count nearer the
estimate. With one lane the input takes one RE per cycle, which the throughput goal of at least 1.0 RE per
cycle and at most 8 cycles per SINR pair allows. The two-lane runs in :doc:`third-pass` and
:doc:`clean-rebuild` remain the record of that variant.

RTL freeze and outline
----------------------

The RTL was frozen at commit a067131, which sets ``LANES`` to 1 in the top and its units and changes nothing
else. ``make synth RUN=main`` synthesized it to 71,156 cells, 11,200 um2 with the macros::

    synth: 71156 cells, 1.12E+04 um2 with macros

``make outline RUN=main`` then derived the outline from that netlist with flow/outline.tcl, counting each
flip-flop at the size of its scan twin::

    outline: 9568 um2 of cells with 8632 scan flip-flops, 2317 um2 of macros, 21224 um2 of core at 56%
    outline: die 181.440 x 120.960 um, core 179.280 x 118.800 um, 55.8% used

.. list-table::
   :header-rows: 1

   * - Item
     - Two lanes (run ``main`` at 5748676)
     - One lane (run ``main`` at a067131)
   * - Cells at synthesis
     - 82,968
     - 71,156
   * - Scan flip-flops
     - 9,229
     - 8,632
   * - Cell area with scan (um2)
     - 11,074
     - 9,568
   * - Die (um)
     - 192.78 x 128.52
     - 181.44 x 120.96
   * - Die area (um2)
     - 24,776
     - 21,947
   * - Core (um)
     - 190.62 x 126.36
     - 179.28 x 118.80

flow/outline.mk holds the die and core, and they are fixed from here on. The supply feed points in
signoff/ime.toml were derived again for the new straps with ``make sources RUN=main``. The bump rows stand at
25 and 75 um, and the row at 125 um lies beyond the die's top edge, so each strap under a bump gets three
points in each of the two rows.

Accumulate order with one lane
------------------------------

Reading the one-lane pipeline against the specification showed that ``ime_accum`` added and clamped each RE
of a beat on its own, sat36(sat36(acc + p0) + p1), where the specification clamps the beat's sum once,
sat36(acc + p0 + p1). The two differ only when a set stands at its limit and the beat's two REs have cross
products of opposite sign, which the bench's saturation case never offered. A unit simulation of the
accumulate stage, with ImR12 at its limit and a beat of +100 and -100, gave 2^35 - 101 against 2^35 - 1.

Commit 0fd02d1 holds the first RE's products beside the lanes (``first_value``) until the second RE's arrive,
and only the second slot writes the set, so the accumulate loop is the same as with two lanes. Commit eb52893
added beats of opposite signs at the limits of ImR12 and ReR12 to the saturation case. The RTL of a067131
fails it::

    BENCH FAIL at 6141000 ps, cycle 6793: record 36 is 59401981 (burst 5 carrier 2 process 2 subband 0 port 0 flags 100 sinr 1981), expected 5b407fff (burst 5 carrier 2 process 2 subband 0 port 0 flags 101 sinr 7fff)
    BENCH FAIL: 4 errors

The synthesis of 0fd02d1 has 71,462 cells. The outline stays as frozen.

Bench at one lane
-----------------

The workload is the balanced worst case for one lane, four processes each with a 2-port NZP CSI-RS on the
4-PRB subbands of a 25-PRB carrier, so 4 beats a subband. Each burst takes 100 beats in 198 cycles, because the
skid register takes the second beat in the cycle after the first, and the run reports::

    FIGURE re_per_cycle 1.0101
    FIGURE cycles_per_sinr_pair 8.0000

Run ``stalls`` offers its first burst in every cycle and checks that every beat from the third on is taken
exactly two cycles after the one before, with every record bit-exact. It fails when ``re_ready`` waits one cycle
more. Run ``reset_config`` reads STATUS as a configuration reset ends with a copy request waiting, and the
pending bit must read 0, which catches the mutant that moves its clear by one ``cfg_clk`` cycle (104).

``signoff run signoff/ime.toml --only lock,design,bench,coverage,mutants`` on eb52893 passed. Mutants caught
were 28 of 30 (93.3%) and 18 of 20 in control (90%), and coverage was 99.29% of lines and 98.29% of branches.
The survivors are listed in the README with the reason each changes nothing that the specification fixes.

Floorplan
---------

flow/floorplan.tcl derives every position from the core, so the macros took the same places in the new die by
the same rules. The estimate macros stand over the west quarter (x 27.9 to 63.8 um), the filter-state macros
over the east half (x 110.4 to 163.4 um), and the report RAM at the north-east corner above the ``rpt_`` pins,
all flush with the north edge. The supply feed points derived from this floorplan equal those derived from the
floorplan of a067131. ``make check`` (scripts/check_floorplan.tcl) on the global placement of 0fd02d1 passed
84 items and failed none.

Placement and clock tree
------------------------

Detailed placement of 0fd02d1 met setup in the flow's timing with 9.4 ps to spare and no negative slack in
all, at 11,771 um2 (55% of the core). The clock tree and its repair then added 6,028 hold buffers, most of them
on scan inputs, since the flow leaves ``scan_en`` free, and brought the area to 12,058 um2 (57%). After the
repair the flow read -2.7 ps of setup and -34.5 ps of hold, which routing's repair takes on. The tree step's
own final report shows the slack from before the repair (-194.7 ps) and is not a figure of the result.

Routing
-------

Global routing of ``main`` used 21% of the routing resources on M2 to M7 with no overflow, and its repair left
+10.4 ps of setup in the flow's timing. Detailed routing ended with 0 violations after 22 iterations, and
``make gds`` wrote the layout. Sign-off's timing of ``main`` (``signoff run ... -D run=main --only
slack,clocks,electrical``) found three classes of miss::

    fail slew/func/SS: 53 pins over; worst u_cdc/_5433_/C 0.3368 ns (at most 0.32)
    fail setup/func/SS: -0.008976 ns (at least 0), u_reset_sync/second$_DFF_P_/QN to u_cdc/shadow_fields[424]$_SDFFE_PP0P_/D; 38 of 18071 endpoints miss
    fail hold/func/FF: -0.000243 ns (at least 0), u_ce_buf/write_data[96]$_DFF_P_/QN to u_ce_buf/u_ce_nbr1/u_macro/wdata_in[32]; 1 of 18061 endpoints miss

The slew misses lie on two nets of ``u_cdc`` with 108 and 117 loads, the compute reset and enable of the shadow
copy, and the setup misses are the paths through them into the shadow registers. The hold miss is one macro
data input.

First ECO round
---------------

``make eco RUN=main`` read sign-off's SPEF of ``main`` and ran flow/eco_repair.tcl. It split the two slow nets
in halves behind buffers, repaired setup and hold, and rerouted to 0 violations::

    eco: split u_cdc/net7125, 108 loads, in two halves
    eco: split u_cdc/_1509_, 117 loads, in two halves
    worst slack max 12.59
    worst slack min 8.22

The same round clocked ``u_ce_nbr0``'s two macro gates from one tree level higher (flow/eco_clock.tcl at
1d68420), because sign-off's extraction of ``main`` put their pins over the 80 ps macro offset of the
specification (Clock tree). ``make signoff RUN=main_eco SIGNOFF_ARGS=--record`` ended::

    PASS  slack        36 of 36 items passed, 151 s
    PASS  electrical   13 of 13 items passed, 149 s
    PASS  ir           2 of 2 items passed, 444 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

scripts/xcheck.sh (621 compute edges, 0 unknown control outputs), scripts/scan_shift.sh (8 of 8 chains) and
scripts/exceptions.sh passed, and scripts/targets.sh failed the macro clock items::

    FAIL clk func SS macro clock pins 41.6 to 86.1 ps after the registers' mean, target 30 to 80 ps
    FAIL clk func SS macro clock pin spread 44.5 ps, target at most 30 ps

The move took ``u_ce_nbr0`` to 41.6 ps, but the two gates loaded the upper net, and ``u_ce_nbr1`` below it came
10 ps later, at 86.1 ps. Two probes on the extraction of ``main`` looked for a smaller step. The free register
leaf nearest 15 ps earlier within 30 um of the gates arrives only 4.1 ps earlier, and larger clock gates in
place of the ICGx1 (ICGx2 to ICGx4, still driving the leaf buffer) gain 3 to 4 ps.

Second ECO round
----------------

The round was run again from ``main`` with flow/eco_clock.tcl at 270a6bf. Each of the fifteen macro clock pins
now joins the output of its clock gate, sized up to an ICGx5, and the BUFx12 leaf buffers are gone, which takes
a stage out of every macro clock path. A probe on the extraction of ``main`` had given 55 to 77 ps after the
registers' mean with 49 ps of slew at SS. The round split the same two nets, read +12.6 ps of setup and +8.2 ps
of hold, and rerouted to 0 violations. Sign-off ended SIGNOFF PASS with 28 checks again, with +13.4 ps of setup
and +7.6 ps of hold, and scripts/targets.sh read::

    PASS clk func SS register skew 49.0 ps, target at most 50 ps
    FAIL clk func SS macro clock pins 56.9 to 80.4 ps after the registers' mean, target 30 to 80 ps
    PASS clk func SS macro clock pin spread 23.5 ps, target at most 30 ps

One pin of the neighbor estimate macros, which the tree reaches last, still lay 0.4 ps over.

Third ECO round
---------------

The round was run once more from ``main`` with flow/eco_clock.tcl at 6c9902d, which gives the four gates of
``u_ce_nbr0`` and ``u_ce_nbr1`` ICGx8DC cells, about 5 ps faster at the west macros, and the other eleven
ICGx5. It rerouted to 0 violations, and ``make signoff RUN=main_eco SIGNOFF_ARGS=--record`` ended SIGNOFF PASS
with 28 checks, with +13.4 ps of setup at SS and +2.9 ps of hold at FF (a macro data input of ``u_ce_nbr1``).
Every project script passed, the floorplan check too (84 passed, 0 failed)::

    PASS clk func SS register skew 49.0 ps, target at most 50 ps
    PASS clk func SS macro clock pins 56.9 to 78.2 ps after the registers' mean, target 30 to 80 ps
    PASS clk func SS macro clock pin spread 21.3 ps, target at most 30 ps
    TARGETS PASS
    EXCEPTIONS PASS

This is the released run ``main_eco``, and runs/signoff.csv holds its figures. The hand-off views were checked
on the second round's database (scripts/handoff_check.py, 23 items passed) and were not written again for this
one.
