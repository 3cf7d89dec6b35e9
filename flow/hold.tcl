# HOLD AND SLEW MARGIN ON THE ROUTED DATABASE, ONE CORNER AT A TIME
# The clock tree stage and the closure repair hold with the slow and fast corners loaded in one
# session. Port budgets count from a register's clock pin (the SDC's at_mean_arrival), and with
# both corners loaded that pin's latency is mixed between them, so a path from an input port can
# look met in the flow and miss at sign-off, which times each corner alone. This stage judges
# every hold and removal check in each mode at each corner alone, on the antenna stage's
# extraction, and puts a delay cell in front of every endpoint below the hold margin.
#
# The closure repair buffers a driver only when its net breaks the slew limit, so a long net can
# leave the routed database just under it: the enable of a clock gate in port 0's parser, 870 um
# from its sg13g2_nor2b_1 driver, read 2.453 ns against 2.507 ns on the seventh pass's base, and
# 2.643 ns on the ECO revision, whose routing of the nets over its new cells made it longer.
# Every driver whose pins read a slew above the slew margin's share of the limit (slew_margin
# percent below it) therefore gets a buffer beside it here, so that an ECO's detours stay inside
# the limit.
#
# HOLD_PART=report (HOLD_CORNER, HOLD_SDC, HOLD_LIST, HOLD_STAGE): one corner and one mode's
# endpoints below the margin on HOLD_STAGE (antenna, or hold to check the result), written to
# HOLD_LIST as "pin slack" lines, and the drivers of nets above the slew margin to
# HOLD_LIST.slew as "pin slew" lines. With HOLD_FAIL_BELOW the session fails if the worst hold
# slack is below it, if the worst setup slack is below zero, or if any net is above the slew
# margin.
# HOLD_PART=repair (HOLD_LISTS, HOLD_SLEW_LISTS): a buffer beside each listed driver, then the
# union of the endpoint lists, one delay cell for the endpoints of each net, legalized and routed
# incrementally, written as hold.odb.
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/lib/flow.tcl

set hold_cell sg13g2_dlygate4sd3_1   ;# about 0.3 ns at the fast corner, 0.8 ns at the slow
set slew_margin 20                   ;# percent below each pin's slew limit
set part $::env(HOLD_PART)

