top-trial-2: coati_cls after the port fixes
===========================================

Commit 64b94a5, ``make coati_cls-repair``, with the abstract of engine-trial-2
(slow, typical and fast views, each written in a session of its own).

First synthesis of the top gave 13,317 cells against the 13,000 estimate, so the
whole design is 4 x 20,927 + 13,317 = 97,025 cells at synthesis against about
101,000 (4% under).

.. list-table::
   :header-rows: 1

   * - figure
     - top-trial-1
     - top-trial-2
   * - WNS after repair (ps)
     - -65.6
     - +128.7
   * - TNS after repair (ps)
     - -237.1
     - 0
   * - hold WNS after repair (ps)
     - +10.3
     - +10.1
   * - utilization of the spine (own script)
     - 15.6%
     - 15.6%
   * - global-route overflow
     - 0
     - 0 (16.6% of resources used)

Worst endpoint of each clock group after repair (``scripts/worst_paths.tcl``)::

  clk       u_update_sequencer.u_staging.u_macro/addr_in[2]   128.74 (MET)
  clk_axi   u_axi_slave.axi_rdata[11]                         220.87 (MET)
  axi_aclk  axi_wready (output)                               853.39 (MET)
  tck       u_tap.tdo (falling edge)                         9608.54 (MET)

The top is timed here through the engine's Liberty abstract, so its slack leaves
out paths inside the engines; flat timing across the hierarchy waits for routed
databases of both levels.
