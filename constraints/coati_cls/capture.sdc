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

# MODE
# Launch-on-capture is a test mode, with the resets taken from the pins. The BIST registers are scanned,
# so both collar selects are timed.
set_case_analysis 1 [get_ports test_mode]
# Flops take functional data in the capture cycles, and the divider runs.
set_case_analysis 0 [get_ports scan_en]

# EXCEPTIONS
source $constraints/resets.sdc
# With test_mode set, the pins' resets reach the AXI4-Lite ready outputs through the bypass and one AND
# gate, with no register between. Nothing drives AXI4-Lite in the scan modes, so those outputs are not
# bounded from the reset pins here.
set_false_path -from [get_ports {rst_n axi_aresetn}] -to [get_ports axi_*]
source $constraints/crossings.sdc

# PORTS
source /opt/signoff/sdc.tcl
source $constraints/key_ports.sdc
source $constraints/result_ports.sdc
source $constraints/axi_ports.sdc
source $constraints/tap_ports.sdc
source $constraints/scan_ports.sdc
