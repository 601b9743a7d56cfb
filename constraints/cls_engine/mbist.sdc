set clk_period 1111

# ORFS reads a copy of this file in its results folder, where SDC_FILE still names the original.
set constraints [file dirname [info script]]
if {![file exists $constraints/clocks.sdc] && [info exists ::env(SDC_FILE)]} {
    set constraints [file dirname $::env(SDC_FILE)]
}

# CLOCKS AND ENVIRONMENT
source $constraints/clocks.sdc
source $constraints/../common/environment.tcl
source $constraints/../common/registers.tcl

# MODE
# March C- runs with the scan muxes and clock-gate overrides out of the paths.
set_case_analysis 0 [get_ports test_mode]
# No scan shift while March C- runs.
set_case_analysis 0 [get_ports scan_en]
# The BIST collars drive the banks from the BIST port.
set_case_analysis 1 [get_ports bist_mode]
# The BIST port registers bist_mode before the collars, so the register holds the BIST select too.
hold_register {u_bist_port.mode*} 1

# PORTS
source /opt/signoff/sdc.tcl
source $constraints/boundary.sdc
source $constraints/scan_ports.sdc
