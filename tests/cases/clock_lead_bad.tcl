# Bank 0's macro clock delayed behind four delay cells

set block [ord::get_db_block]
set macro ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "g_bank\[0\].u_bank.u_sram.u_macro"} {
    set macro $inst
  }
}
if {$macro eq ""} {
  error "clock lead bad case: no bank 0 macro"
}

# Insert the chain between the macro gate's net and the macro's clock pin
set clock_pin [$macro findITerm A_CLK]
set previous [$clock_pin getNet]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$macro getLocation] x y
for {set index 1} {$index <= 4} {incr index} {
  set cell [odb::dbInst_create $block $master clock_lead_bad_$index]
  set net [odb::dbNet_create $block clock_lead_bad_net_$index]
  [$cell findITerm A] connect $previous
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set previous $net
}
$clock_pin disconnect
$clock_pin connect $previous
puts "clock lead bad case: bank 0's macro clock delayed behind four delay cells"
