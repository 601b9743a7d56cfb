engine-route-1: first routed engine
===================================

Commit b135cc4 (before its last floorplan change), ``make cls_engine-final``.

The first pass through scan, clock tree and routing. The scan stage stitched 8
chains of 320 to 321 flops on one clock branch. The tree put the register clock
pins at 127 ps and the SRAM clock pins up to 191 ps, for 87.4 ps of setup skew
with the 30 ps uncertainty included. Global routing ended with no overflow and
setup at -70.8 ps, which repair on the global routes brought to +5.0 ps.

Detailed routing took 23 minutes and stopped at its 64th iteration with six
markers that no iteration after the fifth removed::

  violation type: Metal Spacing
    srcs: inst:u_node_bank2.u_macro net:node_step\[3\].u_node_collar.sram_rdata\[0\]
    bbox = (61.2160, 130.0320) - (61.2400, 130.0800) on Layer M4
  violation type: Short
    srcs: net:upd_data[111] net:VSS
    bbox = (94.9330, 80.4480) - (95.0400, 80.4800) on Layer M6

Five were M4 spacing markers at the lowest read pin of an upper bank, where its
wire passes the obstruction of the abutted bank below. The sixth was a signal pin
placed on M6 at the east edge, where the M6 supply straps run out to the edge as
the partition's supply pins. Fill then stopped the stage (``DPL-0050 No fillers
found for RVTN``), because only the taps' flavour of fill was offered for rows
that hold all three Vt flavours, and no database had been written after the
detailed route.

Fixes for the next run: a gap of 0.192 um between stacked banks (the engine grows
from 176.064 to 176.64 um; 0.384 um left the grid no room for its M5 straps above
the columns, ``PDN-0179``), signal pins on M4 alone, fill of every flavour, and a
database written right after detailed routing.
