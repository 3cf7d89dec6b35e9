source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/lib/flow.tcl

set part [expr {[info exists ::env(LAYOUT_PART)] ? $::env(LAYOUT_PART) : "geometry"}]
set layout $::env(LAYOUT_ODB)
set failures {}

proc result {name ok detail} {
  puts [format "%-14s %-6s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} { lappend ::failures $name }
}

proc report {name detail} {
  puts [format "%-14s %-6s %s" $name REPORT $detail]
}

proc finish {} {
  if {[llength $::failures]} {
    puts "LAYOUT FAIL: [join [lsort -unique $::failures] {, }]"
    exit 1
  }
  puts "LAYOUT PASS"
  exit 0
}

# The first few of a list of findings, for a result line.
proc examples {items {separator ", "}} {
  if {![llength $items]} { return "" }
  set more [expr {[llength $items] > 5 ? "$separator..." : ""}]
  return ": [join [lrange $items 0 4] $separator]$more"
}

proc um {value} { return [expr {$value / $::dbu}] }

proc point {x y} { return [format "(%.2f, %.2f)" [um $x] [um $y]] }

# LIBRARIES
# A clock session loads the Liberty views of its own corner only, as the flow names them.
# The typical corner is judged here only, for the clock-pin slew limit of the specification.
set check_corners [dict merge $corners {typ {typ_1p20V_25C typ_1p20V_25C}}]
set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "slow"}]
if {![dict exists $check_corners $corner]} {
  result setup 0 "unknown corner $corner, the check has [dict keys $check_corners]"
  finish
}
lassign [dict get $check_corners $corner] cell_corner macro_corner
set cell_lib $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
set macro_libs [lmap master $macro_masters { format %s/sg13g2_sram/lib/%s_%s.lib $kit $master $macro_corner }]
if {![info exists ::env(THREADS)]} { set ::env(THREADS) 4 }

