`timescale 1ns/1ps

// Permute partition between four lane groups: every NTT route, checked against
// a reference stage, the latency from a bank read to the bank write, and the
// network's clock gates edge by edge
module vpu_permute_tb;
  import vpu_pkg::*;

  localparam int LIMIT = 22;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // Sequencer bus, driven by the bench from its own issue records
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
  logic [3:0] net_op;
  logic net_phase;
  logic [3:0] net_stage;
  logic [8:0] net_index;
  logic xw_valid;
  logic [3:0] xw_op;
  logic [8:0] xw_index;
  logic xr_valid;
  logic [3:0] xr_op;
  logic [8:0] xr_index;
  logic [12:0] galois;
  logic domain;

  logic [127:0] group_out [4];
  logic [127:0] group_in [4];
  logic [5:0] group_fail [4];
  logic [3:0] permute_fail;
  logic [7:0] unused_scan [4];
  logic [11:0] unused_permute_scan;
  logic limb_out_valid;
  logic [255:0] limb_out_data;
  logic drain_busy;

  for (genvar g = 0; g < 4; g++) begin : g_group
    vpu_lane_group u_group (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(8'd0),
      .scan_out(unused_scan[g]),
      .seq_group(2'(g)),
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
      .xfer_out_data(group_out[g]),
      .xfer_in_data(group_in[g]),
      .bist_mode(1'b0),
      .bist_enable(2'b00),
      .bist_valid(1'b0),
      .bist_write(1'b0),
      .bist_addr(8'd0),
      .bist_data(1'b0),
      .bist_clear(1'b0),
      .bist_fail(group_fail[g])
    );
  end

  vpu_permute u_permute (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(12'd0),
    .scan_out(unused_permute_scan),
    .seq_prime_k(prime_k),
    .seq_galois(galois),
    .seq_domain(domain),
    .seq_net_op(net_op),
    .seq_net_phase(net_phase),
    .seq_net_stage(net_stage),
    .seq_net_index(net_index),
    .seq_xw_valid(xw_valid),
    .seq_xw_op(xw_op),
    .seq_xw_index(xw_index),
    .seq_xr_valid(xr_valid),
    .seq_xr_op(xr_op),
    .seq_xr_index(xr_index),
    .seq_drain_start(1'b0),
    .seq_drain_busy(drain_busy),
    .g0_in_data(group_out[0]),
    .g1_in_data(group_out[1]),
    .g2_in_data(group_out[2]),
    .g3_in_data(group_out[3]),
    .g0_out_data(group_in[0]),
    .g1_out_data(group_in[1]),
    .g2_out_data(group_in[2]),
    .g3_out_data(group_in[3]),
    .limb_in_data(256'd0),
    .limb_out_valid(limb_out_valid),
    .limb_out_data(limb_out_data),
    .limb_out_ready(1'b1),
    .bist_mode(1'b0),
    .bist_enable(1'b0),
    .bist_valid(1'b0),
    .bist_write(1'b0),
    .bist_addr(8'd0),
    .bist_data(1'b0),
    .bist_clear(1'b0),
    .bist_fail(permute_fail)
  );

  // Macro contents by backdoor
  `define BANK(G, B) g_group[G].u_group.u_bank``B.g_sram.u_sram.u_macro.mem
  `define TWIDDLE(G, T) g_group[G].u_group.u_twiddle``T.g_sram.u_sram.u_macro.mem

  task automatic bank_poke(int g, int b, int a, logic [63:0] value);
    case (4 * g + b)
      0: `BANK(0, 0)[a] = value;
      1: `BANK(0, 1)[a] = value;
      2: `BANK(0, 2)[a] = value;
      3: `BANK(0, 3)[a] = value;
      4: `BANK(1, 0)[a] = value;
      5: `BANK(1, 1)[a] = value;
      6: `BANK(1, 2)[a] = value;
      7: `BANK(1, 3)[a] = value;
      8: `BANK(2, 0)[a] = value;
      9: `BANK(2, 1)[a] = value;
      10: `BANK(2, 2)[a] = value;
      11: `BANK(2, 3)[a] = value;
      12: `BANK(3, 0)[a] = value;
      13: `BANK(3, 1)[a] = value;
      14: `BANK(3, 2)[a] = value;
      default: `BANK(3, 3)[a] = value;
    endcase
  endtask

  function automatic logic [63:0] bank_peek(int g, int b, int a);
    case (4 * g + b)
      0: return `BANK(0, 0)[a];
      1: return `BANK(0, 1)[a];
      2: return `BANK(0, 2)[a];
      3: return `BANK(0, 3)[a];
      4: return `BANK(1, 0)[a];
      5: return `BANK(1, 1)[a];
      6: return `BANK(1, 2)[a];
      7: return `BANK(1, 3)[a];
      8: return `BANK(2, 0)[a];
      9: return `BANK(2, 1)[a];
      10: return `BANK(2, 2)[a];
      11: return `BANK(2, 3)[a];
      12: return `BANK(3, 0)[a];
      13: return `BANK(3, 1)[a];
      14: return `BANK(3, 2)[a];
      default: return `BANK(3, 3)[a];
    endcase
  endfunction

  task automatic twiddle_poke(int g, int t, int a, logic [63:0] value);
    case (2 * g + t)
      0: `TWIDDLE(0, 0)[a] = value;
      1: `TWIDDLE(0, 1)[a] = value;
      2: `TWIDDLE(1, 0)[a] = value;
      3: `TWIDDLE(1, 1)[a] = value;
      4: `TWIDDLE(2, 0)[a] = value;
      5: `TWIDDLE(2, 1)[a] = value;
      6: `TWIDDLE(3, 0)[a] = value;
      default: `TWIDDLE(3, 1)[a] = value;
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

  function automatic logic [31:0] half(logic [31:0] x);
    logic [32:0] s;
    s = x[0] ? 33'(x) + 33'(q) : 33'(x);
    return s[32:1];
  endfunction

  // Layouts: word w to group, bank of the pair, address
  typedef struct {
    int group;
    int bank;
    int address;
  } place_t;

  function automatic place_t split_forward(int w);
    return '{w % 4, (w >> 10) % 2, (w >> 2) % 256};
  endfunction

  function automatic place_t split_inverse(int w);
    return '{3 - ((w >> 1) % 4), (w % 2) ^ ((w >> 10) % 2), (w >> 3) % 256};
  endfunction

  function automatic place_t pair_layout(int w);
    return '{3 - (w % 4), (w >> 2) % 2, (w >> 3) % 256};
  endfunction

  // Limb in the bench: positions 0 to 4095
  logic [31:0] limb [4096];
  logic [31:0] expect_limb [4096];
  logic [31:0] table_t [4096];

  // kind 0: split forward, 1: split inverse, 2: pair
  task automatic limb_store(int pair, int kind);
    place_t place;
    for (int w = 0; w < 2048; w++) begin
      case (kind)
        0: place = split_forward(w);
        1: place = split_inverse(w);
        default: place = pair_layout(w);
      endcase
      if (kind == 2)
        bank_poke(place.group, 2 * pair + place.bank, place.address, {limb[2 * w + 1], limb[2 * w]});
      else
        bank_poke(place.group, 2 * pair + place.bank, place.address, {limb[w + 2048], limb[w]});
    end
  endtask

  function automatic int limb_check(int pair, int kind);
    place_t place;
    logic [63:0] word;
    logic [63:0] want;
    int errors = 0;
    for (int w = 0; w < 2048; w++) begin
      case (kind)
        0: place = split_forward(w);
        1: place = split_inverse(w);
        default: place = pair_layout(w);
      endcase
      word = bank_peek(place.group, 2 * pair + place.bank, place.address);
      want = (kind == 2) ? {expect_limb[2 * w + 1], expect_limb[2 * w]} : {expect_limb[w + 2048], expect_limb[w]};
      if (word !== want) begin
        if (errors < 4)
          $display("word %0d (group %0d bank %0d address %0d): got %h, expected %h",
                   w, place.group, 2 * pair + place.bank, place.address, word, want);
        errors++;
      end
    end
    return errors;
  endfunction

  // Twiddle banks of every group from table_t
  task automatic twiddle_store();
    for (int g = 0; g < 4; g++) begin
      for (int a = 0; a < 256; a++) begin
        twiddle_poke(g, 0, a, {table_t[8 * a + 4 + g], table_t[8 * a + g]});
        twiddle_poke(g, 1, a, {table_t[3072 + ((4 * a + g) ^ 4)], table_t[2048 + 4 * a + g]});
      end
    end
  endtask

  // Reference stages
  task automatic forward_reference(int s);
    int span;
    logic [31:0] t;
    span = 1 << s;
    for (int k = 0; k < 2048; k++) begin
      t = mont(limb[k + 2048], table_t[span + (k % span)]);
      expect_limb[2 * k] = add(limb[k], t);
      expect_limb[2 * k + 1] = sub(limb[k], t);
    end
  endtask

  task automatic inverse_reference(int r);
    int s;
    int span;
    logic [31:0] u;
    logic [31:0] v;
    s = 11 - r;
    span = 1 << s;
    for (int k = 0; k < 2048; k++) begin
      u = limb[2 * k + 1];
      v = limb[2 * k];
      expect_limb[k] = half(add(u, v));
      expect_limb[k + 2048] = half(mont(sub(u, v), table_t[2 * span - 1 - (k % span)]));
    end
  endtask

  // Issue records through a delay line, each field at its tap
  typedef struct packed {
    logic valid;
    logic [3:0] op;
    logic phase;
    logic [3:0] stage;
    logic [8:0] index;
    logic read_pair;
    logic write_pair;
  } record_t;

  record_t issue;
  record_t line [TAP_LAST + 1];
  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    line[0] <= issue;
    for (int t = 1; t <= TAP_LAST; t++)
      line[t] <= line[t - 1];
  end

  // An NTT stage reads at TAP_READ, routes at TAP_NET_GROUPS and writes at
  // TAP_WRITE_SHUFFLE. The automorphism's pass 1 reads the banks and writes
  // the transpose buffer; its pass 2 reads the buffer and writes the banks.
  always_comb begin
    record_t r;
    rd_valid = 1'b0;
    rd_op = '0;
    rd_stage = '0;
    rd_index = '0;
    rd_pair = 1'b0;
    net_op = '0;
    net_phase = 1'b0;
    net_stage = '0;
    net_index = '0;
    wr_valid = 1'b0;
    wr_op = '0;
    wr_stage = '0;
    wr_index = '0;
    wr_pair = 1'b0;
    xw_valid = 1'b0;
    xw_op = '0;
    xw_index = '0;
    xr_valid = 1'b0;
    xr_op = '0;
    xr_index = '0;
    r = line[TAP_READ];
    if (r.valid && !r.phase) begin
      rd_valid = 1'b1;
      rd_op = r.op;
      rd_stage = r.stage;
      rd_index = r.index;
      rd_pair = r.read_pair;
    end
    r = line[TAP_NET_GROUPS];
    if (r.valid && !r.phase) begin
      net_op = r.op;
      net_stage = r.stage;
      net_index = r.index;
    end
    r = line[TAP_NET_XPOSE];
    if (r.valid && r.phase) begin
      net_op = r.op;
      net_phase = 1'b1;
      net_index = r.index;
    end
    r = line[TAP_WRITE_SHUFFLE];
    if (r.valid && r.op != OP_AUTOMORPH) begin
      wr_valid = 1'b1;
      wr_op = r.op;
      wr_stage = r.stage;
      wr_index = r.index;
      wr_pair = r.write_pair;
    end
    r = line[TAP_WRITE_DRAIN];
    if (r.valid && r.phase) begin
      wr_valid = 1'b1;
      wr_op = r.op;
      wr_index = r.index;
      wr_pair = r.write_pair;
    end
    r = line[TAP_XPOSE_WRITE];
    if (r.valid && r.op == OP_AUTOMORPH && !r.phase) begin
      xw_valid = 1'b1;
      xw_op = r.op;
      xw_index = r.index;
    end
    r = line[TAP_XPOSE_READ];
    if (r.valid && r.phase) begin
      xr_valid = 1'b1;
      xr_op = r.op;
      xr_index = r.index;
    end
  end

  // First read and first write sampled by any bank macro
  int first_read;
  int first_write;
  int last_read;
  int last_write;
  logic [15:0] macro_ce;
  logic [15:0] macro_we;

  for (genvar g = 0; g < 4; g++) begin : g_probe
    assign macro_ce[4*g+0] = g_group[g].u_group.u_bank0.pin_ce_q;
    assign macro_ce[4*g+1] = g_group[g].u_group.u_bank1.pin_ce_q;
    assign macro_ce[4*g+2] = g_group[g].u_group.u_bank2.pin_ce_q;
    assign macro_ce[4*g+3] = g_group[g].u_group.u_bank3.pin_ce_q;
    assign macro_we[4*g+0] = g_group[g].u_group.u_bank0.pin_we_q;
    assign macro_we[4*g+1] = g_group[g].u_group.u_bank1.pin_we_q;
    assign macro_we[4*g+2] = g_group[g].u_group.u_bank2.pin_we_q;
    assign macro_we[4*g+3] = g_group[g].u_group.u_bank3.pin_we_q;
  end

  // A macro samples its pins at the edge after the pin registers load
  always_ff @(posedge clk) begin
    if (|(macro_ce & ~macro_we)) begin
      if (first_read < 0)
        first_read <= cycle;
      last_read <= cycle;
    end
    if (|(macro_ce & macro_we)) begin
      if (first_write < 0)
        first_write <= cycle;
      last_write <= cycle;
    end
  end

  int failures = 0;
  int worst = 0;

  // Network clock gates
  // A route registered at edge u must open its side's gate for edges u + 1
  // (stage 1) and u + 2 (stage 2), and reset and scan_en open both. test_mode
  // alone opens neither.
  // While the group side's gate stays closed, the g<n>_out ports hold.
  int gate_edge = 0;
  int group_window_end = 0;
  int xpose_window_end = 0;
  logic group_was_open = 1'b1;
  logic [127:0] out_before [4];
  int gate_errors = 0;
  int group_open = 0;
  int group_closed = 0;
  int xpose_open = 0;
  int xpose_closed = 0;
  int outputs_held = 0;
  int scan_opened = 0;
  int test_closed = 0;

  function automatic logic group_route_op(logic [3:0] op, logic phase);
    case (op)
      OP_NTT, OP_INTT, OP_LOAD_NTT, OP_MUL, OP_MAC, OP_ADD, OP_SUB, OP_LOAD_COEF, OP_LOAD_TWIDDLE:
        return 1'b1;
      OP_AUTOMORPH:
        return phase;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic logic xpose_route_op(logic [3:0] op, logic phase);
    case (op)
      OP_STORE_COEF, OP_STORE_NTT:
        return 1'b1;
      OP_AUTOMORPH:
        return !phase;
      default:
        return 1'b0;
    endcase
  endfunction

  task automatic check_gate(string name, logic gated_clk, logic expected);
    if (gated_clk !== expected) begin
      if (gate_errors < 8)
        $display("edge %0d: %s gate %s, expected %s", gate_edge, name,
                 gated_clk ? "open" : "closed", expected ? "open" : "closed");
      gate_errors++;
    end
  endtask

  always @(posedge clk) begin
    logic forced;
    logic group_expect;
    logic xpose_expect;
    logic must_hold;
    gate_edge++;
    forced = !rst_n || scan_en;
    group_expect = forced || gate_edge <= group_window_end;
    xpose_expect = forced || gate_edge <= xpose_window_end;
    must_hold = !group_was_open;
    group_was_open = group_expect;
    if (rst_n && scan_en && !test_mode && gate_edge > group_window_end && gate_edge > xpose_window_end)
      scan_opened++;
    if (rst_n && test_mode && !scan_en && gate_edge > group_window_end && gate_edge > xpose_window_end)
      test_closed++;
    if (group_route_op(net_op, net_phase))
      group_window_end = gate_edge + 2;
    if (xpose_route_op(net_op, net_phase))
      xpose_window_end = gate_edge + 2;
    out_before = group_in;
    #0.25;
    check_gate("group side", u_permute.group_side_clk, group_expect);
    check_gate("transpose side", u_permute.xpose_side_clk, xpose_expect);
    if (must_hold) begin
      outputs_held++;
      for (int g = 0; g < 4; g++) begin
        if (group_in[g] !== out_before[g]) begin
          if (gate_errors < 8)
            $display("edge %0d: g%0d_out changed behind a closed gate", gate_edge, g);
          gate_errors++;
        end
      end
    end
    if (!forced) begin
      if (group_expect)
        group_open++;
      else
        group_closed++;
      if (xpose_expect)
        xpose_open++;
      else
        xpose_closed++;
    end
  end

  task automatic run_stage(logic [3:0] op, int stage, int pair);
    logic source;
    source = 1'(pair ^ (stage % 2));
    first_read = -1;
    first_write = -1;
    @(negedge clk);
    for (int c = 0; c < 256; c++) begin
      issue = '{1'b1, op, 1'b0, 4'(stage), 9'(c), source, ~source};
      @(negedge clk);
    end
    issue = '0;
    repeat (TAP_LAST + 8) @(negedge clk);
  endtask

  task automatic check_stage(string name, int pair, int kind);
    int errors;
    int first;
    int last;
    if (corrupt)
      expect_limb[4095] = expect_limb[4095] ^ 32'd1;
    errors = limb_check(pair, kind);
    first = first_write - first_read;
    last = last_write - last_read;
    $display("%s: %0d words wrong, bank read to bank write %0d cycles (first) and %0d (last)",
             name, errors, first, last);
    if (first > worst)
      worst = first;
    if (errors != 0 || first > LIMIT || last > LIMIT || first != last)
      failures++;
  endtask

  function automatic int bitrev12(int x);
    int y = 0;
    for (int i = 0; i < 12; i++)
      y = (y << 1) | ((x >> i) & 1);
    return y;
  endfunction

  // X -> X^g: coefficient i to g * i mod 4096, negated past 4096; in the NTT
  // domain position p takes p' with 2 bitrev(p') + 1 = g (2 bitrev(p) + 1)
  task automatic automorph_reference(int g, bit ntt_domain);
    int j;
    int e;
    for (int i = 0; i < 4096; i++) begin
      if (ntt_domain) begin
        e = (g * (2 * bitrev12(i) + 1)) % 8192;
        expect_limb[i] = limb[bitrev12((e - 1) / 2)];
      end else begin
        j = (g * i) % 8192;
        expect_limb[j % 4096] = (j >= 4096 && limb[i] != 0) ? q - limb[i] : limb[i];
      end
    end
  endtask

  task automatic run_automorph(int pair);
    @(negedge clk);
    for (int c = 0; c < 256; c++) begin
      issue = '{1'b1, OP_AUTOMORPH, 1'b0, 4'd0, 9'(c), 1'(pair), 1'(pair)};
      @(negedge clk);
    end
    issue = '0;
    repeat (TAP_XPOSE_WRITE - TAP_XPOSE_READ) @(negedge clk);
    for (int c = 0; c < 256; c++) begin
      issue = '{1'b1, OP_AUTOMORPH, 1'b1, 4'd0, 9'(c), 1'(pair), 1'(pair)};
      @(negedge clk);
    end
    issue = '0;
    repeat (TAP_LAST + 8) @(negedge clk);
  endtask

  task automatic random_limb();
    for (int p = 0; p < 4096; p++)
      limb[p] = $urandom_range(q - 1, 0);
  endtask

  int wrong_latency;
  bit corrupt;
  int galois_elements [4] = '{5, 8191, 4097, 77};

  // T[1] to T[3] in every group's stage 0 and 1 registers
  task automatic registers_store();
    for (int i = 0; i < 3; i++) begin
      g_group[0].u_group.table_q[i] = table_t[i + 1];
      g_group[1].u_group.table_q[i] = table_t[i + 1];
      g_group[2].u_group.table_q[i] = table_t[i + 1];
      g_group[3].u_group.table_q[i] = table_t[i + 1];
    end
  endtask

  initial begin
    if (!$value$plusargs("limit_check=%d", wrong_latency))
      wrong_latency = 0;
    corrupt = $test$plusargs("corrupt_check");
    issue = '0;
    galois = 13'd1;
    domain = 1'b0;
    prime_k = 16'hFFF0;
    q = 32'hFFF00001;
    for (int j = 0; j < 4096; j++)
      table_t[j] = $urandom_range(q - 1, 0);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    twiddle_store();
    registers_store();

    // Forward stages 2 to 11: split layout in; pair layout out of stage 11
    for (int s = 0; s < 12; s += (s < 2) ? 1 : 3) begin
      random_limb();
      limb_store(s % 2, 0);
      forward_reference(s);
      run_stage(OP_NTT, s, 0);
      check_stage($sformatf("forward stage %0d", s), 1 - (s % 2), (s == 11) ? 2 : 0);
    end

    // Inverse stages: pair layout into rank 0, inverse map between, forward map out of 11
    for (int r = 0; r < 12; r += (r < 9) ? 3 : 1) begin
      random_limb();
      limb_store(r % 2, (r == 0) ? 2 : 1);
      inverse_reference(r);
      run_stage(OP_INTT, r, 0);
      check_stage($sformatf("inverse stage %0d", r), 1 - (r % 2), (r == 11) ? 0 : 1);
    end

    // Automorphisms in both domains, in place in one pair
    foreach (galois_elements[n]) begin
      for (int d = 0; d < 2; d++) begin
        int errors;
        string name;
        galois = 13'(galois_elements[n]);
        domain = 1'(d);
        random_limb();
        limb_store(n % 2, d ? 2 : 0);
        automorph_reference(galois_elements[n], 1'(d));
        run_automorph(n % 2);
        errors = limb_check(n % 2, d ? 2 : 0);
        name = "coefficient";
        if (d == 1)
          name = "NTT";
        $display("automorphism g = %0d, %s domain: %0d words wrong", galois_elements[n], name, errors);
        if (errors != 0)
          failures++;
      end
    end

    // Test controls, with the network idle
    scan_en = 1'b1;
    repeat (3) @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b1;
    repeat (3) @(negedge clk);
    test_mode = 1'b0;
    repeat (3) @(negedge clk);

    $display("network gates: group side open at %0d edges and closed at %0d, transpose side open at %0d and closed at %0d, outputs held at %0d, scan_en opened %0d, test_mode kept closed %0d, %0d wrong",
             group_open, group_closed, xpose_open, xpose_closed, outputs_held, scan_opened, test_closed, gate_errors);
    if (gate_errors != 0 || group_open == 0 || group_closed == 0 || xpose_open == 0 || xpose_closed == 0
        || outputs_held == 0 || scan_opened < 3 || test_closed < 3)
      failures++;

    $display("shuffle latency %0d cycles, limit %0d", worst, LIMIT);
    // A limit below the measured latency must fail the bench
    if (wrong_latency != 0 && worst > wrong_latency)
      failures++;
    if (failures == 0)
      $display("PASS");
    else
      $error("FAIL: %0d checks", failures);
    $finish;
  end

endmodule
