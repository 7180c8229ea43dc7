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

# An input that a case leaves whole is linked into its folder.
proc link_file {path target} {
  file mkdir [file dirname $path]
  file delete $path
  file link -symbolic $path [file normalize $target]
}

# MOVED PARTITION
# u_channel1 moves 10 um east, so that the channel west of it widens past 40 um.
set text [read_file [dict get $inputs top_def]]
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> unit
if {![regexp {(- u_channel1 sync_channel \+ \w+ \( )(-?\d+)( -?\d+ \))} $text whole head x tail]} {
  error "no u_channel1 in [dict get $inputs top_def]"
}
write_file $folder/moved/final.def [string map [list $whole "$head[expr {$x + 10 * $unit}]$tail"] $text]

# LOST RESET NETWORK
# The release register of the cfg reset takes another name, so that the
# network has no register to be found from.
set text [read_file [dict get $inputs top_netlist]]
set count [regsub {\\u_cfg_reset\.released(\$\S* )} $text {\\u_cfg_reset.held\1} renamed]
if {$count != 1} {
  error "$count cfg release registers in [dict get $inputs top_netlist]"
}
write_file $folder/lost/final.v $renamed
foreach corner {slow fast} {
  link_file $folder/lost/$corner.spef [format [dict get $inputs top_spef] $corner]
}

# PARASITICS
# The top's parasitics keep only their first net, and in a second copy
# the clk_core tree's wires get fifty times their resistance.
foreach corner {slow fast} {
  set path [format [dict get $inputs top_spef] $corner]
  set text [read_file $path]
  set first [string first "\n*D_NET" $text]
  set end [string first "\n*END" $text $first]
  if {$first < 0 || $end < 0} {
    error "no nets in $path"
  }
  write_file $folder/bare/$corner.spef [string range $text 0 [expr {$end + 5}]]

  set clock_nets {}
  foreach {whole index name} [regexp -all -inline -line {^\*(\d+) (clknet\S*clk_core\S*|clk_core)$} $text] {
    dict set clock_nets *$index 1
  }
  if {[dict size $clock_nets] == 0} {
    error "no clk_core nets in $path"
  }
  set lines {}
  set scaling 0
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^\*D_NET (\S+)} $line -> net]} {
      set scaling [dict exists $clock_nets $net]
    } elseif {[string match {\*RES*} $line] || [string match {\*CAP*} $line] || [string match {\*END*} $line]} {
      set section $line
    } elseif {$scaling && $section eq "*RES" && [regexp {^(\d+ \S+ \S+) (\S+)$} $line -> head ohms]} {
      set line "$head [expr {$ohms * 50.0}]"
    }
    lappend lines $line
  }
  write_file $folder/slow_clock/$corner.spef [join $lines \n]
}
link_file $folder/bare/final.v [dict get $inputs top_netlist]
link_file $folder/slow_clock/final.v [dict get $inputs top_netlist]

# RESET FROM A SCAN FLOP
# In the partition, the 11th flop of chain 0 takes its reset from the
# output of the 6th, which toggles while the chain shifts.
set chains [read_file [dict get $inputs partition_chains]]
foreach position {5 10} {
  if {![regexp -line "^0 $position \\S+ (\\S+)$" $chains -> flop($position)]} {
    error "chain 0 has no flop at $position"
  }
}
set text [read_file [dict get $inputs partition_netlist]]
set start(5) [string first "\\$flop(5) " $text]
set start(10) [string first "\\$flop(10) " $text]
if {$start(5) < 0 || $start(10) < 0} {
  error "chain 0 flops missing in [dict get $inputs partition_netlist]"
}
set end [string first ";" $text $start(5)]
regexp {\.Q\(([^)]+)\)} [string range $text $start(5) $end] -> toggling
set end [string first ";" $text $start(10)]
set cell [string range $text $start(10) $end]
if {[regsub {\.RESET_B\([^)]+\)} $cell ".RESET_B($toggling)" damaged] != 1} {
  error "$flop(10) has no reset pin"
}
write_file $folder/chain/final.v [string replace $text $start(10) $end $damaged]

# UNRESET OUTPUT
# out_valid loses its reset value.
set text [read_file [dict get $inputs readout]]
if {[regsub {(if \(!rst_n\) begin\n)\s*out_valid <= 1'b0;\n} $text {\1} damaged] != 1} {
  error "no reset of out_valid in [dict get $inputs readout]"
}
write_file $folder/rtl/readout.sv $damaged

# MASK OF A STOPPED CHANNEL
# Every channel's beat is zero while channel 0 is out of the mask, so that a
# stop of channel 0 blanks the other channels too.
set text [read_file [dict get $inputs readout]]
if {[regsub {if \(!mask\[c\]\) begin} $text {if (!mask[c] || !mask[0]) begin} damaged] != 1} {
  error "no mask test in [dict get $inputs readout]"
}
write_file $folder/stopped/readout.sv $damaged