# DATABASE
if {![file exists $layout]} {
  result setup 0 "cannot run: no database $layout"
  finish
}
load_kit
read_db $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# MACROS BY ROLE
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Every macro that matches the master and the path rule of a role in setup.tcl.
proc role_instances {role} {
  lassign [dict get $::macro_roles $role] master rule
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [regexp $rule [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc group_box {roles} {
  set boxes {}
  foreach role $roles {
    foreach inst [role_instances $role] {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} { return {} }
  return [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
}

# CLOCKS
# A clock session reads one mode's constraints at one corner with the tree built, and ends
# before the geometry checks.
if {$part eq "clocks"} {
  set sdc $::env(LAYOUT_SDC)
  set label "[file rootname [file tail $sdc]] $corner"
  puts "$label: Liberty [join [lsort [lmap library [get_libs *] { get_name $library }]] {, }]"

  # Clock-path slew limits by clock, caught as the constraints set them
  set slew_limits {}
  rename set_max_transition layout_set_max_transition
  proc set_max_transition {args} {
    if {"-clock_path" in $args} {
      lassign [lsearch -all -inline -not -glob $args -*] value objects
      foreach object $objects {
        if {[catch {get_name $object} clock]} { set clock $object }
        if {![dict exists $::slew_limits $clock] || $value < [dict get $::slew_limits $clock]} {
          dict set ::slew_limits $clock $value
        }
      }
    }
    uplevel 1 [list layout_set_max_transition {*}$args]
  }
  set ::clock_tree_built 1
  set code [catch {read_constraints [list $sdc]} message]
  rename set_max_transition {}
  rename layout_set_max_transition set_max_transition
  if {$code} {
    result constraints 0 "$label: $message"
    finish
  }

  # Parasitics
  set spef [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : ""}]
  if {$spef ne ""} {
    if {![file exists $spef]} {
      result parasitics 0 "$label: cannot run: no SPEF $spef"
      finish
    }
    read_spef $spef
    puts "$label: parasitics from $spef"
  } else {
    set_layer_parasitics
    estimate_parasitics -placement
    puts "$label: parasitics estimated from the placement"
  }

  # TREE
  # Each clock is walked from its source through buffers, inverters and gates to the register
  # and macro clock pins. Every net on the way must keep to the library's fanout limit, which a
  # built tree does and a bare clock net does not.
  set channel [open $cell_lib]
  regexp {default_max_fanout\s*:\s*([0-9.]+)} [read $channel] -> max_fanout
  close $channel
  set register_pins {}
  set registers {}
  foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] $pin
    dict set registers [get_full_name [$pin instance]] 1
  }
  set tree_pins {}
  set overloaded {}
  set tree_cells 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![get_property $clock is_propagated]} {
      result clock_tree 0 "$label: $name is not propagated"
    }
    set queue {}
    foreach source [get_property $clock sources] {
      set net [$source net]
      if {$net eq "NULL" && [$source term] ne "NULL"} { set net [[$source term] net] }
      if {$net ne "NULL"} { lappend queue $net }
    }
    set seen {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
      set net [lindex $queue $index]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
      set fanout [expr {[llength $loads] + [llength $ports]}]
      if {$fanout > $max_fanout} { lappend overloaded [list [get_full_name $net] $name $fanout] }
      foreach pin $loads {
        dict lappend tree_pins $name $pin
        if {[dict exists $register_pins [get_full_name $pin]]} continue
        set inst [$pin instance]
        if {[dict exists $registers [get_full_name $inst]]} continue
        incr tree_cells
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          dict lappend tree_pins $name $output
          set next [$output net]
          if {$next ne "NULL" && ![dict exists $seen [get_full_name $next]]} {
            dict set seen [get_full_name $next] 1
            lappend queue $next
          }
        }
      }
    }
  }
  if {[llength $overloaded]} {
    lassign [lindex [lsort -integer -decreasing -index 2 $overloaded] 0] net clock fanout
    result clock_tree 0 "$label: tree missing or incomplete, [llength $overloaded] clock nets drive more than $max_fanout pins,\
      the largest $net of $clock with $fanout"
  } else {
    result clock_tree 1 "$label: $tree_cells buffers, inverters and gates, no clock net over $max_fanout pins"
  }

  # ARRIVAL AND SKEW
  # Late arrival of the rising edge at each clock pin, from the clock's source
  set arrivals {}
  set missing {}
  dict for {pin_name pin} $register_pins {
    set arrival [get_property $pin arrival_max_rise]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6 || ![llength $clocks]} {
      lappend missing $pin_name
      continue
    }
    set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "flop"}]
    foreach clock $clocks {
      dict lappend arrivals $clock $kind $arrival
    }
  }
  result clock_arrival [expr {![llength $missing]}] \
    "$label: [expr {[dict size $register_pins] - [llength $missing]}] of [dict size $register_pins] clock pins have a propagated arrival[examples $missing]"

  proc spread {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  dict for {clock entries} $arrivals {
    set flops {}
    set macro_pins {}
    foreach {kind arrival} $entries {
      if {$kind eq "macro"} { lappend macro_pins $arrival } else { lappend flops $arrival }
    }
    set figures {}
    set over {}
    lassign [dict get $clock_budget $corner] insertion_limit skew_limit
    if {[llength $flops]} {
      lassign [spread $flops] least mean most
      lappend figures [format "%d flops %.3f / %.3f / %.3f ns, skew %.3f ns" [llength $flops] $least $mean $most [expr {$most - $least}]]
      if {$mean > $insertion_limit} { lappend over [format "mean insertion %.3f ns over %.3f" $mean $insertion_limit] }
      if {$most - $least > $skew_limit} { lappend over [format "skew %.3f ns over %.3f" [expr {$most - $least}] $skew_limit] }
    }
    if {[llength $macro_pins]} {
      lassign [spread $macro_pins] macro_least macro_mean macro_most
      set text [format "%d macro pins %.3f / %.3f / %.3f ns" [llength $macro_pins] $macro_least $macro_mean $macro_most]
      if {[llength $flops]} {
        set macro_skew [expr {max($macro_most - $least, $most - $macro_least)}]
        append text [format ", skew to the flops %.3f ns" $macro_skew]
        if {$macro_skew > $skew_limit} { lappend over [format "macro skew %.3f ns over %.3f" $macro_skew $skew_limit] }
      }
      lappend figures $text
    }
    result clock_skew [expr {![llength $over]}] "$label $clock arrival min / mean / max: [join $figures {; }];\
      budget insertion $insertion_limit ns, skew $skew_limit ns[examples $over]"
  }

  # SLEW
  # Only a clock-path limit in the constraints calls for this check. It then holds every pin of
  # the tree and every clock pin.
  set worst {0.0 none}
  set over {}
  dict for {clock pins} $tree_pins {
    set limit [expr {[dict exists $slew_limits $clock] ? [dict get $slew_limits $clock] : ""}]
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} continue
      if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
      if {$limit ne "" && $slew > $limit} { lappend over [format "%s %.3f ns" [get_full_name $pin] $slew] }
    }
  }
  set worst_text [format "worst %.3f ns at %s" {*}$worst]
  lassign [dict get $clock_budget $corner] insertion_limit skew_limit slew_limit
  if {![dict size $slew_limits] && $slew_limit ne ""} {
    foreach {clock pins} $tree_pins { dict set slew_limits $clock $slew_limit }
    set over {}
    dict for {clock pins} $tree_pins {
      foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $slew_limit} { lappend over [format "%s %.3f ns" [get_full_name $pin] $slew] }
      }
    }
  }
  if {![dict size $slew_limits]} {
    result clock_slew 1 "$label: neither $sdc nor the budget limits clock slew at this corner; $worst_text"
  } else {
    set limits [join [lmap {clock limit} $slew_limits { format "%s %s ns" $clock $limit }] {, }]
    result clock_slew [expr {![llength $over]}] "$label: limits $limits, $worst_text, [llength $over] pins over[examples $over]"
  }
  finish
}

