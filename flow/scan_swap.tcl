# SWAP FLOPS FOR SCAN FLOPS
set block [ord::get_db_block]
set scan_flops 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    if {[regexp {^sg13g2_(df|dl)} $master]} {
      utl::error FLW 20 "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  incr scan_flops
}

utl::info FLW 21 "$scan_flops flops swapped for scan flops"
