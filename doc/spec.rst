========================
Khulna-IME specification
========================

Khulna-IME measures interference for the CSI reports of a four-carrier LTE handset modem. It takes the CSI-IM
and NZP CSI-RS resource elements (REs) of one carrier at a time from the FFT, subtracts the signals that it
knows, and sums the 2x2 covariance of what is left for every carrier, CSI process and subband. The covariance
is filtered over subframes, and together with the serving channel it gives the SINR of each of the two serving
ports in dB. One engine serves all four carriers. It runs in a burst after each CSI-RS subframe and is
clock-gated the rest of the time.

The block is built flat in ASAP7 as the module ``ime``, with about 71,000 standard cells and eight SRAM macros.
Its ports, registers and the outcome wherever two requests meet are specified in the Khulna-IME interface
specification. The testbench and the reference model are written from the two documents together.


Normal operation
================

You program each carrier and CSI process through the register port (``cfg_``) on the configuration clock.
Before a carrier's burst, the channel estimator writes that carrier's estimate set through the estimate port
(``ce_``). The set holds the channel of up to two colliding neighbor cells per PRB, and the serving channel of
both CSI-RS ports per process and subband. The FFT then streams the carrier's measurement REs of one subframe
through the RE port (``re_``) in beats of two REs, and the block takes one RE per cycle. For each subband and
process the block sends a pair of 32-bit records through the report port (``rpt_``), one record for each serving
port.

The engine runs after the CSI-RS subframe has been received, so the order of REs is the engine's to define. A
burst holds one carrier's CSI-IM and NZP REs of one subframe. Its beats come in ascending PRB order, and all
beats of one PRB (every process, every measurement symbol, both RE types) come together in any order. Each
(process, subband) is therefore one contiguous stretch of the burst, and its sum closes once per burst. Both REs
of a beat share carrier, process, PRB and RE type, while each RE carries its own symbol, subcarrier and valid
bit. The two REs of a 2-port NZP CDM pair (one subcarrier, symbols l' and l'+1) form one beat, and a 4-RE CSI-IM
resource gives two beats per PRB.


Data flow
---------

A beat flows from the west edge to the east edge through the units below. Each unit is one module in one file.
The only size parameter is ``LANES``, the number of covariance lanes, which may be 1 or 2. The block is built with
1, the count nearer the size estimate (Cells and flip-flops). With one lane the input stage keeps a processed beat
for two cycles and sends RE 0 to the lane in the first and RE 1 in the second, so it takes one RE per cycle. With
two lanes it would send both REs at once and take a beat in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Function
   * - ``ime_re_in``
     - Input and skid registers at the west edge, tag decode, beat checks, set-close decisions, snapshot credits,
       and with one lane the split of each beat into its two REs.
   * - ``ime_gold``
     - QPSK Gold sequences of the two neighbor cells' CRS and of each process's NZP CSI-RS. It keeps one x2
       state for each source and measurement symbol, and steps all of them together as the PRB advances.
   * - ``ime_ce_buf``
     - The three estimate macros, their write port, the buffer states, the serving lines and the read
       arbitration of ``u_ce_srv``.
   * - ``ime_residual``
     - One per lane. Subtracts the reconstructed neighbor CRS (CSI-IM) or the serving channel times the pilot
       (NZP), and rounds the residual to 14-bit I and Q.
   * - ``ime_cov_lane``
     - One per lane. Eight 14x14 signed multipliers in two stages form the four Hermitian products.
   * - ``ime_accum``
     - Adds the lane sum into the 36-bit saturating set of the beat's process in one cycle, and closes sets into
       the six snapshot registers.
   * - ``ime_filter``
     - Filter sequencer. Normalizes a snapshot, does the read-modify-write of the filter state and keeps the
       valid bits.
   * - ``ime_sinr``
     - Closed-form inverse of the filtered covariance, reciprocal by seed table and one Newton step, log table,
       and signed Q7.8 dB for both ports.
   * - ``ime_report``
     - Builds the records, queues them in the report RAM and drives ``rpt_``.
   * - ``ime_regs``
     - Register file and the ``cfg_`` port in the configuration domain.
   * - ``ime_cdc``
     - The three handshakes between the domains (configuration copy, command, status).
   * - ``ime_tpram``, ``ime_spram``, ``ime_clock_gate``, ``ime_sync``, ``ime_reset_sync``
     - Wrappers of the macros, the clock gate cell and the synchronizers.

For a CSI-IM beat the input stage reads both neighbor estimate macros at the beat's PRB, and the sequence unit
gives the neighbor CRS values at that PRB for each RE's symbol. For an NZP beat the serving line of the beat's
process and subband gives both port vectors, and the sequence unit gives the process's CSI-RS pilot. Each lane
reconstructs the known signal of its RE, subtracts it, and forms the products of the two-antenna residual. The
one lane of the block does this for RE 0 and then for RE 1 of the beat. The accumulate stage adds the lane sum
into the set of the beat's process. That is the loop that sets the clock. The process-select mux, the 36-bit add
and the saturation lie between the same flip-flops, and no stage may be inserted into it.

A set closes when a beat of its process arrives for another subband, or at the end of the burst. The closed
value moves to a snapshot register in the same cycle, and the new beat starts a fresh sum. The filter sequencer
takes snapshots in close order, at most one every 8 cycles. It normalizes the snapshot, reads the filter state
of its (carrier, process, subband), blends it and writes it back. The filtered entry goes straight on to the SINR
stage, which has an initiation interval of 8 cycles and a fixed latency of at most 40 cycles. The two records
of the pair go into the report queue in the report RAM.

Back-pressure is decided at the input and nowhere else. The input stage sees from the tag how many sets a beat
will close, and it keeps a credit of free snapshot registers less the closes in flight. A beat without enough
credit waits at the input with ``re_ready`` low. The filter sequencer issues a snapshot only when the report
queue has room for every pair already in the filter and SINR stages plus the new one. Nothing after the input
stalls, and nothing is dropped.


Pipeline
--------

The beat pipeline runs on the compute clock. Cycles count from the cycle at whose end the port takes the beat,
for a beat that finds the input register free.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Cycle
     - Unit
     - Work
   * - c0
     - ``ime_re_in``
     - ``re_valid`` and ``re_ready`` are 1. The beat enters the input register at the end of the cycle, or the
       skid register behind it while the input register still holds the previous beat.
   * - c1
     - ``ime_re_in``
     - The input register holds the beat. Decides drop, error, process or stall. Issues the neighbor macro reads
       at the PRB, looks up the pilots (combinational from the sequence states) and selects the serving line.
       Registers all of it into s1.
   * - c2
     - ``ime_ce_buf``
     - The neighbor macro data is valid and is registered with s1 into s2.
   * - c3
     - ``ime_residual``
     - Registers the residual.
   * - c4
     - ``ime_cov_lane``
     - Registers the eight products.
   * - c5
     - ``ime_cov_lane``
     - Registers the four sums.
   * - c6
     - ``ime_accum``
     - Registers the lane sum.
   * - c7
     - ``ime_accum``
     - Process-select mux, 36-bit add and saturation into the set (the accumulate loop). Registers the clamp
       flag.
   * - c8
     - ``ime_accum``
     - Adds the clamp flag into the clamp count.

