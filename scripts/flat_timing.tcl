# Run in sta from the project root, one mode and one corner a session, e.g.
#   env FLAT_MODE=func FLAT_CORNER=SS sta -no_splash -exit scripts/flat_timing.tcl
source [file join [file dirname [info script]] sta_common.tcl]

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set failure_prefix "FLAT FAIL $mode $corner"
set engine_signoff [setting ENGINE_SIGNOFF build/signoff/cls_engine]
set top_signoff [setting TOP_SIGNOFF build/signoff/coati_cls]
set engine_netlist [setting ENGINE_NETLIST $engine_signoff/layout/final.v]
set top_netlist [setting TOP_NETLIST $top_signoff/layout/final.v]
set report_dir [setting FLAT_REPORTS build/own/flat]
set without_parasitics [expr {[setting FLAT_NO_SPEF 0] eq "1"}]
set hierarchy_skew_limit 100e-12
set engine_skew_limit 80e-12
set engines {u_engine0 u_engine1 u_engine2 u_engine3}

if {$corner ni {SS FF}} {
  give_up "corner must be SS or FF"
}
set sdc constraints/coati_cls/$mode.sdc
set inputs [list "engine netlist" $engine_netlist "top netlist" $top_netlist "mode SDC" $sdc]
# ASAP7 has one set of extraction rules, so a single SPEF in the folder serves every corner.
proc parasitics_file {folder} {
  global corner
  set files [glob -nocomplain $folder/parasitics/*.spef]
  if {[llength $files] == 1 && ![file exists $folder/parasitics/$corner.spef]} {
    puts "FLAT NOTE: [lindex $files 0] is the only extraction and serves $corner"
    return [lindex $files 0]
  }
  return $folder/parasitics/$corner.spef
}
set engine_spef [parasitics_file $engine_signoff]
set top_spef [parasitics_file $top_signoff]
if {!$without_parasitics} {
  lappend inputs "engine parasitics" $engine_spef "top parasitics" $top_spef
}
foreach {what path} $inputs {
  if {![file readable $path]} {
    give_up "no $what at $path"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  give_up "FLOW_HOME is not set"
}
file mkdir $report_dir

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_asap7_libraries $lib_dir $corner $report_dir/${mode}_${corner}_

# NETLISTS
# The top instantiates cls_engine, which the engine's netlist defines, so the design links flat.
read_verilog $engine_netlist
read_verilog $top_netlist
if {[catch {link_design coati_cls} message]} {
  give_up "the netlists do not link: $message"
}
foreach engine $engines {
  if {[get_cells -quiet $engine] eq ""} {
    give_up "no instance $engine in the top netlist"
  }
  if {[llength [get_cells -quiet $engine/*]] == 0} {
    give_up "$engine is not linked to the engine netlist"
  }
}

# PARASITICS
# OpenSTA does not join a net's parts from two SPEF files at a block pin, so a net across an engine's
# edge would keep only the part on its driver's side. flat_spef.py stitches the two parts of each such
# net into one net of the top's SPEF and leaves the engine's port nets out of the engine's SPEF.
set name ${mode}_$corner
set stitched_top $report_dir/${name}_top.spef
set stitched_engine $report_dir/${name}_engine.spef
if {!$without_parasitics} {
  if {[catch {exec python3 scripts/flat_spef.py --top $top_spef --engine $engine_spef --instances {*}$engines \
      --top-out $stitched_top --engine-out $stitched_engine --table $report_dir/$name.crossing.rpt} message]} {
    give_up "flat_spef.py stopped: $message"
  }
  puts $message
  if {![regexp {^FLAT SPEF: (\d+) nets across} $message -> stitched_nets]} {
    give_up "flat_spef.py gave no count: $message"
  }
}

# Read once for the port budgets that the SDC takes from the mean clock arrival, and again after the
# SDC, since loads that it sets later are timed wrongly until the parasitics are read anew.
proc read_parasitics {} {
  global engines stitched_top stitched_engine
  foreach engine $engines {
    if {[catch {read_spef -path $engine $stitched_engine} message]} {
      give_up "read_spef $stitched_engine for $engine stopped: $message"
    }
  }
  if {[catch {read_spef $stitched_top} message]} {
    give_up "read_spef $stitched_top stopped: $message"
  }
}

if {$without_parasitics} {
  puts "FLAT WARNING $mode $corner: FLAT_NO_SPEF=1 leaves every net without parasitics, so this session cannot pass"
} else {
  read_parasitics
}

# CONSTRAINTS
# Every set_max_transition that reaches clock paths is noted as the SDC is read: -clock_path, or a
# clock with neither -clock_path nor -data_path.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  set words {}
  foreach word $args {
    if {![string match -* $word]} {
      lappend words $word
    }
  }
  if {("-clock_path" in $args || "-data_path" ni $args) && [llength $words] == 2} {
    sta::parse_clk_cell_port_args [lindex $words 1] clocks cells ports
    foreach clock $clocks {
      lappend clock_slew_limits [get_name $clock] [lindex $words 0]
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# With the tree built, the port budgets take their reference pins and the clocks are propagated.
set ::clock_tree_built 1
# The top's port budgets count from the mean arrival of the top's own registers, as in its own
# sign-off and its Liberty view, where the engines are blocks. Flat, the engines' 10,000 flops would
# set that mean instead and move every budget of the top's ports.
rename source source_plain
proc source {args} {
  set result [uplevel 1 [list source_plain {*}$args]]
  if {[info commands ::clock_arrival::latencies] ne "" && ![string match *latencies_all* [info body ::clock_arrival::latencies]]} {
    catch {rename ::clock_arrival::latencies_all {}}
    rename ::clock_arrival::latencies ::clock_arrival::latencies_all
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [latencies_all $skip] {
        dict for {pin corners} $pins {
          if {![string match u_engine*/* [sta::get_full_name $pin]]} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
  }
  return $result
}
if {[catch {read_sdc $sdc} message]} {
  give_up "read_sdc $sdc stopped: $message"
}
set_propagated_clock [all_clocks]
if {!$without_parasitics} {
  read_parasitics
  file delete $stitched_top $stitched_engine
}

# SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/$name.setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/$name.hold.rpt
report_clock_skew -setup -digits 1 > $report_dir/$name.skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/$name.skew.rpt

# ANNOTATION
# Every driver must reach all of its loads through parasitics, the stitched nets across an engine's
# edge included. The open outputs of the spare cells have no net and so nothing to annotate; they
# are counted apart.
set unannotated 0
set open_outputs 0
if {!$without_parasitics} {
  set annotation [annotation_report $report_dir/$name.parasitics.rpt]
  set sections 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      incr sections
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      set pin [sta::find_pin $driver]
      if {$pin ne "NULL" && [$pin net] eq "NULL"} {
        incr open_outputs
      } else {
        incr unannotated
      }
    } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
      give_up "cannot read report_parasitic_annotation: $line"
    }
  }
  if {$sections != 2} {
    give_up "report_parasitic_annotation gave $sections sections, not 2"
  }
}

# SKEW
# The spread of the late clock arrival at the sinks of clk and clk_axi, timed as one family, over the whole
# hierarchy and within each engine. The sinks are the flip-flop and SRAM clock pins, since each SRAM hangs
# on a buffer of its own beside the leaves around it. Clock gates are no sinks.
set sram_count 37
proc arrival_spread {arrivals} {
  if {[llength $arrivals] == 0} {
    return {}
  }
  set sorted [lsort -real -index 0 $arrivals]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  return [list [llength $arrivals] [sta::time_ui_sta [expr {[lindex $latest 0] - [lindex $earliest 0]}]] \
    [lindex $earliest 1] [lindex $latest 1]]
}

