source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/lib/flow.tcl
load_kit_corners
set base $::env(ECO_BASE)
read_db $base/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_changed 300                ;# instances added or moved
set fanout_limit 8                 ;# Liberty's, on signal nets and clock leaves alike
set eco_buffer sg13g2_buf_4
set trunk_buffer sg13g2_buf_8
set trunk_distance 150             ;# um from a new flop to the centre of its loads
set long_net 400                   ;# um of pin span from which a rerouted net gets a driver buffer
set hold_detour 200                ;# um that a net behind a hold buffer counts as farther
set hold_buffer sg13g2_dlygate4sd3_1
set scan_hold_margin 0.1           ;# ns on placement estimates at a new scan link
set started [clock seconds]

# A metal-only revision rewires the base's spare cells and adds none. The all-layer revision
# places new cells among the base's.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "metal"}]
if {$eco_mode ni {metal all}} { fail "eco: ECO_MODE is $eco_mode, not metal or all" }
puts "eco: mode $eco_mode"

source flow/lib/netlist.tcl
index_registers

# Registers of the revision's netlist, by full name, with their cells
set revision_registers {}
set channel [open $::env(ECO_NETLIST)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+(sg13g2_s?dfrbp\w*)\s+(\S+)\s+\($} $line -> master name]} {
    dict set revision_registers [plain $name] $master
  }
}
close $channel

# Where a net's pins are, placed new cells included
proc net_points {net} {
  return [lmap iterm [$net getITerms] { cell_point [$iterm getInst] }]
}

proc cell_point {inst} {
  if {[dict exists $::places $inst]} { return [dict get $::places $inst] }
  return [inst_center $inst]
}

# CONNECTIONS
# The base holds its reset trees and some cells with dont_touch, which is lifted for the one
# connection. Every net that gains or loses a pin is routed again.
set touched {}
proc connect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  dict set ::touched [$net getName] 1
}

# NEW CELLS
# Every new cell belongs to the group being written. Its inputs are joined once it has a place,
# each to the nearest net of its signal with room for one more load.
set group ""
set groups {}
set new_cells {}
set pending {}
set places {}
set buffered_nets {}
set fixed_points {}
set overridden {}
proc eco_group {name} {
  set ::group $name
  if {![dict exists $::groups $name]} { dict set ::groups $name {} }
}

proc new_cell {master_name {name ""}} {
  if {$name eq ""} { set name "eco_${::group}_[incr ::cell_count($::group)]" }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { fail "eco: no cell $master_name" }
  set inst [odb::dbInst_create $::block $master [escaped $name]]
  if {$inst eq "NULL"} { fail "eco: cannot create $name" }
  dict lappend ::groups $::group $inst
  lappend ::new_cells $inst
  return $inst
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

# A gate from pin and signal pairs. An input that carries the inverse gets an inverter.
proc gate {master_name inputs} {
  set resolved {}
  foreach {pin signal} $inputs {
    if {[lindex $signal 1]} { set signal [gate sg13g2_inv_1 [list A [invert $signal]]] }
    lappend resolved $pin $signal
  }
  set inst [new_cell $master_name]
  foreach {pin signal} $resolved {
    lappend ::pending [list [$inst findITerm $pin] $signal]
  }
  set net [odb::dbNet_create $::block "[$inst getName]_net"]
  [output_pin $inst] connect $net
  dict set ::touched [$net getName] 1
  return [list $net 0]
}


# OVERRIDES
# An override forces a signal to a constant at some loads while a flag is set: an OR with the
# flag forces 1, an AND with the flag's inverse forces 0. The gate takes over the loads that
# share one net, so that it sits on the net's side of any buffers and inverters, and reads that
# same net, so that no other net of the signal gains a far load.
proc force {signal level flag {size 1}} {
  if {$level} {
    return [gate sg13g2_or2_$size [list A $signal B $flag]]
  }
  return [gate sg13g2_nor2b_$size [list A $flag B_N $signal]]
}

proc override {signal unit level flag} {
  set groups {}
  foreach load [signal_loads $signal] {
    lassign $load iterm inverted units
    if {$unit ni $units} continue
    if {[llength $units] > 1} {
      fail "eco: [plain [[$iterm getInst] getName]] reaches [join $units {, }], not $unit alone"
    }
    dict lappend groups [list [$iterm getNet] $inverted] $iterm
  }
  if {![dict size $groups]} {
    fail "eco: no load of [plain [[lindex $signal 0] getName]] in $unit"
  }
  dict for {key iterms} $groups {
    lassign $key net inverted
    dict set ::overridden $net 1
    set forced [force [list $net 0 exact] [expr {$level ^ $inverted}] $flag]
    foreach iterm $iterms {
      connect $iterm [lindex $forced 0]
      dict lappend ::fixed_points [[[lindex $forced 0] getFirstOutput] getInst] [inst_center [$iterm getInst]]
    }
  }
}

# The same at one input pin, such as a register's D
proc override_pin {iterm level flag} {
  set forced [force [list [$iterm getNet] 0 exact] $level $flag]
  connect $iterm [lindex $forced 0]
  dict lappend ::fixed_points [[[lindex $forced 0] getFirstOutput] getInst] [inst_center [$iterm getInst]]
}

# The same at a register's output, for a register that several units read: the gate, in the
# drive strength of size, sits beside the register and takes every load of its output net but the
# scan links (scan inputs, and hold buffers that feed only scan inputs), so that one gate serves
# every unit and the scan chain shifts the register's own value. A register that is read through
# both of its outputs is refused.
proc scan_link {iterm} {
  set inst [$iterm getInst]
  if {[is_sequential $inst]} { return [expr {[[$iterm getMTerm] getName] in {SCD SCE}}] }
  if {![is_buffer $inst]} { return 0 }
  foreach load [signal_loads [list [[$inst findITerm X] getNet] 0]] {
    if {[lindex $load 2] ne "scan"} { return 0 }
  }
  return 1
}

proc override_source {signal level flag {size 2}} {
  lassign $signal net inverted
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_register [$driver getInst]]} {
    fail "eco: [plain [$net getName]] is not driven by a register"
  }
  set source [$driver getInst]
  set other [$source findITerm [expr {[[$driver getMTerm] getName] eq "Q" ? "Q_N" : "Q"}]]
  if {$other ne "NULL" && [$other getNet] ne "NULL" && [llength [net_loads [$other getNet]]]} {
    fail "eco: [plain [$source getName]] is read through both of its outputs"
  }
  set loads [lmap iterm [net_loads $net] { if {[scan_link $iterm]} continue; set iterm }]
  if {![llength $loads]} { fail "eco: [plain [$source getName]] has no load but its scan links" }
  set forced [force [list $net 0 exact] [expr {$level ^ $inverted}] $flag $size]
  foreach iterm $loads {
    connect $iterm [lindex $forced 0]
  }
  dict lappend ::fixed_points [[[lindex $forced 0] getFirstOutput] getInst] [inst_center $source]
}

