// The sequencer with the permute partition's drain start register and the
// store skid buffer, on free inputs and an unconstrained rst_n
module harness106k (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic cmd_valid,
  input logic [63:0] cmd_data,
  input logic limb_in_valid,
  input logic bist_busy,
  input logic stream_out_busy,
  input logic drain_done
);
  logic rst_top_n, rst_port_n, rst_permute_n;
  logic [3:0] rst_group_n;
  vpu_reset_ctrl u_reset (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_top_n(rst_top_n),
    .rst_port_n(rst_port_n), .rst_group_n(rst_group_n), .rst_permute_n(rst_permute_n));

  logic cmd_ready, cmd_idle, limb_in_ready, seq_drain_start, seq_drain_busy;
  logic drain_start_q;
  logic token_pipe, store_active, drain_state_unseen, queue_empty, settle_store, drain_state, idle_state, start_record, bad_gap, bad_count, behind_clear, clear_to_14, clear_to_15, foreign_busy;

  vpu_sequencer_k106 u_sequencer (.clk(clk), .rst_n(rst_top_n), .rst_port_n(rst_port_n), .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready), .cmd_data(cmd_data), .cmd_idle(cmd_idle), .limb_in_valid(limb_in_valid),
    .limb_in_ready(limb_in_ready), .bist_busy(bist_busy), .stream_out_busy(stream_out_busy),
    .seq_prime_k(), .seq_galois(), .seq_domain(), .seq_rd_valid(), .seq_rd_op(), .seq_rd_stage(),
    .seq_rd_index(), .seq_rd_pair(), .seq_wr_valid(), .seq_wr_op(), .seq_wr_stage(), .seq_wr_index(),
    .seq_wr_pair(), .seq_net_op(), .seq_net_phase(), .seq_net_stage(), .seq_net_index(), .seq_xw_valid(),
    .seq_xw_op(), .seq_xw_index(), .seq_xr_valid(), .seq_xr_op(), .seq_xr_index(),
    .seq_drain_start(seq_drain_start), .seq_drain_busy(seq_drain_busy),
    .token_pipe(token_pipe), .store_active(store_active), .drain_state_unseen(drain_state_unseen), .queue_empty(queue_empty),
    .settle_store(settle_store), .drain_state(drain_state), .idle_state(idle_state), .start_record(start_record),
    .bad_gap(bad_gap), .bad_count(bad_count),
    .behind_clear(behind_clear), .clear_to_14(clear_to_14), .clear_to_15(clear_to_15), .foreign_busy(foreign_busy));

  always_ff @(posedge clk) begin
    if (!rst_permute_n)
      drain_start_q <= 1'b0;
    else
      drain_start_q <= seq_drain_start;
  end

  // The skid buffer's busy flag, abstracted: it rises at the edge after a
  // start and falls at any later edge that the free input picks, so every
  // drain length and stall pattern is covered
  logic draining;
  always_ff @(posedge clk) begin
    if (!rst_permute_n)
      draining <= 1'b0;
    else if (drain_start_q)
      draining <= 1'b1;
    else if (draining && drain_done)
      draining <= 1'b0;
  end
  assign seq_drain_busy = draining;

  // Helper invariants: a drain in any form belongs to a store that is
  // settling or draining, except in the cycle in which the permute partition
  // still waits for the reset that the sequencer has already taken
  always @* begin
    if (token_pipe || seq_drain_start || drain_start_q || draining)
      assert (store_active || (!rst_permute_n && queue_empty));
    if (drain_state_unseen)
      assert (draining);
    if (drain_state)
      assert (store_active);
    if (settle_store)
      assert (token_pipe || seq_drain_start || drain_start_q);
    if (seq_drain_start)
      assert (start_record);
    if (!rst_permute_n)
      assert (idle_state && queue_empty && !seq_drain_start);
    assert (rst_group_n == {4{rst_permute_n}});
    assert (!bad_gap);
    assert (behind_clear);
    assert (!foreign_busy);
    if (seq_drain_start)
      assert (clear_to_14);
    if (drain_start_q)
      assert (clear_to_15);
    assert (3'(token_pipe) + 3'(seq_drain_start) + 3'(drain_start_q) + 3'(draining) <= 3'd1);
    if (settle_store)
      assert (!draining);
    if (drain_state)
      assert (!token_pipe && !seq_drain_start && !drain_start_q);
    assert (!bad_count);
  end
endmodule
