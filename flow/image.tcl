source flow/setup.tcl
read_db $out/$::env(IMAGE_STAGE).odb

# Shapes for the picture, one line each: kind and box in um. KLayout draws them, because the
# GUI needs a display.
set block [ord::get_db_block]
set channel [open $out/$::env(IMAGE_STAGE).shapes w]

proc box_um {box} {
  return [format "%.3f %.3f %.3f %.3f" \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

puts $channel "die [box_um [$block getDieArea]]"
puts $channel "core [box_um [$block getCoreArea]]"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M5 M6}} {
        puts $channel "[string tolower [[$wire getTechLayer] getName]] [box_um $wire]"
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[string match "TAPCELL*" $name]} {
    set kind tap
  } elseif {[string match "ICG*" $name]} {
    set kind gate
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[string match "BUF*" $name] || [string match "INV*" $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $channel "$kind [box_um [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $channel "pin [box_um $box]"
    }
  }
}
close $channel

exec $::env(PYTHON_EXE) flow/image.py $out/$::env(IMAGE_STAGE).shapes $out/$::env(IMAGE_STAGE).png
