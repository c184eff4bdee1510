// Sum of 2R+1 neighbouring column values with the first column replicated to the left.
module horizontal_sum #(
  parameter int STAT_RADIUS = 2,
  parameter int MAXIMUM = 5115,    // largest column value
  parameter int IN_WIDTH = 13,
  parameter int OUT_WIDTH = 15
) (
  input  logic                 clk,
  input  logic                 fill,     // column holds the first column of a line
  input  logic [IN_WIDTH-1:0]  column,
  output logic [OUT_WIDTH-1:0] sum
);

  localparam int TAPS = 2 * STAT_RADIUS;

  function automatic int width_of(input int value);
    int width;
    width = 1;
    while ((value >> width) != 0) begin
      width = width + 1;
    end
    return width;
  endfunction

  // PARTIAL SUMS
  // Tap k holds the sum of the last k columns. When the first column of a
  // line arrives, the taps up to R+1 are loaded with k times that column, as
  // if it had been repeated. The select follows the adder, so the widely
  // fanned-out fill flag is off the carry path.
  for (genvar k = 1; k <= TAPS; k++) begin : tap
    localparam int WIDTH = width_of(k * MAXIMUM);

    logic [WIDTH-1:0] partial;

    if (k == 1) begin : first
      always_ff @(posedge clk) begin
        partial <= column;
      end
    end else if (k <= STAT_RADIUS + 1) begin : filled
      logic [WIDTH-1:0] running;
      logic [WIDTH-1:0] repeated;

      assign running = WIDTH'(tap[k-1].partial) + WIDTH'(column);
      if (k == 2) begin : twice
        assign repeated = WIDTH'(column) << 1;
      end else begin : more
        assign repeated = WIDTH'(tap[k-1].filled.repeated) + WIDTH'(column);
      end

      always_ff @(posedge clk) begin
        partial <= fill ? repeated : running;
      end
    end else begin : plain
      always_ff @(posedge clk) begin
        partial <= WIDTH'(tap[k-1].partial) + WIDTH'(column);
      end
    end
  end

  always_ff @(posedge clk) begin
    sum <= OUT_WIDTH'(tap[TAPS].partial) + OUT_WIDTH'(column);
  end

endmodule
