source flow/$::env(DESIGN)/records.tcl

# FLAGS
# The occupancy compare of each builder beside its buffer flags, with its flop
foreach port {0 1} {
  set builder "g_port\[$port\].u_builder"
  set flags [lmap slot {0 1 2 3 4 5 6 7} { register "$builder.buf_free\[$slot\]" }]
  spare_cells flags$port {
    sg13g2_or2_1 7
    sg13g2_and2_1 6
    sg13g2_a221oi_1 2
    sg13g2_a22oi_1 2
    sg13g2_o21ai_1 1
    sg13g2_a21o_1 2
  } [centre_of $flags]
  spare_register flags$port "$builder.buf_over_half\$_DFF_PN0_" sg13g2_sdfrbp_1 "$builder.buf_free\[0\]" clk_core
}

# DECISION, DRIVER AND TRUNK
# Dispatch's override of each slot's over-limit flag, with one more gate for a second net of the
# flag, and a buffer beside the flag's register for a net that routes too long. The occupancy
# flop drives its port's two decision sites through a trunk buffer at their centre.
foreach port {0 1} {
  set sites {}
  foreach slot {0 1} {
    set flag [register "g_port\[$port\].u_parser.slot_rec\[[record_bit lim_over $slot]\]"]
    set loads {}
    foreach load [signal_loads [list [[$flag findITerm Q] getNet] 0]] {
      lassign $load iterm inverted units
      if {"u_dispatch" in $units} { lappend loads [$iterm getInst] }
    }
    spare_cells decision$port$slot {sg13g2_nor2_1 1 sg13g2_nor2b_1 2} [centre_of $loads]
    spare_cells driver$port$slot {sg13g2_buf_4 1} [inst_center $flag]
    lappend sites [centre_of $loads]
  }
  spare_cells trunk$port {sg13g2_buf_8 1} [mean_point $sites]
}

# HEADER
# One gate at each sample register of a slot's leap indicator, stratum and reference ID: an OR
# where the KoD's bit is 1, an AND with the flag's inverse where it is 0, swapped for a register
# that holds its inverse. The flag's buffer and its tree of leaf buffers go to the centres that
# the change list gives them, with a diode for the long net from the flag's register.
foreach port {0 1} {
  foreach slot {0 1} {
    set site header$port$slot
    set items {}
    foreach {field width value} $kod_fields {
      for {set bit 0} {$bit < $width} {incr bit} {
        set register [register "g_port\[$port\].u_parser.slot_rec\[[config_bit $field $bit $slot]\]"]
        set level [expr {(($value >> $bit) & 1) ^ [resets_high $register]}]
        spare_cell $site [expr {$level ? "sg13g2_or2_2" : "sg13g2_nor2b_2"}] [inst_center $register]
        lappend items [list [inst_center $register] [llength $items]]
      }
    }
    set leaves {}
    foreach part [split_by_place $items $fanout_limit] {
      set centre [mean_point [lmap item $part { lindex $item 0 }]]
      spare_cell $site sg13g2_buf_4 $centre
      lappend leaves $centre
    }
    set flag [register "g_port\[$port\].u_parser.slot_rec\[[record_bit lim_over $slot]\]"]
    set root [mean_point [concat $leaves [list [inst_center $flag]]]]
    spare_cell $site sg13g2_buf_4 $root
    spare_cell $site $antenna_diode $root
  }
}

# IDENTITY
# The ID read's decode beside the read data registers
set read_data [lmap bit {0 1} { register "u_host.ahb_hrdata\[$bit\]" }]
spare_cells identity {
  sg13g2_nor2_1 1
  sg13g2_nor4_1 2
  sg13g2_nor3_1 1
  sg13g2_and4_1 1
  sg13g2_nor2b_1 1
  sg13g2_or2_1 1
} [centre_of $read_data]
