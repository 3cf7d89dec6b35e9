source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/lib/flow.tcl

set failures {}

proc result {name aspect ok detail} {
  puts [format "%-18s %-6s %s: %s" $name [expr {$ok ? "PASS" : "FAIL"}] $aspect $detail]
  if {!$ok} { lappend ::failures "$name $aspect" }
}

proc report {name aspect detail} {
  puts [format "%-18s %-6s %s: %s" $name REPORT $aspect $detail]
}

proc finish {} {
  if {[llength $::failures]} {
    puts "TEST ENTRY FAIL: [join $::failures {, }]"
    exit 1
  }
  puts "TEST ENTRY PASS: $::total_loads loads of [join [dict keys $::clears] { and }]"
  exit 0
}

proc examples {items} {
  if {![llength $items]} { return "" }
  set more [expr {[llength $items] > 5 ? ", ..." : ""}]
  return ": [join [lrange $items 0 4] {, }]$more"
}

proc cannot_run {aspect detail} {
  result design $aspect 0 "cannot run: $detail"
  finish
}

# Each key clear and the functional clock of its test controller
set clears {
  key_clear_core   clk_core
  key_clear_fabric clk_fabric
}
set total_loads 0

# DESIGN
# A synthesized netlist is timed at the slow corner with ideal clocks. A routed database (.odb)
# is timed at the slow and the fast corner with its extracted parasitics and propagated clocks.
if {![info exists ::env(THREADS)]} { set ::env(THREADS) 4 }
set design_file $::env(ENTRY_DESIGN)
set sdc [expr {[info exists ::env(ENTRY_SDC)] ? $::env(ENTRY_SDC) : "constraints/${design}_func.sdc"}]
set routed [expr {[file extension $design_file] eq ".odb"}]
foreach file [list $design_file $sdc] {
  if {![file exists $file]} { cannot_run read "no file $file" }
}
if {$routed} {
  set spefs {}
  foreach scene [dict keys $corners] {
    set variable ENTRY_SPEF_[string toupper $scene]
    set spef [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
    if {$spef eq "" || ![file exists $spef]} { cannot_run read "no $scene parasitics ($variable is '$spef')" }
    dict set spefs $scene $spef
  }
  if {[catch {
    load_kit_corners
    read_db $design_file
  } message]} { cannot_run read "$design_file: $message" }
  set ::clock_tree_built 1
  set scenes [dict keys $corners]
  report design read "routed database $design_file, corners [join $scenes { and }], propagated clocks"
} else {
  if {[catch {
    load_kit
    read_verilog $design_file
    link_design $design
  } message]} { cannot_run read "$design_file: $message" }
  set scenes {""}
  report design read "synthesized netlist $design_file, slow corner [file tail $cell_lib], ideal clocks"
}
if {[catch {read_constraints [list $sdc]} message]} { cannot_run constraints "$sdc: $message" }
if {$routed} {
  dict for {scene spef} $spefs {
    if {[catch {read_spef -corner $scene $spef} message]} { cannot_run parasitics "$spef: $message" }
    report design parasitics "$scene from $spef"
  }
}
sta::set_recovery_removal_checks_enabled 1

# STRUCTURE
# Timing checks at a pin, from the graph's edges into it
proc check_roles {pin} {
  set roles {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set role [[$edges next] role]
      if {$role in {setup hold recovery removal}} { lappend roles $role }
    }
    $edges finish
  }
  return $roles
}

proc combinational_outputs {pin} {
  set outputs {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {combinational {tristate enable} {tristate disable}}} { lappend outputs [$edge to_pin] }
    }
    $edges finish
  }
  return $outputs
}

