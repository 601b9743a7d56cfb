top-trial-1: first placement of coati_cls
=========================================

Commit dee0527, ``make coati_cls-repair``, with the abstract of engine-trial-1.

The top was placed on its designed floorplan: the four engines at the corners
(``u_engine0`` and ``u_engine1`` R0 on the west, ``u_engine2`` and ``u_engine3``
MY on the east), a 45 um spine and an 11.9 um channel between the engine rows. A
first floorplan that put the action banks against the engines' pin edges was
replaced by one column of action banks in the middle of the spine, with the
staging buffer just south of the west channel's mouth.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - after repair
   * - WNS (ps)
     - -140.9
     - -65.6
   * - TNS (ps)
     - -466.9
     - -237.1
   * - hold WNS (ps)
     - not reported
     - +10.3

All failing endpoints came from the RTL, not from the placement:

- ``axi_arready``, ``axi_awready`` and ``axi_wready`` were driven through gates
  from the core reset synchronizer on ``clk``, which changes between ``clk_axi``
  edges, leaving 81 ps against the 1,000 ps output budget
  (``axi_arready (output) ... -177.86 slack (VIOLATED)`` before repair).
- ``trst_n`` reached the asynchronous reset of the falling-edge TDO register, a
  recovery check against the falling edge with 10 ns of input budget
  (``u_tap.tdo$_DFF_NN0_/RESETN ... -46.30 (VIOLATED)``).
- ``key_valid`` went from the south pins straight into the ingress clock-gate
  enable at the die centre.

Fix (commits 809e653 and 64b94a5): every AXI output and ``key_ready`` became a
register, gated only by the reset synchronizer of its own clock; the TDO register
lost its asynchronous reset; the key input registers moved to the free-running
clock so that no pin reaches a gate enable. top-trial-2 shows the result.
