// Line memories in a fixed cascade and the window rows of the leading column.
module line_store #(
  parameter int STAT_RADIUS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             ln_valid,
  input  logic                             ln_sol,
  input  logic                             ln_eol,
  input  logic [9:0]                       ln_data,
  input  logic [14:0]                      li_row_src,
  output logic                             win_valid,
  output logic                             win_sol,
  output logic                             win_eol,
  output logic [10*(2*STAT_RADIUS+1)-1:0]  win_data
);

  localparam int ROWS = 2 * STAT_RADIUS + 1;
  localparam int MEMORIES = 2 * STAT_RADIUS;

  // COLUMN PHASE AND ADDRESS
  logic [2:0] phase;        // one-hot column mod 3 at stage 0
  logic       tail;         // partial last word still to be written
  logic [8:0] word;         // word of the column at stage 0, all ones between lines
  logic       fetch_first;  // read word 0 for the next line
  logic       running;
  logic       write_slot;
  logic       last_write;
  logic       read_slot;
  logic [8:0] read_word;

  assign running = ln_valid | tail;
  assign write_slot = phase[2] & running;
  assign last_write = phase[2] & (ln_eol | tail);
  assign read_slot = (phase[1] & ln_valid) | fetch_first;
  assign read_word = word + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'b001;
      tail <= 1'b0;
      word <= '1;
      fetch_first <= 1'b0;
    end else begin
      if (running & ~phase[2]) begin
        phase <= {phase[1:0], 1'b0};
      end else begin
        phase <= 3'b001;
      end
      tail <= (ln_eol | tail) & ~phase[2];
      if (last_write) begin
        word <= '1;
      end else if (phase[0] & running) begin
        word <= read_word;
      end
      fetch_first <= last_write;
    end
  end

  // PACKING
  logic [19:0] pack;        // columns 3w and 3w+1 of the input line
  logic [31:0] pack_word;

  always_ff @(posedge clk) begin
    pack <= {ln_data, pack[19:10]};
  end

  assign pack_word = {2'b00, ln_data, pack};

  // LINE MEMORIES
  logic [31:0] read_data [MEMORIES];
  logic [31:0] write_data [MEMORIES];

  for (genvar m = 0; m < MEMORIES; m++) begin : line_memory
    if (m == 0) begin : first
      assign write_data[m] = pack_word;
    end else begin : cascade
      assign write_data[m] = read_data[m-1];
    end

    sram_512x32 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .wr_en   (write_slot),
      .wr_addr (word),
      .wr_data (write_data[m]),
      .rd_en   (read_slot),
      .rd_addr (read_word),
      .rd_data (read_data[m])
    );
  end

  // UNPACK
  logic [9:0] row_data [ROWS];  // 0 is the input line, m+1 is line memory m

  always_ff @(posedge clk) begin
    row_data[0] <= ln_data;
    for (int m = 0; m < MEMORIES; m++) begin
      if (phase[0]) begin
        row_data[m+1] <= read_data[m][9:0];
      end else if (phase[1]) begin
        row_data[m+1] <= read_data[m][19:10];
      end else begin
        row_data[m+1] <= read_data[m][29:20];
      end
    end
  end

  // ROW SOURCES
  logic [2:0] source [ROWS];  // per window row, -R at index 0

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < ROWS; r++) begin
        source[r] <= '0;
      end
    end else if (ln_sol) begin
      for (int r = 0; r < ROWS; r++) begin
        source[r] <= li_row_src[3*(r-STAT_RADIUS+2) +: 3];
      end
    end
  end

  // WINDOW ROWS
  logic [9:0] window [ROWS];

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      window[r] <= row_data[0];
      for (int s = 1; s < ROWS; s++) begin
        if (source[r] == 3'(s)) begin
          window[r] <= row_data[s];
        end
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : window_out
    assign win_data[10*r +: 10] = window[r];
  end

  // MARKERS
  logic line_valid;
  logic line_sol;
  logic line_eol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_sol <= 1'b0;
      line_eol <= 1'b0;
      win_valid <= 1'b0;
      win_sol <= 1'b0;
      win_eol <= 1'b0;
    end else begin
      line_valid <= ln_valid;
      line_sol <= ln_sol;
      line_eol <= ln_eol;
      win_valid <= line_valid;
      win_sol <= line_sol;
      win_eol <= line_eol;
    end
  end

endmodule
