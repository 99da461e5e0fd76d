// Scan shift flush through every chain of a stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int WIDTH = 8,
  parameter int CYCLES = 1024
);

  localparam realtime HALF_PERIOD = 5ns;

  logic clock = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

  scan_shift_dut dut (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain table: scan_in index, scan_out index, flops and inversion parity
  int out_index [WIDTH];
  int length [WIDTH];
  bit inverted [WIDTH];
  bit pattern [WIDTH][CYCLES];

  string table_file;
  int file;
  int fields;
  int chain;
  int seed;
  longint checked;
  longint wrong;
  bit expected;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", table_file);
    end
    for (int i = 0; i < WIDTH; i++) begin
      fields = $fscanf(file, "%d %d %d %d\n", chain, out_index[i], length[i], inverted[i]);
      if (fields != 4 || chain != i || length[i] >= CYCLES) begin
        $fatal(1, "chain table line %0d is wrong", i);
      end
    end
    $fclose(file);

    // Random bits for every chain
    void'($urandom(seed));
    for (int i = 0; i < WIDTH; i++) begin
      for (int c = 0; c < CYCLES; c++) begin
        pattern[i][c] = 1'($urandom);
      end
    end

    // Shift: compare what leaves each chain just before the edge, then drive its next bit
    checked = 0;
    wrong = 0;
    for (int c = 0; c < CYCLES; c++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (c >= length[i]) begin
          expected = pattern[i][c - length[i]] ^ inverted[i];
          checked++;
          if (scan_out[out_index[i]] !== expected) begin
            wrong++;
            if (wrong <= 20) begin
              $display("wrong bit: chain %0d, shift %0d, scan_out[%0d] %b, expected %b", i, c, out_index[i],
                       scan_out[out_index[i]], expected);
            end
          end
        end
        scan_in[i] = pattern[i][c];
      end
      #HALF_PERIOD clock = 1'b1;
      #HALF_PERIOD clock = 1'b0;
    end

    $display("scan shift: %0d bits checked, %0d wrong", checked, wrong);
    if (wrong != 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