set skew_clocks [get_clocks -quiet {clk clk_axi}]
set skew_clock [join [lsort [lmap clock $skew_clocks {get_name $clock}]] +]
set arrivals {}
set flop_count 0
set macro_count 0
foreach pin [all_registers -edge_triggered -clock_pins -clock $skew_clocks] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e9} {
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr macro_count
  } else {
    incr flop_count
  }
}
if {$macro_count != $sram_count} {
  give_up "$macro_count SRAM clock pins of $skew_clock have an arrival, not $sram_count"
}
set spread [arrival_spread $arrivals]
if {$spread eq ""} {
  give_up "no register clock pin of $skew_clock has an arrival"
}
lassign $spread sink_count skew earliest latest
set engine_skews {}
set engine_skew_worst 0.0
foreach engine $engines {
  set engine_spread [arrival_spread [lsearch -all -inline -glob -index 1 $arrivals $engine/*]]
  if {$engine_spread eq ""} {
    give_up "no register clock pin of $skew_clock in $engine has an arrival"
  }
  lassign $engine_spread count engine_skew
  lappend engine_skews "$engine [ps $engine_skew] ps over $count"
  set engine_skew_worst [expr {max($engine_skew_worst, $engine_skew)}]
}

# CLOCK SLEW
# Every pin of the clock network: tree buffers, gates, muxes, register and macro clock pins.
set clock_pins 0
set slew_worst 0.0
set slew_worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  incr clock_pins
  set slew [sta::time_ui_sta [get_property $pin slew_max]]
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_worst_pin [get_full_name $pin]
  }
}

# A clock-path limit, if the SDC sets one, binds every clock-network pin; with several, the lowest.
set slew_over 0
set slew_limit ""
if {[llength $clock_slew_limits] > 0} {
  set slew_limit [sta::time_ui_sta [tcl::mathfunc::min {*}[dict values $clock_slew_limits]]]
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && [sta::time_ui_sta [get_property $pin slew_max]] > $slew_limit} {
      incr slew_over
    }
  }
  set slew_rule "limit [ps $slew_limit] ps from set_max_transition on [lsort -unique [dict keys $clock_slew_limits]]"
} else {
  set slew_rule "the SDC sets no clock-path transition limit in this mode, so slew is only reported"
}

# VERDICT
puts [format "FLAT %s %s setup WNS %s ps TNS %s ps, hold WNS %s ps TNS %s ps" $mode $corner \
  [ps $setup] [ps $setup_tns] [ps $hold] [ps $hold_tns]]
puts [format "FLAT %s %s skew of %s %s ps over %d sinks (%d flip-flops, %d SRAM clock pins), within engines %s" \
  $mode $corner $skew_clock [ps $skew] $sink_count $flop_count $macro_count [join $engine_skews ", "]]
puts "FLAT $mode $corner earliest $earliest latest $latest"
if {!$without_parasitics} {
  puts "FLAT $mode $corner parasitics: $unannotated drivers short of them, $open_outputs open outputs without a net, $stitched_nets nets across an engine edge stitched"
}
puts [format "SLEW %s %s worst %s ps at %s, %d clock-network pins, %d over (%s)" $mode $corner \
  [ps $slew_worst] $slew_worst_pin $clock_pins $slew_over $slew_rule]
set channel [open $report_dir/$name.tsv w]
puts $channel [join [list $mode $corner [ps $setup] [ps $setup_tns] [ps $hold] [ps $hold_tns] [ps $skew] \
  [ps $engine_skew_worst] [ps $slew_worst] [expr {$slew_limit eq "" ? "none" : [ps $slew_limit]}] $slew_over \
  $unannotated $without_parasitics] "\t"]
close $channel

set failures {}
if {$without_parasitics} {
  lappend failures "no parasitics (FLAT_NO_SPEF=1)"
}
if {$unannotated > 0} {
  lappend failures "$unannotated drivers without full parasitics, see $report_dir/$name.parasitics.rpt"
}
if {$setup < 0} {
  lappend failures "setup WNS [ps $setup] ps"
}
if {$hold < 0} {
  lappend failures "hold WNS [ps $hold] ps"
}
if {$skew > $hierarchy_skew_limit} {
  lappend failures "skew [ps $skew] ps over [ps $hierarchy_skew_limit] ps across the hierarchy"
}
if {$engine_skew_worst > $engine_skew_limit} {
  lappend failures "skew [ps $engine_skew_worst] ps over [ps $engine_skew_limit] ps within an engine"
}
if {$clock_pins == 0} {
  lappend failures "no clock-network pin found"
}
if {$slew_over > 0} {
  lappend failures "$slew_over clock-network pins over [ps $slew_limit] ps of slew"
}
if {[llength $failures] > 0} {
  give_up [join $failures ", "]
}
puts "FLAT PASS $mode $corner"
