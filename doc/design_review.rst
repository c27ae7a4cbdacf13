=============
Design review
=============

The plan was reviewed before any design work in three independent passes, each given only the requirements and
the plan and each looking for one class of fault: ordinary operation, limits and mode changes, and budgets. Each
pass worked cases through by hand and ran nothing. The first review gave R1 to R11 after the findings that two
passes shared were merged. The plan was then fixed, and a second reading of the plan against the requirements,
in which nothing was run either, gave S1 to S5. Every fix is in the Khulna-IME specification and interface
specification. A finding is closed when the run that covers it passes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 26 18 14

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - Sets closed at every subband and every symbol end. At 100 PRBs with 8-PRB subbands and four processes,
       400 beats gave 52 snapshots needing 416 cycles, and at 50 PRBs the input fell to 69%. Entries were
       filtered several times a subframe on partial sums, and an NZP snapshot was half the size of a CSI-IM one.
     - A burst is one carrier's subframe in ascending PRB order with all of a PRB together, so each
       (process, subband) closes once. Shifts are per carrier and process, with a second one for the last
       subband.
     - Bench runs ``workload``, ``carriers`` and ``equal_interference``
     - closed
   * - R2
     - high
     - A 2-port NZP CSI-RS has one RE per PRB in each symbol, but both REs of a beat had to share a symbol.
       Beats were half empty, and the empty half added -h p into R.
     - Each RE carries its own symbol, subcarrier and valid bit. The CDM pair is one beat, and an invalid RE
       adds nothing.
     - Bench runs ``carriers`` (100 and 75 PRBs, bit-exact) and ``workload`` (REs per cycle)
     - closed
   * - R3
     - high
     - A closing beat met a full snapshot stage about six stages after ``re_ready`` let it in, and the report
       queue could overflow by the pairs in the filter and SINR stages.
     - Snapshot credits at the input count closes in flight. The filter issues only when the queue has room for
       every pair in flight.
     - Bench run ``stalls``
     - closed
   * - R4
     - high
     - In reset every gate enable was 0, so the synchronous resets behind the gates never acted. From a random
       start a stale valid bit made a spurious record and a first observation blended random SRAM.
     - The synchronized reset is ORed into every gate enable, and the minimum reset length covers the
       synchronizer, the gate and the clear.
     - Gate-level simulation from random and all-ones starts, the four-state Icarus script, bench runs
       ``reset_compute``, ``reset_config`` and ``reset_both``
     - closed: sign-off's gate-level simulation passes all twelve runs on the synthesized and the final netlist of the one-lane run main_eco (RTL 0fd02d1), from three random starts and from all ones, and the four-state script passes on its final netlist. An earlier failure was a race inside the bench's register task (run record "Second pass", section "Final-netlist simulation")
   * - R5
     - high
     - The next-subband lines prefetched carrier 0's subband 0 at the end of its burst, so carrier 1's first NZP
       beat used carrier 0's serving channel. After reset the lines were random.
     - Both lines of every process are loaded at the seal, before the first beat. No word is read in the cycle
       it is written.
     - Bench run ``switch``
     - closed
   * - R6
     - high
     - A compute reset mid-burst reopened the buffer while the FFT held the old carrier's beats, which then met
       the next carrier's estimates, and every later burst slipped by one. A lost end of burst held
       ``ce_ready`` low for ever.
     - Beats of another carrier than the sealed set are dropped and counted, and their end of burst does
       nothing. A register command releases a sealed buffer.
     - Bench runs ``reset_compute`` and ``errors``
     - closed
   * - R7
     - medium
     - The CRS and CSI-RS start at different offsets into the sequence, so at 100 PRBs a fixed 1600-step jump put
       every pilot 5 or 10 PRB steps off. Stepping the offset per symbol would stall 5 to 52 cycles.
     - One x2 state per source and symbol, prepared while the set is written, and all stepped together.
     - Bench run ``zero_noise`` at 100, 50 and 25 PRBs, and the model's sequences against values typed from
       3GPP TS 36.211, section 7.2
     - closed
   * - R8
     - medium
     - Saturating each element alone gave det = -(2^23 - 1)^2 for a strong correlated interferer, and an
       exactly cancelled residual gave 0/0.
     - A determinant or numerator that is not positive gives a flagged record at the Q7.8 limit.
     - Bench run ``saturation``
     - closed
   * - R9
     - medium
     - Back-to-back records of a pair cannot be promised to a sink that drops ``rpt_ready`` after the first.
     - The second record follows with ``rpt_valid`` held, and no other record comes between.
     - Bench run ``stalls`` (random ``rpt_ready``)
     - closed
   * - R10
     - medium
     - Upright against the north edge, the macros' clock pins sat 34 um up a channel with no cells, and their
       clock slew came to about 85 ps against the 60 ps limit.
     - The macros are flipped (MX, or R180), so clock and control pins face the channel mouth, with one leaf
       buffer per macro.
     - Sign-off clocks check at every macro clock pin, and the CI floorplan check of macro orientation
     - closed: the sign-off clocks check passes on the one-lane run main_eco's layout (clock slew at most 38.4 ps at TT)
   * - R11
     - medium
     - The regfile Liberty's clock-pin energy (about 6 mW a macro) came on top of the 2.5 mW per macro, and a
       sheet model of M8 and M9 gave 6.3% worst drop.
     - Power and IR read a run-time Liberty copy without the clock-pin energy. Macro clocks are gated by access,
       and the grid is sized against the result.
     - Sign-off power and IR checks, with macro power near 20 mW and drop at most 3% per rail
     - closed: on the one-lane run main_eco, sign-off reads 42.7 mW in all (21.1 mW in the eight macros) and a worst static drop of 2.90% (20.3 mV on VSS), both estimates resting on 2.5 mW a macro
   * - S1
     - high
     - A compute reset in the middle of a carrier's burst opened the buffer. The next set of the same carrier
       was written and sealed, and the rest of the cut burst matched its carrier and was summed with the new
       estimates.
     - A burst number on ``ce_burst`` and in the tag. A beat is processed only if both carrier and burst number
       match the sealed set.
     - Bench run ``review`` (S1)
     - closed
   * - S2
     - high
     - A register write could reach the shadow after the first estimate write, so the sequences were prepared
       from one configuration and the beats checked against another. Beats were also taken before the sequence
       preparation ended and used unprepared states.
     - The shadow copy is taken only while the buffer is OPEN and before the first write of a set. Beats wait
       for the end of the preparation.
     - Bench run ``review`` (S2a and S2b)
     - closed
   * - S3
     - high
     - A release written while a shadow copy was pending waited behind the copy, which waited for OPEN, which
       waited for the release. A release that did complete left open sums, which were added into the next
       carrier's first sets.
     - The command has its own handshake. A release drains the beats in flight and then discards every open
       set.
     - Bench run ``review`` (S3a and S3b)
     - closed
   * - S4
     - high
     - An end-of-burst beat that moves its process to a new subband closes its own old set and then all four
       open sets, five in one cycle, but credits allowed one close per beat and snapshots were overwritten.
     - Six snapshot registers, each with its tag, and a credit for every close. A beat waits until it has one
       for each set it closes.
     - Bench run ``review`` (S4)
     - closed
   * - S5
     - high
     - A compute reset cut a set during its writes. The rest of it, ending in ``ce_last``, was taken in OPEN
       and sealed, and the burst ran against a set with missing words.
     - A set starts only with ``ce_first``. After a reset, writes are discarded and counted until a
       ``ce_first`` write.
     - Bench run ``review`` (S5)
     - closed

