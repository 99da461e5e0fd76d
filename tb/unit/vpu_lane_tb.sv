// Unit testbench of the lane against the arithmetic of the interface specification
module vpu_lane_tb;
  import vpu_lane_pkg::*;

  timeunit 1ps;
  timeprecision 100fs;

  localparam int LATENCY = 9;
  localparam int HISTORY = 16;
  localparam longint unsigned WORD_MASK = 64'hFFFF_FFFF;

  logic        clk = 1'b0;
  lane_mode_t  mode = LANE_PASS;
  logic [31:0] q = 32'h0001_0001;
  logic [15:0] k = 16'h0001;
  logic [31:0] u = '0;
  logic [31:0] v = '0;
  logic [31:0] w = '0;
  logic [31:0] out_a;
  logic [31:0] out_b;

  vpu_lane dut (
    .clk(clk),
    .gated_clk(clk),
    .mode(mode),
    .q(q),
    .k(k),
    .u(u),
    .v(v),
    .w(w),
    .out_a(out_a),
    .out_b(out_b)
  );

  always #400 clk = ~clk;

  // Reference arithmetic
  // Each function follows the formulas of the interface specification, section Arithmetic.

  int model_errors = 0;

  function automatic longint unsigned reference_mont(longint unsigned a, longint unsigned b, longint unsigned modulus);
    longint unsigned t;
    longint unsigned m;
    t = a * b;
    for (int step = 0; step < 2; step++) begin
      m = (64'h1_0000 - (t & 64'hFFFF)) & 64'hFFFF;
      // t + m * q can pass 2^64 in the first step, so the low half word is added on its own.
      t = (t >> 16) + (((t & 64'hFFFF) + m * modulus) >> 16);
    end
    if (t >= modulus)
      t = t - modulus;
    return t & WORD_MASK;
  endfunction

  function automatic longint unsigned reference_add(longint unsigned a, longint unsigned b, longint unsigned modulus);
    longint unsigned s;
    s = a + b;
    if (s >= modulus)
      s = s - modulus;
    return s & WORD_MASK;
  endfunction

  function automatic longint unsigned reference_sub(longint unsigned a, longint unsigned b, longint unsigned modulus);
    if (a >= b)
      return (a - b) & WORD_MASK;
    return (a - b + modulus) & WORD_MASK;
  endfunction

  function automatic longint unsigned reference_half(longint unsigned x, longint unsigned modulus);
    if (x[0] == 1'b0)
      return x >> 1;
    return (x + modulus) >> 1;
  endfunction

  // Independent property of a Montgomery product of residues: r * 2^32 = a * b mod q, r < q.
  function automatic void check_mont_property(longint unsigned a, longint unsigned b, longint unsigned modulus, longint unsigned r);
    if (a < modulus && b < modulus) begin
      if (r >= modulus || ((r << 32) % modulus) != ((a * b) % modulus)) begin
        model_errors++;
        $error("reference mont(%h, %h) = %h fails r * 2^32 = a * b mod %h", a, b, r, modulus);
      end
    end
  endfunction

  function automatic longint unsigned checked_mont(longint unsigned a, longint unsigned b, longint unsigned modulus);
    longint unsigned r;
    r = reference_mont(a, b, modulus);
    check_mont_property(a, b, modulus, r);
    return r;
  endfunction

  // Expected results
  typedef struct {
    logic        checked;
    logic        check_b;
    lane_mode_t  mode;
    logic [31:0] u;
    logic [31:0] v;
    logic [31:0] w;
    logic [31:0] q;
    logic [31:0] a;
    logic [31:0] b;
  } expectation_t;

  function automatic expectation_t expect_result(lane_mode_t m, logic [31:0] uu, logic [31:0] vv, logic [31:0] ww, logic [31:0] qq, logic checked);
    expectation_t e;
    longint unsigned t;
    e.checked = checked;
    e.check_b = 1'b0;
    e.mode = m;
    e.u = uu;
    e.v = vv;
    e.w = ww;
    e.q = qq;
    e.a = '0;
    e.b = '0;
    case (m)
      LANE_FWD: begin
        t = checked_mont(vv, ww, qq);
        e.a = 32'(reference_add(uu, t, qq));
        e.b = 32'(reference_sub(uu, t, qq));
        e.check_b = 1'b1;
      end
      LANE_INV: begin
        t = checked_mont(reference_sub(uu, vv, qq), ww, qq);
        e.a = 32'(reference_half(reference_add(uu, vv, qq), qq));
        e.b = 32'(reference_half(t, qq));
        e.check_b = 1'b1;
      end
      LANE_MUL: begin
        e.a = 32'(checked_mont(uu, ww, qq));
      end
      LANE_MAC: begin
        e.a = 32'(reference_add(vv, checked_mont(uu, ww, qq), qq));
      end
      LANE_ADD: begin
        e.a = 32'(reference_add(uu, ww, qq));
      end
      LANE_SUB: begin
        e.a = 32'(reference_sub(uu, ww, qq));
      end
      default: begin
        e.a = uu;
        e.b = vv;
        e.check_b = 1'b1;
      end
    endcase
    return e;
  endfunction

  // Stimulus and checking
  // One thread drives and checks on the falling edge, away from the rising edge at which
  // the lane samples. Inputs driven in cycle n are registered at edge n + 1, and their
  // result is on the outputs in cycle n + 9.

  expectation_t history [HISTORY];
  int edge_count = 0;
  int check_count = 0;
  int errors = 0;
  int corrupt_check = -1;
  int mode_checks [8];
  logic [31:0] prime = 32'h0001_0001;

  task automatic check_outputs();
    expectation_t e;
    logic [31:0] expected_a;
    if (edge_count < LATENCY)
      return;
    e = history[(edge_count - LATENCY) % HISTORY];
    if (!e.checked)
      return;
    check_count++;
    mode_checks[e.mode]++;
    expected_a = e.a;
    if (check_count == corrupt_check) begin
      expected_a = expected_a ^ 32'h1;
      $display("note: expectation of check %0d corrupted on purpose", check_count);
    end
    if (out_a !== expected_a || (e.check_b && out_b !== e.b)) begin
      errors++;
      $error("mismatch at check %0d, mode %0d, q %h, u %h, v %h, w %h: out_a %h out_b %h, expected %h %h%s",
             check_count, e.mode, e.q, e.u, e.v, e.w, out_a, out_b, expected_a, e.b, e.check_b ? "" : " (b free)");
    end
  endtask

  task automatic cycle(lane_mode_t next_mode, logic [31:0] next_u, logic [31:0] next_v, logic [31:0] next_w, logic checked);
    @(negedge clk);
    edge_count++;
    check_outputs();
    mode = next_mode;
    u = next_u;
    v = next_v;
    w = next_w;
    q = prime;
    k = prime[31:16];
    history[edge_count % HISTORY] = expect_result(next_mode, next_u, next_v, next_w, prime, checked);
  endtask

  // Changes the prime only after the pipeline has drained, since q and k are static during an operation.
  task automatic set_prime(logic [31:0] next_prime);
    repeat (LATENCY) cycle(LANE_PASS, '0, '0, '0, 1'b0);
    prime = next_prime;
  endtask

  function automatic lane_mode_t random_mode();
    return lane_mode_t'($urandom_range(7, 0));
  endfunction

  function automatic logic [31:0] random_operand(logic [31:0] modulus);
    int choice;
    choice = $urandom_range(99, 0);
    if (choice < 50)
      return 32'({$urandom(), $urandom()} % modulus);
    if (choice < 70)
      return $urandom();
    case (choice % 6)
      0: return 32'h0000_0000;
      1: return 32'h0000_0001;
      2: return modulus - 32'd1;
      3: return modulus;
      4: return 32'hFFFF_FFFF;
      default: return modulus + 32'd1;
    endcase
  endfunction

  // Corner operands: 0, 1, q - 1, q and 2^32 - 1
  function automatic logic [31:0] corner_operand(int index, logic [31:0] modulus);
    case (index)
      0: return 32'h0000_0000;
      1: return 32'h0000_0001;
      2: return modulus - 32'd1;
      3: return modulus;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Latency probe: a single PASS word between zeros must reach the outputs in cycle 9 and only there
  task automatic probe_latency();
    int seen_at;
    int seen_count;
    seen_at = -1;
    seen_count = 0;
    repeat (LATENCY + 2) cycle(LANE_PASS, '0, '0, '0, 1'b0);
    cycle(LANE_PASS, 32'hC001_D00D, 32'h5EED_F00D, '0, 1'b0);
    for (int edge_index = 1; edge_index <= LATENCY + 3; edge_index++) begin
      cycle(LANE_PASS, '0, '0, '0, 1'b0);
      if (out_a == 32'hC001_D00D && out_b == 32'h5EED_F00D) begin
        seen_count++;
        if (seen_at < 0)
          seen_at = edge_index;
      end
    end
    if (seen_at != LATENCY || seen_count != 1) begin
      errors++;
      $error("latency probe: word seen %0d times, first at edge %0d, expected once at edge %0d", seen_count, seen_at, LATENCY);
    end
    else begin
      $display("latency probe: result at edge %0d", seen_at);
    end
  endtask

  logic [31:0] primes [] = '{32'hFFF0_0001, 32'h0001_0001, 32'h7FFF_0001, 32'h7FFE_0001,
                             32'hFFFF_0001, 32'hFFD5_0001, 32'h000C_0001};
  int random_cycles = 20000;

  initial begin
    void'($value$plusargs("corrupt_check=%d", corrupt_check));
    void'($value$plusargs("random_cycles=%d", random_cycles));
    for (int i = 0; i < HISTORY; i++)
      history[i].checked = 1'b0;

    probe_latency();

    for (int p = 0; p < primes.size() + 3; p++) begin
      if (p < primes.size())
        set_prime(primes[p]);
      else
        set_prime({16'($urandom_range(16'hFFFF, 16'h0002)), 16'h0001});
      $display("q = %h", prime);

      // Every mode on every corner triple
      for (int m = 0; m < 8; m++)
        for (int i = 0; i < 125; i++)
          cycle(lane_mode_t'(m), corner_operand(i % 5, prime), corner_operand((i / 5) % 5, prime), corner_operand(i / 25, prime), 1'b1);

      // Modes in turn, a change on every cycle
      for (int i = 0; i < 800; i++)
        cycle(lane_mode_t'(i % 8), random_operand(prime), random_operand(prime), random_operand(prime), 1'b1);

      // Random modes and operands
      for (int i = 0; i < random_cycles; i++)
        cycle(random_mode(), random_operand(prime), random_operand(prime), random_operand(prime), 1'b1);
    end

    repeat (LATENCY) cycle(LANE_PASS, '0, '0, '0, 1'b0);

    for (int m = 0; m < 8; m++) begin
      $display("mode %0d: %0d checks", m, mode_checks[m]);
      if (mode_checks[m] == 0) begin
        errors++;
        $error("mode %0d was never checked", m);
      end
    end
    if (errors != 0 || model_errors != 0)
      $fatal(1, "FAIL: %0d mismatches, %0d reference errors in %0d checks", errors, model_errors, check_count);
    $display("PASS: %0d checks", check_count);
    $finish;
  end

endmodule
