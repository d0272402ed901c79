# Scan flops in place of plain flops, before placement

source [file join [file dirname [info script]] common.tcl]

# The constraints are left out here, because their exceptions would
# follow the plain flops away. The next stage reads them on the new ones.
open_stage $results_dir/4_pdn.odb 0

# The platform's scan_replace crashes on this kit, so each flop is rebuilt
# by hand as its scan twin under the same name and on the same nets. SE
# joins scan_en at once. SI shares the D net until the chains are stitched
# after placement, so that no pin is left open and untimed meanwhile.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  fail "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    fail "flop [$inst getName] ([$master getName]) has no scan twin"
  }
  set scan_master [$db findMaster $twin]
  if {$scan_master eq "NULL"} {
    fail "scan flop $twin not in the libraries"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect

set report [open $results_dir/reports/scan_swap.rpt w]
puts $report "scan flops: $swapped"
close $report
puts "Scan swap: $swapped flops"

check_supplies
save_stage 5_scan_swap
