===============================
Coati-CLS integration notes
===============================

Coati-CLS is a hard block that classifies IPv4 5-tuples for four ingress
pipelines. The chip places it as one macro, ``coati_cls``, which holds four
hardened engines (``cls_engine``) around a spine of top logic. Keys enter at
the south edge, results leave at the north edge, and AXI4-Lite, the TAP, the
clocks, resets and test controls enter at the west edge. The block is signed
off in ASAP7 at 900 MHz at SS (0.63 V, 100 C). Port formats, registers and the
ordering rules are given in the interface document ("Coati-CLS interface",
sections Top ports and Register map), and the views we deliver are listed in
"Coati-CLS hand-off views".

Outline and pins
================

The outline figures in this section are those of the current floorplan scripts
(``flow/cls_engine/floorplan.tcl`` and ``flow/coati_cls/floorplan.tcl``) and
will change slightly once the engine outline is re-derived.

================================  =====================================
item                              value
================================  =====================================
die                               224.424 x 367.470 um (82,469 um\ :sup:`2`)
core margin                       1.08 um on every side
engines                           88.512 x 176.640 um each, two on each
                                  side of a 45.12 um spine
channel between the west engines  11.904 um, at y = 177.79 to 189.70 um
================================  =====================================

We deliver the block in R0. It may be placed in R0, MX, MY or R180, with the
bump pattern below mirrored with it. A turn by 90 degrees is not possible,
because the pins and the M8 and M9 straps would then run against their layers'
preferred directions.

Positions below are in R0 from the lower left corner of the die.

=====  ===================================================  ======  =========================
edge   ports                                                layers  span
=====  ===================================================  ======  =========================
south  key_valid, key_ready, key_data, key_tag, scan_in     M5, M7  x = 90.66 to 133.78 um
north  res_valid, res_hit, res_tag, res_action, scan_out    M5, M7  x = 90.66 to 133.78 um
west   axi_* with axi_aclk, tck, tms, tdi, tdo, trst_n,     M4, M6  y = 178.29 to 189.20 um
       clk, rst_n, axi_aresetn, test_mode, scan_en
east   none
=====  ===================================================  ======  =========================

The block routes its signals on M1 to M7 (the engines stop at M6) and its
supplies on M1 to M9. The LEF obstructs every layer it occupies over the whole
outline.

Keep-outs:

- No chip wire or cell may cross the outline on any layer up to M9. Chip
  signals end at the pins.
- The chip places no bump of its own over the block. The bumps over the block
  are the block's supply bumps, in the pattern below.
- The block has no halo inside its outline. Its rows start 1.08 um inside the
  edge and its supply straps 1.07 um inside it, so the chip sets its own
  placement halo around the block. Inside the block we keep 2 um around every
  macro.

Power grid and bumps
====================

The engines carry their own grid on M1 to M6. The top adds M7 straps every
7.2 um across the die, which meet the engines' M6 straps, and M8 and M9 straps
that carry the bumps. The M9 straps are the block's supply pins. Each line of
bumps runs over a pair of 2 um straps whose centres stand 3.6 um either side of
the line.

======  ==========  ===============  ==================================  ==================================
layer   direction   strap width      VSS lines                           VDD lines
======  ==========  ===============  ==================================  ==================================
M8      horizontal  2 um, in pairs   y = 13.58 + 50 j, j = 0 to 6;       y = 38.58 + 50 j, j = 0 to 6
                                     one strap at y = 359.98
M9      vertical    2 um, in pairs   x = 13.58 + 50 i, i = 0 to 4        x = 38.58 + 50 i, i = 0 to 3
======  ==========  ===============  ==================================  ==================================

