source [file join [file dirname [info script]] common.tcl]
set corners {slow fast}

load_flat func $corners

set insertion_limits {clk_smp0 4.6 clk_smp1 4.6 clk_smp2 4.6 clk_smp3 4.6 clk_core 2.7 clk_cfg 4.6}
set skew_limit 0.6

# Early and late arrival of a clock's rising edge at a pin, or nothing.
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp -line "^\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# SINKS
# The registers of each clock and the clock pins of the memories, at both
# levels; clock gates pass the clock on and are no sinks.
set memory_pins {}
foreach cell [get_cells -quiet -hierarchical -filter "is_memory == 1" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lappend memory_pins $pin
    }
  }
}
set memory_names [lmap pin $memory_pins {get_full_name $pin}]
judge [expr {[llength $memory_pins] == 32}] "[llength $memory_pins] memory clock pins, 32 expected (two on each of 16 memories)"

set claimed [dict create]
dict for {clock limit} $insertion_limits {
  set registers {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ni $memory_names} {
      lappend registers $pin
    }
  }
  set memories [lmap pin $memory_pins {expr {[llength [arrival $pin $clock slow]] == 2 ? $pin : [continue]}}]
  foreach pin $memories {
    dict lappend claimed [get_full_name $pin] $clock
  }
  set sinks [concat $registers $memories]
  if {[llength $registers] == 0} {
    judge 0 "$clock reaches no register"
    continue
  }
  foreach corner $corners {
    set earliest ""
    set latest ""
    set missing 0
    foreach pin $sinks {
      set times [arrival $pin $clock $corner]
      if {[llength $times] != 2} {
        incr missing
        continue
      }
      lassign $times early late
      if {$earliest eq "" || $early < [lindex $earliest 0]} {
        set earliest [list $early [get_full_name $pin]]
      }
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
      }
    }
    if {$missing > 0 || $latest eq ""} {
      judge 0 "$clock $corner: $missing of [llength $sinks] sinks without an arrival"
      continue
    }
    # Skew counts the late against the early arrival, so the derates are in it.
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    judge [expr {$insertion <= $limit && $skew <= $skew_limit}] \
      [format "%-8s %-4s %5d registers %2d memory pins  insertion %.3f ns (limit %.1f) at %s  skew %.3f ns (limit %.1f) from %s" \
         $clock $corner [llength $registers] [llength $memories] $insertion $limit [lindex $latest 1] $skew $skew_limit \
         [lindex $earliest 1]]
  }
}

# Each memory clock pin belongs to exactly one domain.
set stray [lmap pin $memory_pins {expr {[dict exists $claimed [get_full_name $pin]] && [llength [dict get $claimed [get_full_name $pin]]] == 1 ? [continue] : [get_full_name $pin]}}]
judge [expr {[llength $stray] == 0}] "[llength $stray] memory clock pins outside exactly one domain [lrange $stray 0 3]"
finish
