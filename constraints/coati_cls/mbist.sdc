set clk_period 1111
set scan_shift 0
set axi_divided 1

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
# March C- runs with the scan muxes and reset bypasses out of the paths.
set_case_analysis 0 [get_ports test_mode]
# No scan shift during March C-, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The BIST controller's mode register holds the collars of the action banks and the staging buffer in
# BIST select.
hold_register {u_bist_controller.bist_mode*} 1

# EXCEPTIONS
source $constraints/resets.sdc
source $constraints/crossings.sdc

# PORTS
source /opt/signoff/sdc.tcl
source $constraints/key_ports.sdc
source $constraints/result_ports.sdc
source $constraints/axi_ports.sdc
source $constraints/tap_ports.sdc
source $constraints/scan_ports.sdc