# SPARE FLOPS
# A spare flop holds its D on one of the spare stage's ties. Each must hang on the free-running
# tree of its clock, since metal alone cannot make a flop below a clock gate load in every
# cycle: its clock pin must reach a clock port through clock buffers and inverters alone.
proc tie_driven {net} {
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} { return 0 }
  return [string match spare_tie_* [[$driver getInst] getName]]
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] ""] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "" "undriven clock net [$net getName]"] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return [list "" "[$inst getName] ($master)"] }
    set net [[lindex [lmap pin [$inst getITerms] { if {![$pin isInputSignal]} continue; set pin }] 0] getNet]
  }
  return [list "" "open clock net"]
}

set spare_flops {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![tie_driven [[$inst findITerm D] getNet]]} continue
  lassign [clock_source [$inst findITerm CLK]] clock blocker
  if {$clock eq ""} {
    lappend gated "[$inst getName] behind $blocker"
  } else {
    dict incr spare_flops $clock
  }
}
set counts [join [lmap {clock count} $spare_flops { format "%s %d" $clock $count }] {, }]
if {$counts eq ""} { set counts "none" }
result spare_flops [expr {![llength $gated]}] "on free-running trees: $counts; [llength $gated] below a gate or driver[examples $gated]"

# UTILIZATION
# Cell area over the core less the macros and their halos. The placer holds every bin to the
# placement density, so the cells can never take more than that share of the free area.

# Area of the union of rectangles, each {x0 y0 x1 y1}, within a clip box
proc union_area {rectangles clip} {
  lassign $clip left bottom right top
  set clipped {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set x0 [expr {max($x0, $left)}]
    set y0 [expr {max($y0, $bottom)}]
    set x1 [expr {min($x1, $right)}]
    set y1 [expr {min($y1, $top)}]
    if {$x0 < $x1 && $y0 < $y1} { lappend clipped [list $x0 $y0 $x1 $y1] }
  }
  set edges {}
  foreach rectangle $clipped { lappend edges [lindex $rectangle 0] [lindex $rectangle 2] }
  set edges [lsort -integer -unique $edges]
  set area 0
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set spans {}
    foreach rectangle $clipped {
      if {[lindex $rectangle 0] <= $x0 && [lindex $rectangle 2] >= $x1} {
        lappend spans [list [lindex $rectangle 1] [lindex $rectangle 3]]
      }
    }
    set covered 0
    set reached ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$reached ne "" && $y0 < $reached} { set y0 $reached }
      if {$y1 > $y0} {
        incr covered [expr {$y1 - $y0}]
        set reached $y1
      }
    }
    incr area [expr {($x1 - $x0) * $covered}]
  }
  return $area
}