The close flags (close the own set before adding, and at the end of a burst close every set after adding) are
decided in c1 and travel with the beat. After an end-of-burst beat, ``ime_accum`` closes the remaining open sets
one per cycle in process order 0 to 3.

With one lane a processed beat stays in c1 for two cycles. RE 0 (``re_data[47:0]``) passes into s1 at the end of
the first cycle and RE 1 at the end of the second, and each RE then goes through c2 to c5 on its own, one cycle
behind the other. The accumulate stage holds RE 0's products until RE 1's arrive and registers their sum as the
lane sum, so the beat is added into its set in one step and a set saturates once per beat, as with two lanes. From
c6 on, a beat is therefore one cycle later than the table gives. For a beat that does not wait, the lane sum is
registered at the 7th ``clk`` edge after the edge at which the port takes the beat, the add and the clamp flag at
the 8th and the clamp count at the 9th, while the protocol-error count of c1 changes at the 1st. The close of the
process's previous set travels with RE 0, and the end of burst with RE 1. A beat that must wait stays in c1 in its
first cycle until it can be processed. A dropped or protocol-error beat leaves the input register after one cycle.
The next beat enters the input register at the end of the beat's last cycle in c1, from the skid register if that
holds one.


Carrier sequence
----------------

The estimate buffer holds one carrier at a time. Its states are OPEN, FILLING, SEALED and READY, and the
interface specification gives the rule for each transition. In normal operation a carrier goes through these
steps:

1. While the buffer is OPEN, the compute domain takes a shadow copy of the configuration registers if any of
   them was written since the last copy.
2. The estimator writes the set, from a write marked ``ce_first`` to a write marked ``ce_last``. The first
   write freezes the configuration that the set uses and starts the preparation of the sequence states.
3. The last write seals the buffer. Both serving lines of every process are then loaded from the set (16
   reads of ``u_ce_srv``), and the sequence preparation completes.
4. When both are done the buffer is READY, and the beats of the burst are taken.
5. The beat with end of burst set closes every open set. The input then stops until the last snapshot of the
   burst has been filtered and the SINR stage has read its serving vectors. The buffer is then OPEN for the next
   carrier.

Every set carries a 4-bit burst number, and every beat carries the burst number of the set it belongs to. A
beat whose carrier or burst number differs from the sealed set is taken and dropped, and its end of burst does
nothing. A release command opens a sealed buffer whose end of burst never comes. So a compute reset in the middle
of a burst costs the rest of that burst and nothing after it.


Arithmetic
==========

Every value is a two's complement integer. Two operators are used throughout::

   rhu(v, k)  = floor((v + 2^(k-1)) / 2^k)   for k > 0
              = v                            for k = 0
   satN(v)    = v clamped to [-2^(N-1), 2^(N-1) - 1]

``rhu`` is an arithmetic right shift that rounds half up, toward plus infinity on a tie, for negative values
too. Every shift in the datapath rounds this way, and every saturation is named below. The results are
bit-exact against the reference model.


Pilot sequences
---------------

The pseudo-random sequence is that of 3GPP TS 36.211, section 7.2::

   c(n)     = (x1(n + 1600) + x2(n + 1600)) mod 2
   x1(0)    = 1,  x1(1) .. x1(30) = 0
   x1(n+31) = (x1(n+3) + x1(n)) mod 2
   x2(n+31) = (x2(n+3) + x2(n+2) + x2(n+1) + x2(n)) mod 2
   x2(i)    = bit i of c_init, i = 0 .. 30

Every source is prepared from the shadow configuration of the set's carrier, with sf the set's subframe
(``ce_subframe``). For a symbol L of the subframe, ns = 2 sf + floor(L / 7) and l = L mod 7, and::

   c_init = 2^10 * (7 * (ns + 1) + l + 1) * (2 * ID + 1) + 2 * ID + 1

The offset D = (110 - N_RB) mod 128 is a 7-bit unsigned difference. An RE in PRB q at subcarrier s of the PRB
takes its pilot (a + jb), with a and b in {+1, -1}, from the sources below.

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 46

   * - Source
     - Symbols
     - ID
     - Pilot at PRB q
   * - Neighbor CRS n (n = 0, 1)
     - L_j = l_im + j, j = 0, 1
     - cell ID of neighbor n
     - a = 1 - 2 c(4q + 2i + 2D), b = 1 - 2 c(4q + 2i + 1 + 2D), with i = 1 if s >= 6, else 0
   * - NZP CSI-RS of process p
     - L_j = l_nzp,p + j, j = 0, 1
     - N_ID^CSI of process p
     - a = 1 - 2 c(2q + 2 floor(D/2)), b = 1 - 2 c(2q + 1 + 2 floor(D/2))

An RE with symbol L uses j = 0 when L equals the first symbol of its type (l_im for CSI-IM, l_nzp,p for NZP),
and j = 1 otherwise. Neighbor n collides with a CSI-IM RE (hit_n = 1) when neighbor n is enabled and
(s mod 3) = (ID_n mod 3).

There are twelve x2 states (two neighbors and four processes, two symbols each) and two x1 states (one for each
offset rule). They are prepared while the set is written, by the 1600-step jump and then the offset, and are
then stepped together one PRB per cycle. The preparation target is under 130 cycles.


Residual
--------

The estimates are stored pre-multiplied by the pilot amplitude 1/sqrt(2) and in units of 1/4 of the RE LSB. The
known signal of estimate g on pilot (a + jb) is therefore g (a + jb) in quarter-LSB units, which needs no
multiplier. For each RE and antenna (y = yi + j yq, 12 bits), with (x + jy)(a + jb) = (xa - yb) + j(xb + ya)::

   CSI-IM:  c = sum over n with hit_n = 1 of  g_n * (a_n + j b_n)
   NZP:     c = (g_0 + w g_1) * (a + j b),   w = +1 for j = 0, -1 for j = 1
   e        = sat14(rhu(4 y - c, 2))        for I and Q separately

g_n is the antenna's vector in neighbor n's word at the beat's PRB. g_0 and g_1 are the antenna's vectors in the
serving words of port 0 and port 1 of (process, subband), and g_0 + w g_1 is exact in 17 bits. The sign w is the
orthogonal cover of the CDM pair. An RE whose valid bit is 0 has e = 0 on both antennas.


Covariance and accumulation
---------------------------