# The registers, clock gates, macros and ports that reach one pin of a register through logic
proc input_registers {name pin} {
  set found {}
  set seen {}
  set work [list [[[register $name] findITerm $pin] getNet]]
  while {[llength $work]} {
    set work [lassign $work net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] { dict set found [$bterm getName] 1 }
    } elseif {[is_sequential [$driver getInst]]} {
      dict set found [plain [[$driver getInst] getName]] 1
    } else {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} { lappend work [$iterm getNet] }
      }
    }
  }
  return [dict keys $found]
}

proc register_pin {name pin} {
  return [[register $name] findITerm $pin]
}

# NEW REGISTERS
# A new register takes the name that synthesis of the revision gives it, so that equivalence
# pairs it by name, and the scan twin of its cell, as scan replacement gave every other flop. It
# takes the reset of a neighbour, or a tie where it has none. Its clock leaf and its place in a
# scan chain are chosen once it is placed, beside the same neighbour's. A base with a spare flop
# of that name already has it on a free-running leaf and in a chain, and only its D moves.
set new_registers {}
set spare_registers {}
proc new_register {name neighbour d} {
  set found [lmap full [dict keys $::revision_registers] {
    if {![string equal -length [string length "$name\$"] "$name\$" $full]} continue
    set full
  }]
  if {[llength $found] != 1} { fail "eco: [llength $found] registers named $name in the revision" }
  set full [lindex $found 0]
  if {[regexp {\$_DFFE?_[PN][PN]1} $full]} { fail "eco: $full resets to 1, which the change list does not handle" }
  regsub {^sg13g2_df} [dict get $::revision_registers $full] sg13g2_sdf master
  set other [register $neighbour]
  if {[dict exists $::registers $full]} {
    return [take_spare_register [dict get $::registers $full] $master $other $d]
  }
  if {$::eco_mode eq "metal"} { fail "eco: the base has no spare flop $full" }
  set inst [new_cell $master $full]
  if {[regexp {\$_DFFE?_[PN][PN][01]} $full]} {
    set reset [[$other findITerm RESET_B] getNet]
    if {[regexp {^sg13g2_tie} [master_name [[$reset getFirstOutput] getInst]]]} {
      fail "eco: $full has a reset and its neighbour $neighbour has none"
    }
    lappend ::pending [list [$inst findITerm RESET_B] [list $reset 0]]
  } else {
    lappend ::pending [list [$inst findITerm RESET_B] tie_high]
  }
  if {[lindex $d 1]} { set d [gate sg13g2_inv_1 [list A [invert $d]]] }
  lappend ::pending [list [$inst findITerm D] $d]
  set net [odb::dbNet_create $::block [escaped $name]]
  if {$net eq "NULL"} { fail "eco: a net named $name exists already" }
  [$inst findITerm Q] connect $net
  dict set ::touched [$net getName] 1
  lappend ::new_registers [list $inst $other]
  return [list $net 0]
}

