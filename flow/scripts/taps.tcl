source [file dirname [info script]]/common.tcl

read_db $::env(STAGE_INPUT)

# taps and end caps
lassign $tap_halo halo_x halo_y
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

write_db $::env(STAGE_OUTPUT)
