# The setup value of mac0_rx_sof for a rising input moves 50 ps later, ten times the check's
# tolerance, so scripts/check_handoff.tcl must fail the view's timing at that port.
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

set start [string first "    pin(\"mac0_rx_sof\") \{" $text]
set setup [string first "timing_type : setup_rising;" $text $start]
set end [string first "\n    \}\n" $text $start]
if {$start < 0 || $setup < 0 || $setup > $end} {
  puts "no setup arc of mac0_rx_sof in $source"
  exit 1
}
if {![regexp -indices -start $setup {rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> place]} {
  puts "no rising setup value of mac0_rx_sof in $source"
  exit 1
}
lassign $place first last
set value [string range $text $first $last]
set moved [format %.5f [expr {$value + 0.050}]]
set text [string replace $text $first $last $moved]
puts "mac0_rx_sof setup_rising rise $value -> $moved"

set channel [open $target w]
puts -nonewline $channel $text
close $channel
