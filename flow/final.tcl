source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/lib/flow.tcl
load_kit
read_db [stage_file [expr {[info exists ::env(FINAL_IN)] ? $::env(FINAL_IN) : "hold.odb"}]]
global_connect

# CHECKS
check_placement -verbose
check_macros $macro_spacing
check_supplies {VDD VSS}
set antenna_nets [check_antennas -report_file [report_file final.antenna.rpt]]

# OUTPUTS
# The database and the DEF are written before any extraction.
write_db [stage_file final.odb]
write_def [stage_file final.def]
write_verilog [stage_file final.v]
write_verilog -include_pwr_gnd [stage_file final_pg.v]
report_area final
