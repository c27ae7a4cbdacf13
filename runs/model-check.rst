Timing models against flat timing
=================================

Khulna-IME goes into the modem top as the hard block ``ime``, and the top times it from its Liberty models.
Each corner has a late model for setup and an early one for hold (``ime_ss.lib`` and ``ime_ss_min.lib`` at SS,
``ime_ff.lib`` and ``ime_ff_min.lib`` at FF), which flow/views_corner.tcl writes from the routed layout.
scripts/model_check.tcl checks that the models agree with the layout. It times the block twice at each corner,
flat and from its model, with the same functional constraints, and compares the worst setup and hold slack of
each group of ports.

How the check works
-------------------

Each corner takes two sta sessions, each on one thread and with only that corner loaded. The flat session
reads the kit's cells of all three Vt flavors at that corner, the macro views from ``make views``, the final
netlist, the corner's SPEF and the hand-off constraints ``ime_func.sdc``. The model session reads the same cells
and the corner's two models, the late one with ``read_liberty -max`` and the early one with ``-min`` as a top
does, wraps cell ``ime`` in a netlist of its own with the same ports, and reads the same constraints. Drivers,
loads, uncertainty, derates and case analysis are those of the file.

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

These figures come from the views of the earlier run ``main_eco`` (RTL 0fd02d1, third ECO round). The
section Release gives them for the release.
build/handoff_main_eco was written from an earlier database of that run, and its ``ime.v`` differs from the
third round's ``6_final.v``. The views were therefore written again from the third round's
build/flow/main_eco/results/asap7/ime/base/6_final.odb into a scratch folder, with the sessions that
``make handoff`` runs (flow/views_corner.tcl at SS and at FF, flow/views_abstract.tcl and flow/views_sdc.tcl).
The netlist written so is byte for byte the run's ``6_final.v``. Each session ended with status 0, and the
SS and FF sessions both printed::

    handoff: clk has 719 setup and hold arcs and 42 output arcs
    handoff: cfg_clk has 75 setup and hold arcs and 34 output arcs

The check ran as ``scripts/model_check.sh FOLDER`` with ``IME_MODEL_OUT`` (OUT below) in the scratch folder.
Slack is in ps, and each difference is the model's slack less the flat slack.

Before the fix
--------------

With the models as write_timing_model wrote them, one for each corner, the check failed 18 items at SS and
17 at FF, and the largest at each corner were::

    FAIL SS re_ out clk hold: the model reads 158.2 ps, 41.5 ps more than flat timing
    FAIL FF re_ out clk hold: the model reads 83.9 ps, 23.3 ps more than flat timing
    MODEL CHECK FAIL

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

The model was pessimistic for setup at the outputs and optimistic in every other column, for three reasons.

* The model's input pin capacitance counted the 10 fF that the constraints load each input port with from
  outside. The clock pin read 19.2 fF at SS, of which 9.2 fF is the block's own net. The check's top puts its
  own 10 fF on the port as well, so its ``BUFx2_ASAP7_75t_L`` drove 29.2 fF and the clock reached the pin at
  72.3 ps early and 79.9 ps late, where flat timing gives 48.8 to 51.1 ps and 55.6 to 58.4 ps.
* write_timing_model sets the derates aside while it times the block, and it times every path from an ideal
  edge at its pin. For ``re_valid`` the model gave 78.9 ps of setup, where flat timing gives 101.3 ps from
  the same parts (a 320.8 ps inner path and a 242.7 ps capture latency, both with 5% OCV, and 23.2 ps of
  library setup). The ideal edge also makes the clock tree too fast. The ``BUFx2_ASAP7_75t_L`` at ``clk``
  gives a 115 to 120 ps edge, which slows the tree's first buffer. A trial that only took the outside load
  off the pins left the output setup 24 to 31 ps optimistic at SS and 9 to 16 ps at FF.
* The model has one clock-to-output table for each edge, which serves hold as well as setup. At the hold of
  ``re_ready`` it gave 380.0 ps from the clock pin, and the shortest flat path takes 362.0 ps from the port.

A copy of ``ime_func.sdc`` that drove ``clk`` and ``cfg_clk`` with ``BUFx12_ASAP7_75t_L`` still failed, with
output hold 27.7 to 36.5 ps optimistic at SS and input hold 15.9 to 22.9 ps, so the weak clock driver was not
the main cause.