All twelve bench runs (``workload``, ``carriers``, ``zero_noise``, ``equal_interference``, ``saturation``,
``errors``, ``switch``, ``stalls``, ``reset_compute``, ``reset_config``, ``reset_both`` and ``review``) pass
bit-exact against the reference model in Verilator and in ``signoff run --only lock,design,bench``. The model's
sequences match the values typed from 3GPP TS 36.211, section 7.2. The synthesized netlist passes sign-off's
gate-level simulation of all twelve runs from three random starts and from all ones, and so does the final
netlist of the one-lane run main_eco. The four-state Icarus script passes on that final netlist. Run main_eco's clock, power
and IR checks give the results of R10 and R11.

The reviews also checked the filter-state and estimate address maps, the report RAM's port use, the 6-cycle
revisit rule at one issue per 8 cycles, the 36-bit sums on 16 full-scale REs, the accumulate loop, the outline
with its macro band, the edge pin counts, the port budgets, the macro read and write paths, the filter loop in
five cycles and the eight scan chains, and found them sound.


Review of ECO 1
===============

ECO 1 adds a count of clamped accumulator adds in ERRORS[31:16] to release 1.1, as a patch and a script on the
routed database (the Khulna-IME specification, section ECO 1 under Sizes and margins). The plan of the change
was reviewed in one pass before the work. The pass was given the requirements, the interface specification and
the specification of release 1.1, the plan of the change, and the sign-off command's help on its frozen and
equivalence checks. It worked cases through by reading and ran nothing. It gave five serious findings and five
minor ones, E1 to E10, and ECO 1 carries every fix. Each finding stays open until the run that covers it
passes. The statuses below rest on the patched copy's bench, coverage and mutants, eco/count_hold.sh, and the
sign-off of release 1.2's run ``main_eco1`` under signoff/ime_eco1.toml with the project's scripts (the run
record "Release 1.2: ECO 1, a count of clamped accumulator adds").

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 26 18 14

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - E1
     - serious
     - A beat clamps in its add and the input then goes idle. Nothing else holds the gate of ``ime_accum``
       open, so the edge that adds the flag into the count never comes, and ERRORS[31:16] stays one short until the unit
       next runs. A flag added to the enable in the RTL alone also fails equivalence if the ECO leaves the
       gate's enable cone as it was.
     - ``clamp_seen`` joins the gate enable of ``ime_accum``, as the specification's Clock gating gives it, and
       the ECO rebuilds the enable cone of every clock gate that the patch changes.
     - Bench run ``review`` (case S7: a clamped beat, 100 idle cycles, then an ERRORS read), and ``equiv`` in
       the sign-off of signoff/ime_eco1.toml
     - closed. The bench passes, and ``equiv`` passed 6 of 6 before routing.
   * - E2
     - serious
     - An ECO that copies the fan-in cone of the new flag copies the four operand selects and 37-bit adds of
       the accumulate loop. That is a second loop in free sites, which loads every accumulator output and the
       34-load ``sum_operand`` nets, against the 108 um2 left under the cell area goal.
     - The ECO takes the clamp from eight existing nets, an upper-bound and a lower-bound clamp net of each
       element (four of them complemented), which eco/clamp_nets.py finds by simulating release 1.1's final
       netlist. It adds one OR4 of the four true nets, two AND2 and a NAND2 of the four complemented ones and
       one OA21 that combines them with the beat's write condition, and then the flag, the count, the wider status
       word, the read terms of ERRORS[31:16] and the changed gate enable. Equivalence against the synthesis of
       the patched copy proves the result.
     - ``frozen`` and ``equiv`` in the sign-off of signoff/ime_eco1.toml, its ``cells_added`` goal, and the
       accumulate loop's slack before and after in the run record of release 1.2
     - closed. ``frozen`` (9 of 9) and ``equiv`` (6 of 6) pass on ``main_eco1``, 265 cells added against the
       goal of 352, and the loop reads +109.94 ps against +107.49 ps in release 1.1.
   * - E3
     - serious
     - The plan repaired setup and hold after the route and then wrote the GDS, so the repair's new buffers had
       no wires, which are opens in routing and LVS. Routing the whole block again is what left the setup of
       release 1.1 to the router, and an incremental route of changed SI pins is where DRT-1231 stopped an
       earlier ECO round.
     - Repair with buffers and sizes before the route, at the round's margins, and route the changed nets with
       a full route as the fallback. After the route make only changes that keep their wires (Vt swaps), or a
       repair followed by an incremental route of the nets that it changed and a new extraction. Record the
       drift.
     - Routing and LVS in the sign-off of signoff/ime_eco1.toml, and the drift from the ECO's session to
       sign-off in the run record of release 1.2
     - closed. Routing (6 of 6) and LVS (7 of 7) pass on ``main_eco1``, and the drift from the session to
       sign-off was 0.00 ps of setup and of hold. A first run routed every net again and failed LVS, because
       the session's extraction reordered the wires of the database that it then wrote (run record).
   * - E4
     - serious
     - The bench already has twelve runs, the most that the sign-off command accepts, and a bench outside it
       does not count at a release. New runs for the count fail the design check. The runs must also stay
       under 40 s together.
     - The count's cases go into existing runs of the patched copy (``saturation``, ``reset_compute``,
       ``reset_config``, ``reset_both`` and ``review``).
     - ``signoff run signoff/ime_eco1.toml --only design,bench``
     - closed. All twelve runs pass.
   * - E5
     - serious
     - The saturation run of release 1.1 compares the whole ERRORS word with its locked expected status, which
       is 0 in bits 31:16, so the patched RTL, which returns the count there, fails it.
     - The expected status of the patched copy comes from the patched model. Records stay bit-exact, and only
       ERRORS[31:16] differs from release 1.1.
     - Bench run ``saturation`` of the patched copy
     - closed
   * - E6
     - minor
     - The 33 new compute flip-flops in two gate groups make one chain about 17 longer, against the
       specification's balance within one flip-flop.
     - The specification states the spread that ECO 1 allows, and why (Scan).
     - scripts/check_floorplan.tcl on the ECO database, which reports each chain's length
     - closed. scripts/check_floorplan.tcl passes 84 of 84 with the chains of ``main_eco1``, which hold 1,156 to
       1,173 compute flip-flops.
   * - E7
     - minor
     - The 16 new configuration-domain copy bits sample a ``clk`` register. At the end of a chain they break the
       rule that no chain ends on a register that samples the other clock.
     - They are stitched inside chain 7, never at its end.
     - scripts/check_floorplan.tcl and the crossings check on the ECO database
     - closed. ``crossings`` passes on ``main_eco1``, and chain 7 holds the 16 bits ahead of
       ``u_cdc/status_copy[42]`` and ends on ``u_cdc/u_copy_request_sync/out``, as in release 1.1.
   * - E8
     - minor
     - ``cells_added`` counts repair buffers too, and the ECO round of release 1.1 alone added 107 hold buffers,
       so a bound taken from the patch's synthesized cells alone fails.
     - The bound counts the patch's cells and the expected repair, and the specification states both (ECO 1
       under Sizes and margins).
     - The ``cells_added`` goal of signoff/ime_eco1.toml
     - closed. 265 cells added (245 of the patch, 19 hold buffers and one repeater copy) against 352.
   * - E9
     - minor
     - The count reaches 0xFFFF only after at least 131,000 cycles, about 51 workload runs, far past the bench's
       40 s once the gate-level and mutant repeats are counted.
     - The hold at 0xFFFF is shown by a short unit run of the project's own, and the sign-off bench checks exact
       small counts. A counter mutant that only the full count kills is listed as a survivor with that run.
     - eco/count_hold.sh, which must also fail once on a counter that wraps
     - closed. The run passes, and it fails with eco/count_wrap.patch applied.
   * - E10
     - minor
     - For a beat that does not wait, ERRORS[15:0] counts at the 1st ``clk`` edge after the port takes it and
       ERRORS[31:16] at the 9th, after the beat's add and the flag at the 8th (one lane), so the two fields of
       one status copy can describe different beats.
     - The interface specification says so (Register port) and gives the edges (Clamped adds).
     - The bench's ERRORS reads after the 20-cycle wait
     - closed

