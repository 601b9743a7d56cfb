# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so their cell delays take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# Liberty views of a block are written with TIMING_VIEW set, because write_timing_model would add the clock
# driver's delay to every arc of the view.
# The sessions that measure a view's check arcs give the data inputs a transition and no driver, so
# that each arc holds the wire from the pin to its first cell.
if {[info exists ::env(TIMING_ARC_SLEW)]} {
    set_input_transition $::env(TIMING_ARC_SLEW) [all_inputs -no_clocks]
} elseif {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
