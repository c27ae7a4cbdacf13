=====================
Khulna-IME interface
=====================

The block has three streaming ports on the compute clock ``clk``: the RE input (``re_``), the estimate write
port (``ce_``) and the report output (``rpt_``). The register port (``cfg_``) runs on the configuration clock
``cfg_clk``, which is asynchronous to ``clk``. Every output comes straight from a flip-flop, and every data and
handshake input is registered at the edge where it enters. The arithmetic behind the reports is defined in the
Khulna-IME specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 17 8 8 10 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Compute clock, 1105.92 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - Compute reset, active low, asynchronous at the port
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, 245.76 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - Configuration reset, active low, asynchronous at the port
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan modes. Bypasses the reset synchronizers. The clock gates open on ``scan_en``.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Opens the clock gates through their test enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - Scan chains, stitched after placement. ``scan_out`` is 0 in the RTL.
   * - ``re_valid``, ``re_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Beat handshake
   * - ``re_data``
     - in
     - 96
     - ``clk``
     - Two REs
   * - ``re_tag``
     - in
     - 39
     - ``clk``
     - Tag of the beat
   * - ``ce_valid``, ``ce_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Estimate write handshake
   * - ``ce_we``
     - in
     - 3
     - ``clk``
     - Selects the macros written (bit 0 neighbor 0, bit 1 neighbor 1, bit 2 serving)
   * - ``ce_addr``
     - in
     - 7
     - ``clk``
     - Word address
   * - ``ce_carrier``, ``ce_subframe``, ``ce_burst``
     - in
     - 2, 4, 4
     - ``clk``
     - Carrier, subframe (0 to 9) and burst number of the set
   * - ``ce_first``, ``ce_last``
     - in
     - 1, 1
     - ``clk``
     - First and last write of a set (one write may carry both)
   * - ``ce_data``
     - in
     - 192
     - ``clk``
     - The word for macro i in bits [64i+63:64i]
   * - ``rpt_valid``, ``rpt_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Report handshake
   * - ``rpt_data``
     - out
     - 32
     - ``clk``
     - Report record
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1, 1
     - ``cfg_clk``
     - Register request and write enable
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 10, 32
     - ``cfg_clk``
     - Word address and write data
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - ``cfg_clk``
     - Acknowledge and read data

On ``re_``, ``ce_`` and ``rpt_`` a transfer takes place at each rising edge of ``clk`` at which valid and ready
are both 1. The block's ready outputs come from flip-flops and never depend on the same cycle's valid or data,
and the block does not need ``re_valid`` or ``ce_valid`` to be held. Once the block raises ``rpt_valid``, it holds
``rpt_valid`` and ``rpt_data`` until the record is taken, except in a compute reset. ``rpt_data`` has no meaning
while ``rpt_valid`` is 0.


RE beats
========

A beat carries two REs. RE r (r = 0, 1) occupies ``re_data[48r+47:48r]``, and every field is 12-bit two's
complement.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits within the RE
     - Field
   * - [11:0]
     - Antenna 0, I
   * - [23:12]
     - Antenna 0, Q
   * - [35:24]
     - Antenna 1, I
   * - [47:36]
     - Antenna 1, Q

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``re_tag`` bits
     - Field
   * - [1:0]
     - Carrier
   * - [3:2]
     - CSI process
   * - [7:4]
     - Subband (0 to 13)
   * - [8]
     - RE type (0 CSI-IM, 1 NZP CSI-RS)
   * - [15:9]
     - PRB (0 to 109)
   * - [19:16]
     - Burst number
   * - [20]
     - End of burst
   * - [24:21]
     - RE 0 OFDM symbol within the subframe (0 to 13)
   * - [28:25]
     - RE 0 subcarrier within the PRB (0 to 11)
   * - [29]
     - RE 0 valid
   * - [33:30]
     - RE 1 OFDM symbol
   * - [37:34]
     - RE 1 subcarrier
   * - [38]
     - RE 1 valid

Both REs of a beat belong to the carrier, process, subband, RE type and PRB of the tag, and an RE whose valid bit
is 0 adds nothing. You send a burst as one carrier's measurement REs of one subframe, with the burst number of
its estimate set. Send the beats in ascending PRB order, and send all beats of one PRB together, in any order.
The last beat of the burst has end of burst set.


Beat acceptance
---------------

``re_ready`` is 0 unless the estimate buffer is READY and the compute domain is out of reset. In READY the block
takes each beat and sorts it by the first rule that applies.

