// Engine port with a two-entry output buffer driving the pins from flops.
module hdn_port
  import hdn_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // FROM LEVEL 6
  input  logic             in_valid,
  input  logic             in_eoe,
  input  logic [HIT_W-1:0] in_hit,
  output logic             in_ready,

  // ENGINE
  output logic             eng_valid,
  output logic             eng_eoe,
  output logic [HIT_W-1:0] eng_data,
  input  logic             eng_ready
);

  logic             head_valid_q;
  logic             spare_valid_q;
  logic             head_eoe_q;
  logic [HIT_W-1:0] head_data_q;
  logic             spare_eoe_q;
  logic [HIT_W-1:0] spare_data_q;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;

  // HANDSHAKES
  assign in_ready = !spare_valid_q;
  assign push     = in_valid && !spare_valid_q;
  assign pop      = head_valid_q && eng_ready;

  // The spare entry takes every push behind a valid head, whether or not the head leaves,
  // so eng_ready stays off its clock gate. The head gate also opens in reset to clear eng_eoe.
  assign head_load  = (push || spare_valid_q) && (!head_valid_q || eng_ready);
  assign spare_load = push && head_valid_q;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q  <= head_load || (head_valid_q && !pop);
      spare_valid_q <= spare_valid_q ? !pop : (push && head_valid_q && !pop);
    end
  end

  // HEAD ENTRY
  hdn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_eoe_q <= 1'b0;
    end else begin
      head_eoe_q <= spare_valid_q ? spare_eoe_q : in_eoe;
    end
  end

  always_ff @(posedge head_clk) begin
    head_data_q <= spare_valid_q ? spare_data_q : in_hit;
  end

  // SPARE ENTRY
  hdn_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_eoe_q  <= in_eoe;
    spare_data_q <= in_hit;
  end

  // PINS
  assign eng_valid = head_valid_q;
  assign eng_eoe   = head_eoe_q;
  assign eng_data  = head_data_q;

endmodule