Fix
---

flow/views_corner.tcl now measures every value of the models flat and keeps from write_timing_model only the
arcs, the load tables of the output drivers and the clock tree paths. Each corner's session takes these steps.

#. It reads the constraints whole, with their drivers, loads and derates. It measures flat every input's
   setup and hold at each capture clock, for a rising and a falling input, as the delay from the input port
   to the register, less the capture clock's latency, plus the register's own setup or hold. It also
   measures each output's earliest and latest arrival.
#. It writes the model with write_timing_model and takes the outside load off each input pin's capacitance
   (``clk`` goes from 19.225 to 9.225 fF at SS).
#. It lumps each input net to that capacitance and measures the constraints' driver into it, which is the
   delay that the top adds in front of each pin. For ``clk`` at SS that is 48.1 ps early and 53.1 ps late, as
   in the check's model session.
#. It writes each check value as the flat one less the data pin's driver delay plus the clock pin's. It moves
   each clock-to-output table so that it gives the flat delay from the clock pin at the top's load (the pin
   plus 10 fF), divided by the 5% derate that the top puts on the model's own delays.
#. It writes the late tables into ``ime_ss.lib`` and the early ones into ``ime_ss_min.lib`` (library
   ``ime_ss_min``). Both hold the same arcs and check values.

The setup arcs of ``rst_n`` and ``cfg_rst_n``, whose paths are bounded only by set_max_delay, keep the values
written. scripts/model_check.tcl reads the late model with ``-max`` and the early one with ``-min``, and fails
where either is missing. scripts/handoff_check.py checks the early models as it checks the late ones. The
measurements add about four minutes to each corner's session.

After the fix
-------------

The views were written again into a new scratch folder with the same four sessions. Each ended with status 0,
and both corner sessions printed::

    handoff: measured the checks of 396 inputs
    handoff: measured the clock-to-output delays of 76 outputs
    handoff: 2 inputs without a flat check keep the written values (cfg_rst_n rst_n)

