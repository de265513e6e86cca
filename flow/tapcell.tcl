# rows stop 4 um short of every macro, which keeps its pins reachable
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 4 \
  -halo_width_y 4
