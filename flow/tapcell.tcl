# Taps and end caps

# ASAP7's tap cell also ends the rows. Rows under 14 um beside a macro would
# get no tap, which the macro channels of 16 um and more rule out.
tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -distance 25 \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