scripts/handoff_check.py passed with no failure. The check passed at both corners::

    PASS SS every group within 5.0 ps of flat timing
    PASS FF every group within 5.0 ps of flat timing
    MODEL CHECK PASS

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
     - 79.0
     - 79.0
     - 0.0
     - 32.7
     - 32.7
     - 0.0
   * - ``cfg_`` in
     - ``cfg_clk``
     - 44
     - 2124.2
     - 2124.2
     - 0.0
     - 53.7
     - 53.7
     - 0.0
   * - ``re_`` in
     - ``clk``
     - 136
     - 47.9
     - 47.9
     - 0.0
     - 56.8
     - 56.8
     - 0.0
   * - ``rpt_`` in
     - ``clk``
     - 1
     - 81.6
     - 81.6
     - 0.0
     - 57.1
     - 57.1
     - 0.0
   * - ``scan_`` in
     - ``clk``
     - 7
     - 253.0
     - 253.0
     - 0.0
     - 27.3
     - 27.3
     - 0.0
   * - ``scan_`` in
     - ``cfg_clk``
     - 1
     - 2154.1
     - 2154.1
     - 0.0
     - 38.9
     - 38.9
     - 0.0
   * - ``ce_`` out
     - ``clk``
     - 1
     - 189.0
     - 189.0
     - 0.0
     - 140.2
     - 140.2
     - 0.0
   * - ``cfg_`` out
     - ``cfg_clk``
     - 33
     - 2118.3
     - 2118.3
     - 0.0
     - 107.4
     - 107.4
     - 0.0
   * - ``re_`` out
     - ``clk``
     - 1
     - 311.2
     - 311.2
     - 0.0
     - 116.8
     - 116.8
     - 0.0
   * - ``rpt_`` out
     - ``clk``
     - 33
     - 289.9
     - 289.9
     - 0.0
     - 87.9
     - 87.9
     - 0.0
   * - ``scan_`` out
     - ``clk``
     - 7
     - 298.5
     - 298.5
     - 0.0
     - 86.0
     - 86.0
     - 0.0
   * - ``scan_`` out
     - ``cfg_clk``
     - 1
     - 2185.5
     - 2185.5
     - 0.0
     - 112.0
     - 112.0
     - 0.0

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
     - 222.7
     - 222.7
     - 0.0
     - 9.0
     - 9.0
     - 0.0
   * - ``cfg_`` in
     - ``cfg_clk``
     - 44
     - 2225.5
     - 2225.5
     - 0.0
     - 14.7
     - 14.7
     - 0.0
   * - ``re_`` in
     - ``clk``
     - 136
     - 220.8
     - 220.8
     - 0.0
     - 18.0
     - 18.0
     - 0.0
   * - ``rpt_`` in
     - ``clk``
     - 1
     - 246.3
     - 246.3
     - 0.0
     - 20.3
     - 20.3
     - 0.0
   * - ``scan_`` in
     - ``clk``
     - 7
     - 368.5
     - 368.5
     - 0.0
     - 16.0
     - 16.0
     - 0.0
   * - ``scan_`` in
     - ``cfg_clk``
     - 1
     - 2238.3
     - 2238.3
     - 0.0
     - 12.3
     - 12.3
     - 0.0
   * - ``ce_`` out
     - ``clk``
     - 1
     - 280.2
     - 280.2
     - 0.0
     - 75.9
     - 75.9
     - 0.0
   * - ``cfg_`` out
     - ``cfg_clk``
     - 33
     - 2218.6
     - 2218.6
     - 0.0
     - 52.8
     - 52.8
     - 0.0
   * - ``re_`` out
     - ``clk``
     - 1
     - 388.0
     - 388.0
     - 0.0
     - 60.6
     - 60.6
     - 0.0
   * - ``rpt_`` out
     - ``clk``
     - 33
     - 356.5
     - 356.5
     - 0.0
     - 43.6
     - 43.6
     - 0.0
   * - ``scan_`` out
     - ``clk``
     - 7
     - 400.4
     - 400.4
     - 0.0
     - 36.8
     - 36.8
     - 0.0
   * - ``scan_`` out
     - ``cfg_clk``
     - 1
     - 2250.4
     - 2250.4
     - 0.0
     - 53.8
     - 53.8
     - 0.0

The models agree with flat timing to the 0.1 ps shown because they are measured with the same drivers, loads
and derates that the check's top uses. The check alone therefore no longer shows how they behave under other
drivers and loads.

Other drivers and loads
-----------------------

The check ran again on the same models with copies of ``ime_func.sdc`` in which the drivers or the loads were
changed. The table gives the largest difference in each column over the groups of inputs and of outputs.

.. list-table::
   :header-rows: 1

   * - Copy of the constraints
     - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - Outputs loaded with 4 fF
     - SS
     - 0.0
     - 0.0
     - -0.2
     - +2.5
   * - Outputs loaded with 4 fF
     - FF
     - 0.0
     - 0.0
     - -0.3
     - +4.1
   * - ``BUFx6f_ASAP7_75t_L`` on every input
     - SS
     - +3.4
     - -3.3
     - -12.6
     - +11.2
   * - ``BUFx6f_ASAP7_75t_L`` on every input
     - FF
     - +2.5
     - +0.1
     - -5.0
     - +4.2
   * - ``BUFx6f_ASAP7_75t_L`` and 4 fF on every port
     - SS
     - +3.6
     - -4.1
     - -16.7
     - +17.2
   * - ``BUFx6f_ASAP7_75t_L`` and 4 fF on every port
     - FF
     - +3.0
     - +0.1
     - -6.7
     - +9.7

The output tables follow the load. A stronger clock driver gives a sharper edge at ``clk`` and ``cfg_clk``,
and the block's clock tree is then faster than the models assume, because their checks and clock-to-output
tables do not depend on the clock pin's transition. The outputs then switch earlier than the models show, so
the output hold is optimistic by up to 11.2 ps at SS with the stronger driver, and by 17.2 ps when the loads
are cut as well. The integration notes, section Port budgets, give these margins.

Damaged model
-------------

To show that the check catches a model that is wrong in one place, it ran on a copy of the views before the
fix in which ``ime_ff.lib`` had the setup value of every ``ce_`` input (215 pins) lowered by 20 ps. Only the
first FF row changed, and the group that passed setup before now failed::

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

