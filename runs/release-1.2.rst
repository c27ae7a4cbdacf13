Release 1.2: ECO 1, a count of clamped accumulator adds
========================================================

Release 1.2 is release 1.1's layout with one late change. ERRORS[31:16], which reads 0 in release 1.1, counts
the beats whose add into their covariance set clamped (the interface specification's Clamped adds). The change
was made as an ECO. Release 1.1's RTL and scripts stay as they are, so that ``make`` builds release 1.1's
database. The RTL, model and bench changes are patches in eco/ that make applies to a copy under build/eco1/src,
and the layout change is a script (eco/eco1.tcl with eco/eco1_logic.tcl) on the final database of release 1.1's
run ``main_eco``. It writes run ``main_eco1``, which signoff/ime_eco1.toml signs off with the locked limits, a
``[frozen]`` table and the change's own goals.

The release ran in a clean clone with an empty build folder at 8 threads (the README's What was run gives its
steps). Release 1.1's half of ``make signoff`` ended SIGNOFF PASS with 28 checks and every project script, and
ECO 1's half, ``make eco1`` and ``make signoff-eco1 SIGNOFF_ARGS=--record`` at commit 911a6dd, ended SIGNOFF PASS
with 29 checks, goals 11 of 11, and every project script passed on ``main_eco1``.

The patch
---------

eco/rtl.patch registers the OR of the four elements' clamps, for a beat that writes its set, into
``u_accum/clamp_seen``, counts it in the next cycle into the 16-bit ``u_accum/clamp_count``, which holds at
0xFFFF, and widens the status word from 64 to 80 bits. ``status_hold`` and ``status_copy`` of ``u_cdc`` grow
from 58 to 74 bits, and register 0x003 returns the count in bits 31:16. The flag joins the gate enable of
``ime_accum``, so that a clamp is counted even when the input then stops. The model (eco/model.patch) was
changed first, then the bench (eco/tb.patch), and the patched generator writes the cases of tests/cases/eco1.
On the patched copy:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Patched copy
   * - Bench runs
     - 12 of 12
     - 12 of 12, 1.49 s of simulation
   * - REs per cycle, cycles per SINR pair
     - 1.0101, 8.0
     - 1.0101, 8.0
   * - Lines, branches covered
     - 99.29%, 98.07%
     - 99.29%, 98.09%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (the same four survivors)
   * - Clock gate bench
     - 26 of 26 gates closed in 11 runs
     - 26 of 26 gates closed in 11 runs
   * - eco/count_hold.sh
     - \-
     - ``COUNT PASS``, 0xFFFF after 65,666 beats, held for the next 4,069

With eco/count_wrap.patch, whose counter wraps, eco/count_hold.sh ended ``COUNT FAIL at beat 65667:
clamp_count went from ffff to 0000``. No sign-off mutant of the draw landed in the new logic. Five faults
planted by hand in a scratch copy (the flag left out of the gate enable, the count cleared by a release, the
count taken on a set's first slot, no reset of the count, only R11 counted) were each caught by at least one
run. Those runs are not a project check.

Finding the clamp in the netlist
--------------------------------

The patch's ``clamp_seen`` reads the adders' two top bits. Copying its fan-in cone from the patched synthesis
would copy the four operand selects and 37-bit adds of the accumulate loop, so the script takes the clamp from
nets that release 1.1's netlist already has. eco/clamp_nets.py simulates the final netlist of ``main_eco`` with
the kit's Liberty functions, 8,192 vectors with the operands near both bounds, against the RTL's clamp computed
from the register values. It found no single net equal to an element's clamp. For each element, an upper-bound
and a lower-bound net have the clamp as their OR (the release run's lines)::

    clamp nets: element 0 net u_accum/_03513_ positive is the upper-bound clamp (AND2x4_ASAP7_75t_SL u_accum/_16653_), 32 loads, reaches 32 of the element's 35 low bits
    clamp nets: element 0 net u_accum/_03526_ negative is the lower-bound clamp (OR2x6_ASAP7_75t_L u_accum/_16666_), 32 loads, reaches 32 of the element's 35 low bits
    clamp nets: element 1 net u_accum/_03976_ positive is the upper-bound clamp (AND2x4_ASAP7_75t_SL u_accum/_17152_), 29 loads, reaches 29 of the element's 35 low bits
    clamp nets: element 1 net u_accum/_03995_ negative is the lower-bound clamp (OR2x6_ASAP7_75t_SL u_accum/_17171_), 33 loads, reaches 31 of the element's 35 low bits
    clamp nets: element 2 net u_accum/_04554_ positive is the upper-bound clamp (NOR2x2_ASAP7_75t_L u_accum/_17773_), 17 loads, reaches 17 of the element's 35 low bits
    clamp nets: element 2 net u_accum/_04489_ negative is the lower-bound clamp (NAND2x2_ASAP7_75t_SL u_accum/_17701_), 18 loads, reaches 18 of the element's 35 low bits
    clamp nets: element 3 net u_accum/_04949_ positive is the upper-bound clamp (NOR2x1_ASAP7_75t_SL u_accum/_18197_), 3 loads, reaches 35 of the element's 35 low bits
    clamp nets: element 3 net u_accum/_04956_ negative is the lower-bound clamp (OR3x1_ASAP7_75t_L u_accum/_18205_), 1 loads, reaches 29 of the element's 35 low bits

Four of the eight nets carry the complement of their clamp, and every vector agreed. The script also checks the
register mapping, and all 576 accumulator D pins equal the RTL's next value. On a netlist with one chosen net's
cell changed from OR3x1 to AND3x1, it failed with 116 accumulator D pins wrong and wrote no file. Sign-off's
``equiv`` then proves the result against the patched synthesis.

The ECO stage
-------------

``make eco1`` runs eco/eco1.tcl in one OpenROAD session:

#. It reads the final database of ``main_eco`` with sign-off's SPEF of it, removes the fill and opens an
   incremental global route.
#. eco/eco1_logic.tcl adds the 49 scan flip-flops under the register names of the patched synthesis, and the
   logic: an OR4 of the four true clamp nets, two AND2 and a NAND2 of the complemented ones, and an OA21 with
   the beat's write condition into ``clamp_seen``; an OR2 in front of the gate enable of ``u_accum``; the count
   with its carry looked ahead by groups of four; copies of the private D cones of the ERRORS[15:0] bits of
   ``status_hold`` and ``status_copy`` for the new bits; and an OR term in ``cfg_rdata[31:16]`` for a read of
   0x003. The compute reset comes from ``net7196`` of its buffer tree, which already feeds the accumulator's
   control. The script adds 245 cells, removes none, and fails if a new cell drives nothing.
#. New cells start beside their neighbours and are legalized with every cell of release 1.1 locked. The new
   flip-flops join the chains ahead of a flip-flop of their own gate (17 in chain 4 ahead of
   ``u_accum/sum_valid``, 16 in chain 2 ahead of ``u_cdc/status_hold[42]``, 16 inside chain 7 ahead of
   ``u_cdc/status_copy[42]``) and hang on the nearest leaf of their gate.
#. The 61-load repeater net of release 1.1's worst path is split (below). Then ``repair_design`` and
   ``repair_timing`` run at the round's margins (8 ps of setup, 15 ps of functional hold, 10 ps on scan inputs),
   and what changed is legalized again.
#. The changed nets are routed globally in the incremental window and in detail, with a full route as the
   fallback for DRT-1231. Fill and supply connections follow, and the routed database is written.
#. The session extracts the block (OpenRCX with the platform's rules) and times it, logic cells on paths under
   8 ps of setup take SLVT twins, and any miss that is left stops the stage. The swaps are applied to a copy of
   the routed database read from its file, which becomes ``5_route.odb``, and ORFS's finish and GDS stages
   follow.

The release run logged::

    eco1: release 1.1: setup 6.50 ps, hold 3.19 ps
    eco1: accumulate loop release 1.1: 107.49 ps to u_accum/accumulator[1][138]$_DFFE_PP_/D
    eco1: reset of u_accum from net7196, driven 1.2 um from u_accum/sum_valid$_SDFF_PP0_
    eco1: clamp of 4 true and 4 complemented saturation selects
    eco1: added 245 cells, 49 of them flip-flops
    eco1: after the change: setup 6.50 ps, hold 3.19 ps
    eco1: after splitting 1 repeater nets: setup 17.83 ps, hold 3.19 ps
    [INFO RSZ-0032] Inserted 9 hold buffers.
    [INFO RSZ-0032] Inserted 10 hold buffers.
    eco1: after repair: setup 17.83 ps, hold 10.09 ps
    eco1: cells added 265, removed 0, resized 1, moved 0
    eco1: routing 335 nets again
    [INFO DRT-0199]   Number of violations = 0.
    eco1: after the route: setup -2.88 ps, hold 10.03 ps
    eco1: accumulate loop after the route: 109.94 ps to u_accum/accumulator[1][138]$_DFFE_PP_/D
    eco1: swapped 12 cells to SLVT on paths under the setup margin
    eco1: after the swap: setup 12.46 ps, hold 10.03 ps

The session before the route times new nets without wires, which is why it read +17.83 ps where its own
extraction after the route read -2.88 ps. The detailed route of the changed nets took 19 minutes and reached 0
violations in five passes (1,240, 385, 327, 47, 0).

Trials and the first release run
--------------------------------

Two trials ran the stage outside the flow on release 1.1's database from another clone (byte for byte equal to
the release run's), at 6 threads.

* The first counted with a ripple carry and took the compute reset from its root net. It routed the changed
  nets in detail (0 violations), and its own extraction then read -56.1 ps of setup at SS into
  ``clamp_count[15]`` and -21.0 ps into ``clamp_seen``. The reset's root reached the count's D pins through one
  gate and missed hold by 12 ps at FF, so repair put a 123 ps delay cell (HB4xp67) on each D pin, in series
  with the 15-stage carry. The flag's AND4 and inverter behind the clamp nets, which arrive at 1,081 ps at SS,
  took the rest.
* The second took the reset from the tree, looked ahead in the carry and used SLVT cells behind the clamp nets.
  Before routing it read +6.50 ps of setup and +3.19 ps of hold, as release 1.1, and added no hold buffer to
  the count. After its route its extraction read -2.88 ps, and 13 SLVT swaps brought +12.46 ps. Its sign-off
  read the same +12.46 ps of setup at SS and +10.03 ps of hold at FF as the session, 9,830 um2 and 37.17 mW,
  and passed 26 checks and the goals (11 of 11), but failed ``routing``, ``drc`` and ``lvs``::

      fail rules/Min_Area/M2: 14392 in .../routing/violations.txt: accum_busy at 88.317 53.235 um, ...
      fail rule/V1.M2.EN.2: 14739 of 'enclosure of V1 by M2 on one side : 5nm' ...
      fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 20.403 um, ...

Its final database had lost the router's patch rectangles on M2 (``RECT`` in a DEF: 118,213 in release 1.1,
none here), and its nets were written as single paths. Where a path ran on into a stub that ends with no
extension (``u_accum/slot_c4[6]``: ``... VIA23 ( 84930 * ) ( 84933 * 0 )``), the streamed GDS cut the path's end
short. The incremental route was taken for the cause at first. Commit 9860239 routed every net again, and the
first release run, at that commit, failed LVS at the same M2 ends (6 of them) after a route with 0 violations.
A DEF written from the trial's database right after its route, before its extraction, held 118,802 patch
rectangles and the stub as a segment of its own, so the session's ``extract_parasitics`` had ordered every
net's wires in place. Commit 911a6dd writes the routed database before the extraction, applies the swaps to a
copy read from that file, and routes only the changed nets again.

The trials' timing after the route equalled sign-off's to 0.01 ps, so the stage's Vt swap after its own
extraction sets the setup margin that sign-off reads.

The 61-load repeater
--------------------

Release 1.1's worst setup path ran from ``u_re_in/lane_type`` through the repeater
``g_lane[0].u_residual/place6431`` (BUFx6f, 61 loads, 49.6 fF) into ``g_lane[0].u_residual/out_e[12]``. The
round's full route had put the load ``_5056_/A`` at the far end of the net, 22.1 ps of wire at SS, with
100.9 ps of slew at the pin. The stage gives every repeater net of more than 40 loads on a path under the setup
margin a copy of its driver on the same input, beside the half of its loads around the path's pin::

    eco1: split g_lane\[0\].u_residual/net6430, 61 loads, 30 to a copy of g_lane\[0\].u_residual/place6431 at 18.3 79.5 um

In sign-off's extraction of ``main_eco1``, the path from ``u_re_in/lane_type`` into ``out_e[12]`` reads
+23.42 ps at SS (release 1.1: +6.50 ps), and the endpoint's worst path now starts at
``u_re_in/lane_pilot_nbr1[0]`` with +22.82 ps. The 12 SLVT swaps after the route also sped up paths under 8 ps,
and their share of the gain was not measured apart. The block's worst setup path is now ``clamp_seen`` itself,
at +12.46 ps.

Results
-------

``make signoff-eco1 SIGNOFF_ARGS=--record`` on ``main_eco1`` ended::

    PASS  frozen       9 of 9 items passed, 195 s
    PASS  lvs          7 of 7 items passed, 266 s
    PASS  routing      6 of 6 items passed, 521 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS ime_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

scripts/xcheck.sh, scripts/scan_shift.sh (8 of 8 chains), scripts/targets.sh, scripts/exceptions.sh, the clock
gate bench of the patched copy (0 failed), scripts/check_floorplan.tcl with the chains of ``main_eco1`` (84
passed, 0 failed; chains of 1,156, 1,156, 1,172, 1,156, 1,173, 1,156, 1,157 and 684 flip-flops) and
eco/count_hold.sh passed. On the same run, ``signoff run signoff/ime_eco1.toml --release`` ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ime_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and ``make handoff`` wrote the views of ``main_eco1``, and
scripts/handoff_check.py (0 failed) and scripts/model_check.sh (12 port groups at SS and at FF, every model within
0.05 ps of flat timing) passed on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 ``main_eco``
     - Release 1.2 ``main_eco1``
   * - Cells added, removed, resized, moved (sign-off frozen)
     - \-
     - 265, 0, 13, 0 (goal: at most 352 added, none removed or moved)
   * - Nets routed again (sign-off frozen)
     - \-
     - 550
   * - Setup slack at SS, func (sign-off)
     - +6.50 ps
     - +12.46 ps
   * - Hold slack at FF, SS and TT, func (sign-off)
     - +3.19 ps, +24.9 ps, +11.8 ps
     - +10.03 ps, +29.4 ps, +17.2 ps
   * - Accumulate loop slack at SS (sign-off's extraction)
     - +107.49 ps
     - +109.94 ps
   * - Workload power (sign-off estimate)
     - 37.154 mW
     - 37.174 mW
   * - Leakage with the macros, clock power (sign-off)
     - 1.100 mW, 4.96 mW
     - 1.101 mW, 4.97 mW
   * - Standard-cell area (sign-off)
     - 9,792.2 um2
     - 9,830.1 um2
   * - Hold buffers, SLVT share (scripts/targets.sh)
     - 1,486, 1.9%
     - 1,505, 1.9%
   * - Register skew of ``clk`` at SS (scripts/targets.sh)
     - 37.3 ps
     - 37.5 ps
   * - Macro clock pins after the registers' mean (scripts/targets.sh)
     - 43.3 to 71.8 ps, 28.6 ps apart
     - 43.5 to 71.8 ps, 28.4 ps apart
   * - Static drop, VSS and VDD (sign-off)
     - 2.63%, 1.77%
     - 2.63%, 1.77%
   * - Wire length (sign-off)
     - 339,691 um
     - 342,533 um

The session's timing after its route and swaps equalled sign-off's: +12.46 ps of setup at SS and +10.03 ps of
hold at FF in both, so the drift from the stage's session to sign-off was 0.00 ps. Sign-off's hold at FF rose by
6.8 ps because the stage repaired every functional endpoint under 15 ps and every scan input under 10 ps on
release 1.1's extracted wires, and the route moved only the nets that it changed.

Not done or unchecked
---------------------

* The databases were built by two halves of ``make signoff`` (release 1.1's at 9860239, ECO 1's at 911a6dd) in
  one clone that started with an empty build folder. The plain ``make signoff`` then ran in one piece at 68efa56
  on those stages, which its stamps found up to date, and ended with SIGNOFF PASS for ``ime`` (29 checks) and
  ``ime_eco1`` (30 checks) and every project script passing. No clone ran it from an empty build folder at the
  release commit.
* eco/clamp_nets.py rests on simulation, and only sign-off's ``equiv`` proves the nets it picks. A netlist of
  another rebuild would need them found again.
* No sign-off mutant landed in ECO 1's logic. The faults planted by hand are not a project check.
* The gain on release 1.1's worst path was not split between the repeater copy and the 12 SLVT swaps.
* The compute chains differ by up to 17 flip-flops (the specification's Scan allows 34).
* The macro clock pins still spread over 28.4 ps against the 30 ps limit.
