# ----------------------------------------------------------------------------
# scan.tcl : muxed-D scan flops for the top's own registers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage 2_3_pdn

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQN becomes the SDFH of the same drive and Vt, whose QN output
# keeps the polarity, and stays in its port-register strip. The chains are stitched after placement, so until then
# each scan input takes its own flop's output and shift holds the state.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set instance_name [$inst getName]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $instance_name]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops swapped in: $swapped"

# A plain flop left over would break full scan.
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] is a [[$inst getMaster] getName] without a scan twin"
  }
}

global_connect
save_stage 2_4_scan
