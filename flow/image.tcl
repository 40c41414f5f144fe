# ==========================================================================
# image.tcl  layout picture of a routed level
# ==========================================================================

source flow/setup.tcl
read_db $out/$::env(IMAGE_STAGE).odb

# The supply grid would hide the cells, so it is left out.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} runs/${level}_final.png
