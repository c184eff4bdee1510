// Pixel side of the parameter transfer and the active parameter set.
module parameter_transfer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        register_rst_n,     // register-domain reset, asynchronous here

  input  logic        request_toggle,     // from the register domain
  output logic        acknowledge_toggle,
  input  logic        held_bypass,
  input  logic [15:0] held_eps,
  input  logic [7:0]  held_gain_fine,
  input  logic [7:0]  held_gain_medium,

  input  logic        sof,                // sof on the input pins
  input  logic        running,
  output logic        set_ready,

  output logic        active_bypass,
  output logic [15:0] active_eps,
  output logic [7:0]  active_gain_fine,
  output logic [7:0]  active_gain_medium
);

  logic register_alive;
  logic request_sync;
  logic request_seen;
  logic take;
  logic load;

  // REQUEST
  sync_2ff u_register_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (register_rst_n),
    .q     (register_alive)
  );

  sync_2ff u_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // A third flop on the request, so that the first sof able to take a new
  // set begins 2 to 3 pixel clocks after the register edge that issued it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync && register_alive;
    end
  end

  assign set_ready = register_alive && (request_seen ^ acknowledge_toggle);
  assign take      = sof && set_ready;

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (!register_alive) begin
      acknowledge_toggle <= 1'b0;
    end else if (take) begin
      acknowledge_toggle <= request_seen;
    end
  end

  // ACTIVE SET
  // Kept through a pixel reset. While no frame runs it follows an arrived
  // set, which is stable until acknowledged, so that it is never unknown.
  assign load = take || (set_ready && !running);

  always_ff @(posedge clk) begin
    if (load) begin
      active_bypass      <= held_bypass;
      active_eps         <= held_eps;
      active_gain_fine   <= held_gain_fine;
      active_gain_medium <= held_gain_medium;
    end
  end

endmodule
