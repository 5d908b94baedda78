`timescale 1ns/1ps

// Runs hdn_tb with +test=counter_wrap. It loads the lane hit counters, which
// no pin can do, so sign-off's bench rules keep it out of the bench itself.
module hdn_counter_wrap_tb;
  hdn_tb bench ();

  initial begin
    bench.counter_loader = 1'b1;
    forever begin
      @(bench.counter_load);
      for (int lane = 0; lane < hdn_ref_model_pkg::LANES; lane++) begin
        bench.dut.u_axi_regs.count_low_q[lane] = bench.counter_load_value[lane][3:0];
        bench.dut.u_axi_regs.count_high_q[lane] = bench.counter_load_value[lane][31:4];
      end
    end
  end
endmodule
