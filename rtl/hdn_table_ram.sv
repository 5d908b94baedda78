// One lane's bound table: a 512x32 SRAM with a write port and a read port.
module hdn_table_ram (
  input  logic        clk,
  // write port, AXI4-Lite side
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  // read port, lookup side
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data    // valid after the falling edge that follows the read edge
);

  logic [31:0] unused_dout0;

  // Port 0 is only ever written, so its read data is left open
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (unused_dout0),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
