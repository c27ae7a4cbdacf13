Timing models against flat timing
=================================

Khulna-IME goes into the modem top as the hard block ``ime``, and the top times it from its Liberty models,
``ime_ss.lib`` and ``ime_ff.lib``, which OpenSTA's write_timing_model writes from the routed layout.
scripts/model_check.tcl checks that the models agree with the layout. It times the block twice at each corner,
flat and from its model, with the same functional constraints, and compares the worst setup and hold slack of
each group of ports.

How the check works
-------------------

Each corner takes two sta sessions, each on one thread and with only that corner loaded. The flat session
reads the kit's cells of all three Vt flavors at that corner, the macro views from ``make views``, the final
netlist, the corner's SPEF and the hand-off constraints ``ime_func.sdc``. The model session reads the same cells
and the corner's model, wraps cell ``ime`` in a netlist of its own with the same ports, and reads the same
constraints. Drivers, loads, uncertainty, derates and case analysis are those of the file.

The port delays in ``ime_func.sdc`` count from the clock arrival at a reference register, as the integration
notes, section Port budgets, require. The model has no such pin, so the model session counts each delay from
the clock's source instead and moves it by the flat arrival at the reference pin. That arrival is added to an
input delay and taken from an output delay, using the late arrival for setup and the early one for hold, as
OpenSTA counts from a reference pin. The required times of the flat and model reports then agree exactly (at
SS, 799.8 ps for the setup of ``re_ready`` and 294.1 ps for its hold in both).

The groups come from the port delays of the constraints, one for each interface prefix, direction and clock,
which gives 12 groups. The reset ports and test pins have no port delay. The bounds from the reset ports and
between the clocks ignore clock latency, which a model's arcs include, so they are not compared.

The check fails where the model has more than 5 ps more slack than flat timing. That is half of the 10 ps
hold uncertainty, so a top that closes on the model keeps at least half of that margin. It also fails where a
group has no path in either view, where a port delay line of the constraints can't be parsed, where a file is
missing, where read_spef warns that the SPEF does not match the netlist, or where a session stops before its
report line. You run it with::

    scripts/model_check.sh [HANDOFF] [NETLIST]

