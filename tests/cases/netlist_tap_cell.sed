# Adds a tap cell to the netlist, as a netlist written with the physical
# cells would hold.
/^endmodule/i\ sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_0 ();
