# The nets that take the clock spacing rule, by the route stage's own choice
source $::env(FLOW_COMMON)/setup.tcl
read_db $::env(CLOCK_NETS_ODB)
set out [open $::env(CLOCK_NETS_OUT) w]
foreach net [clock_spacing_nets] {
  set rule [$net getNonDefaultRule]
  puts $out "[$net getName]\t[expr {$rule eq "NULL" ? "-" : [$rule getName]}]"
}
close $out
