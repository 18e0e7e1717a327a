# ============================================================================
# layout_picture.tcl    Picture of the routed block
# ============================================================================

read_db $::env(DB)
save_image -resolution 2.5 $::env(OUT)
