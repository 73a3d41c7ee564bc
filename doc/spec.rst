Frydek-PMON specification
=========================

Frydek-PMON measures the signal-to-noise ratio of each constellation point,
of each of the nine amplitude rings, and the achievable rate of each
polarization, from the decided symbols of a coherent DSP. It is built in
ASAP7 at 1.0 GHz as one top level, ``pmon``, around four copies of one
hardened partition, ``pmon_accum``. Ports and registers are given in the
interface description, and the partition budgets in the budget document.

Overview
--------

The decision stage presents ``4*LANES`` symbol lanes every ``clk`` cycle
with one valid for all lanes. Lanes ``0`` to ``2*LANES-1`` carry polarization
X and the upper half polarization Y. Partition ``u_accumK`` takes lanes
``K*LANES`` to ``K*LANES+LANES-1``. ``LANES`` is 4, which gives the 16
lanes that the decision stage hands over and a sustained rate of 16 symbols
per cycle with no back-pressure. The workload test of the bench measures
that rate. The reason for the value, and the cell count it gives, are in
the lane count record.

Each lane accumulates, for each of the 64 constellation points, the number
of symbols, the sums of the I and Q errors and the sum of the squared error
magnitude. At the end of a window the partitions drain and clear their
tables, and the top computes per-point statistics, ring SNRs, an effective
SNR and an achievable rate for each polarization.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - decided point
     - 6-bit unsigned index, 0 to 63
   * - I and Q error
     - 10-bit two's complement, -512 to 511, in error LSB
   * - constellation unit
     - 64 error LSB, so the points lie at odd multiples of 64 LSB and a ring
       of normalized energy ``e`` has ``e*4096`` LSB squared
   * - count
     - 21 bits per lane, 24 bits per partition, 25 bits merged
   * - I and Q error sums
     - 30-bit two's complement per lane, 33 bits per partition, 34 merged
   * - squared-error sum (``e_i*e_i + e_q*e_q``)
     - 40-bit unsigned per lane, 43 bits per partition, 44 merged

A window holds at most ``2**20`` cycles, so a lane count stays below
``2**21`` and a lane's squared-error sum below ``2**19 * 2**20 = 2**39``.

Partition ``pmon_accum``
------------------------

Lane table
~~~~~~~~~~

Each lane owns two ``fakeregfile_64x64`` macros addressed by the point.
Word A is held in the first macro and word B in the second.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - A
     - 20:0
     - count, unsigned
   * - A
     - 60:21
     - squared-error sum, unsigned
   * - A
     - 62:61
     - zero
   * - B
     - 29:0
     - I error sum, two's complement
   * - B
     - 59:30
     - Q error sum, two's complement
   * - B
     - 62:60
     - zero
   * - A and B
     - 63
     - even parity, the XOR of bits 62 to 0 (inverted when poisoned)

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - L0
     - Partition input register (``sym_*``, ``ctl_*``). The drain sequencer
       substitutes its operation here. The point is compared against L1 and
       L2, and ``e_i*e_i + e_q*e_q`` is computed into L1.
   * - L1
     - Macro read data arrives. The operand is taken from L2, L3 or the
       macros, the sums are formed, and the parity of the macro words is
       checked.
   * - L2
     - New words and their parity, written to the macros at the end of the
       cycle.
   * - L3
     - Copy of the words written one cycle earlier.

Macro inputs (read and write addresses, enables and write data) are
registered on the falling edge of ``clk`` and so reach the macros half a
cycle after they leave L0 or L2. The parity of the new words is formed
between L2 and the falling-edge write-data register. That half-cycle path
is budgeted with low-threshold cells, and no third forwarding source is
used.

An operation in L1 takes its operand from L2 when L2 holds a valid
operation on the same point, else from L3 when L3 holds a valid operation
on the same point, else from the macros. L2 wins over L3. The macro read
of an operation happens on the same edge as the write of the operation two
ahead of it. The macro's output for a read and a write of one address on
one edge is undefined. The L3 source covers exactly that case, so the
design never uses such a read.

The source is chosen one cycle early. While an operation is in L0, its
point is compared with the points in L1 and L2, and the result is
registered as the select of the L1 operand mux. The only single-cycle loop
is therefore the L2 register, a mux with a registered select, the 40-bit
adder and the L2 register again.

Forwarding example
~~~~~~~~~~~~~~~~~~

The table follows one lane through ten cycles. Symbols s0, s1, s3 and s6
are on point P and the others on points Q, R and S. Symbol s1 follows s0 on
P at a distance of one cycle, s3 follows s1 at a distance of two, and s6
follows s3 at a distance of three. A row gives the stage registers during
one cycle. A read or write edge is the rising edge that starts the cycle,
the macro inputs having been launched by the falling-edge registers half a
cycle before.

.. list-table::
   :header-rows: 1

   * - cycle
     - L0
     - L1
     - L2
     - L3
     - macro read
     - macro write
     - operand of L1
   * - 0
     - s0 (P)
     -
     -
     -
     -
     -
     -
   * - 1
     - s1 (P)
     - s0 (P)
     -
     -
     - s0
     -
     - macros
   * - 2
     - s2 (Q)
     - s1 (P)
     - s0 (P)
     -
     - s1
     -
     - L2, holding s0
   * - 3
     - s3 (P)
     - s2 (Q)
     - s1 (P)
     - s0 (P)
     - s2
     - s0
     - macros
   * - 4
     - s4 (R)
     - s3 (P)
     - s2 (Q)
     - s1 (P)
     - s3
     - s1
     - L3, holding s1
   * - 5
     - s5 (S)
     - s4 (R)
     - s3 (P)
     - s2 (Q)
     - s4
     - s2
     - macros
   * - 6
     - s6 (P)
     - s5 (S)
     - s4 (R)
     - s3 (P)
     - s5
     - s3
     - macros
   * - 7
     -
     - s6 (P)
     - s5 (S)
     - s4 (R)
     - s6
     - s4
     - macros, holding s3
   * - 8
     -
     -
     - s6 (P)
     - s5 (S)
     -
     - s5
     -
   * - 9
     -
     -
     -
     - s6 (P)
     -
     - s6
     -

At distance one (s1 in cycle 2) the macro read at edge 2 still returns the
words from before s0, because s0 is written at edge 3. L2 holds s0 and
supplies the operand. At distance two (s3 in cycle 4) the read of P and the
write of s1 to P fall on edge 4, so the macro output is undefined. L2 holds
s2 on another point, and L3 supplies s1, which already contains s0. At
distance three (s6 in cycle 7) s3 was written at edge 6, one edge before
the read, and the macros supply the operand. A drain operation takes its
operand by the same rule.

Parity and poison
~~~~~~~~~~~~~~~~~

A word read from a macro whose bit 63 differs from the XOR of bits 62 to 0
has a parity error. An operation is poisoned when either word has a parity
error or the forwarded operand was poisoned. The new words of a poisoned
operation are written with both parity bits inverted, so the error stays in
the table until the drain reads it. Poison travels with a forwarded
operand. A drain operation is never poisoned on the write side. It writes
zero words with correct parity.

Error injection
~~~~~~~~~~~~~~~

