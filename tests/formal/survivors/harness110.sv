// The mutant-110 sequencer with its proof shadow, on free inputs; the core
// reset either in functional mode (test_mode low, any rst_n) or held to the
// specification's 16 cycles (test_mode constant)
module harness110 #(parameter bit FUNCTIONAL = 1, parameter bit FREE = 0) (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic cmd_valid,
  input logic [63:0] cmd_data,
  input logic limb_in_valid,
  input logic bist_busy,
  input logic stream_out_busy,
  input logic seq_drain_busy
);
  logic rst_top_n, rst_port_n, rst_permute_n;
  logic [3:0] rst_group_n;
  vpu_reset_ctrl u_reset (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_top_n(rst_top_n),
    .rst_port_n(rst_port_n), .rst_group_n(rst_group_n), .rst_permute_n(rst_permute_n));

  vpu_sequencer_i110 u_sequencer (.clk(clk), .rst_n(rst_top_n), .rst_port_n(rst_port_n), .cmd_valid(cmd_valid),
    .cmd_ready(), .cmd_data(cmd_data), .cmd_idle(), .limb_in_valid(limb_in_valid),
    .limb_in_ready(), .bist_busy(bist_busy), .stream_out_busy(stream_out_busy),
    .seq_prime_k(), .seq_galois(), .seq_domain(), .seq_rd_valid(), .seq_rd_op(), .seq_rd_stage(),
    .seq_rd_index(), .seq_rd_pair(), .seq_wr_valid(), .seq_wr_op(), .seq_wr_stage(), .seq_wr_index(),
    .seq_wr_pair(), .seq_net_op(), .seq_net_phase(), .seq_net_stage(), .seq_net_index(), .seq_xw_valid(),
    .seq_xw_op(), .seq_xw_index(), .seq_xr_valid(), .seq_xr_op(), .seq_xr_index(),
    .seq_drain_start(), .seq_drain_busy(seq_drain_busy));

  logic [4:0] low_cycles = '0;
  logic rst_n_q = 1'b0;
  logic test_mode_q = 1'b0;
  logic started = 1'b0;
  always @(posedge clk) begin
    rst_n_q <= rst_n;
    low_cycles <= rst_n ? 5'd0 : (low_cycles == 5'd31 ? 5'd31 : low_cycles + 5'd1);
    test_mode_q <= test_mode;
    started <= 1'b1;
  end
  always @* begin
    if (FREE)
      ;
    else if (FUNCTIONAL)
      assume (!test_mode);
    else begin
      if (rst_n && !rst_n_q)
        assume (low_cycles >= 5'd16);
      if (started)
        assume (test_mode == test_mode_q);
    end
  end
endmodule
