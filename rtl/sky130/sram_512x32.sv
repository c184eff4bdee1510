// 512x32 memory with one write and one read port on the sky130 1RW+1R macro.
module sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout;
  logic        read_done;
  logic        capture_clk;

  // Port 0 writes only, port 1 reads only
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout)
  );

  always_ff @(posedge clk) begin
    read_done <= rd_en;
  end

  // The macro drives X after every rising edge, so its data is captured only
  // at the edge that ends the cycle after a read and then held.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= macro_dout;
  end

endmodule
