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

# The functional SDC holds test_mode and scan_en low, so the scan enable nets are constant there
# and a fanout over the limit on them shows only with the two free, as in the shift mode. A clock gate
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

# WEAK STAGES
# Setup repair acts only below its margin, so a path just above it keeps every weak cell that
# placement left on it: on the recorded run an sg13g2_nand4_1 with 0.91 ns of output slew and an
# sg13g2_nand3_1 with 1.31 ns. The drivers on the worst setup paths whose output slew or cell
# delay is over the limits below are found from the report of those paths, each with the
# endpoint of the worst path through it.
proc weak_stages {} {
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count $::weak_stage_paths -endpoint_path_count 1 \
      -slack_max $::weak_stage_slack -fields {slew cap fanout} -digits 4
  }
  set stages [dict create]
  foreach path [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    if {![regexp -line {^Path Group: (\S+)} $path -> group] || $group ni $clocks} continue
    set data [lindex [split [string map [list "data arrival time" \x01] $path] \x01] 0]
    set drivers {}
    set endpoint ""
    foreach line [split $data \n] {
      if {![regexp {[\^v] (\S+) \((\S+)\)$} $line -> pin cell]} continue
      set endpoint $pin
      if {$cell in {in out} || [string match RM_* $cell]} continue
      if {[regexp {^\s+\d+\s+[-0-9.]+\s+([-0-9.]+)\s+([-0-9.]+)\s} $line -> slew delay] &&
          ($slew > $::weak_stage_slew || $delay > $::weak_stage_delay)} {
        lappend drivers $pin $cell $slew $delay
      }
    }
    foreach {pin cell slew delay} $drivers {
      if {![dict exists $stages $pin]} { dict set stages $pin [list $endpoint $cell $slew $delay] }
    }
  }
  return $stages
}

# The same cell at each larger drive that the kit has and repair may use
proc larger_sizes {master} {
  if {![regexp {^(.+)_(\d+)$} $master -> stem drive]} { return {} }
  set sizes {}
  foreach size {2 4 8 16} {
    set name ${stem}_$size
    if {$size <= $drive || $name in $::repair_dont_use} continue
    if {[[ord::get_db] findMaster $name] ne "NULL" && [llength [get_lib_cells -quiet */$name]]} { lappend sizes $name }
  }
  return $sizes
}

proc stage_figures {endpoint} {
  return [list [get_property [sta::find_pin $endpoint] slack_max] [worst_slack -max] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# A change is kept when its endpoint gains at least a picosecond and the block's worst slack,
# slew and load violations are no worse.
proc stage_gain {after before} {
  lassign $after slack worst slews loads
  lassign $before slack0 worst0 slews0 loads0
  return [expr {$slack > $slack0 + 0.001 && $worst >= $worst0 - 0.0001 && $slews <= $slews0 && $loads <= $loads0}]
}

# After a split the driver's extracted wire no longer fits either net, so both are estimated
# from placement until the next extraction.
proc estimate_split {driver} {
  set nets [list [get_nets -of_objects $driver]]
  foreach load [get_pins -of_objects [lindex $nets 0] -filter "direction==input"] {
    set cell [get_property [$load instance] ref_name]
    if {$cell in $::weak_stage_buffers} {
      lappend nets [get_nets -of_objects [get_pins -of_objects [$load instance] -filter "direction==output"]]
    }
  }
  foreach net $nets {
    est::estimate_parasitic_net $net
  }
  sta::delays_invalid
}

# Each weak stage takes the size of its cell that gives its endpoint the most slack, and a buffer
# after it where no size brings its slew under the limit. Sizing a cell loads its own driver
# more, so the paths are read again after each round and that driver can follow.
proc strengthen_weak_stages {} {
  set tried [dict create]
  set changed 0
  for {set round 0} {$round < $::weak_stage_rounds} {incr round} {
    set stages [weak_stages]
    set count 0
    dict for {name entry} $stages {
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      lassign $entry endpoint master slew delay
      set pin [sta::find_pin $name]
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isDoNotTouch] || [$inst isDoNotTouch] || [$net getSigType] ne "SIGNAL" ||
          [llength [$net getBTerms]]} continue
      set cell [$pin instance]
      set before [stage_figures $endpoint]
      # An earlier change on a shared stage can have lifted this endpoint already
      if {[lindex $before 0] >= $::weak_stage_slack} continue

      # Sizes
      set best $before
      set choice $master
      foreach size [larger_sizes $master] {
        replace_cell $cell $size
        set figures [stage_figures $endpoint]
        if {[stage_gain $figures $best]} {
          set best $figures
          set choice $size
        }
      }
      if {[get_property $cell ref_name] ne $choice} { replace_cell $cell $choice }

      # A buffer where the cell has no size left that meets the slew limit
      set buffer ""
      if {[get_property $pin slew_max] > $::weak_stage_slew} {
        lassign [$iterm getAvgXY] found x y
        set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set name_base "stage_buffer_[incr ::weak_stage_buffer_count]"
        insert_buffer -buffer_cell [lindex $::weak_stage_buffers 0] -net [get_nets -of_objects $pin] \
          -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name_base -net_name ${name_base}_net
        set created ""
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
          if {[get_property [$load instance] ref_name] in $::weak_stage_buffers} { set created [$load instance] }
        }
        estimate_split $pin
        set kept ""
        foreach size $::weak_stage_buffers {
          replace_cell $created $size
          set figures [stage_figures $endpoint]
          if {[stage_gain $figures $best]} {
            set best $figures
            set kept $size
          }
        }
        if {$kept eq ""} {
          remove_buffers [get_full_name $created]
          est::estimate_parasitic_net [get_nets -of_objects $pin]
          sta::delays_invalid
        } else {
          replace_cell $created $kept
          set buffer " and [get_full_name $created] ($kept)"
        }
      }
      if {$choice ne $master || $buffer ne ""} {
        incr count
        puts [format "closure: %s %s, slew %.3f ns, delay %.3f ns: %s%s, %s %.3f to %.3f ns" $name $master $slew $delay \
          $choice $buffer $endpoint [lindex $before 0] [lindex $best 0]]
      }
    }
    incr changed $count
    if {!$count} break
  }
  return $changed
}
set weak [dict size [weak_stages]]
puts "closure: $weak weak stages on the worst setup paths"

# A round that finds nothing to mend passes the database on unchanged.
if {[dict get $figures setup_wns] >= 0 && [dict get $figures hold_wns] >= 0 &&
    [dict get $figures slew] == 0 && [dict get $figures capacitance] == 0 && $test_fanout == 0 && $weak == 0} {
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

# The scan enable nets are constant in the functional mode and switch in the shift mode, so
# slew, load and fanout are repaired with test_mode and scan_en free, on the extracted wires. The
# key clear nets come from the test-entry flops and are repaired in either mode.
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

# The nets of cells that this round's repair added have no extracted wires, so they are estimated
# from placement before the weak stages are read. A fanout buffer that repair hung on 268 fF
# looked unloaded without this and kept 0.86 ns of slew on a trial.
foreach inst [$block getInsts] {
  if {[dict exists $before inst [$inst getName]] || [[$inst getMaster] getName] eq $antenna_diode} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { est::estimate_parasitic_net [get_nets -of_objects [sta::find_pin [$iterm getName /]]] }
  }
}
sta::delays_invalid

# Weak stages, setup and hold repair count as one step, since the first two may spend hold slack
# that the hold repair then restores.
puts "closure: [strengthen_weak_stages] weak stages strengthened"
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