proc take_spare_register {inst master other d} {
  set name [plain [$inst getName]]
  if {[master_name $inst] ne $master} { fail "eco: spare flop $name is [master_name $inst], not $master" }
  if {![is_tie_net [[$inst findITerm D] getNet]]} { fail "eco: spare flop $name has its D in use" }
  set own [lindex [family [[$inst findITerm RESET_B] getNet]] 0]
  set neighbour [lindex [family [[$other findITerm RESET_B] getNet]] 0]
  if {$own ne $neighbour} { fail "eco: spare flop $name is not on its neighbour's reset" }
  if {[lindex $d 1]} { set d [gate sg13g2_inv_1 [list A [invert $d]]] }
  lappend ::pending [list [$inst findITerm D] $d]
  lappend ::spare_registers $inst
  dict set ::places $inst [inst_center $inst]
  dict set ::pinned $inst 1
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { fail "eco: spare flop $name drives nothing" }
  return [list $net 0]
}

proc is_tie_net {net} {
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} { return 0 }
  return [regexp {^sg13g2_tie} [master_name [$driver getInst]]]
}

# ROUTING STATE
# Fill goes first, so that the new cells find free sites, and the global router follows every
# edit from here on, with its own layer capacities as in the base's closure stage. Every cell's
# place is kept, to find any that moves.
proc layout_places {} {
  set state {}
  foreach inst [$::block getInsts] {
    set fill [regexp {^sg13g2_(fill|decap)_} [master_name $inst]]
    if {$fill && $::eco_mode eq "all"} continue
    dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Locks the base's cells, or every placed cell but those listed free, around a command.
proc with_locked {which command {free {}}} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {$inst in $free} continue
    if {($which eq "all" || [dict exists $::before [$inst getName]]) && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  uplevel #0 $command
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

if {$eco_mode eq "all"} { remove_fillers }
set pinned {}
set before [layout_places]
global_route -start_incremental

# THE CHANGE LIST
source flow/$::env(DESIGN)/eco.tcl

# The revision must differ from the base by the new registers alone.
set created [lmap entry $new_registers { plain [[lindex $entry 0] getName] }]
set base_names [lmap {name inst} $registers { if {[string first "\$" $name] < 0} continue; set name }]
set missing {}
foreach name [dict keys $revision_registers] {
  if {![dict exists $registers $name] && $name ni $created} { lappend missing $name }
}
foreach name $base_names {
  if {![dict exists $revision_registers $name]} { lappend missing $name }
}
if {[llength $missing]} {
  fail "eco: registers of the revision and the base differ beyond the change list: [lrange $missing 0 9]"
}
puts "eco: change list read, [llength $new_cells] cells, [llength $new_registers] registers, in\
  [expr {[clock seconds] - $started}] s"

# CLOCK LEAVES
# A new flop joins a leaf with room on its neighbour's branch of the tree: the nets below the
# neighbour's clock source, through buffers alone, that clock registers. It takes the leaf
# nearest to its first place and is then placed beside that leaf's sinks, because a clock wire
# to a far flop would add skew that the tree was built without.
proc clock_leaves {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match sg13g2_buf_* [master_name [$driver getInst]]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set leaves {}
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work net]
    set sinks 0
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [master_name $inst]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend work $output }
      } elseif {[is_register $inst]} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}

# The clock port above a clock net, through buffers and clock gates
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[string match *lgcp* [master_name $inst]] ? "CLK" : "A"}]] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc nearest_leaf {inst point} {
  set best ""
  foreach net [clock_leaves [[[dict get $::neighbours $inst] findITerm CLK] getNet]] {
    set taken [expr {[dict exists $::leaf_users [$net getName]] ? [dict get $::leaf_users [$net getName]] : 0}]
    if {[llength [net_loads $net]] + $taken >= $::fanout_limit} continue
    set sink [nearest [net_points $net] $point]
    if {$best eq "" || [distance $sink $point] < [distance [lindex $best 1] $point]} { set best [list $net $sink] }
  }
  if {$best eq ""} { fail "eco: no clock leaf with room for [plain [$inst getName]]" }
  return $best
}

# PLACES
# Each new cell goes to the mean of the existing pins that it drives, of the nearest pins of the
# existing signals that it reads, and of its new neighbours, which is repeated until the places
# settle.
proc nearest {points point} {
  set best [lindex $points 0]
  foreach candidate $points {
    if {[distance $candidate $point] < [distance $best $point]} { set best $candidate }
  }
  return $best
}

proc is_new_signal {signal} {
  if {$signal eq "tie_high"} { return 0 }
  set driver [[lindex $signal 0] getFirstOutput]
  return [expr {$driver ne "NULL" && ([$driver getInst] in $::new_cells || [$driver getInst] in $::spare_registers)}]
}

proc find_links {} {
  set ::links {}
  set ::sources {}
  foreach entry $::pending {
    lassign $entry iterm signal
    set inst [$iterm getInst]
    if {$signal eq "tie_high"} continue
    if {[is_new_signal $signal]} {
      set driver [[[lindex $signal 0] getFirstOutput] getInst]
      dict lappend ::links $inst $driver
      dict lappend ::links $driver $inst
    } else {
      dict lappend ::sources $inst [concat {*}[lmap net [family [lindex $signal 0]] { net_points $net }]]
    }
  }
}

