Integration notes
=================

``pmon`` is delivered as one hard block in ASAP7, a 1.3:1 rectangle of
about 270 by 208 um and at most 58,000 um2. It contains four copies of the
hardened partition ``pmon_accum`` and 35 memories (32 ``fakeregfile_64x64``
in the partitions and three at the top), and it faces the decision stage on
its west edge, where it takes the 16 symbol lanes. The specification
derives the outline in its section Floorplan, and the exact die is the one
that the top's floorplan run reports. The block is not signed off.

The first full pass built the block with six lanes per partition (24
lanes, 51 memories, 340.85 by 262.17 um), routed both levels and assembled
the GDS. The release has four lanes per partition, for the reasons given
in the lane count record, and is built by the same flow.

Hand-off views
--------------

The Makefile builds the views from a clean checkout under ``build/pmon/``.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - built by
   * - GDS
     - ``build/pmon/final/pmon.gds``, the assembled block with the
       partitions merged; the kit's memories have no layout
     - ``make gds-top``
   * - LEF
     - abstract of ``pmon`` with its pins and routing obstructions
     - not yet built
   * - Liberty
     - timing model of ``pmon`` for the SS, TT and FF corners
     - not yet built
   * - netlist
     - ``build/pmon/final/pmon.v``, with ``pmon_accum`` and the memories as
       instances, and ``pmon_power.v`` with the supply connections
     - ``make gds-top``
   * - SPEF
     - ``build/pmon/final/pmon.spef``, parasitics of the routed top,
       extracted with the kit's single RC set
     - ``make gds-top``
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
100 MHz. The block's insertion delay from its ``clk`` pin is planned near
300 ps to every flop and memory clock pin, and may not exceed 600 ps, the
figure the equalizer and FEC neighbours are matched to. The skew, with OCV,
is held under 100 ps (specification, section Clocking). The six-lane block
of the first full pass reached 542.8 ps at its latest sink and a window of
191.6 ps (Flat clock report record), which the clock plan of the release
is built to correct.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low. The chip may assert and remove
them at any time, alone or together, because each is synchronized inside
the block. Each must stay asserted for its minimum length with its clock
running. The lengths are given in the interface description, section
Resets. ``test_mode`` is held low in function. During scan test it is high
and bypasses both reset synchronizers.

Port timing
-----------

The block is built against the port delays of the interface description,
section Timing at the ports. They count from the mean clock arrival at the
block's port registers, about 300 ps after the edge at the ``clk`` pin.
The decision stage, the rate consumer and the register host must fit those
figures. The symbol bus has 417 pins (16 lanes of 26 bits and
``sym_valid``), and the rate and register ports 118.

Power
-----

The supplies are ``VDD`` and ``VSS``, brought out as stripes on M9 over the
whole block. M8 and M9 carry only the block's grid, and M1 to M7 its
signals, so chip signals should not cross the block. The block is built to
keep its static IR drop within 2.5% of the supply, measured from its own
M9 pins. The drop of the chip grid up to those pins comes on top. The
estimated memory power is 52.3 mW (32 ``fakeregfile_64x64`` at 1.5 mW,
and 2, 1.5 and 0.8 mW for the three top memories).

Scan
----

The block has 32 scan chains on ``scan_in[31:0]`` and ``scan_out[31:0]``
at the east edge, with ``scan_en`` and ``test_mode``. Chains 0 to 15 are
the top's own, and chains ``16+4*K`` to ``19+4*K`` those of ``u_accumK``.
Their clocks and edges are listed with the top ports in the interface
description. Every flop is on a chain except the two reset synchronizers,
and every clock gate takes its test enable from ``scan_en``. The chains are
stitched after placement.

Open items
----------

- The LEF and Liberty views of ``pmon`` are not built by the Makefile.
- The memories are the kit's abstract ``fakeram7`` and ``fakeregfile``
  models with a single Liberty corner, so every figure that rests on them
  is an estimate.
- The block is expected at about 130,000 to 137,000 cells as placed,
  against an estimate of 111,000. The top's own logic was 47,628 cells at
  synthesis with six lanes (run top-synth-1), about three times its
  estimate of 15,000.
- Flat sign-off of the four-lane block has not been run.