``ctl_inject_valid`` arms one injection for lane ``ctl_inject_lane`` at
point ``ctl_inject_point``. The next symbol operation of that lane on that
point is poisoned (both words written with inverted parity) and the lane
disarms. An injection arrives with the symbols of the same cycle and applies
to symbols of later cycles only. A second injection on a lane that is still
armed replaces the first. Drain operations neither fire nor clear an
armed injection, and a partition reset disarms every lane.

Drain and clearing sweep
~~~~~~~~~~~~~~~~~~~~~~~~

``ctl_close`` marks the last symbol cycle of a window. In each of the next
64 cycles the sequencer replaces the lane operation with a drain operation
for points 0 to 63 in order, in every lane. Valid symbols that arrive in
those 64 cycles are dropped and counted. A drain operation travels the lane
pipeline like a symbol, so forwarding orders it after every earlier symbol.
It reads the point's words (forwarded or from the macros), writes zero
words with correct parity, and hands the old words and their poison to the
lane adder tree. The tree adds the lanes of each point and registers the
result on ``drain_*``, one point per cycle, for 64 consecutive cycles.
``drain_error`` is the OR over the lanes of the point's poison.
``drain_done`` is asserted with point 63, and ``drain_dropped`` is valid in
that cycle.

After ``rst_n`` the partition runs the same 64-cycle sweep with
``drain_valid`` held low, because macro contents are undefined at power-up.
Symbols that arrive during the sweep are dropped and not counted. A
``ctl_close`` that arrives while a drain or sweep is running is ignored.
The top never sends one.

Top ``pmon``
------------

Symbol path
~~~~~~~~~~~

The symbol bus passes three registers from pin to lane register: a capture
register at the west edge, a hop register beside each partition, and the
partition's L0. A symbol presented at the pins in cycle ``t`` is in L0 in
cycle ``t+2``. Here a register's cycle is the clock edge that loads it, so
the capture register takes the symbol at the edge of cycle ``t``, the hop
register at ``t+1`` and L0 at ``t+2``. ``ctl_close`` and ``ctl_inject_*``
are driven into the hop registers in step with the symbols, so that a
window closes exactly between two symbol cycles as seen at the pins.

Window controller
~~~~~~~~~~~~~~~~~

While ``enable`` is clear no window closes, no statistics pass runs and
``rate_valid`` stays low. The partitions keep accumulating, and their
tables may wrap, because nothing reads them.

When ``enable`` is set, the controller closes polarization X at once and
polarization Y 64 cycles later, and both drains are discarded. Each
polarization's first measured window starts at its own discarded close.
From then on X closes every ``N`` cycles and Y closes 64 cycles after each X
close, so both polarizations keep the same length and their drain streams
follow each other. ``N`` is the active window length.

``WINDOW`` and ``ENTROPY`` are copied to their active values at every X
close. The active length applies to the window that starts at that close.
The active entropy is used by the pass of the window that starts at that
close, so a configuration write during a window takes effect at the next
window.

A write that clears ``enable`` is performed only when no window pair is
in progress, that is after the Y pass of the current pair, including its
``rate_valid``, has finished. From then on no window closes.

Statistics
~~~~~~~~~~

One pipeline serves both polarizations at one point per cycle. For each
point the merge adds the drain outputs of the two partitions of the
draining polarization:

.. code-block:: text

   n   = count0 + count1        SI = sum_i0 + sum_i1
   SQ  = sum_q0 + sum_q1        S2 = sum_sq0 + sum_sq1
   perr = error0 | error1

All arithmetic below is on integers. ``floor`` rounds towards minus
infinity, ``trunc`` towards zero, and ``bitlen(x)`` is the number of bits of
the unsigned ``x`` (``bitlen(0) = 0``).

Point statistics
^^^^^^^^^^^^^^^^

.. code-block:: text

   valid = not perr and n >= 2
   num   = n*S2 - SI*SI - SQ*SQ, taken as 0 when negative (only with perr)
   den   = n*(n-1)
   mean_i = 0 if perr or n == 0 else sat12(trunc(4*SI / n))
   mean_q = 0 if perr or n == 0 else sat12(trunc(4*SQ / n))

``sat12`` limits to -2047 to 2047, so the means are in quarter LSB. The
noise variance ``num/den`` is kept as a mantissa ``m`` of 16 bits and an
exponent ``x``:

.. code-block:: text

   if not valid or num == 0:  m = 0, x = 0 (zero variance)
   else:
     en = bitlen(num), ed = bitlen(den)
     a = top16(num, en), b = top16(den, ed)
         where top16(v, l) = v >> (l-16) if l >= 16 else v << (16-l)
     q = floor(a * 2**16 / b)                 # 2**15 < q < 2**17
     if q >= 2**16: m = q >> 1, x = en - ed + 1
     else:          m = q,      x = en - ed
   variance is about m * 2**(x-16) LSB squared, with 2**15 <= m < 2**16

The result word stores the variance as an exponent field ``E = x + 31`` and
an 8-bit fraction ``F = (m >> 7) & 255``, value ``(1 + F/256) * 2**(E-32)``.
``E = 0, F = 0`` is zero variance, which is also stored when ``x + 31 < 1``.
When ``x + 31 > 63`` the field saturates to ``E = 63, F = 255``.

Result word
^^^^^^^^^^^

Written to ``fakeram7_128x64`` at address ``{pol, point}`` (pol 0 is X):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62
     - parity error
   * - 61:38
     - ``n``, saturated to ``2**24-1``
   * - 37:26
     - ``mean_i``, two's complement
   * - 25:14
     - ``mean_q``, two's complement
   * - 13:8
     - variance exponent ``E``
   * - 7:0
     - variance fraction ``F``

Ring weighting
^^^^^^^^^^^^^^

Each point's entry in the prior table (``fakeram7_64x28``) holds a prior
``p`` in bits 15:0 and a ring index in bits 19:16. Bits 27:20 are stored and
read back but not used. Rings 0 to 8 have the normalized energies 2, 10, 18,
26, 34, 50, 58, 74 and 98. A point with ring index 9 to 15, or that is not
valid, adds nothing. For every valid point of ring ``r``:

.. code-block:: text

   W[r] += p
   N[r] += floor(p * m * 2**(x-8))     # 0 when m == 0
   V[r]  = true                        # the ring has a valid point

``W`` is 22 bits and ``N`` is 56 bits, both wide enough not to wrap.

Ring and effective SNR
^^^^^^^^^^^^^^^^^^^^^^

SNRs are unsigned, 24 bits, with 8 fractional bits.

.. code-block:: text

   ring_valid[r] = V[r] and W[r] > 0
   snr[r] = 0                                  if not ring_valid[r]
          = 2**24-1                            if N[r] == 0
          = min(2**24-1, floor(e[r] * W[r] * 2**28 / N[r]))  otherwise
   snr_eff = floor(sum(W[r]*snr[r]) / sum(W[r])), over the valid rings
   no_valid_ring = no ring valid; snr_eff = 0 then

Rate
^^^^

The rate table (``fakeram7_256x32``) holds eight segments of 32 entries,
one segment for each value of the active entropy ``s``. Entry ``j`` of
segment ``s`` is at address ``32*s + j``, and its bits 15:0 hold the rate at
the logarithmic SNR grid point ``j``. The rate is interpolated on a
piecewise-linear base-2 logarithm of ``snr_eff``:

