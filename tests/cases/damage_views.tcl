set folder [lindex $argv 0]
set inputs [lrange $argv 1 end]
file mkdir $folder

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_file {path text} {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# A view folder is linked file by file, so that a case replaces one view.
proc link_views {source target} {
  file mkdir $target
  foreach path [glob -directory $source *.lef *.lib *.sdc] {
    set link $target/[file tail $path]
    file delete $link
    file link -symbolic $link [file normalize $path]
  }
}

# MOVED PIN
# out_valid leaves the top's north edge for the south edge, at the same x.
set views [dict get $inputs top_views]
link_views $views $folder/moved_pin
set text [read_file $views/ditchling_sync.lef]
set start [string first "  PIN out_valid\n" $text]
set end [string first "  END out_valid\n" $text $start]
if {$start < 0 || $end < 0} {
  error "no pin out_valid in $views/ditchling_sync.lef"
}
set pin [string range $text $start $end]
if {[regsub {RECT  (\S+) \S+ (\S+) (\S+) ;} $pin {RECT  \1 0 \2 0.72 ;} moved] != 1} {
  error "out_valid has no single shape in $views/ditchling_sync.lef"
}
file delete $folder/moved_pin/ditchling_sync.lef
write_file $folder/moved_pin/ditchling_sync.lef [string replace $text $start $end $moved]

# LOST SETUP ARC
# The partition's slow model loses the setup arc of pair_ready, the ready
# group's only port.
set views [dict get $inputs partition_views]
link_views $views $folder/lost_arc
set text [read_file $views/sync_channel_slow.lib]
set start [string first "    pin(\"pair_ready\") \{" $text]
set arc [string first "timing_type : setup_rising;" $text $start]
set open [string last "      timing() \{" $text $arc]
set close [string first "\n      \}\n" $text $arc]
if {$start < 0 || $arc < 0 || $open < $start || $close < 0} {
  error "no setup arc of pair_ready in $views/sync_channel_slow.lib"
}
file delete $folder/lost_arc/sync_channel_slow.lib
write_file $folder/lost_arc/sync_channel_slow.lib [string replace $text $open [expr {$close + 8}] ""]
