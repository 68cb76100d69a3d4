# Layout outline dump for the run pictures
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]
proc box {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
box $out die [$block getDieArea]
box $out core [$block getCoreArea]
foreach blockage [$block getBlockages] { box $out blockage [$blockage getBBox] }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[regexp {^(BUF|HB|INV)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  box $out $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] { box $out pin $shape }
  }
}
close $out
puts "picture: wrote $::env(PICTURE_DUMP)"
