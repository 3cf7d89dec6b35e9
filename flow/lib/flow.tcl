# Both corners for the clock tree and later stages: setup repair reads the slow one, hold repair
# the fast one.
proc load_kit_corners {} {
  global tech_lef cell_lef macro_lefs macro_masters kit corners cell_lib_dir
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners {*}[dict keys $corners]
  dict for {corner names} $corners {
    lassign $names cell_corner macro_corner
    read_liberty -corner $corner $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
    foreach master $macro_masters {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
    }
  }
  set_thread_count $::env(THREADS)
}

proc load_kit {} {
  global tech_lef cell_lef macro_lefs cell_lib macro_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_liberty $cell_lib
  foreach lib $macro_libs {
    read_liberty $lib
  }
  set_thread_count $::env(THREADS)
}

# Every warning while the SDC is read is an error, so that a name that matches nothing stops the flow.
proc read_constraints {files} {
  rename ::sta::sta_warn ::sta::sta_warn_quiet
  proc ::sta::sta_warn {id message} {
    lappend ::constraint_warnings "STA-$id $message"
    ::sta::sta_warn_quiet $id $message
  }
  set ::constraint_warnings {}
  set code [catch {
    foreach file $files {
      source $file
    }
  } result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_quiet ::sta::sta_warn
  if {$code} {
    error "reading the constraints failed: $result"
  }
  if {[llength $::constraint_warnings]} {
    error "constraints match nothing: [join $::constraint_warnings {; }]"
  }
}

# Wire estimates for placement and global routing: the platform's layer values, with the cuts'
# resistance and each loaded corner's capacitance as sign-off extracts them, and the capacitance
# raised by estimate_cap_scale, which long nets showed against extraction.
proc set_layer_parasitics {} {
  global layer_rc wire_rc via_resistance extraction_scale estimate_cap_scale
  set scenes [sta::scenes]
  foreach scene $scenes {
    set scale [expr {[dict exists $extraction_scale $scene] ? [dict get $extraction_scale $scene] : [dict get $extraction_scale slow]}]
    set scale [expr {$scale * $estimate_cap_scale}]
    dict for {layer rc} $layer_rc {
      lassign $rc resistance capacitance
      set_layer_rc -corner $scene -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via ohms} $via_resistance {
      if {$via eq "Cont"} continue
      set_layer_rc -corner $scene -via $via -resistance [expr {$ohms / 1000.0}]
    }
    dict for {kind rc} $wire_rc {
      lassign $rc resistance capacitance
      set_wire_rc -corner $scene -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

# Parasitics as sign-off extracts them: one extraction with the kit's rules and cut resistances
# to prefix.spef, and prefix_CORNER.spef for each corner of extraction_scale, the nominal file
# with its capacitance unit scaled.
proc extract_corners {prefix} {
  global via_resistance extraction_rules extraction_scale
  foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $prefix.spef
  dict for {corner scale} $extraction_scale {
    set in [open $prefix.spef]
    set out [open ${prefix}_$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT +([0-9.eE+-]+) +(\S+)} $line -> value unit]} {
        puts $out "*C_UNIT [expr {$value * $scale}] $unit"
        break
      }
      puts $out $line
    }
    if {[eof $in]} { fail "no *C_UNIT line in $prefix.spef" }
    fcopy $in $out
    close $in
    close $out
    puts "extract: ${prefix}_$corner.spef, capacitance x $scale"
  }
}

# A stage's database, with the cells that no repair after synthesis may use
proc read_stage {name} {
  read_db [stage_file $name]
  set_dont_use $::repair_dont_use
  pad_spares
}

# Each spare gate keeps a free site on either side through every legalization of the stage, so
# that the metal-only revision can reach its pins and those of the cells beside it.
proc pad_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_tie_* $name]} continue
    dpl::set_padding_inst $inst $::spare_padding $::spare_padding
    incr count
  }
  if {$count} { puts "spare gates padded: $count" }
}

proc stage_file {name} {
  return [file join $::env(FLOW_OUT) $name]
}

proc report_file {name} {
  return [file join $::env(FLOW_OUT) reports $name]
}

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# The one macro of a floorplan role, by its master and the rule on its path (setup.tcl). The
# rule sees the path without the escapes that the netlist puts before brackets.
proc role_macro {role} {
  lassign [dict get $::macro_roles $role] master rule
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $rule [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances of $master match the rule of the $role macro"
  }
  return [lindex $found 0]
}

