# The register of one field of a request slot's record. The parsers' slot records are one
# packed array, and synthesis names each of its registers by the bit's place in that array. The
# layout is read from the package that the base was built from.
set package [file join [expr {[info exists ::env(ECO_BASE_RTL)] ? $::env(ECO_BASE_RTL) : "rtl"}] tsr_pkg.sv]

proc record_bit {field slot} {
  set total [packed_width req_t]
  set below 0
  set seen 0
  foreach {name width} [packed_fields req_t] {
    if {$seen} { incr below $width }
    if {$name eq $field} { set seen 1 }
  }
  if {!$seen} { fail "no field $field in req_t" }
  return [expr {$slot * $total + $below}]
}

# Fields of a packed struct of the package, first to last, with their widths
proc packed_fields {type} {
  set channel [open $::package]
  set text [read $channel]
  close $channel
  set pattern [format {typedef struct packed \{([^\}]*)\} %s;} $type]
  if {![regexp $pattern $text -> body]} { fail "no struct $type in $::package" }
  set fields {}
  foreach line [split $body \n] {
    if {![regexp {^\s*(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\w+);} $line -> kind high low name]} continue
    set count [expr {$high eq "" ? 1 : $high - $low + 1}]
    lappend fields $name [expr {$count * ($kind eq "logic" ? 1 : [packed_width $kind])}]
  }
  return $fields
}

proc packed_width {type} {
  return [tcl::mathop::+ {*}[dict values [packed_fields $type]]]
}

# The register of one bit of a sub-field of a slot's sampled NTP header fields (ntp_config_t)
proc config_bit {field bit slot} {
  set below 0
  set seen 0
  foreach {name width} [packed_fields ntp_config_t] {
    if {$seen} { incr below $width }
    if {$name eq $field} {
      set seen 1
      if {$bit >= $width} { fail "$field has $width bits, not bit $bit" }
    }
  }
  if {!$seen} { fail "no field $field in ntp_config_t" }
  return [expr {[record_bit ntp_config $slot] + $below + $bit}]
}

# KISS-OF-DEATH FIELDS
# Field of ntp_config_t, its width, and the value that a KoD sends
set kod_fields {
  leap     2 3
  stratum  8 0
  refid   32 0x52415445
}
