source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/lib/flow.tcl
load_kit
read_stage place_global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8                 ;# Liberty's
source flow/lib/netlist.tcl
index_registers

# SPARE CELLS
# Each spare goes to its site's point and is legalized with every other cell by the placement
# stage. Gates are held with dont_touch, so that repair neither sizes nor removes them, and their
# inputs wait for ties. Flops stay free, because the tree builder stops on a held sink.
set spares {}
set open_inputs {}
set spare_count {}

proc spare_cell {site master_name point} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { fail "spares: no cell $master_name" }
  set short [string map {sg13g2_ ""} $master_name]
  dict incr ::spare_count $site.$short
  set name "spare_${site}_${short}_[dict get $::spare_count $site.$short]"
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} { fail "spares: cannot create $name" }
  place_at $inst $point
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend ::open_inputs [list $iterm $point] }
  }
  lappend ::spares [list $site $inst]
  return $inst
}

proc spare_cells {site counts point} {
  foreach {master_name count} $counts {
    for {set index 0} {$index < $count} {incr index} {
      spare_cell $site $master_name $point
    }
  }
}

proc place_at {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A spare flop carries the name of the register that the revision makes of it. It hangs on the
# clock port's own net, ahead of every clock gate, so that the tree builder puts it on a leaf of
# the free-running tree. It takes its neighbour's reset, and its D is tied low, so that in
# functional mode it holds 0 and feeds only the next scan input.
proc spare_register {site name master_name neighbour clock} {
  if {[$::block findInst [escaped $name]] ne "NULL"} { fail "spares: $name exists already" }
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master [escaped $name]]
  set other [register $neighbour]
  place_at $inst [inst_center $other]
  set port [$::block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "spares: no clock port $clock" }
  [$inst findITerm CLK] connect [$port getNet]
  set reset [[$other findITerm RESET_B] getNet]
  if {$reset eq "NULL"} { fail "spares: $neighbour has no reset net" }
  [$inst findITerm RESET_B] connect $reset
  lappend ::open_inputs [list [$inst findITerm D] [inst_center $other]]
  lappend ::spares [list $site $inst]
  return $inst
}

# Centre of some instances
proc centre_of {insts} {
  if {![llength $insts]} { fail "spares: a site with no instance" }
  return [mean_point [lmap inst $insts { inst_center $inst }]]
}

# THE PLAN
source flow/$::env(DESIGN)/spares.tcl

# TIES
# Inputs take the nearest tie with room within the tie span, or a tie of their own.
lassign $tie_low tie_master tie_pin
set ties {}
foreach entry $open_inputs {
  lassign $entry iterm point
  set best ""
  foreach tie $ties {
    lassign $tie net place
    if {[llength [$net getITerms]] > $tie_fanout || [distance $place $point] > $tie_span * $dbu} continue
    set best $net
    break
  }
  if {$best eq ""} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] "spare_tie_[expr {[llength $ties] + 1}]"]
    place_at $tie $point
    set best [odb::dbNet_create $block "[$tie getName]_net"]
    [$tie findITerm $tie_pin] connect $best
    set ties [linsert $ties 0 [list $best $point]]
  }
  $iterm connect $best
}
global_connect
foreach entry $spares {
  set inst [lindex $entry 1]
  if {![is_register $inst]} { $inst setDoNotTouch 1 }
}

# REPORT
set report [open [report_file spares.rpt] w]
set area 0
set by_site {}
foreach entry $spares {
  lassign $entry site inst
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr by_site "$site [$master getName]"
}
foreach tie $ties {
  set inst [[[lindex $tie 0] getFirstOutput] getInst]
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
dict for {key count} $by_site {
  puts $report "$key $count"
}
puts $report [format "spares %d ties %d area_um2 %.1f" [llength $spares] [llength $ties] $area]
close $report
puts [format "spares: %d cells and %d ties, %.1f um2" [llength $spares] [llength $ties] $area]

write_db [stage_file spares.odb]
write_verilog [stage_file spares.v]
