read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# the supply mesh and bump pads would hide the cells and the port wires
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# the north band from the base's pin span to the ECO's
save_image -resolution $::env(PICTURE_RESOLUTION) -area $::env(PICTURE_AREA) $::env(OUTPUT_PNG)
