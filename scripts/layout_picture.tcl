# Writes a PNG of a placed or routed layout from its DEF.
# Environment: PICTURE_LEFS (technology LEF first), PICTURE_DEF, PICTURE_PNG, PICTURE_WIDTH (pixels),
# PICTURE_HIDDEN (layers whose supply shapes are left out, optional).
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# The supply pins and wires on the layers of PICTURE_HIDDEN, and the vias up to them, are taken out
# of the design in memory, so that the picture shows the floorplan under the top straps.
if {[info exists ::env(PICTURE_HIDDEN)]} {
  set tech [ord::get_db_tech]
  foreach layer $::env(PICTURE_HIDDEN) {
    if {[$tech findLayer $layer] eq "NULL"} { error "no layer $layer" }
  }
  set hidden_boxes {}
  set hidden_pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer in $::env(PICTURE_HIDDEN)} { lappend hidden_boxes $box }
      }
    }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] in $::env(PICTURE_HIDDEN)} { lappend hidden_pins $pin; break }
        }
      }
    }
  }
  foreach box $hidden_boxes { odb::dbSBox_destroy $box }
  foreach pin [lsort -unique $hidden_pins] { odb::dbBPin_destroy $pin }
}
save_image -width $width $::env(PICTURE_PNG)
exit
