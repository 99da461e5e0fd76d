// Capture check of the clock gates' enables through the scan chains
`timescale 1ns / 1ps

module capture_tb;

  `include "capture_setup.svh"

  localparam realtime HALF_PERIOD = 5ns;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;

  capture_dut dut (
    .clk(clk),
    .hclk(hclk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef enum {FLUSH, GOOD, FAULT} kind_t;

  typedef struct {
    kind_t kind;
    int pattern;
    int gate;
    bit stuck;
  } scenario_t;

  // Generated tables
  logic [CYCLES-1:0] load_bits [PATTERNS * WIDTH];
  logic [WATCHED-1:0] expected [PATTERNS];
  logic [CYCLES-1:0] compare [WIDTH];
  int out_index [WIDTH];
  int length [WIDTH];
  bit inverted [WIDTH];

  // Results
  logic [CYCLES-1:0] good [PATTERNS][WIDTH];
  logic [CYCLES-1:0] unload [WIDTH];
  logic [GATES-1:0] good_enable [PATTERNS];

  scenario_t queue [$];
  scenario_t current;
  int done;

  task automatic read_tables();
    int file;
    int fields;
    int chain;
    $readmemb(LOAD_FILE, load_bits);
    $readmemb(EXPECTED_FILE, expected);
    $readmemb(COMPARE_FILE, compare);
    file = $fopen(CHAIN_FILE, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", CHAIN_FILE);
    end
    for (int i = 0; i < WIDTH; i++) begin
      fields = $fscanf(file, "%d %d %d %d\n", chain, out_index[i], length[i], inverted[i]);
      if (fields != 4 || chain != i || length[i] > CYCLES) begin
        $fatal(1, "chain table line %0d is wrong", i);
      end
    end
    $fclose(file);
  endtask

  // Shift: unload what leaves each chain just before each edge and load the next state. Both
  // clocks shift, since the top's last chain is on hclk.
  task automatic shift(input int pattern);
    for (int c = 0; c < CYCLES; c++) begin
      for (int i = 0; i < WIDTH; i++) begin
        unload[i][c] = scan_out[out_index[i]];
        scan_in[i] = pattern < 0 ? 1'b0 : load_bits[pattern * WIDTH + i][c];
      end
      #HALF_PERIOD;
      clk = 1'b1;
      hclk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      hclk = 1'b0;
    end
  endtask

  // One capture edge of clk with scan_en low. hclk stays low, so the hclk chain keeps its load.
  task automatic capture(input scenario_t scenario);
    int wrong;
    logic [GATES-1:0] changed;
    #HALF_PERIOD;
    scan_en = 1'b0;
    if (scenario.kind == FAULT) begin
      stick(scenario.gate, scenario.stuck);
    end
    #HALF_PERIOD;
    if (scenario.kind == FAULT) begin
      changed = gate_enable ^ good_enable[scenario.pattern];
      changed[scenario.gate] = 1'b0;
      $display("force gate %0d stuck at %0d pattern %0d: pin %b, %0d other gates changed", scenario.gate,
               scenario.stuck, scenario.pattern, gate_enable[scenario.gate], $countones(changed));
    end
    if (scenario.kind == GOOD) begin
      good_enable[scenario.pattern] = gate_enable;
      for (int g = 0; g < GATES; g++) begin
        $display("gate %0d pattern %0d: enable %b test enable %b", g, scenario.pattern, gate_enable[g],
                 gate_test_enable[g]);
      end
      for (int g = 0; g < SRAM_GATES; g++) begin
        $display("sram gate %0d pattern %0d: enable %b test enable %b", g, scenario.pattern, sram_gate_enable[g],
                 sram_gate_test_enable[g]);
      end
      wrong = 0;
      for (int r = 0; r < WATCHED; r++) begin
        if (watched[r] !== expected[scenario.pattern][r]) begin
          wrong++;
        end
      end
      $display("load pattern %0d: %0d registers checked, %0d wrong", scenario.pattern, WATCHED, wrong);
    end
    if (scenario.kind != FLUSH) begin
      clk = 1'b1;
    end
    #HALF_PERIOD;
    clk = 1'b0;
    if (scenario.kind == FAULT) begin
      unstick(scenario.gate);
    end
    scan_en = 1'b1;
  endtask

  task automatic evaluate(input scenario_t scenario);
    int checked;
    int wrong;
    int differ;
    int unknown;
    logic expected_bit;
    checked = 0;
    wrong = 0;
    differ = 0;
    unknown = 0;
    for (int i = 0; i < WIDTH; i++) begin
      for (int c = 0; c < length[i]; c++) begin
        case (scenario.kind)
          FLUSH: begin
            expected_bit = load_bits[scenario.pattern * WIDTH + i][CYCLES - length[i] + c] ^ inverted[i];
            checked++;
            if (unload[i][c] !== expected_bit) begin
              wrong++;
            end
          end
          GOOD: begin
            if (compare[i][c]) begin
              checked++;
              if ($isunknown(unload[i][c])) begin
                unknown++;
              end
            end
          end
          default: begin
            if (compare[i][c]) begin
              if ($isunknown(unload[i][c]) || $isunknown(good[scenario.pattern][i][c])) begin
                if (unload[i][c] !== good[scenario.pattern][i][c]) begin
                  unknown++;
                end
              end else if (unload[i][c] != good[scenario.pattern][i][c]) begin
                differ++;
              end
            end
          end
        endcase
      end
    end
    case (scenario.kind)
      FLUSH: $display("flush: %0d bits checked, %0d wrong", checked, wrong);
      GOOD: begin
        good[scenario.pattern] = unload;
        $display("good pattern %0d: %0d bits compared, %0d unknown", scenario.pattern, checked, unknown);
      end
      default: $display("fault gate %0d stuck at %0d pattern %0d: %0d bits differ, %0d unknown", scenario.gate,
                        scenario.stuck, scenario.pattern, differ, unknown);
    endcase
  endtask

  // A fault runs only on the patterns where its value differs from the fault-free enable,
  // because elsewhere the forced pin carries the fault-free value.
  initial begin
    hold_test_enables();
    read_tables();
    queue.push_back('{FLUSH, 0, 0, 1'b0});
    queue.push_back('{GOOD, 0, 0, 1'b0});
    shift(0);
    done = 0;
    while (queue.size() > 0) begin
      current = queue.pop_front();
      capture(current);
      if (current.kind == GOOD) begin
        for (int g = 0; g < GATES; g++) begin
          for (int stuck = 0; stuck < 2; stuck++) begin
            if (good_enable[current.pattern][g] !== 1'(stuck)) begin
              queue.push_back('{FAULT, current.pattern, g, 1'(stuck)});
            end
          end
        end
        if (current.pattern + 1 < PATTERNS) begin
          queue.push_back('{GOOD, current.pattern + 1, 0, 1'b0});
        end
      end
      shift(queue.size() > 0 ? queue[0].pattern : -1);
      evaluate(current);
      done++;
    end
    $display("capture: %0d scenarios done", done);
    $finish;
  end

endmodule
