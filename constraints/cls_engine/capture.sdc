set clk_period 1111

# ORFS reads a copy of this file in its results folder, where SDC_FILE still names the original.
set constraints [file dirname [info script]]
if {![file exists $constraints/clocks.sdc] && [info exists ::env(SDC_FILE)]} {
    set constraints [file dirname $::env(SDC_FILE)]
}

# CLOCKS AND ENVIRONMENT
source $constraints/clocks.sdc
source $constraints/../common/environment.tcl

# MODE
# Launch-on-capture is a test mode. The BIST select is then a scanned value, so both collar selects are timed.
set_case_analysis 1 [get_ports test_mode]
# Flops take functional data in the capture cycles.
set_case_analysis 0 [get_ports scan_en]

# PORTS
source /opt/signoff/sdc.tcl
source $constraints/boundary.sdc
source $constraints/scan_ports.sdc