set halo [expr {round($macro_halo * $dbu)}]
set keepouts [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set core_area [expr {double([$core dx]) * [$core dy]}]
set free_area [expr {$core_area - [union_area $keepouts [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]}]

# Mouths of the LIM and BUF channels: a strip of the centre as high as the group and
# mouth_depth deep
set depth [expr {round($mouth_depth * $dbu)}]
set mouths {}
foreach {label roles side} {LIM {way0 way1 way2 way3} east BUF {buf0 buf1} west} {
  set box [group_box $roles]
  if {![llength $box]} {
    result mouth 0 "no $label macros"
    continue
  }
  lassign $box x0 y0 x1 y1
  set region [expr {$side eq "east" ? [list $x1 $y0 [expr {$x1 + $depth}] $y1] : [list [expr {$x0 - $depth}] $y0 $x0 $y1]}]
  lassign $region left bottom right top
  set free [expr {double($right - $left) * ($top - $bottom) - [union_area $keepouts $region]}]
  dict set mouths $label [dict create region $region free $free used 0.0]
}

# Fill and decap cells count neither in the cell area nor in the mouths, but are held to the
# halos like every other cell.
set cell_area 0.0
set macro_area 0.0
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
    continue
  }
  if {![string match CORE* [$master getType]]} continue
  if {[$inst isPlaced]} {
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend intruders "[$inst getName] at [point [$box xMin] [$box yMin]]"
        break
      }
    }
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  if {![$inst isPlaced]} continue
  dict for {label mouth} $mouths {
    lassign [dict get $mouth region] x0 y0 x1 y1
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      dict set mouths $label used [expr {[dict get $mouths $label used] + double($dx) * $dy}]
    }
  }
}

set utilization [expr {$cell_area / $free_area}]
result utilization [expr {$utilization <= $place_density}] [format \
  "%.1f%%, %.0f um2 of cells in %.0f um2 of core outside the macros and halos, at most %.0f%% (%.1f%% of the core with the macros)" \
  [expr {100 * $utilization}] [expr {$cell_area / $dbu ** 2}] [expr {$free_area / $dbu ** 2}] [expr {100 * $place_density}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

dict for {label mouth} $mouths {
  set density [expr {[dict get $mouth used] / [dict get $mouth free]}]
  lassign [dict get $mouth region] x0 y0 x1 y1
  result mouth [expr {$density <= $mouth_density}] [format "%s mouth %.1f%% from %s to %s, at most %.0f%%" \
    $label [expr {100 * $density}] [point $x0 $y0] [point $x1 $y1] [expr {100 * $mouth_density}]]
}

# PINS
# Each long edge carries its ports in the order of the pin list, west to east. The west groups
# lie between the west wing and the centre, the east groups between the centre and the east
# wing, and the clocks within the clock span of the centre.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_wing [$core xMin]
set east_wing [$core xMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set west_wing [expr {max($west_wing, [$box xMax])}]
  } else {
    set east_wing [expr {min($east_wing, [$box xMin])}]
  }
}
set centre [expr {($west_wing + $east_wing) / 2.0}]
set span [expr {$clock_pin_span * $dbu}]

# The bits of a port from bit 0, as the pin script orders them
proc port_bits {port} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      lappend bits [list -1 $name]
    } elseif {[string match $port\\\[*\\\] $name]} {
      lappend bits [list [string range $name [string length $port\[] end-1] $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

set problems {}
set listed {}
set expected {north {} south {}}
foreach edge {north south} {
  dict for {group ports} [dict get $pin_order $edge] {
    foreach port $ports {
      set bits [port_bits $port]
      if {![llength $bits]} { lappend problems "no port $port" }
      foreach bit $bits {
        dict lappend expected $edge $bit
        dict set listed $bit [list $edge $group]
      }
    }
  }
}

set found {north {} south {}}
set supply_shapes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        incr supply_shapes
        if {[[$box getTechLayer] getName] ne "TopMetal1"} { lappend problems "$name on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  if {![dict exists $listed $name]} { lappend problems "$name not in the pin list" }
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend problems "$name not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} { lappend problems "$name on $layer" }
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend problems "$name outside the die"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } else {
        set edge none
      }
      if {$edge in {west east}} {
        lappend problems "$name on the short $edge edge"
      } elseif {$edge eq "none"} {
        lappend problems "$name off the die edge"
      } else {
        dict lappend found $edge [list $x $name]
      }
      if {![dict exists $listed $name]} continue
      lassign [dict get $listed $name] side group
      if {$edge in {north south} && $edge ne $side} { lappend problems "$name on the $edge edge, listed $side" }
      if {$group eq "west" && ($x >= $centre || $x <= $west_wing)} { lappend problems "$name outside the west half" }
      if {$group eq "east" && ($x <= $centre || $x >= $east_wing)} { lappend problems "$name outside the east half" }
      if {$group eq "middle" && abs($x - $centre) > $span} { lappend problems "$name outside the clock span" }
    }
  }
}
foreach edge {north south} {
  set actual [lmap entry [lsort -real -index 0 [dict get $found $edge]] { lindex $entry 1 }]
  set wanted [dict get $expected $edge]
  if {$actual ne $wanted} {
    set index 0
    while {[lindex $actual $index] eq [lindex $wanted $index]} { incr index }
    lappend problems "$edge edge out of order at position $index, [lindex $actual $index] where the list has [lindex $wanted $index]"
  }
}
set counts "[llength [dict get $found north]] north, [llength [dict get $found south]] south on [join $pin_layers { and }],\
  $supply_shapes supply shapes"
