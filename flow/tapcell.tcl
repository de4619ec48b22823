# Taps within 14 um of every site, with rows cut 1 um clear of the SRAMs
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 1 -halo_width_y 1