proc settle {rounds} {
  foreach round [lrepeat $rounds {}] {
    set next $::places
    foreach inst $::new_cells {
      set here [dict get $::places $inst]
      if {[dict exists $::leaves $inst] || [dict exists $::pinned $inst]} {
        dict set next $inst $here
        continue
      }
      set points [expr {[dict exists $::fixed_points $inst] ? [dict get $::fixed_points $inst] : {}}]
      if {[dict exists $::sources $inst]} {
        foreach source [dict get $::sources $inst] { lappend points [nearest $source $here] }
      }
      if {[dict exists $::links $inst]} {
        foreach other [dict get $::links $inst] { lappend points [dict get $::places $other] }
      }
      dict set next $inst [expr {[llength $points] ? [mean_point $points] : $here}]
    }
    set ::places $next
  }
}

set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_cells {
  if {![dict exists $pinned $inst]} { dict set places $inst $middle }
}
set leaves {}
set leaf_users {}
set neighbours {}
find_links
settle 60

foreach entry $new_registers {
  lassign $entry inst neighbour
  dict set neighbours $inst $neighbour
  lassign [nearest_leaf $inst [dict get $places $inst]] net sink
  dict set leaves $inst $net
  dict incr leaf_users [$net getName]
  dict set places $inst $sink
}
settle 60

# DRIVER BUFFERS
# A net that an override takes loads from is routed again in full. The long ones, from host
# registers to the parsers, builders and read mux, came back longer around the existing wires
# (up to 467 fF on a flop's Q at the slow corner, against 300). Each such net driven by a flop or
# a weak buffer gets a buffer beside its driver, which takes over all its loads. The span counts
# the places of the new loads that will join the net, such as a header flag's buffer.
proc pending_points {net} {
  set family [family $net]
  set points {}
  foreach entry $::pending {
    lassign $entry iterm signal
    if {$signal eq "tie_high" || [is_new_signal $signal] || [lindex $signal 0] ni $family} continue
    lappend points [dict get $::places [$iterm getInst]]
  }
  return $points
}

eco_group buffers
set driver_buffers 0
dict for {net unused} $overridden {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set source [$driver getInst]
  if {!([is_register $source] || [regexp {^sg13g2_buf_[12]$} [master_name $source]])} continue
  set points [concat [lmap iterm [$net getITerms] { inst_center [$iterm getInst] }] [pending_points $net]]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < $long_net * $dbu} continue
  set loads [net_loads $net]
  set output [lindex [gate $eco_buffer [list A [list $net 0]]] 0]
  set buffer [[$output getFirstOutput] getInst]
  set input [lindex $pending end 0]
  set pending [lrange $pending 0 end-1]
  connect $input $net
  foreach iterm $loads {
    connect $iterm $output
  }
  dict set pinned $buffer 1
  dict set places $buffer [inst_center $source]
  dict set buffered_nets $net $output
  incr driver_buffers
}
puts "eco: $driver_buffers driver buffers on long nets"

# BUFFERS
# A new flop whose loads lie far from its clock leaf drives them through one trunk buffer at
# their centre. A new signal with more loads than the fanout limit allows (one kept for the scan
# chain where a flop drives it) gets a tree: its loads are split by place into groups, each with
# a buffer at its centre.
eco_group buffers

set buffered 1
while {$buffered} {
  set buffered 0
  set by_signal {}
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set signal [lindex $pending $index 1]
    if {[is_new_signal $signal]} { dict lappend by_signal [lindex $signal 0] $index }
  }
  dict for {net indices} $by_signal {
    set driver [[$net getFirstOutput] getInst]
    set items [lmap index $indices { list [dict get $places [[lindex $pending $index 0] getInst]] $index }]
    set centre [mean_point [lmap item $items { lindex $item 0 }]]
    if {[is_register $driver] && [llength $items] > 1 && [distance $centre [dict get $places $driver]] > $trunk_distance * $dbu} {
      set output [gate $trunk_buffer [list A [list $net 0]]]
      dict set places [[[lindex $output 0] getFirstOutput] getInst] $centre
      foreach item $items {
        lset pending [lindex $item 1] 1 $output
      }
      set buffered 1
      break
    }
    set room [expr {$fanout_limit - [llength [net_loads $net]] - [is_register $driver]}]
    if {[llength $indices] <= $room} continue
    foreach part [split_by_place $items $fanout_limit] {
      set output [gate $eco_buffer [list A [list $net 0]]]
      set buffer [[[lindex $output 0] getFirstOutput] getInst]
      dict set places $buffer [mean_point [lmap item $part { lindex $item 0 }]]
      foreach item $part {
        lset pending [lindex $item 1] 1 $output
      }
    }
    set buffered 1
    break
  }
}
find_links
settle 30

# TAPS
# Each input joins the nearest net of its signal with room for a load, and an override's input
# its own net or that net's driver buffer. A reset pin without a reset takes the nearest tie with
# room within the tie span, or a tie of its own.
proc tap {signal point} {
  if {[is_new_signal $signal]} { return [lindex $signal 0] }
  if {[lindex $signal 2] eq "exact"} {
    set net [lindex $signal 0]
    return [expr {[dict exists $::buffered_nets $net] ? [dict get $::buffered_nets $net] : $net}]
  }
  set best ""
  foreach net [family [lindex $signal 0]] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [llength [net_loads $net]] >= $::fanout_limit} continue
    if {[dict exists $::buffered_nets $net]} continue
    set gap [distance [nearest [net_points $net] $point] $point]
    if {[behind_hold_buffer $net]} { incr gap [expr {$::hold_detour * $::dbu}] }
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} { fail "eco: every net of [plain [[lindex $signal 0] getName]] has $::fanout_limit loads" }
  return $best
}

