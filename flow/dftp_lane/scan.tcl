# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap ahead of placement
# ----------------------------------------------------------------------------

source $::env(LANE_ROOT)/flow/dftp_lane/load.tcl
read_db $build/2_3_tapcell.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master  [$db findMaster TIELOx1_ASAP7_75t_L]

# Every DFFHQN becomes the SDFH of the same drive and Vt. Scan enable reaches
# every SE pin, and each SI gets a tie of its own, which the stitching by
# location after global placement replaces with the chain.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]

  # swapMaster refuses a master with more pins, so the flop is rebuilt under
  # its own name with the same nets.
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable

  set tie     [odb::dbInst_create $block $tie_master ${name}_si_tie]
  set tie_net [odb::dbNet_create $block ${name}_si]
  [$tie findITerm L] connect $tie_net
  [$inst findITerm SI] connect $tie_net
  incr swapped
}
puts "scan: $swapped flops swapped"

set left [llength [get_cells -quiet -filter "ref_name =~ DFFHQN*"]]
if {$left > 0} {
  error "scan: $left flops without a scan twin"
}

global_connect
write_db $build/2_4_scan.odb
