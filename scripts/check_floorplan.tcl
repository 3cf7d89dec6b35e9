source flow/$::env(DESIGN)/setup.tcl
source flow/lib/flow.tcl
load_kit
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set unchecked {}

proc um {value} { return [expr {$value / $::dbu}] }

proc result {name ok detail} {
  puts [format "%-12s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
  if {!$ok} { lappend ::failures $name }
}

# OUTLINE
# The die is 3:1 and the core sits one ring margin inside it on every side, within a site.
set frozen_die_height $die_height
set die_width [um [$die dx]]
set die_height [um [$die dy]]
result die_ratio [expr {abs($die_width - $die_aspect * $die_height) < 0.01}] \
  [format "%.2f x %.2f um, ratio %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set margin_ok 1
foreach margin $margins {
  if {$margin < $ring_margin - 0.01 || $margin > $ring_margin + 0.48} { set margin_ok 0 }
}
result core_margin $margin_ok "left bottom right top: [lmap margin $margins { format %.2f $margin }] um, set $ring_margin"
set core_height [um [$core dy]]
result core_height [expr {$core_height >= $min_core_height}] [format "%.2f um, at least %.1f" $core_height $min_core_height]

# UTILIZATION
# The outline was fixed at RTL freeze at the starting utilization; cells added since raise it, up
# to max_start_utilization.
result outline [expr {abs($frozen_die_height - $die_height) < 0.005}] \
  [format "die height %.2f um, frozen at %.2f" $die_height $frozen_die_height]
set scan_report [file join $::env(FLOW_OUT) reports scan.area.rpt]
if {[file exists $scan_report]} {
  set channel [open $scan_report]
  set scan [dict create {*}[read $channel]]
  close $channel
  set start [expr {([dict get $scan cell_area_um2] + [dict get $scan macro_area_um2]) / ([um [$core dx]] * $core_height)}]
  result utilization [expr {$start > $start_utilization - 0.01 && $start <= $max_start_utilization}] \
    [format "%.3f at scan replacement, %.2f at freeze, at most %.2f" $start $start_utilization $max_start_utilization]
} else {
  result utilization 0 "no scan area report $scan_report"
}
set area [report_area check]
set placed [expr {([dict get $area cell_area_um2] + [dict get $area macro_area_um2]) / ([um [$core dx]] * $core_height)}]
puts [format "%-12s      %.3f in this database" "" $placed]

# MACROS
# Pairs face each other across a channel: the upper macro R0 with its pins at the bottom, the
# lower one MX. Groups sit flush with the short core edges.
set expected {
  way0 {west top R0}      way1 {- top R0}       way2 {west - MX}      way3 {- - MX}
  ka_key_lo {west - R0}   ka_key_hi {west - MX}   ka_sub_lo {west - R0}   ka_sub_hi {west bottom MX}
  buf0 {east top R0}      buf1 {east - MX}
  kb_key_lo {east - R0}   kb_key_hi {east - MX}   kb_sub_lo {east - R0}   kb_sub_hi {east bottom MX}
}
set channels {way0 way2  way1 way3  ka_key_lo ka_key_hi  ka_sub_lo ka_sub_hi  kb_key_lo kb_key_hi  kb_sub_lo kb_sub_hi  buf0 buf1}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result macro_count [expr {[llength $macros] == [dict size $expected]}] "[llength $macros] macros, [dict size $expected] planned"

dict for {role rule} $expected {
  lassign $rule side edge orientation
  set inst [role_macro $role]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getOrient] ne $orientation} { lappend problems "orientation [$inst getOrient], planned $orientation" }
  if {$side eq "west" && [$box xMin] != [$core xMin]} { lappend problems "not flush with the west core edge" }
  if {$side eq "east" && [$box xMax] != [$core xMax]} { lappend problems "not flush with the east core edge" }
  if {$edge eq "top" && [$box yMax] != [$core yMax]} { lappend problems "not flush with the north core edge" }
  if {$edge eq "bottom" && [$box yMin] != [$core yMin]} { lappend problems "not flush with the south core edge" }
  if {![$inst isFixed]} { lappend problems "not fixed" }
  result macro [expr {![llength $problems]}] "$role [$inst getName] [$inst getOrient] at ([format %.3f [um [$box xMin]]], [format %.3f [um [$box yMin]]]) [join $problems {, }]"
}

foreach {upper lower} $channels {
  set gap [um [expr {[[[role_macro $upper] getBBox] yMin] - [[[role_macro $lower] getBBox] yMax]}]]
  result channel [expr {abs($gap - $channel_width) < 0.01}] [format "%s over %s: %.3f um, planned %.1f" $upper $lower $gap $channel_width]
}

set closest 1e9
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    set closest [expr {min($closest, [um [expr {max($dx, $dy)}]])}]
  }
}
result spacing [expr {$closest >= $macro_spacing - 0.001}] [format "closest macros %.3f um apart, at least %.1f" $closest $macro_spacing]

# KEEP-OUTS
# No row reaches into the halo of a macro, and once the cells are legal none lies in it.
set halo [expr {round($macro_halo * $dbu)}]
proc in_halo {box} {
  foreach macro $::macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $::halo && [$box xMin] < [$keepout xMax] + $::halo &&
        [$box yMax] > [$keepout yMin] - $::halo && [$box yMin] < [$keepout yMax] + $::halo} {
      return 1
    }
  }
  return 0
}
set rows 0
foreach row [$block getRows] {
  if {[in_halo [$row getBBox]]} { incr rows }
}
result keepout [expr {$rows == 0}] "$rows rows within $macro_halo um of a macro"
if {[catch {check_placement} message]} {
  lappend unchecked "cells in the halos (placement not legal yet)"
} else {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[in_halo [$inst getBBox]]} { incr intruders }
  }
  result keepout [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
}