proc behind_hold_buffer {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    if {[string match sg13g2_dlygate* [master_name [$driver getInst]]]} { return 1 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  return 0
}

proc tie_high {point} {
  lassign $::tie_high master_name pin
  set best ""
  foreach inst [$::block getInsts] {
    if {[master_name $inst] ne $master_name} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [net_loads $net]] >= $::tie_fanout} continue
    set gap [distance [cell_point $inst] $point]
    if {$gap <= $::tie_span * $::dbu && ($best eq "" || $gap < $best_gap)} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best ne ""} { return $best }
  set inst [new_cell $master_name]
  dict set ::places $inst $point
  set best [odb::dbNet_create $::block "[$inst getName]_net"]
  [$inst findITerm $pin] connect $best
  return $best
}

foreach entry $pending {
  lassign $entry iterm signal
  set point [dict get $places [$iterm getInst]]
  set ::group [lindex [lmap {name cells} $groups { if {[$iterm getInst] ni $cells} continue; set name }] 0]
  if {$signal eq "tie_high"} {
    connect $iterm [tie_high $point]
  } else {
    connect $iterm [tap $signal $point]
  }
}

# LEGALIZATION
# Only the new cells are legalized: every existing cell is locked around the detailed placement
# and placed again after it. Later diodes are placed with the new cells locked as well.
if {$eco_mode eq "all"} {
  foreach inst $new_cells {
    lassign [dict get $places $inst] x y
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  # One free site each side of the new gates keeps their pins reachable: the router had found no
  # access to a pin of a gate placed between two existing cells.
  set_placement_padding -instances [get_cells eco_*] -left 1 -right 1
  with_locked base detailed_placement
  set_placement_padding -instances [get_cells eco_*] -left 0 -right 0
  set shifts [lmap inst $new_cells { expr {[distance [inst_center $inst] [dict get $places $inst]] / double($dbu)} }]
  puts [format "eco: new cells legalized at most %.1f um, on average %.1f um, from their places" \
    [tcl::mathfunc::max {*}$shifts] [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]]
}

# SPARES
# In the metal-only revision each new gate becomes a free spare of its cell. Pairs of gate and
# spare are taken in order of distance from the gate's place, so that every gate gets the
# nearest spare that no nearer gate took. The spare's pins take the gate's nets, its inputs
# leave their ties, and the gate goes.
proc is_free_spare {inst} {
  if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} { return 0 }
  }
  return 1
}

set spare_gaps {}
if {$eco_mode eq "metal"} {
  set free {}
  foreach inst [$block getInsts] {
    if {[is_free_spare $inst]} { dict lappend free [master_name $inst] $inst }
  }
  set pairs {}
  foreach inst $new_cells {
    set master [master_name $inst]
    if {![dict exists $free $master]} { fail "eco: no spare $master for [plain [$inst getName]]" }
    foreach spare [dict get $free $master] {
      lappend pairs [list [distance [dict get $places $inst] [inst_center $spare]] $inst $spare]
    }
  }
  set bound {}
  set taken {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair gap inst spare
    if {[dict exists $bound $inst] || [dict exists $taken $spare]} continue
    dict set bound $inst [list $spare $gap]
    dict set taken $spare 1
  }
  set used {}
  set gaps {}
  foreach inst $new_cells {
    if {![dict exists $bound $inst]} {
      fail "eco: every spare [master_name $inst] is taken before [plain [$inst getName]]"
    }
    lassign [dict get $bound $inst] spare gap
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      connect [$spare findITerm $pin] $net
    }
    lappend used $spare
    lappend gaps [expr {$gap / double($dbu)}]
    dict set spare_gaps $spare [expr {$gap / double($dbu)}]
    odb::dbInst_destroy $inst
  }
  dict for {name cells} $groups {
    dict set groups $name [lmap cell $cells { lindex [dict get $bound $cell] 0 }]
  }
  set new_cells $used
  puts [format "eco: %d spares taken, at most %.1f um, on average %.1f um, from their gates' places" \
    [llength $used] [tcl::mathfunc::max {*}$gaps] [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]]
}
set places {}

set report [open [report_file eco.rpt] w]
foreach entry $new_registers {
  lassign $entry inst neighbour
  set net [dict get $leaves $inst]
  connect [$inst findITerm CLK] $net
  set others [lmap iterm [net_loads $net] { if {[$iterm getInst] eq $inst} continue; inst_center [$iterm getInst] }]
  set gap [distance [nearest $others [inst_center $inst]] [inst_center $inst]]
  set line [format "%s on %s, %d sinks, %.1f um from the nearest other sink" [plain [$inst getName]] [plain [$net getName]] \
    [llength [net_loads $net]] [expr {$gap / double($dbu)}]]
  puts "eco: clock: $line"
  puts $report "clock: $line"
}

