# Release 1.2 change on release 1.1's netlist

# The ID register's version field goes from 1 to 2, so bit 8 of the read
# value at address 0x00 falls and bit 9 rises. STEAL_AGE resets to 16, so
# bit 4 of the register resets to 1. Net _06423_ is the address decode
# frame_address == 0, which feeds the ID term of every read value bit that
# is 1 in the ID.
set ring_bit8 {u_ring.ring_out_data\[8\]$_DFF_PN0_}
set ring_bit9 {u_ring.ring_out_data\[9\]$_DFF_PN0_}
set steal_bit4 {u_ring.steal_age\[4\]$_DFFE_PN0P_}
set id_decode [find_net _06423_]

# Drop the ID term from read value bit 8
# The term enters the read multiplexer at C1 of _15374_, which serves bit 8
# alone. The pin is tied low from the nearest spare group's tie cell.
expect_pin _15374_ C1 _06423_
expect_pin _15374_ Y _07000_
move_pin [find_inst _15374_] C1 [spare_tie $ring_bit8 "ID bit 8 low"]

# Add the ID term to read value bit 9
# C1 of _15379_ takes the count term of bit 9 (_07004_), and now also the
# address decode, through a spare NOR and inverter.
expect_pin _15379_ C1 _07004_
expect_pin _15379_ Y _07005_
lassign [take_spare {{sg13g2_nor2_1 A}} $ring_bit9 "ID bit 9 term, NOR"] bit9_nor
lassign [take_spare $inverters $ring_bit9 "ID bit 9 term, inverter"] bit9_inv bit9_inv_pin
set bit9_nor_net [eco_net eco_id_bit9_nor]
set bit9_net [eco_net eco_id_bit9]
move_pin $bit9_nor A [find_net _07004_]
move_pin $bit9_nor B $id_decode
move_pin $bit9_nor Y $bit9_nor_net
move_pin $bit9_inv $bit9_inv_pin $bit9_nor_net
move_pin $bit9_inv Y $bit9_net
move_pin [find_inst _15379_] C1 $bit9_net

# Store STEAL_AGE bit 4 inverted
# The flop still resets to 0, which now reads as 1. One spare inverter sits
# at D and one at Q, ahead of every functional load. The spares near the
# flop hold one inverter, so a spare NOR2 or A21OI with its other inputs
# left low may serve instead. The scan chain keeps
# the flop's own Q (SCD of steal_age[7]), so the chain shifts the stored,
# inverted value.
expect_pin $steal_bit4 D _07051_
expect_pin $steal_bit4 Q {u_ring.steal_age\[4\]}
set stored_q [find_net {u_ring.steal_age\[4\]}]
set q_loads {}
foreach iterm [$stored_q getITerms] {
  set load [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  if {$load eq $steal_bit4} {
    continue
  }
  if {$pin eq "SCD"} {
    puts "eco: $load/SCD keeps the stored value of $steal_bit4"
    continue
  }
  lappend q_loads [list [$iterm getInst] $pin]
}
if {[llength $q_loads] != 3} {
  error "eco: $steal_bit4 has [llength $q_loads] functional loads, not 3 as in release 1.1"
}
lassign [take_spare $inverters $steal_bit4 "STEAL_AGE bit 4, inverter at D"] d_inv d_pin
lassign [take_spare $inverters $steal_bit4 "STEAL_AGE bit 4, inverter at Q"] q_inv q_pin
set stored_d [eco_net eco_steal_age_4_d]
set true_q [eco_net eco_steal_age_4_q]
move_pin $d_inv $d_pin [find_net _07051_]
move_pin $d_inv Y $stored_d
move_pin [find_inst $steal_bit4] D $stored_d
move_pin $q_inv $q_pin $stored_q
move_pin $q_inv Y $true_q
foreach load $q_loads {
  move_pin [lindex $load 0] [lindex $load 1] $true_q
}