The change's own cases are listed below with the outcome that the interface specification gives and the run that
covers each. The count's cases are part of existing runs of the patched copy (E4), and those runs take their
expected status from the patched model (E5).

.. list-table::
   :header-rows: 1
   :widths: 38 38 24

   * - Case
     - Outcome
     - Covered by
   * - A clamp in the cycle of a set's close. The end-of-burst beat's add clamps, and its own set and every
       other open set start to close at the same edge.
     - The beat counts once, and the set's snapshot carries the clamped values
     - Bench run ``saturation``
   * - Clamps at both limits in one beat, and clamps of several or all four values of one set in one beat
     - The beat counts once
     - Bench run ``saturation``
   * - A clamped beat as the last beat of a burst
     - The beat counts, and the read after the 20-cycle wait gives the final count
     - Bench run ``saturation``
   * - A clamped beat in flight when a release command discards the open sets
     - The beat counts, and its set is discarded without a snapshot
     - Bench run ``review``
   * - A clamp followed by an idle input (E1)
     - The count is made at the 9th ``clk`` edge after the beat is taken, with no later beat
     - Bench run ``review``
   * - A compute reset while a status copy is in flight
     - The copy holds the count from before or after the reset, and the next copy holds 0
     - Bench runs ``reset_compute`` and ``reset_both``
   * - A configuration reset while a status copy is in flight
     - ERRORS reads 0 until the next copy completes, and then the count again
     - Bench runs ``reset_config`` and ``reset_both``
   * - The count at 0xFFFF, with more clamped beats (E9)
     - The count holds at 0xFFFF
     - eco/count_hold.sh

