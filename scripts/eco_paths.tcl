# Worst setup (SS) or hold (FF) slack at the registers that the release 1.4
# ECO touches, in release 1.3's final top or the ECO's, for the run record.
source $::env(FLOW_COMMON)/setup.tcl
set flow_corners $::env(PATHS_CORNER)
set ::clock_tree_built 1
set ::env(FLOW_SDC) $project_dir/constraints/coati_cls/func.sdc
set top_dir $::env(PATHS_BUILD)
load_design $top_dir/8_final.odb $top_dir/8_final.spef
set check [expr {$flow_corners eq "slow" ? "max" : "min"}]

# GROUPS
set groups {
  "result registers" {u_result_egress.res_action*/D}
  "read data" {u_axi_slave.axi_rdata*/D}
  "write response" {u_axi_slave.axi_bresp*/D}
  "read response" {u_axi_slave.axi_rresp*/D}
  "held low half" {u_register_file.default_low*/D}
  "applied word" {u_register_file.default_action*/D}
}
foreach {label pattern} $groups {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    puts [format "PATHS %-17s %s -" $label $check]
    continue
  }
  set worst 1e9
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin slack_$check]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "PATHS %-17s %s %7.1f ps %s" $label $check $worst $worst_pin]
}
report_checks -path_delay $check -through [get_pins -quiet {u_result_egress.res_action*/D}] -digits 1 -format full_clock_expanded
