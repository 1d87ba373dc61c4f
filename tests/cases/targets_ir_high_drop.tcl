# The slice's report with its VDD drop raised to 2.5%, which alone is 3.125% at 1.25 times.
set damaged $out/xtp_slice_high_drop.json
set file [open [dict get $reports xtp_slice]]
set text [read $file]
close $file
if {![regsub {("name": *"drop/VDD"[^\}]*"text": *")[0-9.eE+-]+} $text {\12.5} text]} {
    error "no drop/VDD item to damage in [dict get $reports xtp_slice]"
}
set file [open $damaged w]
puts -nonewline $file $text
close $file
dict set reports xtp_slice $damaged
