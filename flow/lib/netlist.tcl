# NAMES
# The database keeps the escapes that Verilog puts before brackets. The change list and the
# reports use plain names.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_register {inst} {
  return [regexp {^sg13g2_s?dfrbp} [master_name $inst]]
}

# Flops, latches, clock gates and macros end the cones that the change list looks through.
proc is_sequential {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?dfrbp|sdfbbp|dl[hl]|s?lgcp)} [master_name $inst]]}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [master_name $inst]]
}

# Registers of the design by the name of their output, with and without the suffix of their type
proc index_registers {} {
  set ::registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} continue
    set name [plain [$inst getName]]
    dict set ::registers $name $inst
    if {[regexp {^(.*)\$_\w+_$} $name -> short]} { dict set ::registers $short $inst }
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} { fail "no register $name in the base" }
  return [dict get $::registers $name]
}

# SIGNALS
# A signal is a net and whether that net carries its inverse. A flop that resets to 1 is mapped
# as an inverted flop: its value is on Q_N, and its D pin takes the inverse of the next value.
proc resets_high {inst} {
  return [regexp {\$_DFFE?_[PN][PN]1} [plain [$inst getName]]]
}

proc register_value {name} {
  set inst [register $name]
  set pins [expr {[resets_high $inst] ? {Q_N Q} : {Q Q_N}}]
  foreach pin $pins inverted {0 1} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { return [list $net $inverted] }
  }
  fail "register $name drives nothing"
}

proc next_value {name} {
  set inst [register $name]
  return [list [[$inst findITerm D] getNet] [resets_high $inst]]
}

proc port_value {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name" }
  return [list [$bterm getNet] 0]
}

proc invert {signal} {
  lassign $signal net inverted
  return [list $net [expr {!$inverted}]]
}

# Input pins on a net, antenna diodes aside
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [master_name [$iterm getInst]] eq $::antenna_diode} continue
    set iterm
  }]
}

# The nets that carry one signal: its net ahead of any buffers, then every buffer's output below,
# those behind a hold buffer last.
proc family {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} break
    set net $input
  }
  set nets [list $net]
  set delayed {}
  for {set i 0} {$i < [llength $nets] + [llength $delayed]} {incr i} {
    set all [concat $nets $delayed]
    foreach iterm [net_loads [lindex $all $i]] {
      set inst [$iterm getInst]
      if {![is_buffer $inst]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      if {[string match sg13g2_buf_* [master_name $inst]] && $i < [llength $nets]} {
        lappend nets $output
      } else {
        lappend delayed $output
      }
    }
  }
  return [concat $nets $delayed]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]]
}

# LOADS BY UNIT
# A unit is the first level of the hierarchy below the top (g_port[1].u_builder, u_dispatch).
# A load belongs to the units of the registers, clock gates, macros and ports that its output
# reaches through logic. Buffers and inverters pass a signal on, and scan inputs belong to none.
proc unit_of {inst} {
  set name [plain [$inst getName]]
  if {[regexp {^(g_\w+\[\d+\]\.u_\w+)\.} $name -> unit] || [regexp {^(u_\w+)\.} $name -> unit]} { return $unit }
  return $name
}

proc cone_units {inst} {
  if {[info exists ::cone_memo($inst)]} { return $::cone_memo($inst) }
  set ::cone_memo($inst) {}
  set units {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[llength [$net getBTerms]]} { dict set units port 1 }
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      if {![is_sequential $load]} {
        foreach unit [cone_units $load] { dict set units $unit 1 }
      } elseif {[[$iterm getMTerm] getName] ni {SCD SCE}} {
        dict set units [unit_of $load] 1
      }
    }
  }
  set ::cone_memo($inst) [dict keys $units]
  return $::cone_memo($inst)
}

# Each load of a signal beyond its buffers and inverters: pin, whether it sees the inverse, and
# its units
proc signal_loads {signal} {
  lassign $signal net inverted
  set work [list [list $net $inverted]]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_register [$driver getInst]]} {
    set other [[$driver getInst] findITerm [expr {[[$driver getMTerm] getName] eq "Q" ? "Q_N" : "Q"}]]
    if {[$other getNet] ne "NULL"} { lappend work [list [$other getNet] [expr {!$inverted}]] }
  }
  set loads {}
  while {[llength $work]} {
    set work [lassign $work entry]
    lassign $entry net inverted
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [master_name $inst]
      if {[is_buffer $inst]} {
        lappend work [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend work [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {[is_sequential $inst]} {
        set pin [[$iterm getMTerm] getName]
        lappend loads [list $iterm $inverted [expr {$pin in {SCD SCE} ? "scan" : [unit_of $inst]}]]
      } else {
        lappend loads [list $iterm $inverted [cone_units $inst]]
      }
    }
  }
  return $loads
}

# Items {point ...} split by place into groups of at most size, halving along the wider side
proc split_by_place {items size} {
  set count [llength $items]
  if {$count <= $size} { return [list $items] }
  set parts [expr {($count + $size - 1) / $size}]
  set xs [lmap item $items { lindex $item 0 0 }]
  set ys [lmap item $items { lindex $item 0 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [list 0 [expr {$wide ? 0 : 1}]] $items]
  set cut [expr {$count * ($parts / 2) / $parts}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_by_place [lrange $sorted $cut end] $size]]
}
