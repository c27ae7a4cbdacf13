Timing exceptions: what each one covers
=======================================

Khulna-IME has two asynchronous clocks, ``clk`` and ``cfg_clk``, and two reset ports, ``rst_n`` and
``cfg_rst_n``. In each sign-off mode constraints/ime.sdc sets six path exceptions: a bound of one compute period
(``set_max_delay 904.2 -ignore_clock_latency``) and a hold false path on the reset ports, and the same pair in each
direction between the clocks. A bound that starts from a clock covers every path launched by any register of that
clock, so the endpoints under it must be read from the timer to know what it really covers.

scripts/exceptions.tcl does that in one OpenROAD session per mode. It reads the kit's slow Liberty, the macro
views and a database, and reads the SDC with ``SIGNOFF_MODE`` set, noting each exception with its line and its
comment. For every exception it asks the timer for every distinct path to each endpoint that the exception's
``-from`` and ``-to`` select, on the side it constrains. A false path is enumerated before it is set, then set,
and the script confirms that the timer no longer finds those paths. Each endpoint is classed by the register it
ends on and by its pin kind, and each startpoint by its register. The script then checks the following:

* A crossing path must start at a handshake register listed in signoff/ime.toml and end on the D pin of a
  synchronizer's first stage, or start at a listed held bus and end on the D pin of a register.
* A reset path must leave the port through buffers into a reset synchronizer and end on its first stage, or on
  the bypass gate input that ``test_mode`` = 0 holds off. In shift it may also end on anything the bypass drives.

It prints a table and a PASS or FAIL line for each exception and side, counts the timed endpoints, and lists every
covered endpoint in build/exceptions/MODE.endpoints.txt. You run both modes with::

    scripts/exceptions.sh [DATABASE]

Without an argument it takes the final database of the run that signoff/ime.toml names. ``IME_SDC`` names
another SDC to read.

Run
---

The figures below come from the database of run ``main`` after detailed placement,
build/flow/main/results/asap7/ime/base/3_place.odb. This is the one-lane RTL of a067131, with the scan chains
stitched. The constraints, signoff/ime.toml and the script are those of commit fadbf29. The final database of the
signed-off run has not been measured yet. Both modes passed::

    PASS func line 137 max (set_max_delay 904.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]): 61 endpoints, all of them what its comment names
    REPORT func timed endpoints: 17895 setup, 17885 hold, 17895 in all; 598 of them under an exception
    REPORT shift timed endpoints: 17893 setup, 17884 hold, 17893 in all; 1663 of them under an exception
    EXCEPTIONS PASS

``make signoff RUN=main_eco`` then ran the script on the final database of the one-lane ECO run ``main_eco``
(RTL 0fd02d1), and every exception covered the same endpoints as on the placed database, in both modes::

    REPORT func timed endpoints: 18147 setup, 18137 hold, 18147 in all; 598 of them under an exception
    REPORT shift timed endpoints: 18145 setup, 18136 hold, 18145 in all; 1663 of them under an exception
    EXCEPTIONS PASS

The tables below are those of the placed database, and the final database gives the same counts in each row.

No endpoint has more than one crossing path, and no reset endpoint has more than 21 paths, so every startpoint
was seen (the script fails an endpoint at 200).

Functional mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception (SDC line)
     - Side
     - Endpoints
     - Kinds
     - Should cover
   * - 131, bound from ``rst_n`` and ``cfg_rst_n``
     - setup
     - 4
     - 2 D of ``u_reset_sync`` and ``u_cfg_reset_sync`` first stages, 2 bypass gate inputs with no check
     - the reset synchronizers
   * - 132, hold false path from the reset ports
     - hold
     - 0
     - none
     - the reset synchronizers
   * - 137, bound from ``clk`` to ``cfg_clk``
     - setup
     - 61
     - 58 D of ``u_cdc.status_copy`` from ``status_hold``, 3 D of the first stages of ``u_command_ack_sync``,
       ``u_copy_request_sync`` and ``u_status_request_sync``
     - synchronizers and the status bus
   * - 138, hold false path from ``clk`` to ``cfg_clk``
     - hold
     - 61
     - the same 61
     - synchronizers and the status bus
   * - 142, bound from ``cfg_clk`` to ``clk``
     - setup
     - 533
     - 524 D of ``u_cdc.shadow_fields`` from ``u_regs.config_fields``, 4 of ``cmd_restart`` and 1 of
       ``cmd_release`` from the held command word, 4 D of the first stages of ``u_command_request_sync``,
       ``u_copy_ack_sync``, ``u_pending_sync`` and ``u_status_ack_sync``
     - synchronizers, the configuration and command buses
   * - 143, hold false path from ``cfg_clk`` to ``clk``
     - hold
     - 533
     - the same 533
     - synchronizers, the configuration and command buses

