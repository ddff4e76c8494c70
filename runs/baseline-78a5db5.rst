Whole run at 78a5db5
====================

``make signoff`` from an empty build folder on commit 78a5db5, the frozen RTL of fa6505a with the queue flags under ``[[retimed]]`` and the tiled fill. It repeats the whole run of fa6505a after the ``rtl`` fix, with the fill as the only change to the layout's inputs.

Verdict::

    SIGNOFF FAIL yildun (not signed off): 27 passed; failed: drc; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults
    FAIL  drc          3 of 5 items passed, 3560 s
            fail pending/rule/M2Fil.h: nothing fails under the pending row yildun:drc:rule/M2Fil.h: remove the row
            fail pending/rule/M3Fil.h: nothing fails under the pending row yildun:drc:rule/M3Fil.h: remove the row
    OPEN  mutants      1 of 2 items passed, 2475 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    OPEN  routing      5 of 6 items passed, 2082 s
    PASS  rtl          7 of 7 items passed, 2662 s

The ``drc`` check failed only because the two density rows were still pending: the tiled fill clears Metal2 and Metal3 density (see `metal fill by window <density-fill.rst>`_), and the rows were removed. ``rtl`` passes in a whole run for the first time. The mutant survivors are the same seven as at fa6505a.

.. list-table::
   :header-rows: 1

   * - figure
     - fa6505a
     - 78a5db5
   * - setup slack, both modes (ns)
     - +1.013
     - +1.013
   * - hold slack, both modes (ns)
     - +0.098
     - +0.098
   * - DRC markers, main and density rules
     - 7 windows (M2Fil.h, M3Fil.h)
     - none
   * - IR drop
     - 0.19%
     - 0.19% (2.31 mV)
   * - power on the workload
     - 27.2 mW
     - 27.2 mW
   * - mutants
     - 25 of 30
     - 25 of 30

The project's checks that ``make signoff`` runs after the sign-off were not reached, because the target stopped on the verdict. Run by hand afterwards, the scan, four-state and latency checks passed, and the clock-tree check stopped when the router's extraction of the DEF refused the layout (RCX-0577, 337 faults) in its bad-input case. The clock-tree check now times a routed layout on the sign-off run's parasitics instead, and the target runs the checks whatever the verdict.