The patched copy keeps the twelve bench runs of release 1.1 (``workload``, ``carriers``, ``zero_noise``,
``equal_interference``, ``saturation``, ``errors``, ``switch``, ``stalls``, ``reset_compute``, ``reset_config``,
``reset_both`` and ``review``), and ``signoff run signoff/ime_eco1.toml --only design,bench`` runs them on the
patched RTL. They all pass, with 1.0101 RE per cycle and one SINR pair every 8 cycles in ``workload``. Coverage
of the patched RTL is 99.29% of lines and 98.09% of branches. The mutants leave 2 survivors of 30 in the whole
design and 2 of 20 in its control logic (28 and 18 killed).


Review of ECO 2
===============

ECO 2 makes ``re_ready`` fall with a release request, so that no beat is taken while the buffer control decides the
drain (the Khulna-IME specification, section ECO 2 under Sizes and margins). The patches and the stage script were
reviewed in one pass after they were written and before the layout ran. The pass was given the requirements, the
interface specification, the RTL of release 1.2, the patches, the script and the bench logs of the patched and
unpatched copies. It worked the drain cases through by reading, linted the patched RTL with Verilator, and compared
the script's first gate (an OA21 on the command flip-flops' QN) with the patched next state of ``re_ready`` over
all 131,072 values of the registers and inputs that feed either, with no difference. It gave no serious finding and
nine minor ones, F1 to F9.

