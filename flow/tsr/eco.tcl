source flow/$::env(DESIGN)/records.tcl

# A slot's over-limit flag, which must take the limiter's verdict, or the record's layout is not
# the base's.
proc over_limit {port slot} {
  set name "g_port\[$port\].u_parser.slot_rec\[[record_bit lim_over $slot]\]"
  if {[lsearch -glob [input_registers $name D] "u_limiter.rsp_over*"] < 0} {
    fail "eco: $name does not take the limiter's verdict"
  }
  return [register_value $name]
}

# Whether more than four of eight flags are set: the count of each half as a thermometer code
# (at least one, two, three, four), then the pairs of counts that add up to five.
proc more_than_four {flags} {
  foreach half {0 1} {
    lassign [lrange $flags [expr {4 * $half}] [expr {4 * $half + 3}]] a b c d
    set low_any [gate sg13g2_or2_1 [list A $a B $b]]
    set high_any [gate sg13g2_or2_1 [list A $c B $d]]
    set low_both [gate sg13g2_and2_1 [list A $a B $b]]
    set high_both [gate sg13g2_and2_1 [list A $c B $d]]
    set one($half) [gate sg13g2_or2_1 [list A $low_any B $high_any]]
    set four($half) [gate sg13g2_and2_1 [list A $low_both B $high_both]]
    set not_two($half) [gate sg13g2_a221oi_1 [list A1 $low_any A2 $high_any B1 $a B2 $b C1 $high_both]]
    set not_three($half) [gate sg13g2_a22oi_1 [list A1 $low_both A2 $high_any B1 $high_both B2 $low_any]]
  }
  set either [gate sg13g2_or2_1 [list A $not_three(0) B $not_two(1)]]
  set two_three [gate sg13g2_o21ai_1 [list A1 $not_two(0) A2 $not_three(1) B1 $either]]
  set four_one [gate sg13g2_a21o_1 [list A1 $four(0) A2 $one(1) B1 $two_three]]
  return [gate sg13g2_a21o_1 [list A1 $one(0) A2 $four(1) B1 $four_one]]
}

# FLAGS
# Each builder gets the occupancy flag (more than four reply slots taken), a new flop beside its
# neighbours. Dispatch reads it.
eco_group flags
foreach port {0 1} {
  set builder "g_port\[$port\].u_builder"
  # buf_free resets to 1, so its flops hold the inverse and their D pins carry the taken flags.
  set taken [lmap slot {0 1 2 3 4 5 6 7} { invert [next_value "$builder.buf_free\[$slot\]"] }]
  set over_half($port) [new_register $builder.buf_over_half "$builder.buf_free\[0\]" [more_than_four $taken]]
}

# DECISION
# Dispatch sees a request's over-limit flag cleared where the request gets a KoD: any NTP request,
# plain or authenticated, while its port holds at most four replies. PTP requests over the limit
# are still dropped.
eco_group decision
foreach port {0 1} {
  set parser "g_port\[$port\].u_parser"
  foreach slot {0 1} {
    set kod_slot [gate sg13g2_nor2_1 [list A [register_value "$parser.rec_ptp\[$slot\]"] B $over_half($port)]]
    override [over_limit $port $slot] u_dispatch 0 $kod_slot
  }
}

# HEADER OVERRIDES
# Each request slot's sample of the leap indicator, the stratum and the reference ID reads 3, 0
# and "RATE" while that slot's over-limit flag is set. A request over the limit reaches the engine
# and the builder only as a KoD, so the override acts at the sample registers' outputs: the
# parser's loads build the header that the engine signs and the builder's the header that is
# sent, and both select the slot after the override. The flag of each slot reaches its 42 gates
# through a buffer of its own, which the stage gives a tree.
eco_group header
foreach port {0 1} {
  set parser "g_port\[$port\].u_parser"
  foreach slot {0 1} {
    set flag [gate sg13g2_buf_4 [list A [over_limit $port $slot]]]
    foreach {field width value} $kod_fields {
      for {set bit 0} {$bit < $width} {incr bit} {
        override_source [register_value "$parser.slot_rec\[[config_bit $field $bit $slot]\]"] \
          [expr {($value >> $bit) & 1}] $flag
      }
    }
  }
}

# IDENTITY
# ID reads 0x54535202. A read of address 0x000 in the idle state loads the read data with bit 1
# set and bit 0 clear.
eco_group identity
set address [lmap bit {2 3 4 5 6 7 8 9 10 11} { port_value "ahb_haddr\[$bit\]" }]
set state [lmap bit {0 1 2} { register_value "u_host.fabric_state\[$bit\]" }]
set address_low [gate sg13g2_nor2_1 [list A [lindex $address 0] B [lindex $address 1]]]
set address_middle [gate sg13g2_nor4_1 [list A [lindex $address 2] B [lindex $address 3] C [lindex $address 4] D [lindex $address 5]]]
set address_high [gate sg13g2_nor4_1 [list A [lindex $address 6] B [lindex $address 7] C [lindex $address 8] D [lindex $address 9]]]
set idle [gate sg13g2_nor3_1 [list A [lindex $state 0] B [lindex $state 1] C [lindex $state 2]]]
set reads_id [gate sg13g2_and4_1 [list A $address_low B $address_middle C $address_high D $idle]]
override_pin [register_pin "u_host.ahb_hrdata\[0\]" D] 0 $reads_id
override_pin [register_pin "u_host.ahb_hrdata\[1\]" D] 1 $reads_id