# Splits the net of each tie cell so that no tie drives more than max_fanout pins. The pins of a
# macro go first, by their place along its edge, and a tie serves one macro over at most max_span
# um, so that its net stays short. Cell pins follow in netlist order, and ports stay on the first
# tie.
proc split_tie_nets {masters max_fanout max_span} {
  set block [ord::get_db_block]
  set span [expr {round($max_span * [$block getDbUnitsPerMicron])}]
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $masters} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue

    # Groups of loads, each for one tie
    set macro_pins {}
    set cell_pins {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} continue
      if {[[$load getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        lappend macro_pins [list [$load getName] $x $y $iterm]
      } else {
        lappend cell_pins $iterm
      }
    }
    set groups {}
    set group {}
    set start {}
    foreach pin [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $macro_pins]]] {
      lassign $pin macro x y iterm
      if {[llength $group] && ([llength $group] == $max_fanout || [lindex $start 0] ne $macro
          || abs($x - [lindex $start 1]) + abs($y - [lindex $start 2]) > $span)} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} { set start [list $macro $x $y] }
      lappend group $iterm
    }
    if {[llength $group]} { lappend groups $group }
    for {set index 0} {$index < [llength $cell_pins]} {incr index $max_fanout} {
      lappend groups [lrange $cell_pins $index [expr {$index + $max_fanout - 1}]]
    }

    # A tie with ports keeps only them. Otherwise it keeps the first group, and each other group
    # gets a tie of its own.
    if {![llength [$net getBTerms]]} { set groups [lrange $groups 1 end] }
    foreach group $groups {
      set name "tie_[incr added]_[$master getName]"
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      foreach load $group {
        $load disconnect
        $load connect $tie_net
      }
    }
  }
  return $added
}

# CHECKS

# Ports without a delay, unclocked registers, unconstrained endpoints and combinational loops
# stop the flow. Until the chains are stitched, the scan inputs of the scan flops are open and
# are left out.
proc check_constrained {stage} {
  set errors {}
  foreach error [sta::check_timing_cmd 1 1 0 1 1 1 1] {
    set objects [lmap object [lrange $error 1 end] {
      if {[regexp {/(SCD|SCE)$} $object] && [open_scan_input $object]} continue
      set object
    }]
    if {[llength $objects]} {
      lappend errors [list "[lindex $error 0] ([llength $objects] after open scan inputs)" {*}$objects]
    }
  }
  set channel [open [report_file $stage.check_timing.rpt] w]
  foreach error $errors {
    puts $channel [lindex $error 0]
    foreach object [lrange $error 1 end] {
      puts $channel "  $object"
    }
  }
  close $channel
  if {[llength $errors]} {
    fail "$stage: [join [lmap error $errors { lindex $error 0 }] {; }] (see [report_file $stage.check_timing.rpt])"
  }
}

proc open_scan_input {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { return 0 }
  return [expr {[string match sg13g2_sdf* [get_property [$pin instance] ref_name]] && [$pin net] eq "NULL"}]
}

# Each path exception must cover at least one path; a false path shows as unconstrained.
proc check_exception_paths {stage} {
  set file [stage_file $stage.exceptions.sdc]
  write_sdc -no_timestamp $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set command ""
  set ::empty_exceptions {}
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)[\s\\]} $command]} {
      regsub {^\s*[a-z_]+} $command exception_probe probe
      if {![uplevel #0 $probe]} {
        lappend ::empty_exceptions [string trim [string map [list \\\n " "] $command]]
      }
    }
    set command ""
  }
  if {[llength $::empty_exceptions]} {
    fail "$stage: exceptions that cover no path: [join $::empty_exceptions {; }]"
  }
}

proc exception_probe {args} {
  set keys {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
      lappend keys [string map {-rise_ - -fall_ -} $word] [lindex $args [incr i]]
    }
  }
  set paths [find_timing_paths {*}$keys -unconstrained -path_delay min_max -group_path_count 1]
  return [expr {[llength $paths] > 0}]
}

# Macros lie inside the core, on the manufacturing grid, apart from each other by the least spacing.
proc check_macros {spacing} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set macros [lsearch -all -inline -exact -index 0 [lmap inst [$block getInsts] {
    list [expr {[[$inst getMaster] isBlock]}] $inst
  }] 1]
  set problems {}
  foreach entry $macros {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if {![$inst isFixed]} { lappend problems "[$inst getName] is not fixed" }
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid} { lappend problems "[$inst getName] is off the manufacturing grid" }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "[$inst getName] is outside the core"
    }
  }
  set gap [expr {round($spacing * $units)}]
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i 1] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j 1] getBBox]
      set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
      set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
      set pair "[[lindex $macros $i 1] getName] and [[lindex $macros $j 1] getName]"
      if {$dx < 0 && $dy < 0} {
        lappend problems "$pair overlap"
      } elseif {$dx < $gap && $dy < $gap} {
        lappend problems "$pair are closer than $spacing um"
      }
    }
  }
  if {[llength $problems]} {
    fail "illegal macros: [join $problems {; }]"
  }
  return [llength $macros]
}