With e1 the residual of antenna 0 and e2 that of antenna 1::

   R11   = e1i^2 + e1q^2
   R22   = e2i^2 + e2q^2
   ReR12 = e1i e2i + e1q e2q
   ImR12 = e1q e2i - e1i e2q

The beat sum adds the two REs' products exactly (30 bits signed). Each process has one set of four 36-bit
values. A beat that starts a set loads its beat sum. A beat that adds to a set stores
acc = sat36(acc + beat sum) for each value. A closed set moves to a snapshot register with its carrier, process,
subband and burst number.

The block counts the beats whose add clamped, and the count is read in ERRORS[31:16]. An element clamps when bit 36
of its 37-bit total differs from bit 35, which is the select of its saturation mux. In the cycle of the add the
four selects are ORed, and for a beat that writes a set (``sum_valid`` and any bit of ``sum_write``) the result is
registered into the flag ``clamp_seen``. In the next cycle the flag adds 1 to the 16-bit ``clamp_count``, which
holds at 0xFFFF. A beat therefore counts once, whichever elements clamped and at either limit. A beat that starts a
set adds its 30-bit sum to 0 and cannot clamp. Both registers have the compute reset and sit behind the clock gate
of ``ime_accum``. The interface specification gives the count's rules at the registers, and section ECO 1 under
Sizes and margins gives how the count was added to release 1.1.


Normalization and filter
------------------------

The filter sequencer shifts each of the four snapshot values x by the shift of the snapshot's carrier and
process, taking the second shift value for the carrier's last subband::

   sh = (subband == last subband) ? shift_last_p : shift_p      (0 .. 15)
   xn = sat24(rhu(x, sh))

The filter state s of each (carrier, process, subband) is four 24-bit values with one valid bit, and k (0 to 7)
is the coefficient of the carrier and process::

   valid = 0:  s' = xn,                      first = 1
   valid = 1:  s' = s + rhu(xn - s, k),      first = 0      (xn - s in 25 bits)

The valid bit is then set. With k = 0 the new state equals xn, and s' always stays within 24 bits.


SINR
----

For a filtered entry (a = R11, b = R22, cr = ReR12, ci = ImR12) and each port p, the block computes
h^H R^-1 h = N / det, where h is the serving word of (process, port p, subband) with h1 for antenna 0 and h2
for antenna 1. Steps 1 and 2 are exact.

1. det = a b - cr^2 - ci^2.
2. P1 = h1i^2 + h1q^2, P2 = h2i^2 + h2q^2, XR = h1i h2i + h1q h2q, XI = h1i h2q - h1q h2i, and
   N = b P1 + a P2 - 2 (cr XR - ci XI).
3. If det <= 0, the value is 0x7FFF and the nonpos flag is set. Otherwise, if N <= 0, the value is 0x8000 and
   the nonpos flag is set. Otherwise the steps below follow.
4. Normalize each of det and N. For v > 0, E = floor(log2 v). If E <= 15, M = v << (15 - E). Otherwise
   M = (v + 2^(E-16)) >> (E - 15), and if M = 2^16 then M = 2^15 and E = E + 1. M then lies in
   [2^15, 2^16). This gives (Md, Ed) for det and (Mn, En) for N.
5. Reciprocal of Md by the seed table and one Newton step::

      y0  = SEED[Md[14:9]]
      t   = Md * y0
      u   = 2^31 - t
      u15 = (u + 2^14) >> 15
      y1  = (y0 * u15 + 2^14) >> 15

6. Quotient. q = Mn y1 and e = En - Ed. If q >= 2^30, Mq = (q + 2^14) >> 15. Otherwise Mq = (q + 2^13) >> 14
   and e = e - 1. If Mq = 2^16, then Mq = 2^15 and e = e + 1.
7. Base-2 logarithm in Q.12: L = 4096 e + LOG[Mq[14:8]].
8. Conversion to dB. D = (49321 L + 2^17) >> 18, an arithmetic shift. If D > 32767, D = 32767 and the sat
   flag is set. If D < -32768, D = -32768 and the sat flag is set.

The value is D as a 16-bit two's complement number in signed Q7.8 dB, that is D / 256 dB, from -128 to
+127.996 dB. The factor 49321 / 2^18 stands for 10 log10(2) / 16.

The two tables are defined as follows, and are generated by the model's table generator into the RTL package
``ime_tables_pkg`` and into the model.

.. list-table::
   :header-rows: 1
   :widths: 12 12 48 28

   * - Table
     - Entries
     - Definition
     - First and last entry
   * - SEED
     - 64 x 16 bits
     - SEED[i] = floor(2^22 / (129 + 2i) + 1/2), i = 0 .. 63
     - 32514, 16448
   * - LOG
     - 128 x 12 bits
     - LOG[j] = floor(2^12 log2(1 + (2j + 1) / 256) + 1/2), j = 0 .. 127
     - 23, 4084

Note that the reported value is that of the stored quantities. The serving words carry 2 sqrt(2) times the
channel, and the shift divides the sum of M REs by 2^sh. The record is therefore the per-RE SINR plus
10 log10(8 x 2^sh / M) dB, and you choose the shifts and remove that offset above the block.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 22 22

   * - Clock
     - Frequency (period)
     - Setup uncertainty
     - Hold uncertainty
     - Scan shift
   * - ``clk``
     - 1105.92 MHz (904.2 ps), 36 x 30.72 MHz
     - 27 ps
     - 10 ps
     - 100 MHz (10 ns)
   * - ``cfg_clk``
     - 245.76 MHz (4.069 ns)
     - 120 ps
     - 10 ps
     - 100 MHz (10 ns)

The two clocks are asynchronous. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, each with 5%
on-chip variation derates on cells and nets, and 10% on the macros, whose Liberty has a typical view only.

Three handshakes cross between the domains. The configuration copy and the command go from the configuration
domain to the compute domain, and the status goes back. Each is a 4-phase request and acknowledge with a
two-flip-flop ``ime_sync`` on every crossing control bit, and its data crosses as a bus that is held stable
while it is sampled. Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of one compute
period (904.2 ps) and has no hold check, and so are the paths from the two reset ports to their synchronizers.
No clock groups are declared, so no crossing goes unconstrained.

The status handshake carries an 80-bit status word. Whenever no copy is in flight, the compute domain loads the
word without its six reserved bits into the 74-bit ``status_hold``, behind the gate ``u_cdc/u_status_gate``, and
requests a copy. The configuration domain copies ``status_hold`` into the 74-bit ``status_copy``, behind the
gate ``u_cdc/u_status_copy_gate``, and the registers read the copy.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Status bits
     - Field
     - Register
   * - [3:0]
     - Buffer state (open, filling, sealed, ready)
     - STATUS[3:0]
   * - [5:4]
     - Set carrier
     - STATUS[6:5]
   * - [9:6]
     - Set burst number
     - STATUS[10:7]
   * - [15:10]
     - Reserved, 0, and not held
     -
   * - [31:16]
     - Drop count (``drop_count``)
     - DROPS[15:0]
   * - [47:32]
     - Discarded estimate writes (``discard_count``)
     - DROPS[31:16]
   * - [63:48]
     - Protocol-error count (``error_count``)
     - ERRORS[15:0]
   * - [79:64]
     - Clamp count (``clamp_count``)
     - ERRORS[31:16]

