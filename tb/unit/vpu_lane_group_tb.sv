`timescale 1ns/1ps

// One lane group in each of its four positions: stream loads, the pointwise
// operations over the local write-back path, store reads and transpose drains,
// against a reference written from the schedule's formulas, and its clock
// gates edge by edge
module vpu_lane_group_tb;
  import vpu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  logic [1:0] group;
  logic [15:0] prime_k;
  logic rd_valid;
  logic [3:0] rd_op;
  logic [3:0] rd_stage;
  logic [8:0] rd_index;
  logic rd_pair;
  logic wr_valid;
  logic [3:0] wr_op;
  logic [3:0] wr_stage;
  logic [8:0] wr_index;
  logic wr_pair;
  logic [127:0] xfer_out;
  logic [127:0] xfer_in;
  logic [7:0] scan_out;
  logic [5:0] bist_fail;

  vpu_lane_group dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .seq_group(group),
    .seq_prime_k(prime_k),
    .seq_rd_valid(rd_valid),
    .seq_rd_op(rd_op),
    .seq_rd_stage(rd_stage),
    .seq_rd_index(rd_index),
    .seq_rd_pair(rd_pair),
    .seq_wr_valid(wr_valid),
    .seq_wr_op(wr_op),
    .seq_wr_stage(wr_stage),
    .seq_wr_index(wr_index),
    .seq_wr_pair(wr_pair),
    .xfer_out_data(xfer_out),
    .xfer_in_data(xfer_in),
    .bist_mode(1'b0),
    .bist_enable(2'b00),
    .bist_valid(1'b0),
    .bist_write(1'b0),
    .bist_addr(8'd0),
    .bist_data(1'b0),
    .bist_clear(1'b0),
    .bist_fail(bist_fail)
  );

  // Macro contents by backdoor
  `define MACRO(NAME) dut.NAME.g_sram.u_sram.u_macro.mem

  function automatic logic [63:0] peek(int macro, int a);
    case (macro)
      0: return `MACRO(u_bank0)[a];
      1: return `MACRO(u_bank1)[a];
      2: return `MACRO(u_bank2)[a];
      3: return `MACRO(u_bank3)[a];
      4: return `MACRO(u_twiddle0)[a];
      default: return `MACRO(u_twiddle1)[a];
    endcase
  endfunction

  task automatic poke(int macro, int a, logic [63:0] value);
    case (macro)
      0: `MACRO(u_bank0)[a] = value;
      1: `MACRO(u_bank1)[a] = value;
      2: `MACRO(u_bank2)[a] = value;
      default: `MACRO(u_bank3)[a] = value;
    endcase
  endtask

  // Reference arithmetic
  logic [31:0] q;

  function automatic logic [31:0] mont(logic [31:0] a, logic [31:0] b);
    logic [79:0] t;
    logic [15:0] m;
    t = 80'(a) * 80'(b);
    for (int i = 0; i < 2; i++) begin
      m = 16'(-t[15:0]);
      t = (t + 80'(m) * 80'(q)) >> 16;
    end
    if (t >= 80'(q))
      t = t - 80'(q);
    return t[31:0];
  endfunction

  function automatic logic [31:0] add(logic [31:0] a, logic [31:0] b);
    logic [32:0] s;
    s = 33'(a) + 33'(b);
    if (s >= 33'(q))
      s = s - 33'(q);
    return s[31:0];
  endfunction

  function automatic logic [31:0] sub(logic [31:0] a, logic [31:0] b);
    return (a >= b) ? a - b : a - b + q;
  endfunction

  function automatic logic [63:0] random_word();
    return {32'($urandom_range(q - 1, 0)), 32'($urandom_range(q - 1, 0))};
  endfunction

  // Issue records through a delay line; each field is driven from its tap
  typedef struct packed {
    logic valid;
    logic [3:0] op;
    logic [3:0] stage;
    logic [8:0] index;
    logic pair;
    logic [127:0] data;
    logic [127:0] expect_out;
  } record_t;

  record_t issue;
  record_t line [TAP_LAST + 1];

  always_ff @(posedge clk) begin
    line[0] <= issue;
    for (int t = 1; t <= TAP_LAST; t++)
      line[t] <= line[t - 1];
  end

  function automatic int read_tap(logic [3:0] op);
    return (op == OP_MUL || op == OP_MAC || op == OP_ADD || op == OP_SUB) ? TAP_READ_STREAM : TAP_READ;
  endfunction

  function automatic int write_tap(logic [3:0] op);
    case (op)
      OP_MUL, OP_MAC, OP_ADD, OP_SUB: return TAP_WRITE_LOCAL;
      OP_LOAD_NTT: return TAP_WRITE_STREAM;
      default: return TAP_WRITE_DRAIN;
    endcase
  endfunction

  // Data reaches xfer_in at the edge the stream word or drain word reaches g<n>_out
  function automatic int data_tap(logic [3:0] op);
    return (op == OP_LOAD_COEF || op == OP_LOAD_TWIDDLE) ? TAP_WRITE_DRAIN : IN_G;
  endfunction

  function automatic logic reads(logic [3:0] op);
    return op == OP_MUL || op == OP_MAC || op == OP_ADD || op == OP_SUB
           || op == OP_STORE_NTT || op == OP_STORE_COEF;
  endfunction

  function automatic logic writes(logic [3:0] op);
    return !(op == OP_STORE_NTT || op == OP_STORE_COEF);
  endfunction

  always_comb begin
    record_t r;
    record_t w;
    record_t x;
    rd_valid = 1'b0;
    rd_op = '0;
    rd_stage = '0;
    rd_index = '0;
    rd_pair = 1'b0;
    wr_valid = 1'b0;
    wr_op = '0;
    wr_stage = '0;
    wr_index = '0;
    wr_pair = 1'b0;
    xfer_in = '0;
    for (int t = 0; t <= TAP_LAST; t++) begin
      r = line[t];
      if (r.valid && reads(r.op) && read_tap(r.op) == t) begin
        rd_valid = 1'b1;
        rd_op = r.op;
        rd_stage = r.stage;
        rd_index = r.index;
        rd_pair = r.pair;
      end
      w = line[t];
      if (w.valid && writes(w.op) && write_tap(w.op) == t) begin
        wr_valid = 1'b1;
        wr_op = w.op;
        wr_stage = w.stage;
        wr_index = w.index;
        wr_pair = w.pair;
      end
      x = line[t];
      if (x.valid && data_tap(x.op) == t)
        xfer_in = x.data;
    end
  end

  // Store reads: xfer_out carries lane h's word in slot h, LG_OUT edges after the read
  localparam int TAP_XFER_OUT = TAP_READ + SEQ_TO_MACRO + LG_OUT;
  int errors = 0;
  int store_checks = 0;
  bit corrupt;

  always @(negedge clk) begin
    if (line[TAP_XFER_OUT].valid && (line[TAP_XFER_OUT].op == OP_STORE_NTT || line[TAP_XFER_OUT].op == OP_STORE_COEF)) begin
      store_checks++;
      if (xfer_out !== line[TAP_XFER_OUT].expect_out) begin
        if (errors < 8)
          $display("group %0d op %h index %0d: xfer_out %h, expected %h", group, line[TAP_XFER_OUT].op,
                   line[TAP_XFER_OUT].index, xfer_out, line[TAP_XFER_OUT].expect_out);
        errors++;
      end
    end
  end

  // Clock gates
  // Each gate is sampled in the high phase of clk, where its output is high
  // only if it passed that edge. A read record taken at edge t must open the
  // lane gates for edges t + 1 to t + 13 (control pipe, lane, local_q), and a
  // write record that loads the T registers the table gate for edge t + 1.
  // Reset and scan_en open every gate. test_mode alone opens none.
  localparam int LANE_WINDOW = SEQ_TO_MACRO - 1 + LG_OUT + 1;

  int gate_edge = 0;
  int lane_window_end = 0;
  int table_load_edge = 0;
  int lane_open = 0;
  int lane_closed = 0;
  int table_open = 0;
  int table_closed = 0;
  int scan_opened = 0;
  int test_closed = 0;

  task automatic check_gate(string name, logic gated_clk, logic expected);
    if (gated_clk !== expected) begin
      if (errors < 8)
        $display("group %0d edge %0d: %s gate %s, expected %s", group, gate_edge, name,
                 gated_clk ? "open" : "closed", expected ? "open" : "closed");
      errors++;
    end
  endtask

  always @(posedge clk) begin
    logic forced;
    logic lane_expect;
    logic table_expect;
    gate_edge++;
    forced = !rst_n || scan_en;
    lane_expect = forced || gate_edge <= lane_window_end;
    table_expect = forced || gate_edge == table_load_edge;
    if (rst_n && !(gate_edge <= lane_window_end) && scan_en && !test_mode)
      scan_opened++;
    if (rst_n && !(gate_edge <= lane_window_end) && test_mode && !scan_en)
      test_closed++;
    if (rd_valid)
      lane_window_end = gate_edge + LANE_WINDOW;
    if (wr_valid && wr_op == OP_LOAD_TWIDDLE && wr_index[8])
      table_load_edge = gate_edge + 1;
    #0.25;
    check_gate("control", dut.control_clk, lane_expect);
    check_gate("lane 0", dut.lane0_clk, lane_expect);
    check_gate("lane 1", dut.lane1_clk, lane_expect);
    check_gate("table", dut.table_clk, table_expect);
    if (!forced) begin
      if (lane_expect)
        lane_open++;
      else
        lane_closed++;
      if (table_expect)
        table_open++;
      else
        table_closed++;
    end
  end

  // Reference banks of this group
  logic [63:0] model [6][256];

  // Idle cycles after each record; above the lane window the gates close
  // between records
  int record_spacing = 0;

  task automatic issue_record(logic [3:0] op, int index, int pair, logic [127:0] data, logic [127:0] expect_out);
    issue = '{1'b1, op, 4'd0, 9'(index), 1'(pair), data, expect_out};
    @(negedge clk);
    issue = '0;
    repeat (record_spacing) @(negedge clk);
  endtask

  task automatic settle();
    repeat (TAP_LAST + 6) @(negedge clk);
  endtask

  // A pointwise beat n may be issued only at an edge of parity n[0]
  int edge_count = 0;

  always @(posedge clk)
    edge_count++;

  task automatic stream_op(logic [3:0] op, int pair, int gap_percent);
    logic [63:0] s;
    logic [63:0] x;
    logic [63:0] acc;
    logic [63:0] result;
    int bank;
    for (int n = 0; n < 512; n++) begin
      while ($urandom_range(99) < gap_percent || (op != OP_LOAD_NTT && (edge_count % 2) != (n % 2)))
        @(negedge clk);
      s = random_word();
      bank = 2 * pair + (n % 2);
      x = model[bank][n / 2];
      acc = x;
      if (op == OP_MAC)
        x = model[2 * (1 - pair) + (n % 2)][n / 2];
      for (int h = 0; h < 2; h++) begin
        case (op)
          OP_MUL: result[32*h +: 32] = mont(x[32*h +: 32], s[32*h +: 32]);
          OP_ADD: result[32*h +: 32] = add(x[32*h +: 32], s[32*h +: 32]);
          OP_SUB: result[32*h +: 32] = sub(x[32*h +: 32], s[32*h +: 32]);
          OP_MAC: result[32*h +: 32] = add(acc[32*h +: 32], mont(x[32*h +: 32], s[32*h +: 32]));
          default: result[32*h +: 32] = s[32*h +: 32];
        endcase
      end
      model[bank][n / 2] = result;
      issue_record(op, n, pair, {s, s}, '0);
    end
    settle();
  endtask

  task automatic store_op(logic [3:0] op, int pair);
    int other;
    int errors_before;
    string name;
    logic [127:0] want;
    errors_before = errors;
    store_checks = 0;
    for (int c = 0; c < 256; c++) begin
      other = (op == OP_STORE_NTT) ? c ^ 128 : c ^ 1;
      want = {model[2 * pair + 1][other], model[2 * pair][c]};
      if (corrupt && c == 255)
        want = want ^ 128'd1;
      issue_record(op, c, pair, '0, want);
    end
    settle();
    name = "STORE_COEF";
    if (op == OP_STORE_NTT)
      name = "STORE_NTT";
    if (record_spacing != 0)
      name = {name, " isolated"};
    $display("group %0d %s: %0d of 256 reads checked, %0d wrong", group, name, store_checks, errors - errors_before);
    if (store_checks != 256)
      errors++;
  endtask

  logic [31:0] table_regs [3];

  task automatic drain_op(logic [3:0] op, int pair);
    logic [127:0] data;
    for (int c = 0; c < 256 + (op == OP_LOAD_TWIDDLE ? 1 : 0); c++) begin
      data = {random_word(), random_word()};
      if (op == OP_LOAD_COEF) begin
        model[2 * pair][c] = data[63:0];
        model[2 * pair + 1][c ^ 1] = data[127:64];
      end else if (c < 256) begin
        model[4][c] = data[63:0];
        model[5][c] = data[127:64];
      end else begin
        table_regs = '{data[63:32], data[95:64], data[127:96]};
      end
      issue_record(op, c, pair, data, '0);
    end
    settle();
  endtask

  task automatic check_macros(string name, int first, int last);
    logic [63:0] want;
    int wrong = 0;
    for (int m = first; m <= last; m++) begin
      for (int a = 0; a < 256; a++) begin
        want = model[m][a];
        if (corrupt && m == last && a == 255)
          want = want ^ 64'd1;
        if (peek(m, a) !== want) begin
          if (wrong < 4)
            $display("group %0d %s: macro %0d word %0d is %h, expected %h", group, name, m, a, peek(m, a), want);
          wrong++;
        end
      end
    end
    $display("group %0d %s: %0d words wrong", group, name, wrong);
    errors += wrong;
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt_check");
    issue = '0;
    group = 2'd0;
    prime_k = 16'hFFF0;
    q = 32'hFFF00001;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int g = 0; g < 4; g++) begin
      group = 2'(g);
      // The second pass of the groups runs a prime with 2^32 mod q other than 1
      if (g >= 2) begin
        prime_k = 16'hFFDF;
        q = 32'hFFDF0001;
      end
      repeat (4) @(negedge clk);

      stream_op(OP_LOAD_NTT, 0, 20);
      stream_op(OP_LOAD_NTT, 1, 0);
      check_macros("LOAD_NTT", 0, 3);
      stream_op(OP_MUL, 0, 0);
      check_macros("MUL", 0, 3);
      stream_op(OP_ADD, 1, 30);
      check_macros("ADD", 0, 3);
      stream_op(OP_SUB, 0, 10);
      check_macros("SUB", 0, 3);
      stream_op(OP_MAC, 1, 25);
      check_macros("MAC", 0, 3);
      store_op(OP_STORE_NTT, 1);
      store_op(OP_STORE_COEF, 0);
      drain_op(OP_LOAD_COEF, 1);
      check_macros("LOAD_COEF drain", 0, 3);
      drain_op(OP_LOAD_TWIDDLE, 0);
      check_macros("LOAD_TWIDDLE drain", 4, 5);
      for (int i = 0; i < 3; i++) begin
        if (dut.table_q[i] !== table_regs[i]) begin
          $display("group %0d: T[%0d] register is %h, expected %h", g, i + 1, dut.table_q[i], table_regs[i]);
          errors++;
        end
      end

      // Isolated records, each in a window of its own
      record_spacing = LANE_WINDOW + 2;
      stream_op(OP_MAC, 0, 0);
      check_macros("MAC isolated", 0, 3);
      store_op(OP_STORE_COEF, 1);
      record_spacing = 0;
    end

    // Test controls, with the group idle
    scan_en = 1'b1;
    repeat (3) @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b1;
    repeat (3) @(negedge clk);
    test_mode = 1'b0;
    repeat (3) @(negedge clk);

    $display("clock gates: lane gates open at %0d edges and closed at %0d, table gate open at %0d and closed at %0d, scan_en opened %0d, test_mode kept closed %0d",
             lane_open, lane_closed, table_open, table_closed, scan_opened, test_closed);
    if (lane_open == 0 || lane_closed == 0 || table_open == 0 || table_closed == 0 || scan_opened == 0 || test_closed == 0) begin
      $display("clock gates: some gate state was never reached");
      errors++;
    end

    if (errors == 0)
      $display("PASS");
    else
      $error("FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
