source flow/$::env(DESIGN)/setup.tcl

set part $::env(HANDOFF_PART)
set views $::env(HANDOFF_VIEWS)
set out $::env(HANDOFF_OUT)
set failures {}

proc result {name ok detail} {
  puts [format "%-16s %-6s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} { lappend ::failures $name }
}

proc report {name detail} {
  puts [format "%-16s %-6s %s" $name REPORT $detail]
}

proc finish {} {
  if {[llength $::failures]} {
    puts "HANDOFF FAIL: [join [lsort -unique $::failures] {, }]"
    exit 1
  }
  puts "HANDOFF PASS"
  exit 0
}

proc examples {items} {
  if {![llength $items]} { return "" }
  set more [expr {[llength $items] > 5 ? ", ..." : ""}]
  return ": [join [lrange $items 0 4] {, }]$more"
}

proc need_file {name path} {
  if {![file exists $path]} {
    result $name 0 "cannot run: no file $path"
    finish
  }
}

# CORNERS
# Standard cells and macros as the flow and sign-off read them, and sign-off's parasitics.
set view_corners {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "slow"}]
if {$part ne "lef" && ![dict exists $view_corners $corner]} {
  result setup 0 "unknown corner $corner, the check has [dict keys $view_corners]"
  finish
}
if {$part ne "lef"} {
  lassign [dict get $view_corners $corner] cell_corner macro_corner extraction
}

# TOLERANCES
# The view's output tables take the 10 fF load lumped, where the flat timing puts it behind
# the port's wire, under 150 ohm here, so they differ by 1.5 ps at most. Liberty holds
# capacitance to 0.1 fF.
set tolerance 0.005                 ;# ns, every slack and insertion delay
set capacitance_tolerance 0.0001    ;# pF

# PORT GROUPS
# Figures are summed up by group, first match wins.
set port_groups {
  {MAC receive} {^mac[01]_rx_}
  {MAC transmit} {^mac[01]_tx_}
  {AHB-Lite} {^ahb_}
  {time of day} {^tod_}
  {scan and test} {^(scan_|test_mode)}
  {resets and 1PPS} {^(rst_|pps_in)}
  {clocks} {^clk_}
}

proc port_group {name} {
  foreach {group rule} $::port_groups {
    if {[regexp $rule $name]} { return $group }
  }
  return other
}

