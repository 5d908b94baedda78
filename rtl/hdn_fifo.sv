// Node FIFO with one clock gate per entry and a ready from its own count.
module hdn_fifo
  import hdn_pkg::*;
#(
  parameter int  WIDTH   = HIT_W,
  parameter int  DEPTH   = NODE_FIFO_DEPTH,
  localparam int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  output logic               ready,       // not full

  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count_q;
  logic               write;
  logic               read;
  logic [DEPTH-1:0]   entry_clk;
  logic [WIDTH-1:0]   entries [DEPTH];

  // STATUS
  assign ready      = (count_q != COUNT_W'(DEPTH));
  assign head_valid = (count_q != '0);
  assign count      = count_q;

  // A push into a full FIFO or a pop of an empty one is ignored
  assign write = push && ready;
  assign read  = pop && head_valid;

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    hdn_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (write_ptr == PTR_W'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= push_data;
    end

    assign entries[e] = entry_q;
  end

  // HEAD SELECT
  // At a depth that is no power of two the pointer has codes that no entry
  // owns, so the select names only real entries and never reads unknown.
  always_comb begin
    head_data = entries[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_ptr == PTR_W'(e)) begin
        head_data = entries[e];
      end
    end
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count_q   <= '0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (read) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (write && !read) begin
        count_q <= count_q + 1'b1;
      end else if (read && !write) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

endmodule
