# OUTLINE
# The outline frozen at RTL freeze: a 3:1 die with a ring margin on every side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_area outline
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set row_height [expr {[[$lib findSite $site] getHeight] / double($dbu)}]
  }
}
set margin $ring_margin
set height [expr {$die_height - 2 * $margin}]
if {abs($height / $row_height - round($height / $row_height)) > 1e-6} {
  fail "core height [format %.2f $height] um is not a whole number of rows"
}
if {$height < $min_core_height} {
  fail "core height [format %.1f $height] um is below $min_core_height um: the macro wings do not fit"
}
set die_width [expr {$die_aspect * $die_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# The cells' grid is 0.48 by 0.42 on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Groups sit flush with the short core edges. In each pair the upper macro is R0 (pins at its
# bottom) and the lower one MX (pins at its top), so that both pin faces meet across a channel.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc put_macro {inst x y orientation} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x * $units / $grid) * $grid}]
  set y [expr {round($y * $units / $grid) * $grid}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Four macros stacked north to south: pair, channel, pair, gap, pair, channel, pair.
proc place_key_group {group x_of top} {
  global channel_width macro_spacing
  set y $top
  foreach name {key_lo key_hi sub_lo sub_hi} orientation {R0 MX R0 MX} below [list $channel_width $macro_spacing $channel_width 0] {
    set inst [role_macro ${group}_$name]
    set y [expr {$y - [macro_height $inst]}]
    put_macro $inst [{*}$x_of $inst] $y $orientation
    set y [expr {$y - $below}]
  }
}

proc flush_left {inst} { return $::core_left }
proc flush_right {inst} { return [expr {$::core_right - [macro_width $inst]}] }

# West wing: LIM at the north, way0 way1 over the channel and way2 way3 under it.
set way0 [role_macro way0]
set lim_height [macro_height $way0]
set lim_width [macro_width $way0]
set lim_upper [expr {$core_top - $lim_height}]
set lim_lower [expr {$lim_upper - $channel_width - $lim_height}]
set lim_second [expr {$core_left + $lim_width + $macro_spacing}]
put_macro $way0 $core_left $lim_upper R0
put_macro [role_macro way1] $lim_second $lim_upper R0
put_macro [role_macro way2] $core_left $lim_lower MX
put_macro [role_macro way3] $lim_second $lim_lower MX

# West wing: KEY-A at the south.
set key_group_height [expr {4 * [macro_height [role_macro ka_key_lo]] + 2 * $channel_width + $macro_spacing}]
place_key_group ka flush_left [expr {$core_bottom + $key_group_height}]

# East wing: BUF pair at the north, port 0 over the channel and port 1 under it.
set buffer0 [role_macro buf0]
set buffer_height [macro_height $buffer0]
put_macro $buffer0 [flush_right $buffer0] [expr {$core_top - $buffer_height}] R0
set buffer1 [role_macro buf1]
put_macro $buffer1 [flush_right $buffer1] [expr {$core_top - 2 * $buffer_height - $channel_width}] MX

# East wing: KEY-B at the south.
place_key_group kb flush_right [expr {$core_bottom + $key_group_height}]

# The two groups of a wing keep the macro spacing between them.
set west_gap [expr {$lim_lower - $core_bottom - $key_group_height}]
set east_gap [expr {$core_top - 2 * $buffer_height - $channel_width - $core_bottom - $key_group_height}]
if {min($west_gap, $east_gap) < $macro_spacing} {
  fail "the wings leave [format %.2f $west_gap] and [format %.2f $east_gap] um between their groups"
}

# ROWS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source flow/$design/pins.tcl

# POWER GRID
# Metal1 rails meet TopMetal1 straps through via stacks. Metal5 straps cross the macros' Metal4
# supply pins and join TopMetal1 above them. The straps of TopMetal1 are the block's supply pins.
# Each Metal5 strap runs midway between two rails, a row from its partner. Straps of 1.6 um and
# more, midway or over a rail, left the rails beside them without via stacks (PDN-0179).
set metal5_width [dict get $metal5_strap width]
set metal5_spacing [expr {$row_height - $metal5_width}]
set metal5_pitch [expr {[dict get $metal5_strap pitch_rows] * $row_height}]
set metal5_offset [expr {($row_height - $metal5_width) / 2.0 + [dict get $metal5_strap offset_rows] * $row_height}]
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths [dict get $ring width] -spacings [dict get $ring spacing] \
  -core_offsets [dict get $ring offset]
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing $metal5_spacing \
  -pitch $metal5_pitch -offset $metal5_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $topmetal1_strap width] -spacing [dict get $topmetal1_strap spacing] \
  -pitch [dict get $topmetal1_strap pitch] -offset [dict get $topmetal1_strap offset] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE
add_pdn_connect -grid macros -layers {Metal4 Metal5}
pdngen
