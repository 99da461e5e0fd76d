`timescale 1ns/1ps

// Permute partition: BIST cycles that leave the transpose macros unselected
module vpu_permute_bist_tb;

  localparam logic [3:0] OP_NONE = 4'h0;
  localparam logic [3:0] OP_LOAD_COEF = 4'h3;

  localparam int RESET_CYCLES = 16;
  localparam int BEATS = 512;
  localparam int WORDS = 256;
  // Drain of 512 beats plus its start and the skid buffer's tail
  localparam int DRAIN_LIMIT = BEATS + 32;
  localparam int MAX_EDGES = 16000;

  // Clock
  real period_ns = 0.8;
  logic clk = 1'b0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic [3:0] xw_op = OP_NONE;
  logic xw_valid = 1'b0;
  logic [8:0] xw_index = 9'd0;
  logic drain_start = 1'b0;
  logic drain_busy;
  logic [127:0] group_in [4];
  logic [127:0] group_out [4];
  logic [255:0] limb_in = '0;
  logic limb_out_valid;
  logic [255:0] limb_out_data;
  logic bist_mode = 1'b0;
  logic bist_enable = 1'b0;
  logic bist_valid = 1'b0;
  logic bist_write = 1'b0;
  logic [7:0] bist_addr = 8'd0;
  logic bist_data = 1'b0;
  logic [3:0] bist_fail;
  logic [11:0] scan_out;

  vpu_permute dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out),
    .seq_prime_k(16'h7801),
    .seq_galois(13'd3),
    .seq_domain(1'b0),
    .seq_net_op(OP_NONE),
    .seq_net_phase(1'b0),
    .seq_net_stage(4'd0),
    .seq_net_index(9'd0),
    .seq_xw_valid(xw_valid),
    .seq_xw_op(xw_op),
    .seq_xw_index(xw_index),
    .seq_xr_valid(1'b0),
    .seq_xr_op(OP_NONE),
    .seq_xr_index(9'd0),
    .seq_drain_start(drain_start),
    .seq_drain_busy(drain_busy),
    .g0_in_data(group_in[0]),
    .g1_in_data(group_in[1]),
    .g2_in_data(group_in[2]),
    .g3_in_data(group_in[3]),
    .g0_out_data(group_out[0]),
    .g1_out_data(group_out[1]),
    .g2_out_data(group_out[2]),
    .g3_out_data(group_out[3]),
    .limb_in_data(limb_in),
    .limb_out_valid(limb_out_valid),
    .limb_out_data(limb_out_data),
    .limb_out_ready(1'b1),
    .bist_mode(bist_mode),
    .bist_enable(bist_enable),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(1'b0),
    .bist_fail(bist_fail)
  );

  // Expected buffer, one limb beat per entry: xpose{2n[8]} low, xpose{2n[8] + 1} high
  logic [255:0] beat_word [BEATS];

  int edge_count = 0;
  int errors = 0;
  int words_checked = 0;
  int reads_checked = 0;
  int flags_checked = 0;
  int selected_writes = 0;
  bit flags_armed = 1'b0;
  bit flag_check = 1'b0;
  bit corrupt_check = 1'b0;
  bit read_check = 1'b0;

  task automatic fail(string message);
    if (errors < 20)
      $display("edge %0d: %s", edge_count, message);
    errors++;
  endtask

  // One clock edge. Inputs set before it are taken, and the outputs are
  // judged at the next falling edge.
  task automatic cycle();
    @(posedge clk);
    edge_count++;
    @(negedge clk);
    if (flags_armed) begin
      if (bist_fail !== 4'b0000)
        fail($sformatf("bist_fail is %b, expected 0000", bist_fail));
      flags_checked++;
    end
    for (int g = 0; g < 4; g++)
      group_in[g] = {$urandom(), $urandom(), $urandom(), $urandom()};
    xw_valid = 1'b0;
    drain_start = 1'b0;
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Fill beat n: low half to xpose{2n[8]}, high half to xpose{2n[8] + 1}, address n[7:0]
  task automatic fill_buffer();
    for (int n = 0; n < BEATS; n++) begin
      beat_word[n] = {random_word(), random_word()};
      xw_valid = 1'b1;
      xw_op = OP_LOAD_COEF;
      xw_index = 9'(n);
      limb_in = beat_word[n];
      cycle();
    end
    limb_in = {random_word(), random_word()};
    repeat (4)
      cycle();
  endtask

  // Store drain: beat n reads address n[7:0] of xpose{2n[8]} and xpose{2n[8] + 1}
  task automatic drain_compare(string after);
    drain($sformatf("after %s", after), 1'b0, 8'd0);
  endtask

  // Under BIST mode the drain's reads never reach the macros, so its words are
  // the read registers' undefined data. Every beat must then differ from the
  // word at the address that the BIST bus holds, or that macro was read.
  task automatic drain(string after, bit in_bist, logic [7:0] held_addr);
    int beat;
    int waited;
    int changed [4];
    logic [255:0] expected;
    for (int m = 0; m < 4; m++)
      changed[m] = 0;
    drain_start = 1'b1;
    cycle();
    beat = 0;
    waited = 0;
    while ((drain_busy === 1'b1 || limb_out_valid === 1'b1 || waited < 4) && waited < DRAIN_LIMIT) begin
      if (limb_out_valid === 1'b1) begin
        if (beat >= BEATS) begin
          fail($sformatf("drain %s: beat %0d beyond the buffer", after, beat));
        end else if (in_bist) begin
          expected = beat_word[WORDS * (beat / WORDS) + int'(held_addr)];
          for (int h = 0; h < 2; h++) begin
            if (limb_out_data[128 * h +: 128] === expected[128 * h +: 128]) begin
              changed[2 * (beat / WORDS) + h]++;
              fail($sformatf("drain %s: beat %0d carries xpose%0d address %0d, so the macro was read",
                             after, beat, 2 * (beat / WORDS) + h, held_addr));
            end
            reads_checked++;
          end
        end else begin
          expected = beat_word[beat];
          if (corrupt_check && beat == BEATS / 2 + 7)
            expected[200] = ~expected[200];
          for (int h = 0; h < 2; h++) begin
            if (limb_out_data[128 * h +: 128] !== expected[128 * h +: 128]) begin
              changed[2 * (beat / WORDS) + h]++;
              fail($sformatf("drain %s: xpose%0d address %0d is %h, expected %h",
                             after, 2 * (beat / WORDS) + h, beat % WORDS,
                             limb_out_data[128 * h +: 128], expected[128 * h +: 128]));
            end
            words_checked++;
          end
        end
        beat++;
      end else if (limb_out_valid !== 1'b0) begin
        fail($sformatf("drain %s: limb_out_valid is %b", after, limb_out_valid));
      end
      cycle();
      waited++;
    end
    if (beat != BEATS)
      fail($sformatf("drain %s: %0d beats, expected %0d", after, beat, BEATS));
    if (drain_busy !== 1'b0)
      fail($sformatf("drain %s: seq_drain_busy still %b", after, drain_busy));
    if (in_bist)
      $display("drain %s: %0d beats, words read in xpose0 to xpose3: %0d %0d %0d %0d",
               after, beat, changed[0], changed[1], changed[2], changed[3]);
    else
      $display("drain %s: %0d beats, words changed in xpose0 to xpose3: %0d %0d %0d %0d",
               after, beat, changed[0], changed[1], changed[2], changed[3]);
  endtask

  // BIST bus held in one kind of cycle across every address, random background
  task automatic bist_sweep(logic enable, logic valid, logic write);
    bist_mode = 1'b1;
    repeat (2)
      cycle();
    for (int a = 0; a < WORDS; a++) begin
      bist_enable = enable;
      bist_valid = valid;
      bist_write = write;
      bist_addr = 8'(a);
      bist_data = 1'($urandom());
      // A selected read against the wrong background, so that every flag must rise
      if (flag_check && a == 100) begin
        bist_enable = 1'b1;
        bist_valid = 1'b1;
        bist_write = 1'b0;
        bist_data = !beat_word[a][0];
      end
      cycle();
    end
    bist_enable = 1'b0;
    bist_valid = 1'b0;
    bist_write = 1'b0;
    // Partition input register, collar pin register, macro, read register
    // and compare: the last cycle reaches the flags five edges later
    repeat (8)
      cycle();
    bist_mode = 1'b0;
    repeat (4)
      cycle();
  endtask

  // Drain while the BIST bus holds one kind of unselected cycle at one address
  task automatic bist_drain(logic enable, logic valid, logic write, string kind);
    logic [7:0] addr;
    // Address 255 is left out because the drain before ended there, and a
    // macro model that holds its read data would still show that word
    addr = 8'($urandom_range(0, WORDS - 2));
    bist_mode = 1'b1;
    bist_enable = enable;
    bist_valid = valid;
    bist_write = write;
    bist_addr = addr;
    // Selected reads, so that the read check must fail and the flags are left unjudged
    if (read_check) begin
      flags_armed = 1'b0;
      bist_enable = 1'b1;
      bist_valid = 1'b1;
      bist_write = 1'b0;
    end
    repeat (4)
      cycle();
    drain($sformatf("in BIST mode with %s", kind), 1'b1, addr);
    bist_enable = 1'b0;
    bist_valid = 1'b0;
    bist_write = 1'b0;
    repeat (8)
      cycle();
    bist_mode = 1'b0;
    repeat (4)
      cycle();
  endtask

  // Selected writes on the same bus, which must land in all four macros
  task automatic bist_select_writes(int count);
    logic [7:0] addr;
    bist_mode = 1'b1;
    repeat (2)
      cycle();
    for (int i = 0; i < count; i++) begin
      addr = 8'($urandom());
      bist_enable = 1'b1;
      bist_valid = 1'b1;
      bist_write = 1'b1;
      bist_addr = addr;
      bist_data = 1'($urandom());
      beat_word[addr] = {256{bist_data}};
      beat_word[WORDS + addr] = {256{bist_data}};
      selected_writes++;
      cycle();
    end
    bist_enable = 1'b0;
    bist_valid = 1'b0;
    bist_write = 1'b0;
    repeat (8)
      cycle();
    bist_mode = 1'b0;
    repeat (4)
      cycle();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    flag_check = $test$plusargs("flag_check");
    corrupt_check = $test$plusargs("corrupt_check");
    read_check = $test$plusargs("read_check");
    for (int g = 0; g < 4; g++)
      group_in[g] = random_word();

    // Reset
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      cycle();
    rst_n = 1'b1;
    repeat (2)
      cycle();
    flags_armed = 1'b1;

    // Known contents, read back once through the store drain
    fill_buffer();
    drain_compare("fill");

    // Unselected BIST writes, then reads, each kind over every address and
    // then read back. A drain under each kind shows whether a macro was read.
    bist_sweep(1'b0, 1'b1, 1'b1);
    drain_compare("writes with bist_enable low");
    bist_drain(1'b0, 1'b1, 1'b1, "writes with bist_enable low");
    bist_sweep(1'b1, 1'b0, 1'b1);
    drain_compare("writes with bist_valid low");
    bist_drain(1'b1, 1'b0, 1'b1, "writes with bist_valid low");
    bist_sweep(1'b0, 1'b0, 1'b1);
    drain_compare("writes with both low");
    bist_drain(1'b0, 1'b0, 1'b1, "writes with both low");
    bist_sweep(1'b0, 1'b1, 1'b0);
    drain_compare("reads with bist_enable low");
    bist_drain(1'b0, 1'b1, 1'b0, "reads with bist_enable low");
    bist_sweep(1'b1, 1'b0, 1'b0);
    drain_compare("reads with bist_valid low");
    bist_drain(1'b1, 1'b0, 1'b0, "reads with bist_valid low");
    drain_compare("the drains in BIST mode");

    // The drain must see a BIST write that selects the set
    bist_select_writes(8);
    drain_compare("selected writes");

    $display("vpu_permute_bist_tb: %0d words, %0d unselected reads, %0d flag samples and %0d selected writes checked over %0d edges, %0d errors",
             words_checked, reads_checked, flags_checked, selected_writes, edge_count, errors);
    if (words_checked == 0 || reads_checked == 0 || flags_checked == 0 || selected_writes == 0) begin
      $display("a class of check never ran");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  always @(posedge clk)
    if (edge_count > MAX_EDGES) begin
      $display("BENCH FAIL");
      $error("watchdog: still running after %0d edges", MAX_EDGES);
      $finish;
    end

endmodule