Each reset port (``rst_n``, ``cfg_rst_n``) is active low and asynchronous at the port, and is synchronized in its
own domain by ``ime_reset_sync`` into an active-high synchronous reset. No ASAP7 scan flip-flop has an
asynchronous reset, so every flip-flop has a synchronous reset or none. Only control and valid registers are
reset, and datapath registers are not. A reset of one domain leaves the other running. What each reset does at
the ports, and its minimum length, are given in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - Normal operation at the clock frequencies above.
   * - ``shift``
     - 1
     - 1
     - Both clocks at 10 ns. Every clock gate is open, the reset synchronizers are bypassed and the chains shift.


Clock gating
------------

The input shell (the ``re_`` and ``ce_`` port registers) and the output stage of ``ime_report`` run on the free
clock, since they must see every cycle of their handshakes. So do the synchronizers and the handshake registers
between the domains. Every other unit sits behind its own ``ime_clock_gate`` (an LVT ``ICGx1`` cell, instance
``u_clock_gate``), enabled from its valid or busy state as the table below gives. No gate enable comes from a
port. The domain's synchronized reset is ORed into every gate enable, so that the synchronous resets behind the
gates act during reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - The gate is open while
   * - ``ime_re_in``
     - a held beat meets a READY buffer, a beat is in its second phase, stage 1 or the slot stage is valid, a
       snapshot credit returns, or a burst starts
   * - ``ime_ce_buf``
     - an estimate write or a command is taken, a command is busy, the buffer is not OPEN, or a shadow copy is
       pending or under way
   * - ``ime_gold``
     - a set's sequences are prepared (from ``prep_start`` to ``prep_done``), or the sequences step to the next
       PRB
   * - ``ime_residual``
     - an RE enters, or the residual register holds a valid RE
   * - ``ime_cov_lane``
     - a residual enters, or either of its two stages holds one
   * - ``ime_accum``
     - a slot is in any of its stages, sets wait to be flushed, a discard comes, the filter takes a snapshot, or
       a clamp waits to be counted (``clamp_seen``)
   * - ``ime_filter``
     - a snapshot waits, an entry is in its six cycles, a restart is held, pairs are in flight in the SINR stage,
       or a serving word returns
   * - ``ime_sinr``
     - an entry arrives, any of its 24 cycle bits is set, or ``out_valid`` is 1
   * - ``ime_report``
     - a record pair arrives, its second record is held, or the queue holds records

Each gate stays open for every edge that changes a register which is read later, such as a valid bit that falls
or a residual that returns to 0. The clamp flag of ``ime_accum`` is in its gate's enable for this reason. A beat
can clamp in the unit's last busy cycle before the input goes idle, and without the flag the count would wait
for the unit's next slot. The valid bits that open a gate sit behind the same gate, because the gate is
open in every cycle in which they are 1. The valid bits of ``ime_residual`` and ``ime_cov_lane`` have no reset.
They copy the valid bit ahead of them, which is 0 in reset while the reset holds the gate open. Each stage of the
covariance lane takes one more edge after its last valid residual, so that its sums return to 0. This matters
because the accumulate stage can add the sums of a slot whose RE is not valid, and those sums must be 0.

``ime_sinr`` stops its datapath registers between entries, and ``ime_gold`` stops its ``c_init`` pipeline after
each preparation. No result changes, because an entry of ``ime_sinr`` reads only registers loaded within its own
25 cycles, and the ``c_init`` pipeline settles before the preparation ends.

Each macro clock is gated by access inside its wrapper, the read clock by the read enable, the write clock by the
write enable and the report RAM's clock by its chip enable. The test enable of every gate is driven from
``scan_en``, so every gate is open in shift mode.


Scan
----

The design is full scan. ASAP7's scan flip-flop ``SDFH`` has only a QN output, so the chains invert, and a
chain of an odd number of flip-flops returns the pattern inverted. The scan shift simulation expects exactly
that. There are eight chains, on ``scan_in[7:0]`` and ``scan_out[7:0]``, and no chain mixes ``clk`` and
``cfg_clk``. Chain 7 holds the configuration domain, and chains 0 to 6 share the compute domain evenly, within
one flip-flop of each other. In the RTL, ``scan_in`` is unused and ``scan_out`` is tied to 0. The macros are not
scanned.

The chains follow the clock tree, because a shift step between two flip-flops on one leaf buffer has almost no
skew and needs no hold buffer. After global placement, each domain's flip-flops are ordered by unit clock gate,
the gates one after the other by nearest centre and the flip-flops inside a gate by nearest location, starting
at the westmost ``scan_in`` pin, and the order is cut into the domain's chains. After the tree is built, each
chain keeps its flip-flops and its two ends and is ordered again by gate and then by leaf buffer in the same way.
A step from one group to the next is left to hold repair, with no lock-up latch, because both groups hang on the
same tree and the next group starts beside the last one, so the step has the skew of any two leaves of the tree.
A synchronizer's first stage is always followed by its own second stage, and a register that samples the other
clock or a reset port, such as a handshake's bus register, is moved away from the end of its chain, so no chain
ends on either.

ECO 1 adds 33 flip-flops to the compute domain and 16 to the configuration domain of release 1.1's chains, which
hold 1,156 or 1,157 compute flip-flops each and 668 in chain 7. The domains are not stitched again. Each new
flip-flop joins a chain that holds its own gate group. ``clamp_seen`` and the 16 count bits go into a chain of
the ``ime_accum`` gate, and the 16 new ``status_hold`` bits into a chain of ``u_cdc/u_status_gate``. The 16 new
``status_copy`` bits go inside chain 7 and never at its end, because they sample a ``clk`` register. The compute
chains therefore no longer stay within one flip-flop of each other. One chain grows by 17 and one by 16, or one
by 33 where both gate groups lie on the same chain, so on the ECO database the compute chains may differ by up
to 34 flip-flops. This spread is allowed because a new stitch of the domain would move nearly every shift step
of a routed block, and each moved step would need its hold checked and repaired again. The longest chain grows
to at most 1,190 flip-flops, which lengthens a scan load at 100 MHz by at most 0.33 us, to about 11.9 us.


Memories and address maps
=========================

