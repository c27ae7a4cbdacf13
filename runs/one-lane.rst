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