if {[llength $problems]} {
  result pins 0 "$counts; [llength $problems] faults[examples $problems {; }]"
} else {
  result pins 1 "$counts; order, edges and halves as the pin list, none on a short edge"
}

# MACROS
# In each facing pair the upper macro is R0 and the lower one MX.
set orientations {
  way0 R0 way1 R0 way2 MX way3 MX
  ka_key_lo R0 ka_key_hi MX ka_sub_lo R0 ka_sub_hi MX
  kb_key_lo R0 kb_key_hi MX kb_sub_lo R0 kb_sub_hi MX
  buf0 R0 buf1 MX
}
set grid [$tech getManufacturingGrid]
set problems {}
set claimed {}
dict for {role orientation} $orientations {
  set found [role_instances $role]
  if {[llength $found] != 1} {
    lappend problems "[llength $found] macros for $role"
    continue
  }
  set inst [lindex $found 0]
  lappend claimed $inst
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} { lappend problems "$role [$inst getOrient], planned $orientation" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "$role [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$role outside the core"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid} {
      lappend problems "$role off the [expr {$grid / $dbu}] um grid"
      break
    }
  }
}
foreach inst $macros {
  if {$inst ni $claimed} { lappend problems "[$inst getName] has no role" }
}
if {[llength $problems]} {
  result macros 0 "[llength $macros] macros, [llength $problems] faults[examples $problems {; }]"
} else {
  result macros 1 "[llength $macros] macros in their planned orientations, FIRM or LOCKED, inside the core,\
    on the [expr {$grid / $dbu}] um grid"
}

set closest ""
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    set gap [um [expr {max($dx, $dy)}]]
    if {$closest eq "" || $gap < [lindex $closest 0]} {
      set closest [list $gap [[lindex $macros $i] getName] [[lindex $macros $j] getName]]
    }
  }
}
if {$closest eq ""} {
  result macro_gap 0 "no macros"
} else {
  lassign $closest gap first second
  result macro_gap [expr {$gap >= $macro_spacing - 0.0005}] [format "closest pair %.3f um apart (%s, %s), at least %.1f" \
    $gap $first $second $macro_spacing]
}