.. list-table::
   :header-rows: 1
   :widths: 22 8 34 36

   * - Macro
     - Count
     - Instances
     - Contents
   * - ``fakeregfile_128x64``, two-port
     - 4
     - ``u_fs_b0_lo``, ``u_fs_b0_hi``, ``u_fs_b1_lo``, ``u_fs_b1_hi``
     - Filter state, two banks of 128 entries of 96 bits
   * - ``fakeregfile_128x64``, two-port
     - 3
     - ``u_ce_nbr0``, ``u_ce_nbr1``, ``u_ce_srv``
     - Channel of neighbor 0 and of neighbor 1 by PRB, serving channel by process, port and subband
   * - ``fakeram7_256x32``, single-port
     - 1
     - ``u_rpt_ram``
     - Report queue of 256 records

The filter state covers 4 carriers x 4 processes x 14 subbands (224 entries). Carrier bit 1 selects the bank,
and the address within the bank is {carrier[0], process[1:0], subband[3:0]}. An entry holds R11 in bits
[23:0], R22 in [47:24], ReR12 in [71:48] and ImR12 in [95:72]. The ``lo`` macro of the bank holds bits [63:0],
and the ``hi`` macro holds bits [95:64] in its bits [31:0], with its bits [63:32] written 0. The 224 valid bits
are flip-flops. A compute reset or a filter restart clears them, so the SRAM never has to be swept.

The three estimate macros each hold one 64-bit two-antenna vector per word. Their address maps are those of the
estimate port, as the interface specification gives them. Each process has two serving lines of flip-flops,
for its current and its next subband, and each line holds both port words (4 processes x 2 lines x 128 bits).
The next line is fetched while the current subband streams.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Macro
     - Writes
     - Reads
   * - ``u_ce_nbr0``, ``u_ce_nbr1``
     - ``ce_`` port, in OPEN and FILLING
     - One read each per CSI-IM beat, at its PRB, in READY
   * - ``u_ce_srv``
     - ``ce_`` port, in OPEN and FILLING
     - Line fetches (16 at the seal, then 2 per subband step of a process) first, then the SINR stage's two
       serving reads per snapshot
   * - ``u_fs_*``
     - Filter write-back, both macros of the bank
     - Filter issue, both macros of the bank
   * - ``u_rpt_ram``
     - Two records per pair, first on its single port
     - Output stage, in the cycles without a write


Floorplan
=========

The die is a 3:2 rectangle at 56% starting utilization, counting the synthesized cells, with every flip-flop at
the size of its scan flip-flop, and the macros over the core. ``make outline`` runs ``flow/outline.tcl`` on the
synthesized netlist, and it writes the outline that the flow reads. The outline is a die of 181.44 x 120.96 um
with a core of 179.28 x 118.80 um inside a 1.08 um margin, derived from the one-lane netlist under Sizes and
margins. The outline is set by the modem's die cost and is fixed at RTL freeze.

.. code-block:: text

                                  north: ce_ pins
       +---------------------------------------------------------------------+
       |     nbr0 | nbr1  srv |           b0_lo | b0_hi  b1_lo | b1_hi | rpt |
       |     ce write registers           filter datapath                    |
   re_ > input, gold, residual > lanes, accumulate > SINR > report           > rpt_
       |                                                                     |
       |             registers, crossings, reset synchronizers               |
       +---------------------------------------------------------------------+
                 south: clk in the middle, cfg_clk, resets, cfg_, scan

A bar beside a macro marks its pin channel. The two macros of a pair share one, and ``u_ce_srv`` and
``u_rpt_ram`` have one each.

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 40

   * - Edge
     - Ports
     - Layer
     - Span
   * - West
     - ``re_`` (137 pins)
     - M4
     - The whole edge
   * - North
     - ``ce_`` (216 pins)
     - M5
     - Over the estimate macros, from the west side of ``u_ce_nbr0`` to the east side of ``u_ce_srv``
   * - East
     - ``rpt_`` (34 pins)
     - M4
     - From the bottom of the die to one halo below the report RAM
   * - South
     - ``clk``
     - M5
     - Within 2 um of the middle of the edge, so that the clock tree starts from the middle of its registers
   * - South
     - ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``cfg_``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
       (98 pins)
     - M5
     - The whole edge

The placer chooses each pin's position within its span. The macros stand in a band along the north edge, each
with its long side vertical and flush with the core's top. In its LEF, a macro's pins lie on its west side on
M4, with the clock, enable and address pins at the top. The macros are therefore flipped top for bottom, MX
for a macro whose pins face west and R180 for one whose pins face east, so that the control pins face the
mouth of the pin channel and not the die edge. The two macros of a pair face each other across one channel.
Where two macros stand back to back, two halos of 1.08 um keep them apart.

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 16 42

   * - Instance, west to east
     - Orientation
     - Pins face
     - x (um)
     - Reason
   * - ``u_ce_nbr0``
     - R180
     - east
     - 27.9 to 36.3
     - Pair with ``u_ce_nbr1``, over the input and residual stages that read it
   * - ``u_ce_nbr1``
     - MX
     - west
     - 44.9 to 53.3
     - Pair with ``u_ce_nbr0``
   * - ``u_ce_srv``
     - R180
     - east
     - 55.5 to 63.8
     - Faces the middle of the die, because the lanes' serving lines and the SINR stage both read it
   * - ``u_fs_b0_lo``
     - R180
     - east
     - 110.4 to 118.8
     - Pair with ``u_fs_b0_hi``, over the filter datapath
   * - ``u_fs_b0_hi``
     - MX
     - west
     - 127.4 to 135.8
     - Pair with ``u_fs_b0_lo``
   * - ``u_fs_b1_lo``
     - R180
     - east
     - 138.0 to 146.3
     - Pair with ``u_fs_b1_hi``
   * - ``u_fs_b1_hi``
     - MX
     - west
     - 155.0 to 163.4
     - Pair with ``u_fs_b1_lo``
   * - ``u_rpt_ram``
     - MX
     - west
     - 172.0 to 180.4
     - At the north-east corner, above the ``rpt_`` pins

``flow/floorplan.tcl`` places the macros in three steps, and the x positions in the table are those of the
present outline (the floorplan log of run ``main`` at RTL commit 0fd02d1). The report RAM goes first, into the north-east corner with its pins facing west into its own channel.
The filter-state macros follow as a row that ends one channel west of the report RAM, which puts them in the
east half of the die with the filter datapath below their channels. The estimate macros form a row centred a
quarter of the core's width from its west side, above the residual stage that they feed.

The five pin channels are 8.64 um wide and run from the lower edge of their macros to the core's top. Between the
halos of its two sides each channel carries a soft blockage 6.48 um wide, which keeps placement out and still lets
buffers in, since the pins need them. Each macro's clock leaf buffer and clock gate stand in its channel, beside
its clock pin. The 6.48 um between the halos is one M9 pitch, so that straps of both supplies cross every channel.
No region constraint places the logic, and the global placer places it by its connections to the pins and the
macros.

