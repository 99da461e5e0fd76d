// Unit testbench: AHB-Lite slave, register crossing, register file, reset
// control and BIST controller, with hclk and clk at their own periods
`timescale 1ns/1ps

module vpu_ahb_tb;
  import vpu_bist_pkg::*;

  // Clocks at independent phases
  real hclk_period = 2.0;
  real clk_period = 0.8;
  int  seed = 1;

  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    real hclk_phase;
    real clk_phase;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    hclk_phase = real'($urandom_range(1999)) / 1000.0;
    clk_phase = real'($urandom_range(799)) / 1000.0;
    fork
      begin
        #(hclk_phase);
        forever #(hclk_period / 2.0) hclk = !hclk;
      end
      begin
        #(clk_phase);
        forever #(clk_period / 2.0) clk = !clk;
      end
    join_none
  end

  // Design
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic        xfer_start;
  logic        xfer_write;
  logic [2:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ready;
  logic        xfer_done;
  logic        xfer_error;
  logic [31:0] xfer_rdata;
  logic        core_up;

  logic        rst_top_n;
  logic        reg_access;
  logic        reg_write;
  logic [2:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  logic                             cmd_idle = 1'b1;
  logic                             bist_start;
  logic                             bist_busy;
  logic                             bist_done;
  logic [BIST_FLAGS-1:0]            bist_fail;
  logic [BIST_CYCLE_BITS-1:0]       bist_cycles;
  logic [3:0][BIST_GROUP_FLAGS-1:0] group_fail;
  logic [BIST_PERMUTE_FLAGS-1:0]    permute_fail;

  localparam logic [BIST_FLAGS-1:0] FAIL_PATTERN = 28'hA51_C3E6;

  assign group_fail = FAIL_PATTERN[23:0];
  assign permute_fail = FAIL_PATTERN[27:24];

  // Single slave on the bus
  assign hready = hreadyout;

  logic       test_mode = 1'b0;
  logic       rst_port_n;
  logic [3:0] rst_group_n;
  logic       rst_permute_n;

  vpu_reset_ctrl u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .rst_top_n     (rst_top_n),
    .rst_port_n    (rst_port_n),
    .rst_group_n   (rst_group_n),
    .rst_permute_n (rst_permute_n)
  );

  vpu_ahb_slave u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .xfer_start (xfer_start),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ready (xfer_ready),
    .xfer_done  (xfer_done),
    .xfer_error (xfer_error),
    .xfer_rdata (xfer_rdata),
    .core_up    (core_up)
  );

  vpu_reg_crossing u_crossing (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .xfer_start (xfer_start),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ready (xfer_ready),
    .xfer_done  (xfer_done),
    .xfer_error (xfer_error),
    .xfer_rdata (xfer_rdata),
    .core_up    (core_up),
    .clk        (clk),
    .rst_n      (rst_top_n),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  vpu_regs u_regs (
    .clk         (clk),
    .rst_n       (rst_top_n),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .cmd_idle    (cmd_idle),
    .bist_start  (bist_start),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_cycles (bist_cycles)
  );

  vpu_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .start        (bist_start),
    .cmd_idle     (cmd_idle),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .cycles       (bist_cycles),
    .bist_mode    (),
    .bist_enable  (),
    .bist_valid   (),
    .bist_write   (),
    .bist_addr    (),
    .bist_data    (),
    .bist_clear   (),
    .group_fail   (group_fail),
    .permute_fail (permute_fail)
  );

  // Error accounting
  int errors = 0;
  int corrupt = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors <= 40) begin
        $display("ERROR %0.3f ns: %s", $realtime, message);
      end
    end
  endtask

  // Register map as the interface specification gives it
  localparam logic [31:0] ID_VALUE = 32'h5650_5501;
  localparam int RUN_CYCLES = 4 + 4 * 2560 + BIST_DRAIN_CYCLES;

  function automatic logic [31:0] reference(logic [2:0] word);
    case (word)
      3'd0: return ID_VALUE ^ (corrupt != 0 ? 32'h1 : 32'h0);
      3'd1: return {30'd0, bist_busy, cmd_idle};
      3'd5: return {29'd0, |bist_fail, bist_done, bist_busy};
      3'd6: return {4'd0, bist_fail};
      3'd7: return {16'd0, bist_cycles};
      default: return 32'd0;
    endcase
  endfunction

  // Transfers
  typedef struct {
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic        select;
    realtime     accepted;
    realtime     requested;
    realtime     finished;
    logic        resp;
    logic [31:0] rdata;
    int          outcome;
    int          accesses;
    logic [31:0] core_rdata;
  } transfer_t;

  localparam int PENDING = 0;
  localparam int COMPLETED = 1;
  localparam int ABORTED = 2;

  transfer_t all[$];
  int        queued[$];
  int        cancel_percent = 0;

  function automatic bit word_ok(int id);
    return all[id].size == 3'd2 && all[id].addr[1:0] == 2'b00;
  endfunction

  function automatic bit is_core(int id);
    return all[id].select && word_ok(id) && all[id].addr[11:5] == 7'd0;
  endfunction

  function automatic int post(logic [11:0] addr, logic write, logic [2:0] size, logic [31:0] wdata, logic select = 1'b1);
    transfer_t t;
    t.addr = addr;
    t.write = write;
    t.size = size;
    t.wdata = wdata;
    t.select = select;
    t.accepted = -1.0;
    t.requested = -1.0;
    t.finished = -1.0;
    t.resp = 1'bx;
    t.rdata = 'x;
    t.outcome = PENDING;
    t.accesses = 0;
    t.core_rdata = 'x;
    all.push_back(t);
    queued.push_back(all.size() - 1);
    return all.size() - 1;
  endfunction

  // Core reset windows: assertion and release times of rst_n, and of the
  // register file's own reset
  real reset_fall[$];
  real reset_rise[$];
  real logic_fall[$];
  real logic_rise[$];

  always @(rst_top_n) begin
    if (rst_top_n === 1'b0) begin
      logic_fall.push_back($realtime);
    end else if (rst_top_n === 1'b1 && logic_fall.size() > 0) begin
      logic_rise.push_back($realtime);
    end
  end

  // Master: address and data phases pipelined, inputs driven 0.3 ns after the edge
  int address_id = -1;
  int data_id = -1;

  always @(posedge hclk) begin
    bit ready;
    bit resp;
    logic [31:0] rdata;
    bit in_reset;

    ready = hready;
    resp = hresp;
    rdata = hrdata;
    in_reset = !hresetn;

    if (xfer_start && hresetn && data_id >= 0) begin
      all[data_id].requested = $realtime;
    end

    if (in_reset) begin
      if (data_id >= 0) begin
        all[data_id].outcome = ABORTED;
        all[data_id].finished = $realtime;
      end
      if (address_id >= 0) begin
        all[address_id].outcome = ABORTED;
        all[address_id].finished = $realtime;
      end
      data_id = -1;
      address_id = -1;
    end else if (ready) begin
      if (data_id >= 0) begin
        all[data_id].outcome = COMPLETED;
        all[data_id].finished = $realtime;
        all[data_id].resp = resp;
        all[data_id].rdata = rdata;
        finish_transfer(data_id);
      end
      data_id = address_id;
      address_id = -1;
      if (data_id >= 0) begin
        all[data_id].accepted = $realtime;
      end
    end else if (resp && address_id >= 0 && $urandom_range(99) < cancel_percent) begin
      // First cycle of an ERROR: the master may take back its next address
      queued.push_front(address_id);
      address_id = -1;
    end

    #0.3;
    if (data_id >= 0) begin
      hwdata = all[data_id].wdata;
    end else begin
      hwdata = $urandom;
    end
    if (address_id < 0) begin
      htrans = 2'b00;
      hsel = 1'($urandom_range(1));
      haddr = 12'($urandom);
      hwrite = 1'($urandom_range(1));
      hsize = 3'($urandom_range(7));
      if (hresetn && queued.size() > 0) begin
        address_id = queued.pop_front();
        htrans = 2'b10;
        hsel = all[address_id].select;
        haddr = all[address_id].addr;
        hwrite = all[address_id].write;
        hsize = all[address_id].size;
      end
    end
  end

  // Core accesses: each belongs to the latest core transfer not yet served.
  // An access on an edge that resets the register file has no effect, and
  // nothing is judged before the first resets have acted.
  bit started = 1'b0;

  always @(posedge clk) begin
    if (started && reg_access && rst_top_n) begin
      int latest;

      check(reg_rdata === reference(reg_addr),
            $sformatf("register %0d reads %h, expected %h", reg_addr, reg_rdata, reference(reg_addr)));
      latest = -1;
      foreach (all[id]) begin
        if (is_core(id) && all[id].accepted >= 0.0 && all[id].accesses == 0 &&
            !(all[id].outcome == COMPLETED && all[id].finished < $realtime)) begin
          latest = id;
        end
      end
      if (latest < 0) begin
        check(0, $sformatf("core access (write %0d, register %0d, data %h) with no transfer", reg_write, reg_addr, reg_wdata));
      end else begin
        check(reg_write == all[latest].write && reg_addr == all[latest].addr[4:2] &&
              (!reg_write || reg_wdata == all[latest].wdata),
              $sformatf("core access (write %0d, register %0d, data %h) does not match transfer %0d (write %0d, address %h, data %h)",
                        reg_write, reg_addr, reg_wdata, latest, all[latest].write, all[latest].addr, all[latest].wdata));
        for (int n = 0; n < logic_rise.size(); n++) begin
          check(!(all[latest].requested >= 0.0 && all[latest].requested < logic_fall[n] && $realtime > logic_rise[n]),
                $sformatf("transfer %0d, requested before a core reset, was done after it", latest));
        end
        all[latest].accesses++;
        all[latest].core_rdata = reg_rdata;
      end
    end
  end

  // Outcome rules of a completed transfer
  function automatic bit overlaps_core_reset(real from, real to);
    // The core reset state reaches hclk within 12 ns either side
    for (int n = 0; n < reset_fall.size(); n++) begin
      real rise;
      rise = n < reset_rise.size() ? reset_rise[n] : 1.0e12;
      if (from <= rise + 12.0 && to >= reset_fall[n]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit inside_core_reset(real from, real to);
    for (int n = 0; n < reset_fall.size(); n++) begin
      real rise;
      rise = n < reset_rise.size() ? reset_rise[n] : 1.0e12;
      if (from >= reset_fall[n] + 12.0 && to <= rise) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  real longest_crossing = 0.0;

  // Data phase length in hclk cycles
  function automatic int data_cycles(int id);
    return int'((all[id].finished - all[id].accepted) / hclk_period);
  endfunction

  task automatic finish_transfer(int id);
    string name;

    name = $sformatf("transfer %0d (%s %h size %0d)", id, all[id].write ? "write" : "read", all[id].addr, all[id].size);
    if (!all[id].select) begin
      return;
    end
    if (!word_ok(id)) begin
      check(all[id].resp == 1'b1, {name, ": OKAY, expected ERROR"});
      check(data_cycles(id) == 2, {name, $sformatf(": ERROR took %0d cycles", data_cycles(id))});
      return;
    end
    if (!is_core(id)) begin
      check(all[id].resp == 1'b0, {name, ": ERROR on an address outside the core registers"});
      check(data_cycles(id) == 1, {name, $sformatf(": OKAY took %0d cycles", data_cycles(id))});
      check(all[id].write || all[id].rdata == 32'd0, {name, $sformatf(": read %h, expected 0", all[id].rdata)});
      return;
    end
    if (all[id].resp == 1'b0) begin
      if ((all[id].finished - all[id].accepted) / hclk_period > longest_crossing) begin
        longest_crossing = (all[id].finished - all[id].accepted) / hclk_period;
      end
      check(all[id].accesses == 1, {name, $sformatf(": OKAY after %0d core accesses", all[id].accesses)});
      check(all[id].write || all[id].rdata === all[id].core_rdata,
            {name, $sformatf(": read %h, the core read %h", all[id].rdata, all[id].core_rdata)});
      check(!inside_core_reset(all[id].accepted, all[id].finished), {name, ": OKAY while the core was in reset"});
    end else begin
      if (inside_core_reset(all[id].accepted, all[id].finished)) begin
        check(data_cycles(id) == 2, {name, $sformatf(": ERROR during a core reset took %0d cycles", data_cycles(id))});
      end
      check(all[id].accesses <= 1, {name, $sformatf(": ERROR after %0d core accesses", all[id].accesses)});
      check(overlaps_core_reset(all[id].accepted - 2.0 * hclk_period, all[id].finished),
            {name, ": ERROR with the core running"});
    end
  endtask

  // ERROR responses take two cycles; reset leaves the bus ready and OKAY
  bit last_reset = 1'b1;
  bit last_ready = 1'b1;
  bit last_resp = 1'b0;

  always @(posedge hclk) begin
    if (!last_reset) begin
      if (last_resp && !last_ready) begin
        check(hresp && hreadyout, "ERROR response without its second cycle");
      end
      if (hresp && hreadyout) begin
        check(last_resp && !last_ready, "ERROR response without its first cycle");
      end
    end
    last_reset = !hresetn;
    last_ready = hreadyout;
    last_resp = hresp;
  end

  always @(negedge hclk) begin
    if (last_reset) begin
      check(hreadyout && !hresp, "bus not ready and OKAY during fabric reset");
    end
  end

  // Stimulus helpers
  task automatic hclk_cycles(int n);
    repeat (n) @(posedge hclk);
  endtask

  task automatic wait_idle();
    int waited;

    waited = 0;
    while ((queued.size() > 0 || address_id >= 0 || data_id >= 0) && waited < 2000) begin
      @(posedge hclk);
      waited++;
    end
    check(waited < 2000, "bus hung");
  endtask

  task automatic fabric_reset(int cycles);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  task automatic core_reset(real length_ns);
    rst_n = 1'b0;
    reset_fall.push_back($realtime);
    #(length_ns);
    rst_n = 1'b1;
    reset_rise.push_back($realtime);
  endtask

  // Wait until the release has crossed into hclk
  task automatic core_settle();
    #(20.0 * clk_period + 4.0 * hclk_period);
  endtask

  function automatic logic [31:0] random_bist_ctrl();
    return {$urandom} & 32'hFFFF_FFFE;
  endfunction

  task automatic read_expect(logic [11:0] addr, logic [31:0] value, string what);
    int id;

    id = post(addr, 1'b0, 3'd2, 32'd0);
    wait_idle();
    check(all[id].outcome == COMPLETED && all[id].resp == 1'b0 && all[id].rdata == value,
          $sformatf("%s: read %h resp %0d, expected %h", what, all[id].rdata, all[id].resp, value));
  endtask

  // Tests
  task automatic test_registers();
    int id;
    logic [11:0] outside[6] = '{12'h008, 12'h00C, 12'h020, 12'h100, 12'h7FC, 12'hFFC};

    // Every register
    read_expect(12'h000, ID_VALUE, "ID");
    read_expect(12'h004, {30'd0, 1'b0, cmd_idle}, "STATUS");
    read_expect(12'h010, 32'd0, "BIST_CTRL");
    read_expect(12'h014, 32'd0, "BIST_STATUS");
    read_expect(12'h018, 32'd0, "BIST_FAIL");
    read_expect(12'h01C, 32'd0, "BIST_CYCLES");
    foreach (outside[n]) begin
      read_expect(outside[n], 32'd0, $sformatf("address %h", outside[n]));
    end

    // Writes to read-only registers and to free addresses change nothing
    for (int word = 0; word < 8; word++) begin
      if (word != 4) begin
        void'(post(12'(4 * word), 1'b1, 3'd2, $urandom));
      end
    end
    foreach (outside[n]) begin
      void'(post(outside[n], 1'b1, 3'd2, $urandom));
    end
    void'(post(12'h010, 1'b1, 3'd2, random_bist_ctrl()));
    wait_idle();
    read_expect(12'h000, ID_VALUE, "ID after writes");
    read_expect(12'h014, 32'd0, "BIST_STATUS after writes");

    // Sizes other than a word, and unaligned words
    for (int size = 0; size < 8; size++) begin
      for (int offset = 0; offset < 4; offset++) begin
        if (size != 2 || offset != 0) begin
          void'(post(12'h010 + 12'(offset), 1'b1, 3'(size), 32'hFFFF_FFFF));
          void'(post(12'h000 + 12'(offset), 1'b0, 3'(size), 32'd0));
          void'(post(12'h040 + 12'(offset), 1'b0, 3'(size), 32'd0));
        end
      end
    end
    wait_idle();
    check(!bist_busy, "an ERROR write started BIST");

    // Back to back, mixed with other slaves' transfers, with and without cancels
    cancel_percent = 50;
    for (int n = 0; n < 200; n++) begin
      logic [11:0] addr;
      addr = $urandom_range(3) == 0 ? 12'($urandom) : 12'(4 * $urandom_range(9));
      id = post(addr, 1'($urandom_range(1)), $urandom_range(5) == 0 ? 3'($urandom_range(7)) : 3'd2,
                addr == 12'h010 ? random_bist_ctrl() : $urandom, $urandom_range(7) != 0);
    end
    wait_idle();
    cancel_percent = 0;
    check(!bist_busy, "BIST started without a start write");
  endtask

  task automatic test_bist();
    int waited;

    // No start while an operation is in flight
    cmd_idle = 1'b0;
    void'(post(12'h010, 1'b1, 3'd2, 32'h1));
    wait_idle();
    hclk_cycles(10);
    read_expect(12'h004, 32'h0, "STATUS after a refused start");
    cmd_idle = 1'b1;

    // A run, watched over the bus
    void'(post(12'h010, 1'b1, 3'd2, 32'h1));
    wait_idle();
    read_expect(12'h004, 32'h3, "STATUS during a run");
    waited = 0;
    while (waited < 200) begin
      int id;
      id = post(12'h014, 1'b0, 3'd2, 32'd0);
      wait_idle();
      if (all[id].rdata[1]) begin
        break;
      end
      hclk_cycles(100);
      waited++;
    end
    read_expect(12'h014, 32'h6, "BIST_STATUS after the run");
    read_expect(12'h018, {4'd0, FAIL_PATTERN}, "BIST_FAIL after the run");
    read_expect(12'h01C, RUN_CYCLES, "BIST_CYCLES after the run");
    read_expect(12'h004, 32'h1, "STATUS after the run");
    $display("FIGURE mbist_cycles %0d", bist_cycles);

    // A core reset clears the results
    core_reset(16.0 * clk_period);
    core_settle();
    read_expect(12'h014, 32'h0, "BIST_STATUS after a core reset");
    read_expect(12'h01C, 32'h0, "BIST_CYCLES after a core reset");
  endtask

  // A core-register transfer, with a reset that is first seen at the edge that
  // ends the address phase (cycles = 0) or a number of cycles later
  task automatic fabric_reset_now(int cycles);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  task automatic reset_during(bit write, bit fabric, int cycles, bit both);
    int id;

    id = post(write ? 12'h010 : (cycles % 2 == 0 ? 12'h000 : 12'h01C), write, 3'd2, random_bist_ctrl());
    wait (address_id == id);
    #0.05;
    if (fabric) begin
      repeat (cycles) @(posedge hclk);
      #0.35;
      if (both) begin
        fork
          fabric_reset_now(4);
          begin
            #(real'($urandom_range(3000)) / 1000.0);
            core_reset(16.0 * clk_period);
          end
        join
      end else begin
        fabric_reset_now(4);
      end
    end else begin
      repeat (cycles) @(posedge clk);
      #(real'($urandom_range(799)) / 1000.0);
      core_reset(16.0 * clk_period);
    end

    // The first cycle after the fabric reset carries a transfer
    if (fabric) begin
      void'(post(12'h000, 1'b0, 3'd2, 32'd0));
      void'(post(12'h010, 1'b1, 3'd2, random_bist_ctrl()));
    end
    wait_idle();
    check(all[id].outcome != PENDING, $sformatf("transfer %0d never finished", id));
    if (!fabric || both) begin
      core_settle();
    end
    read_expect(12'h000, ID_VALUE, "ID after a reset");
    read_expect(12'h01C, 32'h0, "BIST_CYCLES after a reset");
    check(!bist_busy, "BIST started by a reset during a write");
  endtask

  task automatic test_fabric_reset();
    for (int write = 0; write < 2; write++) begin
      for (int cycles = 0; cycles <= 12; cycles++) begin
        reset_during(1'(write), 1'b1, cycles, 1'b0);
      end
    end
    // A transfer in the first cycle after reset, for every kind of response
    fabric_reset(4);
    void'(post(12'h040, 1'b0, 3'd2, 32'd0));
    wait_idle();
    fabric_reset(4);
    void'(post(12'h001, 1'b0, 3'd2, 32'd0));
    wait_idle();
    fabric_reset(4);
    void'(post(12'h01C, 1'b0, 3'd2, 32'd0));
    wait_idle();
  endtask

  task automatic test_core_reset();
    int id;

    for (int write = 0; write < 2; write++) begin
      for (int cycles = 0; cycles <= 32; cycles++) begin
        reset_during(1'(write), 1'b0, cycles, 1'b0);
      end
    end

    // Accesses during a core reset: core registers answer ERROR, the rest OKAY
    fork
      core_reset(40.0 * clk_period);
      begin
        #(14.0);
        id = post(12'h000, 1'b0, 3'd2, 32'd0);
        void'(post(12'h010, 1'b1, 3'd2, 32'h1));
        void'(post(12'h400, 1'b0, 3'd2, 32'd0));
        wait_idle();
        check(all[id].resp == 1'b1 && all[id + 1].resp == 1'b1, "core register access during a core reset not ERROR");
        check(all[id + 2].resp == 1'b0, "free address during a core reset not OKAY");
      end
    join
    core_settle();
    read_expect(12'h000, ID_VALUE, "ID after the core reset");
    check(!bist_busy, "BIST started by a write during a core reset");
  endtask

  // Core resets shorter than the specified minimum, from a glitch of a third
  // of a cycle up to 15 cycles, during a crossing access
  task automatic test_short_core_reset();
    real lengths[8] = '{0.3, 0.6, 1.0, 2.0, 3.0, 5.0, 8.0, 15.0};

    for (int write = 0; write < 2; write++) begin
      foreach (lengths[length]) begin
        for (int cycles = 0; cycles <= 16; cycles++) begin
          int id;

          id = post(write ? 12'h010 : 12'h000, 1'(write), 3'd2, random_bist_ctrl());
          wait (address_id == id);
          repeat (cycles) @(posedge clk);
          #(real'($urandom_range(799)) / 1000.0);
          core_reset(lengths[length] * clk_period);
          wait_idle();
          core_settle();
          read_expect(12'h000, ID_VALUE, "ID after a short core reset");
        end
      end
    end
  endtask

  // Edges from a change of rst_n to the registered resets, without and with test_mode
  task automatic measure_reset(bit mode);
    int edges;

    test_mode = mode;
    repeat (4) @(posedge clk);
    #(clk_period / 3.0);
    rst_n = 1'b0;
    edges = 0;
    while (rst_port_n !== 1'b0 && edges < 10) begin
      @(posedge clk);
      edges++;
      #0.01;
    end
    check(edges == 1, $sformatf("test_mode %0d: port reset asserted after %0d edges, expected 1", mode, edges));
    while (rst_top_n !== 1'b0 && edges < 10) begin
      @(posedge clk);
      edges++;
      #0.01;
    end
    check(edges == 2, $sformatf("test_mode %0d: top reset asserted after %0d edges, expected 2", mode, edges));
    check(rst_port_n === 1'b0, "port reset released before the top's");
    @(posedge clk);
    #0.01;
    check(rst_group_n == 4'h0 && rst_permute_n == 1'b0, "partition resets not asserted one edge after the top's");
    repeat (20) @(posedge clk);
    #(clk_period / 3.0);
    rst_n = 1'b1;
    edges = 0;
    while (rst_top_n !== 1'b1 && edges < 10) begin
      check(rst_port_n === 1'b0, "port reset released before the top's");
      @(posedge clk);
      edges++;
      #0.01;
    end
    check(edges == (mode ? 2 : 4), $sformatf("test_mode %0d: top reset released after %0d edges, expected %0d", mode, edges, mode ? 2 : 4));
    check(rst_port_n === 1'b1, "port reset not released with the top's");
    check(rst_group_n == 4'h0 && rst_permute_n == 1'b0, "partition resets released with the top's");
    @(posedge clk);
    #0.01;
    check(rst_group_n == 4'hF && rst_permute_n == 1'b1, "partition resets not released one edge after the top's");
    test_mode = 1'b0;
  endtask

  task automatic test_reset_control();
    measure_reset(1'b0);
    measure_reset(1'b1);
    core_settle();
    read_expect(12'h000, ID_VALUE, "ID after the reset measurements");
  endtask

  task automatic test_both_resets();
    for (int write = 0; write < 2; write++) begin
      for (int cycles = 0; cycles <= 10; cycles++) begin
        reset_during(1'(write), 1'b1, cycles, 1'b1);
      end
    end
  endtask

  task automatic test_random();
    cancel_percent = 30;
    for (int round = 0; round < 60; round++) begin
      for (int n = 0; n < 6; n++) begin
        logic [11:0] addr;
        addr = $urandom_range(4) == 0 ? 12'($urandom) : 12'(4 * $urandom_range(7));
        void'(post(addr, 1'($urandom_range(1)), $urandom_range(7) == 0 ? 3'($urandom_range(7)) : 3'd2,
                   addr == 12'h010 ? random_bist_ctrl() : $urandom, $urandom_range(9) != 0));
      end
      #(real'($urandom_range(20000)) / 1000.0);
      case ($urandom_range(3))
        0: fabric_reset(4 + $urandom_range(2));
        1: core_reset((16.0 + real'($urandom_range(8))) * clk_period);
        2: fork
             fabric_reset(4);
             core_reset(16.0 * clk_period);
           join
        default: ;
      endcase
      wait_idle();
      core_settle();
    end
    cancel_percent = 0;
    read_expect(12'h000, ID_VALUE, "ID after random traffic");
  endtask

  // Main sequence
  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "registers";
    end
    void'($value$plusargs("corrupt=%d", corrupt));

    // Both resets at their minimum lengths, with the clocks running
    #5.0;
    fork
      fabric_reset(4);
      core_reset(16.0 * clk_period);
    join
    started = 1'b1;
    core_settle();

    case (test)
      "registers": test_registers();
      "bist": test_bist();
      "fabric_reset": test_fabric_reset();
      "core_reset": test_core_reset();
      "both_resets": test_both_resets();
      "short_core_reset": test_short_core_reset();
      "reset_control": test_reset_control();
      "random": test_random();
      default: check(0, $sformatf("unknown test %s", test));
    endcase

    wait_idle();
    foreach (all[id]) begin
      check(all[id].outcome != PENDING, $sformatf("transfer %0d still pending", id));
    end
    begin
      int okay = 0;
      int error = 0;
      int aborted = 0;
      int aborted_done = 0;
      int core_error = 0;
      int core_error_done = 0;
      foreach (all[id]) begin
        if (all[id].outcome == ABORTED) begin
          aborted++;
          aborted_done += all[id].accesses;
        end else if (all[id].resp == 1'b1) begin
          error++;
          if (is_core(id)) begin
            core_error++;
            core_error_done += all[id].accesses;
          end
        end else begin
          okay++;
        end
      end
      $display("%0d transfers: %0d OKAY, %0d ERROR (%0d on core registers, %0d of them done in the core), %0d cut by fabric reset (%0d done in the core)",
               all.size(), okay, error, core_error, core_error_done, aborted, aborted_done);
      $display("longest core register access: %0.1f hclk cycles", longest_crossing);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
