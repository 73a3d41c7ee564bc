Integration notes
=================

``pmon`` is delivered as one hard block of 340.85 by 262.17 um in ASAP7. It
contains four copies of the hardened partition ``pmon_accum`` and 51
memories (48 ``fakeregfile_64x64`` in the partitions and three at the top),
and it faces the decision stage on its west edge. The block is larger than
the 260 by 200 um first planned, because the six-lane partitions are
213 um tall. It is placed at both levels but has no clock trees, routing or
GDS yet, and it is not signed off.

Hand-off views
--------------

The Makefile builds the views from a clean checkout under ``build/pmon/``,
with the routed database and the GDS to go in ``build/pmon/final/``. So far
it builds the netlist, and the constraints are written. The other views
need the clock trees, routing and extraction, which have not been run at
either level, so they are not yet built.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - status
   * - GDS
     - ``build/pmon/final/pmon.gds``, the assembled block with the
       partitions and memories merged
     - not yet built
   * - LEF
     - abstract of ``pmon`` with its pins and routing obstructions
     - not yet built
   * - Liberty
     - timing model of ``pmon``, one file for each of the SS, TT and FF
       corners, each written in a session with that corner alone and from
       an SDC without a driving cell on the clock port
     - not yet built
   * - netlist
     - Verilog netlist of ``pmon``, with ``pmon_accum`` and the memories as
       instances
     - synthesized netlist built by ``make synth-top``, final netlist not
       yet built
   * - SPEF
     - parasitics of the routed block, extracted with the kit's single RC
       set
     - not yet built
   * - SDC
     - ``constraints/pmon.func.sdc`` and ``constraints/pmon.shift.sdc``
     - written

The views of ``pmon_accum`` are used only inside the block and are not
handed over.

Clocks
------

``clk`` runs at 1.0 GHz in the ``func`` mode and enters on the west edge.
``reg_clk`` runs at 100 MHz, asynchronous to ``clk``, and enters on the
north edge with the register port. In the ``shift`` mode both clocks run at
100 MHz. The block's insertion delay from its ``clk`` pin is planned at
about 300 ps to every flop and memory clock pin, with skew under 100 ps,
and may not exceed 600 ps, the figure the equalizer and FEC neighbours are
matched to. Neither figure is yet measured.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low. The chip may assert and remove
them at any time, alone or together, because each is synchronized inside
the block. Each must stay asserted for its
minimum length with its clock running. The lengths are given in the
interface description, section Resets. ``test_mode`` is held low in
function. During scan test it is high and bypasses both reset
synchronizers.

Port timing
-----------

The block was built against the port delays of the interface description,
section Timing at the ports. They count from the mean clock arrival at the
block's port registers, about 300 ps after the edge at the ``clk`` pin.
The decision stage, the rate consumer and the register host must fit those
figures, and none of the block's paths is yet measured against them.

Power
-----

The supplies are ``VDD`` and ``VSS``, brought out as stripes on M9 over the
whole block. M8 and M9 carry only the block's grid, and M1 to M7 its
signals, so chip signals should not cross the block. The block is built to
keep its static IR drop within 2.5% of the supply, measured from its own
M9 pins.
The drop of the chip grid up to those pins comes on top. The estimated
memory power is 76.3 mW (48 ``fakeregfile_64x64`` at 1.5 mW, and 2, 1.5
and 0.8 mW for the three top memories). The placed partition's own drop is
estimated at 0.53% on VDD, against its share of 0.5%. The block's total
power comes from the workload run and is not yet measured.

Scan
----

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``
at the east edge, with ``scan_en`` and ``test_mode``. Their clocks and
edges are listed with the top ports in the interface description. Every
flop is on a chain except the two reset synchronizers, and every clock
gate takes its test enable from ``scan_en``. The chains are stitched after
placement. Each partition's four chains hold 737, 737 and 737 rising-edge
flops and 906 falling-edge flops (run accum-place-4), so chains 4 to 19
have those lengths. The lengths of the top's own chains 0 to 3 are not
yet reported.

Open items
----------

- Of the hand-off views only the netlist and the constraints exist.
  Clock trees, routing and GDS have not been run at either level.
- The clock report of insertion and skew per partition and per memory has
  not been run.
- Timing, power and IR drop are estimates from placement, with ideal
  clocks and flat activity. The memories are the kit's abstract
  ``fakeram7`` and ``fakeregfile`` models with a single Liberty corner, so
  every figure that rests on them will stay an estimate.
- The top's own logic is 47,628 cells at synthesis (run top-synth-1),
  about three times the estimate of 15,000, and is over its size limit.
- The top has -4.2 ps of setup slack after placement with ideal clocks
  (run top-place-6).
- The partition's static IR drop is estimated at 0.53% on VDD, over its
  0.5% share.
- Flat sign-off has not been run.