# Every supply pin of every instance is on a supply net, and each supply net reaches its pins.
# Before legal placement only the fixed instances, the macros, are held to the grid.
proc check_supplies {nets {scope placed}} {
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $problems]} {
    fail "[llength $problems] unconnected supply pins, first [lrange $problems 0 9]"
  }
  foreach net $nets {
    set options [expr {$scope eq "fixed" ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $net {*}$options} result]} {
      fail "supply net $net does not reach every instance: $result"
    }
  }
}

# REPORTS

# The unit of a pin: its path down to the first instance that is not a generate block.
proc path_unit {pin} {
  if {[string first / $pin] < 0} { return "(ports)" }
  if {[regexp {^((g_[^.]+\.)?[^./]+)\.} $pin -> unit]} { return $unit }
  return "(top)"
}

proc report_clock_slack {stage} {
  set units {}
  set channel [open [report_file $stage.timing.rpt] w]
  puts $channel [format "%-12s %10s %10s %10s %10s" clock setup_ns tns_ns hold_ns endpoints]
  foreach clock [sta::sort_by_name [all_clocks]] {
    set name [get_name $clock]
    # Path ends live only until the next search.
    set wns 1.0
    set tns 0.0
    set setup [find_timing_paths -to $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set endpoints [llength $setup]
    foreach path $setup {
      set slack [$path slack]
      if {$slack < $wns} { set wns $slack }
      if {$slack < 0} { set tns [expr {$tns + $slack}] }
      set unit [path_unit [get_full_name [$path pin]]]
      if {![dict exists $units $name $unit] || $slack < [lindex [dict get $units $name $unit] 0]} {
        dict set units $name $unit [list $slack [expr {[dict exists $units $name $unit] ? [lindex [dict get $units $name $unit] 1] : 0}]]
      }
      if {$slack < 0} { dict set units $name $unit [list [lindex [dict get $units $name $unit] 0] [expr {[lindex [dict get $units $name $unit] 1] + 1}]] }
    }
    set hold [find_timing_paths -to $clock -path_delay min -group_path_count 1]
    set hold_wns [expr {[llength $hold] ? [[lindex $hold 0] slack] : 0.0}]
    set scale [expr {1e9}]
    puts $channel [format "%-12s %10.3f %10.3f %10.3f %10d" $name [expr {$wns * $scale}] [expr {$tns * $scale}] \
      [expr {$hold_wns * $scale}] $endpoints]
    puts "$stage $name: worst setup slack [format %.3f [expr {$wns * $scale}]] ns, TNS [format %.3f [expr {$tns * $scale}]] ns"
  }
  puts $channel ""
  puts $channel [format "%-12s %-28s %10s %10s" clock unit setup_ns failing]
  dict for {clock entries} $units {
    foreach {unit entry} [lsort -stride 2 -real -index {1 0} $entries] {
      puts $channel [format "%-12s %-28s %10.3f %10d" $clock $unit [expr {[lindex $entry 0] * 1e9}] [lindex $entry 1]]
    }
  }
  close $channel
  foreach clock [sta::sort_by_name [all_clocks]] {
    set name [get_name $clock]
    report_checks -path_delay max -to $clock -group_path_count $::report_paths -sort_by_slack -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 3 > [report_file $stage.$name.paths.rpt]
    report_checks -path_delay min -to $clock -group_path_count $::report_paths -sort_by_slack -digits 3 > [report_file $stage.$name.hold_paths.rpt]
  }
}

proc report_area {stage} {
  set block [ord::get_db_block]
  set cell_area 0
  set macro_area 0
  set cells 0
  set flops 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match sg13g2_*df* [$master getName]]} { incr flops }
    if {[string match sg13g2_sdf* [$master getName]]} { incr scan_flops }
  }
  set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set result [dict create cells $cells flops $flops scan_flops $scan_flops \
    cell_area_um2 [expr {$cell_area / $units}] macro_area_um2 [expr {$macro_area / $units}]]
  set channel [open [report_file $stage.area.rpt] w]
  dict for {key value} $result {
    puts $channel [format "%-16s %s" $key $value]
  }
  close $channel
  return $result
}

# BUFFERS AT PINS

