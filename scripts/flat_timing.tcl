source [file join [file dirname [info script]] common.tcl]
set mode $::env(MODE)
set corners {slow fast}

load_flat $mode $corners

# WORST SLACK
# Every path group counts: the clocks, the crossings' bounds and the
# reset pins' recovery and removal.
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      judge 0 [format "%-5s %-5s %-4s no path timed" $check $mode $corner]
      continue
    }
    set slack [get_property $worst slack]
    set failing [llength [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                            -group_path_count 100000 -endpoint_path_count 1]]
    set clock [get_property $worst endpoint_clock]
    set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    judge [expr {$slack >= 0.0}] [format "%-5s %-5s %-4s worst %7.3f ns, %d failing endpoints, worst %s to %s (%s)" \
                                    $check $mode $corner $slack $failing [get_full_name [get_property $worst startpoint]] \
                                    [get_full_name [get_property $worst endpoint]] $clock]
  }
}
finish
