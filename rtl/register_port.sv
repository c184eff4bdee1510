// Register port, parameter sets and the register side of the parameter transfer.
module register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pixel_rst_n,        // pixel-domain reset, asynchronous here

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request_toggle,
  input  logic        acknowledge_toggle, // from the pixel domain
  output logic        held_bypass,
  output logic [15:0] held_eps,
  output logic [7:0]  held_gain_fine,
  output logic [7:0]  held_gain_medium
);

  // ADDRESS MAP
  localparam logic [7:0]  ADDR_ID             = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL        = 8'h04;
  localparam logic [7:0]  ADDR_REGULARIZATION = 8'h08;
  localparam logic [7:0]  ADDR_FINE_GAIN      = 8'h0c;
  localparam logic [7:0]  ADDR_MEDIUM_GAIN    = 8'h10;
  localparam logic [7:0]  ADDR_STATUS         = 8'h14;
  localparam logic [31:0] ID_VALUE            = 32'h43444531;

  localparam logic [15:0] EPS_RESET  = 16'd256;
  localparam logic [7:0]  GAIN_RESET = 8'd64;

  logic        staging_bypass;
  logic [15:0] staging_eps;
  logic [7:0]  staging_gain_fine;
  logic [7:0]  staging_gain_medium;

  logic        committed_bypass;
  logic [15:0] committed_eps;
  logic [7:0]  committed_gain_fine;
  logic [7:0]  committed_gain_medium;

  logic        next_bypass;
  logic [15:0] next_eps;
  logic [7:0]  next_gain_fine;
  logic [7:0]  next_gain_medium;

  logic        access;
  logic        write;
  logic        update;
  logic        written_bypass;
  logic [15:0] written_eps;
  logic [31:0] read_value;

  logic        pixel_alive;
  logic        acknowledge_sync;
  logic        busy;
  logic        pending;
  logic        forced;
  logic        issue;

  // HANDSHAKE
  assign access = cfg_req && !cfg_ack;
  assign write  = access && cfg_write;
  assign update = write && (cfg_addr == ADDR_CONTROL) && cfg_wdata[1];

  always_comb begin
    read_value = 32'd0;
    case (cfg_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CONTROL:        read_value[0] = staging_bypass;
      ADDR_REGULARIZATION: read_value[15:0] = staging_eps;
      ADDR_FINE_GAIN:      read_value[7:0] = staging_gain_fine;
      ADDR_MEDIUM_GAIN:    read_value[7:0] = staging_gain_medium;
      ADDR_STATUS:         read_value[1:0] = {pending, busy};
      default:             read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (access) begin
      cfg_ack   <= 1'b1;
      cfg_rdata <= cfg_write ? 32'd0 : read_value;
    end else if (!cfg_req) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end
  end

  // STAGING
  assign written_bypass = cfg_wdata[0];

  // A regularization of 0 would let det reach 0 on a flat patch, so it is stored as 1.
  assign written_eps = (cfg_wdata[15:0] == 16'd0) ? 16'd1 : cfg_wdata[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_bypass      <= 1'b0;
      staging_eps         <= EPS_RESET;
      staging_gain_fine   <= GAIN_RESET;
      staging_gain_medium <= GAIN_RESET;
    end else if (write) begin
      if (cfg_addr == ADDR_CONTROL) begin
        staging_bypass <= written_bypass;
      end
      if (cfg_addr == ADDR_REGULARIZATION) begin
        staging_eps <= written_eps;
      end
      if (cfg_addr == ADDR_FINE_GAIN) begin
        staging_gain_fine <= cfg_wdata[7:0];
      end
      if (cfg_addr == ADDR_MEDIUM_GAIN) begin
        staging_gain_medium <= cfg_wdata[7:0];
      end
    end
  end

  // COMMITTED
  // The update write commits the BYPASS value that it carries itself.
  always_comb begin
    next_bypass      = committed_bypass;
    next_eps         = committed_eps;
    next_gain_fine   = committed_gain_fine;
    next_gain_medium = committed_gain_medium;
    if (update) begin
      next_bypass      = written_bypass;
      next_eps         = staging_eps;
      next_gain_fine   = staging_gain_fine;
      next_gain_medium = staging_gain_medium;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_bypass      <= 1'b0;
      committed_eps         <= EPS_RESET;
      committed_gain_fine   <= GAIN_RESET;
      committed_gain_medium <= GAIN_RESET;
    end else begin
      committed_bypass      <= next_bypass;
      committed_eps         <= next_eps;
      committed_gain_fine   <= next_gain_fine;
      committed_gain_medium <= next_gain_medium;
    end
  end

  // TRANSFER
  sync_2ff u_pixel_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pixel_rst_n),
    .q     (pixel_alive)
  );

  sync_2ff u_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  assign busy  = request_toggle ^ acknowledge_sync;
  assign issue = pixel_alive && !busy && (update || pending || forced);

  // The reset value of forced starts the transfer that follows a register
  // reset. A pixel reset seen here drops the transfer and sets it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      pending        <= 1'b0;
      forced         <= 1'b1;
    end else if (!pixel_alive) begin
      request_toggle <= 1'b0;
      pending        <= 1'b0;
      forced         <= 1'b1;
    end else if (issue) begin
      request_toggle <= !request_toggle;
      pending        <= 1'b0;
      forced         <= 1'b0;
    end else if (update) begin
      pending        <= 1'b1;
    end
  end

  // HELD SET
  // No reset, so that the pixel side never copies a set that is being cleared.
  always_ff @(posedge clk) begin
    if (issue) begin
      held_bypass      <= next_bypass;
      held_eps         <= next_eps;
      held_gain_fine   <= next_gain_fine;
      held_gain_medium <= next_gain_medium;
    end
  end

endmodule