# Signal ports whose net reaches more than one cell pin, or a pin that is not a buffer's. Unread
# inputs and outputs driven by a tie cell never switch and need none.
proc unbuffered_ports {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $sources} continue
    set pins [$net getITerms]
    if {![llength $pins]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    if {[llength $pins] != 1 || ![string match *buf* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# One buffer at each macro signal pin that logic drives or reads, placed offset um out from the
# pin's edge. Tie-driven pins and clock pins are left as they are.
proc buffer_macro_pins {input_cell output_cell offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [llength [get_property [sta::find_pin [$iterm getName /]] clocks]]} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] < 2} continue

      # Out from the nearest edge of the macro
      lassign [$iterm getAvgXY] found x y
      set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
      set step [expr {round($offset * $dbu)}]
      switch $side {
        0 { set x [expr {[$box xMin] - $step}] }
        1 { set x [expr {[$box xMax] + $step}] }
        2 { set y [expr {[$box yMin] - $step}] }
        3 { set y [expr {[$box yMax] + $step}] }
      }
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set name "macro_pin_[incr count]"
      if {[$iterm isInputSignal]} {
        insert_buffer -buffer_cell $input_cell -load_pins [sta::find_pin [$iterm getName /]] \
          -location $location -buffer_name $name -net_name ${name}_net
      } else {
        insert_buffer -buffer_cell $output_cell -net [sta::find_net [$net getName]] \
          -location $location -buffer_name $name -net_name ${name}_net
      }
    }
  }
  return $count
}

# RESET TREES

# Splits items {x y ...} by the median of the longer side of their box until no group holds
# more than size items.
proc bisect {items size} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

# A buffer tree on every reset net that reaches at least min_pins reset pins. Buffers that
# earlier repair put on such a net are removed first. The net's loads are then grouped by place
# into groups of at most fanout, each group gets a buffer at its centre, and the buffers' inputs
# are grouped again until the net's own driver has at most fanout loads. The leaves get leaf_cell
# and the levels above trunk_cell.
proc build_reset_trees {min_pins fanout leaf_cell trunk_cell} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Each reset pin's root net, ahead of any buffers
  set counts {}
  set buffers {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      dict set buffers [[$driver getInst] getName] 1
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict incr counts [$net getName]
  }
  set roots [dict keys [dict filter $counts script {name count} { expr {$count >= $min_pins} }]]
  set removed {}
  foreach name [dict keys $buffers] {
    set net [[[$block findInst $name] findITerm A] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[$net getName] in $roots} { lappend removed $name }
  }
  if {[llength $removed]} {
    remove_buffers {*}[lmap name $removed { get_cells $name }]
  }

  set added 0
  set report [list "[llength $removed] buffers removed"]
  foreach name $roots {
    set count [dict get $counts $name]
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set loads [lmap iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] found x y
      list $x $y [$iterm getName /]
    }]
    set levels 0
    set cell $leaf_cell
    while {[llength $loads] > $fanout} {
      incr levels
      set next {}
      foreach group [bisect $loads $fanout] {
        set x [expr {round([::tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        set buffer "reset_tree_[incr added]"
        set pins [lmap item $group { sta::find_pin [lindex $item 2] }]
        insert_buffer -buffer_cell $cell -load_pins $pins \
          -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $buffer -net_name ${buffer}_net
        # The buffer as created, since insert_buffer may number its name
        set created [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
        lappend next [list $x $y [$created getName]/A]
      }
      set loads $next
      set cell $trunk_cell
    }
    lappend report "$name: $count reset pins, $levels levels"
  }
  return [list $added $report]
}

# STEP FIGURES
# The figures that a repair step must leave no worse: slacks of the loaded corners in ns and the
# counts of electrical violations.
proc step_figures {} {
  return [dict create setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
    hold_wns [worst_slack -min] slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

# Reports a step's figures against those before it, and fails if one got worse: a slack that
# falls below zero, or below its negative value before, by more than tolerance ns, or a count
# that rises. The tolerance covers the few picoseconds that legalizing a step's cells moves the
# estimated wires.
proc check_step {stage step before {tolerance 0.005}} {
  set after [step_figures]
  set worse {}
  set channel [open [report_file $stage.steps.rpt] a]
  dict for {name value} $after {
    set old [dict get $before $name]
    if {[string match *_wns $name] || [string match *_tns $name]} {
      set bad [expr {$value < min($old, 0.0) - $tolerance}]
      puts $channel [format "%-14s %-12s %10.3f %10.3f%s" $step $name $old $value [expr {$bad ? "  WORSE" : ""}]]
    } else {
      set bad [expr {$value > $old}]
      puts $channel [format "%-14s %-12s %10d %10d%s" $step $name $old $value [expr {$bad ? "  WORSE" : ""}]]
    }
    if {$bad} { lappend worse "$name $old to $value" }
  }
  close $channel
  if {[llength $worse]} {
    fail "$stage: $step left figures worse: [join $worse {, }] (see [report_file $stage.steps.rpt])"
  }
  return $after
}

# REPAIR

# Setup repair can string rebuffer cells one after another on a side path and then fail on that
# path. Chains of at least min_length such buffers are removed, so that the next repair starts
# from the plain net.
proc remove_rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set next [rebuffer_load $inst]
    if {$next ne "" && [string match rebuffer* [$next getName]]} {
      dict set chained [$inst getName] [$next getName]
    }
  }
  set heads [lmap name [dict keys $chained] {
    if {$name in [dict values $chained]} continue
    set name
  }]
  set names {}
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $chained [lindex $chain end]]} {
      lappend chain [dict get $chained [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} { lappend names {*}$chain }
  }
  # remove_buffers with no names strips every buffer, the clock trees too
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

proc rebuffer_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set loads [lmap load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} continue
      set load
    }]
    if {[llength $loads] == 1} { return [[lindex $loads 0] getInst] }
  }
  return ""
}

