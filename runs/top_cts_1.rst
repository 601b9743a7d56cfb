top-cts-1: the top's clock tree, stock and balanced by branch
=============================================================

Trial runs of the top's clock tree on a placed and stitched top (engine views
written from the engine's tree stage, 6_cts), in a scratch build at commit
5e80b51 with the flow changes of b135cc4 and 5709655. Arrivals are at SS, at the
register clock pins, in ps; an engine's flops sit its insertion delay behind its
pin (117 to 203 ps in the slow view, 160 in the middle).

The top's clock passes nine clock gates: one for each engine and five for the
unit groups, one of them the AXI divider. The stock tree builder balanced every
gated branch against the engines' insertion delay and stacked the branches on
each other. With the engines' delay left out, it balanced gated branches only
coarsely.

.. list-table::
   :header-rows: 1

   * - sinks
     - stock tree
     - stock, ``-no_insertion_delay``
     - tree per branch, balanced at the root
   * - top flops on clk (2,328)
     - 485 to 899, mean 542
     - 207 to 500, mean 362
     - 434 to 517, mean 464
   * - clk_axi flops (111)
     - 894 to 899
     - 332 to 337
     - 463 to 468
   * - engine pins (4), mean
     - 294
     - 327
     - 293 (453 with the insertion delay)
   * - WNS before repair
     - -457.3
     - -457.3
     - -99.6 (scan outputs only)

The stock tree's worst paths were scan paths through lockup latches on the AXI
clock into the engines, and AXI writes into the staging buffer (-191 ps), both
from the 400 ps between the AXI branch and the rest. Hold repair then stopped at
its buffer limit (``RSZ-0060``).

The project's tree (``flow/coati_cls/clock_tree.tcl``) moves the ungated flops to
a buffer of their own, gives every branch a tree of its own, and then puts delay
buffers in front of each branch's gate until its mean arrival, plus the engines'
insertion delay for an engine branch, meets the latest one. Three rounds placed
55 delay buffers, and every branch's mean came within 14 ps of the others. The
only setup misses left were the scan outputs of the south engines, whose chains
cross the die to the north edge within half a period. Nothing samples them
outside scan shift, so setup to them is left out of the other modes.

With both corners in one session, hold repair then added 3,365 buffers, and
after global routing the AXI ready outputs still missed hold by 72 ps and now
setup by 52 ps. The AXI clocks are generated clocks, whose source latency a
two-corner session takes from the slow corner at the fast one too. Hold repair
in a session of the fast corner alone added 2,286 buffers and ended at +14.9 ps,
with setup at +106 ps at the fast corner; after global routing setup was
+11.6 ps at SS.
