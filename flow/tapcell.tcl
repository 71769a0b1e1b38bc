# TAPS
# A tap every 25 um leaves no cell more than half that from one, well inside the kit's 30 um, also in the short
# rows beside the macros.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