``HANDOFF`` is the hand-off folder (build/handoff by default) and ``NETLIST`` the netlist to time flat
(``HANDOFF/ime.v`` by default, or the run's ``6_final.v``). ``IME_MODEL_OUT`` names the folder for the logs,
the wrapper and the moved constraints (build/model_check by default). Both corners together take about one
minute.

Run on main_eco
---------------

These figures come from the views of run ``main_eco`` (third ECO round) and will be remade on the release run.
build/handoff_main_eco was written from an earlier database of that run, and its ``ime.v`` differs from the
third round's ``6_final.v``. The views were therefore written again from the third round's
build/flow/main_eco/results/asap7/ime/base/6_final.odb into a scratch folder, with the sessions that
``make handoff`` runs (flow/views_corner.tcl at SS and at FF, flow/views_abstract.tcl and flow/views_sdc.tcl).
The netlist written so is byte for byte the run's ``6_final.v``. Each session ended with status 0, and the
SS and FF sessions both printed::

    handoff: clk has 719 setup and hold arcs and 42 output arcs
    handoff: cfg_clk has 75 setup and hold arcs and 34 output arcs

The check ran as ``scripts/model_check.sh FOLDER`` with ``IME_MODEL_OUT`` (OUT below) in the scratch folder.
It failed 18 items at SS and 17 at FF, and the largest at each corner were::

    FAIL SS re_ out clk hold: the model reads 158.2 ps, 41.5 ps more than flat timing
    FAIL FF re_ out clk hold: the model reads 83.9 ps, 23.3 ps more than flat timing
    MODEL CHECK FAIL

Slack is in ps, and each difference is the model's slack less the flat slack.

SS corner
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Ports
     - Model setup
     - Flat setup
     - Difference
     - Model hold
     - Flat hold
     - Difference
   * - ``ce_`` in
     - ``clk``
     - 215
     - 86.7
     - 79.0
     - +7.7
     - 48.7
     - 32.7
     - +16.0
   * - ``cfg_`` in
     - ``cfg_clk``
     - 44
     - 2141.7
     - 2124.2
     - +17.5
     - 64.8
     - 53.7
     - +11.1
   * - ``re_`` in
     - ``clk``
     - 136
     - 68.2
     - 47.9
     - +20.2
     - 71.8
     - 56.8
     - +14.9
   * - ``rpt_`` in
     - ``clk``
     - 1
     - 94.7
     - 81.6
     - +13.0
     - 76.0
     - 57.1
     - +18.8
   * - ``scan_`` in
     - ``clk``
     - 7
     - 262.8
     - 253.0
     - +9.8
     - 44.4
     - 27.3
     - +17.1
   * - ``scan_`` in
     - ``cfg_clk``
     - 1
     - 2166.7
     - 2154.1
     - +12.7
     - 49.3
     - 38.9
     - +10.4
   * - ``ce_`` out
     - ``clk``
     - 1
     - 160.6
     - 189.0
     - -28.4
     - 181.5
     - 140.2
     - +41.3
   * - ``cfg_`` out
     - ``cfg_clk``
     - 33
     - 2086.5
     - 2118.3
     - -31.8
     - 144.6
     - 107.4
     - +37.3
   * - ``re_`` out
     - ``clk``
     - 1
     - 282.5
     - 311.2
     - -28.7
     - 158.2
     - 116.8
     - +41.5
   * - ``rpt_`` out
     - ``clk``
     - 33
     - 260.1
     - 289.9
     - -29.8
     - 126.5
     - 87.9
     - +38.6
   * - ``scan_`` out
     - ``clk``
     - 7
     - 267.2
     - 298.5
     - -31.3
     - 126.1
     - 86.0
     - +40.1
   * - ``scan_`` out
     - ``cfg_clk``
     - 1
     - 2153.4
     - 2185.5
     - -32.1
     - 146.0
     - 112.0
     - +34.1

FF corner
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Ports
     - Model setup
     - Flat setup
     - Difference
     - Model hold
     - Flat hold
     - Difference
   * - ``ce_`` in
     - ``clk``
     - 215
     - 225.7
     - 222.7
     - +3.1
     - 15.8
     - 9.0
     - +6.8
   * - ``cfg_`` in
     - ``cfg_clk``
     - 44
     - 2233.9
     - 2225.5
     - +8.4
     - 20.6
     - 14.7
     - +5.9
   * - ``re_`` in
     - ``clk``
     - 136
     - 235.6
     - 220.8
     - +14.8
     - 25.4
     - 18.0
     - +7.4
   * - ``rpt_`` in
     - ``clk``
     - 1
     - 258.3
     - 246.3
     - +12.0
     - 29.5
     - 20.3
     - +9.2
   * - ``scan_`` in
     - ``clk``
     - 7
     - 379.5
     - 368.5
     - +11.0
     - 24.1
     - 16.0
     - +8.1
   * - ``scan_`` in
     - ``cfg_clk``
     - 1
     - 2245.9
     - 2238.3
     - +7.5
     - 17.8
     - 12.3
     - +5.5
   * - ``ce_`` out
     - ``clk``
     - 1
     - 264.6
     - 280.2
     - -15.5
     - 99.1
     - 75.9
     - +23.2
   * - ``cfg_`` out
     - ``cfg_clk``
     - 33
     - 2202.5
     - 2218.6
     - -16.2
     - 72.5
     - 52.8
     - +19.7
   * - ``re_`` out
     - ``clk``
     - 1
     - 372.2
     - 388.0
     - -15.8
     - 83.9
     - 60.6
     - +23.3
   * - ``rpt_`` out
     - ``clk``
     - 33
     - 340.0
     - 356.5
     - -16.5
     - 65.7
     - 43.6
     - +22.1
   * - ``scan_`` out
     - ``clk``
     - 7
     - 384.1
     - 400.4
     - -16.3
     - 59.5
     - 36.8
     - +22.7
   * - ``scan_`` out
     - ``cfg_clk``
     - 1
     - 2234.1
     - 2250.4
     - -16.3
     - 72.4
     - 53.8
     - +18.6

Causes
------

The model is pessimistic for setup at the outputs and optimistic in every other column. The reports of the
``re_`` groups at SS, flat and from the model, show where the difference comes from:

* The constraints drive ``clk`` with a ``BUFx2_ASAP7_75t_L``. In the model session it drives the model's clock
  pin of 29.2 fF as one lumped load, and the clock reaches the pin at 72.3 ps early and 79.9 ps late. Flat
  timing, with the extracted net, gives 48.8 to 51.1 ps early and 55.6 to 58.4 ps late at the port. This
  moves capture later for the inputs and launch later for the outputs.
* The inputs see the same effect. ``re_valid`` arrives at the model's pin 65.8 ps after its driver starts,
  and 40.2 ps at the flat port, which makes the model pessimistic at setup and optimistic at hold.
* The model's setup and hold values are fixed numbers written without derates. For ``re_valid`` the model
  gives 78.9 ps of setup. Flat timing gives 101.3 ps from the same parts (a 320.8 ps inner path and a 242.7 ps
  capture latency, both with 5% OCV, and 23.2 ps of library setup).
* The model has one clock-to-output table for each edge, which serves hold as well as setup. At the hold of
  ``re_ready`` it gives 380.0 ps from the clock pin, and the shortest flat path takes 362.0 ps from the port.

For ``re_ready`` hold, the first and last parts add up to the 41.5 ps in the table (23.5 and 18.0 ps). A copy
of ``ime_func.sdc`` that drives ``clk`` and ``cfg_clk`` with ``BUFx12_ASAP7_75t_L`` instead, with the same
views, still failed. Output hold was then 27.7 to 36.5 ps optimistic at SS, and input hold 15.9 to 22.9 ps, so
the weak clock driver is not the main cause. A top that times the block from these models sees up to 41.5 ps
(SS) and 23.3 ps (FF) more hold slack at the block's outputs than flat timing gives.

Damaged model
-------------

To show that the check catches a model that is wrong in one place, it ran on a copy of the views in which
``ime_ff.lib`` had the setup value of every ``ce_`` input (215 pins) lowered by 20 ps. Only the first FF row
changed, and the group that passed setup before now failed::

    ce_ in     clk        215        245.7       222.7  +23.0        15.8        9.0   +6.8
    FAIL FF ce_ in clk setup: the model reads 245.7 ps, 23.0 ps more than flat timing
    MODEL CHECK FAIL

A copy without ``ime_ff.spef`` failed at FF before timing, and the SS sessions ran as before::

    FAIL FF flat: cannot read FOLDER/ime_ff.spef
    FAIL FF model: the session did not run
    MODEL CHECK FAIL

With the SPEF files of build/handoff_main_eco beside the third round's netlist, read_spef warned at both
corners, and the check failed::

    Warning 1650: FOLDER/ime_ss.spef line 253883, net u_ce_buf/u_ce_nbr0/u_macro_wclk_leaf not found.
    FAIL SS flat: the parasitics do not match the netlist, see OUT/flat.SS.log

Not checked
-----------

Only the functional mode is compared, since the hand-off views are written for it. The reset bounds and the
crossings between the clocks are not compared, as said above.