Signals are routed on M1 to M7, and in practice the router uses M2 to M7. M8 and M9 carry power only, and M7
carries supply straps between the signal tracks. The
macros block M1 to M4, so the ``ce_`` wires cross the estimate macros on M5 and M7. A script in CI holds the
placed design to these rules (utilization, keep-outs, pin sides, macro orientation, chains and routing layers).


Power grid and IR drop
======================

Standard cells take their supply from the M1 and M2 rails. Straps run on M8 horizontally and on M9 vertically.
A 0.544 um M7 strap lies under each M9 strap, with via stacks down to the rails and down to the macros' M4
supply pins. A stack from a rail straight to M9 would pass M8, where its landing pad can short an M8 strap of
the other rail and its cuts stand too close to the strap's own via arrays. The modem top feeds the block through
bumps over its M9 straps. The feed points of the IR analysis are the M9 strap segments under the assumed bump
sites, a 16 um pad with each rail's bumps 50 um apart.

The static drop is at most 3% of the supply on each rail, which is 21 mV at the typical corner's 0.7 V. The
power estimate is about 40 mW at the typical corner during a burst, of which 20 mW are the macros, so each rail
carries about 57 mA. The macro share rests on an assumption of 2.5 mW per macro at full activity, and every IR and
power figure that includes it is an estimate. The macro Liberty carries placeholder clock-pin energy (1.345 pJ
per edge, about 6 mW a macro at this clock). The power and IR runs therefore read a run-time copy of that Liberty
with the clock-pin energy removed, and the 2.5 mW per macro is added in its place.


Clock tree
==========

The compute tree is built from LVT ``BUFx12``-class buffers, with its wire estimated on M5. It is built to meet
the clock-pin slew limit (60 ps at the typical corner) at the slow corner. The macros' clock pins hang on the
register tree, each through its own leaf buffer at the mouth of its pin channel, and there is no separate macro
tree. The clock gates sit near the registers that they drive. The registers on port paths are kept close to the
tree's mean arrival, because the port budgets count from it. The configuration tree is small and stays in the
south band. Flip-flops and clock buffers are LVT.

The compute tree has the targets below, read at SS in both modes from the late arrival of the rising edge,
with the derates of the constraints and the extracted parasitics. Skew is the spread of arrivals over the
register clock pins. The macro clock pins are held apart, because each is clocked one clock gate and one leaf
buffer after the register leaf that feeds it, on purpose, and their offset is measured from the registers'
mean arrival. A later macro clock costs hold buffers at the macro inputs and setup time on the macro read
paths, which have more than 500 ps to spare against the 240 ps of a derated read.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Target at SS
   * - Skew over the register clock pins
     - at most 50 ps
   * - Offset of each macro clock pin from the registers' mean arrival
     - 30 to 80 ps
   * - Spread over the macro clock pins
     - at most 30 ps

After the tree is built, ``flow/clock_balance.tcl`` moves any register clock gate whose registers arrive on
average more than 6 ps from the ungated registers' mean: it puts a buffer ahead of an early gate, and clocks a
late one from one tree level higher, whichever brings its registers nearer.

The macro clock gates (ICGx5, each beside its macro clock pin) are kept off the tree while it is built. Then
``flow/clock_balance.tcl`` hangs each of them on the nearby net of the ungated tree that puts its pin nearest
55 ps after the registers' mean, the middle of the window, and puts BUFx4 delay buffers ahead of a gate where no
net comes within 8 ps of that. An earlier aim would win back hold at the macro inputs, but the extraction of
release 1.0 read the macro pins 15.6 ps before to 5.2 ps after the tree stage's aim, so an aim of 45 ps would
put the earliest at about 29 ps, outside the window. The aim therefore stays at 55 ps.


Sizes and margins
=================

The figures below are the plan's, except the outline and the cell counts, which come from synthesis, and the
measured throughput. Those marked as estimates are replaced by measured ones at RTL freeze.

Accumulate loop
---------------

The loop launches from the accumulator registers and the lane-sum register and captures in the accumulator
registers, all behind one clock gate, so the skew in it is small. The flip-flop figures are those of
``SDFHx1`` (LVT) in the SS Liberty at 20 ps clock slew and about 4 fF of load. The 5% derate is applied to the
clock-to-Q and the logic.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 904.2
   * - Less setup uncertainty
     - 877.2
   * - Less setup of the capturing flip-flop (about 25 ps)
     - 852.2
   * - Divided by 1.05 for the derate
     - 811.6
   * - Less clock-to-Q (about 75 ps)
     - 736.6
   * - Estimate of the mux, 36-bit add and saturation
     - about 600

About 135 ps remain as margin for wire and placement, with 16 multipliers feeding the loop at 56% utilization.
SLVT cells go on this path first if it needs them.

Port budgets
------------

Each port is registered at the edge where it enters or leaves. The time inside the block is the period less the
setup uncertainty less the outside delay, and it covers the pin-to-register wire, the buffer and the setup
(inputs), or the clock-to-Q, the wire and the buffer (outputs).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Port
     - Outside (ps)
     - Period (ps)
     - Uncertainty (ps)
     - Inside (ps)
   * - ``re_``
     - 407
     - 904.2
     - 27
     - 470.2
   * - ``ce_``
     - 497
     - 904.2
     - 27
     - 380.2
   * - ``rpt_``
     - 452
     - 904.2
     - 27
     - 425.2
   * - ``cfg_``
     - 1630
     - 4069
     - 120
     - 2319

The tightest is ``ce_``, which after 25 ps of setup leaves about 355 ps for about 40 um of wire over the
estimate macros and a buffer. No logic is allowed between a pin and its register.

Hold margins
------------

Hold is repaired three times: after the tree on estimated wires, after global routing on the global routes,
and in the ECO round on sign-off's extraction of the routed block. Each repair adds a margin to the 10 ps hold
uncertainty, and the margin depends on the class of the path.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 14 26

   * - Class
     - After the tree
     - After global routing
     - ECO round
     - Measured drift, release 1.0
   * - Functional: flip-flop D and SE, clock gate enables, macro inputs, ports
     - 15 ps
     - 15 ps
     - 15 ps
     - down to -12.2 ps (tree to routed), -9.3 ps (ECO)
   * - Shift: flip-flop SI
     - 5 ps
     - not repaired
     - 10 ps
     - down to -11.2 ps (tree to routed), -9.7 ps (ECO)

A shift step between flip-flops on one leaf buffer has almost no skew, but at FF a flip-flop's clock-to-QN is
only about the SI hold time plus the uncertainty plus 15 ps. With the flow's margin every such step took a
buffer, and shift steps carried 5,843 of the 7,692 hold buffers of release 1.0. Shift paths therefore get their
own margins, and functional paths keep 15 ps, which covers the ECO round's reroutes. The drift is the change of
an endpoint's hold slack at FF between two stages, with no buffer added on it in between, as the run record
"Release 1.0: where the hold buffers go" gives it for runs ``main`` and ``main_eco``.