# PLACEMENT DENSITY
# Room for the later change at the LIM and BUF channel mouths: cell area over free area in a
# strip of the centre as high as the group and mouth_depth deep. Fill cells give their room up.
proc group_box {roles} {
  set box {}
  foreach role $roles {
    set b [[role_macro $role] getBBox]
    if {![llength $box]} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
  }
  return $box
}

proc mouth_density {x0 y0 x1 y1} {
  set used 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} { set used [expr {$used + double($dx) * $dy}] }
  }
  return [expr {$used / (double($x1 - $x0) * ($y1 - $y0))}]
}

set depth [expr {round($mouth_depth * $dbu)}]
foreach {label roles side} {LIM {way0 way1 way2 way3} east BUF {buf0 buf1} west} {
  set box [group_box $roles]
  if {![llength $box]} {
    result mouth 0 "no $label macros"
    continue
  }
  lassign $box x0 y0 x1 y1
  if {$side eq "east"} {
    set region [list $x1 $y0 [expr {$x1 + $depth}] $y1]
  } else {
    set region [list [expr {$x0 - $depth}] $y0 $x0 $y1]
  }
  set density [mouth_density {*}$region]
  result mouth [expr {$density <= $mouth_density}] [format "%s mouth %.1f%% of (%.0f %.0f)-(%.0f %.0f), at most %.0f%%" \
    $label [expr {100 * $density}] {*}[lmap value $region { um $value }] [expr {100 * $mouth_density}]]
}

# PINS
# MAC pins on the north edge, receive west of the centre and transmit east of it; every other
# signal pin on the south edge, in the order of the integration notes; none on the short edges;
# signal pins on the pin layers and supply pins on TopMetal1.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_wing [$core xMin]
set east_wing [$core xMax]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMax] < $middle} { set west_wing [expr {max($west_wing, [$box xMax])}] } else { set east_wing [expr {min($east_wing, [$box xMin])}] }
}
set centre [expr {($west_wing + $east_wing) / 2}]

proc bits {ports} {
  set names {}
  foreach port $ports {
    set found {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {$name eq $port} {
        lappend found [list -1 $name]
      } elseif {[string match $port\\\[*\\\] $name]} {
        lappend found [list [string range $name [string length $port\[] end-1] $name]
      }
    }
    foreach bit [lsort -integer -index 0 $found] { lappend names [lindex $bit 1] }
  }
  return $names
}

set misplaced {}
set placed_pins {north {} south {}}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        if {$layer ne "TopMetal1"} { lappend misplaced "$name on $layer" }
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$layer ni $pin_layers} { lappend misplaced "$name on $layer" }
      if {[$box yMax] == [$die yMax]} {
        dict lappend placed_pins north [list $x $name]
      } elseif {[$box yMin] == [$die yMin]} {
        dict lappend placed_pins south [list $x $name]
      } else {
        lappend misplaced "$name on a short edge"
      }
      if {$x < [expr {$west_wing}] || $x > $east_wing} { lappend misplaced "$name outside the centre" }
      if {[string match mac*_rx_* $name] && $x > $centre} { lappend misplaced "$name east of the centre" }
      if {[string match mac*_tx_* $name] && $x < $centre} { lappend misplaced "$name west of the centre" }
    }
  }
}
foreach edge {north south} {
  set expected {}
  dict for {part ports} [dict get $pin_order $edge] {
    lappend expected {*}[bits $ports]
  }
  set actual [lmap entry [lsort -integer -index 0 [dict get $placed_pins $edge]] { lindex $entry 1 }]
  if {$actual ne $expected} {
    lappend misplaced "$edge edge out of order ([llength $actual] pins, [llength $expected] in the order)"
  }
}
result pins [expr {![llength $misplaced]}] "[llength [dict get $placed_pins north]] north, [llength [dict get $placed_pins south]] south, $supply_pins supply pin shapes [join [lrange $misplaced 0 9] {, }]"

# ROUTING LAYERS
# Signals on Metal2 to Metal5, supply pins on TopMetal1, nothing of the grid on TopMetal2. Routed
# signal wires are held to their layers by scripts/check_layout.tcl.
set above 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] eq "TopMetal2"} { incr above }
    }
  }
}
result layers [expr {$above == 0 && [lindex $signal_layers end] eq "Metal5"}] \
  "signal layers [join $signal_layers -], $above supply shapes on TopMetal2"

# SCAN
# Every flop but the test-mode arm flops is a scan flop. The chains are checked once the flow
# stitches them.
set plain {}
set scan 0
set stitched 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp_* $name]} {
    incr scan
    if {[[$inst findITerm SCD] getNet] ne "NULL"} { incr stitched }
  } elseif {([string match sg13g2_*df* $name] || [regexp {^sg13g2_dl[hl]} $name]) && [string map {\\ ""} [$inst getName]] ni $scan_kept_flops} {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {![llength $plain] && $scan > 0}] "$scan scan flops, [llength $plain] others [lrange $plain 0 4]"
if {$stitched == 0} {
  lappend unchecked "scan chains (not stitched before clock tree synthesis)"
} else {
  result chains [expr {$stitched == $scan}] "$stitched of $scan scan inputs connected"
}

if {[llength $unchecked]} {
  puts "not checked: [join $unchecked {; }]"
}
if {[llength $failures]} {
  puts "FLOORPLAN FAIL: [join [lsort -unique $failures] {, }]"
  exit 1
}
puts "FLOORPLAN PASS"
