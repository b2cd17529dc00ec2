read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# BOXES
# One line each for picture.py: kind and box in dbu.
set out [open $::env(PICTURE_BOXES) w]

puts $out "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "[expr { [$blockage isSoft] ? "soft" : "hard" }] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master getType] ne "CORE" } {
    set kind physical
  } elseif { [regexp {^(BUF|INV|HB)} $name] } {
    set kind buffer
  } elseif { [regexp {^(DFF|SDF|ICG)} $name] } {
    set kind flop
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
