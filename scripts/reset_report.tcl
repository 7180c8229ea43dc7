source [file join [file dirname [info script]] common.tcl]
set mode $::env(MODE)
set corners {slow fast}

load_flat $mode $corners

# In shift, rst_n is timed against the test protocol's timing, which sign-off leaves out.
if {$mode eq "shift"} {
  read_sdc $root/constraints/ditchling_sync.shift_reset.sdc
}

# NETWORKS
# Each network is found from the register that releases it, and holds
# every reset pin that this register reaches through combinational cells:
# the buffers and inverters of the tree and the test bypass multiplexer.
set networks [list core u_core_reset.released* cfg u_cfg_reset.released*]
foreach n {0 1 2 3} {
  lappend networks gate$n u_gate_reset$n.released*
}
foreach n {0 1 2 3} {
  lappend networks chan${n}_core u_power$n.core_release* chan${n}_smp u_channel$n/u_smp_reset_sync.released*
}

# The synchronizers' own stages are reset from the chip reset, or from
# rst_smp_n in a partition, before any network.
set synchronizers {u_core_reset.* u_cfg_reset.* u_gate_reset?.* u_channel?/u_smp_reset_sync.*}

set reset_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set reset_pins [get_full_name $pin] 0
}
judge [expr {[dict size $reset_pins] > 0}] "[dict size $reset_pins] reset pins of registers"

# Each partition port joins a net of the top to a net of the partition.
set inner_nets [dict create]
set outer_nets [dict create]
foreach n {0 1 2 3} {
  foreach pin [get_pins u_channel$n/*] {
    set outer [get_nets -quiet -of_objects $pin]
    set inner [get_nets -quiet [get_full_name $pin]]
    if {$outer ne "" && $inner ne ""} {
      dict lappend inner_nets [get_full_name $outer] $inner
      dict lappend outer_nets [get_full_name $inner] $outer
    }
  }
}

proc network_pins {register} {
  global reset_pins inner_nets outer_nets
  set found {}
  set seen [dict create]
  set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $register -filter "direction == output"]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach key {inner_nets outer_nets} {
      if {[dict exists [set $key] $name]} {
        lappend nets {*}[dict get [set $key] $name]
      }
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      if {[dict exists $reset_pins $load_name]} {
        lappend found $load
        continue
      }
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_sequential] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

proc worst_check {pins delay corner} {
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set covered [dict create]
foreach {network pattern} $networks {
  set registers [get_cells -quiet $pattern]
  if {[llength $registers] != 1} {
    judge 0 "$network: [llength $registers] release registers match $pattern, one expected"
    continue
  }
  set pins [network_pins $registers]
  if {[llength $pins] == 0} {
    judge 0 "$network: [get_full_name $registers] reaches no reset pin"
    continue
  }
  foreach pin $pins {
    dict set covered [get_full_name $pin] 1
  }
  foreach corner $corners {
    set row [format "%-10s %-5s %-4s %5d pins" $network $mode $corner [llength $pins]]
    set ok 1
    foreach {check delay} {recovery max removal min} {
      set path [worst_check $pins $delay $corner]
      if {$path eq ""} {
        append row "  $check not timed"
        set ok 0
        continue
      }
      set slack [get_property $path slack]
      append row [format "  %s %7.3f ns (%s to %s)" $check $slack [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
      if {$slack < 0.0} {
        set ok 0
      }
    }
    judge $ok $row
  }
}

# Every other reset pin must belong to a synchronizer stage.
set stray {}
dict for {name unused} $reset_pins {
  if {[dict exists $covered $name]} {
    continue
  }
  set cell [get_full_name [get_cells -of_objects [get_pins $name]]]
  set stage 0
  foreach pattern $synchronizers {
    if {[string match $pattern $cell]} {
      set stage 1
    }
  }
  if {!$stage} {
    lappend stray $name
  }
}
judge [expr {[llength $stray] == 0}] \
  "[expr {[dict size $reset_pins] - [dict size $covered]}] reset pins outside the 14 networks, [llength $stray] of them outside the synchronizers [lrange $stray 0 4]"
finish