# CONSTRAINTS
# The views' functional SDC is read with its port delays caught, to be set again relative to
# the clock's edge at the port. The clock pins keep no driving cell and get a zero transition,
# as the views assume. Derates are caught too: write_timing_model sets them aside, so the
# views carry none, and both timings are compared without them.
proc read_view_constraints {sdc keep_input_drivers} {
  set ::port_delays {}
  set ::derates {}
  set ::keep_input_drivers $keep_input_drivers
  rename set_input_delay handoff_set_input_delay
  rename set_output_delay handoff_set_output_delay
  rename set_driving_cell handoff_set_driving_cell
  rename set_timing_derate handoff_set_timing_derate
  rename set_max_delay handoff_set_max_delay
  set ::bounded {}
  proc set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {"-ignore_clock_latency" in $args && $from >= 0} {
      foreach object [lindex $args $from+1] {
        if {![catch {get_property $object direction}]} { dict set ::bounded [get_full_name $object] 1 }
      }
    }
    # The timer reads its caller's command as a list for the exception's file and line.
    set command [linsert $args 0 handoff_set_max_delay]
    eval $command
  }
  proc set_input_delay {args} { lappend ::port_delays [list input {*}$args] }
  proc set_output_delay {args} { lappend ::port_delays [list output {*}$args] }
  proc set_timing_derate {args} { lappend ::derates $args }
  proc set_driving_cell {args} {
    if {!$::keep_input_drivers} return
    set kept [lmap port [lindex $args end] { if {[regexp {^clk_} [get_full_name $port]]} continue; set port }]
    if {[llength $kept]} { uplevel 1 [list handoff_set_driving_cell {*}[lrange $args 0 end-1] $kept] }
  }

  # Every warning fails the reading, but for two that a wrapper must give: the design's name,
  # and the reference pins inside the block, which only the flat session resolves.
  set channel [open $sdc]
  set inside [lmap {-> name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $channel]] { set name }]
  close $channel
  set ::constraint_warnings {}
  rename ::sta::sta_warn ::sta::handoff_sta_warn
  proc ::sta::sta_warn {id message} {
    lappend ::constraint_warnings [list $id $message]
    ::sta::handoff_sta_warn $id $message
  }
  set code [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::handoff_sta_warn ::sta::sta_warn
  foreach command {set_input_delay set_output_delay set_driving_cell set_timing_derate set_max_delay} {
    rename $command {}
    rename handoff_$command $command
  }
  if {$code} {
    result constraints 0 "$sdc: $message"
    finish
  }
  set unexpected {}
  foreach warning $::constraint_warnings {
    lassign $warning id message
    if {[string match "current_design for other than top cell*" $message]} continue
    if {[regexp {^pin '(.*)' not found} $message -> name] && $name in $inside} continue
    lappend unexpected "$id $message"
  }
  if {[llength $unexpected]} {
    result constraints 0 "$sdc: [llength $unexpected] warnings[examples [lsort -unique $unexpected]]"
    finish
  }
  set_input_transition 0.0 [get_ports {clk_core clk_fabric}]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# A caught port delay as its parts: kind, clock, value, side flags, reference pin, ports.
proc delay_parts {call} {
  set kind [lindex $call 0]
  set words [lrange $call 1 end]
  set clock ""
  set reference ""
  set flags {}
  set values {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [get_name [lindex $words [incr index]]] }
      -reference_pin { set reference [lindex $words [incr index]] }
      -min - -max - -rise - -fall - -clock_fall - -network_latency_included - -source_latency_included { lappend flags $word }
      -add_delay {}
      default { lappend values $word }
    }
  }
  lassign $values value ports
  return [list $kind $clock $value $flags $reference $ports]
}

# Worst slack of each port, edge and side: setup and hold at an input for a rise or fall at
# the port, and the latest and earliest arrival at an output as its setup and hold slack,
# with that arrival from the clock's edge at its pin. A port with no constrained path gets
# "none".
proc port_slacks {ports} {
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach edge {rise fall} {
      set way [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
      set worst {max {none none} min {none none}}
      foreach end [find_timing_paths $way $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set side [$end min_max]
        set slack [expr {[$end slack] * 1e9}]
        set arrival [expr {[$end data_arrival_time] * 1e9}]
        if {[lindex [dict get $worst $side] 0] eq "none" || $slack < [lindex [dict get $worst $side] 0]} {
          dict set worst $side [list $slack $arrival]
        }
      }
      foreach side {max min} { lappend found [list $name $direction $edge $side {*}[dict get $worst $side]] }
    }
  }
  return $found
}

proc write_slacks {channel label slacks} {
  foreach row $slacks {
    lassign $row name direction edge side slack arrival
    set figures [lmap value [list $slack $arrival] { expr {$value eq "none" ? "none" : [format %.6f $value]} }]
    puts $channel [join [list $label $name $direction $edge $side {*}$figures] \t]
  }
}

proc signal_ports {} {
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
    [lmap port [get_ports *] { if {[get_property $port direction] ni {input output}} continue; set port }]]
}

