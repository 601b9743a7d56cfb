Runs
====

Each row is one run of the flow at the commit named, at the SS corner with both
corners loaded for hold, 5% OCV, 10% on the SRAM views, 30 ps setup and 8 ps hold
uncertainty, and ideal clocks (no tree yet). Slack and TNS are in ps. Overflow is
the global router's total overflow on the repaired database, from a scratch
session (its log is kept only for the second trials); no run has reached
detailed routing, so there is no DRC count yet. Area is the die outline.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um)
   * - `engine-trial-1 <engine_trial_1.rst>`_
     - 80b0486
     - cls_engine, 6 contexts
     - repair
     - +61.4
     - 0
     - +10.7
     - 0
     - not run
     - 91.2 x 176.064
   * - `top-trial-1 <top_trial_1.rst>`_
     - dee0527
     - coati_cls
     - repair
     - -65.6
     - -237.1
     - +10.3
     - 0
     - not run
     - 229.77 x 366.39
   * - `engine-trial-2 <engine_trial_2.rst>`_
     - 809e653
     - cls_engine, 8 contexts
     - repair
     - +18.0
     - 0
     - +10.0
     - 0
     - not run
     - 95.04 x 176.064
   * - `top-trial-2 <top_trial_2.rst>`_
     - 64b94a5
     - coati_cls
     - repair
     - +128.7
     - 0
     - +10.1
     - 0
     - not run
     - 237.438 x 366.39

The pictures of the latest placement of each level are ``cls_engine_placement.png``
and ``coati_cls_placement.png`` beside this file, from ``make LEVEL-image``. The
worst-path excerpts in the records come from ``scripts/worst_paths.tcl`` on the
repaired database, and the overflow from ``global_route`` on the same database in a
scratch session.
