Hand-off views
==============

``make handoff`` builds the views of both levels from their final
databases into ``build/handoff/`` and reads each back once with
``scripts/check_handoff.py``. On the final databases of runs top-eco-7 and
accum-eco-5 the whole target took 390 s on two threads and the check
passed:

.. code-block:: text

   PASS pmon_accum: 8 views present
   PASS pmon: 9 views present
   PASS pmon_SS.lib: clock tree path arcs (min_clock_tree_path max_clock_tree_path)
   PASS pmon_accum: 127 unannotated drivers, 0 of them with loads
   handoff check: PASS, 0 failed

The unannotated drivers are the clock tree's dummy loads, which drive no
net.

The check was seen to fail once on each kind of damaged view, each on a
copy of the views of runs top-eco-4 and accum-eco-3, with the views of the
same target otherwise intact. Those runs are not repeated on the new
databases.

.. list-table::
   :header-rows: 1

   * - damage
     - what stopped the check
   * - ``pmon.lef`` cut in half
     - ``[ERROR ODB-0292]``, the LEF discarded for errors at line 2505
   * - ``pmon_SS.lib`` cut in half
     - ``[ERROR STA-1866]``, an unterminated string constant at line 6197
   * - ``pmon.gds`` cut in half
     - KLayout's ``Unexpected end-of-file``
   * - one resistor of a net dropped from ``pmon.spef``
     - OpenSTA's count of partial drivers with loads (one), and the SPEF
       scan's entry numbering

Every damaged run ended ``handoff check: FAIL`` with a non-zero exit status.

The SDC files handed over source the installed sign-off command's helper
for the port delays (``at_mean_arrival``), so a reader of them needs that
file too. The power netlists are not among the views.

Run clean-1
-----------

``make handoff`` in the copy of the checkout that ran ``make signoff`` from
an empty build folder (run clean-1) built every view from its final
databases and passed its read-back check, in 384 s with two threads:

.. code-block:: text

   handoff check: PASS, 0 failed
