Release 1.0: timing and static drop by class
============================================

This record reads the release run ``main_eco`` by class of path and by region of the die. Sign-off judges
every endpoint. Two scripts break its result down. scripts/path_classes.tcl times the final database with
sign-off's SPEF and the functional constraints, one corner a session, and keeps the worst path of each class:
setup at SS and hold at FF. scripts/ir_peaks.py reads sign-off's static drop of each rail node by node and
finds where it peaks. Both are reports, not checks. Each ran on the files of the release run with
``IME_CORNER``, ``IME_FINAL_ODB`` and ``IME_SPEF`` set, and read no SPEF line that it could not match.

A path's class is the first of these that fits: a crossing between the clocks, a port group (by the port's
prefix), the filter-state loop through the two-port macros (``u_filter/u_fs_*``), another macro read or write,
the accumulate loop (both ends in ``u_accum``), the SINR pipeline (both ends in ``u_sinr``), and otherwise the
unit of its endpoint.

Setup at SS
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 30 30

   * - Class
     - Endpoints
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - SINR pipeline
     - 2,515
     - +37.3
     - ``u_sinr/cycle_valid[8]$_SDFF_PP0_/QN``
     - ``u_sinr/serving_term[29]$_DFF_P_/D``
   * - accumulate loop
     - 2,470
     - +70.4
     - ``u_accum/sum_operand[2]$_SDFF_PP0_/QN``
     - ``u_accum/accumulator[2][30]$_DFFE_PP_/D``
   * - crossing cfg_clk to clk
     - 533
     - +652.4
     - ``u_regs/config_fields[99]$_SDFFE_PP0P_/QN``
     - ``u_cdc/shadow_fields[99]$_SDFFE_PP0P_/D``
   * - crossing clk to cfg_clk
     - 61
     - +726.8
     - ``u_cdc/status_request$_SDFFE_PP0P_/QN``
     - ``u_cdc/u_status_request_sync/first$_SDFF_PP0_/D``
   * - filter state through the macros
     - 278
     - +72.7
     - ``u_ce_buf/restart[3]$_SDFF_PP0_/QN``
     - ``u_filter/u_fs_b0_hi/u_read_gate/u_cell/ENA``
   * - macro read
     - 208
     - +472.1
     - ``u_ce_buf/u_ce_srv/u_macro/rdata_out[46]``
     - ``u_ce_buf/srv_data[46]$_DFFE_PP_/D``
   * - macro write
     - 282
     - +168.9
     - ``u_ce_buf/fetch_pending[6]$_SDFF_PP0_/QN``
     - ``u_ce_buf/u_ce_srv/u_macro/raddr_in[0]``
   * - other, ending in g_lane[0].u_residual
     - 115
     - +19.4
     - ``u_re_in/lane_type$_DFF_P_/QN``
     - ``g_lane[0].u_residual/out_e[17]$_SDFF_PN0_/D``
   * - other, ending in u_ce_buf
     - 2,975
     - +34.7
     - ``u_re_in/beat_tag[14]$_DFFE_PP_/QN``
     - ``u_ce_buf/line_subband[1][0]$_SDFFCE_PN1P_/D``
   * - other, ending in u_filter
     - 1,547
     - +47.0
     - ``u_filter/entry_k[0]$_SDFFCE_PN0P_/QN``
     - ``u_filter/work[0][11]$_DFFE_PP_/D``
   * - other, ending in u_gold
     - 1,139
     - +39.6
     - ``u_re_in/beat_tag[14]$_DFFE_PP_/QN``
     - ``u_gold/prb[6]$_SDFFE_PP0P_/D``
   * - other, ending in u_re_in
     - 821
     - +37.7
     - ``u_re_in/open_sets[2]$_SDFFE_PP0P_/QN``
     - ``u_re_in/beat_data[15]$_DFFE_PP_/D``
   * - port ce_ in
     - 216
     - +31.0
     - ``ce_data[82]``
     - ``u_ce_buf/write_data[82]$_DFF_P_/D``
   * - port ce_ out
     - 1
     - +171.9
     - ``u_ce_buf/ce_ready$_SDFF_PP0_/QN``
     - ``ce_ready``
   * - port cfg_ in
     - 38
     - +810.3
     - ``cfg_rst_n``
     - ``u_cfg_reset_sync/first$_DFF_P_/D``
   * - port cfg_ out
     - 33
     - +2088.5
     - ``u_regs/cfg_rdata[6]$_SDFFE_PP0P_/QN``
     - ``cfg_rdata[6]``
   * - port re_ in
     - 138
     - +42.6
     - ``re_valid``
     - ``u_re_in/skid_tag[26]$_DFFE_PP_/D``
   * - port re_ out
     - 1
     - +291.1
     - ``u_re_in/re_ready$_SDFF_PP0_/QN``
     - ``re_ready``
   * - port rpt_ in
     - 36
     - +64.0
     - ``rpt_ready``
     - ``u_report/rpt_data[30]$_DFFE_PP_/D``
   * - port rpt_ out
     - 33
     - +270.4
     - ``u_report/rpt_data[20]$_DFFE_PP_/QN``
     - ``rpt_data[20]``
   * - port rst_ in
     - 2
     - +813.4
     - ``rst_n``
     - ``u_reset_sync/first$_DFF_P_/D``
   * - port scan_ in
     - 8
     - +235.2
     - ``scan_in[2]``
     - ``u_cdc/shadow_fields[215]$_SDFFE_PP0P_/SI``
   * - port scan_ out
     - 8
     - +267.0
     - ``u_sinr/shared_carry[6]$_DFF_P_/QN``
     - ``scan_out[6]``

