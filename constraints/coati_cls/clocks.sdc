# CLK
create_clock -name clk -period $clk_period [get_ports clk]

# CLK_AXI AND AXI_ACLK
set axi_gate [get_pins u_clock_unit.u_axi_gate.u_icg/GCLK]
if {$axi_divided} {
    # The divider's gate passes every other clk pulse, so clk_axi is high for half a clk period out of two.
    create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} $axi_gate
    create_generated_clock -name axi_aclk -source $axi_gate -master_clock clk_axi -divide_by 1 [get_ports axi_aclk]
} else {
    # Scan shift holds the gate open, so axi_aclk forwards clk itself.
    create_generated_clock -name axi_aclk -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports axi_aclk]
}

# TCK
create_clock -name tck -period 20000 [get_ports tck]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
