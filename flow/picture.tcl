# Layout picture

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_lef $::env(LAYOUT_VIEWS)/$sram.lef
}
read_def $::env(LAYOUT_DIR)/$::env(LAYOUT_STAGE).def

# Draw cells and macros without the supply grid
set resolution [expr {[info exists ::env(LAYOUT_PICTURE_RESOLUTION)] ? $::env(LAYOUT_PICTURE_RESOLUTION) : 2.0}]
set picture [expr {[info exists ::env(LAYOUT_PICTURE)] ? $::env(LAYOUT_PICTURE) : "$::env(LAYOUT_DIR)/$::env(LAYOUT_STAGE).png"}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $picture
