source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/lib/flow.tcl
load_kit_corners
set input [expr {[info exists ::env(CLOSURE_IN)] ? $::env(CLOSURE_IN) : "droute"}]
set output [expr {[info exists ::env(CLOSURE_OUT)] ? $::env(CLOSURE_OUT) : "closure"}]
read_stage $input.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -]
# Each corner's parasitics as sign-off reads them (flow/extract.tcl)
foreach corner [dict keys $corners] {
  read_spef -corner $corner [stage_file ${input}_$corner.spef]
}
set block [ord::get_db_block]

# Every net's pins and every cell's place and size before the changes
proc layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set state net [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  }
  return $state
}
set before [layout_state]
report_clock_slack ${output}_before
file delete -force [report_file $output.steps.rpt]
set figures [step_figures]

# The functional SDC holds test_mode and scan_en low, so their nets are constant there and a
# fanout over the limit on them shows only with the two free, as in the shift mode. A clock gate
# cloned by placement repair gave one scan enable buffer a ninth load on the first build.
set test_ports [get_ports [list test_mode $scan_enable_port]]
# Antenna diodes count as load, not as fanout, as in sign-off, so each violator that STA reports
# is counted again without them.
proc test_fanout_violations {} {
  unset_case_analysis $::test_ports
  set report [with_output_to_variable text { report_check_types -max_fanout -violators }]
  set_case_analysis 0 $::test_ports
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s.*\(VIOLATED\)} $line -> name limit]} continue
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    set loads 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getIoType] eq "INPUT" && [[[$load getInst] getMaster] getName] ne $::antenna_diode} { incr loads }
    }
    incr loads [llength [[$iterm getNet] getBTerms]]
    if {$loads > $limit} {
      puts "closure: $name drives $loads pins with the test controls free, at most $limit"
      incr count
    }
  }
  return $count
}
set test_fanout [test_fanout_violations]
puts "closure: $test_fanout pins over the fanout limit with the test controls free"

# A round that finds nothing to mend passes the database on unchanged.
if {[dict get $figures setup_wns] >= 0 && [dict get $figures hold_wns] >= 0 &&
    [dict get $figures slew] == 0 && [dict get $figures capacitance] == 0 && $test_fanout == 0} {
  puts "closure: nothing to repair on the extracted wires"
  write_db [stage_file $output.odb]
  exit
}

# The reset trees were planned at placement and timed since, so repair here may only check them.
set reset_nets [lmap net [$block getNets] {
  if {![string match reset_tree_* [$net getName]]} continue
  get_nets [$net getName]
}]
if {![llength $reset_nets]} { fail "closure: no reset tree nets found" }
set_dont_touch $reset_nets

# CHANGES
# Fill goes first, so that diodes and buffers find room.
remove_fillers
global_route -start_incremental

# Diodes on the nets that still break an antenna ratio after routing
repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
set figures [check_step $output antenna_diodes $figures]

# The functional SDC holds test_mode low, so the key clear nets are constant there and placement
# left them unbuffered. They switch when test mode is entered, so slew, load and fanout are
# repaired with test_mode and scan_en free, on the extracted wires.
unset_case_analysis $test_ports
repair_design -cap_margin $closure_cap_margin

# repair_design judges each net on its own estimate, so it misses a long routed wire behind a
# small driver (an sg13g2_a221oi_1 on 126 fF, 2.54 ns, on a trial). Every driver whose net
# still breaks a slew or load limit on the extracted wires gets a buffer beside it.
puts "closure: [buffer_overloaded_drivers $closure_driver_buffer] drivers buffered on extracted wires"
set_case_analysis 0 $test_ports
set figures [check_step $output repair_design $figures]

# Timing on the extracted wires, as after the tree
set_case_analysis 0 [get_ports $scan_enable_port]
# Setup and hold repair count as one step, since setup repair may spend hold slack that the
# hold repair then restores.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
set figures [check_step $output repair_timing $figures]
# Timing repair may clone a gate onto a test control net again.
set test_fanout [test_fanout_violations]
if {$test_fanout > 0} {
  unset_case_analysis $test_ports
  repair_design -cap_margin $closure_cap_margin
  set_case_analysis 0 $test_ports
  puts "closure: test control fanout repaired again, $test_fanout pins over before, [test_fanout_violations] after"
}
detailed_placement
global_connect

# Wires of every net whose pins changed, moved or were resized are taken out and routed again.
set after [layout_state]
set moved {}
dict for {name place} [dict get $after inst] {
  if {![dict exists $before inst $name] || [dict get $before inst $name] ne $place} {
    lappend moved [$block findInst $name]
  }
}
set dirty [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] 1 }
  }
}
dict for {name pins} [dict get $after net] {
  if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} { dict set dirty $name 1 }
}
foreach name [dict keys $dirty] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "closure: [llength $moved] cells added, moved or resized, [dict size $dirty] nets routed again"
global_route -end_incremental -allow_congestion

# ROUTING
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -droute_end_iter $route_iterations -output_drc [report_file $output.drc.rpt] -verbose 1
puts "nets with antenna violations after closure: [check_antennas -report_file [report_file $output.antenna.rpt]]"

# CHECKS
check_supplies {VDD VSS}
write_db [stage_file $output.odb]