# SCAN CHAINS
# Each new flop goes into the chain of its clock right after the nearest chain flop, unless that
# one is a synchronizer's first stage, which must feed only its second stage. The new flop takes
# the link that fed the next flop, hold buffer included, and feeds the next flop itself.
set chains {}
set scan_inputs {}
set channel [open $base/reports/scan_chains.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length \d+$} $line -> index clock]} {
    dict set chains $index [list $clock {}]
  } elseif {$line ne ""} {
    dict set chains $index [list $clock [concat [lindex [dict get $chains $index] 1] [list $line]]]
  }
}
close $channel

foreach entry $new_registers {
  lassign $entry inst neighbour
  set name [plain [$inst getName]]
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set point [inst_center $inst]
  set best ""
  dict for {index chain} $chains {
    lassign $chain chain_clock order
    if {$chain_clock ne $clock} continue
    for {set position 0} {$position < [llength $order]} {incr position} {
      set flop [lindex $order $position]
      if {[regexp {(^|\.)first_stage(\[|\$)} $flop]} continue
      set other [$block findInst [escaped $flop]]
      if {$other eq "NULL"} { fail "eco: chain flop $flop is missing" }
      set gap [distance [inst_center $other] $point]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $index $position $other]
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} { fail "eco: no scan chain on $clock for $name" }
  lassign $best index position previous
  lassign [dict get $chains $index] chain_clock order
  set next [lindex $order [expr {$position + 1}]]
  if {$next ne ""} {
    set next_input [[$block findInst [escaped $next]] findITerm SCD]
  } else {
    set next_input [[$block findInst scan_out_buffer_$index] findITerm A]
  }
  set link [$next_input getNet]
  if {[llength [net_loads $link]] >= $fanout_limit} { set link [tap [list $link 0] $point] }
  connect [$inst findITerm SCD] $link
  connect $next_input [[$inst findITerm Q] getNet]
  lappend scan_inputs [$inst findITerm SCD] $next_input
  connect [$inst findITerm SCE] [tap [list [[$previous findITerm SCE] getNet] 0] $point]
  dict set chains $index [list $chain_clock [linsert $order [expr {$position + 1}] $name]]
  puts "eco: scan: $name in chain $index after [lindex $order $position]"
  puts $report "scan: $name in chain $index after [lindex $order $position]"
}

set channel [open [report_file scan_chains.rpt] w]
dict for {index chain} $chains {
  lassign $chain clock order
  puts $channel "chain $index clock $clock length [llength $order]"
  foreach name $order { puts $channel $name }
}
close $channel

# SCAN LINK HOLD
# A new link joins flops on different clock leaves. On the first layout sign-off passed hold on
# one of them by 6 ps at the fast corner, where placement estimates had read 66 ps. A scan input
# whose hold slack on placement estimates is under the scan hold margin gets a delay cell.
estimate_parasitics -placement
set ::group buffers
set delays {}
foreach iterm $scan_inputs {
  if {[master_name [$iterm getInst]] eq $scan_out_buffer} continue
  set pin [$iterm getName /]
  report_checks -path_delay min -to [sta::find_pin $pin] -format end -digits 3 > [report_file eco.scan_hold.rpt]
  set channel [open [report_file eco.scan_hold.rpt]]
  set slack ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\S+\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> value]} { set slack $value }
  }
  close $channel
  if {$slack eq ""} { fail "eco: no hold path to $pin" }
  puts "eco: scan link hold at [plain $pin]: $slack ns"
  if {$slack >= $scan_hold_margin} continue
  set delay [new_cell $hold_buffer]
  set output [odb::dbNet_create $block "[$delay getName]_net"]
  [$delay findITerm X] connect $output
  connect [$delay findITerm A] [$iterm getNet]
  connect $iterm $output
  lassign [inst_center [$iterm getInst]] x y
  $delay setLocation [expr {$x - [[$delay getMaster] getWidth] / 2}] [expr {$y - [[$delay getMaster] getHeight] / 2}]
  $delay setPlacementStatus PLACED
  lappend delays $delay
}
if {[llength $delays]} {
  with_locked all detailed_placement $delays
  puts "eco: [llength $delays] delay cells on new scan links"
}
global_connect

# COUNT
proc count_changes {} {
  set after [layout_places]
  set added {}
  set moved {}
  dict for {name place} $after {
    if {![dict exists $::before $name]} {
      lappend added $name
    } elseif {[dict get $::before $name] ne $place} {
      lappend moved $name
    }
  }
  set removed [lmap name [dict keys $::before] { if {[dict exists $after $name]} continue; set name }]
  return [list $added $moved $removed]
}