1. Mismatch. The carrier differs from the set's carrier, or the burst number differs from the set's burst
   number. The beat is dropped and counted in DROPS[15:0], and its end of burst does nothing, except that
   ``re_ready`` stays 0 until the beat is sorted.
2. Protocol error. The carrier and burst number match, and one of these holds:

   * The PRB is not below N_RB of the carrier.
   * The subband is above the carrier's last subband.
   * The PRB is below the PRB of the previous processed beat of the burst.
   * The subband is neither the process's current subband nor the next one. A burst starts when its set is sealed.
     A process's current subband is 0 at the start of the burst, and is that of its last processed beat after it.

   The beat's REs are dropped and the beat is counted in ERRORS[15:0]. Its end of burst still acts.
3. Otherwise the beat is processed.

The block has one covariance lane (``LANES`` = 1), so it takes one RE per cycle. A beat taken at the port goes
into an input register, or into a skid register behind it while the input register is busy, and ``re_ready`` is
1 only in cycles in which the skid register is empty. A processed beat keeps the input register for two cycles,
and a dropped or protocol-error beat for one. So when you offer processed beats in every cycle to an empty input
and none waits, the block takes the first two in consecutive cycles and each later one two cycles after the one
before. With two lanes it would take a processed beat in every cycle.

A beat can also wait at the input with ``re_ready`` low, which never changes a result. Any beat that matches
waits while the free snapshot credits are fewer than the sets that it closes. A beat to be processed also waits
while the serving line of its subband is not yet loaded, and while the sequence generator is not yet at its PRB.
The generator steps one PRB per cycle, and a beat whose PRB is at most one above the generator's does not wait.

Each process has one open set, which accumulates one subband, or none. A processed beat of process p and
subband s acts on it as follows.

* If p has an open set of another subband, that set closes and a new set starts with the beat's sum.
* If p has no open set, a new set starts with the beat's sum.
* If p's open set has subband s, the beat's sum is added to it.

At the end of a burst (a processed or an error beat with end of burst set) every open set closes in process
order 0 to 3. This comes after the beat's own close of its previous subband, if any, and after its sum has been
added. One beat therefore closes at most five sets. There are six snapshot registers, which form a FIFO in
close order, and a beat that closes k sets waits until k credits are free.

After the end-of-burst beat, ``re_ready`` stays 0 until every snapshot of the burst has been filtered and the
SINR stage has read its serving vectors for the last one. The buffer is then OPEN.


Clamped adds
------------

The add of a beat's sum into its set saturates each of the set's four 36-bit values, as the Khulna-IME
specification gives it. ERRORS[31:16] counts the beats whose add clamped at least one of those values. The count
follows these rules.

* A beat counts once, however many of the four values clamped and at whichever limit, upper or lower.
* Only a processed beat that adds to its process's open set can clamp. A beat that starts a set loads its sum,
  which always fits, and dropped and protocol-error beats add nothing.
* A beat counts when its add is made, whatever then happens to its set. This holds for the end-of-burst beat,
  whose set closes right after its add, and for a beat taken before a release, whose set the release then
  discards.
* The count holds at 0xFFFF. Only a compute reset clears it, and neither a read nor a configuration reset does.

The count is made later in the pipeline than the other counts. For a beat that finds the input register free
and does not wait, ERRORS[15:0] counts a protocol-error beat at the 1st ``clk`` edge after the port takes it,
and ERRORS[31:16] counts a clamped beat at the 9th. The count is made at that edge even if the input is idle
from then on. Release 1.1 (commit 545a26f) does not have the count, and ERRORS[31:16] reads 0 there.


Estimate writes
===============

Every 64-bit estimate word is one two-antenna complex vector of 16-bit two's complement values. The estimates
are stored pre-multiplied by the pilot amplitude 1/sqrt(2), in units of 1/4 of the RE LSB.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of the word
     - Field
   * - [15:0]
     - Antenna 0, I
   * - [31:16]
     - Antenna 0, Q
   * - [47:32]
     - Antenna 1, I
   * - [63:48]
     - Antenna 1, Q

``ce_data[64i+63:64i]`` goes to macro i when ``ce_we[i]`` is 1. Several bits of ``ce_we`` may be set in one
write, and every selected macro is then written at the same address. A write with no bit set writes nothing, and
its ``ce_first`` and ``ce_last`` still act.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - ``ce_we``
     - Macro
     - Address
   * - bit 0
     - ``u_ce_nbr0``
     - Neighbor 0 channel at PRB 0 to 109
   * - bit 1
     - ``u_ce_nbr1``
     - Neighbor 1 channel at PRB 0 to 109
   * - bit 2
     - ``u_ce_srv``
     - Serving channel at {process[1:0], port, subband[3:0]}, where port 0 is the first CSI-RS port (15) and
       port 1 the second (16)

