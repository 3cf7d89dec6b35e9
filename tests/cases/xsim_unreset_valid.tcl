proc fail {message} {
  puts "xsim_unreset_valid: $message"
  exit 1
}

proc quote {name} {
  regsub -all {[][\\.^$*+?(){}|]} $name {\\&} quoted
  return $quoted
}

# Bounds of the cell statement that drives net on an output pin
proc driver {text net} {
  if {![regexp -indices "\\.(?:X|Q)\\(\\s*[quote $net]\\s*\\)" $text match]} {
    fail "no cell drives $net"
  }
  set first [expr {[string last ";" $text [lindex $match 0]] + 1}]
  set last [string first ";" $text [lindex $match 1]]
  return [list $first $last]
}

proc pin {statement name} {
  if {![regexp "\\.$name\\(\\s*(\[^)\]*?)\\s*\\)" $statement -> net]} {
    fail "pin $name not found in [string trim $statement]"
  }
  return $net
}

if {[llength $argv] != 2} {
  fail "usage: tclsh tests/cases/xsim_unreset_valid.tcl NETLIST OUTPUT"
}
lassign $argv netlist output
set channel [open $netlist]
set text [read $channel]
close $channel

# FIND THE FLOP
# Output buffers, hold delay cells and assignments may sit between the flop and the port.
set net mac0_tx_tvalid
while 1 {
  if {[regexp "assign\\s+[quote $net]\\s*=\\s*(\[^;\]*?)\\s*;" $text -> source]} {
    set net $source
    continue
  }
  lassign [driver $text $net] first last
  set statement [string range $text $first $last]
  regexp {^\s*(\S+)\s+(\S+)} $statement -> type name
  if {[string match sg13g2_buf_* $type] || [string match sg13g2_dlygate* $type]} {
    set net [pin $statement A]
  } elseif {[string match sg13g2_*dfrbp*_* $type]} {
    break
  } else {
    fail "$net is driven by a $type"
  }
}

# BREAK IT
# The flop loses its reset and only reloads its own output, so it stays unknown.
set q [string map {\\ \\\\ & \\&} [pin $statement Q]]
regsub {\.RESET_B\([^)]*\)} $statement ".RESET_B(1'b1)" statement
regsub {\.D\([^)]*\)} $statement ".D($q)" statement
set text [string replace $text $first $last $statement]
puts "xsim_unreset_valid: $type $name drives mac0_tx_tvalid and now holds its own unknown value"

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