* After the tree, 5 ps keeps most shift steps clear of repair. A step that drifts below zero by the routed
  block, at most by about 6 ps on the release 1.0 figures, is repaired in the ECO round.
* After global routing, the shift paths are left out of the repair, because the global routes say no more about
  a short scan wire than the estimate did, and the ECO round repairs the same paths on extracted wires.
* In the ECO round, scan inputs whose buffers the round left alone lost up to 9.7 ps between ``main`` and
  ``main_eco`` of release 1.0, none of them below the clock net that the round changed, so 10 ps covers that.
  The round is the last repair, so sign-off's hold slack is at or above zero where the drift stays within it.
* Since release 1.1 the round routes every signal net again in detail. On release 1.1's run, endpoints under
  30 ps that the round left unbuffered moved by up to 6.2 ps on scan inputs, 3.9 ps on D pins, 5.0 ps on SE
  pins and 4.2 ps on macro inputs, inside both margins, and sign-off read 3.2 ps of hold at FF.

Macro read and write
--------------------

The macro Liberty gives 218 ps from clock to read data and 50 ps of setup on the inputs, at a typical view only,
so both take a 10% derate. A read then leaves 904.2 - 27 - 240 - 25 = 612 ps for the wire from the macro pins
to one register stage. A write leaves 904.2 - 27 - 79 - 55 = 743 ps from a register to the macro pins. One
register stage after each read is therefore enough, and no logic is placed between a macro and its register.

Filter loop
-----------

A read-modify-write of the filter state must finish within 6 cycles, because the sequencer may revisit an entry
after six. The plan takes five.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - f0
     - The sequencer issues the read of the entry (both macros of its bank) and the normalized snapshot
       xn is registered.
   * - f1
     - The read data is valid and is registered beside the macros.
   * - f2
     - xn - s is registered.
   * - f3
     - s + rhu(xn - s, k), or xn for a clear valid bit, is registered and goes to the SINR stage.
   * - f4
     - The new state is written.

Issues are at least 8 cycles apart, so no entry is read while its write is pending.

Throughput
----------

With one lane the input keeps each processed beat for two cycles, so it sustains one RE per cycle. Offered a
beat in every cycle, it takes the first two in consecutive cycles, the second into the skid register, and
every later one two cycles after the one before. The throughput goals for one lane are at least 1.0 RE per
cycle and at most 8 cycles per SINR pair.

The balanced worst case for one lane is four processes, each with a 2-port NZP CSI-RS resource (one CDM pair,
so one beat per process per PRB) on 4-PRB subbands, as on a 25-PRB carrier. Its 16 beats per subband take 32
cycles and close four sets, one every 8 cycles, which is exactly the filter and SINR rate of one pair every 8
cycles. This case is the workload that measures both figures. In it the testbench measured 1.0101 RE per cycle
and 8.0000 cycles per pair. Each burst of 100 beats takes 198 cycles from the first beat to the last, because
the skid register takes the second beat in the cycle after the first, and the steady rate is exactly 1.0 RE
per cycle.

Two lanes would take a beat in every cycle, 2 REs per cycle. Their balanced worst case is four processes with
8 beats each per subband (a 4-RE CSI-IM resource, two beats per process per PRB, 4-PRB subbands), whose 32
beats per subband close four sets, one every 8 cycles.

In both cases the four closes of a subband come within 8 cycles of each other, so at most four snapshots wait.
One beat closes at most five sets (its own set of the previous subband, and then every open set at the end of
the burst), and six snapshot registers cover that with one to spare. The report queue holds 256 records, or 128
pairs.

Each snapshot needs at most four reads of ``u_ce_srv``, two for the line fetch of its process's next subband and
two for the SINR stage. Snapshots are issued at least 8 cycles apart, so the single read port has room. Where line
fetches come closer together, as at the seal, they go first and delay a filter issue, which never changes a
result.

Outline
-------

The outline was derived at RTL freeze (commit a067131) from the synthesized netlist of run ``main``, with
``LANES`` at 1, and is fixed. ``flow/outline.tcl`` sums 9,568 um2 of standard cells, with each of the 8,632
flip-flops counted at the size of its scan flip-flop, and 2,317 um2 of macros (seven macros of 8.36 x 33.6 um
and one of 8.36 x 42.0 um). At 56% utilization they need 21,224 um2 of core. The script grows a 3:2 die in steps
of two rows (1.08 um) around a 1.08 um margin until the core holds that area. This gives a die of
181.44 x 120.96 um and a core of 179.28 x 118.80 um (21,298 um2, 55.8% used). The two-lane netlist had given a
die of 192.78 x 128.52 um, and the plan's estimate of about 6,900 um2 of cells a core near 157 x 105 um.

The macro band is 33.6 um deep (42.0 um at the report RAM) and holds 66.9 um of macro width and five pin channels
of 8.64 um across the 179.28 um core.

Cells and flip-flops
--------------------

The cell counts are those of Yosys, with the eight macros counted as cells. The trial synthesis (run ``main``,
on the RTL of the first bench pass) gave the two-lane figures, and the synthesis of the frozen RTL (run
``main`` at commit a067131) gave the one-lane figures, which the run record "Size by unit" splits by unit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Plan, two lanes (estimate)
     - Trial synthesis, two lanes
     - Synthesis of a067131, one lane
   * - Covariance lanes
     - 16,000
     - about 17,600 (8,800 each)
     - 8,699
   * - SINR stage
     - 11,000
     - 16,800
     - 16,931
   * - The rest (sequence tables, input, accumulate, filter, report, registers, and in synthesis every other
       unit and the macros)
     - 23,000
     - about 49,600
     - 45,526
   * - Total
     - about 50,000
     - 83,974
     - 71,156

Most of the growth in the SINR stage comes from its multipliers. Each one wider than about 17 x 24 bits is split
into carry-save and add stages to leave slack at SS. The trial synthesis gave 83,974 cells with two lanes and
71,069 with one. ``LANES`` is 1 because that count is nearer the size estimate, and one lane meets the
throughput goals (Throughput). The frozen RTL synthesized to 71,156 cells, and the block is planned at about
71,000 cells, under the specification's ceiling of 100,000.

The synthesis of a067131 gave 8,632 flip-flops, all of which become scan flip-flops, against the plan's 7,000
(the two-lane trial synthesis gave 9,225). The seven compute-domain chains then hold at most 1,234 each, and a
scan load takes at most about 12.3 us at 100 MHz. SLVT is allowed on at most 35% of the cells, which is about
24,900 at 71,156 cells. LVT is unrestricted, and SLVT is used only where slack needs it.

ECO 1
-----