The table leaves out the units whose worst path has hundreds of ps to spare. The worst setup path of the block
ends in the residual register of the lane (+19.4 ps, as sign-off read it), from ``u_re_in/lane_type`` through
the pilot select and the two complex multiply-subtracts. The ``ce_`` inputs come next among the ports
(+31.0 ps), then ``u_ce_buf`` (+34.7 ps) and the SINR pipeline (+37.3 ps). The accumulate loop has 70.4 ps::

    Startpoint: u_accum/sum_operand[2]$_SDFF_PP0_
    Endpoint: u_accum/accumulator[2][30]$_DFFE_PP_
            335.0  335.0   clock network delay (propagated)
        34   97.9  432.9 ^ u_accum/sum_operand[2]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
              0.1 1107.2 v u_accum/accumulator[2][30]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
            -19.0 1177.5   library setup time

Hold at FF
----------

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 30 30

   * - Class
     - Endpoints
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - SINR pipeline
     - 2,649
     - +15.0
     - ``u_sinr/term_sum[39]$_DFF_P_/QN``
     - ``u_sinr/term_sum[42]$_DFF_P_/SI``
   * - accumulate loop
     - 3,307
     - +15.0
     - ``u_accum/accumulator[1][49]$_DFFE_PP_/QN``
     - ``u_accum/sum_value[2][19]$_DFF_P_/SI``
   * - filter state through the macros
     - 264
     - +11.9
     - ``u_filter/work[3][18]$_DFFE_PP_/QN``
     - ``u_filter/u_fs_b0_hi/u_macro/wdata_in[26]``
   * - macro read
     - 128
     - +171.8
     - ``u_ce_buf/u_ce_nbr1/u_macro/rdata_out[31]``
     - ``u_ce_buf/nbr1_word[31]$_DFF_P_/D``
   * - macro write
     - 282
     - +8.3
     - ``u_re_in/beat_tag[11]$_DFFE_PP_/QN``
     - ``u_ce_buf/u_ce_nbr0/u_macro/raddr_in[2]``
   * - other, ending in g_lane[0].u_residual
     - 115
     - +8.8
     - ``u_re_in/skid_tag[16]$_DFFE_PP_/QN``
     - ``g_lane[0].u_residual/out_e[51]$_SDFF_PN0_/SI``
   * - other, ending in u_ce_buf
     - 3,040
     - +15.0
     - ``u_ce_buf/line[0][4]$_DFFE_PP_/QN``
     - ``u_ce_buf/line[3][215]$_DFFE_PP_/SI``
   * - other, ending in u_filter
     - 1,561
     - +15.1
     - ``u_filter/sinr_srv0[53]$_DFFE_PP_/QN``
     - ``u_filter/head_word[0][41]$_DFFE_PP_/SI``
   * - other, ending in u_gold
     - 1,139
     - +10.3
     - ``u_re_in/skid_tag[33]$_DFFE_PP_/QN``
     - ``u_gold/prb[4]$_SDFFE_PP0P_/SI``
   * - other, ending in u_re_in
     - 785
     - +6.1
     - ``u_re_in/beat_data[60]$_DFFE_PP_/QN``
     - ``u_re_in/skid_data[8]$_DFFE_PP_/SI``
   * - port ce_ in
     - 215
     - +14.2
     - ``ce_data[42]``
     - ``u_ce_buf/write_data[42]$_DFF_P_/D``
   * - port ce_ out
     - 1
     - +96.4
     - ``u_ce_buf/ce_ready$_SDFF_PP0_/QN``
     - ``ce_ready``
   * - port cfg_ in
     - 36
     - +14.6
     - ``cfg_wdata[20]``
     - ``u_regs/port_data[20]$_DFF_P_/D``
   * - port cfg_ out
     - 33
     - +57.0
     - ``u_regs/cfg_rdata[4]$_SDFFE_PP0P_/QN``
     - ``cfg_rdata[4]``
   * - port re_ in
     - 174
     - +14.8
     - ``re_data[16]``
     - ``u_re_in/skid_data[16]$_DFFE_PP_/D``
   * - port re_ out
     - 1
     - +72.5
     - ``u_re_in/re_ready$_SDFF_PP0_/QN``
     - ``re_ready``
   * - port rpt_ in
     - 2
     - +19.0
     - ``rpt_ready``
     - ``u_report/head_second$_DFF_P_/D``
   * - port rpt_ out
     - 33
     - +55.9
     - ``u_report/rpt_valid$_SDFF_PP0_/QN``
     - ``rpt_valid``
   * - port scan_ in
     - 8
     - +17.5
     - ``scan_in[1]``
     - ``u_gold/product_low[11]$_DFF_P_/SI``
   * - port scan_ out
     - 8
     - +41.1
     - ``u_cdc/shadow_fields[372]$_SDFFE_PP0P_/QN``
     - ``scan_out[3]``

