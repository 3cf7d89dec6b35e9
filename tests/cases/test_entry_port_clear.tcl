source flow/$::env(DESIGN)/setup.tcl
source flow/lib/flow.tcl
load_kit
read_verilog $::env(CASE_NETLIST)
link_design $design

# The core clear's gate takes the test_mode pin where it took the synchronizer's output, as a
# clear without a synchronizer is built, so scripts/check_test_entry.tcl must fail the core
# clear's sources and timing and pass the fabric clear.
set block [ord::get_db_block]
set test_mode [$block findNet test_mode]
set clear [$block findNet key_clear_core]
if {$test_mode eq "NULL" || $clear eq "NULL"} { error "no net test_mode or key_clear_core in $::env(CASE_NETLIST)" }

proc is_flop {inst} { return [string match sg13g2_*df* [[$inst getMaster] getName]] }

# Gate inputs in the fan-in of key_clear_core that flops drive, and those flops
set inputs {}
set queue [list $clear]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set driver [[lindex $queue $index] getFirstOutput]
  if {$driver eq "NULL" || [is_flop [$driver getInst]]} continue
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [[$iterm getNet] getFirstOutput]
    if {$source ne "NULL" && [is_flop [$source getInst]]} {
      dict lappend inputs [[$source getInst] getName] $iterm
    } else {
      lappend queue [$iterm getNet]
    }
  }
}

# The synchronizer's output flop is the one that drives the D of the other (armed)
set entry_flops {}
foreach name [dict keys $inputs] {
  set q [[[$block findInst $name] findITerm Q] getNet]
  foreach other [dict keys $inputs] {
    if {$other ne $name && [[[$block findInst $other] findITerm D] getNet] eq $q} { lappend entry_flops $name }
  }
}
if {[llength $entry_flops] != 1} { error "not one flop of key_clear_core's fan-in drives another: [dict keys $inputs]" }
set moved {}
foreach iterm [dict get $inputs [lindex $entry_flops 0]] {
  $iterm disconnect
  $iterm connect $test_mode
  lappend moved [$iterm getName /]
}
puts "moved from [lindex $entry_flops 0] to test_mode: [join $moved {, }]"
write_verilog $::env(CASE_OUT)