# CLOCK WIRES
# The tree builder leaves long wires in three places: leaf buffers that its even split of sinks
# hangs on taps far away, gated clocks whose few registers lie far apart, and clock gates that
# drive their tree's root buffer from a distance. The procs below mend each after the tree is
# built, and the layout check reads the slew at every pin of the tree.

# Nets of every clock tree, from the clock ports through buffers, inverters and gates to the
# register and macro clock pins, parents ahead of children.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [$block findNet [get_full_name $source]]
      if {$net ne "NULL"} { lappend queue $net }
    }
  }
  set seen {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {[dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  return $queue
}

proc net_driver_xy {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    return [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { return [list $x $y] }
  }
  return {}
}

proc clock_macro_boxes {} {
  set ::clock_macro_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::clock_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A sink in a channel between macro strips is reached from outside that channel only through its
# mouth, which faces the centre of the core, so the wire runs there first. Points from the sink
# to the driver, in dbu.
proc clock_route {x y x0 y0} {
  set route [list [list $x $y]]
  set floor ""
  set ceiling ""
  set edges {}
  foreach box $::clock_macro_boxes {
    lassign $box left bottom right top
    if {$x < $left || $x > $right} continue
    if {$bottom >= $y && ($ceiling eq "" || $bottom < $ceiling)} { set ceiling $bottom }
    if {$top <= $y && ($floor eq "" || $top > $floor)} { set floor $top }
    lappend edges $left $right
  }
  if {$floor ne "" && $ceiling ne ""} {
    set left [tcl::mathfunc::min {*}$edges]
    set right [tcl::mathfunc::max {*}$edges]
    set inside [expr {$x0 >= $left && $x0 <= $right && $y0 >= $floor && $y0 <= $ceiling}]
    if {!$inside} {
      set core [[ord::get_db_block] getCoreArea]
      set middle [expr {([$core xMin] + [$core xMax]) / 2}]
      set margin [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
      set mouth [expr {$right < $middle ? $right + $margin : $left - $margin}]
      lappend route [list $mouth $y]
    }
  }
  lappend route [list $x0 $y0]
  return $route
}

proc route_length {points} {
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] xa ya
    lassign [lindex $points $i] xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  return $length
}

# A buffer of cell at {x y} dbu, moved out of any macro, that drives pins. Returns its input pin
# and its place.
proc clock_repeater {cell x y pins} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set margin [expr {10 * $dbu}]
  foreach box $::clock_macro_boxes {
    lassign $box left bottom right top
    if {$x <= $left - $margin || $x >= $right + $margin || $y <= $bottom - $margin || $y >= $top + $margin} continue
    set moves [list [list [expr {$x - $left}] [expr {$left - $margin}] $y] [list [expr {$right - $x}] [expr {$right + $margin}] $y] \
      [list [expr {$y - $bottom}] $x [expr {$bottom - $margin}]] [list [expr {$top - $y}] $x [expr {$top + $margin}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] step x y
  }
  if {![info exists ::clock_repeaters]} { set ::clock_repeaters 0 }
  set name "clock_repeater_[incr ::clock_repeaters]"
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name $name -net_name clknet_$name
  # The buffer as created, since insert_buffer may number its name
  set created [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
  return [list [sta::find_pin [$created getName]/A] $x $y]
}

proc points_center {items} {
  set count [expr {double([llength $items])}]
  return [list [expr {round([::tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / $count)}] \
    [expr {round([::tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count)}]]
}

# With a long buffer distance the builder puts no buffer on short branches, so a gated clock
# whose registers lie within one distance keeps up to 32 sinks on one net. Such nets are split
# by place into groups of at most max_fanout, each behind a buffer of cell at its centre.
proc split_wide_clock_nets {max_fanout cell} {
  clock_macro_boxes
  set added 0
  foreach net [clock_tree_nets] {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [$iterm getAvgXY] found x y
      list $x $y [$iterm getName /]
    }]
    while {[llength $loads] > $max_fanout} {
      set next {}
      foreach group [bisect $loads $max_fanout] {
        lassign [points_center $group] x y
        lassign [clock_repeater $cell $x $y [lmap item $group { sta::find_pin [lindex $item 2] }]] pin x y
        lappend next [list $x $y [get_full_name $pin]]
        incr added
      }
      set loads $next
    }
  }
  return $added
}

# The H-tree builder splits its sinks between branches by count, so where placement is uneven
# (logic in the centre, macros and channels in the wings) a leaf buffer can hang on a tap a
# millimetre away. Each leaf buffer farther than max_length um of wire from its tap moves to the
# nearest net of its tree at the same depth with room below max_fanout. Its path keeps its number
# of buffers, so the tree stays balanced.
proc reattach_far_clock_sinks {max_length max_fanout} {
  clock_macro_boxes
  set block [ord::get_db_block]
  set limit [expr {$max_length * [$block getDbUnitsPerMicron]}]

  # Depth of each net below its tree's root
  set nets [clock_tree_nets]
  set depth {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    set level 0
    if {$driver ne "NULL"} {
      set input [[$driver getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL" && [dict exists $depth [[$input getNet] getName]]} {
        set level [expr {[dict get $depth [[$input getNet] getName]] + 1}]
      }
    }
    dict set depth [$net getName] $level
  }

  # Tree of each net, named by the leaf buffers below it
  set tree {}
  foreach net [lreverse $nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> name]} {
        dict set tree [$net getName] $name
        break
      } elseif {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $tree [[$output getNet] getName]]} {
        dict set tree [$net getName] [dict get $tree [[$output getNet] getName]]
        break
      }
    }
  }
  set levels {}
  foreach net $nets {
    if {![dict exists $tree [$net getName]] || [$net getFirstOutput] eq "NULL"} continue
    dict lappend levels "[dict get $tree [$net getName]] [dict get $depth [$net getName]]" $net
  }

  set moved 0
  foreach net $nets {
    if {![dict exists $tree [$net getName]] || [$net getFirstOutput] eq "NULL"} continue
    set name [dict get $tree [$net getName]]
    set level [dict get $depth [$net getName]]
    lassign [net_driver_xy $net] x0 y0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![string match clkbuf_leaf_* [[$iterm getInst] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_length [route_length [clock_route $x $y $x0 $y0]]
      if {$best_length <= $limit} continue
      foreach other [dict get $levels "$name $level"] {
        if {$other eq $net || [llength [$other getITerms]] - 1 >= $max_fanout} continue
        lassign [net_driver_xy $other] x1 y1
        set length [route_length [clock_route $x $y $x1 $y1]]
        if {$length <= $best_length} {
          set best $other
          set best_length $length
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  return $moved
}

# Every sink farther than max_length um of wire from its driver is reached through repeaters of
# cell: far sinks that lie together share a buffer at their centre, and repeaters follow every
# max_length um back to the driver. The H-tree's own branches are balanced against each other
# and stay as built. A clock gate drives its wire weakly, so a gate with more than gate_length um
# gets a buffer beside it.
proc repeat_long_clock_wires {max_length gate_length cell} {
  clock_macro_boxes
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$max_length * $dbu}]
  set added 0
  foreach net [clock_tree_nets] {
    # The clock ports' own wires are left to the drivers that the constraints give them
    if {[$net getFirstOutput] eq "NULL"} continue
    lassign [net_driver_xy $net] x0 y0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [$iterm getAvgXY] found x y
      set length [route_length [clock_route $x $y $x0 $y0]]
      if {[regexp {^clkbuf_\d+_\d+_} [[$iterm getInst] getName]]} { set length 0 }
      lappend sinks [list $x $y [$iterm getName /] $length]
    }
    if {![llength $sinks]} continue

    # Gate outputs
    set driver [$net getFirstOutput]
    set farthest [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 3 }]]
    if {$driver ne "NULL" && [string match *lgcp* [[[$driver getInst] getMaster] getName]] \
        && $farthest > $gate_length * $dbu && $farthest <= $limit} {
      clock_repeater $cell $x0 $y0 [lmap sink $sinks { sta::find_pin [lindex $sink 2] }]
      incr added
      continue
    }

    # Far sinks in groups within half the length of the group's first sink
    set groups {}
    foreach sink [lsort -real -decreasing -index 3 $sinks] {
      lassign $sink x y name length
      if {$length <= $limit} continue
      set found 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= $limit / 2} {
          lset groups $index end+1 $sink
          set found 1
          break
        }
      }
      if {!$found} { lappend groups [list $sink] }
    }

    # Repeaters along each group's route
    foreach group $groups {
      set pins [lmap sink $group { sta::find_pin [lindex $sink 2] }]
      if {[llength $group] == 1} {
        lassign [lindex $group 0] x y
      } else {
        lassign [points_center $group] x y
        lassign [clock_repeater $cell $x $y $pins] pin x y
        set pins [list $pin]
        incr added
      }
      set route [clock_route $x $y $x0 $y0]
      while {[route_length $route] > $limit} {
        set step $limit
        set index 1
        while {1} {
          lassign [lindex $route [expr {$index - 1}]] xa ya
          lassign [lindex $route $index] xb yb
          set leg [expr {abs($xb - $xa) + abs($yb - $ya)}]
          if {$leg >= $step} break
          set step [expr {$step - $leg}]
          incr index
        }
        set x [expr {round($xa + ($xb - $xa) * double($step) / $leg)}]
        set y [expr {round($ya + ($yb - $ya) * double($step) / $leg)}]
        lassign [clock_repeater $cell $x $y $pins] pin x y
        set pins [list $pin]
        set route [concat [list [list $x $y]] [lrange $route $index end]]
        incr added
      }
    }
  }
  return $added
}