.. code-block:: text

   if snr_eff == 0: lsnr = 0
   else: e = bitlen(snr_eff) - 1
         f = ((snr_eff << 8) >> e) & 255
         lsnr = 256*e + f                   # about 256*(log2(SNR) + 8)
   x  = min(max(lsnr - 2048, 0), 1984)      # SNR clamped to 0 to 7.75 in log2
   j  = min(x >> 6, 30)
   fr = x - 64*j                            # 0 to 64
   r0 = T[32*s + j] & 0xffff, r1 = T[32*s + j + 1] & 0xffff
   rate = r0 + floor((r1 - r0) * fr / 64)
   rate = 0 when no_valid_ring

The grid is therefore 0.25 of a binary order (about 0.75 dB) per entry,
from 0 dB. The table contents, and the unit of the rate, are the host's
choice. The intended unit is 1/4096 bit per symbol.

Pass
^^^^

The X pass starts when the X partitions' drain arrives and writes the 64 X
results. The Y pass follows at once with the Y drain. After each pass the
ring SNRs, the effective SNR, the status bits and the window counters of
that polarization are updated. After the Y pass, ``rate_x`` and ``rate_y``
are updated together and ``rate_valid`` is asserted for one cycle. The
largest time from the X close at the pins to ``rate_valid`` is given in the
interface description.

``hold`` is sampled once per pair, at the first point of its X pass (cycle
8 of the close timeline), and the Y pass takes the X pass's sample, so a
pair is written whole or held whole. A held pair writes neither the result
memory nor any result register (ring SNRs, effective SNRs, status,
counters, window counter, ``RATE``). A write to ``hold`` after that sample
takes effect at the next pair. The rate ports and ``rate_valid`` are not
held. ``WINDOW_COUNT`` counts completed pairs that were not held, and is
zero until the first.

Close timeline
~~~~~~~~~~~~~~

The table follows one window pair. Cycle 0 is the cycle in which the last X
symbol of the window is at the pins, counted as in the symbol path. The
rows of the statistics pipeline and of ``rate_valid`` follow from the
pipeline depths of the RTL, and the others are fixed by this
specification.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - The last X symbol of the window is at the pins, with the X close.
   * - 1 to 64
     - X symbols at the pins are dropped and counted.
   * - 2
     - ``ctl_close`` is in L0 of ``u_accum0`` and ``u_accum1``.
   * - 3 to 66
     - X drain operations for points 0 to 63 are in L0.
   * - 64
     - The last Y symbol of the window is at the pins, with the Y close.
   * - 65
     - The first X symbol of the next window is at the pins.
   * - 65 to 128
     - Y symbols at the pins are dropped and counted.
   * - 66
     - ``ctl_close`` is in L0 of ``u_accum2`` and ``u_accum3``.
   * - 67 to 130
     - Y drain operations for points 0 to 63 are in L0.
   * - 129
     - The first Y symbol of the next window is at the pins.
   * - 8 to 71
     - The X drain reaches the statistics pipeline, one point per cycle,
       and the X pass runs. Its first point samples ``hold`` for the pair
       at the ``clk`` edge of cycle 8.
   * - 72 to 135
     - The Y drain follows without a gap, and the Y pass runs.
   * - at most 660
     - ``rate_valid`` is asserted, at cycle 660 when every ring of both
       polarizations is valid (section Rate latency). The limit is 700
       (interface description).
   * - ``N``
     - The next X close.

The X and Y streams at the statistics pipeline never overlap, because both
pairs of partitions have the same drain latency and Y closes exactly 64
cycles after X. The pair ends with ``rate_valid``, at most 700 cycles after
its X close. While ``enable`` stays set the next X close comes ``N``, at
least 4,096, cycles after it, and a write that clears ``enable`` waits for
the pair to end, so pairs never overlap.

The pair started by setting ``enable`` follows the same timeline up to the
Y drain. Both drains are discarded, no pass runs and ``rate_valid`` stays
low. That pair ends with the ``drain_done`` of its Y drain, at cycle 135.

Statistics accuracy
~~~~~~~~~~~~~~~~~~~

The sampling spread of the estimates is far larger than the rounding of
the arithmetic. A variance estimated from ``n`` symbols of two-dimensional
noise has a relative spread of about ``1/sqrt(n)``. A polarization
collects at most ``2*LANES*(N-64) = 8*(N-64)`` symbols per window, which
is 32,256 symbols (0.56%, 0.024 dB) in the shortest window and 8,388,096
symbols (0.035%, 0.0015 dB) in the longest.

Each step of the variance mantissa truncates by less than ``2**-15``. The
leading 16 bits of ``num`` and ``den`` are truncated, the quotient is
floored, and the shift of a quotient at or above ``2**16`` drops one more
bit. Every step keeps at least 15 significant bits, so ``m * 2**(x-16)``
lies within ``-3*2**-15`` and ``+2**-15`` of ``num/den`` (-9.2e-5 to
+3.1e-5, below 0.0004 dB). The ring sums use this 16-bit mantissa.

The result word keeps only 8 bits of the mantissa below its leading one.
``F`` truncates, so the stored variance is low by less than ``2**-8``
(0.39%, 0.017 dB). This affects only the per-point results read by the
host, not the ring SNRs or the rate.

Ring and effective SNRs have 8 fractional bits, a step of 1/256 in linear
SNR. That is 0.017 dB at 0 dB and 0.00017 dB at 20 dB. They saturate at
``2**24-1``, an SNR of 65,536 (48.2 dB).

The rate lookup uses ``lsnr``, a piecewise-linear base-2 logarithm that is
exact at every power of two. Between powers it takes ``log2(1+t)`` of the
mantissa ``1+t`` as ``t``, so it lies low by up to 0.086 octave (0.26 dB)
at ``t = 0.44``. The 8-bit ``f`` truncates the SNR by less than ``2**-8``
more (0.017 dB). Entries are 64 ``lsnr`` steps apart,
so entry ``j`` sits at the linear SNR ``2**floor(j/4) * (1 + (j mod 4)/4)``.
The steps between entries are then 0.97, 0.79, 0.67 and 0.58 dB within
each octave, 0.75 dB on average. Within an octave ``lsnr`` is linear in the
SNR, so the interpolation between two entries is linear in the SNR.

For a rate curve of the shape ``log2(1 + SNR)`` bit per symbol, the
interpolation error depends on the SNRs at which the entries are computed:

.. list-table::
   :header-rows: 1

   * - table filled at
     - largest rate error
     - where
   * - the grid SNRs above, ``2**floor(j/4) * (1 + (j mod 4)/4)``
     - 0.0088 bit (36 units of 1/4096 bit)
     - between entries 28 and 29, near 21.6 dB
   * - the exact powers ``2**(j/4)``
     - 0.086 bit (350 units of 1/4096 bit)
     - near 22.7 dB

The host therefore fills entry ``j`` with the rate at the grid SNR of the
first row. For such a curve the rate then lies within 0.0141 bit
(57.4 units) of it, at worst near 21.6 dB. Up to 0.009 bit of that comes
from the interpolation and the rest from the truncation of ``f``. SNRs
below 0 dB read as entry 0 and SNRs above 7.75 octaves (23.3 dB) as
entry 31.

Register bridge
~~~~~~~~~~~~~~~