# KEEP-OUTS
result keepout [expr {![llength $intruders]}] "[llength $intruders] cells within $macro_halo um of a macro[examples $intruders]"

# ROUTING LAYERS
# Signal routes use Metal2 to Metal5, and Metal1 only for pin access inside the cells of their
# own net. Above Metal5 only the supply grid may use TopMetal1, and TopMetal2 is left to the chip.
set bottom_level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set top_supply_level [[$tech findLayer TopMetal1] getRoutingLevel]

proc level {layer} { return [$layer getRoutingLevel] }

# Items of a routed wire, each {kind bottom_layer top_layer x0 y0 x1 y1}: a segment from one
# point to the next, a via or a patch at the last point. A via leaves the path on its other
# layer, and a branch starts at the point of its junction.
set wire_decoder [odb::dbWireDecoder]
proc wire_items {wire} {
  set decoder $::wire_decoder
  set branches [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
  set items {}
  set layer ""
  set last {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$opcode in $branches} {
      set layer [$decoder getLayer]
      set last [lrange [$wire getCoord [$decoder getJunctionValue]] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $last] && $point ne $last} { lappend items [list segment $layer $layer {*}$last {*}$point] }
      set last $point
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      lappend items [list via $bottom $top {*}$last {*}$last]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lappend items [list patch $layer $layer {*}$last {*}$last]
    }
  }
  return $items
}

set metal1_length 0
set metal1_outside {}
set metal1_outside_length 0
set above_signal {}
set topmetal2 {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          set layer [$via getTopLayer]
        } else {
          set layer [$sbox getTechLayer]
        }
        if {[level $layer] > $top_supply_level} {
          lappend topmetal2 "[$net getName] [$layer getName] at [point [$sbox xMin] [$sbox yMin]]"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set cells {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach item [wire_items $wire] {
    lassign $item kind bottom top x0 y0 x1 y1
    if {[level $top] > $top_level} {
      set entry "[$net getName] [$top getName] at [point $x0 $y0]"
      lappend above_signal $entry
      if {[level $top] > $top_supply_level} { lappend topmetal2 $entry }
    }
    if {[level $bottom] >= $bottom_level} continue
    set length [expr {$kind eq "segment" ? abs($x1 - $x0) + abs($y1 - $y0) : 0}]
    set metal1_length [expr {$metal1_length + $length}]
    set inside 0
    foreach cell $cells {
      lassign $cell left bottom_edge right top_edge
      if {min($x0, $x1) >= $left && max($x0, $x1) <= $right && min($y0, $y1) >= $bottom_edge && max($y0, $y1) <= $top_edge} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend metal1_outside "[$net getName] $kind at [point $x0 $y0]"
      set metal1_outside_length [expr {$metal1_outside_length + $length}]
    }
  }
}
foreach fill [$block getFills] {
  if {[level [$fill getTechLayer]] > $top_supply_level} {
    lappend topmetal2 "fill at [point [[$fill getRect] xMin] [[$fill getRect] yMin]]"
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [level [$box getTechLayer]] > $top_supply_level} {
    lappend topmetal2 "obstruction at [point [$box xMin] [$box yMin]]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[level [$box getTechLayer]] > $top_supply_level} { lappend topmetal2 "pin [$bterm getName]" }
    }
  }
}

if {$routed == 0} {
  result metal1 0 "cannot run: no signal net is routed in this database"
  result upper_layers 0 "cannot run: no signal net is routed in this database"
} else {
  result metal1 [expr {![llength $metal1_outside]}] [format "%.1f um of signal wire on Metal1 in %d routed nets, %d shapes (%.1f um) outside the cells of their nets%s" \
    [um $metal1_length] $routed [llength $metal1_outside] [um $metal1_outside_length] [examples $metal1_outside]]
  result upper_layers [expr {![llength $above_signal]}] "[llength $above_signal] signal shapes above [lindex $signal_layers end][examples $above_signal]"
}
result topmetal2 [expr {![llength $topmetal2]}] "[llength $topmetal2] shapes on TopMetal2[examples $topmetal2]"

finish