# Drivers of tree nets whose slowest sink is over max_slew ns on estimated wires become cell.
proc upsize_slow_clock_drivers {max_slew cell} {
  estimate_parasitics -placement
  set resized 0
  foreach net [clock_tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] || $master eq $cell} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set slew [get_property [sta::find_pin [$iterm getName /]] slew_max]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    if {$worst > $max_slew} {
      replace_cell [get_cells [$inst getName]] $cell
      incr resized
    }
  }
  return $resized
}

# The repeaters above make the far branches later than the builder planned, so early flops get a
# buffer of cell in front of them, at the slow corner on estimated wires, for up to rounds rounds.
# A flop is early when its clock pin is more than max_skew ns ahead of the reference of its
# clock, the arrival that reference_share of that clock's flops reach. The reference is not the
# latest flop, since a few outliers would then delay nearly every leaf. Only flop clock pins are
# measured and padded: a pad in front of a buffer that also feeds other buffers, a clock gate or a
# macro would delay the subtree below it as well, and pads on pads would build late branches
# (on the first build, every leaf got two or three pads and some flops five, 6,771 in all).
# Where every load of a net is an early flop, the pad goes in front of the net's driving buffer;
# otherwise it takes over just the early flop pins of that net.
proc pad_early_clock_leaves {max_skew cell rounds {reference_share 0.99}} {
  set added 0
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} continue
      set arrival [get_property $pin arrival_max_rise]
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6 || $clock eq ""} continue
      dict lappend arrivals $clock $arrival
      lappend pins [list $pin $arrival $clock]
    }
    set reference {}
    dict for {clock values} $arrivals {
      set sorted [lsort -real $values]
      set index [expr {min([llength $sorted] - 1, int($reference_share * [llength $sorted]))}]
      dict set reference $clock [lindex $sorted $index]
    }
    # Early flop pins by net
    set early {}
    foreach entry $pins {
      lassign $entry pin arrival clock
      if {$arrival >= [dict get $reference $clock] - $max_skew} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} continue
      dict lappend early [$net getName] $pin
    }
    if {![dict size $early]} break
    dict for {name early_pins} $early {
      set net [$block findNet $name]
      set loads [lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "INPUT"} continue; set iterm }]
      set driver [$net getFirstOutput]
      if {[llength $loads] == [llength $early_pins] && $driver ne "NULL" &&
          [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        lassign [$input getAvgXY] found x y
        clock_repeater $cell $x $y [list [sta::find_pin [$input getName /]]]
      } else {
        set x 0
        set y 0
        foreach pin $early_pins {
          lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
          set x [expr {$x + $px}]
          set y [expr {$y + $py}]
        }
        set count [llength $early_pins]
        clock_repeater $cell [expr {round($x / $count)}] [expr {round($y / $count)}] $early_pins
      }
      incr added
    }
  }
  return $added
}