The register port is synchronous to ``reg_clk`` and uses a four-phase
handshake. Inside, the register side and the main side exchange one level
request ``xreq`` (register to main) and two levels ``xack`` and ``xrdy``
(main to register), each through a two-flop synchronizer. Address, write
data and the write flag are held stable while ``xreq`` is high, and read
data while ``xack`` is high.

Register side:

1. After its reset it waits for ``xrdy`` high and ``xack`` low, as seen
   through its synchronizers.
2. When idle and ``reg_req`` is high, it captures ``reg_we``, ``reg_addr``
   and ``reg_wdata`` and raises ``xreq``.
3. When it sees ``xack``, it captures the read data and drops ``xreq``.
   At the third edge after the capture it raises ``reg_ack``, provided
   that ``xrdy`` as sampled at the edge after the capture is still high,
   and it holds ``reg_ack`` until ``reg_req`` falls.
4. When it sees ``xrdy`` fall before it has raised ``reg_ack``, it drops
   ``xreq`` if still high, waits for ``xrdy`` high and ``xack`` low, and
   raises ``xreq`` again with the same captured access.
5. It starts no new access until it has seen ``xack`` low.

Main side:

1. ``xrdy`` is low in reset and stays low until the main side has seen
   ``xreq`` low after reset. An access is never taken from a request that
   was high through a main reset.
2. With ``xrdy`` high, on ``xreq`` it performs the access, waiting while a
   statistics pass owns the memory, and raises ``xack``.
3. If ``xreq`` falls before the access is performed, the access is dropped.
4. ``xack`` falls after ``xreq`` is seen low.

The main side also keeps ``xrdy`` low after ``rst_n`` until the partitions'
clearing sweep has ended, so that no access, and in particular no write
that sets ``enable``, is performed during the sweep.

What the port shows after a reset of either domain alone is stated in the
interface description, with the minimum length of each reset.

Resets
~~~~~~

Each reset input is asserted asynchronously and removed synchronously by a
two-flop synchronizer with asynchronous clear, the only flops without scan.
``test_mode`` bypasses both synchronizers. The synchronizer output then
passes two ordinary flops before it reaches any synchronous reset or
clock-gate enable, so that assertion is synchronous too. Every functional
register has a synchronous reset. The partitions take the main reset from
the top's reset pipeline, registered once more beside each partition and
once more at the partition's pin, because the pin leaves too little of the
cycle to reach every flop.

After ``rst_n`` is removed the partitions run their 64-cycle clearing
sweep. The register port needs no further wait, because accesses are held
by the handshake until the main side is ready.

Each domain can be reset while the other runs. The minimum length of each
reset, and what the ports show meanwhile, are given in the interface
description.

A reset of the main domain alone returns every register of the main domain
and of the partitions to its reset value, so ``enable`` and ``hold`` are
clear, no window closes and ``rate_valid`` stays low until the host sets
``enable`` again. The window counter and every result register read zero.
The three top memories have no reset and keep their contents, except that a
pass cut short by the reset may have rewritten part of the result memory.
The upper-half capture register is cleared. ``xack`` and ``xrdy`` fall. The
register side then withdraws the request of an access that it has not yet
acknowledged, if still high, and raises it again once ``xrdy`` is back
(register side, step 4), so the access is performed after the reset, once.
``xrdy`` rises no earlier than 127 ``clk`` cycles after the main domain
leaves reset, which covers the clearing sweep, and only after ``xreq`` has
been seen low. An access that the main side performed just before the reset
may still be acknowledged on the port within three ``reg_clk`` cycles of
the assertion of ``rst_n``, even when the reset is shorter. A main reset
clears the read data together with ``xack`` and ``xrdy``. The two crossings
can reach the register side up to 1 ns apart, or resolve apart at one edge,
so a sample of ``xrdy`` at the capture edge proves nothing about the
captured word. The register side therefore acknowledges only on ``xrdy`` as
sampled one edge after the capture (register side, step 3). Each crossing
is bounded to 1 ns, far below the 10 ns ``reg_clk`` period, so a reset that
changed the data before the capture shows as ``xrdy`` low at that edge and
the access is retried. The reset reaches ``xrdy`` at the register side
within about 4 ns of the assertion (three ``clk`` edges and the crossing),
so that sample is high only if it was taken no later than the first
``reg_clk`` edge after the assertion, and ``reg_ack`` then rises no later
than the third.

A reset of the register domain alone returns the register side to idle,
with ``xreq`` and ``reg_ack`` low and ``reg_rdata`` zero. The main side
drops an access whose ``xreq`` falls before it is performed (main side,
step 3), and lowers ``xack`` of a performed one as usual. The register
side starts its next access only after it has seen ``xrdy`` high and
``xack`` low, so a late acknowledge of the abandoned access can never end
a new one. Nothing in the main domain changes, the configuration and the
upper-half capture register included, and windows, passes and
``rate_valid`` go on.

Clock gating
~~~~~~~~~~~~

Clock gates are ICG cells behind the wrapper ``pmon_clock_gate``, with the
test enable on ``scan_en``. The wrapper ORs its domain's synchronized reset
into the enable, so every gated register sees clock edges during reset.
Each lane, the drain tree, the statistics pipeline and the configuration
registers have their own gate.

Scan
~~~~

Every functional flop is a scan flop except the two reset synchronizers.
Chains stay within one clock and one edge, and each level has its own
chains. The scan ports are present in the RTL with ``scan_out`` driven low,
and the flow stitches the chains after placement.

The block has 32 chains. The top's own 16 come first: its rising-edge flops
of ``clk`` are split by their x position into 14 columns of about equal
count, one chain each, so that no top chain is much longer than a
partition's. Chain 14 takes the top's falling-edge flops of ``clk`` and
chain 15 the flops of ``reg_clk``. Each partition has four chains, three on
the rising edge of ``clk`` and one on its falling edge, and those of
``u_accumK`` are chains ``16+4*K`` to ``19+4*K`` of the block.

Floorplan
---------

Partition
~~~~~~~~~

A partition is four horizontal lane bands, lane 0 at the north. Each band
is 130 rows (35.1 um) high, which is the 28 um ``fakeregfile_64x64`` and
7.1 um of room for the rows above and below it. The band holds its lane's
two macros (8.36 by 28 um, pins on M4 at the west edge), eight in the
partition. The macro of word A stands at the west edge of the partition
mirrored (MY) and that of word B at the east edge in R0, so both pin edges
face the lane logic between them. The drain tree sits in the middle of the
top band, next to the drain pins. Every pin is on the north edge.

The core is ``4 * 35.1 = 140.4`` um high, and with a margin of 1.08 um on
each side the partition is 142.56 um high. The width follows from the 54%
utilization, counted as cells and macros over the core:

.. code-block:: text

   core width = (cell area + macro area) / (0.54 * 140.4 um)

The cell area counts each flop at the size of its scan twin, because scan
is stitched after placement. ``flow/accum/floorplan.tcl`` computes it from
the synthesized netlist and rounds the width up to the site grid, so the
exact width is the one that its report gives. The eight macros take
``8 * 8.36 * 28 = 1,873`` um squared. With ``LANES = 4`` synthesis gave
2,091 um squared of cells (run accum-synth-1), and scan twins added 7% at
six lanes (3,110 to 3,331 um squared, run accum-synth-2). That is about
2,240 um squared of cells and a core about 54 um wide, so the partition is
about 56 by 142.56 um.

