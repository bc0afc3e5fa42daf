// Scan shift testbench for a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int CHECKED_BITS = 64;
  localparam int CHAINS = `CHAINS;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks of the top run together in shift mode
  `DUT dut (
    .clk(clk),
`ifdef RING_CLK
    .ring_clk(clk),
`endif
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Give each chain its own pseudo-random bit for every edge
  function automatic logic pattern(input int chain, input int edge_number);
    int unsigned mix;
    mix = edge_number * 32'h9e3779b1 + chain * 32'h85ebca6b + 32'h1234567;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b3c6d;
    mix = mix ^ (mix >> 12);
    return mix[9];
  endfunction

  // Read chain lengths, 0 for a chain not listed
  int length [CHAINS];
  int edges = 0;
  int value;
  string name;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      value = 0;
      if ($value$plusargs(name, value)) length[chain] = value;
      edges = (length[chain] + CHECKED_BITS > edges) ? length[chain] + CHECKED_BITS : edges;
    end
  end

  // Drive the bit for edge n in the low phase before it
  int edge_count = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 1);
    end
  end

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, edge_count + 1);
    end
  end

  // Sample each output just before an edge, in the window after its chain has filled
  logic [CHECKED_BITS-1:0] sample [CHAINS];

  always @(posedge clk) begin
    edge_count++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && edge_count > length[chain] && edge_count <= length[chain] + CHECKED_BITS) begin
        sample[chain][edge_count - length[chain] - 1] = scan_out[chain];
      end
    end
    if (edge_count % 500 == 0) $display("edge %0d of %0d", edge_count, edges);
  end

  // Check the state of every listed flop
  // After edge n the flop at index i holds the bit driven for edge n - i,
  // inverted once by itself and once by each flop before it.
  localparam int SNAPSHOTS = 16;
  int flop_checks [CHAINS];
  int flop_errors [CHAINS];
  int first_wrong [CHAINS];
  string first_wrong_name [CHAINS];

  task automatic check_flop(input int chain, input int index, input logic state, input string flop_name);
    logic expected;
    expected = pattern(chain, edge_count - index) ^ !index[0];
    flop_checks[chain]++;
    if (state !== expected) begin
      if (flop_errors[chain] == 0 || index < first_wrong[chain]) begin
        first_wrong[chain] = index;
        first_wrong_name[chain] = flop_name;
      end
      flop_errors[chain]++;
    end
  endtask

  // Read the flops between edges, on the last edges of the flush
  always @(negedge clk) begin
    if (edge_count >= edges - SNAPSHOTS && edge_count < edges) begin
`include "flops.svh"
    end
  end

  // Return the delay in edges that explains every sampled bit, or 0 if none does
  function automatic int observed_delay(input int chain);
    int first;
    logic expected;
    bit matched;
    for (int delay = 1; delay <= length[chain] + CHECKED_BITS; delay++) begin
      matched = 1'b1;
      for (int bit_index = 0; bit_index < CHECKED_BITS && matched; bit_index++) begin
        first = length[chain] + 1 + bit_index - delay;
        expected = (first >= 1) ? pattern(chain, first) ^ delay[0] : 1'bx;
        if (sample[chain][bit_index] !== expected) matched = 1'b0;
      end
      if (matched) return delay;
    end
    return 0;
  endfunction

  // Name the polarity after a number of inverting flops
  function automatic string polarity(input int flops);
    if (flops % 2 == 1) return "inverted";
    return "true";
  endfunction

  // Compare every chain with its length and polarity
  int failures = 0;
  int checked = 0;
  int correct_bits;
  int delay;
  logic expected;

  initial begin
    #1;
    $display("Shifting %0d edges at %0.1f ns with scan_en high", edges, PERIOD);
    wait (edge_count >= edges);
    #(PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %0d: not listed, not checked", chain);
        continue;
      end
      checked++;
      correct_bits = 0;
      for (int bit_index = 0; bit_index < CHECKED_BITS; bit_index++) begin
        expected = pattern(chain, bit_index + 1) ^ length[chain][0];
        if (sample[chain][bit_index] === expected) correct_bits++;
      end
      if (flop_checks[chain] == 0) begin
        failures++;
        $display("chain %0d: no flop state checked", chain);
      end else if (flop_errors[chain] > 0) begin
        failures++;
        $display("chain %0d: %0d of %0d flop states wrong, the first at index %0d (%s)", chain, flop_errors[chain],
                 flop_checks[chain], first_wrong[chain], first_wrong_name[chain]);
      end
      if (correct_bits == CHECKED_BITS) begin
        $display("chain %0d: %0d flops, %s, %0d of %0d bits out after %0d edges, %0d flop states right", chain,
                 length[chain], polarity(length[chain]), correct_bits, CHECKED_BITS, length[chain],
                 flop_checks[chain] - flop_errors[chain]);
      end else begin
        failures++;
        delay = observed_delay(chain);
        name = "";
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          name = {name, $sformatf("%b", sample[chain][bit_index])};
        end
        $display("chain %0d: %0d flops, %0d of %0d bits right, first bits out %s", chain, length[chain], correct_bits,
                 CHECKED_BITS, name);
        if (delay > 0) begin
          $display("chain %0d: the pattern comes out after %0d edges, %s, not %0d", chain, delay,
                   polarity(delay), length[chain]);
        end else begin
          $display("chain %0d: the pattern does not come out at any delay", chain);
        end
      end
    end
    if (checked == 0) begin
      $display("no chain lengths given");
      failures++;
    end
    if (failures == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL");
    end
    $finish;
  end

endmodule
