# ----------------------------------------------------------------------------
# picture.tcl : outlines of the placed lane for its picture
# ----------------------------------------------------------------------------

source $::env(LANE_ROOT)/flow/dftp_lane/load.tcl
read_db $build/4_placed.odb

set block [ord::get_db_block]
set out   [open $build/placed_boxes.txt w]

proc box {kind rect} {
  global out
  puts $out "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

box die [$block getDieArea]
box core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } else {
    set kind cell
  }
  box $kind [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  box keepout [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    box pin [$pin getBBox]
  }
}
close $out