Top
~~~

The four partitions stand in one row along the south edge in lane order,
``u_accum0`` at the west end, one row above the core's lower edge. Plain
channels of 12 um separate them, and the width left over is split between
the west and east ends of the row, so no margin beside the row is wider
than a channel. The strip above the partitions is the die height less the
partitions' 142.56 um and the 1.35 um below them, and runs the whole width
of the die. It holds the top logic, the three top memories and the hop
registers, each partition's hop registers directly above it.

``fakeram7_256x32`` is 8.36 by 42 um, with its pins on M4 at its west edge,
and cannot be rotated. It stands upright in the strip, which must therefore
be at least 48 um deep (42 um of macro, its halos and the core margin). ``fakeram7_128x64``
(16.72 by 21.6 um) and ``fakeram7_64x28`` (14.63 by 6 um) sit beside it,
near the statistics pipeline.

The strip's area sets the die. The top's own cells must be counted as
routed, with the clock tree, hold buffers and taps. In the first full pass,
with ``LANES = 6``, they took 8,648 um squared after global route (run
top-route-1), about 18% more than their synthesis area counted with scan
flops. ``flow/top/floorplan.tcl`` therefore takes the synthesized cell area
at scan size, adds 18%, divides by 0.54 and adds the memories with their
halos (30% over their own area) to find the strip's area, and solves the
die's height from that area, the partitions' height and the 1.3:1 aspect.
With four lanes the synthesized top is 7,072 um squared at scan size, so
the strip needs 16,494 um squared:

.. list-table::
   :header-rows: 1

   * - part
     - size (um)
     - area (um squared)
     - share of the die
   * - die
     - 267.462 by 205.740
     - 55,028
     - 100%
   * - four partitions
     - 4 times 56.430 by 142.560
     - 32,179
     - 58%
   * - three channels
     - 11.922, 11.874 and 11.874 by 142.560
     - 5,078
     - 9%
   * - north strip, above the partitions
     - 267.462 by 61.830
     - 16,537
     - 30%
   * - ends of the row, the margin below it and the halo above it
     -
     - 1,234
     - 2%

The strip is 61.8 um deep, so area binds and the 48 um that
``fakeram7_256x32`` needs does not. The ends of the row are 3.0 um wide.
They hold no rows, because the core's west and east edges are the row's;
only pins, their wiring and power cross them. The die is 5% under the
specification's limit of 58,000 um squared, which allows about 275 by
211 um in 1.3:1. The top's cells as placed and routed fill the strip to
the figures in the run records.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``sym_*``, ``clk``, ``rst_n``
     - west, on the strip, lane 0 at the north and ``clk`` in the middle
   * - ``rate_*``, ``reg_*``
     - north, in the middle, above the statistics pipeline
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - east, on the strip

The symbol bus enters at the west end of the strip and runs east in it to
the hop registers. Every partition pin lies on the partition's north edge,
below its hop registers, so no signal runs down the channels. The west and
east pins stay on the strip's 64.1 um of edge for the same reason.

Every bit of the bus carries a chain of hold buffers, because its capture
register is clocked about 300 ps after the ``clk`` port while the bus's
minimum input delay is zero. These buffers stand between the input
buffers at the edge and the capture registers. The west 12 um of the
strip, from the hop registers' band up, is therefore kept free during
global placement, so that the capture registers and the statistics
pipeline are placed east of it, and the hold buffers within 20 um of the
west edge take one site of padding on each side when they are legalized.
Without the free area, logic of the statistics pipeline and the padded
hold buffers filled that corner to 85% and detailed routing did not
clear it.

A pin takes at least every second track of its layer, a pitch of 0.096 um
on M4 and M5 and 0.128 um on M6. M4 and M6 run east to west and carry the
pins of the west and east edges, and M5 those of the north edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - edge available
     - pitch needed
     - pitch used and length taken
   * - west
     - 419 (16 lanes of 26 bits, ``sym_valid``, ``clk``, ``rst_n``)
     - M4 and M6 alternating
     - 64.1 um
     - 0.153 um
     - 0.096 um, so 0.192 um on each layer, 40.1 um
   * - north
     - 118 (33 rate, 85 register port)
     - M5
     - 270 um
     - 2.29 um
     - 0.768 um, 89.9 um
   * - east
     - 66 (``test_mode``, ``scan_en``, 32 chains in and out)
     - M4
     - 64.1 um
     - 0.971 um
     - 0.96 um, 62.4 um

On the west edge one layer alone, at every second M4 track, would take
40.2 um, and M4 and M6 together at their least pitches 23 um. The flow
alternates the two layers at 0.096 um, which takes 40.1 um and puts each
pin four M4 tracks or three M6 tracks from the next one on its layer, so
the wires have room to leave the edge.

The partition has 280 pins with ``LANES = 4`` (105 symbol, 11 control, 152
drain and 12 clock, reset and test pins), all on its north edge on M5. At
every second track they would need 26.9 um of the core width of about
54 um. The flow gives every pin the same whole number of M5 tracks across
the core width, at least two, which at this width is three or four tracks
(0.144 or 0.192 um).

Layers and power
~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power. The static IR drop limit of 2.5% per rail is shared as 0.5% inside a
partition and 2.0% at the top, because the drops of the two levels add.

Clocking
--------

``clk`` drives every flop and memory clock pin of the main domain, on the
rising edge and, for the macro input registers, the falling edge.
``reg_clk`` drives only the register side of the bridge, at the north edge.
The clock enters on the west edge. A balanced trunk in the strip feeds the
four partition clock pins, and the top's flops and memories have a tree of
their own, which shares only the root with the trunk. Every figure below is
at SS, 0.63 V, 100 C.

Below its root buffer the trunk is four stages of inverters (repeater,
centre, arm and leaf), so each edge at a partition pin has passed
two rising and two falling stage outputs. A trunk of buffers, each of which
falls more slowly than it rises at SS, brings the falling edge about 14 ps
after the rising one, and the inverters bring it 2 to 4 ps after. The
clock tree stage places the trunk as buffers, and the top's ECO stage turns
them into inverters of the same places and routes their nets again.
The trunk's nets are routed on planned guides, at global route and again in
the routed ECO: up to M6 at the driver, along the driver's row on M6, down
each load's column on M5. Left to the global router, the root's net went
50 um round on M4 in run clean-2 and brought the partition pins 22 ps later
(runs/trunk-route.rst).

The partitions' macro input registers work on the falling edge, 604 of a
partition's 2,151 sinks. The partition is balanced against the clock that
the trunk brings to its pin: a transition of 27 ps rising and 25 ps falling
and the falling edge 4 ps after the rising one at SS, which its
constraints give by a driving cell and a source latency. The partition
budgets give the pin clock at SS and FF and its tolerances. Because every
buffer of the partition's own tree falls more slowly than it rises too, a
leaf that drives registers of both edges cannot bring both to one time. The
partition's clock tree stage gives each such leaf a twin of the same cell
for its falling-edge registers, and the twins hang on a branch of their
own from the top of the tree, so that balancing slows each of them to the
target.

