`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 8192;
  localparam int MARGIN = 100;    // bits compared after a chain has filled
  localparam int MIN_COMPARED = 32;

  // PORTS
  logic        pix_clk = 0;
  logic        pix_rst_n = 1;
  logic        pix_in_valid = 0;
  logic [9:0]  pix_in_data = '0;
  logic        pix_in_sof = 0;
  logic        pix_in_eol = 0;
  logic        pix_in_eof = 0;
  wire         pix_out_valid;
  wire  [9:0]  pix_out_data;
  wire         pix_out_sof;
  wire         pix_out_eol;
  wire         pix_out_eof;
  logic        reg_clk = 0;
  logic        reg_rst_n = 1;
  logic        cfg_req = 0;
  logic        cfg_write = 0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_en = 1;
  logic        scan_mode = 1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // Power ports, connected only where the netlist has them
  supply1 VPWR, VPB, vccd1;
  supply0 VGND, VNB, vssd1;

  chiayi_de dut (.*);

  // FIRST AND LAST FLOPS
  wire [CHAINS-1:0] first_q;
  wire [CHAINS-1:0] last_q;
  `include "chain_ends.svh"

  // CHAIN LIST
  int    length [CHAINS];
  string clock_name [CHAINS];
  bit    on_register_clock [CHAINS];

  bit   sent [CHAINS][MAX_BITS];
  logic received [CHAINS][MAX_BITS];
  logic first_seen [CHAINS][MAX_BITS];
  logic last_seen [CHAINS][MAX_BITS];
  int   cycles [CHAINS];

  // SHIFT
  // Inputs change 15 ns ahead of the rising edge and the outputs are sampled
  // just before the inputs change. A chain of N flops then shows its input N
  // cycles later, also where falling-edge flops lead the chain.
  task automatic shift(input bit register_clock, input int count);
    for (int k = 0; k < count; k++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (on_register_clock[i] != register_clock) continue;
        received[i][k] = scan_out[i];
        first_seen[i][k] = first_q[i];
        last_seen[i][k] = last_q[i];
        scan_in[i] = sent[i][k];
      end
      #15;
      if (register_clock) reg_clk = 1; else pix_clk = 1;
      #20;
      if (register_clock) reg_clk = 0; else pix_clk = 0;
      #5;
    end
  endtask

  // Smallest delay at which the output repeats the input, or -1. The checks
  // are static functions because vvp 13 aborts with a double free when an
  // automatic function returns from inside its loops.
  function int delay_of(int i, bit inverted);
    bit match;
    for (int delay = 1; delay <= cycles[i] - MIN_COMPARED; delay++) begin
      match = 1;
      for (int k = delay; k < cycles[i] && match; k++)
        match = received[i][k] === (sent[i][k - delay] ^ inverted);
      if (match) return delay;
    end
    return -1;
  endfunction

  // CHECKS
  function bit check(int i);
    int mismatch;
    int delay;
    int k;

    mismatch = -1;
    for (k = length[i]; k < cycles[i] && mismatch < 0; k++)
      if (received[i][k] !== sent[i][k - length[i]]) mismatch = k;

    if (mismatch >= 0) begin
      delay = delay_of(i, 0);
      if (delay > 0)
        $display("chain %0d %s expected %0d measured %0d FAIL", i, clock_name[i], length[i], delay);
      else if (delay_of(i, 1) > 0)
        $display("chain %0d %s expected %0d measured %0d inverted FAIL", i, clock_name[i], length[i],
                 delay_of(i, 1));
      else
        $display("chain %0d %s expected %0d first mismatch at bit %0d (sent %0b, got %b) FAIL", i,
                 clock_name[i], length[i], mismatch, sent[i][mismatch - length[i]], received[i][mismatch]);
      return 0;
    end

    for (k = 1; k < cycles[i]; k++)
      if (first_seen[i][k] !== sent[i][k - 1]) begin
        $display("chain %0d %s expected %0d measured %0d, listed first flop not next to scan_in FAIL",
                 i, clock_name[i], length[i], length[i]);
        return 0;
      end
    for (k = length[i]; k < cycles[i]; k++)
      if (last_seen[i][k] !== received[i][k]) begin
        $display("chain %0d %s expected %0d measured %0d, listed last flop not next to scan_out FAIL",
                 i, clock_name[i], length[i], length[i]);
        return 0;
      end
    $display("chain %0d %s expected %0d measured %0d PASS", i, clock_name[i], length[i], length[i]);
    return 1;
  endfunction

  initial begin
    int longest [2];
    int seed;
    int value;
    string name;
    int passed;
    bit [31:0] state;

    // CONFIGURATION
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest[0] = 0;
    longest[1] = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value) ||
          !$value$plusargs($sformatf("clock%0d=%%s", i), name) ||
          value < 1 || value > MAX_BITS - MARGIN || (name != "pix_clk" && name != "reg_clk")) begin
        $display("chain %0d has no usable length or clock", i);
        $finish;
      end
      length[i] = value;
      clock_name[i] = name;
      on_register_clock[i] = clock_name[i] == "reg_clk";
      if (length[i] > longest[on_register_clock[i]]) longest[on_register_clock[i]] = length[i];
    end

    // SEQUENCES
    // Every chain gets its own xorshift stream, so that two chains crossed
    // over at equal lengths still fail.
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9e37_79b9 * (i + 1) + seed;
      if (state == 0) state = 1;
      for (int k = 0; k < MAX_BITS; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[i][k] = state[31];
      end
      cycles[i] = longest[on_register_clock[i]] + MARGIN;
    end

    // SHIFT, ONE CLOCK AT A TIME
    #1;
    if (longest[0] > 0) shift(0, longest[0] + MARGIN);
    if (longest[1] > 0) shift(1, longest[1] + MARGIN);

    passed = 0;
    for (int i = 0; i < CHAINS; i++) passed += check(i);
    $display("SHIFT DONE %0d of %0d chains passed", passed, CHAINS);
    $finish;
  end

endmodule

// Macro stub. The macros are outside the chains and their data reaches only
// the D pins that the scan mux deselects.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  assign dout0 = 'x;
  assign dout1 = 'x;

endmodule
