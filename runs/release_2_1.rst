release-2.1: the RTL repairs and the restored sign-off checks in one layout
=========================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of b58e4de beside the
locked limits, with an empty ``build/``, from 08:05 to 12:04 on 2026-12-27
(3 h 59 min). b58e4de
holds the RTL of the three repairs (the AXI4-Lite slave's copy of the core
reset, the TAP's held status word, the TAP's falling-edge updates), the top's
configuration without its ``[[retimed]]`` entry and the flat timing script
that counts the SRAM clock pins. At 09:16, while the top was in detailed
routing, the clone was brought to 5962d20 (the bench's new checks and rst_n's
minimum of 6 clk cycles), and at 09:30 to 1590a60 (release 1.4's ECO scripts
back in the tree, outside the build). Neither commit touches an input of a
flow stage, so every database of the run is that of a build at 1590a60, and
every check from the scan checks on ran at 1590a60. From 09:59 the top's
timing views (``make coati_cls-views``, which the hand-off step runs) were
built in the same build beside the run, and the hand-off step found them up
to date.

.. code-block:: text

   cls_engine-final           passed  (no verdict line)
   cls_engine-abstract        passed  (no verdict line)
   coati_cls-final            passed  (no verdict line)
   cls_engine-scan-shift      passed  SCAN SHIFT PASS cls_engine in 39 s
   coati_cls-scan-shift       passed  SCAN SHIFT PASS coati_cls in 119 s (32 chains, 394 to 395 flops, 37 lockup latches)
   cls_engine-scan-capture    passed  SCAN CAPTURE PASS cls_engine: 128 patterns, 327936 bits equal, in 577 s
   cls_engine-gatesim         passed  ENGINE GATESIM PASS: 56 of 56 runs (202600 cycles, in 61 s at 8 threads)
   coati_cls-scan-capture     passed  SCAN CAPTURE PASS coati_cls: 24 patterns, 302952 bits equal, in 933 s
   signoff-cls_engine         passed  SIGNOFF PASS cls_engine: 28 passed (lock compared), 895 s
   signoff-coati_cls          FAILED  SIGNOFF FAIL coati_cls: 28 passed; failed: clocks (lock compared), 1,552 s
   signoff-power              passed  POWER PASS: idle power, MBIST power and IR of both levels, 2,315 s
   flat-timing                FAILED  FLAT FAIL: 10 of the mode and corner sessions failed
   reset-x                    passed  RESET_X PASS
   targets                    passed  TARGETS PASS: 11 targets
   cls_engine-spares          passed  SPARES PASS: cls_engine 390 spares and 104 tie cells in 26 clusters, 1.97%, 24.43 um
   coati_cls-spares           passed  SPARES PASS: coati_cls 675 spares and 180 tie cells in 45 clusters, 3.72%, 24.19 um
   cls_engine-clock-coupling  passed  CLOCK COUPLING: 12 nets, 38.38 fF of coupling in all
   coati_cls-clock-coupling   FAILED  CLOCK COUPLING FAIL: 1 nets not in build/coati_cls/8_final.spef: clknet_leaf_13_clkbuf_free_net
   handoff-coati_cls          passed  HANDOFF PASS: both levels in build/handoff, from 1590a60+changes (the run's own runs/signoff.csv record), 613 s
   abstract-check             FAILED  ABSTRACT FAIL: 20 sessions failed (1 driver short of parasitics, clkbuf_leaf_13_clkbuf_free_net/Y), 458 s
   16 passed, 4 failed, 0 open

``signoff run signoff/cls_engine.toml --release`` with its own ``--out`` on
the same engine database gave SIGNOFF PASS cls_engine, 29 passed. The top's
``--release`` run was not made, since its sign-off failed.

Three misses, all of the top's layout
-------------------------------------

The top failed its sign-off on one check, ``clocks``, and on one item of it:

.. code-block:: text

   FAIL  port_skew/func/FF/clk: 0.058641 ns (at most 0.05555), u_result_egress.res_action[128]$_DFFE_PP_/CLK at 0.2577, mean 0.1991; 33 of 776 port registers over
   PASS  port_skew/func/SS/clk: 0.051308 ns (at most 0.05555), u_result_egress.res_action[128]$_DFFE_PP_/CLK at 0.3733, mean 0.3219; 0 of 776 port registers over

The same item fails in the capture, mbist and tap modes, which share the tree.
The late registers are the result egress behind ``clkbuf_leaf_11_action_clk``,
whose stage takes 90.2 ps at FF on the level-1 ``action_clk`` net of 78.9 fF
with 22 loads (``runs/release_2_1/port_skew.txt``). In the exploration layout,
with the same flow and nearly the same RTL, the same item read 40.6 ps. The
top's tree balances its branches at SS only, so a branch whose last stage is
wire-heavy ends up late at FF. We did not trace why this leaf's input wire came
out longer in this build.

Flat timing failed in all ten sessions on one driver without parasitics, and
the clock coupling step and the abstract check's 20 sessions on the same net:

.. code-block:: text

   FLAT FAIL func SS: 1 drivers without full parasitics, see build/checks/flat/func_SS.parasitics.rpt
   CLOCK COUPLING FAIL: 1 nets not in /work/release21/build/coati_cls/8_final.spef: clknet_leaf_13_clkbuf_free_net

``clkbuf_leaf_13_clkbuf_free_net`` is a leaf buffer of the top's ungated
``clk`` branch whose output net has no load and no wire (read from the final
database: one pin on the net, no wire). The exploration layout had no such
buffer. Apart from that driver the flat sessions are within their limits
(``runs/release_2_1/flat_timing.txt``).

All of them stand in ``signoff/pending`` with their figures. Each needs a new top
layout: the leaf's wire, and the loadless buffer removed.

Exploration before the run
--------------------------

The layout built in ``/work/main`` from 05:28 (engine and top at 081273f with
the first version of the repairs, before the slave kept SLVERR accesses from
the register file) was used for two things only.

- Flat timing with the SRAM clock pins counted: 86.1 ps at SS and 81.2 ps at
  FF across the hierarchy (latest sink ``u_engine0/u_rule_bank2.u_macro/clk``
  at SS, ``u_action_table.g_bank[3].u_bank.u_macro/clk`` at FF), 46.7 ps
  within an engine, every mode. Release 2.0's 98.4 ps, without the SRAMs, came
  from a tree that this build did not repeat, so no change of the tree was
  needed.
- The register-by-register proof without the ``[[retimed]]`` entry. On that
  layout ``rtl`` failed, as expected of a layout older than the RTL: 162
  registers of the register file differed, and 204 registers and 82 macro
  inputs behind them went unmatched, among them the merged ``engine_bist_*``
  copies and the recoded BIST state. On a fresh synthesis of the current RTL
  (``signoff run --only rtl`` with ``[files]`` pointed at it, in a scratch
  configuration) every register was proved and ``points.txt`` was empty, with
  ``u_action_table.count`` as it stands and with it split into two vectors,
  so the RTL keeps it as it stands. ``equiv`` passed on the exploration layout
  without the entry.

Flat timing's new count was seen failing on a bad input: with one action
bank's clock pin disconnected in a copy of the top's netlist,
``FLAT FAIL func SS: 36 SRAM clock pins of clk+clk_axi have an arrival, not 37``.

The bench before the layout
---------------------------

The bench's new checks failed on the RTL before the repairs (081273f) in 9 of
the 12 runs, among them:

.. code-block:: text

   AXI outputs moved between axi_aclk edges (last at 13671.410 ns): ready 000, B 0 00, R 0 00 ...
   write 010: the master took AW W B 110 before the edge, the edge shows 000
   rst_n 3.90 ns before status pulse 13: BIST_STATUS 000000200000, a mix of 020000200000 and 0
   no BIST run in 300 STATUS reads with tck stopped in Update-DR

The first version of the slave's repair passed the access to the register file
while its copy of the reset was low, so a write could take effect and still be
answered SLVERR (``SLVERR, yet ROOT_LO reads a500003c after the reset``, 48
lines of the sweep). b58e4de holds the access back (``access_valid =
access_open && core_up``). The sweep then showed that with rst_n held for one
clk cycle the readies fall only after the pin's release, so an access offered
just after the release was taken and refused. The slave's copy needs three
``clk_axi`` cycles of reset to fall before the release, so rst_n's minimum is
now 6 clk cycles (6.7 ns), which the bench and the four-state reset check
apply.

The bench cannot reach inside the design, so ``make assertions`` binds the
handshake and instruction-register assertions into the RTL in a build of its
own. On 081273f it failed in all four runs (``status_request fell before the
acknowledge``, ``IR 0001 in Update-IR, shifted 1001``); on 5962d20 it passed:

.. code-block:: text

   ASSERTIONS +test=bist_fault ...: BENCH PASS; 1201 handshake rounds, 43 Update-IR states, 0 assertion failures
   ASSERTIONS +test=bist_tap: BENCH PASS; 401 handshake rounds, 12 Update-IR states, 0 assertion failures
   ASSERTIONS +test=resets ...: BENCH PASS; 599 handshake rounds, 1 Update-IR states, 0 assertion failures
   ASSERTIONS +test=tap: BENCH PASS; 789 handshake rounds, 16 Update-IR states, 0 assertion failures

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-2.0
     - release-2.1
   * - engine setup / hold (sign-off)
     - +17.3 / +3.1 ps
     - +17.3 / +3.1 ps (the same database)
   * - top setup / hold (sign-off)
     - +13.4 / +2.7 ps
     - +31.4 / +5.7 ps
   * - top worst slew
     - 288.0 ps
     - 315.9 ps at ``scan_lockup_27_1/Q`` (limit 320)
   * - ``clk`` port skew (SS / FF)
     - 44.8 ps at SS
     - 51.3 / 58.6 ps (limit 55.55)
   * - flat setup (SS)
     - +8.4 ps
     - +17.3 ps
   * - flat hold (SS / FF)
     - +6.6 / +3.1 ps
     - +13.3 / +3.1 ps
   * - skew across the hierarchy, SS / FF
     - 98.4 / 73.6 ps, flip-flops only
     - 99.2 / 94.0 ps with the 37 SRAM clock pins
   * - skew within an engine
     - 37.9 ps, flip-flops only
     - 46.8 ps with the SRAM clock pins
   * - top cells as placed (spares and ties apart)
     - 17,999
     - 17,294
   * - top mutants (all, control)
     - 26 / 17 of 30 / 20
     - 27 / 17
   * - top coverage (lines, branches)
     - 99.76% / 99.75%
     - 99.76% / 99.75%
   * - idle cell power
     - 11.2%
     - 11.6% (2.14 of 18.37 mW)
   * - IR at 1.25 x peak, both levels
     - 2.03%
     - 2.06%
   * - ``clk`` / ``tck`` port to first cell
     - 106.3 / 146.9 um
     - 111.99 / 56.79 um

Skew across the hierarchy is 0.8 ps from its limit at SS; its latest sink is
an SRAM clock pin (``u_action_table.g_bank[3].u_bank.u_macro/clk``) and its
earliest ``g_spine[2].u_spine.entry[0][10]``. The figure now counts the SRAM
pins, which release 2.0's did not. ``tck`` is nearer its first cell because the
top's repair put a buffer (``wire6213``) on the port net. The engine's
utilization (54.9%), channels (11.90 um) and SLVT share (13.8% in all) are as
in release 2.0.

What was not run
----------------

The top's ``--release`` run, since its sign-off failed. ``make assertions`` ran
in ``/work/main`` at 5962d20's bench and RTL, outside this run.
