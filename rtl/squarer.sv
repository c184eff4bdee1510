// Square of an unsigned value with every cross term formed once.
module squarer #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0]   value,
  output logic [2*WIDTH-1:0] square
);

  always_comb begin
    square = '0;
    for (int i = 0; i < WIDTH; i++) begin
      square = square + ((2 * WIDTH)'(value[i]) << (2 * i));
      for (int j = 0; j < WIDTH; j++) begin
        if (j < i) begin
          square = square + ((2 * WIDTH)'(value[i] & value[j]) << (i + j + 1));
        end
      end
    end
  end

endmodule
