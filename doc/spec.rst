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
``K*LANES`` to ``K*LANES+LANES-1``. ``LANES`` is 4, which gives 16 lanes and
a sustained rate of 16 symbols per cycle with no back-pressure.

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
     - partition input register (``sym_*``, ``ctl_*``); the drain sequencer
       substitutes its operation here; point compares against L1 and L2;
       ``e_i*e_i + e_q*e_q`` computed into L1
   * - L1
     - macro read data arrives; operand taken from L2, L3 or the macros;
       sums formed; parity of the macro words checked
   * - L2
     - new words and their parity; written to the macros at the end of
       the cycle
   * - L3
     - copy of the words written one cycle earlier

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
ahead of it, and the macro's output for a read and a write of one address
on one edge is undefined; the L3 source covers exactly that case, so the
design never uses such a read.

Parity and poison
~~~~~~~~~~~~~~~~~

A word read from a macro whose bit 63 differs from the XOR of bits 62 to 0
has a parity error. An operation is poisoned when either word has a parity
error or the forwarded operand was poisoned. The new words of a poisoned
operation are written with both parity bits inverted, so the error stays in
the table until the drain reads it. Poison travels with a forwarded
operand. A drain operation is never poisoned on the write side: it writes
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
``ctl_close`` that arrives while a drain or sweep is running is ignored; the
top never sends one.

Top ``pmon``
------------

Symbol path
~~~~~~~~~~~

The symbol bus passes three registers from pin to lane register: a capture
register at the west edge, a hop register beside each partition, and the
partition's L0. A symbol presented at the pins in cycle ``t`` is in L0 in
cycle ``t+2``. ``ctl_close`` and ``ctl_inject_*`` are driven into the hop
registers in step with the symbols, so that a window closes exactly between
two symbol cycles as seen at the pins.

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
in progress: after the Y pass of the current pair, including its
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
choice; the intended unit is 1/4096 bit per symbol.

Pass
^^^^

The X pass starts when the X partitions' drain arrives and writes the 64 X
results; the Y pass follows at once with the Y drain. After each pass the
ring SNRs, the effective SNR, the status bits and the window counters of
that polarization are updated. After the Y pass, ``rate_x`` and ``rate_y``
are updated together and ``rate_valid`` is asserted for one cycle. The
largest time from the X close at the pins to ``rate_valid`` is given in the
interface description.

While ``hold`` is set, a pass writes neither the result memory nor any
result register (ring SNRs, effective SNRs, status, counters, window
counter, ``RATE``). The rate ports and ``rate_valid`` are not held.
``WINDOW_COUNT`` counts completed pairs that were not held, and is zero
until the first.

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
3. When it sees ``xack``, it captures the read data, raises ``reg_ack``,
   drops ``xreq``, and holds ``reg_ack`` until ``reg_req`` falls.
4. When it sees ``xrdy`` fall while ``xreq`` is high and ``xack`` has not
   been seen, it drops ``xreq``, waits for ``xrdy``, and raises ``xreq``
   again with the same captured access.
5. It starts no new access until it has seen ``xack`` low.

Main side:

1. ``xrdy`` is low in reset and stays low until the main side has seen
   ``xreq`` low after reset. An access is never taken from a request that
   was high through a main reset.
2. With ``xrdy`` high, on ``xreq`` it performs the access, waiting while a
   statistics pass owns the memory, and raises ``xack``.
3. If ``xreq`` falls before the access is performed, the access is dropped.
4. ``xack`` falls after ``xreq`` is seen low.

Consequences, stated for verification:

- An access acknowledged on the port is performed exactly once.
- An access pending when ``rst_n`` asserts, and not yet acknowledged, is
  performed after the main domain leaves reset, then acknowledged. Its
  effect before the reset, if any, is cleared by that reset, except a
  memory write, which is written again with the same data.
- An access pending when ``reg_rst_n`` asserts is abandoned. The main side
  drops it if it has not yet been performed.
- While the main domain is in reset, the port acknowledges nothing. While
  the register domain is in reset, ``reg_ack`` is low and ``reg_req`` is
  ignored.

Resets
~~~~~~

Each reset input is asserted asynchronously and removed synchronously by a
two-flop synchronizer with asynchronous clear, the only flops without scan.
``test_mode`` bypasses both synchronizers. The synchronizer output then
passes two ordinary flops before it reaches any synchronous reset or
clock-gate enable, so that assertion is synchronous too. Every functional
register has a synchronous reset. The partitions take the main reset from
the top's reset pipeline, registered once more beside each partition.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 8 ``clk`` cycles
     - two synchronizer stages, two reset pipeline stages, the hop to the
       partitions and one clocked edge at every flop, with ``clk`` running
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - two synchronizer stages, two reset pipeline stages, with ``reg_clk``
       running

After ``rst_n`` is removed the partitions run their 64-cycle clearing
sweep. The register port needs no further wait, because accesses are held
by the handshake until the main side is ready.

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