.. list-table::
   :header-rows: 1
   :widths: 5 37 38 20

   * - ID
     - Finding
     - Fix
     - Status
   * - F1
     - The script took the complement of ``cmd_valid`` and ``cmd_release`` from their flip-flops' QN and did
       not check that the flip-flops hold the RTL values uninverted.
     - The script now takes the buffer control's NAND3 and checks, by counting the inverters back to each
       flip-flop's QN, that its inputs are the true values. Sign-off's ``equiv`` proves the final netlist against
       the patched synthesis register by register.
     - closed. ``equiv`` passed on ``main_eco2`` (6 of 6 items)
   * - F2
     - The sweep required only that some edges take the beat and some do not, so an early fall of ``re_ready``
       would pass.
     - The beat must be taken up to edge 4 and not after, as the interface specification now gives.
     - closed
   * - F3
     - Edge 1 cannot be offered, since the offer is set up one edge ahead.
     - The sweep starts at edge 2 and says so.
     - closed
   * - F4
     - The sweep's release always meets READY 60 cycles in, with the input empty. It never meets the first
       READY cycle, a full skid register, a waiting beat, or a release with a filter restart, and two lanes ran
       only in a scratch copy.
     - The clock gate bench fails a beat taken while ``buffer_hold`` is 1 in every release and every drain of
       every run.
     - open for the first READY cycle, which has no directed case
   * - F5
     - After a failing step the lost beat enters the next step's set, so the steps are not independent.
     - DROPS and ERRORS are compared after every step.
     - closed
   * - F6
     - The clock gate bench's summary said no beat was taken even after its check had failed.
     - The summary prints the count of beats taken while held.
     - closed
   * - F7
     - The READY row of the state table did not list the release among the cases with ``re_ready`` at 0.
     - Added.
     - closed
   * - F8
     - The new sentence in Commands spoke of ``re_ready`` at an edge against the document's convention that a
       port's value at an edge is the value that the edge samples.
     - It now says that ``re_ready`` falls at the edge that ends the 4th cycle, the last edge at which a beat is
       taken.
     - closed
   * - F9
     - Where requests meet had no row for a beat offered as a release acts.
     - Added.
     - closed