if {$part eq "report"} {
  set corner $::env(HOLD_CORNER)
  set corners [dict create $corner [dict get $corners $corner]]
  load_kit_corners
  set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "antenna"}]
  read_db [stage_file $stage.odb]
  set ::clock_tree_built 1
  read_constraints $::env(HOLD_SDC)
  read_spef -corner $corner [stage_file ${stage}_$corner.spef]
  # Hold and removal checks alike, every endpoint below the margin
  # The body runs inside the procedure, so the margin goes in as a value
  with_output_to_variable text [list report_checks -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_margin -format end]
  set channel [open $::env(HOLD_LIST).rpt w]
  puts $channel $text
  close $channel
  set channel [open $::env(HOLD_LIST) w]
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin cell required arrival slack]} continue
    puts $channel "$pin $slack"
    incr count
  }
  close $channel
  # The report's end lines are the only input: a report that lists none while STA finds a
  # worse endpoint has not been read.
  set worst [expr {[sta::worst_slack_cmd min] * 1e9}]
  if {$count == 0 && $worst < $hold_margin} { fail "hold: worst slack $worst ns at $corner but no endpoint read" }
  set mode [file tail $::env(HOLD_SDC)]
  puts "hold: $stage $corner $mode: $count endpoints below $hold_margin ns, worst [format %.3f $worst] ns"
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  puts "hold: $stage $corner $mode: worst setup slack [format %.3f $setup] ns"

  # Slew: every pin of the standard-cell library has one limit (its default_max_transition),
  # and a design limit set here with the margin taken off it makes the report's violators the
  # pins above the margin. The macros' pins have lower limits of their own (1.0 and 0.595 ns),
  # which stay in force without the margin. A driver is listed once, with the worst slew on its
  # net.
  set cell_corner [lindex [dict get $corners $corner] 0]
  set channel [open $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib]
  set limits [lsort -unique [regexp -all -inline {max_transition\s*:\s*"?[0-9.]+} [read $channel]]]
  close $channel
  set limits [lsort -unique [lmap limit $limits { regsub {^.*[:"]\s*} $limit {} }]]
  if {[llength $limits] != 1} { fail "hold: the cell library's pins have [llength $limits] slew limits, $limits: the margin assumes one" }
  set slew_limit [lindex $limits 0]
  set slew_bound [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]
  set_max_transition $slew_bound [current_design]
  with_output_to_variable slews {report_check_types -max_slew -violators -digits 3}
  set drivers [dict create]
  foreach line [split $slews \n] {
    if {[regexp {^\s*$} $line] || [regexp {^(max slew|Pin\s|-+$)} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
      fail "hold: unread slew line '$line'"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { fail "hold: no pin $name" }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue   ;# a port
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "hold: pin $name on no net" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue                  ;# driven from a port
    set driver_name [$driver getName /]
    if {![dict exists $drivers $driver_name] || $slew > [dict get $drivers $driver_name]} { dict set drivers $driver_name $slew }
  }
  set channel [open $::env(HOLD_LIST).slew w]
  dict for {name slew} $drivers { puts $channel "$name $slew" }
  close $channel
  puts "hold: $stage $corner $mode: [dict size $drivers] drivers above [format %.3f $slew_bound] ns of slew (limit $slew_limit, margin $slew_margin%)"

  if {[info exists ::env(HOLD_FAIL_BELOW)]} {
    if {$worst < $::env(HOLD_FAIL_BELOW)} {
      fail "hold: $stage $corner $mode worst slack [format %.3f $worst] ns, below $::env(HOLD_FAIL_BELOW)"
    }
    if {$setup < 0} { fail "hold: $stage $corner $mode worst setup slack [format %.3f $setup] ns" }
    if {[dict size $drivers]} { fail "hold: $stage $corner $mode [dict size $drivers] drivers above the slew margin: [dict keys $drivers]" }
  }
  exit
}

if {$part ne "repair"} { fail "hold: unknown part $part" }

load_kit
read_stage antenna.odb
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The "pin value" lines of every list, each pin once with its worst value: the smallest hold
# slack or the largest slew.
proc worst_of_lists {lists what worse} {
  set worst [dict create]
  foreach list $lists {
    if {![file exists $list]} { fail "hold: no $what list $list" }
    set channel [open $list]
    foreach line [split [read $channel] \n] {
      if {$line eq ""} continue
      if {[llength $line] != 2} { fail "hold: unread line '$line' in $list" }
      lassign $line pin value
      if {![dict exists $worst $pin] || [::tcl::mathop::$worse $value [dict get $worst $pin]]} { dict set worst $pin $value }
    }
    close $channel
  }
  return $worst
}
set worst [worst_of_lists $::env(HOLD_LISTS) endpoint <]
set slew_drivers [worst_of_lists $::env(HOLD_SLEW_LISTS) slew >]

# One delay cell for the endpoints of each net, placed at their centre
set groups [dict create]
dict for {pin slack} $worst {
  set found [sta::find_pin $pin]
  if {$found eq "NULL" || $found eq ""} { fail "hold: no pin $pin in the database" }
  set iterm [sta::sta_to_db_pin $found]
  dict lappend groups [[$iterm getNet] getName] $found
  puts "hold: $pin worst slack $slack ns"
}

# Every cell's place and master before the changes
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

remove_fillers
set before [cell_places]
global_route -start_incremental
set dirty [dict create]

# A buffer beside each driver above the slew margin, carrying its whole net
set buffered 0
dict for {name slew} $slew_drivers {
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  if {$iterm eq "NULL" || $iterm eq ""} { fail "hold: no driver pin $name in the database" }
  set net [$iterm getNet]
  if {[$net isDoNotTouch] || [llength [$net getBTerms]]} { fail "hold: the net of $name above the slew margin cannot take a buffer" }
  lassign [$iterm getAvgXY] found x y
  set buffer "slew_buffer_[incr buffered]"
  insert_buffer -buffer_cell $closure_driver_buffer -net [get_nets [$net getName]] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $buffer -net_name ${buffer}_net
  dict set dirty [$net getName] 1
  puts "hold: $buffer ($closure_driver_buffer) after $name, $slew ns of slew"
}
# The buffers' output nets are new, and routed with the rest
foreach inst [$block getInsts] {
  if {![string match slew_buffer_* [$inst getName]]} continue
  foreach it [$inst getITerms] {
    if {[$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "SIGNAL"} { dict set dirty [[$it getNet] getName] 1 }
  }
}

set added 0
dict for {net pins} $groups {
  set iterms [lmap pin $pins { sta::sta_to_db_pin $pin }]
  set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
  set x [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  set name "hold_delay_[incr added]"
  insert_buffer -buffer_cell $hold_cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  dict set dirty $net 1
  # The cell as created, since insert_buffer may number its name
  set created [[[lindex $iterms 0] getNet] getFirstOutput]
  dict set dirty [[[lindex $iterms 0] getNet] getName] 1
  puts "hold: [[$created getInst] getName] ($hold_cell) before [llength $iterms] pins of $net"
}
detailed_placement
global_connect

# The wires of every net of a moved cell or an added one are routed again
set moved {}
dict for {name place} [cell_places] {
  if {![dict exists $before $name] || [dict get $before $name] ne $place} { lappend moved [$block findInst $name] }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] 1 }
  }
}
foreach name [dict keys $dirty] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "hold: $buffered slew buffers, $added delay cells, [llength $moved] cells added or moved, [dict size $dirty] nets routed again"
global_route -end_incremental -allow_congestion
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -droute_end_iter $route_iterations -output_drc [report_file hold.drc.rpt] -verbose 1
set antenna_nets [check_antennas -report_file [report_file hold.antenna.rpt]]
puts "hold: nets with antenna violations: $antenna_nets"
if {![string is integer -strict $antenna_nets] || $antenna_nets != 0} { fail "hold: antenna violations after routing" }
check_supplies {VDD VSS}
write_db [stage_file hold.odb]