The requirements limit the insertion delay to 600 ps from the ``clk`` port
to every flop and memory clock pin, and the skew to 100 ps across the main
domain, memory clock pins included. The skew is judged as a window, from
the early arrival at the earliest sink to the late arrival at the latest,
with the 5% OCV applied.

Window with OCV
~~~~~~~~~~~~~~~

The derate slows or speeds every stage of the tree, and the slews it
changes compound down the tree, so the arrivals move by more than 5%. In
the flat clock report of the first full pass the top's flops moved from
378.6 to 351.2 ps early (-7.2%) and from 503.3 to 542.8 ps late (+7.9%),
and the partitions' sinks by -7.1% and +7.4% (Flat clock report record).
With early arrivals 7.2% below nominal and late ones 7.9% above, the
figures measured at the top's flops, a latest nominal arrival ``L`` and a
nominal spread ``s`` give:

.. code-block:: text

   window = 1.079 * L - 0.928 * (L - s) = 0.151 * L + 0.928 * s

For the first pass (``L = 503.3``, ``s = 124.7`` ps) this gives 191.7 ps
against the 191.6 ps measured. The nominal spread that fits the 100 ps
window falls as the insertion delay grows:

.. list-table::
   :header-rows: 1

   * - latest nominal arrival
     - nominal spread allowed
   * - 300 ps
     - 59 ps
   * - 400 ps
     - 43 ps
   * - 500 ps
     - 26 ps
   * - 600 ps
     - 10 ps

The insertion delay is therefore kept near 300 ps, half the 600 ps cap.
Every 10 ps more costs 1.6 ps of spread. The first pass reached the
partition pins at 214 to 224 ps and spent 176 to 248 ps inside the
partition, so both the trunk and the partition's tree must be shorter than
they were. Insertion near 300 ps needs clock wiring on M5 and above and
strong buffers. The clock gates sit inside the trees and count in their
delay.

Spread
~~~~~~

The nominal spread is shared out between the trees. Each share is measured
without OCV.

.. list-table::
   :header-rows: 1

   * - sinks
     - measured from
     - share
     - measured by
   * - every flop of a partition and all sixteen register-file clock pins
       (``wclk`` and ``rclk`` of its eight macros)
     - the partition's ``clk`` pin
     - 25 ps from the earliest to the latest
     - ``scripts/clock_report.tcl`` on the partition's routed database
   * - the partition's boundary registers (L0 and the ``drain_*`` output
       registers)
     - the partition's ``clk`` pin
     - within 10 ps of their mean
     - ``scripts/clock_report.tcl`` on the partition's routed database
   * - the four partition ``clk`` pins
     - the ``clk`` port
     - 5 ps from the earliest to the latest
     - ``scripts/clock_report.tcl`` at the top and flat
   * - the top's own sinks, its flops and the clock pins of its three
       memories
     - the ``clk`` port
     - within 25 ps of the mean of the partitions' sinks
     - the flat clock report
   * - every sink of the main domain
     - the ``clk`` port
     - window with OCV at most 100 ps, late arrival at most 600 ps
     - the flat clock report

The partitions' sinks then span at most 30 ps, and the top's sinks lie
within 25 ps of their mean, so the main domain spreads by at most 55 ps,
4 ps under the 59 ps that 300 ps allows. With all 55 ps spent the window
reaches 100 ps at a latest nominal arrival of 324 ps.

The partition's share covers the ``wclk`` and ``rclk`` pins of its eight
macros, whose internal clock delay differs from a flop's. The boundary
registers get the narrower share because the hop paths between the two
levels lie exactly where the trees meet. The top's port registers (symbol
capture, hop, drain return and rate registers) are among its own sinks, so
they lie within 50 ps of one another and inside sign-off's port-register
skew of 50 ps around their mean.

The partition is built first. ``scripts/clock_report.tcl``, run on the
partition's own routed database, measures every sink from the partition's
``clk`` pin and fails when the spread is over 25 ps or a boundary register
lies more than 10 ps from their mean. The partition's own sign-off does not
hold it to either share. The top's tree is then balanced against the
partition's measured insertion delay, on the global-route estimate before
detailed routing, because the balance that the first pass made on the
placement estimate did not survive routing. At the top and flat the same
script fails when the partition pins spread over 5 ps, when a pin's
transition or its falling edge lies outside the partition budgets, and when
a partition copy spreads over its 25 ps from its pin or its boundary
registers over 10 ps. At FF it judges the pins' clock alone. The flat clock
report, with the extracted parasitics of both levels, also fails on the
window and on the 600 ps cap.

Sizes and margins
-----------------

Table widths
~~~~~~~~~~~~

A window holds at most ``2**20`` cycles, 64 of which are drain cycles, and a
lane takes at most one symbol per cycle. A lane count is therefore below
``2**20`` and fits 21 bits. An error lies in -512 to 511, so an error sum
lies in ``-2**29`` to ``511*2**20`` and fits 30 bits. A squared error is at
most ``2*512**2 = 2**19``, so the squared-error sum stays below ``2**39``
and fits 40 bits. Word A then holds 61 bits of fields and word B 60, each
below its parity bit.

A partition adds ``LANES`` lane values. Up to eight lanes need 3 more bits,
which covers the six lanes allowed, so the drain carries 24, 33 and 43
bits. The merge adds two partitions and one more bit, giving 25, 34 and 44
bits. A drain drops at most 64 symbols per lane, ``64 * LANES`` per
partition, which is 256 with four lanes and 384 with six, within the 10
bits of ``drain_dropped``. ``W`` sums 64 priors of 16 bits and needs 22
bits. The unbiased variance is below ``2**20`` LSB squared for ``n >= 2``,
so a point adds below ``2**16 * 2**20 * 2**8 = 2**44`` to ``N`` and 64
points stay below ``2**50``, within 56 bits.

Drain length
~~~~~~~~~~~~

Each lane table has 64 points behind one read port and one write port. A
sweep that reads and clears every point therefore takes 64 cycles, all
lanes at once. The lanes are busy for those cycles, so 64 symbol cycles of
every window are dropped. That is 1.6% of a 4,096-cycle window and 0.006%
of the longest. Closing Y 64 cycles after X makes the two drain streams
follow each other, so one statistics pipeline and the single-port result
memory serve both polarizations at one point per cycle.

Macros
~~~~~~

Each lane has two ``fakeregfile_64x64``, and the top has three memories,
which gives ``2 * 4 * LANES + 3 = 8*LANES + 3`` macros. With ``LANES = 4``
that is 32 lane macros, eight in each partition, and 35 in all.

IR drop
~~~~~~~

2.5% of 0.63 V is 15.75 mV per rail. A partition may drop 0.5% (3.15 mV)
from its own supply pins, and the top 2.0% (12.6 mV) from the block's
supply pins to the partitions' pins and its own cells. The top gets the
larger share because its grid carries the current of all four partitions
across the die. The estimated macro power is 12 mW per partition
(8 * 1.5 mW) and 4.3 mW at the top (2 + 1.5 + 0.8 mW). The six-lane
partition of the first full pass, with 18 mW of macros, dropped 0.38% on
VDD and 0.35% on VSS at sign-off (run accum-eco-2, Target checks record),
within its share. The four-lane partition has not yet been measured.

Symbol-bus latency
~~~~~~~~~~~~~~~~~~

