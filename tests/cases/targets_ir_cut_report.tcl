# The top's report cut off in the middle, as a run that was stopped while writing it leaves it.
set damaged $out/xtp_top_cut.json
set file [open [dict get $reports xtp_top]]
set text [read $file]
close $file
set file [open $damaged w]
puts -nonewline $file [string range $text 0 [expr {[string length $text] / 2}]]
close $file
dict set reports xtp_top $damaged