# FLAT TIMING
# The block's final database with sign-off's parasitics of the corner, in the views' functional
# constraints. Besides the slacks it writes the port delays relative to the clock's edge at
# the port, and a wrapper with one instance of the block, for the view's session.
if {$part eq "flat"} {
  set odb $::env(HANDOFF_ODB)
  set spef $::env(HANDOFF_PARASITICS)/$extraction.spef
  set sdc $views/${design}_func.sdc
  foreach {name path} [list database $odb parasitics $spef constraints $sdc] { need_file $name $path }
  set label "flat $corner"

  read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
  foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
  }
  read_db $odb
  read_view_constraints $sdc 1
  read_spef $spef
  sta::worst_slack_cmd max
  puts "$label: $odb, $spef, $sdc"

  # Port delays relative to the clock's edge at the port, read before any port delay is set.
  # An input's data leaves the outside register when the clock reaches the reference pin, so
  # its arrival is later by that latency; an output's data is taken then, so its required time
  # is later too and the delay smaller. The latency is the same early and late, since no
  # derate is set. Both timings then read the same delays.
  set resolved {}
  foreach call $port_delays {
    lassign [delay_parts $call] kind clock value flags reference ports
    set latency 0.0
    if {$reference ne ""} {
      set pin [get_pins $reference]
      set latency [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {abs($latency - $early) > 1e-6} {
        result constraints 0 "$label: reference pin [get_full_name $pin] arrives at $early and $latency ns"
        finish
      }
    }
    foreach port $ports {
      set delay [expr {$kind eq "input" ? $value + $latency : $value - $latency}]
      lappend resolved "set_${kind}_delay [format %.6f $delay] -clock $clock $flags -add_delay \[get_ports {[get_full_name $port]}\]"
    }
  }
  set channel [open $out/ports_$corner.sdc w]
  puts $channel [join $resolved \n]
  close $channel
  source $out/ports_$corner.sdc

  set ports [signal_ports]
  set channel [open $out/flat_$corner.tsv w]
  write_slacks $channel slack [port_slacks $ports]

  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { puts $channel [join [list supply [$bterm getName]] \t] }
  }

  # Port loads: pin and wire capacitance of each port's net
  set scene [lindex [sta::scenes] 0]
  foreach port $ports {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    set load [expr {$net eq "" ? 0.0 : [$net capacitance $scene max] * 1e12}]
    puts $channel [join [list load $name [format %.6f $load]] \t]
  }

  # Clock pins: the transition at each clock port and the earliest and latest arrival of its
  # clock at a register or macro clock pin
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && abs($arrival) < 1e3} { lappend arrivals $arrival }
    }
    set port [get_ports $name]
    set transition [get_property $port slew_max_rise]
    puts $channel [join [list clock $name [format %.6f $transition] \
      [format %.6f [tcl::mathfunc::min {*}$arrivals]] [format %.6f [tcl::mathfunc::max {*}$arrivals]] [llength $arrivals]] \t]
  }

  # The share of the derates, which the views leave to the chip
  foreach derate $derates { set_timing_derate {*}$derate }
  write_slacks $channel derated [port_slacks $ports]
  close $channel

  # Wrapper: one instance of the block, every signal port connected to its own port
  set buses {}
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base [list $direction $bit]
    } else {
      dict set buses $name [list [list $direction ""]]
    }
  }
  set channel [open $out/wrapper.v w]
  puts $channel "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
  dict for {base bits} $buses {
    lassign [lindex $bits 0] direction
    set range ""
    if {[lindex $bits 0 1] ne ""} {
      set indices [lmap bit $bits { lindex $bit 1 }]
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $channel "  $direction $range$base;"
  }
  puts $channel "  $design u_$design ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] {, }]);"
  puts $channel "endmodule"
  close $channel
  puts "$label: [llength $ports] ports, [llength $port_delays] port delays"
  finish
}

