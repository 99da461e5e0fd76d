`timescale 1ns/1ps

// Unit testbench: the command and limb stream ports of vpu_top around a core reset
module vpu_reset_ports_tb;

  localparam realtime PERIOD = 0.8;
  localparam int RESET_CYCLES = 16;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  initial begin
    #0.37;
    forever #1.0 hclk = !hclk;
  end

  // Design
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         cmd_idle;
  logic         limb_in_valid = 1'b0;
  logic         limb_in_ready;
  logic [255:0] limb_in_data = '0;
  logic         limb_out_valid;
  logic         limb_out_ready = 1'b0;
  logic [255:0] limb_out_data;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;

  vpu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_idle       (cmd_idle),
    .limb_in_valid  (limb_in_valid),
    .limb_in_ready  (limb_in_ready),
    .limb_in_data   (limb_in_data),
    .limb_out_valid (limb_out_valid),
    .limb_out_ready (limb_out_ready),
    .limb_out_data  (limb_out_data),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (1'b0),
    .haddr          (12'd0),
    .htrans         (2'b00),
    .hwrite         (1'b0),
    .hsize          (3'd2),
    .hwdata         (32'd0),
    .hready         (1'b1),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // Commands
  localparam logic [3:0] OP_SET_PRIME = 4'h1;
  localparam logic [3:0] OP_LOAD_NTT = 4'h4;
  localparam logic [3:0] OP_STORE_NTT = 4'h6;

  function automatic logic [63:0] set_prime(logic [15:0] k);
    return {OP_SET_PRIME, 28'd0, k, 16'h0001};
  endfunction

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // Edge numbers: E1, E2 and so on after rst_n falls, R1, R2 and so on after
  // it rises, as the specification counts them
  int fall_edge = 0;
  int rise_edge = 0;
  bit released_once = 1'b0;

  // Offered traffic: a command in every cycle, a beat in every cycle, or one
  // command from a step
  bit offer_commands = 1'b0;
  bit offer_beats = 1'b0;
  bit single = 1'b0;
  logic [63:0] single_data;
  int commands_taken = 0;
  int beats_taken = 0;
  int first_command_after_release = 0;

  // Cases seen: a transfer at E2, the last edge at which one may happen
  int command_at_e2 = 0;
  int beat_at_e2 = 0;
  int out_at_e2 = 0;

  // With +early the bench expects the ports low one edge too soon, which the
  // design must fail
  int last_edge = 2;

  always @(posedge clk) begin
    bit command_taken;
    bit beat_taken;
    bit top_reset;
    string edge_name;

    command_taken = cmd_valid && cmd_ready;
    beat_taken = limb_in_valid && limb_in_ready;
    top_reset = !dut.rst_top_n;

    if (!rst_n) begin
      fall_edge++;
      rise_edge = 0;
      first_command_after_release = 0;
      edge_name = $sformatf("E%0d", fall_edge);
    end else begin
      rise_edge++;
      if (rise_edge == 1 && fall_edge > 0)
        released_once = 1'b1;
      fall_edge = 0;
      edge_name = $sformatf("R%0d", rise_edge);
    end

    // No transfer at an edge that clears the logic behind the port
    if (command_taken && top_reset)
      fail($sformatf("command %h taken at %s, where the command queue is cleared, so it is lost", cmd_data, edge_name));
    if (beat_taken && top_reset)
      fail($sformatf("limb_in beat taken at %s, where the sequencer is cleared", edge_name));

    // Ports low from the cycle after E2 until the release has reached them.
    // The power-up reset has no falling edge to count from.
    if (!rst_n && released_once && fall_edge > last_edge) begin
      if (command_taken)
        fail($sformatf("command %h taken at %s", cmd_data, edge_name));
      if (cmd_ready)
        fail($sformatf("cmd_ready high before %s", edge_name));
      if (limb_in_ready)
        fail($sformatf("limb_in_ready high before %s", edge_name));
      if (limb_out_valid)
        fail($sformatf("limb_out_valid high before %s", edge_name));
    end
    if (rst_n && released_once && rise_edge <= 5) begin
      if (cmd_ready)
        fail($sformatf("cmd_ready high before %s", edge_name));
      if (limb_in_ready)
        fail($sformatf("limb_in_ready high before %s", edge_name));
      if (limb_out_valid)
        fail($sformatf("limb_out_valid high before %s", edge_name));
    end

    if (!rst_n && released_once && fall_edge == 2) begin
      command_at_e2 += int'(command_taken);
      beat_at_e2 += int'(beat_taken);
      out_at_e2 += int'(limb_out_valid);
    end

    if (command_taken && rst_n && first_command_after_release == 0)
      first_command_after_release = rise_edge;

    // Next command and beat
    if (command_taken)
      commands_taken++;
    if (command_taken && !offer_commands)
      single = 1'b0;
    if (beat_taken)
      beats_taken++;
    cmd_valid <= offer_commands || (single && !command_taken);
    cmd_data <= offer_commands ? set_prime(16'(commands_taken)) : single_data;
    limb_in_valid <= offer_beats;
    if (beat_taken || !limb_in_valid)
      limb_in_data <= {8{$urandom}};
  end

  // Steps
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(string what);
    int waited = 0;
    while (cmd_idle !== 1'b1 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000)
      fail($sformatf("%s: cmd_idle never rose", what));
  endtask

  task automatic send_command(logic [63:0] data);
    int waited = 0;
    single_data = data;
    single = 1'b1;
    while (single && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (single)
      fail($sformatf("command %h never taken", data));
    single = 1'b0;
  endtask

  // rst_n falls at a fraction of a cycle after an edge, asynchronously
  task automatic core_reset(real phase);
    #(phase * PERIOD);
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    #(0.3 * PERIOD);
    rst_n = 1'b1;
  endtask

  real phases[3] = '{0.2, 0.5, 0.8};

  // Commands offered in every cycle across the reset and its release
  task automatic sweep_commands();
    for (int lead = 0; lead < 8; lead++) begin
      foreach (phases[p]) begin
        wait_idle("before the command sweep");
        first_command_after_release = 0;
        offer_commands = 1'b1;
        cycles(6 + lead);
        core_reset(phases[p]);
        cycles(10);
        // The queue is empty after the reset, so the first command
        // offered is taken at the first edge after ready rises at R5
        if (first_command_after_release != 6)
          fail($sformatf("first command after the reset taken at R%0d, expected R6", first_command_after_release));
        offer_commands = 1'b0;
      end
    end
  endtask

  // A beat offered in every cycle of a load across the reset
  task automatic sweep_load();
    for (int lead = 0; lead < 8; lead++) begin
      foreach (phases[p]) begin
        wait_idle("before the load sweep");
        send_command({OP_LOAD_NTT, 60'd0});
        offer_beats = 1'b1;
        wait (limb_in_ready === 1'b1);
        cycles(3 + lead);
        core_reset(phases[p]);
        cycles(10);
        offer_beats = 1'b0;
      end
    end
  endtask

  // A store draining to a sink that is always ready, across the reset
  task automatic sweep_store();
    limb_out_ready = 1'b1;
    for (int lead = 0; lead < 8; lead++) begin
      foreach (phases[p]) begin
        wait_idle("before the store sweep");
        send_command({OP_STORE_NTT, 60'd0});
        wait (limb_out_valid === 1'b1);
        cycles(3 + lead);
        core_reset(phases[p]);
        cycles(10);
      end
    end
    limb_out_ready = 1'b0;
  endtask

  // With +late_port_reset the port flops take the top's registered reset,
  // one edge late. The force is renewed at every change, because the
  // simulator holds a forced net at the value it had when forced.
  bit late_port_reset = 1'b0;

  always @(dut.rst_top_n) begin
    if (late_port_reset)
      force dut.rst_port_n = dut.rst_top_n;
  end

  initial begin
    late_port_reset = $test$plusargs("late_port_reset");
    if ($test$plusargs("early"))
      last_edge = 1;

    // Both resets from power-up
    cycles(4);
    #0.2;
    hresetn = 1'b1;
    cycles(RESET_CYCLES);
    #0.3;
    rst_n = 1'b1;
    cycles(10);
    send_command(set_prime(16'hFFF0));

    sweep_commands();
    sweep_load();
    sweep_store();
    wait_idle("at the end");

    $display("commands taken: %0d, %0d of them at E2", commands_taken, command_at_e2);
    $display("limb_in beats taken: %0d, %0d of them at E2", beats_taken, beat_at_e2);
    $display("limb_out valid in the cycle before E2: %0d times", out_at_e2);
    if (command_at_e2 == 0 || beat_at_e2 == 0 || out_at_e2 == 0)
      fail("the sweep never had a transfer at E2 on every port");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
