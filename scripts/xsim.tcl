proc fail {message} {
  puts "XSIM FAIL $message"
  exit 1
}

# BLOCK_ID is the value that the ID register reads in the netlist's revision (0x54535201 in the
# base, 0x54535202 in the ECO revision).
if {[llength $argv] ni {2 3}} {
  fail "usage: tclsh scripts/xsim.tcl NETLIST RUN_FOLDER ?BLOCK_ID?"
}
lassign $argv netlist run block_id
if {$block_id eq ""} { set block_id 0x54535201 }
if {![string is wideinteger -strict $block_id] || $block_id < 0 || $block_id > 0xffffffff} {
  fail "BLOCK_ID $block_id is not a 32-bit number"
}
if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $run

# NETLIST
# Flops and macros are renamed to the wrappers of tb/xsim/xsim_cells.sv. Nothing else changes.
if {[catch {open $netlist} channel]} {
  fail "cannot read $netlist"
}
set text [read $channel]
close $channel

set cells [regexp -all -line {^\s*(?:sg13g2_|RM_IHPSG13_)\w+\s} $text]
set flops [regsub -all -line {^(\s*)(sg13g2_s?dfrbpq?_[12])(\s)} $text {\1xsim_\2\3} text]
set macro_types {}
foreach {match type} [regexp -all -inline -line {^\s*(RM_IHPSG13_\w+)\s} $text] {
  lappend macro_types $type
}
set macro_types [lsort -unique $macro_types]
set macros [regsub -all -line {^(\s*)(RM_IHPSG13_\w+)(\s)} $text {\1xsim_\2\3} text]
if {[regexp {(?:^|\W)(sg13g2_(?:s?df|dl[hl])\w*)\s} $text -> type]} {
  fail "$type was left without an output delay"
}
if {$flops == 0} {
  fail "no flop found in $netlist"
}

set channel [open $run/netlist.v w]
puts -nonewline $channel $text
close $channel
puts "XSIM netlist $netlist: $cells cells, $flops flops, $macros macros"

# COMPILE
set sram $kit/sg13g2_sram/verilog
set sources [list tb/xsim/tsr_xsim_tb.sv tb/xsim/xsim_cells.sv $run/netlist.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v]
foreach type $macro_types {
  lappend sources $sram/$type.v
}

# FUNCTIONAL selects the SRAM models without timing checks.
set start [clock milliseconds]
if {[catch {exec iverilog -g2012 -DFUNCTIONAL -s tsr_xsim_tb -Ptsr_xsim_tb.BLOCK_ID=[expr {$block_id}] -o $run/tsr_xsim.vvp {*}$sources \
              > $run/compile.log 2>@1}]} {
  set channel [open $run/compile.log]
  puts [join [lrange [lsearch -all -inline [split [read $channel] \n] *error*] 0 19] \n]
  close $channel
  fail "iverilog could not compile $netlist, see $run/compile.log"
}
set compiled [clock milliseconds]

# SIMULATE
set status [catch {exec timeout 1800 vvp -n $run/tsr_xsim.vvp > $run/sim.log 2>@1}]
set finished [clock milliseconds]
puts [format "XSIM compile %.0f s, simulation %.0f s" [expr {($compiled - $start) / 1000.0}] \
  [expr {($finished - $compiled) / 1000.0}]]

set channel [open $run/sim.log]
set log [read $channel]
close $channel
foreach line [split $log \n] {
  if {[string match "XSIM*" $line]} { puts $line }
}
if {$status != 0} {
  fail "vvp ended with an error, see $run/sim.log"
}
if {[regexp -line {^XSIM FAIL} $log]} {
  exit 1
}
if {![regexp -line {^XSIM PASS$} $log]} {
  fail "the run ended without a result, see $run/sim.log"
}