# TIMING THROUGH THE VIEW
# The Liberty view as one instance in a wrapper, with the same ports, the same constraints and
# the port delays that the flat session resolved. Its inputs get no driving cell, because the
# view's setup and hold values already hold the SDC's driver at each input.
if {$part eq "view"} {
  set liberty $views/${design}_$corner.lib
  set sdc $views/${design}_func.sdc
  set flat $out/flat_$corner.tsv
  foreach {name path} [list liberty $liberty constraints $sdc flat_timing $flat wrapper $out/wrapper.v \
    port_delays $out/ports_$corner.sdc] { need_file $name $path }
  set label "view $corner"

  # Flat figures by kind
  set flat_slacks {}
  set derated_slacks {}
  set flat_arrivals {}
  set loads {}
  set clocks {}
  set supplies {}
  set channel [open $flat]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      slack {
        dict set flat_slacks [lrange $fields 1 4] [lindex $fields 5]
        dict set flat_arrivals [lrange $fields 1 4] [lindex $fields 6]
      }
      derated { dict set derated_slacks [lrange $fields 1 4] [lindex $fields 5] }
      load { dict set loads [lindex $fields 1] [lindex $fields 2] }
      clock { dict set clocks [lindex $fields 1] [lrange $fields 2 end] }
      supply { dict set supplies [lindex $fields 1] 1 }
      default {
        result flat_timing 0 "$label: unread line in $flat: $line"
        finish
      }
    }
  }
  close $channel
  if {![dict size $flat_slacks] || ![dict size $derated_slacks] || ![dict size $clocks]} {
    result flat_timing 0 "$label: $flat holds no slacks or clocks"
    finish
  }

  read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
  if {[catch {read_liberty $liberty} message]} {
    result liberty 0 "$label: $liberty: $message"
    finish
  }
  set library [get_libs -quiet ${design}_$corner]
  if {$library eq "" || [get_lib_cells -quiet ${design}_$corner/$design] eq ""} {
    result liberty 0 "$label: $liberty has no library ${design}_$corner with a cell $design"
    finish
  }
  read_verilog $out/wrapper.v
  if {[catch {link_design ${design}_wrapper} message]} {
    result liberty 0 "$label: the wrapper does not link to the view: $message"
    finish
  }
  puts "$label: $liberty"

  # Pins: every signal port of the block, with its direction, and no other. A supply port may
  # stand only as a pg_pin, which is no pin here.
  set view_pins {}
  foreach pin [get_pins u_$design/*] {
    dict set view_pins [regsub {^u_[^/]+/} [get_full_name $pin] ""] [get_property $pin direction]
  }
  set flat_ports {}
  dict for {key slack} $flat_slacks {
    lassign $key name direction
    dict set flat_ports $name $direction
  }
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $flat_ports {
    if {![dict exists $view_pins $name]} {
      lappend missing $name
    } elseif {[dict get $view_pins $name] ne $direction} {
      lappend turned "$name [dict get $view_pins $name]"
    }
  }
  set supply_pins {}
  dict for {name direction} $view_pins {
    if {[dict exists $supplies $name]} {
      lappend supply_pins "$name $direction"
    } elseif {![dict exists $flat_ports $name]} {
      lappend extra $name
    }
  }
  result pins [expr {![llength $missing] && ![llength $extra] && ![llength $turned] && ![llength $supply_pins]}] \
    "$label: [dict size $view_pins] pins for [dict size $flat_ports] signal ports;\
    [llength $missing] missing[examples $missing]; [llength $extra] extra[examples $extra];\
    [llength $turned] with another direction[examples $turned];\
    [llength $supply_pins] supply ports as signal pins[examples $supply_pins]"

  read_view_constraints $sdc 0
  source $out/ports_$corner.sdc
  set ports [signal_ports]
  set view_slacks [port_slacks $ports]

  # The view's arcs by the pin that they end on
  set arcs {}
  foreach arc_set [[get_lib_cells ${design}_$corner/$design] timing_arc_sets] {
    dict lappend arcs [get_full_name [$arc_set to]] [$arc_set role]
  }

  # SETUP, HOLD AND CLOCK TO OUTPUT
  # Same port, edge and side in both timings. An input's slacks differ by the error of its
  # setup or hold value; an output's by that of its clock-to-output delay, late (max) or early
  # (min). A constrained path on one side only is a missing or extra arc.
  set worst {}
  set bad {}
  set bounds {}
  set compared 0
  foreach row $view_slacks {
    lassign $row name direction edge side slack arrival
    set key [list $name $direction $edge $side]
    if {![dict exists $flat_slacks $key]} {
      lappend bad "$name $edge $side not timed flat"
      continue
    }
    set reference [dict get $flat_slacks $key]
    set group [port_group $name]
    set kind [expr {$direction eq "input" ? ($side eq "max" ? "setup" : "hold") : ($side eq "max" ? "output_max" : "output_min")}]

    # An input that the SDC bounds from its pin with set_max_delay -ignore_clock_latency can
    # have no arc: a setup value counts from the clock pin, less the insertion delay that the
    # bound leaves out. The flat bound itself is sign-off's to judge.
    if {[dict exists $bounded $name]} {
      if {$side eq "max" && [dict exists $arcs $name]} {
        set figures [lmap value [list $reference $slack] { expr {$value eq "none" ? "none" : [format %.3f $value]} }]
        lappend bad [format "%s %s %s arcs on an input bounded without clock latency (slack flat %s, view %s)" \
          $name $edge [join [lsort -unique [dict get $arcs $name]] {, }] {*}$figures]
      }
      if {$reference ne "none" && (![dict exists $bounds $name] || $reference < [dict get $bounds $name])} {
        dict set bounds $name $reference
      }
      continue
    }
    if {$slack eq "none" && $reference eq "none"} continue
    incr compared
    if {$slack eq "none" || $reference eq "none"} {
      lappend bad "$name $edge $kind flat $reference view $slack"
      continue
    }
    set error [expr {$slack - $reference}]
    if {abs($error) > $tolerance} {
      lappend bad [format "%s %s %s flat %.4f view %.4f (%+.4f)" $name $edge $kind $reference $slack $error]
    }
    set figure [list $reference $slack $error $name $edge]
    if {![dict exists $worst $group $kind] || $reference < [lindex [dict get $worst $group $kind] 0]} {
      dict set worst $group $kind $figure
    }

    # Clock to output: the latest late arrival and the earliest early one in the group
    if {$direction eq "output"} {
      set flat_arrival [dict get $flat_arrivals $key]
      set later [expr {$side eq "max"}]
      if {![dict exists $worst $group ${kind}_arrival]
          || ($later ? $flat_arrival > [lindex [dict get $worst $group ${kind}_arrival] 0] : $flat_arrival < [lindex [dict get $worst $group ${kind}_arrival] 0])} {
        dict set worst $group ${kind}_arrival [list $flat_arrival $arrival $name $edge]
      }
    }
    set largest [expr {[dict exists $worst $group ${kind}_error] ? [dict get $worst $group ${kind}_error] : 0.0}]
    dict set worst $group ${kind}_error [expr {max($largest, abs($error))}]
  }
  result timing [expr {![llength $bad]}] [format "%s: %d port slacks compared, %d beyond %.1f ps or on a wrong arc%s" \
    $label $compared [llength $bad] [expr {$tolerance * 1e3}] [examples $bad]]

  dict for {name slack} $bounds {
    set held [expr {[dict exists $arcs $name] ? [llength [dict get $arcs $name]] : 0}]
    report bound [format "%s: %s bounded from its pin without clock latency, flat slack %.3f ns, %d arcs in the view" \
      $label $name $slack $held]
  }

  # Each group's worst input slacks and extreme clock-to-output delays, flat and through the
  # view, and the largest error in the group
  foreach {group rule} $port_groups {
    if {![dict exists $worst $group]} continue
    foreach kind {setup hold} {
      if {![dict exists $worst $group $kind]} continue
      lassign [dict get $worst $group $kind] reference slack error name edge
      report $kind [format "%s: %s worst slack flat %.3f view %.3f ns at %s %s, largest error %.1f ps" \
        $label $group $reference $slack $name $edge [expr {[dict get $worst $group ${kind}_error] * 1e3}]]
    }
    foreach {kind word} {output_max latest output_min earliest} {
      if {![dict exists $worst $group ${kind}_arrival]} continue
      lassign [dict get $worst $group ${kind}_arrival] reference arrival name edge
      report $kind [format "%s: %s %s clock to output flat %.3f view %.3f ns at %s %s, largest error %.1f ps" \
        $label $group $word $reference $arrival $name $edge [expr {[dict get $worst $group ${kind}_error] * 1e3}]]
    }
  }

  # CLOCK PINS
  # The transition at each clock pin, which the integration notes give as zero, and the
  # insertion delay that the view's clock tree arcs carry against the flat arrivals at the
  # register and macro clock pins.
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  foreach clock {clk_core clk_fabric} {
    if {![dict exists $clocks $clock]} {
      result clock_pins 0 "$label: $clock not timed flat"
      continue
    }
    lassign [dict get $clocks $clock] flat_transition earliest latest sinks
    set view_transition [get_property [get_ports $clock] slew_max_rise]
    result clock_pins [expr {$flat_transition == 0.0 && $view_transition == 0.0}] \
      [format "%s: %s transition flat %.3f view %.3f ns, undriven" $label $clock $flat_transition $view_transition]
    set tree {}
    if {[regexp "pin\\(\"$clock\"\\) \\{(.*?)\\n    \\}" $text -> body]} {
      foreach {-> type value} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $body] {
        dict set tree $type $value
      }
    }
    if {[dict size $tree] != 2} {
      result insertion 0 "$label: no min and max clock tree arcs of $clock read from $liberty"
      continue
    }
    set low [expr {[dict get $tree min] - $earliest}]
    set high [expr {[dict get $tree max] - $latest}]
    result insertion [expr {abs($low) <= $tolerance && abs($high) <= $tolerance}] \
      [format "%s: %s flat %.3f to %.3f ns at %d clock pins, view %.3f to %.3f" \
      $label $clock $earliest $latest $sinks [dict get $tree min] [dict get $tree max]]
  }

  # INPUT CAPACITANCE
  # The capacitance of each input pin of the view against its net's pin and wire capacitance
  set bad {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || ![dict exists $loads $name]} continue
    set pin [get_pins u_$design/$name]
    set view_load [get_property [$pin liberty_port] capacitance]
    if {abs($view_load - [dict get $loads $name]) > $capacitance_tolerance} {
      lappend bad [format "%s flat %.4f view %.4f pF" $name [dict get $loads $name] $view_load]
    }
  }
  result capacitance [expr {![llength $bad]}] \
    "$label: [llength $bad] input pins off by more than [expr {$capacitance_tolerance * 1e3}] fF[examples $bad]"

  # NOT CARRIED BY THE VIEW
  # Two shares that a Liberty view cannot hold, reported for the chip's timing. The derates
  # reach the view's clock-to-output delays but not its setup and hold values, so the view's
  # slack is compared with the flat slack under the SDC's derates. The SDC's driver at each
  # input is held in the setup and hold values, and a driver at the wrapper's port adds its
  # delay again, as a chip's own driver will.
  foreach derate $derates { set_timing_derate {*}$derate }
  set derated {}
  set outputs 0.0
  foreach row [port_slacks $ports] {
    lassign $row name direction edge side slack
    set reference [dict get $derated_slacks [list $name $direction $edge $side]]
    if {$slack eq "none" || $reference eq "none" || [dict exists $bounded $name]} continue
    set optimism [expr {$slack - $reference}]
    if {$direction eq "output"} {
      set outputs [expr {max($outputs, abs($optimism))}]
      continue
    }
    set key [list [port_group $name] [expr {$side eq "max" ? "setup" : "hold"}]]
    if {![dict exists $derated $key] || $optimism > [lindex [dict get $derated $key] 0]} {
      dict set derated $key [list $optimism $name $edge]
    }
  }
  dict for {key figure} $derated {
    lassign $figure optimism name edge
    report derates [format "%s: %s %s through the view above the flat slack with derates by up to %.1f ps (%s %s)" \
      $label {*}$key [expr {$optimism * 1e3}] $name $edge]
  }
  report derates [format "%s: clock to output through the view within %.1f ps of the flat with derates" $label [expr {$outputs * 1e3}]]
  foreach derate $derates { set_timing_derate {*}[lrange $derate 0 end-1] 1.0 }

  set undriven {}
  foreach row $view_slacks {
    lassign $row name direction edge side slack
    dict set undriven [list $name $edge $side] $slack
  }
  set channel [open $sdc]
  set drivers [regexp -all -inline {set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}?[^\n]*?\[get_ports \{([^\}]+)\}\]} [read $channel]]
  close $channel
  foreach {-> cell pin name} $drivers {
    if {![regexp {^clk_} $name]} { set_driving_cell -lib_cell $cell -pin $pin [get_ports $name] }
  }
  set driven {0.0 {} {}}
  foreach row [port_slacks [get_ports -filter "direction == input" *]] {
    lassign $row name direction edge side slack
    set plain [dict get $undriven [list $name $edge $side]]
    if {$slack eq "none" || $plain eq "none"} continue
    set share [expr {abs($plain - $slack)}]
    if {$share > [lindex $driven 0]} { set driven [list $share $name $edge] }
  }
  report driver [format "%s: the SDC's input driver, held in the setup and hold values, counted again by a driver at the port: up to %.1f ps (%s %s)" \
    $label [expr {[lindex $driven 0] * 1e3}] {*}[lrange $driven 1 2]]
  finish
}

# LEF AGAINST THE DATABASE
# The abstract is read into a database of its own beside the final one. Outline, pins and
# obstructions are compared in database units, with the abstract's origin at the die's
# lower left corner.
if {$part eq "lef"} {
  set odb $::env(HANDOFF_ODB)
  set lef $views/$design.lef
  foreach {name path} [list database $odb abstract $lef] { need_file $name $path }
  read_db $odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]

  set abstract_db [odb::dbDatabase_create]
  odb::read_lef $abstract_db $tech_lef
  if {[odb::read_lef $abstract_db $lef] eq "NULL"} {
    result lef 0 "cannot read $lef"
    finish
  }
  set master [$abstract_db findMaster $design]
  if {$master eq "NULL"} {
    result lef 0 "$lef has no macro $design"
    finish
  }
  if {[[$abstract_db getTech] getDbUnitsPerMicron] != $dbu} {
    result lef 0 "$lef is read at [[$abstract_db getTech] getDbUnitsPerMicron] units a micron, the database has $dbu"
    finish
  }
  proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

  # OUTLINE
  lassign [$master getOrigin] origin_x origin_y
  result size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && $origin_x == 0 && $origin_y == 0
    && [$master getType] eq "BLOCK"}] \
    "[$master getType] [um [$master getWidth]] x [um [$master getHeight]] um at [um $origin_x], [um $origin_y];\
    die [um [$die dx]] x [um [$die dy]] um"

  # PINS
  # Name, direction, use, and every shape with its layer
  set pin_shapes {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
          [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
    dict set pin_shapes [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
  }
  set abstract_shapes {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set abstract_shapes [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
  }
  set missing {}
  set wrong {}
  set extra {}
  set counted 0
  dict for {name pin} $pin_shapes {
    incr counted [llength [lindex $pin 2]]
    if {![dict exists $abstract_shapes $name]} {
      lappend missing $name
      continue
    }
    lassign $pin direction use shapes
    lassign [dict get $abstract_shapes $name] abstract_direction abstract_use abstract
    if {$direction ne $abstract_direction || $use ne $abstract_use} {
      lappend wrong "$name $abstract_direction $abstract_use for $direction $use"
    } elseif {$shapes ne $abstract} {
      set moved [lmap shape $abstract { if {$shape in $shapes} continue; set shape }]
      set first [lindex [concat $moved [lmap shape $shapes { if {$shape in $abstract} continue; set shape }]] 0]
      lassign $first layer x0 y0 x1 y1
      lappend wrong "$name [llength $shapes] shapes, [llength $abstract] in the LEF, first apart [format {%s (%s %s %s %s)} $layer [um $x0] [um $y0] [um $x1] [um $y1]]"
    }
  }
  dict for {name pin} $abstract_shapes {
    if {![dict exists $pin_shapes $name]} { lappend extra $name }
  }
  result pins [expr {![llength $missing] && ![llength $wrong] && ![llength $extra]}] \
    "[dict size $pin_shapes] ports with $counted shapes; [llength $missing] missing[examples $missing];\
    [llength $wrong] different[examples $wrong]; [llength $extra] extra[examples $extra]"

  # LAYOUT EXTENT BY LAYER
  # Every shape of the layout widens its layer's extent: instances by the layers that their
  # masters draw on, supply wires, signal wires at their points widened by half the wire's
  # width, vias by their boxes, and the pins.
  set extents {}
  proc widen {layer x0 y0 x1 y1} {
    if {![dict exists $::extents $layer]} {
      dict set ::extents $layer [list $x0 $y0 $x1 $y1]
      return
    }
    lassign [dict get $::extents $layer] a b c d
    dict set ::extents $layer [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
  }
  proc widen_via {via x y} {
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      widen [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }

  set master_layers {}
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    set name [$cell getName]
    if {![dict exists $master_layers $name]} {
      set layers {}
      foreach box [$cell getObstructions] { if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 } }
      foreach mterm [$cell getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] { if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 } }
        }
      }
      dict set master_layers $name [dict keys $layers]
    }
    set box [$inst getBBox]
    foreach layer [dict get $master_layers $name] { widen $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
  }

  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lassign [$box getViaXY] x y
          widen_via $via $x $y
        } else {
          widen [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }

  # A wire's width is its net's rule's on the layer, or else the layer's. The decoder's own
  # rule is not used: on this database it gives other layers' widths.
  proc wire_width {rule layer} {
    if {$rule ne "NULL"} {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} { return [$layer_rule getWidth] }
    }
    return [$layer getWidth]
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set rule [$net getNonDefaultRule]
    $decoder begin $wire
    set layer NULL
    set half 0
    set x 0
    set y 0
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set half [expr {[wire_width $rule $layer] / 2}]
      } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        set reach [expr {$code == $odb::dbWireDecoder_POINT_EXT ? max($half, abs([lindex [$decoder getPoint_ext] 2])) : $half}]
        widen [$layer getName] [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]
      } elseif {$code in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        set via [expr {$code == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        widen_via $via $x $y
        set layer [$via getTopLayer]
        set half [expr {[wire_width $rule $layer] / 2}]
      } elseif {$code == $odb::dbWireDecoder_RECT} {
        # A patch's offsets cannot be read here. The router patches a wire's end to the
        # layer's minimum area, so a patch reaches no further from its point than that area
        # over the width.
        set width [$layer getWidth]
        set reach [expr {max($width, int(ceil([$layer getArea] * $dbu * $dbu / $width)))}]
        widen [$layer getName] [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]
      }
    }
  }

  dict for {name pin} $pin_shapes {
    foreach shape [lindex $pin 2] {
      lassign $shape layer x0 y0 x1 y1
      widen $layer [expr {$x0 + [$die xMin]}] [expr {$y0 + [$die yMin]}] [expr {$x1 + [$die xMin]}] [expr {$y1 + [$die yMin]}]
    }
  }

  # OBSTRUCTIONS
  # Metal1 to Metal5 and TopMetal1 each need an obstruction over the whole extent of the
  # layout's shapes on that layer, so that the chip routes over nothing of the block's. The
  # chip's grid owns TopMetal2, so the LEF and the layout hold nothing there.
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $obstructions $layer]} {
      result obstructions 0 "$layer: no obstruction in $lef"
      continue
    }
    if {![dict exists $extents $layer]} {
      result obstructions 0 "$layer: the layout has no shape there"
      continue
    }
    lassign [dict get $extents $layer] x0 y0 x1 y1
    set x0 [expr {$x0 - [$die xMin]}]
    set y0 [expr {$y0 - [$die yMin]}]
    set x1 [expr {$x1 - [$die xMin]}]
    set y1 [expr {$y1 - [$die yMin]}]
    set covered 0
    set area 0
    foreach rect [dict get $obstructions $layer] {
      lassign $rect a b c d
      set area [expr {$area + double($c - $a) * ($d - $b)}]
      if {$a <= $x0 && $b <= $y0 && $c >= $x1 && $d >= $y1} { set covered 1 }
    }
    result obstructions $covered [format "%s: layout from (%s, %s) to (%s, %s) um, %d obstructions over %.1f%% of the die" \
      $layer [um $x0] [um $y0] [um $x1] [um $y1] [llength [dict get $obstructions $layer]] \
      [expr {100.0 * $area / (double([$die dx]) * [$die dy])}]]
  }
  set upper {}
  foreach layer {TopVia2 TopMetal2} {
    if {[dict exists $obstructions $layer]} { lappend upper "$layer obstruction in the LEF" }
    if {[dict exists $extents $layer]} { lappend upper "$layer shapes in the layout" }
    dict for {name pin} $abstract_shapes {
      foreach shape [lindex $pin 2] { if {[lindex $shape 0] eq $layer} { lappend upper "$layer pin $name in the LEF" } }
    }
  }
  result topmetal2 [expr {![llength $upper]}] "[llength $upper] shapes on TopVia2 or TopMetal2[examples $upper]"
  finish
}
