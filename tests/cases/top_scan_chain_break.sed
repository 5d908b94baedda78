# Ties the scan input of the AXI read data flop of bit 27 low. The flop is
# clocked by s_axi_aclk, so the cut is in chain 20, and it must not be the
# chain's first flop, so that the chain comes out short.
/^ *sky130_fd_sc_hd__sdfxtp_[0-9]* \\u_axi_regs\.r_data_q\[27\]\$_DFF_P_ /,/;$/s/\.SCD([^)]*)/.SCD(1'b0)/