lassign [count_changes] added moved removed
set verb [expr {$eco_mode eq "metal" ? "spares used" : "instances added"}]
dict for {name cells} $groups {
  puts "eco: $name: [llength $cells] $verb"
  puts $report "group $name: [llength $cells] $verb"
  foreach inst $cells {
    lassign [inst_center $inst] x y
    set line [format "  %s %s at %.2f %.2f" [plain [$inst getName]] [master_name $inst] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[dict exists $spare_gaps $inst]} { append line [format ", %.1f um from its gate's place" [dict get $spare_gaps $inst]] }
    puts $report $line
  }
}
puts "eco: [llength $added] instances added, [llength $moved] moved and [llength $removed] removed before routing"
if {[llength $moved] || [llength $removed]} {
  fail "eco: existing cells moved or removed: [lrange [concat $moved $removed] 0 9]"
}
if {[llength $added] > $max_changed} {
  fail "eco: [llength $added] instances added, more than $max_changed"
}
if {$eco_mode eq "metal" && [llength $added]} {
  fail "eco: the metal-only revision adds [llength $added] instances: [lrange $added 0 9]"
}
check_placement -verbose
write_db [stage_file eco_place.odb]

# ROUTING
# The wires of every net that gained or lost a pin are taken out and routed again.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets with changed pins routed again"
global_route -end_incremental -allow_congestion

# TIMING OF THE CHANGE
# Setup and hold through every new cell on global routes, for the record. Sign-off judges them
# on the extracted layout.
estimate_parasitics -global_routing
set through [lmap inst $new_cells { sta::find_pin [[output_pin $inst] getName /] }]
report_checks -path_delay max -through $through -group_path_count 20 -digits 3 > [report_file eco.paths.rpt]
report_checks -path_delay min -through $through -group_path_count 20 -digits 3 > [report_file eco.hold_paths.rpt]
foreach {kind file} {setup eco.paths.rpt hold eco.hold_paths.rpt} {
  set slacks {}
  set channel [open [report_file $file]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} { lappend slacks $slack }
  }
  close $channel
  if {[llength $slacks]} {
    puts "eco: worst $kind slack through new cells on global routes: [tcl::mathfunc::min {*}$slacks] ns"
  }
}

# DETAILED ROUTING
# The global router routes the changed nets around the existing wires and leaves a few cells of
# its grid over capacity in the dense centre, where long nets of host registers are routed again.
# It then marks every guide of those nets, and detailed routing refuses marked guides. The marks
# are cleared, detailed routing resolves the overflow, and its violation count is checked.
proc clear_congestion {} {
  set cleared 0
  foreach net [$::block getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      incr cleared
    }
  }
  puts "eco: $cleared congested guides cleared"
}

# The existing wires were routed over what was fill, and a wire of another net on Metal1 or
# Metal2 over a new cell left the router with no access to one of its pins (DRT-1231). Before
# each routing, the wires of every net that crosses a cell placed since the last one are taken
# out, so that they are routed again around it.
set routed {}
proc new_cells_since_routing {} {
  return [lmap inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] || [dict exists $::routed $name] || [string match sg13g2_fill_* [master_name $inst]]} continue
    set inst
  }]
}

proc cell_tiles {insts margin} {
  set tiles {}
  set reach [expr {round($margin * $::dbu)}]
  foreach inst $insts {
    set box [$inst getBBox]
    set entry [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    foreach x [list [lindex $entry 0] [lindex $entry 2]] {
      foreach y [list [lindex $entry 1] [lindex $entry 3]] {
        dict set tiles [tile_of $x $y] $entry 1
      }
    }
  }
  return $tiles
}

proc tile_of {x y} {
  return "[expr {$x / (20 * $::dbu)}] [expr {$y / (20 * $::dbu)}]"
}

# Whether a box meets a new cell: the tiles of its corners and, for a long wire, of each tile
# it passes
proc over_new_cell {tiles x0 y0 x1 y1} {
  set step [expr {20 * $::dbu}]
  for {set x [expr {min($x0, $x1)}]} {$x <= max($x0, $x1) + $step} {incr x $step} {
    for {set y [expr {min($y0, $y1)}]} {$y <= max($y0, $y1) + $step} {incr y $step} {
      set key [tile_of [expr {min($x, max($x0, $x1))}] [expr {min($y, max($y0, $y1))}]]
      if {![dict exists $tiles $key]} continue
      foreach entry [dict keys [dict get $tiles $key]] {
        lassign $entry a b c d
        if {max($x0, $x1) >= $a && min($x0, $x1) <= $c && max($y0, $y1) >= $b && min($y0, $y1) <= $d} { return 1 }
      }
    }
  }
  return 0
}

proc clear_over_cells {insts} {
  set tiles [cell_tiles $insts 0.3]
  set decoder [odb::dbWireDecoder]
  set cleared 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    $decoder begin $wire
    set layer ""
    set last ""
    set crossing 0
    while {!$crossing && [set op [$decoder next]] != 12} {
      if {$op <= 3} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$op == 4 || $op == 5} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && $layer in {Metal1 Metal2}} {
          set crossing [over_new_cell $tiles {*}$last {*}$point]
        }
        set last $point
      } elseif {$op == 6 || $op == 7} {
        if {$last ne "" && $layer in {Metal1 Metal2}} {
          set crossing [over_new_cell $tiles {*}$last {*}$last]
        }
        set layer [[$decoder getLayer] getName]
      }
    }
    if {$crossing} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# A pin of a rerouted net can still find no access among the existing wires (DRT-1231, seen on
