engine-trial-1: first placement of cls_engine
=============================================

Commit 80b0486, ``make cls_engine-repair``, ``NUM_CONTEXTS = 6``.

We placed the engine on its first designed floorplan: node banks in the column
next to the logic, rule banks in two columns beyond, all mirrored so that their
M4 pin edges face the channels that lead east to the logic, and every port on the
east (spine) edge. The outline came out at 91.2 x 176.064 um from the macro
columns and the synthesized cell area at a 54% target.

First synthesis gave 18,433 cells (``reports/1_synth_stat.txt``). Repair closed
with margin:

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - after repair
   * - WNS (ps)
     - +61.4
     - +61.4
   * - TNS (ps)
     - 0
     - 0
   * - hold WNS (ps)
     - not reported
     - +10.7
   * - SLVT share of cells
     - 19.6%
     - 19.6%

The worst path was the ``rst_n`` port into 2,260 flops (555 ps of input budget,
three buffer levels and an OR3 with ten loads); the worst register-to-register path
had +123 ps (``u_rule_compare.read_context_q`` to ``candidate_q``, 16 levels, led
by a 26-load select buffer). The walk loop through the node banks was not the
worst path at placement.

What followed: the cell count sat 16% under the 22,000 estimate, so the sizing
parameter was reconsidered (engine-trial-2). The picture and the per-path reports
of this run were overwritten by the next run and are not kept.
