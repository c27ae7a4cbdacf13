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
