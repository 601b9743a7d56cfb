# Run in sta from the project root, with the environment of flat_timing.tcl, e.g.
#   env FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORTS=build/own/skew TOP_SIGNOFF=build/signoff/coati_cls \
#     sta -no_splash -exit scripts/skew_sinks.tcl
# Runs the flat timing check, then lists the latest and earliest flip-flop clock arrivals that its skew
# figure is taken over, so that a change of skew can be traced to the sinks that moved. It judges nothing
# of its own: the list is written to $FLAT_REPORTS/MODE_CORNER.sinks.tsv (arrival in the library unit, ps, and clock pin), and
# the late rising arrival at every pin of the clock network to MODE_CORNER.tree.tsv, so that two builds
# can be compared pin by pin (scripts/skew_compare.py).
source [file join [file dirname [info script]] flat_timing.tcl]
set count [setting SKEW_SINKS 40]
set sorted [lsort -real -index 0 $arrivals]
if {[llength $sorted] < 2 * $count} {
  give_up "only [llength $sorted] clock arrivals, fewer than [expr {2 * $count}]"
}
set out [open $report_dir/${mode}_${corner}.sinks.tsv w]
puts $out "# latest $count and earliest $count flip-flop clock arrivals of [llength $sorted], from scripts/skew_sinks.tcl"
foreach entry [concat [lrange $sorted end-[expr {$count - 1}] end] [lrange $sorted 0 [expr {$count - 1}]]] {
  puts $out "[format %.1f [lindex $entry 0]]\t[lindex $entry 1]"
}
close $out
set out [open $report_dir/${mode}_${corner}.tree.tsv w]
puts $out "# late rising arrival at every clock-network pin, from scripts/skew_sinks.tcl"
set tree_pins 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e9} {
    continue
  }
  puts $out "[format %.1f $arrival]\t[get_full_name $pin]\t[get_property $pin direction]"
  incr tree_pins
}
close $out
if {$tree_pins == 0} {
  give_up "no clock-network pin has an arrival"
}
puts "SKEW SINKS $mode $corner: [llength $sorted] arrivals, list in $report_dir/${mode}_${corner}.sinks.tsv"
