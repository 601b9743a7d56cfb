Runs
====

Each row is one run of the flow at the commit named, at the SS corner, with 5%
OCV, 10% on the SRAM views, 30 ps setup and 8 ps hold uncertainty. Slack and TNS
are in ps. Up to the repair stage the clocks are ideal and hold is read with both
corners loaded; routed runs give the figures of the flow's final report
(extracted), or of ``signoff run`` where the row says so. Overflow is the global
router's total overflow. DRC is the detailed router's marker count, or
sign-off's DRC verdict. Area is the die outline.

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

   * - `engine-route-1 <engine_route_1.rst>`_
     - b135cc4
     - cls_engine
     - detailed route (fill failed)
     - +5.0 (global route)
     - 0
     - n/a
     - 0
     - 6 router markers
     - 95.04 x 176.064
   * - `engine-route-2 <engine_route_2.rst>`_
     - 5709655
     - cls_engine
     - final
     - -46.5
     - -2,532.6
     - +6.9
     - 0
     - 0 router markers
     - 95.04 x 176.64
   * - `top-cts-1 <top_cts_1.rst>`_
     - 5709655 (scratch)
     - coati_cls
     - clock tree, global route
     - +11.6 (global route)
     - 0
     - +14.9 (FF alone)
     - 0
     - not run
     - 237.438 x 366.39
   * - `engine-signoff-1 <engine_signoff_1.rst>`_
     - 8a32787
     - cls_engine
     - sign-off
     - +5.6
     - 0
     - -2.9
     - 0
     - pass
     - 88.512 x 176.64
   * - `top-route-1 <top_route_1.rst>`_
     - 8a32787
     - coati_cls
     - sign-off
     - -237.1 (shift), met in func
     - -697.6
     - -39.4
     - 0
     - pass
     - 224.424 x 367.47
   * - `final-signoff <final_signoff.rst>`_ (engine)
     - efd2b33, 8538d74
     - cls_engine
     - sign-off
     - +8.5
     - 0
     - -5.6
     - 0
     - pass
     - 88.512 x 176.64
   * - `final-signoff <final_signoff.rst>`_ (top)
     - 8538d74
     - coati_cls
     - sign-off
     - +4.6
     - 0
     - -5.4
     - 0
     - pass
     - 224.424 x 367.47
   * - closure-scratch (top)
     - 8e224b7 (scratch build)
     - coati_cls on the final-signoff engine
     - final, flat timing
     - +8.5 (flat)
     - 0
     - +3.2 (flat, FF)
     - 0
     - not run
     - 224.424 x 367.47
   * - `closure-signoff <closure_signoff.rst>`_ (engine)
     - c8254b4 to 12d8a3f
     - cls_engine
     - sign-off
     - +12.0
     - 0
     - +3.1
     - 0
     - pass
     - 88.512 x 176.64
   * - `closure-signoff <closure_signoff.rst>`_ (top)
     - 0bdc195 to 12d8a3f
     - coati_cls
     - sign-off
     - +26.2
     - 0
     - +3.1 (flat -9.0)
     - 0
     - pass
     - 224.424 x 367.47
   * - top-tree-experiment (top)
     - 3f1c68f with the tree script of 4e0868f (scratch build)
     - coati_cls on the closure-signoff-2 engine
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - not run
     - 224.424 x 367.47
   * - `closure-signoff-2 <closure_signoff_2.rst>`_ (engine)
     - 91a4b1b to c831a24
     - cls_engine
     - sign-off
     - +12.0
     - 0
     - +3.1
     - 0
     - pass
     - 88.512 x 176.64
   * - `closure-signoff-2 <closure_signoff_2.rst>`_ (top)
     - 91a4b1b to c831a24
     - coati_cls
     - sign-off
     - +27.7
     - 0
     - +2.9 (flat +3.1)
     - 0
     - pass
     - 224.424 x 367.47
   * - `release-1.2 <release_1_2.rst>`_ (engine)
     - e25baa0
     - cls_engine
     - sign-off
     - +12.0
     - 0
     - +3.1
     - 0
     - pass
     - 88.512 x 176.64
   * - `release-1.2 <release_1_2.rst>`_ (top)
     - e25baa0
     - coati_cls
     - sign-off
     - +26.2
     - 0
     - +2.6 (flat +2.8)
     - 0
     - pass
     - 224.424 x 367.47
   * - `trial-1.3 <release_1_3.rst>`_ (engine)
     - f27e47c
     - cls_engine, 6 threads
     - sign-off
     - +20.1
     - 0
     - +3.2
     - 0
     - pass
     - 88.512 x 176.64
   * - `trial-1.3 <release_1_3.rst>`_ (top, clock buffers at the engine pins)
     - f27e47c
     - coati_cls, 8 threads
     - tree (stopped in routing)
     - -15.1
     - -169.9
     - +17.9
     - n/a
     - n/a
     - 224.424 x 367.47
   * - `trial-1.3 <release_1_3.rst>`_ (top)
     - 9a9e443
     - coati_cls, 6 threads
     - sign-off
     - +27.7
     - 0
     - +3.6
     - 0
     - pass
     - 224.424 x 367.47
   * - `release-1.3 <release_1_3.rst>`_ (engine)
     - 9a9e443
     - cls_engine
     - sign-off
     - +20.1
     - 0
     - +3.2
     - 0
     - pass
     - 88.512 x 176.64
   * - `release-1.3 <release_1_3.rst>`_ (top)
     - 9a9e443
     - coati_cls
     - sign-off
     - +27.7
     - 0
     - +3.6 (flat +3.2)
     - 0
     - pass
     - 224.424 x 367.47
   * - `trial eco-1 <release_1_4_eco.rst>`_ (top ECO, 944 cells)
     - 15d48ec, d9d4da1
     - coati_cls_eco
     - sign-off (failed electrical, goals)
     - +14.6
     - 0
     - +3.2
     - 0
     - pass
     - 224.424 x 367.47
   * - `trial eco-2 <release_1_4_eco.rst>`_ (top ECO, taps)
     - 0d7f162 less the slew margin
     - coati_cls_eco
     - sign-off (failed electrical)
     - +25.1
     - 0
     - +3.9
     - 0
     - pass
     - 224.424 x 367.47
   * - `eco-1.4 <release_1_4_eco.rst>`_ (top ECO)
     - 0d7f162
     - coati_cls_eco
     - sign-off
     - +28.5
     - 0
     - +4.0
     - 0
     - pass
     - 224.424 x 367.47
   * - `release-1.4 <release_1_4.rst>`_ (engine)
     - dc29793
     - cls_engine
     - sign-off
     - +20.1
     - 0
     - +3.2
     - 0
     - pass
     - 88.512 x 176.64
   * - `release-1.4 <release_1_4.rst>`_ (top)
     - dc29793
     - coati_cls
     - sign-off
     - +27.7
     - 0
     - +3.6 (flat +3.2)
     - 0
     - pass
     - 224.424 x 367.47
   * - `release-1.4 <release_1_4.rst>`_ (top ECO)
     - dc29793
     - coati_cls_eco
     - sign-off
     - +28.5
     - 0
     - +4.0 (flat +3.2)
     - 0
     - pass
     - 224.424 x 367.47
   * - `trial-2.0-1 <release_2_0_trials.rst>`_ (engine)
     - 412b653 with tie nets named as their cells
     - cls_engine
     - sign-off (not recorded)
     - +17.3
     - 0
     - +3.1
     - 0
     - 0 (router); netlist unreadable
     - 88.512 x 176.64
   * - `trial-2.0-1 <release_2_0_trials.rst>`_ (top)
     - as above
     - coati_cls
     - route (stopped in the ECO stage)
     - +13.7 (global route)
     - 0
     - -
     - 0
     - 5 (router)
     - 224.424 x 367.47
   * - `trial-2.0-2 <release_2_0_trials.rst>`_ (engine)
     - 412b653
     - cls_engine
     - sign-off checks (--only, not recorded)
     - -
     - -
     - -
     - 0
     - 0 (router)
     - 88.512 x 176.64
   * - `release-2.0 <release_2_0.rst>`_ (engine)
     - d903c36
     - cls_engine
     - sign-off
     - +17.3
     - 0
     - +3.1
     - 0
     - pass
     - 88.512 x 176.64
   * - `release-2.0 <release_2_0.rst>`_ (top)
     - d903c36
     - coati_cls
     - sign-off
     - +13.4
     - 0
     - +2.7 (flat +2.7, shift)
     - 0
     - pass
     - 224.424 x 367.47
   * - `exploration-2.1 <release_2_1.rst>`_ (both)
     - 081273f and the first repair
     - both
     - sign-off (not recorded; bench, rtl and their followers failed on a bench and RTL in progress), flat timing
     - +17.3 engine, +18.5 top
     - 0
     - +3.1 both
     - 0
     - pass
     - as release 2.0
   * - `release-2.1 <release_2_1.rst>`_ (engine)
     - b58e4de
     - cls_engine
     - sign-off
     - +17.3
     - 0
     - +3.1
     - 0
     - pass
     - 88.512 x 176.64
   * - `release-2.1 <release_2_1.rst>`_ (top)
     - b58e4de
     - coati_cls
     - sign-off (FAIL: clk port skew at FF)
     - +31.4
     - 0
     - +5.7
     - 0
     - pass
     - 224.424 x 367.47
   * - `tree-egress-exploration <release_2_1_2.rst>`_ (top)
     - 5923374 before the tck buffer was put back (copy of release-2.1's build)
     - coati_cls on the release-2.1 engine
     - sign-off (parasitics, clocks, slack, electrical only)
     - +20.9
     - 0
     - +3.6 (flat +3.1)
     - 0
     - not run
     - 224.424 x 367.47
   * - `release-2.1-2 <release_2_1_2.rst>`_ (engine)
     - 5923374 to a2f72ac
     - cls_engine
     - sign-off
     - +17.3
     - 0
     - +3.1
     - 0
     - pass
     - 88.512 x 176.64
   * - `release-2.1-2 <release_2_1_2.rst>`_ (top)
     - 5923374 to a2f72ac
     - coati_cls
     - sign-off
     - +22.5
     - 0
     - +1.3 (flat +1.3)
     - 0
     - pass
     - 224.424 x 367.47

The top-tree-experiment was an incremental build of the top from its tree stage
in the clone of 3f1c68f; only its clock arrivals were read (the skew figure in
the record of closure-signoff-2), and it was stopped in the ECO.

The pictures of the latest placement of each level are ``cls_engine_placement.png``
and ``coati_cls_placement.png`` beside this file, from ``make LEVEL-image``; the routed
pictures (``*_routed.png``) are of release-2.1-2 for both levels, from ``flow/common/image.tcl``
with ``FLOW_IMAGE=routed``. The
worst-path excerpts in the records come from ``scripts/worst_paths.tcl`` on the
repaired database, and the overflow from ``global_route`` on the same database in a
scratch session.
