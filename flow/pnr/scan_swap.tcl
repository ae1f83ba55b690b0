source [file dirname [info script]]/scan_rules.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# the kit's scan flops have only QN, so every DFF*QN maps to its SDF twin
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [is_scan_flop $inst]} {
    continue
  }
  if {[is_synchroniser $inst]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavour]} {
    utl::error FLW 1 "no scan twin for $master_name ($name)"
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]

  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# test enable of every clock gate
set gates 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set enable [$inst findITerm SE]
  set old_net [$enable getNet]
  if {$old_net eq $scan_enable} {
    incr gates
    continue
  }
  if {$old_net ne "NULL"} {
    $enable disconnect
    if {[$old_net getITermCount] == 1 && [$old_net getBTermCount] == 0} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  $enable connect $scan_enable
  incr gates
}

utl::info FLW 2 "scan swap: $swapped flops to scan flops, $kept synchroniser flops kept, $gates clock gates on scan_en"