A set is the accepted writes from one with ``ce_first`` = 1 to one with ``ce_last`` = 1. Its carrier, subframe and
burst number are taken from its ``ce_first`` write, and the values on later writes are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 38 25 25

   * - State
     - Entered when
     - ``ce_ready``
     - ``re_ready``
   * - OPEN
     - Reset ends, a burst's drain ends, or a release completes
     - 1, except while a shadow copy is due (the synchronized pending bit is 1) or in flight
     - 0
   * - FILLING
     - A write with ``ce_first`` is accepted
     - 1
     - 0
   * - SEALED
     - A write with ``ce_last`` is accepted
     - 0
     - 0
   * - READY
     - The 16 serving-line reads and the sequence preparation are both done
     - 0
     - 1, except while a beat waits, while a beat with end of burst is sorted, while the burst drains, or
       after a release acts

In each state the writes act as follows.

* In OPEN a write without ``ce_first`` is accepted, discarded and counted in DROPS[31:16]. After a compute reset
  has cut a set, the rest of that set is discarded in this way until the next ``ce_first``.
* In OPEN or FILLING a write with ``ce_first`` starts a set. In FILLING it restarts the set. Its carrier,
  subframe and burst number replace the earlier ones and the sequence preparation starts again, while words
  already written stay in the macros unless they are written again. A restart is not counted.
* A write with ``ce_last`` seals the buffer, and may be the same write as the ``ce_first``.
* The sequence preparation starts when the first write of the set is accepted, and it uses the shadow
  configuration as it stands at that moment.


Reports
=======

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``rpt_data`` bits
     - Field
   * - [15:0]
     - SINR, signed Q7.8 dB
   * - [16]
     - Port (0 first, 1 second)
   * - [20:17]
     - Subband
   * - [22:21]
     - Process
   * - [24:23]
     - Carrier
   * - [25]
     - nonpos, set when the determinant or the numerator was not positive and the value is at its limit
   * - [26]
     - sat, set when the result was clamped to the Q7.8 range
   * - [27]
     - first, set when the filter entry had no history (its valid bit was clear)
   * - [31:28]
     - Burst number of the set

Records leave in the order in which their snapshots closed. Each snapshot gives a pair, port 0 and then port 1. The
second record of a pair is presented in the cycle after the first is taken, with ``rpt_valid`` held high between
them, and no other record comes between them. The report queue holds 256 records. Besides the 128 pairs of the
queue, the output registers hold at most one pair. When ``rpt_ready`` stays low the queue fills, the filter stops
issuing, and the input stops taking beats. No record is lost.


Register port
=============

