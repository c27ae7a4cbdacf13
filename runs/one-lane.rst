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
