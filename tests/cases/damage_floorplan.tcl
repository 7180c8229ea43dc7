lassign $argv good folder
set file [open $good]
set text [read $file]
close $file

proc write_case {folder name text} {
  set file [open $folder/$name.def w]
  puts -nonewline $file $text
  close $file
}

# MIRRORED MEMORY
# The delay line is flipped, so that its pins face north, away from the logic.
set count [regsub {(- \S*u_delay_line\S* \S+ \+ FIXED \( -?\d+ -?\d+ \)) N ;} $text {\1 FS ;} mirrored]
if {$count != 1} {
  error "no delay line in $good"
}
write_case $folder mirrored_memory $mirrored

# MISPLACED PIN
# ring_in_valid moves from the west edge to the east edge.
regexp {DIEAREA \( \d+ \d+ \) \( (\d+) \d+ \)} $text -> die_right
if {![regexp {(- ring_in_valid \+ NET [^;]*\+ FIXED \( )(\d+)( \d+ \))} $text -> head x tail]} {
  error "no ring_in_valid pin in $good"
}
set moved [string map [list "$head$x$tail" "$head[expr {$die_right - $x}]$tail"] $text]
write_case $folder misplaced_pin $moved

# BROKEN CHAIN
# The first flop of chain 0, as the stitching wrote it beside the DEF, loses
# its scan input, wherever the input buffer of scan_in[0] leaves it.
set file [open [file join [file dirname $good] scan_chains.txt]]
regexp -line {^0 0 \S+ (\S+)$} [read $file] -> first
close $file
set token "( [string map {[ \\[ ] \\]} $first] SCD )"
set at [string first $token $text]
if {$at < 0} {
  error "chain 0 has no first flop in $good"
}
set broken [string replace $text $at [expr {$at + [string length $token]}]]
write_case $folder broken_chain $broken
