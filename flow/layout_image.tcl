# -----------------------------------------------------------------------------
# layout_image.tcl    Picture of the placed design
# -----------------------------------------------------------------------------

read_lef $::env(IMAGE_TECH_LEF)
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and SRAMs, without the rails, the TopMetal straps and the ring
save_image -width 450 \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Layers/TopVia2 false} \
  -display_option {Layers/Metal1 false} \
  $::env(IMAGE_OUT)
