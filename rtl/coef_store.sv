// Coefficient rows in CS0 to CS4 and their 3x3 binomial average.
module coef_store (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               rg_valid,
  input  logic               rg_sol,
  input  logic               rg_eol,
  input  logic        [31:0] rg_coef,         // {b, a2, a1} of (c, x)
  input  logic               li_coef_row,
  input  logic               li_out_row,
  input  logic               li_first_out,
  input  logic               li_last_out,
  input  logic               li_parity,
  input  logic               li_bypass,
  input  logic         [7:0] li_gain_fine,
  input  logic         [7:0] li_gain_medium,

  output logic        [13:0] average_a1,      // A1 of (c-1, x), stage 34
  output logic signed [14:0] average_a2,
  output logic signed [16:0] average_b,
  output logic               line_bypass,     // line in the unit
  output logic         [7:0] line_gain_fine,
  output logic         [7:0] line_gain_medium
);

  logic line_coef_row;
  logic line_out_row;
  logic line_first_out;
  logic line_last_out;
  logic line_parity;

  logic [10:0] column;
  logic [10:0] column_b;
  logic        read_line;
  logic        read_active;

  logic        valid_delay;
  logic [2:0]  sol_delay;
  logic [2:0]  eol_delay;
  logic [8:0]  write_address;
  logic [1:0]  select_a [2];
  logic [1:0]  select_b [2];
  logic        write_active;

  logic [4:0]  rd_en;
  logic [8:0]  rd_addr [5];
  logic [31:0] rd_data [5];
  logic [4:0]  wr_en;
  logic [8:0]  wr_addr [5];

  logic        gated_clk;
  logic [31:0] coef_delay [2];
  logic [31:0] slot_a;
  logic [31:0] slot_b;
  logic [31:0] row_old;
  logic [31:0] row_middle;
  logic [31:0] row_top;
  logic [31:0] row_bottom;

  logic        [11:0] column_a1;
  logic signed [11:0] column_a2;
  logic signed [13:0] column_b_sum;
  logic        [11:0] tap_a1 [3];       // columns x+1, x, x-1
  logic signed [11:0] tap_a2 [3];
  logic signed [13:0] tap_b  [3];

  // LINE INFORMATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_coef_row    <= 1'b0;
      line_out_row     <= 1'b0;
      line_first_out   <= 1'b0;
      line_last_out    <= 1'b0;
      line_parity      <= 1'b0;
      line_bypass      <= 1'b0;
      line_gain_fine   <= 8'd0;
      line_gain_medium <= 8'd0;
    end else if (rg_sol) begin
      line_coef_row    <= li_coef_row;
      line_out_row     <= li_out_row;
      line_first_out   <= li_first_out;
      line_last_out    <= li_last_out;
      line_parity      <= li_parity;
      line_bypass      <= li_bypass;
      line_gain_fine   <= li_gain_fine;
      line_gain_medium <= li_gain_medium;
    end
  end

  // READ SCHEDULE
  // Column x of both slots is read in the clock of rg_coef (c, x). The line
  // information is only registered at the end of that clock, so the first
  // read takes it straight from the inputs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 11'd0;
    end else if (rg_valid && !rg_eol) begin
      column <= column + 11'd1;
    end else begin
      column <= 11'd0;
    end
  end

  assign column_b = column + 11'd256;

  assign read_line   = rg_sol ? (li_out_row && !li_bypass) : (line_out_row && !line_bypass);
  assign read_active = rg_valid && read_line;

  assign rd_en[0]   = read_active && (column[10:9] == 2'd0);
  assign rd_en[1]   = read_active && (column[10:9] == 2'd1);
  assign rd_en[2]   = read_active && ((column[10:9] == 2'd2) || (column_b[10:9] == 2'd0));
  assign rd_en[3]   = read_active && (column_b[10:9] == 2'd1);
  assign rd_en[4]   = read_active && (column_b[10:9] == 2'd2);
  assign rd_addr[0] = column[8:0];
  assign rd_addr[1] = column[8:0];
  assign rd_addr[2] = column[10] ? column[8:0] : column_b[8:0];
  assign rd_addr[3] = column_b[8:0];
  assign rd_addr[4] = column_b[8:0];

  // WRITE SCHEDULE
  // Row c goes into the older slot one clock after the column was read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay   <= 1'b0;
      sol_delay     <= 3'd0;
      eol_delay     <= 3'd0;
      write_address <= 9'd0;
      select_a[0]   <= 2'd0;
      select_a[1]   <= 2'd0;
      select_b[0]   <= 2'd0;
      select_b[1]   <= 2'd0;
    end else begin
      valid_delay   <= rg_valid;
      sol_delay     <= {sol_delay[1:0], rg_sol};
      eol_delay     <= {eol_delay[1:0], rg_eol};
      write_address <= column[8:0];
      select_a[0]   <= column[10:9];
      select_a[1]   <= select_a[0];
      select_b[0]   <= column_b[10:9];
      select_b[1]   <= select_b[0];
    end
  end

  assign write_active = valid_delay && line_coef_row && !line_bypass;

  assign wr_en[0]   = write_active && !line_parity && (select_a[0] == 2'd0);
  assign wr_en[1]   = write_active && !line_parity && (select_a[0] == 2'd1);
  assign wr_en[2]   = write_active && (line_parity ? (select_b[0] == 2'd0) : (select_a[0] == 2'd2));
  assign wr_en[3]   = write_active && line_parity && (select_b[0] == 2'd1);
  assign wr_en[4]   = write_active && line_parity && (select_b[0] == 2'd2);
  assign wr_addr[0] = write_address;
  assign wr_addr[1] = write_address;
  assign wr_addr[2] = {write_address[8] ^ line_parity, write_address[7:0]};
  assign wr_addr[3] = {~write_address[8], write_address[7:0]};
  assign wr_addr[4] = {~write_address[8], write_address[7:0]};

  // MEMORIES
  for (genvar k = 0; k < 5; k++) begin : g_memory
    sram_512x32 u_memory (
      .clk     (clk),
      .scan_en (scan_en),
      .wr_en   (wr_en[k]),
      .wr_addr (wr_addr[k]),
      .wr_data (coef_delay[0]),
      .rd_en   (rd_en[k]),
      .rd_addr (rd_addr[k]),
      .rd_data (rd_data[k])
    );
  end

  // ARITHMETIC CLOCK
  clock_gate u_gate (
    .clk         (clk),
    .enable      (!line_bypass),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ROW SELECT
  always_ff @(posedge gated_clk) begin
    coef_delay[0] <= rg_coef;
    coef_delay[1] <= coef_delay[0];
  end

  always_comb begin
    case (select_a[1])
      2'd0:    slot_a = rd_data[0];
      2'd1:    slot_a = rd_data[1];
      default: slot_a = rd_data[2];
    endcase
    case (select_b[1])
      2'd0:    slot_b = rd_data[2];
      2'd1:    slot_b = rd_data[3];
      default: slot_b = rd_data[4];
    endcase
  end

  assign row_old    = line_parity ? slot_b : slot_a;
  assign row_middle = line_parity ? slot_a : slot_b;
  assign row_top    = line_first_out ? row_middle : row_old;
  assign row_bottom = line_last_out ? row_middle : coef_delay[1];

  // VERTICAL SUMS
  assign column_a1    = 12'(row_top[9:0]) + 12'(row_bottom[9:0]) + {1'b0, row_middle[9:0], 1'b0};
  assign column_a2    = 12'(signed'(row_top[19:10])) + 12'(signed'(row_bottom[19:10])) + 12'(signed'({row_middle[19:10], 1'b0}));
  assign column_b_sum = 14'(signed'(row_top[31:20])) + 14'(signed'(row_bottom[31:20])) + 14'(signed'({row_middle[31:20], 1'b0}));

  // HORIZONTAL TAPS
  // The first column is copied into the left tap, and after the last column
  // the right tap holds, to replicate the border columns.
  always_ff @(posedge gated_clk) begin
    if (!eol_delay[2]) begin
      tap_a1[0] <= column_a1;
      tap_a2[0] <= column_a2;
      tap_b[0]  <= column_b_sum;
    end
    tap_a1[1] <= tap_a1[0];
    tap_a2[1] <= tap_a2[0];
    tap_b[1]  <= tap_b[0];
    tap_a1[2] <= sol_delay[2] ? tap_a1[0] : tap_a1[1];
    tap_a2[2] <= sol_delay[2] ? tap_a2[0] : tap_a2[1];
    tap_b[2]  <= sol_delay[2] ? tap_b[0] : tap_b[1];
  end

  // HORIZONTAL SUMS
  always_ff @(posedge gated_clk) begin
    average_a1 <= 14'(tap_a1[0]) + 14'(tap_a1[2]) + {1'b0, tap_a1[1], 1'b0};
    average_a2 <= 15'(tap_a2[0]) + 15'(tap_a2[2]) + 15'(signed'({tap_a2[1], 1'b0}));
    average_b  <= 17'(tap_b[0]) + 17'(tap_b[2]) + 17'(signed'({tap_b[1], 1'b0}));
  end

endmodule
