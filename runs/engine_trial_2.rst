engine-trial-2: cls_engine with eight walk contexts
===================================================

Commit 809e653, ``make cls_engine-repair``, ``NUM_CONTEXTS = 8``.

The sizing rule sets ``NUM_CONTEXTS`` between 6 and 8 to the value whose first
synthesis comes nearest 22,000 cells. ORFS synthesis of the engine gave 18,433
cells with 6 contexts (engine-trial-1) and 20,927 with 8, so 8 was chosen. A
context costs about 1,250 cells, so 7 lies between the two. The testbench's
workload then measures 5.00 cycles per key (limit 8).

.. list-table::
   :header-rows: 1

   * - figure
     - engine-trial-1 (6 contexts)
     - engine-trial-2 (8 contexts)
   * - cells at synthesis
     - 18,433
     - 20,927
   * - die (um)
     - 91.2 x 176.064
     - 95.04 x 176.064
   * - utilization at placement (own script)
     - 48.0%
     - 47.6%
   * - WNS after repair (ps)
     - +61.4
     - +18.0
   * - hold WNS after repair (ps)
     - +10.7
     - +10.0
   * - global-route overflow
     - 0
     - 0 (25.6% of resources used)

The worst setup path is now the ``key_valid`` port into the key queue, which uses
the whole half-period input budget before a 32-load enable buffer::

  555.5  555.5 ^ input external delay
    3.6  559.1 ^ key_valid (in)
  111.3  816.2 v _26194_/Y (OR3x4_ASAP7_75t_R)
   65.9  948.6 v place3663/Y (BUFx3_ASAP7_75t_L)
   45.7 1033.7 ^ _26314_/Y (OA211x2_ASAP7_75t_R)
         1051.7   data required time
           17.96  slack (MET)  u_key_queue.entry_q[748]

The worst hold endpoints are the node banks' write data (+10.0 ps at
``u_node_bank1.u_macro/wd_in[57]``, 58 ps required by the macro). Utilization is
below the 54% target because no clock tree or hold buffers are in yet; the outline
is sized for 54% after them and is checked again once the tree is built.
