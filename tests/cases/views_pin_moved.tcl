# A copy of the abstract has pix_valid on the south edge in place of the north edge.
set file [open $abstract_lef]
set text [read $file]
close $file
set start [string first "PIN pix_valid\n" $text]
set end [string first "END pix_valid" $text $start]
set pin [string range $text $start $end]
regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $pin rect x1 y1 x2 y2
set moved [string map [list $rect "RECT $x1 0 $x2 [expr {$y2 - $y1}]"] $pin]
set abstract_lef [file join $::env(CHECK_SCRATCH) views_pin_moved.lef]
set file [open $abstract_lef w]
puts -nonewline $file [string replace $text $start $end $moved]
close $file