ECO 1 adds the clamp count in ERRORS[31:16] to release 1.1 (commit 545a26f). The RTL and scripts of release 1.1
stay as they are, so that make still builds its database. The RTL change is eco/rtl.patch, which make applies to
a copy of the sources under ``build/eco1`` and synthesizes with the frozen flow's settings. The layout change is
a script on the final database of release 1.1's run ``main_eco``, and it gives run ``main_eco1``. That run is
signed off under signoff/ime_eco1.toml, with the limits of the release, a ``[frozen]`` table and its own goals,
and its netlist is proved equal to the synthesis of the patched copy. ECO 1 is unlike the flow's ECO round
(Hold margins), which repairs timing and changes no function.

The script does not copy the fan-in cone of ``clamp_seen`` from the patched netlist, because that cone holds a
second set of the four operand selects and 37-bit adders of the accumulate loop. It takes the clamp from eight
existing nets of the accumulate loop in release 1.1's final netlist, which eco/clamp_nets.py finds by simulating
that netlist against the RTL's clamp. In that netlist each element's clamp is the OR of two nets, one for the
upper bound and one for the lower, and four of the eight nets carry the complement of their clamp. The script
adds only these parts:

* An OR4 of the four true nets, two AND2 of the complemented nets in pairs with a NAND2 behind them, and an
  OA21 that combines the two with the beat's write condition (``sum_valid`` and a bit of ``sum_write``, outside
  reset) into the D pin of ``clamp_seen``, all SLVT because the clamp nets arrive late in the cycle
* The flag ``clamp_seen`` and the 16-bit count
* The 16 new bits of ``status_hold`` and the 16 new bits of ``status_copy``
* The read terms of ERRORS[31:16]
* The flag's term in the gate enable of ``ime_accum``, whose enable cone the script rebuilds

Setup and hold are repaired with buffers and sizes before the changed nets are routed, at the margins of the ECO
round, and the changed nets are routed incrementally with a full route as the fallback. After the route, only
changes that keep their wires (Vt swaps) are made, or else a repair is followed by an incremental route of the
nets that it changed and a new extraction. The run record of release 1.2 gives the drift from the ECO's session
to sign-off.

The accumulate loop gains no logic in series. Each of the eight clamp nets gains one load, an input of the OR4
or of an AND2, and the new path runs from there through one or two gates and the OA21 to the D pin of
``clamp_seen``, one flip-flop behind the same gate as the accumulators. The new logic takes the compute reset
from the net of its buffer tree that already feeds the accumulator's control, since the tree's root reached the
count's D pins 12 ps too early for hold at FF. Sign-off times that path with the
loop, and the run record of release 1.2 compares the loop's slack before and after ECO 1.

ECO 1 adds 49 flip-flops, all of them scan flip-flops. The ECO database then holds 8,810, of which 8,126 are in
the compute domain and 684 in the configuration domain (Scan gives their chains).

The goal ``cells_added`` of signoff/ime_eco1.toml counts every cell of ``main_eco1`` that the final database of
release 1.1 does not hold, so it counts the repair's buffers as well as the patch's cells. The ECO round of
release 1.1 alone added 107 hold buffers, and a bound taken from the patch's cells alone would not hold. The
bound is therefore the sum of the two parts in the table. The patch's part counts the cells as the ECO script
builds them. The synthesis of the patched copy does not give that count, because a synthesis of the whole block
differs from run to run, and it has 71,349 cells against the 71,444 of release 1.1, fewer although the patch
adds logic. The repair's part is the 107 hold buffers of release 1.1's ECO round, taken as the expected repair.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Part
     - Cells
   * - The patch, as the ECO script builds it: the 49 scan flip-flops and 196 logic cells, which are the clamp
       and write logic of the flag, the count's incrementer with its hold at 0xFFFF, the data logic of the new
       ``status_hold`` and ``status_copy`` bits, the read terms of ERRORS[31:16] and the enable term
     - 245
   * - The expected repair: hold buffers on the D and SI pins of the new flip-flops, and buffers on the clamp
       nets and read terms that the ECO loads, taken at the 107 hold buffers of release 1.1's ECO round
     - 107
   * - Bound on ``cells_added``
     - 352

ECO 2
-----

ECO 2 makes ``re_ready`` fall at the edge at which a release request sets ``releasing`` in ``ime_ce_buf``,
which is one edge earlier than in release 1.2 (commit d2f2abb). The buffer control decides the drain, and
discards the open sets, only in cycles in which ``ending`` or ``releasing`` is set. ``re_ready`` is 0 in every
such cycle, so no beat is taken at the edge that ends one of them, and every beat taken earlier is counted busy
by the input stage before the drain can be decided. After an end of burst ``re_ready`` already stays 0 until the
end beat is sorted, so only the release needed the change.

As for ECO 1, the RTL change is a patch (eco2/rtl.patch, which adds ``!release_request`` to the next state of
``re_ready``), applied after ECO 1's patches to a copy under ``build/eco2`` and synthesized with the frozen flow's
settings. The layout change is a script on the final database of release 1.2's run ``main_eco1``, and it gives
run ``main_eco2``, signed off under signoff/ime_eco2.toml with the release's limits, a ``[frozen]`` table and its
own goals.

Where the old next state of ``re_ready`` is 1, the buffer is READY (``state`` 2'b11) and neither ``ending`` nor
``releasing`` is set, so the buffer stays out of OPEN and ``release_request`` equals ``cmd_valid && cmd_release``.
The releasing flip-flop's next state in release 1.2's netlist already holds a NAND3 of the true values of
``cmd_valid``, ``cmd_release`` and ``state[1]``, which is the complement of that product wherever the old next
state is 1. The script therefore adds a single AND2 of the old next state and the NAND3's output ahead of the D pin
of ``u_re_in/re_ready``. It finds the NAND3 by tracing each input back through buffers and inverters to its
flip-flop, and stops if none matches. The gate is placed beside the ready flip-flop, so that only the NAND3's net
grows, along the buffer control's row to the west port. Taking the complemented outputs of the two command
flip-flops instead would need two nets across the block from ``u_cdc`` at the south edge, and the first release run
of that change rerouted 40 nets, tree nets among them. No flip-flop is added, so the clock tree keeps its sinks,
and no cell of release 1.2 is resized, moved or removed. The gate's three nets are routed again incrementally, with
a full detailed route as the fallback, and the detailed route ends after its third pass. Release 1.2's wires hold
62 places where a clock net is closer to a supply strap or a neighbour than its non-default rule asks, which
sign-off's rules accept, and the later passes rewire clock root, trunk and unit nets to clear them. In two runs
that went on, release 1.2's worst setup and hold paths lost 0.004 ps and 0.003 ps. The stage stops on any violation
left that is not such a spacing.

The bound on ``cells_added`` is 1. The flip-flop's input must keep the ECO round's margins of 8 ps of setup and
15 ps of hold, or its slack of release 1.2 where that is less, without a repair, because a repair would change
paths that the patch does not touch. The gate takes an SLVT master only where the RVT one misses the setup
margin, and the stage stops on any other miss.
