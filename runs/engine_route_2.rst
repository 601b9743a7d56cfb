engine-route-2: routed engine, reset tree short of setup
========================================================

Commit 5709655, ``make cls_engine-final``.

With the bank gap and the pins on M4, detailed routing ended clean after six
iterations (16 markers after the fourth, 5 after the fifth, none after the
sixth), in 9 minutes 48 seconds of the 880 s stage. Hold repair now runs in a session of the fast corner alone and added 1,074
buffers after the tree, most of them on scan paths.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
   * - clock tree, before repair
     - +25.5
     - 0
     - -11.9
     - 18,366
   * - global route, after repair
     - +5.4
     - 0
     - +8.8
     - 19,440
   * - final, extracted
     - -46.5
     - -2,532.6
     - +6.9
     - 19,441 and fill

Extraction read setup 54 ps worse than the estimate on global routes. All 171
failing endpoints start at ``rst_n``, the partition's synchronous reset, which
reaches 2,500 flops. Its buffer tree had 42 to 93 loads a buffer, with a 300 ps
slew and 98 ps of wire delay on the last net::

   93   61.6  102.5   59.0 1034.0 v place4410/Y (BUFx6f_ASAP7_75t_L)
               300.3   97.6 1131.6 v _37053_/C (OA211x2_ASAP7_75t_SL)
                           1245.5   data arrival time
                             -46.48   slack (VIOLATED)

Paths that start at registers kept 137.8 ps and the outputs at least 240 ps. The
next run limits fanout to 24 in repair, and repairs setup on global routes with a
20 ps margin.
