// Unit testbench: BIST controller with 28 collars on the project's SRAM models
`timescale 1ns/1ps

module vpu_mbist_tb;
  import vpu_bist_pkg::*;

  // Clock and reset
  real  period_ns = 0.8;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic partition_rst_n;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  always_ff @(posedge clk) begin
    partition_rst_n <= rst_n;
  end

  // Scan enable of the collars' clock gates
  logic scan_en = 1'b0;

  // Controller
  logic                             start = 1'b0;
  logic                             cmd_idle = 1'b1;
  logic                             busy;
  logic                             done;
  logic [BIST_FLAGS-1:0]            fail;
  logic [BIST_CYCLE_BITS-1:0]       cycles;
  logic [BIST_PARTITIONS-1:0]       bist_mode;
  logic [BIST_PARTITIONS-1:0][1:0]  bist_enable;
  logic [BIST_PARTITIONS-1:0]       bist_valid;
  logic [BIST_PARTITIONS-1:0]       bist_write;
  logic [BIST_PARTITIONS-1:0][7:0]  bist_addr;
  logic [BIST_PARTITIONS-1:0]       bist_data;
  logic [BIST_PARTITIONS-1:0]       bist_clear;
  logic [3:0][BIST_GROUP_FLAGS-1:0] group_fail;
  logic [BIST_PERMUTE_FLAGS-1:0]    permute_fail;

  vpu_mbist dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .cmd_idle     (cmd_idle),
    .busy         (busy),
    .done         (done),
    .fail         (fail),
    .cycles       (cycles),
    .bist_mode    (bist_mode),
    .bist_enable  (bist_enable),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .group_fail   (group_fail),
    .permute_fail (permute_fail)
  );

  // Partition input registers, as each partition has them
  logic [BIST_PARTITIONS-1:0]      part_mode;
  logic [BIST_PARTITIONS-1:0][1:0] part_enable;
  logic [BIST_PARTITIONS-1:0]      part_valid;
  logic [BIST_PARTITIONS-1:0]      part_write;
  logic [BIST_PARTITIONS-1:0][7:0] part_addr;
  logic [BIST_PARTITIONS-1:0]      part_data;
  logic [BIST_PARTITIONS-1:0]      part_clear;

  always_ff @(posedge clk) begin
    part_mode <= bist_mode;
    part_enable <= bist_enable;
    part_valid <= bist_valid;
    part_write <= bist_write;
    part_addr <= bist_addr;
    part_data <= bist_data;
    part_clear <= bist_clear;
  end

  // Functional ports, one access at a time on the collar that func_ce selects
  logic [BIST_FLAGS-1:0]        func_ce = '0;
  logic                         func_we = 1'b0;
  logic [7:0]                   func_addr = '0;
  logic [127:0]                 func_wdata = '0;
  logic [BIST_FLAGS-1:0][127:0] func_rdata;

  // Macro pins in each cycle: chip enable, write enable and the gated clock
  logic [BIST_FLAGS-1:0] macro_active;
  logic [BIST_FLAGS-1:0] macro_write;
  logic [BIST_FLAGS-1:0] macro_clk;
  logic [BIST_FLAGS-1:0] collar_mode;
  logic [BIST_FLAGS-1:0] macro_request;

  // Lost BIST reads: +reads_lost=M (a flag number) keeps that collar's chip enable low on BIST reads
  function automatic bit reads_lost(int macro);
    int which;
    return $value$plusargs("reads_lost=%d", which) && which == macro;
  endfunction

  // Gate enable fault: +gate_stuck=M (a flag number, or all) with +stuck_at=0 or 1
  function automatic int stuck_enable(int macro);
    string which;
    int value;
    if (!$value$plusargs("gate_stuck=%s", which)) begin
      return -1;
    end
    if (!$value$plusargs("stuck_at=%d", value)) begin
      value = 0;
    end
    if (which == "all" || which == $sformatf("%0d", macro)) begin
      return value != 0 ? 1 : 0;
    end
    return -1;
  endfunction

  // Lane groups: four banks on enable bit 0, two twiddle banks on bit 1
  for (genvar g = 0; g < 4; g++) begin : u_group
    for (genvar i = 0; i < 4; i++) begin : u_bank
      logic [63:0] rdata;

      vpu_mem_collar #(.WIDTH(64)) u_collar (
        .clk         (clk),
        .rst_n       (partition_rst_n),
        .scan_en     (scan_en),
        .func_ce     (func_ce[6 * g + i]),
        .func_we     (func_we),
        .func_addr   (func_addr),
        .func_wdata  (func_wdata[63:0]),
        .rdata       (rdata),
        .bist_mode   (part_mode[g]),
        .bist_enable (part_enable[g][BIST_ENABLE_BANKS]),
        .bist_valid  (part_valid[g]),
        .bist_write  (part_write[g]),
        .bist_addr   (part_addr[g]),
        .bist_data   (part_data[g]),
        .bist_clear  (part_clear[g]),
        .bist_fail   (group_fail[g][i])
      );

      assign func_rdata[6 * g + i] = {64'd0, rdata};
      assign macro_active[6 * g + i] = u_collar.g_sram.u_sram.u_macro.ce_in;
      assign macro_write[6 * g + i] = u_collar.g_sram.u_sram.u_macro.we_in;
      assign macro_clk[6 * g + i] = u_collar.g_sram.u_sram.u_macro.clk;
      assign collar_mode[6 * g + i] = u_collar.bist_mode;
      assign macro_request[6 * g + i] = u_collar.bist_mode ? u_collar.bist_enable && u_collar.bist_valid : u_collar.func_ce;

      initial begin
        if (reads_lost(6 * g + i)) begin
          force u_collar.next_ce = u_collar.bist_mode ? u_collar.bist_access && u_collar.bist_write : u_collar.func_ce;
        end
        case (stuck_enable(6 * g + i))
          0: force u_collar.u_clock_gate.gate_enable = 1'b0;
          1: force u_collar.u_clock_gate.gate_enable = 1'b1;
          default: ;
        endcase
      end
    end

    for (genvar i = 0; i < 2; i++) begin : u_twiddle
      logic [63:0] rdata;

      vpu_mem_collar #(.WIDTH(64)) u_collar (
        .clk         (clk),
        .rst_n       (partition_rst_n),
        .scan_en     (scan_en),
        .func_ce     (func_ce[6 * g + 4 + i]),
        .func_we     (func_we),
        .func_addr   (func_addr),
        .func_wdata  (func_wdata[63:0]),
        .rdata       (rdata),
        .bist_mode   (part_mode[g]),
        .bist_enable (part_enable[g][BIST_ENABLE_TWIDDLE]),
        .bist_valid  (part_valid[g]),
        .bist_write  (part_write[g]),
        .bist_addr   (part_addr[g]),
        .bist_data   (part_data[g]),
        .bist_clear  (part_clear[g]),
        .bist_fail   (group_fail[g][4 + i])
      );

      assign func_rdata[6 * g + 4 + i] = {64'd0, rdata};
      assign macro_active[6 * g + 4 + i] = u_collar.g_sram.u_sram.u_macro.ce_in;
      assign macro_write[6 * g + 4 + i] = u_collar.g_sram.u_sram.u_macro.we_in;
      assign macro_clk[6 * g + 4 + i] = u_collar.g_sram.u_sram.u_macro.clk;
      assign collar_mode[6 * g + 4 + i] = u_collar.bist_mode;
      assign macro_request[6 * g + 4 + i] = u_collar.bist_mode ? u_collar.bist_enable && u_collar.bist_valid : u_collar.func_ce;

      initial begin
        if (reads_lost(6 * g + 4 + i)) begin
          force u_collar.next_ce = u_collar.bist_mode ? u_collar.bist_access && u_collar.bist_write : u_collar.func_ce;
        end
        case (stuck_enable(6 * g + 4 + i))
          0: force u_collar.u_clock_gate.gate_enable = 1'b0;
          1: force u_collar.u_clock_gate.gate_enable = 1'b1;
          default: ;
        endcase
      end
    end
  end

  // Permute partition: four transpose macros
  for (genvar j = 0; j < 4; j++) begin : u_xpose
    logic [127:0] rdata;

    vpu_mem_collar #(.WIDTH(128)) u_collar (
      .clk         (clk),
      .rst_n       (partition_rst_n),
      .scan_en     (scan_en),
      .func_ce     (func_ce[24 + j]),
      .func_we     (func_we),
      .func_addr   (func_addr),
      .func_wdata  (func_wdata),
      .rdata       (rdata),
      .bist_mode   (part_mode[BIST_PERMUTE]),
      .bist_enable (part_enable[BIST_PERMUTE][BIST_ENABLE_XPOSE]),
      .bist_valid  (part_valid[BIST_PERMUTE]),
      .bist_write  (part_write[BIST_PERMUTE]),
      .bist_addr   (part_addr[BIST_PERMUTE]),
      .bist_data   (part_data[BIST_PERMUTE]),
      .bist_clear  (part_clear[BIST_PERMUTE]),
      .bist_fail   (permute_fail[j])
    );

    assign func_rdata[24 + j] = rdata;
    assign macro_active[24 + j] = u_collar.g_sram.u_sram.u_macro.ce_in;
    assign macro_write[24 + j] = u_collar.g_sram.u_sram.u_macro.we_in;
    assign macro_clk[24 + j] = u_collar.g_sram.u_sram.u_macro.clk;
    assign collar_mode[24 + j] = u_collar.bist_mode;
    assign macro_request[24 + j] = u_collar.bist_mode ? u_collar.bist_enable && u_collar.bist_valid : u_collar.func_ce;

    initial begin
      if (reads_lost(24 + j)) begin
        force u_collar.next_ce = u_collar.bist_mode ? u_collar.bist_access && u_collar.bist_write : u_collar.func_ce;
      end
      case (stuck_enable(24 + j))
        0: force u_collar.u_clock_gate.gate_enable = 1'b0;
        1: force u_collar.u_clock_gate.gate_enable = 1'b1;
        default: ;
      endcase
    end
  end

  // Checks
  int errors = 0;
  int corrupt = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t ns: %s", $time, message);
    end
  endtask

  // At most eight macros active, judged once reset has acted
  int most_active = 0;
  bit started = 1'b0;

  int macro_reads[BIST_FLAGS];
  int macro_writes[BIST_FLAGS];

  always @(posedge clk) begin
    if (started) begin
      for (int m = 0; m < BIST_FLAGS; m++) begin
        if (macro_active[m] && macro_write[m]) begin
          macro_writes[m]++;
        end else if (macro_active[m]) begin
          macro_reads[m]++;
        end
      end
      if ($countones(macro_active) > most_active) begin
        most_active = $countones(macro_active);
      end
      if ($countones(macro_active) > 8) begin
        check(0, $sformatf("%0d macros active", $countones(macro_active)));
      end
    end
  end

  // Macro clock edges
  // A macro must see a rising clock edge at exactly the edges at which its ce pin is high, and
  // at every edge while scan_en is high. Each edge is judged at the next falling edge of clk,
  // so a glitch on the gated clock counts as an edge too.
  typedef enum {EDGE_IDLE, EDGE_BIST, EDGE_FUNCTIONAL, EDGE_SCAN} edge_t;

  int    macro_edges[BIST_FLAGS];
  int    edges_judged[BIST_FLAGS];
  edge_t edge_kind[BIST_FLAGS];
  bit    loaded_in_bist[BIST_FLAGS];
  int    bist_edges[BIST_FLAGS];
  int    functional_edges[BIST_FLAGS];
  int    scan_edges[BIST_FLAGS];
  int    idle_edges[BIST_FLAGS];
  int    extra_edges[BIST_FLAGS];
  int    lost_edges[BIST_FLAGS];
  int    edge_errors = 0;
  bit    edges_armed = 1'b0;

  for (genvar m = 0; m < BIST_FLAGS; m++) begin : g_macro_edges
    always @(posedge macro_clk[m]) begin
      macro_edges[m]++;
    end
  end

  // Requests
  // Every functional or BIST request at a collar's ports must reach the macro's ce pin at the next
  // edge. With the gate closed a lost read returns the output of the macro's last access, which
  // March C- can take for the expected word, so this is checked apart from the data.
  logic [BIST_FLAGS-1:0] requested = '0;
  int request_errors = 0;
  int requests_seen = 0;

  always @(posedge clk) begin
    if (partition_rst_n && !scan_en && edges_armed) begin
      for (int m = 0; m < BIST_FLAGS; m++) begin
        if (macro_active[m] !== requested[m]) begin
          if (request_errors < 10) begin
            $display("REQUEST ERROR %0t ns: macro %0d ce pin %b after a request of %b", $time, m, macro_active[m],
                     requested[m]);
          end
          request_errors++;
        end
        requests_seen += requested[m];
      end
    end
    requested = macro_request;
  end

  // The ce pin was loaded one edge earlier, in the mode that the collar had then
  always @(posedge clk) begin
    for (int m = 0; m < BIST_FLAGS; m++) begin
      if (scan_en) begin
        edge_kind[m] = EDGE_SCAN;
      end else if (!macro_active[m]) begin
        edge_kind[m] = EDGE_IDLE;
      end else if (loaded_in_bist[m]) begin
        edge_kind[m] = EDGE_BIST;
      end else begin
        edge_kind[m] = EDGE_FUNCTIONAL;
      end
      loaded_in_bist[m] = collar_mode[m];
    end
  end

  always @(negedge clk) begin
    int passed;
    for (int m = 0; m < BIST_FLAGS; m++) begin
      passed = macro_edges[m] - edges_judged[m];
      edges_judged[m] = macro_edges[m];
      if (!edges_armed) begin
        continue;
      end
      if (passed != (edge_kind[m] == EDGE_IDLE ? 0 : 1)) begin
        if (edge_kind[m] == EDGE_IDLE) begin
          extra_edges[m] += passed;
        end else begin
          lost_edges[m]++;
        end
        if (edge_errors < 10) begin
          $display("EDGE ERROR %0t ns: macro %0d saw %0d clock edges with %s", $time, m, passed,
                   edge_kind[m] == EDGE_SCAN ? "scan_en high" : edge_kind[m] == EDGE_IDLE ? "ce and scan_en low" : "ce high");
        end
        edge_errors++;
      end else begin
        case (edge_kind[m])
          EDGE_BIST: bist_edges[m]++;
          EDGE_FUNCTIONAL: functional_edges[m]++;
          EDGE_SCAN: scan_edges[m]++;
          default: idle_edges[m]++;
        endcase
      end
    end
    edges_armed = 1'b1;
  end

  task automatic report_edges();
    int totals[4];
    totals = '{0, 0, 0, 0};
    for (int m = 0; m < BIST_FLAGS; m++) begin
      if (bist_edges[m] == 0 || functional_edges[m] == 0 || scan_edges[m] == 0 || idle_edges[m] == 0) begin
        edge_errors++;
        $display("EDGE ERROR: macro %0d passed %0d BIST, %0d functional and %0d scan_en edges and held %0d idle ones, and no case may stay at 0",
                 m, bist_edges[m], functional_edges[m], scan_edges[m], idle_edges[m]);
      end
      if (extra_edges[m] != 0 || lost_edges[m] != 0) begin
        $display("clock edges of macro %0d: %0d extra with ce low, %0d lost with ce or scan_en high", m, extra_edges[m],
                 lost_edges[m]);
      end
      totals[0] += bist_edges[m];
      totals[1] += functional_edges[m];
      totals[2] += scan_edges[m];
      totals[3] += idle_edges[m];
    end
    $display("clock edges: %0d BIST, %0d functional and %0d scan_en edges passed, %0d idle edges held, %0d wrong",
             totals[0], totals[1], totals[2], totals[3], edge_errors);
  endtask

  // Every operation that reaches a partition, in order
  typedef struct packed {
    logic [1:0] enable;
    logic       write;
    logic [7:0] addr;
    logic       data;
  } op_t;

  typedef struct packed {
    logic [2:0] partition;
    op_t        op;
  } seen_t;

  seen_t seen[$];

  always @(posedge clk) begin
    for (int p = 0; p < BIST_PARTITIONS; p++) begin
      if (rst_n && part_valid[p]) begin
        seen.push_back({3'(p), part_enable[p], part_write[p], part_addr[p], part_data[p]});
      end
    end
  end

  // March C- written out: direction and operations of each element
  string march_ops[6] = '{"w0", "r0w1", "r1w0", "r0w1", "r1w0", "r0"};
  bit    march_down[6] = '{0, 0, 0, 1, 1, 0};

  function automatic logic [1:0] group_sets(int group, int partition);
    case (group)
      0: return partition < 2 ? 2'b01 : 2'b00;
      1: return partition == 2 || partition == 3 ? 2'b01 : 2'b00;
      2: return partition < 4 ? 2'b10 : 2'b00;
      default: return partition == 4 ? 2'b01 : 2'b00;
    endcase
  endfunction

  task automatic check_sequence();
    for (int p = 0; p < BIST_PARTITIONS; p++) begin
      op_t expected[$];
      op_t observed[$];
      int  mismatches = 0;

      foreach (seen[n]) begin
        if (int'(seen[n].partition) == p) begin
          observed.push_back(seen[n].op);
        end
      end

      for (int group = 0; group < 4; group++) begin
        if (group_sets(group, p) != 2'b00) begin
          for (int element = 0; element < 6; element++) begin
            for (int step = 0; step < 256; step++) begin
              for (int k = 0; k < march_ops[element].len(); k += 2) begin
                op_t op;
                op.enable = group_sets(group, p);
                op.write = march_ops[element].getc(k) == "w";
                op.addr = march_down[element] ? 8'(255 - step) : 8'(step);
                op.data = march_ops[element].getc(k + 1) == "1";
                expected.push_back(op);
              end
            end
          end
        end
      end

      check(observed.size() == expected.size(),
            $sformatf("partition %0d saw %0d operations, expected %0d", p, observed.size(), expected.size()));
      for (int n = 0; n < expected.size() && n < observed.size(); n++) begin
        if (observed[n] != expected[n] && mismatches < 5) begin
          mismatches++;
          check(0, $sformatf("partition %0d operation %0d is %h, expected %h", p, n, observed[n], expected[n]));
        end
      end
    end
  endtask

  // Stimulus helpers
  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic wait_done(output int waited);
    waited = 0;
    while (!done && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    check(done, "BIST run did not finish");
  endtask

  // One write and one read on the functional port of each collar in turn
  task automatic functional_accesses();
    logic [127:0] pattern;
    for (int m = 0; m < BIST_FLAGS; m++) begin
      pattern = {64'h3C5A_96F0_0FE1_7B2D ^ 64'(m), 64'hA5C3_0F96_1234_8E71 ^ {8{8'(cycles) ^ 8'(m)}}};
      if (m < 24) begin
        pattern[127:64] = '0;
      end
      @(negedge clk);
      func_ce[m] = 1'b1;
      func_we = 1'b1;
      func_addr = 8'(77 + m);
      func_wdata = pattern;
      @(negedge clk);
      func_we = 1'b0;
      @(negedge clk);
      func_ce[m] = 1'b0;
      repeat (2) @(negedge clk);
      check(func_rdata[m] === pattern, $sformatf("macro %0d functional read %h, expected %h", m, func_rdata[m], pattern));
    end
  endtask

  // Scan shift with every collar idle: the gates must pass every edge
  task automatic scan_burst();
    @(negedge clk);
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  function automatic string flag_list(logic [BIST_FLAGS-1:0] flags);
    string text;
    text = "";
    for (int m = 0; m < BIST_FLAGS; m++) begin
      if (flags[m]) begin
        text = text == "" ? $sformatf("%0d", m) : $sformatf("%s,%0d", text, m);
      end
    end
    return text == "" ? "none" : text;
  endfunction

  // Expected figures of a clean run: clear, 4 x 2,560 operations, drain
  localparam int RUN_CYCLES = 4 + 4 * 2560 + BIST_DRAIN_CYCLES;

  task automatic full_run(int expected_flag);
    int waited;
    logic [BIST_FLAGS-1:0] expected;

    seen.delete();
    for (int m = 0; m < BIST_FLAGS; m++) begin
      macro_reads[m] = 0;
      macro_writes[m] = 0;
    end
    pulse_start();
    check(busy, "start not accepted");
    wait_done(waited);
    check(!busy, "busy after done");
    expected = expected_flag >= 0 ? BIST_FLAGS'(1) << expected_flag : '0;
    if (corrupt != 0) begin
      expected = expected ^ BIST_FLAGS'(1);
    end
    $display("March C- flags: %s", flag_list(fail));
    check(fail == expected, $sformatf("flags %h, expected %h", fail, expected));
    check(int'(cycles) == RUN_CYCLES, $sformatf("run took %0d cycles, expected %0d", cycles, RUN_CYCLES));
    check(int'(cycles) <= 12000, "run over 12,000 cycles");
    check(bist_mode == '0, "BIST mode still set after the run");
    check_sequence();
    for (int m = 0; m < BIST_FLAGS; m++) begin
      check(macro_reads[m] == 5 * 256 && macro_writes[m] == 5 * 256,
            $sformatf("macro %0d saw %0d reads and %0d writes, expected 1280 of each", m, macro_reads[m], macro_writes[m]));
    end
    $display("FIGURE mbist_cycles %0d", cycles);
  endtask

  // Tests
  string test;
  int    expected_flag;

  initial begin
    int waited;

    if (!$value$plusargs("test=%s", test)) begin
      test = "clean";
    end
    if (!$value$plusargs("expect_flag=%d", expected_flag)) begin
      expected_flag = -1;
    end
    void'($value$plusargs("corrupt=%d", corrupt));
    if ($test$plusargs("gate_stuck=")) begin
      int matched = 0;
      for (int m = 0; m < BIST_FLAGS; m++) begin
        matched += stuck_enable(m) >= 0 ? 1 : 0;
      end
      check(matched > 0, "+gate_stuck names no macro");
    end

    apply_reset(16);
    started = 1'b1;
    check(!busy && !done && fail == '0 && cycles == '0, "controller not idle after reset");
    check(bist_mode == '0 && bist_valid == '0 && bist_clear == '0, "BIST bus active after reset");

    case (test)
      "clean", "stuck": begin
        functional_accesses();
        scan_burst();
        full_run(expected_flag);
        functional_accesses();
      end

      "control": begin
        // No start while the command side is busy
        cmd_idle = 1'b0;
        pulse_start();
        repeat (4) @(negedge clk);
        check(!busy, "start accepted while cmd_idle was low");
        cmd_idle = 1'b1;

        // A second start during a run changes nothing
        pulse_start();
        repeat (3000) @(negedge clk);
        pulse_start();
        wait_done(waited);
        check(int'(cycles) == RUN_CYCLES, $sformatf("restarted run took %0d cycles", cycles));
        check(fail == (expected_flag >= 0 ? BIST_FLAGS'(1) << expected_flag : '0), $sformatf("flags %h after a run", fail));

        // A second run straight after the first
        full_run(expected_flag);

        // Reset in the middle of a run stops it and clears the results
        pulse_start();
        repeat (5000) @(negedge clk);
        apply_reset(16);
        check(!busy && !done && fail == '0 && cycles == '0, "reset did not clear the controller");
        check(bist_mode == '0 && bist_valid == '0, "reset left the BIST bus active");
        repeat (20) @(negedge clk);
        check(!busy, "controller restarted by itself after reset");

        // A full clean run after the reset, then a start clears the old flags
        full_run(expected_flag);
        if (expected_flag >= 0) begin
          pulse_start();
          repeat (2 * 2560) @(negedge clk);
          check(fail == '0, $sformatf("flags %h not cleared by a new start", fail));
          wait_done(waited);
          check(fail == BIST_FLAGS'(1) << expected_flag, "fault not found again");
        end

        // Reset clears every flag, in the collars as well
        apply_reset(16);
        check(group_fail == '0 && permute_fail == '0, "collar flags kept through reset");
        check(fail == '0 && !done && cycles == '0, "controller results kept through reset");
        functional_accesses();
        scan_burst();
      end

      default: check(0, $sformatf("unknown test %s", test));
    endcase

    check(most_active == 8, $sformatf("at most %0d macros were active, expected 8", most_active));

    report_edges();
    $display("data checks: %0d errors", errors);
    $display("requests: %0d reached the ce pin, %0d errors", requests_seen, request_errors);
    if (requests_seen == 0) begin
      request_errors++;
    end
    if (errors == 0 && edge_errors == 0 && request_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d data errors, %0d clock edge errors, %0d request errors)", errors, edge_errors,
               request_errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
