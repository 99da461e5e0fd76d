`timescale 1ns/1ps

// Edge trace of single and queued commands, compared with the model's schedule
module vpu_schedule_trace_tb;
  import vpu_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  logic hclk = 0;
  logic hresetn = 0;
  logic cmd_valid = 0;
  logic cmd_ready;
  logic [63:0] cmd_data = '0;
  logic cmd_idle;
  logic limb_in_valid = 0;
  logic limb_in_ready;
  logic [255:0] limb_in_data = '0;
  logic limb_out_valid;
  logic limb_out_ready = 1;
  logic [255:0] limb_out_data;
  logic hreadyout, hresp;
  logic [31:0] hrdata;
  logic [48:0] scan_out;

  vpu_top dut (
    .clk, .rst_n, .cmd_valid, .cmd_ready, .cmd_data, .cmd_idle,
    .limb_in_valid, .limb_in_ready, .limb_in_data,
    .limb_out_valid, .limb_out_ready, .limb_out_data,
    .hclk, .hresetn, .hsel(1'b0), .haddr(12'h0), .htrans(2'b00), .hwrite(1'b0),
    .hsize(3'd2), .hwdata(32'h0), .hready(1'b1), .hreadyout, .hrdata, .hresp,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(49'h0), .scan_out
  );

  always #5 clk = ~clk;
  always #10 hclk = ~hclk;

  function automatic longint edge_now();
    return ($time - 5) / 10;
  endfunction

  // stream control
  int in_left = 0;
  longint in_from = 0;        // valid may be high from the cycle after this edge
  int in_gap_mode = 0;
  int out_mode = 0;           // 0 ready high, 1 ready low for edges in [stall_from, stall_to)
  longint stall_from = 0, stall_to = 0;

  // records
  longint h_edge, in_first, in_last, out_first, out_last, present_last, idle_rise;
  int in_count, out_count, present_count;

  always @(negedge clk) begin
    longint e;
    e = edge_now();   // last edge that happened
    limb_in_valid <= in_left > 0 && e >= in_from && !(in_gap_mode == 1 && e % 4 == 2);
    limb_in_data <= {8{32'(in_count)}};
    limb_out_ready <= !(out_mode == 1 && e + 1 >= stall_from && e + 1 < stall_to);
  end

  always @(posedge clk) begin
    longint e;
    bit can_load;
    e = edge_now();
    if (cmd_valid && cmd_ready)
      h_edge = e;
    if (limb_in_valid && limb_in_ready) begin
      if (in_first < 0) in_first = e;
      in_last = e;
      in_count++;
      in_left--;
    end
    if (limb_out_valid && limb_out_ready) begin
      if (out_first < 0) out_first = e;
      out_last = e;
      out_count++;
    end
    can_load = !limb_out_valid || limb_out_ready;
    #1;
    if (can_load && limb_out_valid) begin
      present_last = e;
      present_count++;
    end
  end

  int fd;
  initial fd = $fopen("events.log", "w");
  always @(posedge cmd_idle) begin idle_rise = edge_now(); $fwrite(fd, "%0d idle_rise\n", edge_now()); end
  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) $fwrite(fd, "%0d cmd %h\n", edge_now(), cmd_data[63:60]);
    if (limb_in_valid && limb_in_ready) $fwrite(fd, "%0d in\n", edge_now());
    if (limb_out_valid && limb_out_ready) $fwrite(fd, "%0d out\n", edge_now());
    if (limb_out_valid && (!limb_out_ready)) $fwrite(fd, "%0d outstall\n", edge_now());
  end
  function automatic string rel(longint x);
    return x < 0 ? "-" : $sformatf("%0d", x - h_edge);
  endfunction

  task automatic clear();
    h_edge = -1; in_first = -1; in_last = -1; out_first = -1; out_last = -1; present_last = -1;
    idle_rise = -1;
    in_count = 0; out_count = 0; present_count = 0;
  endtask

  // Issue one command from idle and wait for cmd_idle
  task automatic run(string name, logic [63:0] word, int beats_in, int beats_out, int valid_delay = -1,
                     int parity = -1, int stall_rel_from = -1, int stall_rel_to = -1);
    wait (cmd_idle === 1'b1);
    @(negedge clk);
    while (parity >= 0 && (edge_now() + 1) % 2 != parity)
      @(negedge clk);
    clear();
    if (beats_in > 0) begin
      in_left = beats_in;
      in_from = valid_delay < 0 ? 0 : 64'h7fffffffffff;
    end
    cmd_valid = 1;
    cmd_data = word;
    @(posedge clk);
    #1;
    while (!(h_edge >= 0)) begin
      @(posedge clk);
      #1;
    end
    cmd_valid = 0;
    if (stall_rel_to > 0) begin
      stall_from = h_edge + stall_rel_from;
      stall_to = h_edge + stall_rel_to;
    end
    if (valid_delay >= 0)
      in_from = h_edge + valid_delay - 1;
    @(negedge clk);
    wait (cmd_idle === 1'b1 && in_left == 0);
    repeat (3) @(negedge clk);
    $display("%-26s H=%0d idle=%s | in %s..%s (%0d) | out %s..%s (%0d) last presented %s",
             name, h_edge, rel(idle_rise), rel(in_first), rel(in_last), in_count,
             rel(out_first), rel(out_last), out_count, rel(present_last));
  endtask

  // Queue several commands at once; the stream source offers beats whenever it has some
  task automatic post(logic [63:0] word, int beats_in);
    in_left += beats_in;
    in_from = 0;
    cmd_valid = 1;
    cmd_data = word;
    h_edge = -1;
    @(posedge clk);
    #1;
    while (!(h_edge >= 0)) begin
      @(posedge clk);
      #1;
    end
    cmd_valid = 0;
    @(negedge clk);
  endtask

  task automatic settle();
    wait (cmd_idle === 1'b1 && in_left == 0);
    repeat (5) @(negedge clk);
    $fwrite(fd, "%0d ----\n", edge_now());
  endtask

  task automatic sequence_run();
    post(cmd(OP_SET_PRIME, 0, 0, 0, 32'hFFF00001), 0);
    post(cmd(OP_LOAD_TWIDDLE), 512);
    settle();
    post(cmd(OP_NTT, 0), 0);
    post(cmd(OP_LOAD_NTT, 1), 512);
    settle();
    post(cmd(OP_STORE_NTT, 1), 0);
    post(cmd(OP_LOAD_COEF, 1), 512);
    settle();
    post(cmd(OP_SUB, 1), 512);
    post(cmd(OP_ADD, 1), 512);
    post(cmd(OP_MAC, 1), 512);
    settle();
    post(cmd(OP_AUTOMORPH, 1, 1, 5), 0);
    post(cmd(OP_INTT, 1), 0);
    settle();
    post(cmd(OP_STORE_COEF, 1), 0);
    post(cmd(OP_AUTOMORPH, 1, 0, 7), 0);
    settle();
    post(cmd(OP_LOAD_NTT, 0), 512);
    post(cmd(OP_STORE_NTT, 0), 0);
    settle();
    // a pointwise command that arrives after the last beat of the one before
    post(cmd(OP_MUL, 0), 512);
    wait (in_left == 0);
    @(negedge clk);
    post(cmd(OP_ADD, 0), 512);
    settle();
    // the last store beat held on the port
    out_mode = 1;
    post(cmd(OP_STORE_NTT, 0), 0);
    stall_from = h_edge + 791; stall_to = h_edge + 801;
    post(cmd(OP_LOAD_NTT, 1), 512);
    settle();
    out_mode = 0;
  endtask

  function automatic logic [63:0] cmd(logic [3:0] op, bit pair = 0, bit domain = 0, int g = 0, int q = 0);
    return {op, 3'b000, pair, domain, 10'd0, 13'(g), 32'(q)};
  endfunction

  initial begin
    string which;
    if (!$value$plusargs("which=%s", which)) which = "all";
    repeat (20) @(posedge clk);
    hresetn = 1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    repeat (40) @(posedge clk);
    if (which == "seq") begin
      sequence_run();
      $fclose(fd);
      $finish;
    end
    run("SET_PRIME", cmd(OP_SET_PRIME, 0, 0, 0, 32'hFFF00001), 0, 0);
    run("LOAD_TWIDDLE", cmd(OP_LOAD_TWIDDLE), 512, 0);
    run("LOAD_COEF p0", cmd(OP_LOAD_COEF, 0), 512, 0);
    run("LOAD_NTT p1", cmd(OP_LOAD_NTT, 1), 512, 0);
    run("LOAD_NTT p1 valid@H+1", cmd(OP_LOAD_NTT, 1), 512, 0, 1);
    run("LOAD_NTT p1 valid@H+4", cmd(OP_LOAD_NTT, 1), 512, 0, 4);
    run("SUB p1 H even", cmd(OP_SUB, 1), 512, 0, -1, 0);
    run("SUB p1 H odd", cmd(OP_SUB, 1), 512, 0, -1, 1);
    run("MUL p1 H even", cmd(OP_MUL, 1), 512, 0, -1, 0);
    run("MAC p1 H odd", cmd(OP_MAC, 1), 512, 0, -1, 1);
    run("ADD p1 H even", cmd(OP_ADD, 1), 512, 0, -1, 0);
    run("STORE_COEF p0", cmd(OP_STORE_COEF, 0), 0, 512);
    run("STORE_NTT p1", cmd(OP_STORE_NTT, 1), 0, 512);
    run("NTT p0", cmd(OP_NTT, 0), 0, 0);
    run("INTT p0", cmd(OP_INTT, 0), 0, 0);
    run("AUTOMORPH coef p0 g=3", cmd(OP_AUTOMORPH, 0, 0, 3), 0, 0);
    run("AUTOMORPH ntt p1 g=5", cmd(OP_AUTOMORPH, 1, 1, 5), 0, 0);
    // stores with a stalled sink
    out_mode = 1;
    stall_from = 0; stall_to = 0;
    wait (cmd_idle === 1'b1);
    stall_from = edge_now() + 700; stall_to = edge_now() + 1000;
    run("STORE_NTT stall tail", cmd(OP_STORE_NTT, 1), 0, 512);
    stall_from = edge_now() + 785; stall_to = edge_now() + 797;
    run("STORE_NTT stall 785-797", cmd(OP_STORE_NTT, 1), 0, 512);
    stall_from = edge_now() + 791; stall_to = edge_now() + 793;
    run("STORE_COEF stall 791-793", cmd(OP_STORE_COEF, 1), 0, 512);
    stall_from = edge_now() + 791; stall_to = edge_now() + 792;
    run("STORE_COEF stall 791", cmd(OP_STORE_COEF, 1), 0, 512);
    run("STORE_NTT last beat held", cmd(OP_STORE_NTT, 1), 0, 512, -1, -1, 791, 801);
    run("STORE_NTT 2 last held", cmd(OP_STORE_NTT, 1), 0, 512, -1, -1, 790, 793);
    run("STORE_NTT early stall", cmd(OP_STORE_NTT, 1), 0, 512, -1, -1, 300, 340);
    out_mode = 0;
    // streams with gaps
    in_gap_mode = 1;
    run("LOAD_NTT p1 gaps", cmd(OP_LOAD_NTT, 1), 512, 0);
    run("SUB p1 gaps", cmd(OP_SUB, 1), 512, 0);
    in_gap_mode = 0;
    $display("TRACE DONE");
    $fclose(fd);
    $finish;
  end

  initial begin
    #50ms;
    $display("TIMEOUT");
    $finish;
  end
endmodule