On the new views, a copy in which the early SS tables of ``re_ready`` were raised by 10 ps failed only that
row's hold, by 9.5 ps (the 10 ps times the top's early derate of 0.95). A copy without ``ime_ss_min.lib``
failed at SS before timing::

    re_ out    clk          1        311.2       311.2   -0.0       126.3      116.8   +9.5
    FAIL SS re_ out clk hold: the model reads 126.3 ps, 9.5 ps more than flat timing
    FAIL SS model: cannot read FOLDER/ime_ss_min.lib
    MODEL CHECK FAIL

Not checked
-----------

Only the functional mode is compared, since the hand-off views are written for it. The reset bounds and the
crossings between the clocks are not compared, as said above. The models were not tried with a clock driver
that is weaker than the constraints' one, or with transitions at the clock pins other than those of the
drivers above.

Release
-------

``make handoff`` wrote the views from the final database of the release run ``main_eco`` and ran both checks
on them. scripts/handoff_check.py passed 31 items with 0 failed, and scripts/model_check.sh printed::

    model_check: SS slack in ps, model minus flat, tolerance 5.0 ps
      Group      Clock    Ports  Model setup  Flat setup   Diff  Model hold  Flat hold   Diff
      ce_ in     clk        215         31.9        31.9   +0.0        58.7       58.7   +0.0
      cfg_ in    cfg_clk     44       2015.8      2015.8   +0.0        49.9       49.9   -0.0
      re_ in     clk        136         43.4        43.4   +0.0        55.3       55.3   +0.0
      rpt_ in    clk          1         64.9        64.9   +0.0        67.3       67.3   +0.0
      scan_ in   clk          7        236.1       236.1   +0.0        27.5       27.5   +0.0
      scan_ in   cfg_clk      1       2122.0      2122.0   -0.0        61.1       61.1   +0.0
      ce_ out    clk          1        171.0       171.0   -0.0       159.1      159.1   +0.0
      cfg_ out   cfg_clk     33       2088.6      2088.6   +0.0       115.9      115.9   +0.0
      re_ out    clk          1        290.2       290.2   -0.0       136.4      136.4   -0.0
      rpt_ out   clk         33        269.5       269.5   -0.0       103.9      103.9   +0.0
      scan_ out  clk          7        266.1       266.1   +0.0        94.9       94.9   +0.0
      scan_ out  cfg_clk      1       2167.5      2167.5   +0.0       127.6      127.6   +0.0
    PASS SS every group within 5.0 ps of flat timing
    model_check: FF slack in ps, model minus flat, tolerance 5.0 ps
      Group      Clock    Ports  Model setup  Flat setup   Diff  Model hold  Flat hold   Diff
      ce_ in     clk        215        220.5       220.5   +0.0        14.8       14.8   +0.0
      cfg_ in    cfg_clk     44       2176.9      2176.9   +0.0        14.5       14.5   -0.0
      re_ in     clk        136        226.3       226.3   -0.0        15.5       15.5   +0.0
      rpt_ in    clk          1        246.1       246.1   +0.0        19.7       19.7   +0.0
      scan_ in   clk          7        370.4       370.4   -0.0        18.2       18.2   +0.0
      scan_ in   cfg_clk      1       2221.6      2221.6   +0.0        28.9       28.9   -0.0
      ce_ out    clk          1        258.2       258.2   -0.0        95.8       95.8   -0.0
      cfg_ out   cfg_clk     33       2205.3      2205.3   +0.0        57.0       57.0   +0.0
      re_ out    clk          1        375.7       375.7   -0.0        71.9       71.9   -0.0
      rpt_ out   clk         33        340.6       340.6   -0.0        55.3       55.3   -0.0
      scan_ out  clk          7        382.7       382.7   +0.0        40.4       40.4   -0.0
      scan_ out  cfg_clk      1       2240.2      2240.2   +0.0        63.1       63.1   +0.0
    PASS FF every group within 5.0 ps of flat timing
    MODEL CHECK PASS

The setup slack of the ``ce_`` inputs at SS (31.9 ps) is the least of the port groups, and hold at FF is
14.5 ps or more at every input group.
