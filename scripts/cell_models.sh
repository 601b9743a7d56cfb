#!/usr/bin/env bash
# Usage: scripts/cell_models.sh WORK NETLIST...
set -uo pipefail
work=$1
shift
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# LOGIC, FLOPS AND LATCHES
# From the typical Liberty of every Vt flavour through Yosys, which leaves out
# the clock gates and the physical cells.
liberty_reads=""
for flavour in LVT RVT SLVT; do
  for family in AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
      OA_${flavour}_TT_nldm_211120.lib.gz SIMPLE_${flavour}_TT_nldm_211120.lib.gz \
      SEQ_${flavour}_TT_nldm_220123.lib; do
    file=$platform/lib/NLDM/asap7sc7p5t_$family
    [ -f "$file" ] || { echo "no Liberty $file"; exit 1; }
    liberty_reads+="read_liberty -ignore_miss_func -ignore_miss_dir $file; "
  done
done
TMPDIR=/tmp yosys -q -l "$work/cells.log" -p "$liberty_reads write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || { echo "Yosys could not write the cell models, see $work/cells.log"; exit 1; }

# CLOCK GATES AND PHYSICAL CELLS
# A latch-based model for each clock gate, and empty modules for the cells of
# the netlists that have no function.
{
  for gate in $(grep -ho 'cell *( *ICG[A-Za-z0-9_]*' "$platform"/lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_220123.lib \
      | sed 's/.*(\s*//' | sort -u); do
    echo "module $gate (input CLK, input ENA, input SE, output GCLK);"
    echo "  reg open;"
    echo "  always @* if (!CLK) open = ENA | SE;"
    echo "  assign GCLK = CLK & open;"
    echo "endmodule"
  done
  for cell in $(grep -hoE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$@" | sort -u); do
    echo "module $cell ();"
    echo "endmodule"
  done
} > "$work/extra_cells.v" || { echo "cannot write $work/extra_cells.v"; exit 1; }