A bump stands at each crossing of an M9 line and an M8 line of the same net: 40
VSS bumps at (13.58 + 50 i, 13.58 + 50 j), the top row at y = 359.98 um, and 28
VDD bumps at (38.58 + 50 i, 38.58 + 50 j), with the ranges of the table. Each
rail has a 50 um pitch in both directions, and the VDD grid is offset from the
VSS grid by 25 um in x and in y. Each bump has a 16 um pad that lands on both
M9 straps of its line. Sign-off feeds each rail at five points along each of
those straps under each pad (``signoff/coati_cls_power.toml``, written from the
grid by ``scripts/bumps.tcl``). The north strap of the top VSS line would fall
outside the die, so that line is a single strap at y = 359.98 um, 7.49 um inside
the north edge, and the pads of its bumps reach 0.51 um beyond the outline. The
chip's bump plan must allow for that row.

IR drop
=======

The chip's budget for static IR drop is 3% at 1.25 times peak power. We hold
the block to 2.4% at peak (3% / 1.25), shared as 0.5% for an engine (from its
M6 pins) and 1.9% for the top (from the bumps to M7 and the engines' pins). The
sign-off IR check feeds each rail at its bumps with ideal supplies, so the
chip's own drop to the bumps (package, bumps and its grid) comes on top and
must fit in what the 3% leaves.

Peak is the heavier of the functional workload and March C-. March C- fills
only about half of the MBIST run (``+test=bist_axi``), between table loads,
commits and traffic, so we take its drop over one group of March C- alone (2.845 us, the rule-bank group of its
first AXI4-Lite start), with each engine counted at its own power in that
window. Both figures are the sign-off IR check's worst rail (VDD in every run),
at 0.7 V, in closure-signoff-2.

======  =============  ===============  ===============  ==============  ==============
level   share at peak  functional       March C- group   1.25 x heavier  limit at 1.25x
======  =============  ===============  ===============  ==============  ==============
engine  0.5%           0.149%           0.322%           0.40%           0.625%
top     1.9%           0.727%           1.292%           1.61%           2.375%
both    2.4%           0.876%           1.614%           2.02%           3%
======  =============  ===============  ===============  ==============  ==============

The MBIST IR runs are ``scripts/power/cls_engine_mbist_ir.toml`` and
``coati_cls_mbist_ir.toml``, run by ``make signoff-power`` on the
closure-signoff-2 databases. The top's worst node in that window is at the
staging buffer's SRAM (``u_update_sequencer.u_staging.u_macro``), 9.0 mV down.
Both levels together stay within 3% at 1.25 times that peak, which leaves the
chip 0.98% (6.9 mV) for its own drop.

In that window every SRAM of the engine draws the same 2.56 mW of Liberty power,
against 1.48 mW averaged over the functional run, because the kit's SRAM models
draw power on their clock alone and every engine's clock runs throughout
March C-. With one 2 um strap a bump line on M8 and M9 the top read 2.029% in
that window (closure-signoff); the pairs of straps brought it to 1.292%.

Power
=====

Power is the sign-off power check's, at TT, on the final netlist with extracted
parasitics. Every SRAM counts its given figure (1.5 mW per 256x64, 2.5 mW per
256x128, 1.0 mW per 128x64) on top of its Liberty power in every run, whatever
its activity, so the SRAM share is an estimate.

========================================  ===================  ========  ========
workload                                  run                  block mW  cells mW
========================================  ===================  ========  ========
functional (``+test=workload``)           closure-signoff-2    141.8     18.13
MBIST, whole run (``+test=bist_axi``)     closure-signoff-2    144.9     19.31
March C-, one group (peak)                closure-signoff-2    200.1     33.71
idle (``+test=tap`` after reset)          closure-signoff-2    n/a       1.89
========================================  ===================  ========  ========

At peak the block draws 286 mA at 0.7 V, or 10.2 mA for each VDD bump on
average. In the idle run the cells draw 10.4% of their functional power. The
block figure of that run counts each engine at its functional power (sign-off's
default for a hardened block), so it is not an idle figure and is left out.

Clocks
======

The chip supplies two clocks, and the block forwards a third.

- ``clk``, the core clock, 1.111 ns (900 MHz) and 10 ns in scan shift, enters
  on M6 at the west edge (y = 185.62 um in R0) and drives a buffer beside the
  pin, which drives one root buffer at the die centre. Its mean arrival at the
  top's port registers is 322.5 ps after the pin at SS, 247.0 ps at TT and
  204.7 ps at FF (release-2.1-2, as the top's views were written).
- ``tck``, at most 50 MHz (20 ns), is asynchronous to ``clk``. It drives a
  buffer beside its pin, and its mean arrival at the TAP's port registers is
  136.1 ps at SS (release-2.1-2).
- ``axi_aclk`` is an output. It is ``clk`` divided by two inside the block
  (``clk_axi``) and is the clock of the AXI4-Lite master. It rises with every
  other rising edge of ``clk`` and is high for 0.556 ns of its 2.222 ns period,
  so the master uses its rising edge only. The master must run on it and not on
  a clock of its own. In scan shift it forwards ``clk`` itself.

The divider stops only while ``rst_n`` and ``axi_aresetn`` are both asserted,
so ``axi_aclk`` never stops or changes phase while the master is out of reset.

Port budgets
============

Each budget is the time the chip side may take outside the block ("Timing
constraints", section Port budgets). The ``clk`` and ``tck`` budgets count from
the clock's mean arrival at the block's port registers, so the chip clocks the
registers that face these ports at that latency, or takes the difference from
its budget. The AXI4-Lite budgets count from the edge at the ``axi_aclk`` pin,
so the master's own insertion delay from that pin counts against it on the
paths it launches.

==============================  ============  =============  ==========================================
ports                           clock         budget         the chip side must meet
==============================  ============  =============  ==========================================
key_valid, key_data, key_tag    clk           445 ps in      launch and wire within 445 ps
key_ready                       clk           445 ps out     wire and setup within 445 ps
res_*                           clk           500 ps out     wire and setup within 500 ps
axi_* in                        axi_aclk      1,000 ps in    launch and wire within 1,000 ps
axi_* out                       axi_aclk      1,000 ps out   wire and setup within 1,000 ps
tms, tdi, trst_n                tck           10 ns in       launch and wire within 10 ns
tdo                             tck falling   10 ns out      capture on the next falling edge of tck
scan_in                         clk           half period    5 ns in shift, 555 ps in capture
scan_out                        clk           half period    5 ns in shift, read in shift only
rst_n, axi_aresetn              none                         the reset order and lengths below
test_mode, scan_en              none                         static within each mode
==============================  ============  =============  ==========================================

The block is timed with every input driven by ``BUFx4_ASAP7_75t_R`` and every
output loaded with 10 fF. Every minimum delay is 0 ps, so the chip's inputs may
change no earlier than the reference edge, and the block holds its outputs until
that edge. The chip captures ``tdo`` on the falling edge of ``tck``, because
the block launches it on the falling edge as IEEE 1149.1 requires and a
receiver on the rising edge would leave no time.

Resets
======

``rst_n`` and ``axi_aresetn`` are asserted asynchronously and released inside
the block through two-flop synchronizers, so the chip drives them from its own
reset logic with no timing relation to the clocks. ``trst_n`` goes to the TAP
without a synchronizer, as IEEE 1149.1 expects, so its release must meet
recovery to the next rising edge of ``tck``. Holding ``tms`` at 1 across the
release keeps the TAP in Test-Logic-Reset whatever that edge does.

At power-on the chip asserts ``rst_n`` and ``axi_aresetn`` together with
``clk`` running, because the divider's phase (and so that of ``axi_aclk``) is
set only while both are asserted. It asserts ``trst_n`` as well, so that the
TAP starts in Test-Logic-Reset. The resets may be released in any order.
Afterwards either of ``rst_n`` and ``axi_aresetn`` can be asserted alone.
``rst_n`` alone leaves ``axi_aclk`` running, and the slave holds its ready
outputs at 0 from the second or third ``axi_aclk`` edge after the assertion
until the fourth edge after the release, so the master's accesses wait. The
readies and responses change only at ``axi_aclk`` edges.

key_ready falls asynchronously when ``rst_n`` asserts. A key offered at that
moment may be lost, as the specification allows, and the parser's flop that
samples key_ready may see the fall inside its setup window. The chip should
therefore assert the parser's reset no later than ``rst_n``, so that no flop of
the parser out of reset samples that fall. After ``rst_n`` the roots are invalid
and key ingress is closed, so software commits a table and opens ingress before
traffic (see Table update below).

The minimum lengths follow from the synchronizer and pipe depths ("Coati-CLS
specification", section Minimum reset lengths), with the reset's clock running.

======================  =======  ===================
reset                   clock    minimum length
======================  =======  ===================
rst_n                   clk      6 cycles (6.7 ns)
axi_aresetn             clk_axi  1 cycle (2.2 ns)
rst_n with axi_aresetn  clk      both together for 1
                                 cycle, at power-on
trst_n                  tck      1 cycle (20 ns)
======================  =======  ===================

``tdo`` has no reset, so it is undefined after power-on until the first falling
edge of ``tck``.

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

MBIST runs March C- at speed on all 37 SRAM macros in two groups and takes
5,146 cycles of ``clk`` (5.7 us). One master owns a run, and a start is refused
unless key ingress is closed, every engine and the action pipeline are empty
and no commit is in progress.

1. Write CTRL = 0 to close key ingress.
2. Write BIST_CTRL = 1. OKAY means the run has started. SLVERR means it was
   refused, because keys were still in flight, a commit was running or the TAP
   owns a run. Wait and write it again.
3. Read STATUS until bist_done = 1.
4. Read BIST_FAIL_LO and BIST_FAIL_HI. All zero is a pass.
5. Commit a whole table (Table update above), then write CTRL = 1 to open key
   ingress.

After a run every root is invalid, which is why step 5 commits a whole table.
The same run from the TAP is given in "Coati-CLS test notes" (section MBIST).

Test connections
================

The test program, pin settings by mode and the chain description are given in
"Coati-CLS test notes" (sections Test pins, Modes and Scan). The chip connects
the following.

===========  ===  =====  ============================================================
port         dir  width  connection
===========  ===  =====  ============================================================
test_mode    in   1      0 in functional use and MBIST, 1 in shift and capture
scan_en      in   1      1 in shift, 0 otherwise, also the test enable of every clock
                         gate
scan_in      in   32     chain inputs from the tester or the chip's scan router
scan_out     out  32     chain outputs to the tester or the chip's scan router
tck          in   1      the chip's TCK
tms, tdi     in   1      the chip's TMS, and TDI or the TDO of the previous TAP
trst_n       in   1      the chip's TRST, or a power-on reset
tdo          out  1      the chip's TDO, through a multiplexer if TAPs share it
===========  ===  =====  ============================================================

- The 32 chains run from the south edge to the north edge, through a segment of
  top flops and then one chain of an engine. They hold 391 or 392 flops and
  invert (ASAP7's scan flop has only QN).
- With test_mode = 1 the reset synchronizers pass ``rst_n`` and
  ``axi_aresetn`` straight from the pins, so the tester controls the resets.
  The chip holds AXI4-Lite idle in the scan modes.
- test_mode and scan_en have no timing budget, since every mode holds them
  constant. A change of scan_en between shift and capture must settle while
  ``clk`` is stopped.
- ``tdo`` has no enable and is 0 outside Shift-IR and Shift-DR. The instruction
  register is 4 bits wide and resets to IDCODE (32'h1C1A_5001), whose
  manufacturer field the chip team sets ("Coati-CLS interface", section TAP).