# The arrivals of the flops below the buffer inst, from arrivals (clock pin to {arrival clock}),
# through buffers, inverters and clock gates; the tree builder's dummy loads, which drive
# nothing, are passed over. Empty when the branch reaches a macro or any other sink.
proc clock_branch_arrivals {inst arrivals} {
  set found {}
  set queue [list [[$inst findITerm X] getNet]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach load [[lindex $queue $index] getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      if {[dict exists $arrivals $load]} {
        lappend found [lindex [dict get $arrivals $load] 0]
        continue
      }
      set master [[[$load getInst] getMaster] getName]
      set outputs [lmap output [[$load getInst] getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        $output getNet
      }]
      if {![llength $outputs]} continue
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] &&
          ![string match *lgcp* $master]} { return {} }
      lappend queue {*}$outputs
    }
  }
  return $found
}

# The flops at the far ends of long branches (channels between macros, where the nearest tap lies
# hundreds of um away and the wire needs repeaters) come out later than the tree's middle. Each
# branch with a flop more than max_late ns behind the median of its clock, at the slow corner on
# estimated wires, is hung higher up its own tree, for up to rounds rounds. The branch's head is
# the first buffer of the chain that serves only this branch, or only flops more than half of
# max_late behind the median; it moves from the net of the tap above it to a net further up, so
# that the delay of the taps between leaves the branch. It
# takes the first net up that a buffer drives, that has fewer than max_fanout pins and that lies
# within max_length um of wire. Only plain buffers are stepped over, never a clock gate, so each
# branch stays behind its own gate, and no branch is hung on a gate's own output. A branch is left as it is when it reaches a macro clock pin, or when its earliest
# flop would then lead the median by more than max_late.
proc hoist_late_clock_branches {max_late max_fanout max_length rounds} {
  clock_macro_boxes
  set limit [expr {$max_length * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set hoisted 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    set by_clock {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set arrival [get_property $pin arrival_max_rise]
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6 || $clock eq ""} continue
      dict set arrivals $iterm [list $arrival $clock]
      dict lappend by_clock $clock $arrival
    }
    set median {}
    dict for {clock values} $by_clock {
      set sorted [lsort -real $values]
      dict set median $clock [lindex $sorted [expr {[llength $sorted] / 2}]]
    }

    # Heads of the late branches
    set heads {}
    dict for {iterm entry} $arrivals {
      lassign $entry arrival clock
      if {$arrival <= [dict get $median $clock] + $max_late} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set head [$driver getInst]
      while {[string match sg13g2_buf_* [[$head getMaster] getName]]} {
        set above [[$head findITerm A] getNet]
        set loads [lmap load [$above getITerms] { if {[$load getIoType] ne "INPUT"} continue; set load }]
        set tap [$above getFirstOutput]
        if {$tap eq "NULL" || ![string match sg13g2_buf_* [[[$tap getInst] getMaster] getName]]} break
        if {[llength $loads] != 1} {
          set below [clock_branch_arrivals [$tap getInst] $arrivals]
          if {![llength $below] || [tcl::mathfunc::min {*}$below] <= [dict get $median $clock] + $max_late / 2} break
        }
        set head [$tap getInst]
      }
      if {![string match sg13g2_buf_* [[$head getMaster] getName]]} continue
      dict set heads [$head getName] $clock
    }

    set moved 0
    set block [ord::get_db_block]
    dict for {name clock} $heads {
      set head [$block findInst $name]
      set input [$head findITerm A]
      set head_arrival [get_property [sta::find_pin $name/A] arrival_max_rise]
      lassign [$input getAvgXY] found x y
      # The branch's flops
      set below [clock_branch_arrivals $head $arrivals]
      if {![llength $below]} continue
      set earliest [tcl::mathfunc::min {*}$below]
      # Up the taps: the first net with room, near enough, that leaves no flop early
      set net [$input getNet]
      set target ""
      while {1} {
        set tap [$net getFirstOutput]
        if {$tap eq "NULL" || ![string match sg13g2_buf_* [[[$tap getInst] getMaster] getName]]} break
        set tap_name [[$tap getInst] getName]
        set upper [[[$tap getInst] findITerm A] getNet]
        # A clock gate drives weakly, so nothing more is hung on its own net
        if {$upper eq "NULL" || [$upper getFirstOutput] eq "NULL" ||
            ![string match sg13g2_buf_* [[[[$upper getFirstOutput] getInst] getMaster] getName]]} break
        set gain [expr {$head_arrival - [get_property [sta::find_pin $tap_name/A] arrival_max_rise]}]
        if {$earliest - $gain < [dict get $median $clock] - $max_late} break
        set upper_loads [lmap load [$upper getITerms] { if {[$load getIoType] ne "INPUT"} continue; set load }]
        lassign [net_driver_xy $upper] x0 y0
        if {[llength $upper_loads] < $max_fanout && [route_length [clock_route $x $y $x0 $y0]] <= $limit} {
          set target $upper
          break
        }
        set net $upper
      }
      if {$target eq ""} continue
      $input disconnect
      $input connect $target
      incr moved
    }
    if {!$moved} break
    incr hoisted $moved
  }
  return $hoisted
}

# ROUTED NETS

# Inserts a buffer of cell at the driver of each net that breaks a slew or load limit in the
# loaded parasitics, so that the driver sees only the buffer's input. Nets of clocks, ports,
# macros and dont_touch nets are left alone. Returns the count.
proc buffer_overloaded_drivers {cell} {
  set report [with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -digits 3
  }]
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    dict set nets [$net getName] $driver
  }
  set count 0
  dict for {name driver} $nets {
    lassign [$driver getAvgXY] found x y
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set buffer "overload_buffer_[incr count]"
    insert_buffer -buffer_cell $cell -net [get_nets $name] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name $buffer -net_name ${buffer}_net
  }
  return $count
}

