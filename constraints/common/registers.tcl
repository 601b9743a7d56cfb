# REGISTER OUTPUTS
# Case analysis stops at a register, so a mode that a register holds is set on its output pin. The mapped flop
# has Q, or only QN, which takes the inverse.
proc hold_register {pattern value} {
    set register [get_cells $pattern]
    if {[llength $register] != 1} {
        error "hold_register: $pattern matches [llength $register] cells"
    }
    set output [get_pins -of_objects $register -filter "direction == output"]
    if {[get_property $output lib_pin_name] eq "QN"} {
        set value [expr {1 - $value}]
    }
    set_case_analysis $value $output
}
