# Layout picture

source $::env(FLOW_DIR)/libraries.tcl
read_abstracts
read_def $::env(DEF)

# Remove the power grid, which covers the cells
# Only one display control can be set without the GUI, so the straps are deleted from
# this session's copy of the layout.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

set width 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE)
puts "image: $::env(IMAGE) written"
