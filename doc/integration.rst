===============================
Coati-CLS integration notes
===============================

Coati-CLS is a hard block that classifies IPv4 5-tuples for four ingress
pipelines. It takes keys at its south edge, returns results at its north edge,
and is configured and tested over AXI4-Lite and an IEEE 1149.1 TAP on its west
edge. It is signed off in ASAP7 at 900 MHz at SS (0.63 V, 100 C). Port formats,
registers and the ordering rules are given in the interface document
("Coati-CLS interface").

Clocks
======

The chip supplies two clocks:

- ``clk``, the core clock, 900 MHz (1.111 ns), and 100 MHz in scan shift
- ``tck``, at most 50 MHz, asynchronous to ``clk``

``axi_aclk`` is an output. It is ``clk`` divided by two inside the block and is
the clock of the AXI4-Lite master. The master must run on it and not on a clock
of its own, because the block's AXI4-Lite budgets count from the edge of
``axi_aclk`` at its pin. ``axi_aclk`` rises with every other rising edge of
``clk`` and has a 25% duty cycle (0.556 ns high), so the master uses its rising
edge only.

Budgets at the pins, which the chip must meet outside the block:

========================  ==========  ===========================================
ports                     clock       budget outside the block
========================  ==========  ===========================================
key_* in, key_ready out   clk         445 ps
res_* out                 clk         500 ps
axi_* in and out          axi_aclk    1,000 ps
tms, tdi, trst_n in       tck         10 ns
tdo out                   tck fall    10 ns, to the next falling edge
========================  ==========  ===========================================

Resets
======

``rst_n`` and ``axi_aresetn`` are asserted asynchronously and released inside
the block through its own synchronizers. ``trst_n`` goes to the TAP without a
synchronizer, as IEEE 1149.1 expects, so its release must meet recovery to the
next rising edge of ``tck``. Holding ``tms`` at 1 across the release keeps the
TAP in Test-Logic-Reset whatever that edge does. The minimum lengths of the
resets are given in the specification (section Resets).

At power-on the chip asserts ``rst_n`` and ``axi_aresetn`` together, because
the phase of the divider (and so of ``axi_aclk``) is set only while both are
asserted. Afterwards either can be asserted alone. ``rst_n`` alone leaves
``axi_aclk`` running, and the slave holds its ready outputs at 0 from the
assertion until the second ``axi_aclk`` edge after the release, so the master's
accesses wait.

TAP
===

The block's TAP launches ``tdo`` on the falling edge of ``tck``, as IEEE 1149.1
requires. The chip must capture the block's TDO on the falling edge of TCK,
because the 10 ns output budget counts to that edge. ``tdo`` has no enable and
is 0 outside Shift-IR and Shift-DR, so a chip that shares one TDO pin among
several TAPs selects the block's TDO with a multiplexer. The TDO register has no
reset, so ``tdo`` is undefined after power-on until the first falling edge of
``tck``. The instruction register is 4 bits wide and resets to IDCODE
(32'h1C1A_5001).

Scan
====

The block has 32 scan chains, from ``scan_in[31:0]`` on the south edge to
``scan_out[31:0]`` on the north edge, each running through a segment of top
flops and then through one chain of an engine.

- Shift with test_mode = 1 and scan_en = 1, ``clk`` at up to 100 MHz.
- Capture at speed with test_mode = 1 and scan_en = 0, ``clk`` at 1.111 ns
  (launch on capture).
- ASAP7's scan flop has only QN, so the chains invert. The chain description
  delivered with the block gives every chain's length and inversions in
  placement order.
- With test_mode = 1 the reset synchronizers pass ``rst_n`` and
  ``axi_aresetn`` straight from the pins, so the tester controls the resets.
- The reset synchronizers, the ``tck`` crossing's synchronizers, the TAP and its
  TDO register, the clock-gate latches and the SRAM macros are outside the
  chains. The SRAMs are covered by MBIST.

MBIST
=====

MBIST runs March C- at speed on all 37 SRAM macros in two groups and takes
5,146 cycles of ``clk`` (5.7 us). It can be run from the TAP or over
AXI4-Lite, and one master owns a run. A start is refused unless key ingress is
closed, every engine and the action pipeline are empty and no commit is in
progress.

From the TAP:

1. Load instruction BIST_CTRL (4'b1000), shift in 1 and pass Update-DR.
2. Load instruction BIST_STATUS (4'b1001) and shift out the 48-bit register.
   Repeat until done (bit 41) is 1. If refused (bit 42) is 1, the start was not
   taken. The status reaches the TAP a few ``tck`` cycles late, which the
   instruction load already covers.
3. Bits [36:0] are the fail bits, one per macro, in the order given in the
   specification (section MBIST). All zero is a pass.

After a run every root is invalid, so the chip's software commits a whole table
before traffic is let in again.

Software sequences
==================

Table update
------------

The table builder produces a batch of staged entries and a root word. A batch
writes only rows and action entries that the live tree does not reach.

1. Read STATUS until commit_busy = 0.
2. For each staged word w, write the low half to 0x800 + 8w and then the high
   half to 0x800 + 8w + 4. Every response must be OKAY.
3. Write the root word to ROOT_LO and ROOT_HI.
4. Read STATUS until commit_ready = 1.
5. Write COMMIT. On SLVERR, return to step 4 (the staged words are kept).
6. Read STATUS until commit_busy = 0. Check commit_error = 0, root_valid = 1
   and that gen has changed.

Keys sent from step 5 on return results of the old or the new tree. Keys sent
after step 6 use the new tree.

MBIST over AXI4-Lite
--------------------

1. Write CTRL = 0 to close key ingress.
2. Write BIST_CTRL = 1. OKAY means the run has started. SLVERR means it was
   refused, because keys were still in flight, a commit was running or the TAP
   owns a run. Wait and write it again.
3. Read STATUS until bist_done = 1.
4. Read BIST_FAIL_LO and BIST_FAIL_HI. All zero is a pass.
5. Commit a whole table (table update above), then write CTRL = 1 to open key
   ingress.

Hand-off views
==============

The block is delivered as the following views, for the engine ``cls_engine``
and for the top ``coati_cls``. make builds them from a clean checkout.

========  ================================================================
view      contents
========  ================================================================
GDS       layout of the engine and of the top with the engines placed
LEF       abstract of the block: outline, pins, obstructions, power pins
Liberty   timing model of the engine and of the top, at SS and FF
netlist   Verilog netlist of each level after routing
SPEF      extracted parasitics of each level, at each corner
SDC       constraints by mode (func, shift, capture, mbist, tap)
========  ================================================================

Floorplan and power
===================

Keys enter on the south edge, results leave on the north edge, and AXI4-Lite,
the TAP, the clocks, resets and test controls enter on the west edge. The block
routes signals up to M7 and carries its supply grid on M8 and M9. It expects
bumps at 50 um pitch over its whole area, landing on M9, with VDD and VSS
alternating in both directions. Its static IR drop is held to 3% at 1.25 times
peak power (2.4% at peak), counted from those bumps.
