source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/lib/flow.tcl
set views $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)

# TIMING VIEW CORNERS
# Each timing view is written in a session with its own corner alone, since with several corners
# loaded the fast view takes the slow corner's clock-to-output.
set view_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {[dict exists $view_corners $view]} {
  set corners [dict create $view [dict get $view_corners $view]]
}
load_kit_corners
read_db [stage_file final.odb]

switch $view {
  spef {
    # One SPEF for each corner. After a sign-off run the views take its own files, so that the
    # Liberty views are written from the parasitics that sign-off timed. Without one, the flow
    # extracts as sign-off does.
    if {[info exists ::env(HANDOFF_PARASITICS)] && $::env(HANDOFF_PARASITICS) ne ""} {
      dict for {name names} $view_corners {
        set spef $::env(HANDOFF_PARASITICS)/[lindex $names 0].spef
        if {![file exists $spef]} { fail "no sign-off parasitics $spef" }
        file copy -force $spef $views/${design}_$name.spef
        puts "handoff: ${design}_$name.spef from $spef"
      }
    } else {
      extract_corners $views/$design
      file rename -force $views/$design.spef $views/${design}_typ.spef
    }
  }
  sdc {
    # Port budgets resolved against the built tree, with no reference to the flow's own procs
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILES)
    write_sdc -no_timestamp $views/[file tail [lindex $::env(SDC_FILES) 0]]
  }
  lef {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # Pin list: edge, layer and centre of every signal pin
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set channel [open $views/${design}_pins.csv w]
    puts $channel "pin,edge,layer,x_um,y_um"
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
            east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
          set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
          puts $channel [format "%s,%s,%s,%.3f,%.3f" [$bterm getName] $edge [[$box getTechLayer] getName] \
            [expr {$x / $units}] [expr {$y / $units}]]
        }
      }
    }
    close $channel
  }
  default {
    # write_timing_model counts the SDC's clock driver into every arc, and a zero input
    # transition does not remove it (0.106 ns more at the slow corner). The clock ports are
    # therefore left undriven here, with a zero transition, so that the chip's own clock
    # driver is counted once.
    rename set_driving_cell handoff_set_driving_cell
    proc set_driving_cell {args} {
      set ports [lindex $args end]
      set clocks [get_ports {clk_core clk_fabric}]
      if {[llength [get_ports -quiet $ports]] && [lsort [lmap port $ports { get_full_name $port }]] eq [lsort [lmap port $clocks { get_full_name $port }]]} {
        return
      }
      uplevel 1 [list handoff_set_driving_cell {*}$args]
    }
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILES)
    rename set_driving_cell {}
    rename handoff_set_driving_cell set_driving_cell
    set_input_transition 0.0 [get_ports {clk_core clk_fabric}]

    # The resets and 1PPS are bounded from their pins without clock latency. A setup value
    # counts from the clock pin less the insertion delay, which such a bound leaves out, so
    # these pins get no arc and the chip times its own part to them.
    set_false_path -from [get_ports {rst_core_n rst_fabric_n pps_in}]
    read_spef $views/${design}_$view.spef
    write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib

    # The timing model writes the supply ports as signal inputs. They become supply pins at
    # the library's nominal voltage, as the LEF and the netlist have them.
    set channel [open $views/${design}_$view.lib]
    set text [read $channel]
    close $channel
    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { fail "no nominal voltage in ${design}_$view.lib" }
    set maps {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set type [$bterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set name [$bterm getName]
      set pin "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
      set supply "    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : primary_[string tolower $type];\n    \}\n"
      if {[set found [string first $pin $text]] < 0} { fail "no signal pin $name in ${design}_$view.lib" }
      set text [string replace $text $found [expr {$found + [string length $pin] - 1}] $supply]
      lappend maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
    }
    regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1[join $maps \n]\n" text
    set channel [open $views/${design}_$view.lib w]
    puts -nonewline $channel $text
    close $channel
  }
}
