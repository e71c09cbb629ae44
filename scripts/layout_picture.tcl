# ============================================================================
# layout_picture.tcl : picture of a routed database for runs/
# ============================================================================

read_db $::env(PICTURE_ODB)
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