# The fan-out cone of nets through combinational cells. Every pin with a setup or recovery
# check ends it as a load; any other pin that passes nothing on (a clock pin, an output port, an
# unchecked input) is a stray end, which no clear may reach. With skip_constants the cone stops
# at gate outputs that the constraints hold constant.
proc fanout_cone {nets skip_constants} {
  set loads {}
  set strays {}
  set queue $nets
  set seen {}
  foreach net $nets { dict set seen [get_full_name $net] 1 }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set current [lindex $queue $index]
    foreach port [get_ports -quiet -of_objects $current -filter "direction == output"] {
      lappend strays "port [get_full_name $port]"
    }
    foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
      if {[llength [check_roles $pin]]} {
        lappend loads [get_full_name $pin]
        continue
      }
      # An antenna diode loads the net but has no output, so it is no end of the cone
      if {![llength [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"]]} continue
      set outputs [combinational_outputs $pin]
      if {![llength $outputs]} {
        lappend strays [get_full_name $pin]
        continue
      }
      foreach output $outputs {
        if {$skip_constants && [sta::pin_sim_logic_value $output] in {0 1}} continue
        set next [$output net]
        if {$next eq "NULL" || [dict exists $seen [get_full_name $next]]} continue
        dict set seen [get_full_name $next] 1
        lappend queue $next
      }
    }
  }
  return [list [lsort -unique $loads] $strays [lmap current $queue { get_full_name $current }]]
}

# The fan-in cone of a net through combinational cells, to register outputs, input ports and
# constant drivers
proc fanin_sources {net} {
  set registers {}
  set others {}
  set queue [list $net]
  set seen [dict create [get_full_name $net] 1]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set current [lindex $queue $index]
    foreach port [get_ports -quiet -of_objects $current -filter "direction == input"] {
      lappend others "port [get_full_name $port]"
    }
    foreach driver [get_pins -quiet -of_objects $current -filter "direction == output"] {
      set inputs {}
      set register 0
      foreach vertex [$driver vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          switch -- [$edge role] {
            combinational { lappend inputs [$edge from_pin] }
            wire {}
            default { set register 1 }
          }
        }
        $edges finish
      }
      if {$register} {
        lappend registers [get_full_name [$driver instance]]
        continue
      }
      if {![llength $inputs]} {
        lappend others "constant driver [get_full_name $driver]"
        continue
      }
      foreach input $inputs {
        set next [$input net]
        if {$next eq "NULL"} {
          lappend others "open input [get_full_name $input]"
          continue
        }
        if {[dict exists $seen [get_full_name $next]]} continue
        dict set seen [get_full_name $next] 1
        lappend queue $next
      }
    }
  }
  return [list [lsort -unique $registers] [lsort -unique $others]]
}

proc pin_kinds {names} {
  set kinds {}
  foreach name $names { dict incr kinds [lindex [split $name /] end] }
  return [join [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] { format "%s %d" $kind $count }] {, }]
}

# Loads and sources of each clear, from the netlist as read
set structure {}
foreach {clear clock} $clears {
  set net [get_nets -quiet $clear]
  if {$net eq ""} {
    result $clear loads 0 "no net $clear in $design_file"
    continue
  }
  lassign [fanout_cone [list $net] 0] loads strays nets
  lassign [fanin_sources $net] sources others

  # Loads that every source flop reaches beside the clear's own net, as through a copy of its
  # driver, count as well. The sources' own pins do not.
  set common {}
  set reached_nets {}
  foreach source $sources {
    set outputs [get_pins -of_objects [get_cells $source] -filter "direction == output"]
    lassign [fanout_cone [lmap pin $outputs { if {[$pin net] eq "NULL"} continue; $pin net }] 1] reached - cone_nets
    set reached_nets [concat $reached_nets $cone_nets]
    if {$source eq [lindex $sources 0]} {
      set common $reached
    } else {
      set common [lmap name $common { if {[lsearch -exact -sorted $reached $name] < 0} continue; set name }]
    }
  }
  set beside {}
  foreach name $common {
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[lsearch -exact $sources $instance] < 0 && [lsearch -exact -sorted $loads $name] < 0} { lappend beside $name }
  }
  set loads [lsort -unique [concat $loads $beside]]
  set nets [lsort -unique [concat $nets $reached_nets]]

  set ok [expr {[llength $loads] > 0 && ![llength $strays]}]
  result $clear loads $ok "[llength $loads] register pins in a cone of [llength $nets] nets ([pin_kinds $loads]),\
    [llength $beside] of them reached from the sources beside $clear, [llength $strays] other ends[examples $strays]"
  incr total_loads [llength $loads]

  set clocks {}
  foreach source $sources {
    set names {}
    foreach pin [get_pins -of_objects [get_cells $source]] {
      foreach found [get_property $pin clocks] { lappend names [get_name $found] }
    }
    set names [lsort -unique $names]
    lappend clocks "$source ([expr {[llength $names] ? [join $names {, }] : "no clock"}])"
    if {$names ne [list $clock]} { lappend others "$source not on $clock alone" }
  }
  set ok [expr {[llength $sources] > 0 && ![llength $others]}]
  result $clear sources $ok "[llength $sources] flops [join $clocks {, }]; [llength $others] other sources[examples $others]"
  if {[llength $sources] && [llength $loads]} { dict set structure $clear [list $clock $sources $loads $nets] }
}
if {![dict size $structure]} { finish }