# a scan input beside a header spare). The wires of the pin's own net and of every net that
# crosses its cell are then taken out, and the routing runs again.
proc route {report} {
  puts "eco: wires of [clear_over_cells [new_cells_since_routing]] nets over new cells taken out"
  clear_congestion
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter $::route_iterations -output_drc [report_file $report] -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt > 3 || ![llength $pins]} { fail "eco: detailed routing stopped: $message" }
    set cells {}
    foreach {line name} $pins {
      set slash [string last / $name]
      set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { fail "eco: no instance for pin $name" }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} { odb::dbWire_destroy $wire }
      lappend cells $inst
    }
    puts "eco: no access to [expr {[llength $pins] / 2}] pins, wires of [clear_over_cells $cells] nets over their cells taken out"
  }
  set violations 0
  if {[file exists [report_file $report]]} {
    set channel [open [report_file $report]]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  puts "eco: $violations routing violations"
  if {$violations} { fail "eco: detailed routing left $violations violations (reports/$report)" }
  foreach inst [$::block getInsts] {
    dict set ::routed [$inst getName] 1
  }
}

# Diodes, or in the metal-only revision layer jumpers, go on the global routes already, so that
# one detailed routing serves in most cases.
if {$eco_mode eq "all"} {
  with_locked all [list repair_antennas $antenna_diode -iterations 1 -ratio_margin 10]
  filler_placement $fill_cells
  global_connect
} else {
  repair_antennas $antenna_diode -jumper_only -iterations 1 -ratio_margin 10
}
check_placement -verbose
route eco.drc.rpt

# ANTENNAS
# As at the base's antenna stage: repair and routing alternate until the checker finds nothing.
# A metal-only round gives a net with a violation a free spare diode within the diode reach of
# its first failing pin, or else routes it again, globally with jumpers and then in detail.
set diode_reach 50                 ;# um from a failing pin to a spare diode
proc antenna_nets {file} {
  set nets {}
  set channel [open $file]
  set net ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { fail "eco: antenna report names no net $name" }
      lappend nets $net ""
    } elseif {$net ne "" && [lindex $nets end] eq "" && [regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst_name pin]} {
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} { fail "eco: antenna report names no instance $inst_name" }
      lset nets end [inst_center $inst]
    }
  }
  close $channel
  return $nets
}

proc spare_diode {point} {
  set best ""
  foreach inst [$::block getInsts] {
    if {[master_name $inst] ne $::antenna_diode || ![is_free_spare $inst]} continue
    set gap [distance [inst_center $inst] $point]
    if {$gap <= $::diode_reach * $::dbu && ($best eq "" || $gap < $best_gap)} {
      set best $inst
      set best_gap $gap
    }
  }
  return $best
}

set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file [report_file antenna.rpt]]
  puts "antenna round $round: $violations nets with violations"
  if {[string is integer -strict $violations] && $violations == 0} break
  if {$eco_mode eq "all"} {
    remove_fillers
    with_locked all [list repair_antennas $antenna_diode -iterations 1 -ratio_margin 10]
    filler_placement $fill_cells
    global_connect
  } else {
    set nets [antenna_nets [report_file antenna.rpt]]
    if {[llength $nets] != 2 * $violations} { fail "eco: [expr {[llength $nets] / 2}] nets in the antenna report, $violations counted" }
    global_route -start_incremental
    foreach {net point} $nets {
      if {$point eq ""} { fail "eco: no failing pin of [$net getName] in the antenna report" }
      set diode [spare_diode $point]
      if {$diode ne ""} {
        connect [$diode findITerm $antenna_diode_pin] $net
        puts "eco: antenna: spare [$diode getName] on [plain [$net getName]]"
      }
      if {[set wire [$net getWire]] ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion
    repair_antennas $antenna_diode -jumper_only -iterations 1 -ratio_margin 10
  }
  route antenna.drc.rpt
}
puts "nets with antenna violations at the end: [check_antennas -report_file [report_file antenna.rpt]]"
check_supplies {VDD VSS}

# RESULT
lassign [count_changes] added moved removed
set diodes [llength [lmap name $added { if {![string match sg13g2_antenna* [master_name [$block findInst $name]]]} continue; set name }]]
puts "eco: antenna diodes: $diodes instances added"
puts "eco: [llength $added] instances added, [llength $moved] moved and [llength $removed] removed"
puts $report "antenna diodes: $diodes instances added"
puts $report "instances added: [llength $added]"
puts $report "instances moved: [llength $moved]"
puts $report "instances removed: [llength $removed]"
puts $report "nets with changed pins: [dict size $touched]"
close $report
write_db [stage_file antenna.odb]
puts "eco: stage took [expr {([clock seconds] - $started) / 60}] minutes"
if {[llength $moved] || [llength $removed]} {
  fail "eco: existing cells moved or removed: [lrange [concat $moved $removed] 0 9]"
}
if {[llength $added] + [llength $moved] > $max_changed} {
  fail "eco: [expr {[llength $added] + [llength $moved]}] instances added or moved, more than $max_changed"
}
if {$eco_mode eq "metal" && [llength $added]} {
  fail "eco: the metal-only revision adds [llength $added] instances: [lrange $added 0 9]"
}
