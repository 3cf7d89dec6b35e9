# The pin mac0_rx_tdata[0] moves 0.48 um east, one Metal2 pitch, so scripts/check_handoff.tcl
# must fail the LEF's pins at that port.
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

set start [string first "  PIN mac0_rx_tdata\[0\]\n" $text]
set end [string first "  END mac0_rx_tdata\[0\]\n" $text]
if {$start < 0 || $end < 0 || ![regexp -indices -start $start {RECT +([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $text place x0 y0 x1 y1]
    || [lindex $place 0] > $end} {
  puts "no RECT of mac0_rx_tdata\[0\] in $source"
  exit 1
}
set numbers [lmap range [list $x0 $y0 $x1 $y1] { string range $text {*}$range }]
lassign $numbers a b c d
set rect [format "RECT %.3f %s %.3f %s ;" [expr {$a + 0.48}] $b [expr {$c + 0.48}] $d]
set text [string replace $text {*}$place $rect]
puts "mac0_rx_tdata\[0\] [join $numbers { }] -> $rect"

set channel [open $target w]
puts -nonewline $channel $text
close $channel
