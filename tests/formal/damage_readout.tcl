lassign $argv good damaged

set file [open $good]
set text [read $file]
close $file

# UNWRITTEN HEAD
# The readout queue leaves reset holding one entry, so that the head's start
# time is read before any boundary has written it.
if {[regsub {(if \(!rst_n\) begin\n(?:[^\n]*\n){3}\s*queue_count <= )'0;} $text {\12'd1;} text] != 1} {
  error "no reset of queue_count in $good"
}

file mkdir [file dirname $damaged]
set file [open $damaged w]
puts -nonewline $file $text
close $file
