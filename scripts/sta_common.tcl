proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Each script sets failure_prefix to its own verdict words, e.g. "FLAT FAIL func SS".
proc give_up {message} {
  puts "$::failure_prefix: $message"
  exit 1
}

# ASAP7 LIBRARIES
# Every Vt flavour of the kit at the corner, in the releases that the flow reads, and the SRAMs'
# typical views, which the SDC derates. The ICG's falling arc carries a condition that disables its
# default arc, so a gate held open by scan_en would pass no rising edge and leave its registers
# untimed in shift mode. A copy of each sequential view without that condition is written as
# copy_prefix followed by the view's file name, and read instead.
proc read_asap7_libraries {lib_dir corner copy_prefix} {
  suppress_msg 1111 1140 1212
  foreach flavour {RVT LVT SLVT} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_$release.lib*]
      if {[llength $found] != 1} {
        give_up "[llength $found] Liberty files for $family $flavour $corner"
      }
      set library [lindex $found 0]
      if {$family eq "SEQ"} {
        set channel [open $library]
        set text [read $channel]
        close $channel
        if {[regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
          give_up "no conditional ICG arc in $library"
        }
        set library $copy_prefix[file tail $library]
        set channel [open $library w]
        puts -nonewline $channel $text
        close $channel
      }
      read_liberty $library
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
}

# PARASITIC ANNOTATION
# The list of drivers short of parasitics, also kept in a file
proc annotation_report {path} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set channel [open $path w]
  puts $channel $report
  close $channel
  return $report
}

# CLOCK EDGE AT A LEVEL'S CLOCK PORT
# Views are measured, and their hand-off SDC and the abstract check timed, with the edge that the clock
# port sees where the level is used. The top takes the chip's edge. The engines' clock pins see 14 to 44 ps
# at SS and 8 to 40 ps at FF in release 1.2's top, and the engine's tree moves by 0.23 ps for each ps of
# edge, so views at the middle of those ranges are within 3.7 ps of every engine. Release 1.2 measured the
# engine at 50 ps, which put its tree 7.5 to 7.9 ps late for the engines with the sharpest edges.
proc clock_port_transition {level corner} {
  set corner [string map {slow SS typical TT fast FF} $corner]
  return [dict get {
    cls_engine {SS 30 TT 27 FF 24}
    coati_cls {SS 50 TT 35 FF 25}
  } $level $corner]
}
