Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. Every
finding below came with a failing case, and the plan was fixed for each.
No requirement was eased. A second review, of the window control, the
register bridge and the resets as refined in the specification, found
three more cases (R1 to R3). The clock trees as built could not follow the
plan's latency split, and the change that followed is R4. After the first
full pass, the lane count, the outline and the clock window were reviewed
again in the same way, against the requirements and the figures of that
pass (DR11 to DR14). The floorplan and clocking sections written for them
were then reviewed once more, against the requirements alone, and the
findings are R5 to R14.

Testbench runs are named by their ``+test`` value and were run with
``signoff run signoff/pmon.toml --only design,bench,mutants``, where all
eleven passed. Flow runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 32 21

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - DR1
     - In a 4,096-cycle window with strong shaping the four outer-ring
       points often get no symbol or one. The biased variance is then 0/0,
       exactly zero or about 3 dB high, and an idle link still pulses
       ``rate_valid``.
     - serious
     - Unbiased divisor ``n*(n-1)``, points with ``n < 2`` invalid, a valid
       bit per ring, effective SNR over valid rings only, SNR clamped to
       the table segment, and a status bit and rate 0 when a polarization
       has no valid ring.
     - ``edge``, passes
   * - DR2
     - Reading 128 results takes about 15 us of register accesses while
       4,096-cycle windows end every 4.2 us, so the halves of one word and
       rings against points come from different windows. Before the first
       pass the result memory is undefined.
     - serious
     - ``hold`` stops passes from writing results, ``WINDOW_COUNT``
       identifies the window (zero before the first pass), and a
       lower-half read captures the upper half.
     - ``hold``, passes
   * - DR3
     - ``reg_rst_n`` during a prior-table write that waits for a pass. The
       register side restarts, takes the low ``reg_ack`` as idle and
       issues a read, and the old write's late acknowledge ends the read
       with wrong data.
     - serious
     - The main side drops an access whose request falls before it is
       performed, and the register side starts only after it sees
       ``xrdy`` high and ``xack`` low.
     - ``reset_main``, ``reset_reg``, ``reset_both``, pass
   * - DR4
     - Registers with synchronous reset behind clock gates whose enables
       are low in reset keep their power-up values, so ``ctl_close`` and
       ``rate_valid`` are unknown after reset and a window length above
       ``2**20`` could overflow the sums.
     - serious
     - The clock-gate wrapper ORs its domain's synchronized reset into the
       enable.
     - ``reset_main``, ``reset_reg``, ``reset_both``, pass
   * - DR5
     - A clock window of 355 to 445 ps spreads to about 130 ps with 5% OCV
       against the 100 ps skew limit, because the top and partition trees
       share only the root.
     - serious
     - Insertion near 300 ps with tolerances of ±5 ps on the trunk, ±20 ps
       in a partition and ±25 ps at the top, and skew judged with OCV
       applied. The window is then 80 ps.
     - clock report of the partition (window 89.4 ps alone, run
       accum-eco-2); flat, 191.6 ps, not met (``runs/top-route.rst``)
   * - DR6
     - ``fakeram7_256x32`` (8.36 by 42 um, pins on M4 at its west edge)
       cannot be rotated and does not fit a 38 um north strip.
     - serious
     - Partitions about 140 um tall and a north strip at least 48 um deep.
     - top placement run top-place-6: the north strip is 48 um deep and
       ``fakeram7_256x32`` stands upright in it
   * - DR7
     - With ``LANES = 6`` and a fixed 16-lane bus, X and Y lanes share a
       partition and its drain stream, or 8 lanes and 16 macros sit idle.
     - moderate
     - The bus carries ``4*LANES`` lanes, the lower half X, and the block
       has ``8*LANES+3`` macros.
     - ``LANES`` derives the bus width, and with ``LANES = 6`` the
       ``workload`` run measures 24 symbols per cycle, passes
   * - DR8
     - Rewriting the prior table takes at least 3.8 us and the rate table
       15 us, so a window close falls inside the update and a pass runs on
       a half-written table. The same holds after reset with undefined
       tables.
     - moderate
     - ``enable`` is clear after reset. While it is clear no window
       closes, no pass runs and ``rate_valid`` stays low.
     - ``enable``, passes
   * - DR9
     - Symbol capture registers at 430 ps and rate registers at 366 ps meet
       a ±35 ps top budget but lie 59 ps apart, wider than sign-off allows
       the registers on port paths to spread around their mean.
     - moderate
     - The top's port registers get their own ±10 ps budget.
     - sign-off's port-register skew: 30.7 ps in the partition (run
       accum-eco-2); 73.6 ps at the top, not met (run top-eco-1)
   * - DR10
     - Squaring in series with the 40-bit accumulate in L1 takes about
       1,000 ps in RVT at SS against about 855 ps. The parity tree from L2
       to the falling-edge write register takes about 500 ps against a
       500 ps half cycle.
     - moderate
     - The square moves to L0. The parity half-cycle path is budgeted with
       low-threshold cells, with no third forwarding source.
     - placement run accum-place-4 (WNS +16.4 ps, the parity paths met
       with LVT cells) and ``forward``, passes
   * - R1
     - The tables kept accumulating while ``enable`` was clear, so the
       first window's rates covered far more than the configured length
       and the counts could wrap.
     - serious
     - Setting ``enable`` closes X at once and Y 64 cycles later, and both
       drains are discarded.
     - ``enable``, passes
   * - R2
     - A reset of the main domain alone could repeat an acknowledged
       register write or leave a pending access hanging.
     - serious
     - The main side raises ``xrdy`` only after it has seen ``xreq`` low
       after reset. The register side holds ``reg_ack`` itself, and
       withdraws and reissues an unacknowledged request when ``xrdy``
       falls.
     - ``reset_main``, passes
   * - R3
     - A reset asserted asynchronously and taken straight into synchronous
       reset logic and clock-gate enables could tear a multi-bit request
       or clip a gated clock.
     - serious
     - Two ordinary flops after each reset synchronizer, counted in the
       minimum reset length.
     - ``reset_both`` (minimum lengths, random start), passes
   * - R4
     - The partition's tree needs about 230 ps from its pin, not 160 ps.
       Left to the tree builder, the top put its four partition pins on a
       tree shared with its clock gates and delayed every other branch to
       the partitions' inner delay, so every sink came to 530 to 590 ps,
       and hold at the fast corner missed by 77 ps on 6,602 endpoints
       (more than the resizer's buffer limit).
     - serious
     - The partition's measured insertion delay sets the budget. The top's
       registers get their own tree, the four partition pins a hand-built
       balanced trunk from the port, and delay goes at whichever root is
       early. Clock nets route on M5 to M7, which the tree was built for.
     - top clock tree run top-cts-2 (pins within 1.1 ps, top registers at
       433 ps against 426 ps); after routing the top's own registers spread
       over 125 ps and the flat window is 191.6 ps, not met
       (``runs/top-route.rst``)
   * - DR11
     - The flat clock report of the first pass moves the early arrivals
       7.2% below nominal and the late ones 7.9% above it (top flops
       378.6 ps nominal to 351.2 ps early, 503.3 ps to 542.8 ps late), not
       5%, because the derated slews compound down the tree. At 400 ps of
       insertion only 44 ps of nominal spread then fits the 100 ps window,
       not 60 ps.
     - serious
     - The window is taken as ``0.147 * L + 0.93 * s``. Insertion is kept
       near 300 ps, and the 60 ps of spread that allows is shared as 25 ps
       inside a partition, 5 ps between the partition pins and 25 ps
       between the top's sinks and the partitions' mean.
     - the flat clock report
   * - DR12
     - The signed-off partition's sinks spread from 175.5 to 247.6 ps after
       its pin, 72 ps, so the flat window fails whatever the top's tree
       does, and the partition's own sign-off does not see it.
     - serious
     - The partition's tree is rebuilt to its 25 ps share, with the
       boundary registers within 10 ps of their mean. The project's clock
       report checks both at the partition and fails over them, before the
       top is balanced.
     - the partition's clock report on its routed database
       (``scripts/clock_report.tcl``)
   * - DR13
     - ``LANES = 6`` was chosen as the count nearest 24,000 cells a
       partition at synthesis, which builds 24 lanes and 51 macros for the
       16 lanes that the decision stage hands over. The 111,000 cells are
       stated as placed, and routing added about 25% over synthesis, so
       ``LANES = 4`` lands near 130,000 to 137,000 cells and ``LANES = 3``
       would come nearer in cells.
     - serious
     - ``LANES`` rests on the 16 lanes of the decision stage and the 35
       macros, which only ``LANES = 4`` gives. The cell count is stated as
       placed against the estimate.
     - ``runs/lanes.rst``
   * - DR14
     - The outline counted the top's own cells at their synthesis area
       (6,675 um2). Routed they took 8,648 um2, 30% more, so a die at 54%
       is about 56,100 um2, not 53,000 um2.
     - moderate
     - The outline is sized from the routed area, about 270 by 208 um. The
       58,000 um2 limit on the die stands, with about 3% to spare.
     - ``scripts/check_floorplan.py`` and sign-off's ``die_area_um2``
   * - R5
     - The clock plan shares out spread but sets no insertion delay for the
       trunk or the partition. The first pass's partition tree (176 to
       248 ps from its pin) trimmed to 25 ps of spread, behind the first
       pass's trunk (pins at 214 to 224 ps), passes every partition and top
       check and gives a latest arrival of 472 ps and a window of 120 ps.
     - serious
     - The budget document states each level's measured insertion delay and
       what the window leaves for it. The flat clock report fails on the
       window, which catches the case, but only once both levels are built.
     - the flat clock report; ``doc/budgets.rst``
   * - R6
     - The boundary registers' 10 ps share ties them to their own mean, and
       the top's port registers are tied only to the partitions' mean, so a
       hop register and an L0 register may sit 48 ps apart nominally, and
       hold on the 1,028 boundary bits needs about 99 ps of path delay.
     - moderate
     - Hold on the hop paths is judged by flat timing at FF, which reports
       the slack of the symbol-bus hops into each partition's L0 separately.
       No separate skew check was added.
     - ``scripts/flat_timing.py`` (figures ``u_accumK_symbol_hop_hold_ps``)
   * - R7
     - The rate outputs leave 1000 - 550 - 30 = 420 ps for the late clock
       arrival, clock-to-output and the wire, which at 333 ps of insertion
       leaves 61 ps.
     - moderate
     - None needed: the SDC counts port delays from the registers' mean
       clock arrival (the sign-off's own convention), so the insertion
       delay does not come out of the port budget.
     - sign-off timing of ``pmon``
   * - R8
     - The window formula uses +7.5% late where the top's flops measured
       +7.9%; with the measured factors the window is 0.151 L + 0.928 s and
       55 ps of spread allow 324 ps, not 333 ps.
     - minor
     - The specification uses the measured factors.
     - the flat clock report
   * - R9
     - The row of four partitions with 12 um channels leaves ends of about
       3 um beside the outer partitions, which are empty.
     - moderate
     - The ends hold no rows and are kept only because the 1.3:1 die sized
       from the strip's area is wider than the row; they carry the west and
       east pins' wiring and the power straps (the core's edges are the
       row's). A die sized from the row instead would put the strip at
       about 62%.
     - ``scripts/check_floorplan.py``
   * - R10
     - The partition's 54% counts cells at synthesis with scan twins; the
       top's outline counts the routed area. Measured on the routed
       partition, 54% would need a 62.6 um wide partition and break the
       58,000 um2 die.
     - moderate
     - 54% is the floorplan utilization of cells at scan size and macros
       over the core, as ``flow/accum/floorplan.tcl`` and the CI floorplan
       check both measure it; the routed density is reported apart.
     - ``scripts/check_floorplan.py`` in CI
   * - R11
     - The strip needs 17,200 um2 at 54% but the table gives 16,880 um2,
       and the memories' halos are not counted.
     - minor
     - The floorplan script sizes the strip from the synthesized area at
       scan size, the measured growth to routing and the memories with
       their halos.
     - top floorplan run (``flow/top/floorplan.tcl`` report)
   * - R12
     - The top's share of the drop (2.0%) must carry the partitions'
       current; an analysis that takes the partitions as unpowered macros
       leaves out over 90% of the macro current.
     - moderate
     - The top's analysis loads each partition with its power from its
       typical view (``pmon_accum.power_mw``), and the own IR check adds the
       two levels' drops.
     - ``scripts/check_targets.py ir``
   * - R13
     - The falling-edge macro input registers have half-cycle paths and no
       place in the clock shares; with 25 ps of nominal spread a half-cycle
       path has about 403 ps.
     - moderate
     - Half-cycle paths are timed by the sign-off's setup check at SS. The
       clock report measures each flop on its active edge; the balancing
       still reads the rising edge (a known gap, ``runs/accum-clock.rst``).
     - sign-off timing of ``pmon_accum``
   * - R14
     - The partition is balanced with the SDC's driving cell on its clock
       pin, while in the design the trunk's leaf buffer drives it; the
       first pass showed 10 ps between the four pins.
     - minor
     - Not changed. The flat clock report measures the partitions behind
       the real trunk.
     - the flat clock report
