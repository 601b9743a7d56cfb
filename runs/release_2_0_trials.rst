trial-2.0: the first release 2.0 builds
=======================================

Before the release run, the release 2.0 flow was built level by level in the
working tree (``build/`` of the main checkout, 8 threads), with the spare
stage, the port buffer moves and the clock spacing rule as committed in
412b653 and d903c36, apart from the differences named below. Each build found
one fault, and each fault was fixed before the release run.

trial-2.0-1: supplies and names of the spares
----------------------------------------------

The first placement of the engine (``make cls_engine-place``) inserted 26
clusters and moved 312 port buffers beside their pins. The CI checks on it
then failed on every spare:

.. code-block:: text

   CI FAIL supply pin spare_06_sdfh_0/VDD is unconnected
   CI FAIL 988 problems in /work/main/build/cls_engine/4_place.odb

``global_connect`` passes over instances that are marked don't-touch
(ODB-0383, 494 warnings in the place log). The spare stage now runs
``global_connect`` before it marks them. The sign-off command's early run on
that placement passed ``constrained`` with the 52 spare flops' clock pins
tied ("0 register clock pins have no clock" in every mode), which answers row
R2 of the design review.

With the supplies fixed, the engine was built to its views. Its route left 0
violations, and the sign-off run (``--out``, not recorded) passed slack,
electrical, DRC, LVS, routing and grid, but stopped on the netlist:

.. code-block:: text

   ERROR rtl  error run: yosys exited with 1: .../layout/final.v:88731: ERROR: Cannot add cell
              `\spare_01_tie_0' because a signal with the same name was already created
   FAIL  parasitics  fail SS: 104 of 20450 loaded nets have no or partial parasitics
              (unrouted or open?): spare_18_tie_3, spare_19_tie_0, ...

The tie nets had the names of their tie cells, which a Verilog netlist cannot
hold and which the SPEF's name map gave twice. The nets were routed and
extracted. They are now ``spare_C_low_N``.

The top of this build (on the engine views of this build) placed 45 clusters
and moved 864 port buffers. It was stopped in its ECO stage, after a detailed
route that ended with five violations, all on M6 at the west edge:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:axi_rdata[31] net:clk
     bbox = (0.0000, 185.6320) - (0.1790, 185.6640) on Layer M6
   (and axi_wdata[19] with clk, axi_wdata[9] and axi_wdata[15] with tck,
   axi_wready with axi_aclk)

The clock ports' pins are on M6, one track from their neighbours, and the
clock spacing rule doubled the spacing on the pin layer too. The pins stay as
in release 1.3, so the top's clock port nets now take a rule without M6
(d903c36), and the other clock nets keep M4 to M7.

Two figures of this top stand apart from release 1.3's. In its repair stage,
setup read -85.4 ps after ``repair_design`` (+19.6 ps in release 1.3), where
the long wires behind the moved port buffers took their repeaters, and timing
repair brought it to +3.7 ps. Hold repair at the tree added 2,085 buffers
against 1,397 in release 1.3 (``scripts/hold_buffers.tcl``): 854 on input
paths (680) and 835 between registers (431). By their last load, 386 of the
chains end in the ingress registers (268 in release 1.3).

trial-2.0-2: the engine at 412b653
----------------------------------

The engine was built again from placement with both fixes. Its spare report
passes (26 clusters, 390 spares, 1.97% of 19,785 cells, largest distance to a
whole cluster 24.43 um), and the sign-off checks that had stopped on the
names now pass: structure, equiv, rtl, crossings, parasitics, power, gatesim
(22 of 22) and IR (``--only``, not recorded). Its final DEF has the same
SHA-256 as the release run's engine (450d6b72671155df).

The clock nets above the leaves of this engine carry 38.4 fF of coupling
against 95.1 fF in release 1.3, with the rule on all 12:

.. code-block:: text

   net                   rule           total_fF  coupling_fF   release 1.3
   clk                   clock_spacing  3.29      0.50          4.15   1.96
   clknet_0_clk          clock_spacing  12.42     4.76          19.03  12.46
   clknet_1_0_0_clk      clock_spacing  7.42      1.60          11.03   7.09
   clknet_1_1_0_clk      clock_spacing  13.41     5.57          18.76  12.01
   clknet_3_1__leaf_clk  clock_spacing  17.46     5.49          25.99  16.17
   CLOCK COUPLING: 12 nets, 38.38 fF of coupling in all (release 1.3: 95.12)
