# -----------------------------------------------------------------------------
# layout_image.tcl    Picture of the placed or routed design
# -----------------------------------------------------------------------------

read_lef $::env(IMAGE_TECH_LEF)
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The picture spans exactly the die, so that flow/mark_spares.py can put its
# marks by die coordinates
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Cells and SRAMs, without the rails, the TopMetal straps and the ring
save_image -width 450 -area $area \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Layers/TopVia2 false} \
  -display_option {Layers/Metal1 false} \
  $::env(IMAGE_OUT)
puts "layout_image: die $area"
