# vmem scan flop swap

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# Prepare a tie for flops without reset
set tie_net "NULL"

# Swap every flop but the synchronizers' first stages
# A first stage samples another clock domain. It stays a plain flop, so
# that no chain passes through or ends on it.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_dfrbp* $master]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[string match *first_stage* $name]} {
    lappend kept $name
    continue
  }

  # Rebuild the flop on the scan master, since the two differ in pins,
  # and keep it in its placement group
  set raw_name [$inst getName]
  set nets {}
  foreach pin {D CLK RESET_B Q} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $raw_name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SCE] connect $scan_enable
  set reset [$inst findITerm RESET_B]
  if {[$reset getNet] eq "NULL"} {
    if {$tie_net eq "NULL"} {
      set tie_net [odb::dbNet_create $block scan_reset_high]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_reset_tie]
      [$tie findITerm L_HI] connect $tie_net
    }
    $reset connect $tie_net
  }
  incr swapped
}
puts "scan: $swapped flops swapped to [$scan_master getName], [llength $kept] synchronizer first stages kept"
foreach name $kept {
  puts "scan:   kept $name"
}

write_db $flow_dir/2_scan.odb
