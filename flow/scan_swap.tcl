# Scan flop swap

source $::env(FLOW_DIR)/load.tcl

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_master [[ord::get_db] findMaster $scan_cell]
set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
  error "scan enable port $scan_enable drives no net"
}
set excluded [dict keys $scan_exclude]

# Replace each plain flop by the scan flop with odb, because scan_replace crashes on this kit.
# QN keeps its net, so the logic is unchanged.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![matches_any $master_name $scan_flops] || [matches_any [$inst getName] $excluded] || [matches_any $master_name $excluded]} {
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops swapped to $scan_cell"

run_hook scan_swap
write_db $results/2_scan.odb