# IN-MEMORY BUFFERING
# Synthesis leaves high-fanout nets unbuffered, so one gate drives the asynchronous clear of a
# whole group of key capture registers and its delay means nothing. The netlist is buffered in
# memory as repair does before placement, once the loads are known, and timed as buffered.
if {!$routed} {
  set_dont_use $repair_dont_use
  repair_design -pre_placement
}

# PARASITICS
# On a routed database every net of a cone that has a load must have extracted wire at every
# corner.
if {$routed} {
  dict for {clear entry} $structure {
    lassign $entry clock sources loads nets
    set loaded [lmap name $nets {
      set net [get_nets $name]
      if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] &&
          ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} continue
      set net
    }]
    foreach scene $scenes {
      set bare {}
      foreach net $loaded {
        if {[$net wire_capacitance $scene max] <= 0.0} { lappend bare [get_full_name $net] }
      }
      result $clear "$scene parasitics" [expr {![llength $bare]}] \
        "[expr {[llength $loaded] - [llength $bare]}] of [llength $loaded] loaded nets of the cone with wire capacitance[examples $bare]"
    }
  }
}

# CONSTANTS
# The functional mode holds test_mode at 0. A clear or a load that this makes constant is not
# timed there.
dict for {clear entry} $structure {
  lassign $entry clock sources loads nets
  set constant {}
  foreach driver [get_pins -quiet -of_objects [get_nets $clear] -filter "direction == output"] {
    set value [sta::pin_sim_logic_value $driver]
    if {$value in {0 1}} { lappend constant "$clear at $value" }
  }
  foreach name $loads {
    set value [sta::pin_sim_logic_value [get_pins $name]]
    if {$value in {0 1}} { lappend constant "$name at $value" }
  }
  result $clear constant [expr {![llength $constant]}] "[llength $constant] constant in [file tail $sdc][examples $constant]"
}

# TIMING
# Every load must be reached from every source flop by a path checked at the clear's own clock
# in the next cycle (setup, recovery) and the same cycle (hold, removal), with no path delay
# exception, at every corner, and with no negative slack. The capture edge is recovered from the
# required time: less the check's margin and the capture clock's latency it is one period later
# for setup, or the same edge for hold, within the uncertainty.
proc format_ns {seconds} { return [format "%+.3f ns" [expr {$seconds * 1e9}]] }

dict for {clear entry} $structure {
  lassign $entry clock sources loads nets
  set pins [get_pins $loads]
  set period [get_property [get_clocks $clock] period]
  set count [expr {[llength $loads] + 10}]
  foreach scene $scenes {
    set scene_args [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set label [expr {$scene eq "" ? "slow" : $scene}]
    foreach side {max min} check {setup hold} {
      set worst {}
      set bad {}
      set missing {}
      foreach source $sources {
        set reached {}
        foreach end [find_timing_paths -from [get_cells $source] -to $pins -path_delay $side \
            -group_path_count $count -endpoint_path_count 1 {*}$scene_args] {
          set name [get_full_name [$end pin]]
          dict set reached $name 1
          set slack [$end slack]
          set target [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
          set required [expr {[$end data_required_time] / 1e-9}]
          set margin [expr {[$end margin] / 1e-9}]
          set latency [expr {[$end target_clk_delay] / 1e-9}]
          set edge [expr {$side eq "max" ? $required + $margin - $latency : $required - $margin - $latency}]
          set expected [expr {$side eq "max" ? $period : 0.0}]
          if {![$end is_check] || [$end is_path_delay] || $target ne $clock || abs($edge - $expected) > 0.5 * $period} {
            lappend bad [format "%s from %s: %s at %s, capture edge %.3f ns" $name $source [$end check_role] $target $edge]
          } elseif {$slack < 0} {
            lappend bad "$name from $source: slack [format_ns $slack]"
          }
          set role [$end check_role]
          if {![dict exists $worst $role] || $slack < [lindex [dict get $worst $role] 0]} { dict set worst $role [list $slack $name] }
        }
        foreach name $loads {
          if {![dict exists $reached $name]} { lappend missing "$name from $source" }
        }
      }
      set timed [expr {[llength $loads] * [llength $sources] - [llength $missing]}]
      set text "$timed of [expr {[llength $loads] * [llength $sources]}] load and source pairs timed at $clock"
      dict for {role figures} $worst {
        lassign $figures slack name
        append text ", worst $role [format_ns $slack] at $name"
      }
      if {[llength $missing]} { append text "; [llength $missing] unreached or untimed[examples $missing]" }
      if {[llength $bad]} { append text "; [llength $bad] wrong or negative[examples $bad]" }
      result $clear "$label $check" [expr {![llength $missing] && ![llength $bad]}] $text
    }
  }
}

finish
