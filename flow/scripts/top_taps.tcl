# Rows are cut 5 um around every macro, which keeps cells and taps off the macro edges and their pins.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 5 -halo_width_y 5
