# Every port faces a spine register of the top across a channel of at most 12 um, so each side of the
# boundary takes half the clk period.
set outside [at_mean_arrival clk]
set boundary [expr {$clk_period / 2.0}]

# CONTROL
set_input_delay {*}$outside -max $boundary [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max $boundary [get_ports {gen drained busy}]
set_output_delay {*}$outside -min 0 [get_ports {gen drained busy}]

# KEY PORT
set key_inputs [get_ports {key_valid key_data key_tag}]
set_input_delay {*}$outside -max $boundary $key_inputs
set_input_delay {*}$outside -min 0 $key_inputs
set_output_delay {*}$outside -max $boundary [get_ports key_ready]
set_output_delay {*}$outside -min 0 [get_ports key_ready]

# MATCH PORT
set match_outputs [get_ports {match_valid match_hit match_tag match_action match_gen}]
set_input_delay {*}$outside -max $boundary [get_ports match_ready]
set_input_delay {*}$outside -min 0 [get_ports match_ready]
set_output_delay {*}$outside -max $boundary $match_outputs
set_output_delay {*}$outside -min 0 $match_outputs

# UPDATE PORT
set update_inputs [get_ports {upd_valid upd_kind upd_bank upd_row upd_data}]
set_input_delay {*}$outside -max $boundary $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs
set_output_delay {*}$outside -max $boundary [get_ports upd_ready]
set_output_delay {*}$outside -min 0 [get_ports upd_ready]

# BIST PORT
set bist_inputs [get_ports {bist_mode bist_valid bist_write bist_addr bist_pattern bist_bank_sel bist_clear}]
set_input_delay {*}$outside -max $boundary $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set_output_delay {*}$outside -max $boundary [get_ports bist_fail]
set_output_delay {*}$outside -min 0 [get_ports bist_fail]
