source flow/$::env(DESIGN)/setup.tcl
source flow/lib/flow.tcl
load_kit
read_db $::env(CASE_ODB)

# A spare flop moves from its free-running leaf to the output of a clock gate, so
# scripts/check_layout.tcl must fail the spare flops.
set block [ord::get_db_block]
set spare ""
set gate ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$spare eq "" && [string match sg13g2_sdf* $master]} {
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [string match spare_tie_* [[[$net getFirstOutput] getInst] getName]]} {
      set spare $inst
    }
  }
  if {$gate eq "" && [string match sg13g2_slgcp* $master]} { set gate $inst }
}
if {$spare eq "" || $gate eq ""} { error "no spare flop or no clock gate in [file tail $::env(CASE_ODB)]" }
set iterm [$spare findITerm CLK]
$iterm disconnect
$iterm connect [[$gate findITerm GCLK] getNet]
puts "moved [$spare getName] to [$gate getName]"
write_db $::env(CASE_OUT)
