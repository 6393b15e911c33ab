source [file join [file dirname [info script]] flat_load.tcl]

# SINKS
# Every register clock pin and every clock pin of an SRAM, with the latest
# arrival of the rising edge at the pin. all_registers leaves clock gates
# out, and finds only the read clock of a bank.
set report [open $::env(FLAT_REPORT) w]
foreach clock $::env(FLAT_CLOCKS) {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock] && $clock in [get_property [get_property $pin clocks] name]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  if {![dict size $sinks]} {
    error "$clock reaches no register"
  }

  set arrivals {}
  dict for {name pin} $sinks {
    lappend arrivals [list [get_property $pin arrival_max_rise] $name]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  foreach arrival $arrivals {
    puts $report [format "%s %.1f %s" $clock {*}$arrival]
  }
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  puts [format "CLOCK %s sinks %d earliest %.1f %s latest %.1f %s" $clock [llength $arrivals] $earliest $first $latest $last]
}
close $report