The symbol bus passes three registers from pin to lane register (capture,
hop and L0) against a limit of four. The spare register is kept for the
path from the capture registers at the west edge to the hop registers of
``u_accum3``, which stand about 210 to 265 um east of it. In the six-lane
layout of the first full pass those hop registers stood 245 to 301 um east
of the edge, and every path of the top met setup (+0.6 ps, run top-eco-1),
so the spare register was not needed there.

Rate latency
~~~~~~~~~~~~

The requirement allows 1,000 cycles from window close to ``rate_valid``.
The interface limit of 700 cycles from the X close keeps 300 cycles of
that in reserve. The ring sums of X are complete at cycle 89 of the close
timeline and those of Y at cycle 153, but one ring SNR engine serves X and
then Y, so the engine sets the latency. It spends 28
cycles on each valid ring (a load, two scaling cycles and 25 divider
steps), one on each other ring, and 29 on the effective SNR. With every
ring of both polarizations valid it works on X in cycles 90 to 370 and on
Y in cycles 372 to 652. The rate step of Y follows in cycles 653 to 659,
and ``rate_valid`` is asserted at cycle 660, 40 cycles short of the
interface limit. Fewer valid rings give a shorter pair.

Bench runs
----------

The testbench ``tb/pmon_tb.sv`` drives the top through its ports alone and
checks rates, registers and results against the vectors that
``model/make_vectors.py`` computes with the reference model from the cases
in ``tests/cases/``. A run is named by its ``+test`` value, and the
sign-off bench runs the twelve below. In every run, monitors check the
four-phase handshake of the register port, that ``reg_ack`` never rises
without a request, that ``reg_rdata`` is zero while ``reg_ack`` is low,
that ``rate_valid`` is a single-cycle pulse between 128 and 700 cycles
after its X close and that the rates hold between pulses, and what the
ports show inside each reset.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - Traffic on all 16 lanes in every cycle for five pairs. Symbols per
       cycle, the latency of ``rate_valid``, rates, result registers and
       results.
   * - ``forward``
     - Symbols on one point at distances of one, two and three cycles in
       a lane, so that each forwarding source supplies the operand, with a
       macro model that corrupts a read that meets a write of its address.
   * - ``parity``
     - Injected parity errors, forwarded and not, flagged in the results
       and ``STATUS``, and every lane disarmed by a main reset.
   * - ``edge``
     - Empty windows and rings, writes of ``ENTROPY`` and ``WINDOW`` during
       a window, and a long window that fills the upper bits of every sum.
   * - ``hold``
     - Results kept under ``hold`` while the traffic changes, the upper
       half taken from the capture register whatever its address, and
       ``hold`` set or cleared between the X and Y passes.
   * - ``hold_pair``
     - Traffic on all 16 lanes in every cycle. ``hold`` set between the
       passes of one pair and cleared between the passes of a later one,
       each write acknowledged inside the gap. After each pair,
       ``WINDOW_COUNT``, every result register and a ``RESULT`` word of each
       polarization belong to one window.
   * - ``enable``
     - Tables loaded with ``enable`` clear, the discarded pair, and
       ``enable`` cleared in mid-window and during a pair.
   * - ``reset_main``
     - ``rst_n`` alone, see below.
   * - ``reset_reg``
     - ``reg_rst_n`` alone, see below.
   * - ``reset_both``
     - Both resets together, from a random power-up state, see below.
   * - ``config``
     - Clamping of ``WINDOW``, the ``ENTROPY`` field, and configuration
       writes that take effect at the next window.
   * - ``registers``
     - Reset values, unlisted and read-only addresses, field widths, table
       read-back and ``INJECT``. Accesses to each of the three top
       memories during a pair, result registers read while a pass updates
       them, and a pass between the reads of a result's two halves. Resets
       with ``test_mode`` set.

A zero-delay run of the whole block cannot show the two bridge crossings
reaching the register side at different times, so the register side of the
bridge, ``pmon_reg_front``, has a bench of its own, ``tb/pmon_reg_front_tb.sv``
(``scripts/reg_front_bench.py``, in CI and in ``make signoff``). It models the
main side with the read data 0.1 ns and ``xack`` and ``xrdy`` 0.6 ns behind
their flops, both inside the 1 ns bound, and takes a main reset 0.3 ns
before the edge that captures a read of ``ID``, so that the cleared word is
captured while ``xrdy`` is still seen high. It checks that ``reg_ack`` never
rises with another word, that the read is retried and returns ``ID``, that
resets from one edge before to two edges after the capture end the same
way, and that an undisturbed read and write complete. Metastability is not
modelled, and the main side is the model, not ``pmon_reg_main``.

Reset runs
~~~~~~~~~~

The reset runs apply each reset at exactly its minimum length (8 ``clk``
cycles, 4 ``reg_clk`` cycles) and start ``reg_clk`` at a phase to ``clk``
drawn from the seed. Each measures one undisturbed read at its start. A
transfer takes 70 ``clk`` cycles from the request to ``reg_ack`` and 80 to
the fall of ``reg_ack``. The sweeps start the reset in every ``clk`` cycle
from the request to 30 cycles after that fall, 110 in all, so every
``reg_clk`` cycle of the transfer is met ten times. Each read in a sweep
draws how long the requester holds ``reg_req`` after ``reg_ack``, and which
entry of the prior table it reads, from the seed.

.. list-table::
   :header-rows: 1

   * - check
     - ``reset_main``
     - ``reset_reg``
     - ``reset_both``
   * - reset in mid-traffic, windows running
     - registers, counters, rates and the capture register at their reset
       values, no ``rate_valid`` until ``enable``
     - nothing changes, the capture register included, and pairs and
       their count go on
     - as ``reset_main``, with a read in flight
   * - access in the first ``reg_clk`` cycle after the reset, symbols on
       the bus in that ``clk`` cycle
     - read of ``ID``, write and read of ``WINDOW``, performed after the
       clearing sweep
     - read of ``CTRL`` and ``ID``, write of ``WINDOW``, each acknowledged
       no earlier than the register side's release allows (interface
       description, section Resets)
     - read of ``ID``, write and read of ``ENTROPY``, the same bound
   * - reset in every cycle of a write, then a rewrite and read-back of the
       same address, so that a lost or repeated write shows
     - ``PRIOR`` and ``WINDOW``, the write performed once after the reset
     - ``PRIOR``, passes running, the write performed or abandoned
     - ``PRIOR``, the write performed or abandoned
   * - reset in every cycle of a read, then a read of another address
     - ``ID`` and ``PRIOR``, always acknowledged with the right data
     - ``ID`` and ``PRIOR``, right data whenever acknowledged
     - as ``reset_reg``
   * - reset while a memory access waits for a pair
     - two writes and two reads, performed after the reset, and no
       ``rate_valid`` for the pair
     - twenty ``PRIOR`` writes, the reset early in the wait and around
       the end of the pair
     -
   * - requests inside the reset
     - held through a long ``rst_n``, acknowledged after it
     - raised and lowered inside ``reg_rst_n``, ignored
     - ``reg_rst_n`` inside a long ``rst_n``
   * - after the reset
     - the first measured pair after ``enable`` counts from one and
       matches the model
     - the pair count and result registers still match the model
     - as ``reset_main``, results included