Hold is tight everywhere, as the flow and the ECO round repair it to a margin of 15 ps and no further. The
worst path of the block is a shift path inside ``u_re_in`` (+6.1 ps, ``beat_data[60]`` to the scan input of
``skid_data[8]``). The macro writes come next (+8.3 ps at a read address of ``u_ce_nbr0``), because each macro
clock pin arrives 40 to 60 ps after the registers' mean and the macro views ask for 50 ps of hold. Functional
paths into registers all have 14 ps or more.

The two known risks
-------------------

The specification (Sizes and margins) names two risks. The accumulate loop sets the clock, with about 135 ps
planned for wire and placement. The ``ce_`` inputs have the tightest port budget, about 355 ps inside the
block after setup for about 40 um of wire over the estimate macros.

Both hold with room. The accumulate loop's worst path has +70.4 ps at SS, where the plan left 135 ps for wire
and placement. Its launching register drives 34 loads through an SDFHx4 with 97.9 ps of clock-to-output. The
``ce_`` inputs have +31.0 ps: ``ce_data[82]`` reaches its register 271 ps after the pin, against the 355 ps
that the budget leaves after setup, and the capturing register's clock arrives early (304.7 ps, derated). The
residual register of the lane, which the specification does not name as a risk, has the least margin of all
(+19.4 ps).

Static drop
-----------

Sign-off's static drop, from 54 ``VDD`` and 42 ``VSS`` feed points on the M9 straps under the assumed bumps
(integration notes, section Power), peaks at 1.79% on ``VDD`` and 2.70% on ``VSS``, against 3%.
scripts/ir_peaks.py on sign-off's node voltages gave::

    REPORT VDD worst 12.5 mV (1.79%) at 59.6, 102.9 um on M1 of u_ce_buf/u_ce_srv/u_macro, 22.8 um from the nearest of 54 feed points
    REPORT VSS worst 18.9 mV (2.70%) at 26.6, 109.6 um on M1 of u_ce_buf/u_ce_nbr0/hold8745, 34.2 um from the nearest of 42 feed points
    REPORT VSS row 2 (west to east, mV): max  18.9 mean  13.1 | max  11.5 mean   6.5 | max  15.5 mean   8.2

Both rails peak in the north third of the die, where the feed points stop: the bump rows stand at 25 and
75 um, and the row at 125 um lies beyond the die's top edge, so nothing feeds the top 38 um but the straps.
``VSS`` is worse because its bumps stand at x = 50, 100 and 150 um and the west strip has none nearer than
34 um, under the dense estimate-buffer logic and its hold buffers. ``VDD`` has a bump column at x = 25 um. The
earlier layout read 2.90% and 1.84% with 42.7 mW; the gated units brought the workload power to 38.0 mW and
the drop down with it.

What to change next
-------------------

* Residual register: retime the pilot select ahead of the lane register, or give the two multiply-subtracts
  SLVT first, before any other path, since this is the block's least setup margin.
* ``ce_`` inputs: move the ``ce_`` pin span over ``u_ce_buf``'s input registers, or place the registers at the
  north edge under the pins, to shorten the 271 ps from pin to register.
* Hold: give the macro clock aim a lower value (45 ps rather than 55), which the window allows, to win back
  hold at the macro inputs, and keep the 15 ps margin in the ECO round.
* Static drop: ask the top for a third ``VSS`` bump column at x = 0 to 25 um or a bump row over the north edge,
  or add ``VSS`` feed points on the north straps. The same would take ``VDD`` below 1.5%.
