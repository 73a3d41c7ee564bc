Frydek-PMON interface
=====================

``LANES`` is set once, in ``pmon_pkg``, and both levels take it from there.
It is 4 in this release, so the top has 16 lanes. Addresses are word
addresses on the register port.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - 
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - main-domain reset, active low
   * - ``sym_valid``
     - in
     - 1
     - ``clk``
     - all lanes carry a symbol this cycle
   * - ``sym_point``
     - in
     - ``4*LANES*6``
     - ``clk``
     - decided point, lane ``n`` in bits ``n*6+5:n*6``
   * - ``sym_err_i``
     - in
     - ``4*LANES*10``
     - ``clk``
     - I error, lane ``n`` in bits ``n*10+9:n*10``
   * - ``sym_err_q``
     - in
     - ``4*LANES*10``
     - ``clk``
     - Q error, lane ``n`` in bits ``n*10+9:n*10``
   * - ``rate_valid``
     - out
     - 1
     - ``clk``
     - one-cycle pulse when ``rate_x`` and ``rate_y`` are new
   * - ``rate_x``, ``rate_y``
     - out
     - 16 each
     - ``clk``
     - achievable rate of each polarization, held until the next pulse
   * - ``reg_clk``
     - in
     - 1
     - 
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-domain reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - write when high
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access done; held until ``reg_req`` falls
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - scan shift enable; test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - ``clk`` or ``reg_clk``
     - chains 0 and 1 on the rising edge of ``clk``, chain 2 on its falling
       edge, chain 3 on ``reg_clk``; chains ``4+4*K`` to ``7+4*K`` are those
       of ``u_accumK``

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``sym_valid``, ``sym_point``, ``sym_err_i``, ``sym_err_q``
     - in
     - 1, ``LANES*6``, ``LANES*10``, ``LANES*10``
     - symbols, as at the top, for the partition's lanes
   * - ``ctl_close``
     - in
     - 1
     - this cycle's symbols are the last of the window
   * - ``ctl_inject_valid``
     - in
     - 1
     - arm one parity injection
   * - ``ctl_inject_lane``
     - in
     - 3
     - lane within the partition
   * - ``ctl_inject_point``
     - in
     - 6
     - point
   * - ``drain_valid``
     - out
     - 1
     - one point of the drain
   * - ``drain_point``
     - out
     - 6
     - its point
   * - ``drain_count``
     - out
     - 24
     - sum of the lanes' counts
   * - ``drain_sum_i``, ``drain_sum_q``
     - out
     - 33 each
     - sums of the lanes' error sums, two's complement
   * - ``drain_sum_sq``
     - out
     - 43
     - sum of the lanes' squared-error sums
   * - ``drain_error``
     - out
     - 1
     - a lane's words for this point were poisoned
   * - ``drain_dropped``
     - out
     - 10
     - lane symbols dropped during this drain, valid with ``drain_done``
   * - ``drain_done``
     - out
     - 1
     - last point of the drain
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - chains 0 to 2 on the rising edge of ``clk``, chain 3 on its falling
       edge

Register map
------------

Unlisted addresses read as zero and ignore writes. Writes to read-only
registers are ignored. Every access is acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x504d4f4e
     - identification
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable``, bit 1 ``hold``
   * - 0x0002
     - ``WINDOW``
     - RW
     - 4096
     - bits 20:0 window length in ``clk`` cycles; a write below 4096 stores
       4096 and above 1048576 stores 1048576
   * - 0x0003
     - ``ENTROPY``
     - RW
     - 0
     - bits 2:0 rate-table segment
   * - 0x0004
     - ``INJECT``
     - RW
     - 0
     - bits 5:0 point, bits 11:8 lane (0 to ``4*LANES-1``); each write
       arms one injection, a lane outside the range arms none
   * - 0x0005
     - ``STATUS``
     - RO
     - 0
     - bit 0 X has no valid ring, bit 1 Y has no valid ring, bit 2 a point
       of the last X window had a parity error, bit 3 the same for Y, bit 4
       a window pair is in progress, bit 5 ``enable`` is in effect
   * - 0x0006
     - ``WINDOW_COUNT``
     - RO
     - 0
     - completed pairs not held, wrapping
   * - 0x0007
     - ``RATE``
     - RO
     - 0
     - bits 15:0 X rate, bits 31:16 Y rate
   * - 0x0008, 0x0009
     - ``SYMBOLS_X``, ``SYMBOLS_Y``
     - RO
     - 0
     - bits 24:0 symbols in the last window (sum of ``n`` over 64 points)
   * - 0x000a, 0x000b
     - ``DROPPED_X``, ``DROPPED_Y``
     - RO
     - 0
     - bits 10:0 lane symbols dropped in the last drain of both partitions
   * - 0x000c, 0x000d
     - ``SNR_EFF_X``, ``SNR_EFF_Y``
     - RO
     - 0
     - bits 23:0 effective SNR
   * - 0x0010 to 0x0018
     - ``RING_X[r]``
     - RO
     - 0
     - bits 23:0 SNR of ring ``r``, bit 31 ring valid
   * - 0x0020 to 0x0028
     - ``RING_Y[r]``
     - RO
     - 0
     - as ``RING_X``
   * - 0x1000 to 0x10ff
     - ``RESULT``
     - RO
     - undefined
     - ``0x1000 + 2*(64*pol + point) + half``; half 0 returns bits 31:0 of
       the result word and captures bits 63:32; half 1 returns the captured
       bits, whatever its own address
   * - 0x2000 to 0x203f
     - ``PRIOR[point]``
     - RW
     - undefined
     - bits 27:0 of the prior table
   * - 0x3000 to 0x30ff
     - ``RATE_TABLE[i]``
     - RW
     - undefined
     - bits 31:0 of the rate table

Timing at the ports
-------------------

``rate_valid`` follows the X close at the pins by at most 700 ``clk``
cycles.
