release-2.1-2: the top's clock tree rebuilt for the port skew and the clock ports
=================================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of 5923374 beside the locked
limits, with an empty ``build/``, from 12:59 to 16:27 on 2026-12-27
(3 h 28 min). 5923374 changes one file against release-2.1, the top's tree
script ``flow/coati_cls/clock_tree.tcl``, so the engine's stages and the top's
stages up to scan rebuilt what release-2.1 built. At 13:55, while the top was in
its scan stage, the clone was brought to a2f72ac, which removes the ``clk`` port
skew row from ``signoff/pending`` and changes the specification. It touches no
input of a flow stage, so every database of the run is that of a build at
a2f72ac, and every check ran at a2f72ac. From 14:38 the top's timing views
(``make coati_cls-views``) were built in the same build beside the run, and the
hand-off step found them up to date. The ``--release`` runs, each with its own
``--out``, ran beside it on the same databases: the engine's from 14:28, the
top's from 15:42.

.. code-block:: text

   cls_engine-final           passed  (no verdict line)
   cls_engine-abstract        passed  (no verdict line)
   coati_cls-final            passed  (no verdict line)
   cls_engine-scan-shift      passed  SCAN SHIFT PASS cls_engine in 37 s
   coati_cls-scan-shift       passed  SCAN SHIFT PASS coati_cls in 101 s (32 chains, 394 to 395 flops, 37 lockup latches)
   cls_engine-scan-capture    passed  SCAN CAPTURE PASS cls_engine: 128 patterns, 327936 bits equal, in 431 s
   cls_engine-gatesim         passed  ENGINE GATESIM PASS: 56 of 56 runs (202600 cycles, in 51 s at 8 threads)
   coati_cls-scan-capture     passed  SCAN CAPTURE PASS coati_cls: 24 patterns, 302952 bits equal, in 681 s
   signoff-cls_engine         passed  SIGNOFF PASS cls_engine: 28 passed (lock compared), 567 s
   signoff-coati_cls          passed  SIGNOFF PASS coati_cls: 29 passed (lock compared), 1,085 s
   signoff-power              passed  POWER PASS: idle power, MBIST power and IR of both levels, 1,420 s
   flat-timing                passed  FLAT PASS: setup, hold, skew across the hierarchy and in each engine, and clock slew, in every mode at SS, FF
   reset-x                    passed  RESET_X PASS
   targets                    passed  TARGETS PASS: 11 targets
   cls_engine-spares          passed  SPARES PASS: cls_engine 390 spares and 104 tie cells in 26 clusters, 1.97%, 24.43 um
   coati_cls-spares           passed  SPARES PASS: coati_cls 675 spares and 180 tie cells in 45 clusters, 3.78%, 24.19 um
   cls_engine-clock-coupling  passed  CLOCK COUPLING: 12 nets, 38.38 fF of coupling in all
   coati_cls-clock-coupling   passed  CLOCK COUPLING: 76 nets, 125.36 fF of coupling in all
   handoff-coati_cls          passed  HANDOFF PASS: both levels in build/handoff, from a2f72ac+changes (the run's own runs/signoff.csv record), 402 s
   abstract-check             passed  ABSTRACT PASS: most optimistic +7.1 ps at u_engine2/busy (engine in top, func, SS hold), 1,717 s
   20 passed, 0 failed, 0 open

``signoff run signoff/cls_engine.toml --release`` gave SIGNOFF PASS
cls_engine, 29 passed, and ``signoff run signoff/coati_cls.toml --release``
SIGNOFF PASS coati_cls, 30 passed. The engine's stages rebuilt release-2.1's
engine: its sign-off figures and its routed picture are the same.

Cause and fix
-------------

Release-2.1 failed the top's ``clocks`` check on the ``clk`` port skew at FF,
58.6 ps against 55.55 ps. Its arrivals, read on release-2.1's final database
with the sign-off's parasitics, put the result registers 60 ps after the action
table and the key ingress at both corners (SS means 399.1 ps against 339.6 ps
for the ingress). The 296 result registers sit along the north edge, 100 um
from the action gate, and share its branch with the action table. The tree
builder's level-1 net of that branch drove 22 loads over a 133 um box, from
leaves beside the gate to leaves at the north edge, so the far leaves hung on
70 um of wire behind the same buffer depth as the near ones.

5923374 gives the result registers a tree of their own. Before the trees are
built they move to ``clkbuf_egress``, and after them that buffer hangs on the
action gate's buffer beside the root of the action table's tree, each with its
own delay buffers. Two intermediate attempts were read at the tree stage on
release-2.1's scan database and not kept:

- With ``clkbuf_egress`` on the gate's net during tree building, the tree
  builder took it for a macro and put it behind two buffers of a tree of its
  own (branch middle 386.0 ps at SS against 335.8 ps for the rest).
- With it on the gate's own output after the trees, beside the gate's buffer,
  the builder had moved it 70 um towards its sinks, and the weak gate drove
  that wire (432.5 ps). Back beside the gate, one delay buffer in front of
  either branch took load off the gate and made both earlier, so the loop's
  step estimate turned negative and it added five and six buffers (416.6 and
  428.4 ps).

The kept version puts both behind the gate's ``BUFx16f``. At the tree stage the
eleven branch middles then came to 348.5 to 365.7 ps at SS on the placement
estimate, with 23 delay buffers (21 in release-2.1).

The same commit mends the two other misses of the top's layout:

- The far-register step had left ``clkbuf_leaf_13_clkbuf_free_net`` with no
  load. A leaf buffer without a load is now removed with its net (one in this
  build).
- ``clk`` and ``tck`` each drive a ``BUFx16f`` beside their pin. In
  release-2.1, ``clk`` reached its root buffer over 111.99 um of port net, and
  the tree builder's wire repair had put ``tck``'s first buffer (``wire6213``)
  57 um from its pin. The builder moves the driver of each tree's net towards
  its sinks, so the ``tck`` buffer and ``clkbuf_egress`` are put back after the
  trees are built.

Exploration before the run
--------------------------

The top was built from its tree stage on release-2.1's databases in
``/work/main`` (a copy of release-2.1's build), with 5923374's script before the
``tck`` buffer was put back in place, and read with ``signoff run --only
parasitics,clocks,slack,electrical`` and ``scripts/flat_timing.sh``:

.. code-block:: text

   PASS  port_skew/func/FF/clk: 0.020969 ns (at most 0.05555), u_result_egress.res_action[136]$_DFFE_PP_/CLK at 0.2212, mean 0.2002; 0 of 776 port registers over
   PASS  port_skew/func/SS/clk: 0.021058 ns (at most 0.05555), u_result_egress.res_action[136]$_DFFE_PP_/CLK at 0.3381, mean 0.317; 0 of 776 port registers over
   fail pending/port_skew/*/FF/clk: nothing fails under the pending row coati_cls:clocks:port_skew/*/FF/clk: remove the row
   FLAT PASS: setup, hold, skew across the hierarchy and in each engine, and clock slew, in every mode at SS, FF

Setup was +20.9 ps and hold +3.6 ps, and flat timing's skew across the
hierarchy 87.0 ps at SS and 71.6 ps at FF with the SRAM clock pins. The port
skew row left ``signoff/pending`` in a2f72ac on these figures, before the
run's sign-off step. ``tck``'s buffer stood 58.34 um from its pin in that
build, which the run's version corrects.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-2.1
     - release-2.1-2
   * - top setup / hold (sign-off)
     - +31.4 / +5.7 ps
     - +22.5 / +1.3 ps (hold in shift at FF, ``key_data[109]``)
   * - ``clk`` port skew (SS / TT / FF)
     - 51.3 / 54.4 / 58.6 ps
     - 23.2 / 22.3 / 22.5 ps (limit 55.55)
   * - top worst slew
     - 315.9 ps
     - 298.9 ps (limit 320)
   * - flat setup (SS)
     - +17.3 ps
     - +17.3 ps
   * - flat hold (SS / FF)
     - +13.3 / +3.1 ps
     - +8.6 / +1.3 ps
   * - skew across the hierarchy, SS / FF
     - 99.2 / 94.0 ps
     - 81.0 / 65.5 ps, with the 37 SRAM clock pins
   * - skew within an engine
     - 46.8 ps
     - 46.8 ps
   * - delay buffers in front of the top's branches
     - 21
     - 23
   * - top cells as placed (spares and ties apart)
     - 17,294
     - 17,014
   * - top SLVT share
     - 2.9%
     - 3.0%
   * - idle cell power
     - 11.6% (2.14 of 18.37 mW)
     - 11.7% (2.15 of 18.38 mW)
   * - IR at 1.25 x peak, both levels
     - 2.06%
     - 2.06%
   * - ``clk`` / ``tck`` port to first cell
     - 111.99 / 56.79 um
     - 1.20 / 1.34 um, all 933 ports within 4.74 um
   * - top clock nets under the spacing rule, coupling
     - not measured (the loadless leaf)
     - 76 nets, 125.36 fF
   * - abstract check, most optimistic difference
     - not judged
     - +7.1 ps (tolerance 10 ps)

The excerpts are in ``runs/release_2_1_2/``: ``port_skew.txt`` (sign-off's
port skew and worst slack items), ``flat_timing.txt`` and ``boundary.txt``
(``scripts/boundary_pins.tcl`` on the final top, run by hand after the top's
final stage; it is not a step of ``make signoff``).

The top's hold margin fell from +5.7 to +1.3 ps. The worst path is a key
input, ``key_data[109]``, to its ingress register, whose hold budget is 0 ps
from the registers' mean arrival ("Coati-CLS specification", section Port
budgets), in shift mode at FF; flat timing reads the same +1.3 ps. The clock's
mean arrival at the top's port registers is 322.5 ps at SS against 321.9 ps
before, so the port buffer left the tree's depth as it was.
Skew across the hierarchy now has 19 ps of margin at SS, where release-2.1 had
0.8 ps.

What was not run
----------------

- The exploration build's ``tck`` figure: that build predates the ``tck``
  buffer's return beside its pin, so only the run's figure (1.34 um) stands.
- ``make assertions`` was not run again: the RTL and the bench are those of
  release-2.1, where it passed at 5962d20.
- Hold buffers were not counted by path class (``scripts/hold_buffers.tcl``)
  on this run's top.