Results
~~~~~~~

On the RTL every run passes in the sign-off bench (``signoff run
signoff/pmon.toml --only lock,design,bench``), the eleven together in
5.6 s of simulation against the 40 s that the bench allows. The reset
runs and ``registers`` have also passed from eight seeds each with every
register starting random (``+verilator+rand+reset+2``).

``scripts/netlist_bench.py`` builds the same bench on the netlists of
both levels, with cell models from the slow-corner Liberty files, and runs
the named tests from random register values at the given seeds. The
figures below are from three seeds on the synthesized netlists of the
four-lane design and on the final netlists of runs top-eco-4 and
accum-eco-3, one run at a time. All eleven runs, with seeds 1 to 3, passed
again on the final netlists of run clean-1 (750 s with the build, in
``make signoff``).

.. list-table::
   :header-rows: 1

   * - run
     - RTL (sign-off bench)
     - synthesized netlists, seeds 1 to 3
     - final netlists, seeds 1 to 3
   * - ``reset_main`` (186,000 ``clk`` cycles)
     - pass, 0.9 s
     - pass, 16 to 18 s each
     - pass, 37 to 39 s each
   * - ``reset_reg`` (310,500 ``clk`` cycles)
     - pass, 1.6 s
     - pass, 24 to 30 s each
     - pass, 63 to 69 s each
   * - ``reset_both`` (129,300 ``clk`` cycles)
     - pass, 0.6 s
     - pass, 9 to 14 s each
     - pass, 26 to 27 s each
   * - ``registers`` (108,500 ``clk`` cycles)
     - pass, 0.5 s
     - pass, 8 s each
     - pass, 21 to 22 s each

The other seven runs pass on both kinds of netlist as well, from seed 1,
in 3 to 7 s each on the synthesized netlists and 6 to 20 s each on the
final ones. Building the model takes 230 s from the synthesized netlists
and 319 s from the final ones, with two compiler jobs. The model is
two-state, so unknown values cannot show in these runs. The four-state
check after reset is ``scripts/xcheck.py``.

With these runs the RTL coverage is 99.91% of lines and 99.78% of
branches. The benches catch 28 of 30 mutants and 17 of 20 in control logic
at the top (``signoff run signoff/pmon.toml --only coverage,mutants``),
and 27 of 30 and 18 of 20 at the partition (``signoff/pmon_accum.toml``),
whose mutants are drawn in the partition's modules and run in the same
bench.

Mutants
~~~~~~~

The top's draw includes the reset synchronizer of the register side with
its first stage stuck at 1 (``rtl/pmon_reset_sync.sv`` line 13, ``sync_q[0]``
of ``u_reg_reset``). The register side then leaves reset one ``reg_clk``
edge early. ``reset_reg`` catches it, because the access requested as
``reg_rst_n`` ends is acknowledged 12 edges after its request, against at
least 13 (an idle transfer of 7 and the 6 of the release that the interface
description gives in its section Resets).

Each other survivor changes only values that no port or register takes, as
the table gives.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no port or register shows it
   * - ``pmon_accum``
     - ``rtl/pmon_clock_gate.sv`` line 12, ``~rst_n`` stuck at 1 in the
       gate of ``g_lane[1].u_lane``, so the lane clock never stops
     - The gate opens for ``op_valid``, ``valid_l1`` or ``valid_l2``, so
       every edge that loads a valid operation into L1, L2 or L3 passes
       already. The extra edges load bubbles, which the ungated valid bits
       keep out of the forwarding compares, the macro writes and the drain
       tree. Only power changes.
   * - ``pmon_accum``
     - ``rtl/pmon_accum_sequencer.sv`` line 34, bit 0 of the reset value of
       ``counter`` inverted, so the clearing sweep after ``rst_n`` starts
       at point 1 and lasts 63 cycles
     - Point 0 keeps its words, and the symbols of the 64th cycle are added
       instead of dropped. No window closes before the write that sets
       ``enable``, which the port performs at least 127 ``clk`` cycles after
       the reset, and that write starts the discarded pair. Its drain clears
       every point, point 0 included, and no pass uses its output.
   * - ``pmon_accum``
     - ``rtl/pmon_accum_lane.sv`` line 144, the reset of ``valid_l1`` of
       ``g_lane[3].u_lane`` lost
     - The sequencer presents drain operations throughout a reset, so the
       bit is high when the reset ends instead of low. The first drain of
       the sweep then takes its operand from L2, and the lane writes a word
       with count 1 to point 0 one edge before that drain writes point 0
       with zero. The sweep's output is suppressed, so the tables and the
       outputs after the sweep are the same.
   * - ``pmon_accum``
     - ``rtl/pmon_regfile_64x64.sv`` line 20, ``ren`` of the word B macro
       stuck at 1, in ``g_lane[0].u_lane`` and in ``g_lane[3].u_lane`` (two
       mutants)
     - The macro also reads in cycles without an operation. Its data then
       reach L2 only with a bubble, which is never written, forwarded or
       drained. Every operation is read at the edge that loads it into L1,
       as before.
   * - ``pmon``
     - ``rtl/pmon_ram_256x32.sv`` line 17, ``ce_fall`` of the rate-table
       macro stuck at 1
     - The macro reads at every edge. Writes still need ``we_fall``, which
       only a register write raises. The rate step samples the macro output
       only in the cycle after each of its two reads, and a register access
       only in the cycle after its launch, so the extra reads change the
       output only when nothing samples it.
   * - ``pmon``
     - ``rtl/pmon_clock_gate.sv`` line 12, ``~rst_n`` stuck at 1 in the
       gate of ``u_accum1.u_tree``, so the drain registers of ``u_accum1``
       load in every cycle
     - The statistics pipeline uses partition data only from the cycles in
       which ``u_accum0`` presents a drain point. The two partitions of a
       polarization drain in step, so the gate of ``u_accum1`` is open in
       those cycles anyway.
   * - ``pmon``
     - ``rtl/pmon_stats.sv`` line 242, ``merge_valid`` stuck at 1 as the
       condition of the update of ``symbols_x`` (``SYMBOLS_X``)
     - The register loads only with ``merge_last``, and the merge sets
       ``merge_last`` only together with ``merge_valid``, from the same
       incoming valid. The condition is therefore redundant for it.
   * - ``pmon``
     - ``rtl/pmon_accum_sequencer.sv`` line 46, ``sweep & ~last`` stuck at 0
       in ``u_accum1``, so its clearing sweep after ``rst_n`` runs as a
       drain with outputs and counts the symbols that it drops
     - The top takes ``drain_valid``, ``drain_point`` and ``drain_done``
       from ``u_accum0`` and ``u_accum2`` only, because the second partition
       of each polarization drains in step with the first. The sweep's sums
       arrive in cycles without a drain point of ``u_accum0``, which the
       pipeline ignores, and the dropped count of ``u_accum1`` is replaced
       at the last point of its next drain, before the top samples it with
       ``drain_done``.
   * - ``pmon``
     - ``rtl/pmon_reg_main.sv`` line 193, ``abandoned`` stuck at 0
     - The flag matters only when ``xreq`` falls and rises again within the
       three or four ``clk`` cycles of one memory access. A reset of the
       register side at its minimum length holds ``xreq`` low far longer.