A transfer is a 4-phase handshake on ``cfg_clk``. You raise ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` and hold them until ``cfg_ack`` is 1. The block raises ``cfg_ack`` no earlier than the cycle after
it samples ``cfg_req`` high, and keeps it high until it samples ``cfg_req`` low. ``cfg_ack`` then falls in the
next cycle. You start a new request only once ``cfg_ack`` is low. Read data is valid on ``cfg_rdata`` while
``cfg_ack`` is 1, and is 0 otherwise. Every address is acknowledged. Unmapped addresses read 0 and ignore writes,
and read-only registers ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x494D4501
   * - 0x001
     - STATUS
     - RO
     - [0] open, [1] filling, [2] sealed, [3] ready, [4] command busy, [6:5] set carrier, [10:7] set burst
       number, [11] configuration written since the last shadow copy
   * - 0x002
     - DROPS
     - RO
     - [15:0] beats dropped for a carrier or burst mismatch, [31:16] estimate writes discarded
   * - 0x003
     - ERRORS
     - RO
     - [15:0] protocol-error beats, [31:16] beats whose add clamped an accumulator (0 in release 1.1)
   * - 0x004
     - COMMAND
     - WO, reads 0
     - [0] release the sealed buffer, [7:4] filter restart, one bit per carrier
   * - 0x010 + 8c
     - CARRIER c
     - RW
     - [6:0] N_RB (6 to 110), [10:7] last subband, [14:11] first CSI-IM symbol l_im (0 to 12)
   * - 0x011 + 8c
     - NBR0 c
     - RW
     - [8:0] cell ID, [9] enable
   * - 0x012 + 8c
     - NBR1 c
     - RW
     - [8:0] cell ID, [9] enable
   * - 0x014 + 8c + p
     - PROC c, p
     - RW
     - [8:0] N_ID^CSI, [12:9] first NZP symbol l_nzp (0 to 12), [15:13] filter coefficient k, [19:16] shift,
       [23:20] shift for the last subband

Here c is the carrier (0 to 3) and p the process (0 to 3). Every register resets to 0 except ID, and unused bits
of the RW registers read 0. A carrier with N_RB = 0 treats every beat as a protocol error, so you program a
carrier before its first set. The counters saturate at 0xFFFF, are cleared only by a compute reset, and are not
cleared by a read. A configuration reset clears only their copies, as given below.

STATUS[4] and STATUS[11] live in the configuration domain and are current. The rest of STATUS, DROPS and ERRORS
live in the compute domain and reach the configuration domain through a status handshake that runs all the time. A
read returns the last completed copy. A count that changes reaches the copy within two rounds of the status
handshake, at most 9 ``cfg_clk`` and 6 ``clk`` periods (42 ns) after its change, or after ``cfg_rst_n`` rises if
that is later, when every synchronizer takes its input at the first edge, and a read whose acknowledge rises at a
later ``cfg_clk`` edge returns it. After traffic stops, wait 20 ``cfg_clk`` cycles before you read the final
counts.

Every field of one copy is taken from the compute domain at the same edge, but the counts are made at different
stages of the pipeline. DROPS[15:0] counts a dropped beat that finds the input register free, and DROPS[31:16] a
discarded estimate write, at the 1st ``clk`` edge after the port takes it. ERRORS[15:0] counts a beat in its first
cycle at the input, and ERRORS[31:16] counts a clamped beat when its add is made, some cycles later (Clamped adds).
A copy taken while beats are in flight can therefore hold an error count that already includes a beat and a clamp
count that does not yet include an earlier one, so the two fields of one read can describe different beats. Compare
them only once traffic has stopped and the 20 cycles have passed.


Shadow copy
-----------

A write to a CARRIER, NBR0, NBR1 or PROC register, or a configuration reset, sets the pending bit (STATUS[11]).
The compute domain requests a copy of all configuration registers when the buffer is OPEN, no write of the next
set has been accepted, the synchronized pending bit is 1, and no copy is in flight. While a copy is in flight
``ce_ready`` is 0, so the first write of a set never meets a half-done copy. The configuration domain holds the
registers stable from the moment it sees the request until it sees the request fall.

The configuration domain acknowledges the copy at the first ``cfg_clk`` edge at which it sees the request while
it is out of reset, and the pending bit clears at that same edge. A register write cannot set the bit again at
that edge, because writes to these registers are held while a copy is requested. A configuration reset holds
the acknowledge low and the pending bit at 1. A request that the configuration domain has seen by the end of the
reset is therefore acknowledged at the first edge after the reset, which is the 3rd ``cfg_clk`` edge after
``cfg_rst_n`` rises (with ``test_mode`` at 0), and the pending bit clears there. That is also the first edge at
which the port samples ``cfg_req``, so a STATUS read whose request is high at that edge is acknowledged at the
next edge and gives STATUS[11] at 0.

A set uses the shadow as it stands at its first accepted write. A register write that arrives later takes effect
from the next set. If a write must apply to the next set, write it while the buffer is OPEN and wait until
STATUS[11] reads 0 before you start the set.


Commands
--------

A COMMAND write is acknowledged like any other write. The command then passes to the compute domain through its
own 4-phase handshake, independent of the shadow copy, and works in every buffer state. STATUS[4] is 1 from the
write until that handshake is back at rest, which is after the compute domain has finished the command. Both
command bits may be set in one write, and the command finishes when both actions are done. A write with neither
bit set runs the handshake like any command and does nothing else.

Release (bit 0) acts only in SEALED or READY, and does nothing in OPEN or FILLING. The block stops taking beats.
Beats already taken pass through the pipeline, and the sets that they close are filtered and reported, as is every
snapshot taken before the release. When the last of those beats has reached the accumulator, every open set is
discarded without a snapshot. The block then waits for the SINR stage's last serving read and opens the buffer. A
release acts on the buffer state of the 4th ``clk`` cycle after ``cfg_ack`` rises, when every synchronizer takes
its input at the first edge. A set counts as SEALED there only if its ``ce_last`` write was accepted by the 2nd
edge after ``cfg_ack`` rises. In READY, ``re_ready`` falls at the edge that ends that cycle, which is the last edge
at which a beat is taken.

Filter restart (bit 4 + c) clears the 56 valid bits of carrier c. The clear takes effect in a cycle in which no
filter read-modify-write is in flight, between two filter issues. Every snapshot issued before it used the old
history. Every snapshot of carrier c issued after it starts a fresh history, and its records have first set.
Several restart bits in one write clear their carriers in the same cycle.


Resets
======

Each reset port is synchronized in its own domain. The synchronized reset rises at the second rising edge of
the domain's clock after the port falls, and falls at the second rising edge after the port rises. The
flip-flops that it resets act on it from the next edge. With ``test_mode`` at 1 the port passes straight
through. Every flip-flop takes its reset through its data input, so in scan test the reset acts only while
``scan_en`` is 0, as in capture cycles. The clock of the domain must run during its reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Compute reset (``rst_n``) alone
     - Configuration reset (``cfg_rst_n``) alone
   * - Minimum length
     - 4 cycles of ``clk`` (3.62 ns)
     - 4 cycles of ``cfg_clk`` (16.3 ns)
   * - Ports closed
     - ``re_ready``, ``ce_ready`` and ``rpt_valid`` are 0, as given below. ``cfg_`` keeps working.
     - ``cfg_ack`` and ``cfg_rdata`` are 0, as given below. ``re_``, ``ce_`` and ``rpt_`` keep working.
   * - State lost
     - The pipeline, open sets and snapshots, every filter valid bit (the filter history), the report queue
       including a half-presented pair, the drop, error and clamp counts, and the shadow configuration, which
       goes to 0.
     - Every register goes to its reset value, the status copies to 0, and the pending bit to 1.
   * - After reset
     - The buffer is OPEN. The compute domain requests one fresh shadow copy whatever the pending bit says,
       and ``ce_ready`` stays 0 until that copy is done, so the shadow equals the registers before a set can
       start. Estimate writes are then discarded until a ``ce_first`` write. STATUS[6:5] and STATUS[10:7]
       read 0 until a set starts.
     - The compute domain keeps running with its shadow. The next copy brings the reset values, so you
       program the registers again before the next set. The copied fields of STATUS, DROPS and ERRORS read 0
       until the next status copy completes, and then read the counts again, which the configuration reset does not
       clear. The reset sets STATUS[11] to 1, and the bit clears when the configuration domain acknowledges the
       next shadow copy. The compute domain requests that copy while the buffer is OPEN and before the first write
       of a set. If the request has reached the configuration domain before the reset ends, the bit clears at the
       first ``cfg_clk`` edge after the reset, and the first read after the reset gives STATUS[11] at 0. Otherwise
       STATUS[11] reads 1 until that copy.

The minimum length covers the two synchronizer flip-flops, the clock gates, which the synchronized reset opens
one edge after it acts, and the clearing of every reset flip-flop. The handshakes between the domains need no
longer reset. Each side starts a new request only once it sees the other side's acknowledge low, so a half-done
handshake completes after the reset. Both domains may be reset together, each by its own rules, and released
in either order.

In the next two paragraphs, edges are the rising edges of the domain's own clock, counted from the change of its
reset port, and a port's value at an edge is the value that the edge samples. The synchronized reset clears the
port registers at the 3rd edge after the port falls. From the 4th edge after the port falls until the 2nd edge
after it rises, both included, the domain takes no transfer. In that time ``re_ready``, ``ce_ready`` and
``rpt_valid`` are 0 in a compute reset, and ``cfg_ack`` and ``cfg_rdata`` are 0 in a configuration reset.
``re_ready`` and ``ce_ready`` are also 0 at the 3rd edge after ``rst_n`` rises, because the buffer is not READY
and the fresh copy is in flight.

At the first three edges after the port falls, the ports can still take transfers. A transfer on ``re_``, ``ce_``
or ``cfg_`` at one of those edges, the 3rd included, is taken and then lost with the rest of the domain's state.
After a configuration reset the block samples ``cfg_req`` from the 3rd edge after ``cfg_rst_n`` rises, and serves
a request as usual. A request still held high from before the reset is then served again, which repeats a write
and returns a read once more.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Write to a CARRIER, NBR0, NBR1 or PROC register during a shadow copy
     - Held, with ``cfg_ack`` 0, until the copy completes. It then sets the pending bit and reaches the next copy.
       Reads and COMMAND writes are not held.
   * - COMMAND write during a command
     - Held until STATUS[4] returns to 0, then performed.
   * - Register write near the first estimate write of a set
     - If the write is acknowledged less than 3 ``clk`` + 2 ``cfg_clk`` cycles (10.9 ns) before the set's
       first write is accepted, the order is free, and the set uses the configuration with or without that
       write. A write acknowledged earlier reaches the set. A write acknowledged after the set's first write
       reaches the next set.
   * - Estimate write and read of the same word
     - Never in the same cycle. Writes are accepted only in OPEN and FILLING, and the macros are read only in
       SEALED and READY and during the drain after the end of a burst, before OPEN.
   * - Two estimate writes to one address in a set
     - The later write wins.
   * - Serving-line fetch and SINR serving read on ``u_ce_srv``
     - The line fetch goes first. The filter issue waits for its two serving reads, which delays its records
       and never changes them.
   * - Report queue write and output read on ``u_rpt_ram``
     - The write goes first, because nothing after the input stalls. The output read waits, which delays
       ``rpt_valid`` and never reorders records.
   * - Clamped add by the end-of-burst beat
     - The beat counts once in ERRORS[31:16]. Its set then closes with the clamped values, after the add, as
       every open set does at the end of a burst.
   * - Clamped add by a beat taken before a release
     - The beat passes through the pipeline and counts in ERRORS[31:16]. Its set is then discarded with every
       other open set, without a snapshot.
   * - Clamped add and a status copy
     - The order is free. The copy holds ERRORS[31:16] with or without that beat, and the next copy holds it.
   * - Filter-state read and write-back of one entry
     - Never overlap. Issues are at least 8 cycles apart, and a read-modify-write takes at most 6.
   * - Close of a process's set and the start of its next set by one beat
     - The old set moves to a snapshot in the same cycle, and the beat's sum starts the new set.
   * - Release during a burst
     - Beats already taken finish, and the sets that they close are reported, as are the snapshots taken
       before. Every set still open is then discarded, and the buffer opens after the SINR stage's last serving
       read. Later beats of the burst are dropped as mismatches once another set is sealed.
   * - Beat offered as a release acts
     - A beat taken at or before the edge at which ``re_ready`` falls passes through the pipeline, and the sets
       that it closes are reported. A later beat is not taken, and is dropped as a mismatch once another set is
       sealed.
   * - Release during the drain after an end of burst
     - No set is open, so the release ends with the drain and the buffer opens as it would have.
   * - Release in OPEN or FILLING
     - Does nothing. The command still completes.
   * - Filter restart between filter issues
     - Takes effect when no read-modify-write is in flight. Earlier issues used the old history, and later
       issues of that carrier start afresh with first set.
   * - Compute reset during a shadow copy
     - The copy is abandoned. The configuration domain releases its hold when it sees the request fall, and a
       held register write then proceeds. The fresh copy after reset replaces the shadow.
   * - Compute reset during a command
     - The command stays busy. After reset the compute domain sees the request and performs the command, which
       then has no further effect, since the reset already opened the buffer and cleared every valid bit.
   * - Compute reset during a status copy
     - The copy may complete with values from before or after the reset, and the next copy carries the reset
       state, with every count at 0.
   * - Compute reset after a clamped add
     - The count goes to 0 with the other counts, whether or not it has already taken the beat.
   * - Compute reset while a pair is half presented
     - ``rpt_valid`` falls and the second record is lost with the queue.
   * - Configuration reset during a shadow copy
     - If the configuration domain has not acknowledged the copy when the reset starts to act, it
       acknowledges it at the first ``cfg_clk`` edge after the reset. The copy then brings the reset values,
       and the pending bit clears at that edge. Otherwise the copy completes with old values, reset values or
       a mix of both, the reset leaves the pending bit at 1, and the next copy replaces the shadow. In either
       case program the registers again and wait until STATUS[11] reads 0 before you start the next set.
   * - Configuration reset during a command
     - The handshake completes through its 4-phase protocol. A command already seen by the compute domain is
       performed. STATUS[4] stays 1, and a new COMMAND write is held, until the handshake is back at rest.
   * - Configuration reset during a status copy
     - The handshake completes through its 4-phase protocol. The copied fields read 0 until that copy completes.
       That copy can hold values from before the reset, and the copy after it holds the counts as they stand in
       the compute domain, including ERRORS[31:16].
   * - Configuration reset during a ``cfg_`` transfer
     - ``cfg_ack`` falls. A write that was acknowledged before the reset is lost with the registers. A request
       still held after the reset is served again.