Scan shift
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception (SDC line)
     - Side
     - Endpoints
     - Kinds
     - Should cover
   * - 131, bound from ``rst_n`` and ``cfg_rst_n``
     - setup
     - 1,657
     - 2 D of the reset synchronizer first stages, 1,646 D of flip-flops with a reset behind the bypass (605 in
       ``u_cdc``, 559 in ``u_regs``, 241 in ``u_filter``, 69 in ``u_re_in``, 66 in ``u_ce_buf``, 39 in
       ``u_report``, 25 in ``u_sinr``, 22 in ``u_accum``, 20 in ``u_gold``), 9 clock-gate enables with no check
     - the reset synchronizers and the bypass
   * - 132, hold false path from the reset ports
     - hold
     - 0
     - none
     - the reset synchronizers and the bypass
   * - 137 and 138, ``clk`` to ``cfg_clk``
     - setup, hold
     - 61 each
     - as in the functional mode
     - synchronizers and the status bus
   * - 142 and 143, ``cfg_clk`` to ``clk``
     - setup, hold
     - 533 each
     - as in the functional mode
     - synchronizers, the configuration and command buses

Every exception covers only what its comment names, in both modes. Three results are worth knowing. The hold false
path on the reset ports matches no path in either mode, because the ports carry no input delay and so no hold
check starts from them. It stays beside the bound, as sign-off expects of an asynchronous input. In the functional mode the bound makes each
bypass gate input an endpoint with no check of its own, since ``test_mode`` = 0 blocks the gate. In shift,
``scan_en`` = 1 removes the gating check at the enable of all nine clock gates, so the reset bound is the only
limit on those enables. No scan input is under a crossing exception, because no chain mixes the two clocks.

The release run ``main_eco`` (RTL 64a4227, run record "Release 1.0") has four more unit clock gates, so
``scan_en`` = 1 removes the gating check at thirteen gates in shift. scripts/exceptions.sh passed on it in the
same ``make signoff``, with every exception again covering only what its comment names::

    PASS shift line 142 max (set_max_delay 904.2 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]): 533 endpoints, all of them what its comment names
    EXCEPTIONS PASS

The same script on the final database of the earlier two-lane run ``main_eco`` (RTL 5748676) also passed. It
timed 19,076 endpoints in the functional mode and 19,074 in shift, with 598 and 1,662 of them under an exception.

Sign-off's count
----------------

Sign-off's early run on the global placement of the same run reported ``exceptions=10`` and
``excepted_endpoints=5698`` of ``timed_endpoints=35788``, both modes together. On the two-lane ``main_eco`` it
reported 5,696. The script's figures add up to that count only if each exception is counted on its own, and if
the hold false path on the reset ports is given the endpoints of the bound beside it, which its ``-from`` and
``-to`` select although the timer finds no hold path there. For ``main_eco`` that is 4,036 over the six
exceptions of both modes plus 1,660, or 5,696. On the one-lane ``main_eco`` sign-off reported 5,698 of 36,292, and the rows here give
1,192 in the functional mode and 2,845 in shift, 4,037 in all, plus the 1,661 endpoints of the two reset bounds,
or 5,698 again. How sign-off counts is inferred from these sums and was not read from its reports.

Failure on a bad input
----------------------

A copy of the SDC in /var/cache/exceptions_probe widened the crossing block by one line after line 143,
``set_false_path -hold -from [get_cells {u_re_in/*}] -to [get_clocks clk]``. Read with ``IME_SDC`` pointing at the
copy, the script failed in both modes and exited with status 1::

    FAIL func line 144 min (set_false_path -hold -from [get_cells {u_re_in/*}] -to [get_clocks clk]): 1589 endpoints, 1589 outside what its comment names, first u_accum/flush_pending[2]$_SDFFE_PP0P_/D (u_accum/flush_pending from register u_re_in/beat_valid)
    FAIL shift line 144 min (set_false_path -hold -from [get_cells {u_re_in/*}] -to [get_clocks clk]): 1589 endpoints, 1589 outside what its comment names, first u_accum/accumulator[0][42]$_DFFE_PP_/SI (u_accum/accumulator[0] from register u_re_in/drop_count)
    EXCEPTIONS FAIL

With a database path that does not exist it printed ``FAIL func: cannot read /nonexistent/6_final.odb`` for each
mode and ``EXCEPTIONS FAIL``.

Not checked
-----------

The script reads one corner, since what an exception covers does not depend on delays. It finds a synchronizer
stage by its wrapper's stage name (``*_sync/first``) and accepts any register D pin behind a held bus. It does
not check that a held bus is stable while it is loaded, which belongs to the crossing check and the testbench.
Exceptions other than ``set_max_delay`` and ``set_false_path`` fail as not enumerated. None are in the SDC.
