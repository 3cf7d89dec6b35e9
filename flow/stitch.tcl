source flow/$::env(DESIGN)/setup.tcl
source flow/lib/flow.tcl
load_kit
read_stage spares.odb
set block [ord::get_db_block]

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# The net ahead of any buffers that placement put on a net.
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# A reset pin that a tie cell holds high means a flop without a reset.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# SCAN FLOPS BY CLOCK
set flops [dict create]
set shift_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock eq ""} { fail "no clock port found behind [plain_name $inst]" }
    dict lappend flops $clock $inst
  } elseif {[string match sg13g2_slgcp* $master]} {
    set clock [clock_root [$inst findITerm CLK]]
    dict set shift_nets $clock [source_net [[$inst findITerm SCE] getNet]] 1
  }
}
foreach clock [dict keys $shift_nets] {
  set nets [dict keys [dict get $shift_nets $clock]]
  if {[llength $nets] != 1 || [lindex $nets 0] eq "NULL"} {
    fail "the clock gates of $clock have [llength $nets] scan enable nets"
  }
  dict set shift_nets $clock [lindex $nets 0]
}

# SYNCHRONIZER PAIRS
# A chain must never end on a synchronizer's first stage, so each first stage is stitched just
# ahead of the second stage that it drives.
set follower [dict create]
set followed [dict create]
foreach clock [dict keys $flops] {
  foreach inst [dict get $flops $clock] {
    if {![regexp {(^|\.)first_stage(\[|\$)} [plain_name $inst]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[[$loads getInst] getMaster] getName]]} {
      fail "first stage [plain_name $inst] does not drive exactly one flop's D"
    }
    dict set follower $inst [$loads getInst]
    dict set followed [$loads getInst] $inst
  }
}

# CHAIN ORDER
# Each clock's flops are cut into strips of equal count from west to east, one strip per chain,
# and each strip is walked in bands from south to north, west to east and back.
set chains {}
foreach {clock count} $scan_chains {
  if {![dict exists $flops $clock]} { fail "no scan flops on $clock" }
  set units {}
  foreach inst [dict get $flops $clock] {
    if {[dict exists $followed $inst]} continue
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $follower $inst]} { lappend members [dict get $follower $inst] }
    lappend units [list $x $y $members]
  }
  set units [lsort -integer -index 0 $units]
  set total [llength [dict get $flops $clock]]
  set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
  set start 0
  set taken 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set quota [expr {round(double($total) * ($chain + 1) / $count)}]
    set strip {}
    while {$start < [llength $units] && $taken < $quota} {
      set unit [lindex $units $start]
      lappend strip [list [expr {[lindex $unit 1] / $band}] {*}$unit]
      incr taken [llength [lindex $unit 2]]
      incr start
    }
    set order {}
    foreach row [lsort -integer -unique [lmap unit $strip { lindex $unit 0 }]] {
      set in_row [lsort -integer -index 1 [lsearch -all -inline -exact -index 0 $strip $row]]
      if {$row % 2} { set in_row [lreverse $in_row] }
      foreach unit $in_row {
        lappend order {*}[lindex $unit 3]
      }
    }
    # In functional mode the port shows the last flop, so that flop must have a reset.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      set inst [lindex $order $last]
      if {[has_reset $inst] && ![dict exists $follower $inst] && ![dict exists $followed $inst]} break
    }
    if {$last < 0} { fail "chain [llength $chains] has no flop with a reset" }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains [list $clock $order]
  }
}

# STITCHING
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_scan"]
    $iterm connect $net
  }
  return $net
}

set report [open [report_file scan_chains.rpt] w]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    foreach {pin net} [list SCD $previous SCE [dict get $shift_nets $clock]] {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} { fail "[plain_name $inst]/$pin is already connected" }
      $iterm connect $net
    }
    set previous [output_net $inst]
  }
  set last [lindex $order end]
  if {[dict exists $follower $last]} { fail "chain $index ends on a synchronizer's first stage" }

  # The port leaves the tie net that held it low and gets a buffer of its own.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL"} { fail "no port scan_out\[$index\]" }
  if {[$bterm getNet] ne "NULL"} { $bterm disconnect }
  set port [odb::dbNet_create $block "scan_out_$index"]
  $bterm connect $port
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  puts $report "chain $index clock $clock length [llength $order]"
  foreach inst $order {
    puts $report [plain_name $inst]
  }
  puts "chain $index: $clock, [llength $order] flops"
  incr index
}
close $report
global_connect

# Tie cells that lost every load
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} continue
  set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}

# CHECKS
set stitched 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} { fail "[plain_name $inst]/$pin is open after stitching" }
  }
  incr stitched
}
set chained [tcl::mathop::+ {*}[lmap chain $chains { llength [lindex $chain 1] }]]
if {$chained != $stitched} { fail "$chained flops in chains, $stitched scan flops" }
read_constraints $::env(SDC_FILES)
check_constrained stitch

write_db [stage_file stitch.odb]
write_verilog [stage_file stitch.v]
