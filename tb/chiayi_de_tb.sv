`timescale 1ns/1ps

module chiayi_de_tb;

  // CONSTANTS

  localparam int RADIUS = 1;
  localparam int D = 46;
  localparam int MIN_BLANK = 16;         // horizontal blanking, clocks
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_LINES = 16;
  localparam int MAX_IMAGES = 64;
  localparam int MAX_SETS = 32;
  localparam realtime RESET_NS = 160.0;
  localparam realtime WATCHDOG_NS = 4.0e6;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [7:0] REGULARIZATION = 8'h08;
  localparam logic [7:0] FINE_GAIN = 8'h0C;
  localparam logic [7:0] MEDIUM_GAIN = 8'h10;
  localparam logic [7:0] STATUS = 8'h14;
  localparam logic [31:0] ID_VALUE = 32'h4344_4531;

  // image and set numbers, as listed in the case generator
  localparam int IMG_WORKLOAD_A = 0;
  localparam int IMG_WORKLOAD_B = 1;
  localparam int IMG_MINIMUM = 2;        // 2 to 5
  localparam int IMG_WIDTH_9 = 6;
  localparam int IMG_WIDTH_10 = 7;
  localparam int IMG_WIDTH_9_TALL = 8;
  localparam int IMG_WIDTH_10_TALL = 9;
  localparam int IMG_MAXIMUM_WIDTH = 10;
  localparam int IMG_PERIOD_A = 11;
  localparam int IMG_PERIOD_B = 12;
  localparam int IMG_CASE_FIRST = 13;    // 13 to 22
  localparam int IMG_CASE_LAST = 22;
  localparam int IMG_REGISTER_A = 23;
  localparam int IMG_REGISTER_B = 24;
  localparam int IMG_LOW_CONTRAST = 40;
  localparam int IMG_A2_LIMITS = 41;
  localparam int IMG_OFFSET_STEPS = 42;

  localparam int SET_RESET = 0;
  localparam int SET_WORKLOAD = 1;
  localparam int SET_BYPASS = 2;
  localparam int SET_EPS1 = 3;
  localparam int SET_EPS1_STRONG = 4;
  localparam int SET_EPS1_FLAT = 5;
  localparam int SET_LARGEST = 6;
  localparam int SET_PAIR_A = 7;
  localparam int SET_PAIR_B = 8;
  localparam int SET_BYPASS_B = 9;
  localparam int SET_MEDIUM_OFF = 10;
  localparam int SET_EPS1_LARGEST = 11;

  // PLUSARGS AND CLOCKS

  string test = "workload";
  int seed = 1;
  realtime pix_period = 12.626;
  realtime reg_period = 40.0;
  realtime reg_phase;

  logic pix_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic       pix_in_valid = 1'b0;
  logic [9:0] pix_in_data = '0;
  logic       pix_in_sof = 1'b0;
  logic       pix_in_eol = 1'b0;
  logic       pix_in_eof = 1'b0;
  logic       pix_out_valid;
  logic [9:0] pix_out_data;
  logic       pix_out_sof;
  logic       pix_out_eol;
  logic       pix_out_eof;

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;
  logic        scan_mode = 1'b0;

  chiayi_de dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_data   (pix_in_data),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_eof    (pix_in_eof),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_eof   (pix_out_eof),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable whatever the simulator seeds.

  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int lo, int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  // ERRORS

  int errors = 0;
  int errors_shown = 40;
  bit finished = 1'b0;

  function automatic void fail(string what, bit shown = 1'b1);
    errors++;
    if (!shown) return;
    if (errors <= errors_shown)
      $display("ERROR %s: %s (at %0.3f ns)", test, what, $realtime);
    else if (errors == errors_shown + 1)
      $display("ERROR %s: further errors not printed", test);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors != 0) $display("BENCH FAIL %s: %0d errors", test, errors);
    else $display("BENCH PASS");
    $finish;
  endtask

  // CASE DATA

  logic [31:0] image_table [0:3*MAX_IMAGES+2];
  logic [31:0] set_table [0:4*MAX_SETS];
  logic [31:0] expected_index [0:MAX_IMAGES*MAX_SETS-1];
  logic [9:0]  pixels_in [0:(1<<16)-1];
  logic [9:0]  pixels_out [0:(1<<18)-1];
  int image_count, random_first, random_end, set_count;

  function automatic int img_w(int img);
    return int'(image_table[3 + 3*img]);
  endfunction

  function automatic int img_h(int img);
    return int'(image_table[4 + 3*img]);
  endfunction

  function automatic logic [9:0] img_pixel(int img, int y, int x);
    return pixels_in[int'(image_table[5 + 3*img]) + y*img_w(img) + x];
  endfunction

  function automatic int set_field(int set, int field);
    return int'(set_table[1 + 4*set + field]);
  endfunction

  // -1 when the generator holds no output for this pair
  function automatic int expected_pixel(int img, int set, int y, int x);
    logic [31:0] offset = expected_index[img*set_count + set];
    if (offset == 32'hFFFF_FFFF) return -1;
    return int'(pixels_out[int'(offset) + y*img_w(img) + x]);
  endfunction

  function automatic string set_text(int set);
    return $sformatf("set %0d (bypass %0d eps %0d fine %0d medium %0d)", set,
                     set_field(set, 0), set_field(set, 1), set_field(set, 2), set_field(set, 3));
  endfunction

  // TIME KEEPING

  longint  cycle = 0;                 // pixel clock, counted at rising edges
  realtime cycle_start = 0.0;
  longint  reg_edges = 0;
  realtime reg_edge_time = 0.0;

  always @(posedge pix_clk) begin
    cycle = cycle + 1;
    cycle_start = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_edges = reg_edges + 1;
    reg_edge_time = $realtime;
  end

  function automatic realtime clock_start(longint k);
    return cycle_start + real'(k - cycle) * pix_period;
  endfunction

  function automatic longint first_clock_at(realtime t);
    longint k = cycle + longint'($ceil((t - cycle_start) / pix_period - 1.0e-6));
    if (k <= cycle) k = cycle + 1;
    return k;
  endfunction

  function automatic realtime next_reg_negedge(int later);
    realtime t = reg_edge_time + reg_period / 2.0;
    while (t <= $realtime + 0.001) t += reg_period;
    return t + later * reg_period;
  endfunction

  function automatic realtime fmod(realtime a, realtime b);
    return a - $floor(a / b) * b;
  endfunction

  // Reset edges are kept 0.5 ns clear of every clock edge so that no sample races them.
  task automatic step_off_edges();
    for (int i = 0; i < 8; i++) begin
      realtime pix_phase = fmod($realtime, pix_period / 2.0);
      realtime reg_phase_now = fmod($realtime - reg_phase, reg_period / 2.0);
      if (pix_phase > 0.5 && pix_phase < pix_period / 2.0 - 0.5 &&
          reg_phase_now > 0.5 && reg_phase_now < reg_period / 2.0 - 0.5) return;
      #0.7;
    end
  endtask

  task automatic wait_until(realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // FRAME RECORDS

  int      fr_image [MAX_FRAMES];
  int      fr_option [MAX_FRAMES][3];
  int      fr_options [MAX_FRAMES];
  int      fr_match [MAX_FRAMES];
  int      fr_taken [MAX_FRAMES];
  bit      fr_expect [MAX_FRAMES];
  bit      fr_cancelled [MAX_FRAMES];
  bit      fr_done [MAX_FRAMES];
  bit      fr_constant [MAX_FRAMES];
  bit      fr_loose [MAX_FRAMES];       // values of rows 0 to R + 1 not specified
  bit      fr_gap [MAX_FRAMES];         // gap in valid within line 0, no values specified
  int      fr_width [MAX_FRAMES];
  int      fr_height [MAX_FRAMES];
  int      fr_errors [MAX_FRAMES];
  longint  fr_line [MAX_FRAMES][MAX_LINES];
  longint  fr_period0 [MAX_FRAMES];
  int      frame_count = 0;

  typedef struct {
    longint start;
    int     frame;
    int     row;
    int     length;                     // W unless a sof cut its line
    bit     values;                     // pixel values are specified
    bit     last;                       // the last row of its frame to come out
  } row_t;

  row_t row_q[$];

  function automatic void push_row(int f, int row, longint start);
    row_t r;
    int i;
    r.start = start;
    r.frame = f;
    r.row = row;
    r.length = fr_width[f];
    r.values = !fr_gap[f] && !(fr_loose[f] && row <= RADIUS + 1);
    r.last = (row == fr_height[f] - 1);
    i = row_q.size();
    while (i > 0 && row_q[i-1].start > start) i--;
    row_q.insert(i, r);
  endfunction

  // Line runs of the last frame taken, flush lines included, by start clock
  longint run_q[$];
  int     run_width = 0;

  // A pixel reset drops every output row that has not finished.
  function automatic void cancel_outputs();
    row_q.delete();
    run_q.delete();
    for (int f = 0; f < frame_count; f++)
      if (fr_expect[f] && !fr_done[f]) fr_cancelled[f] = 1'b1;
  endfunction

  function automatic void frame_done(int f);
    int img = fr_image[f];
    if (fr_errors[f] != 0)
      fail($sformatf("frame %0d (image %0d, %0dx%0d): %0d of %0d pixels differ", f, img, fr_width[f],
                     fr_height[f], fr_errors[f], fr_width[f] * fr_height[f]));
    fr_done[f] = 1'b1;
    fr_taken[f] = fr_option[f][fr_match[f][0] ? 0 : 1];
  endfunction

  // SOF INSIDE A FRAME
  // A taken sof ends the frame before it. Lines that start at or after the
  // sof never run, and the line running at it is cut there, so its row is
  // only as long as the line had run. A row ending fewer than MIN_BLANK
  // clocks before the sof has no specified values, and neither have rows 0
  // to R + 1 of the new frame then. Returns whether that is so.
  function automatic bit cut_at_sof(longint sof);
    longint last_end = -1;
    row_t kept[$];
    bit open [MAX_FRAMES];
    int last [MAX_FRAMES];
    foreach (run_q[i])
      if (run_q[i] < sof && run_q[i] + run_width > last_end) last_end = run_q[i] + run_width;
    run_q.delete();

    for (int f = 0; f < frame_count; f++) begin
      open[f] = fr_expect[f] && !fr_done[f] && !fr_cancelled[f];
      last[f] = -1;
    end
    foreach (row_q[i]) begin
      row_t r = row_q[i];
      longint line_start = r.start - D;
      int w = fr_width[r.frame];
      if (line_start >= sof) continue;
      if (sof - line_start < w) begin
        r.length = int'(sof - line_start);
        r.values = 1'b0;
      end else if (sof - (line_start + w) < MIN_BLANK) begin
        r.values = 1'b0;
      end
      if (!r.values && r.start <= cycle)
        fail($sformatf("bench plan: row %0d of frame %0d was already in the output at the sof", r.row, r.frame));
      r.last = 1'b0;
      kept.push_back(r);
      last[r.frame] = kept.size() - 1;
    end
    for (int f = 0; f < frame_count; f++)
      if (open[f]) begin
        if (last[f] >= 0) kept[last[f]].last = 1'b1;
        else frame_done(f);
      end
    row_q = kept;
    return last_end > sof - MIN_BLANK;
  endfunction

  // STREAM DRIVER

  int  line_period [MAX_LINES];       // per-line periods when use_line_period is set
  bit  use_line_period = 1'b0;
  int  cut_line = -1;                 // send_frame stops in this line
  int  cut_clock = 0;                 // before this clock of the line
  int  cut_pixels = 1;                // after this many valid pixels, at least one
  bit  omit_eof = 1'b0;
  int  frame_width = 0;               // top left part of the image, 0 for all of it
  int  frame_height = 0;
  int  gap_column = 0;                // line 0 pauses before this pixel
  int  gap_clocks = 0;                // for this many clocks
  bit  measure = 1'b0;
  longint input_times[$];

  task automatic drive_idle();
    logic [31:0] junk = rnd();
    pix_in_valid = 1'b0;
    pix_in_data = junk[9:0];
    pix_in_sof = junk[10] & junk[11];
    pix_in_eol = junk[12] & junk[13];
    pix_in_eof = junk[14] & junk[15];
  endtask

  task automatic pix_idle(longint clocks);
    repeat (clocks) begin
      @(negedge pix_clk);
      drive_idle();
    end
  endtask

  // Idle so that the next call of send_frame presents its sof in clock k. A
  // strict call fails when that clock has already passed.
  task automatic pix_idle_until(longint k, bit strict = 1'b1);
    longint next_negedge = pix_clk ? cycle : cycle + 1;
    while (next_negedge < k) begin
      @(negedge pix_clk);
      drive_idle();
      next_negedge = cycle + 1;
    end
    if (strict && next_negedge > k) fail($sformatf("bench plan: clock %0d already passed", k));
  endtask

  // Send one frame. The first negedge after the call is in the sof clock. The
  // options are the sets the frame may run on, and it must show exactly one.
  task automatic send_frame(input int img, input int period, input int set_a,
                            input int set_b = -1, input bit expect_out = 1'b1);
    int f = frame_count;
    int w = (frame_width != 0) ? frame_width : img_w(img);
    int h = (frame_height != 0) ? frame_height : img_h(img);
    if (f >= MAX_FRAMES || h > MAX_LINES || w > img_w(img) || h > img_h(img)) begin
      fail("bench limits exceeded");
      return;
    end
    fr_image[f] = img;
    fr_option[f][0] = set_a;
    fr_option[f][1] = set_b;
    fr_options[f] = (set_b >= 0) ? 2 : 1;
    fr_match[f] = (set_b >= 0) ? 3 : 1;
    fr_taken[f] = -1;
    fr_expect[f] = expect_out;
    fr_cancelled[f] = 1'b0;
    fr_done[f] = 1'b0;
    fr_constant[f] = !use_line_period;
    fr_errors[f] = 0;
    fr_loose[f] = 1'b0;
    fr_gap[f] = (gap_clocks != 0);
    fr_width[f] = w;
    fr_height[f] = h;
    for (int y = 0; y < h; y++) begin
      int this_period = use_line_period ? line_period[y] : period;
      for (int c = 0; c < this_period; c++) begin
        bit in_gap = (y == 0 && c >= gap_column && c < gap_column + gap_clocks);
        int x = (y == 0 && c >= gap_column + gap_clocks) ? c - gap_clocks : c;
        if (y == cut_line && c == cut_clock) return;
        @(negedge pix_clk);
        if (!in_gap && x < w && !(y == cut_line && c >= cut_pixels)) begin
          pix_in_valid = 1'b1;
          pix_in_data = img_pixel(img, y, x);
          pix_in_sof = (y == 0 && x == 0);
          pix_in_eol = (x == w - 1);
          pix_in_eof = (y == h - 1 && x == w - 1 && !omit_eof);
          if (measure && expect_out) input_times.push_back(cycle);
        end else begin
          drive_idle();
        end
        if (c == 0) begin
          fr_line[f][y] = cycle;
          if (y == 0 && expect_out) begin
            fr_loose[f] = cut_at_sof(cycle);
            run_width = w;
          end
          if (y == 0) frame_count++;
          if (y == 1) fr_period0[f] = cycle - fr_line[f][0];
          if (expect_out && !fr_cancelled[f]) begin
            run_q.push_back(cycle);
            if (y >= RADIUS + 1) push_row(f, y - RADIUS - 1, cycle + D);
            // flush lines, timed at the period of the first two lines
            if (y == h - 1 && !omit_eof)
              for (int s = h; s <= h + RADIUS; s++) begin
                run_q.push_back(cycle + (s - h + 1) * fr_period0[f]);
                push_row(f, s - RADIUS - 1, cycle + (s - h + 1) * fr_period0[f] + D);
              end
          end
        end
      end
    end
  endtask

  // OUTPUT CHECKER

  bit      pix_check = 1'b0;
  longint  latency_min = 64'h7FFF_FFFF_FFFF_FFFF;
  longint  latency_max = 0;
  longint  out_line_first = -1;
  longint  out_line_count = 0;
  real     pixels_per_clock = 1.0;
  longint  out_eol_last = -1;
  longint  out_eol_spacing_min = 64'h7FFF_FFFF_FFFF_FFFF;
  longint  out_eol_spacing_max = 0;
  longint  output_pixels = 0;

  function automatic void check_output();
    bit      exp_valid = 1'b0;
    bit      exp_sof = 1'b0;
    bit      exp_eol = 1'b0;
    bit      exp_eof = 1'b0;
    int      f, y, x, w, h, img, got, newmask;
    string   text;

    while (row_q.size() != 0 && row_q[0].start + row_q[0].length <= cycle) begin
      fail($sformatf("bench: row %0d of frame %0d passed unchecked", row_q[0].row, row_q[0].frame));
      void'(row_q.pop_front());
    end

    if (row_q.size() != 0 && row_q[0].start <= cycle) begin
      f = row_q[0].frame;
      y = row_q[0].row;
      x = int'(cycle - row_q[0].start);
      img = fr_image[f];
      w = fr_width[f];
      h = fr_height[f];
      exp_valid = 1'b1;
      exp_sof = (y == 0 && x == 0);
      exp_eol = (x == row_q[0].length - 1);
      exp_eof = (y == h - 1 && exp_eol);

      if (pix_out_valid && row_q[0].values) begin
        got = int'(pix_out_data);
        newmask = 0;
        for (int o = 0; o < fr_options[f]; o++)
          if (fr_match[f][o] && expected_pixel(img, fr_option[f][o], y, x) == got)
            newmask |= 1 << o;
        if (newmask == 0) begin
          text = "";
          for (int o = 0; o < fr_options[f]; o++)
            if (fr_match[f][o])
              text = {text, $sformatf(" expected %0d on %s", expected_pixel(img, fr_option[f][o], y, x),
                                      set_text(fr_option[f][o]))};
          // three pixels per frame are printed, the rest are counted
          fr_errors[f]++;
          fail($sformatf("frame %0d (image %0d, %0dx%0d) row %0d column %0d: got %0d,%s; clock %0d",
                         f, img, w, h, y, x, got, text, cycle), fr_errors[f] <= 3);
        end else begin
          fr_match[f] = newmask;
        end
        for (int o = 0; o < fr_options[f]; o++)
          if (expected_pixel(img, fr_option[f][o], y, x) < 0)
            fail($sformatf("bench: no expected output for image %0d on set %0d", img, fr_option[f][o]));
      end
      if (pix_out_valid && fr_constant[f] && cycle - (fr_line[f][y] + x) != (RADIUS + 1) * fr_period0[f] + D)
        fail($sformatf("frame %0d row %0d column %0d: latency %0d, expected %0d", f, y, x,
                       cycle - (fr_line[f][y] + x), (RADIUS + 1) * fr_period0[f] + D));

      if (exp_eol) begin
        if (row_q[0].last) frame_done(f);
        void'(row_q.pop_front());
      end
    end

    if (pix_out_valid !== exp_valid || pix_out_sof !== exp_sof || pix_out_eol !== exp_eol ||
        pix_out_eof !== exp_eof || (!exp_valid && pix_out_data !== 10'd0))
      fail($sformatf("output clock %0d: valid/sof/eol/eof/data %b%b%b%b/%0d, expected %b%b%b%b%s%s",
                     cycle, pix_out_valid, pix_out_sof, pix_out_eol, pix_out_eof, pix_out_data,
                     exp_valid, exp_sof, exp_eol, exp_eof, exp_valid ? "" : "/0",
                     exp_valid ? $sformatf(" (frame %0d row %0d column %0d)", f, y, x) : ""));
  endfunction

  // Measured figures: each output pixel is matched with the input pixel in the same order.
  function automatic void measure_output();
    longint latency;
    if (!pix_out_valid) return;
    output_pixels++;
    if (input_times.size() == 0) begin
      fail("output pixel without an input pixel");
      return;
    end
    latency = cycle - input_times.pop_front();
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (out_line_first < 0) begin
      out_line_first = cycle;
      out_line_count = 0;
    end
    out_line_count++;
    if (pix_out_eol) begin
      real ratio = real'(out_line_count) / real'(cycle - out_line_first + 1);
      if (ratio < pixels_per_clock) pixels_per_clock = ratio;
      out_line_first = -1;
      if (out_eol_last >= 0 && !pix_out_sof) begin
        if (cycle - out_eol_last < out_eol_spacing_min) out_eol_spacing_min = cycle - out_eol_last;
        if (cycle - out_eol_last > out_eol_spacing_max) out_eol_spacing_max = cycle - out_eol_last;
      end
      out_eol_last = pix_out_eof ? -1 : cycle;
    end
  endfunction

  always @(negedge pix_clk) begin
    if (pix_check) check_output();
    if (measure) measure_output();
  end

  // valid pixels at the ports
  longint valid_inputs = 0;
  longint valid_outputs = 0;

  always @(posedge pix_clk)
    if (pix_in_valid) valid_inputs++;

  always @(negedge pix_clk)
    if (pix_out_valid === 1'b1) valid_outputs++;

  task automatic drain();
    int guard = 0;
    while (row_q.size() != 0 && guard < 200000) begin
      @(negedge pix_clk);
      drive_idle();
      guard++;
    end
    pix_idle(8);
  endtask

  task automatic wait_frame(int f);
    while (!fr_done[f] && !fr_cancelled[f]) begin
      @(negedge pix_clk);
      drive_idle();
    end
  endtask

  function automatic void expect_taken(int f, int set, string what);
    if (!fr_done[f]) fail($sformatf("%s: frame %0d gave no complete output", what, f));
    else if (fr_taken[f] != set)
      fail($sformatf("%s: frame %0d ran on set %0d, expected set %0d", what, f, fr_taken[f], set));
  endfunction

  // REGISTER PORT

  bit      reg_check = 1'b0;
  bit      reg_quiet = 1'b1;            // cfg_ack must be low
  int      reg_release_edges = -1;      // rising edges since the register reset release
  longint  reg_release_count = 0;       // reg_edges at that release
  int      reg_resets = 0;
  realtime access_edge;                 // rising edge at which the last access was performed
  longint  access_edge_count;

  always @(posedge reg_clk)
    if (reg_release_edges >= 0) reg_release_edges++;

  always @(negedge reg_clk) begin
    if (reg_check) begin
      if (reg_quiet && cfg_ack !== 1'b0)
        fail("cfg_ack high while the register domain is in reset");
      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'd0)
        fail($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
    end
    // the synchronizer has released at the second rising edge
    if (reg_release_edges >= 2) begin
      reg_quiet = 1'b0;
      reg_release_edges = -1;
    end
  end

  task automatic reg_idle_inputs();
    logic [31:0] junk = rnd();
    cfg_write = junk[0];
    cfg_addr = junk[15:8];
    cfg_wdata = rnd();
  endtask

  // Four-phase access driven on falling edges. An access started outside a
  // reset must see cfg_ack at the first rising edge and its fall at the next.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit abort_on_reset = 1'b0);
    int waited = 0;
    int resets_before = reg_resets;
    bit strict;
    @(negedge reg_clk);
    strict = !reg_quiet && reg_rst_n;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    rdata = '0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (abort_on_reset && reg_resets != resets_before) begin
        cfg_req = 1'b0;
        reg_idle_inputs();
        return;
      end
    end while (cfg_ack !== 1'b1 && waited < 64);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for %s of address %h", write ? "write" : "read", addr));
      cfg_req = 1'b0;
      return;
    end
    if (strict && reg_resets == resets_before && waited != 1)
      fail($sformatf("cfg_ack rose %0d edges after the request", waited));
    access_edge = reg_edge_time;
    access_edge_count = reg_edges;
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    reg_idle_inputs();
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 64);
    if (cfg_ack !== 1'b0) fail("cfg_ack stays high after the request fell");
    else if (reg_resets == resets_before && waited != 1)
      fail($sformatf("cfg_ack fell %0d edges after the request", waited));
  endtask

  // Access with cfg_req left high for some edges after cfg_ack rose. It must
  // be performed once, and cfg_ack and cfg_rdata must hold until cfg_req falls.
  task automatic reg_access_held(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                 input int extra_edges, output logic [31:0] rdata);
    @(negedge reg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    @(negedge reg_clk);
    if (cfg_ack !== 1'b1) fail($sformatf("held request to %h: no cfg_ack at the first edge", addr));
    access_edge = reg_edge_time;
    access_edge_count = reg_edges;
    rdata = cfg_rdata;
    repeat (extra_edges) begin
      @(negedge reg_clk);
      if (cfg_ack !== 1'b1) fail($sformatf("held request to %h: cfg_ack fell while cfg_req was high", addr));
      if (cfg_rdata !== rdata)
        fail($sformatf("held request to %h: cfg_rdata changed from %h to %h while cfg_ack was high",
                       addr, rdata, cfg_rdata));
    end
    cfg_req = 1'b0;
    reg_idle_inputs();
    @(negedge reg_clk);
    if (cfg_ack !== 1'b0) fail($sformatf("held request to %h: cfg_ack did not fall after cfg_req", addr));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s: address %h read %h, expected %h", what, addr, data, value));
  endtask

  task automatic write_staging(int set);
    reg_write(REGULARIZATION, set_field(set, 1));
    reg_write(FINE_GAIN, set_field(set, 2));
    reg_write(MEDIUM_GAIN, set_field(set, 3));
  endtask

  task automatic write_update(int set);
    reg_write(CONTROL, 32'(set_field(set, 0)) | 32'h2);
  endtask

  task automatic expect_staging(int set, string what);
    reg_expect(CONTROL, set_field(set, 0), what);
    reg_expect(REGULARIZATION, set_field(set, 1), what);
    reg_expect(FINE_GAIN, set_field(set, 2), what);
    reg_expect(MEDIUM_GAIN, set_field(set, 3), what);
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      reg_read(STATUS, status);
      if (status[0] == 1'b0) return;
    end
    fail("STATUS stays BUSY");
  endtask

  // Update with BUSY clear; access_edge is the edge E of the update write.
  task automatic update_set(int set);
    wait_not_busy();
    write_staging(set);
    write_update(set);
  endtask

  // RESETS

  realtime pix_release_time = 0.0;
  realtime reg_release_time = 0.0;

  function automatic void assert_pix_reset();
    pix_rst_n = 1'b0;
    cancel_outputs();
  endfunction

  function automatic void assert_reg_reset();
    reg_rst_n = 1'b0;
    reg_quiet = 1'b1;
    reg_release_edges = -1;
    reg_resets++;
  endfunction

  function automatic void release_reg_reset();
    reg_rst_n = 1'b1;
    reg_release_time = $realtime;
    reg_release_count = reg_edges;
    reg_release_edges = 0;
  endfunction

  // kind: 1 pixel, 2 register, 3 both
  task automatic reset_pulse(int kind, realtime length = RESET_NS);
    step_off_edges();
    if (kind[0]) assert_pix_reset();
    if (kind[1]) assert_reg_reset();
    #(length);
    step_off_edges();
    if (kind[0]) begin
      pix_rst_n = 1'b1;
      pix_release_time = $realtime;
    end
    if (kind[1]) release_reg_reset();
  endtask

  // Power-up: the register domain is released first and programmed, so the
  // forced transfer at the pixel release carries the chosen set.
  task automatic start_up(int set);
    #(200.0);
    step_off_edges();
    release_reg_reset();
    wait (!reg_quiet);
    reg_expect(ID, ID_VALUE, "ID after reset");
    write_staging(set);
    write_update(set);
    step_off_edges();
    pix_rst_n = 1'b1;
    pix_release_time = $realtime;
    pix_idle_until(first_clock_at(pix_release_time + 40 * pix_period));
  endtask

  // Next sof clock at least 32 clocks after the pixel release, plus margin.
  function automatic longint clock_after_release(realtime extra_ns);
    return first_clock_at(pix_release_time + 40 * pix_period + extra_ns);
  endfunction

  // TEST: WORKLOAD

  task automatic test_workload();
    int period = 1440;
    start_up(SET_WORKLOAD);
    measure = 1'b1;
    send_frame(IMG_WORKLOAD_A, period, SET_WORKLOAD);
    pix_idle(4 * period);
    send_frame(IMG_WORKLOAD_B, period, SET_WORKLOAD);
    pix_idle(4 * period);
    drain();
    if (input_times.size() != 0) fail($sformatf("%0d input pixels never came out", input_times.size()));
    if (output_pixels != 2 * 1280 * 8) fail($sformatf("%0d output pixels", output_pixels));
    if (latency_min != latency_max || latency_max != (RADIUS + 1) * period + D)
      fail($sformatf("latency %0d to %0d, expected %0d", latency_min, latency_max,
                     (RADIUS + 1) * period + D));
    if (out_eol_spacing_min != period || out_eol_spacing_max != period)
      fail($sformatf("output line spacing %0d to %0d", out_eol_spacing_min, out_eol_spacing_max));
    expect_taken(0, SET_WORKLOAD, "workload");
    expect_taken(1, SET_WORKLOAD, "workload");
    $display("FIGURE pixels_per_clock %0.3f", pixels_per_clock);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    $display("FIGURE line_cycles %0d", period);
  endtask

  // TEST: BORDERS AND GEOMETRY

  // Back-to-back frames, each on its own set, with the update for the next
  // frame written while the current one runs.
  task automatic frames_with_updates(int images[8], int sets[8], int count, int period, int blank_lines);
    for (int i = 0; i < count; i++) begin
      longint next_sof;
      realtime update_edge = 0.0;
      fork
        begin
          send_frame(images[i], period, sets[i]);
          pix_idle(blank_lines * period);
        end
        if (i + 1 < count) begin
          int f = frame_count;
          wait (frame_count > f);
          update_set(sets[i + 1]);
          update_edge = access_edge;
        end
      join
      next_sof = cycle + 1;
      if (i + 1 < count && clock_start(next_sof) < update_edge + 3 * pix_period)
        fail("bench plan: update too late for the next frame");
    end
  endtask

  task automatic test_borders();
    start_up(SET_RESET);
    frames_with_updates('{IMG_MINIMUM, IMG_MINIMUM + 1, IMG_MINIMUM + 2, IMG_MINIMUM + 3,
                          IMG_MINIMUM, IMG_MINIMUM + 1, IMG_MINIMUM + 2, IMG_MINIMUM + 3},
                        '{SET_RESET, SET_BYPASS, SET_EPS1_STRONG, SET_BYPASS, SET_PAIR_A,
                          SET_EPS1_LARGEST, SET_BYPASS_B, SET_LARGEST}, 8, 24, 4);
    frames_with_updates('{IMG_WIDTH_9, IMG_WIDTH_10, IMG_WIDTH_9_TALL, IMG_WIDTH_10_TALL, IMG_WIDTH_10, 0, 0, 0},
                        '{SET_LARGEST, SET_PAIR_B, SET_EPS1_STRONG, SET_MEDIUM_OFF, SET_BYPASS, 0, 0, 0},
                        5, 26, 4);
    update_set(SET_EPS1_STRONG);
    send_frame(IMG_MAXIMUM_WIDTH, 1296, SET_EPS1_STRONG);
    pix_idle(4 * 1296);
    update_set(SET_RESET);
    send_frame(IMG_MAXIMUM_WIDTH, 1296, SET_RESET);
    pix_idle(4 * 1296);
    drain();
  endtask

  // TEST: LINE PERIOD CHANGES

  task automatic frame_with_periods(int img, int periods[6]);
    int longest = 0;
    for (int i = 0; i < img_h(img); i++) begin
      line_period[i] = periods[i];
      if (periods[i] > longest) longest = periods[i];
    end
    use_line_period = 1'b1;
    send_frame(img, 0, SET_PAIR_B);
    use_line_period = 1'b0;
    pix_idle(4 * longest);
  endtask

  // A frame at P = 40 ended by the sof of the next, which comes in clock
  // number clock of the given line after that many pixels of it, or, for
  // line -1, idle clocks after the frame's last line.
  task automatic sof_inside(int img, int line, int clock, int pixels, bit no_eof, int idle, int set,
                            int next_img, int next_period, int next_set);
    int f = frame_count;
    int last_line = (line < 0) ? img_h(img) - 1 : line;
    string unchecked = "";
    realtime update_edge = 0.0;
    fork
      begin
        cut_line = line;
        cut_clock = clock;
        cut_pixels = pixels;
        omit_eof = no_eof;
        send_frame(img, 40, set);
        cut_line = -1;
        omit_eof = 1'b0;
        pix_idle(idle);
        send_frame(next_img, next_period, next_set);
        pix_idle(4 * next_period);
      end
      if (next_set != set) begin
        wait (frame_count > f);
        update_set(next_set);
        update_edge = access_edge;
      end
    join
    if (next_set != set && clock_start(fr_line[f + 1][0]) < update_edge + 3 * pix_period)
      fail("bench plan: update too late for the frame after the sof");
    wait_frame(f + 1);
    if (!fr_done[f]) fail($sformatf("frame %0d, ended by a sof, did not complete", f));
    expect_taken(f + 1, next_set, "frame started inside another");
    if (fr_loose[f + 1]) unchecked = $sformatf(", values of its rows 0 to %0d not compared", RADIUS + 1);
    $display("sof inside a frame: frame %0d (image %0d) ended %0d clocks after the start of its line %0d, frame %0d on set %0d%s",
             f, img, fr_line[f + 1][0] - fr_line[f][last_line], last_line, f + 1, fr_taken[f + 1], unchecked);
  endtask

  // A frame whose line 0 pauses for gap clocks before the given pixel, with
  // 16 clocks of blanking after that line. W counts only the valid pixels of
  // line 0, and the values are not specified.
  task automatic gap_in_first_line(int img, int w, int h, int column, int gap, int set);
    int period = w + gap + MIN_BLANK;
    int f;
    longint inputs, outputs;
    drain();
    f = frame_count;
    inputs = valid_inputs;
    outputs = valid_outputs;
    frame_width = w;
    frame_height = h;
    gap_column = column;
    gap_clocks = gap;
    send_frame(img, period, set);
    frame_width = 0;
    frame_height = 0;
    gap_clocks = 0;
    pix_idle(4 * period);
    inputs = valid_inputs - inputs;
    outputs = valid_outputs - outputs;
    if (!fr_done[f]) fail($sformatf("frame %0d, with a gap in line 0, did not complete", f));
    if (inputs != w * h || outputs != inputs)
      fail($sformatf("frame %0d, with a gap in line 0: %0d valid pixels in, %0d out, expected %0d",
                     f, inputs, outputs, w * h));
    $display("gap in line 0: frame %0d (%0dx%0d, P = %0d) paused %0d clocks before pixel %0d, %0d pixels in, %0d out",
             f, w, h, period, gap, column, inputs, outputs);
  endtask

  task automatic test_period();
    start_up(SET_PAIR_B);
    send_frame(IMG_PERIOD_A, 28, SET_PAIR_B);
    pix_idle(4 * 40);
    send_frame(IMG_PERIOD_A, 40, SET_PAIR_B);
    pix_idle(4 * 40);
    send_frame(IMG_PERIOD_B, 33, SET_PAIR_B);
    pix_idle(4 * 33);
    send_frame(IMG_PERIOD_B, 29, SET_PAIR_B);
    pix_idle(4 * 29);
    frame_with_periods(IMG_PERIOD_A, '{28, 28, 45, 30, 60, 0});
    frame_with_periods(IMG_PERIOD_B, '{50, 29, 29, 29, 29, 29});
    frame_with_periods(IMG_PERIOD_A, '{28, 70, 28, 28, 28, 0});
    frame_with_periods(IMG_PERIOD_B, '{40, 40, 40, 40, 40, 28});
    send_frame(IMG_MINIMUM, 4095, SET_PAIR_B);
    pix_idle(4 * 4095);
    send_frame(IMG_MINIMUM + 1, 24, SET_PAIR_B);
    pix_idle(4 * 24);

    // sof inside a frame, each new frame on the other set where time allows
    $display("sof inside a frame: from clock %0d", cycle);
    sof_inside(IMG_CASE_FIRST + 3, 3, 3, 2, 0, 0, SET_PAIR_B, IMG_PERIOD_B, 29, SET_PAIR_A);
    sof_inside(IMG_CASE_FIRST + 3, 3, 14, 13, 0, 0, SET_PAIR_A, IMG_PERIOD_A, 28, SET_PAIR_B);
    sof_inside(IMG_WIDTH_10_TALL, 0, 4, 4, 0, 0, SET_PAIR_B, IMG_PERIOD_B, 29, SET_PAIR_B);
    sof_inside(IMG_WIDTH_10_TALL, 1, 7, 7, 0, 0, SET_PAIR_B, IMG_PERIOD_B, 29, SET_PAIR_B);
    sof_inside(IMG_WIDTH_10_TALL, 8, 9, 9, 0, 0, SET_PAIR_B, IMG_PERIOD_B, 29, SET_PAIR_A);
    sof_inside(IMG_WIDTH_10_TALL, 5, 12, 10, 0, 0, SET_PAIR_A, IMG_PERIOD_B, 29, SET_PAIR_B);
    sof_inside(IMG_WIDTH_10_TALL, 5, 30, 10, 0, 0, SET_PAIR_B, IMG_PERIOD_B, 29, SET_PAIR_A);
    sof_inside(IMG_WIDTH_10_TALL, -1, 0, 1, 1, 200, SET_PAIR_A, IMG_PERIOD_B, 29, SET_PAIR_B);
    sof_inside(IMG_WIDTH_10_TALL, -1, 0, 1, 0, 5, SET_PAIR_B, IMG_PERIOD_B, 33, SET_PAIR_A);
    sof_inside(IMG_WIDTH_10_TALL, -1, 0, 1, 0, 45, SET_PAIR_A, IMG_PERIOD_B, 33, SET_PAIR_B);
    sof_inside(IMG_WIDTH_10_TALL, -1, 0, 1, 0, 54, SET_PAIR_B, IMG_PERIOD_B, 33, SET_PAIR_A);
    send_frame(IMG_PERIOD_A, 28, SET_PAIR_A);
    pix_idle(4 * 28);

    // gaps in valid within line 0, then an exact frame
    gap_in_first_line(IMG_MAXIMUM_WIDTH, 13, 3, 7, 3, SET_PAIR_A);
    gap_in_first_line(IMG_MAXIMUM_WIDTH, 11, 3, 1, 7, SET_PAIR_A);
    gap_in_first_line(IMG_WORKLOAD_A, 27, 5, 26, 2, SET_PAIR_A);
    send_frame(IMG_PERIOD_A, 28, SET_PAIR_A);
    pix_idle(4 * 28);
    drain();
  endtask

  // TEST: IMAGE CASES

  task automatic test_images();
    int sets[4] = '{SET_EPS1, SET_EPS1_STRONG, SET_EPS1_FLAT, SET_EPS1_LARGEST};
    int designed[3] = '{IMG_LOW_CONTRAST, IMG_A2_LIMITS, IMG_OFFSET_STEPS};
    start_up(sets[0]);
    foreach (sets[s]) begin
      if (s != 0) update_set(sets[s]);
      for (int img = IMG_CASE_FIRST; img <= IMG_CASE_LAST; img++) begin
        send_frame(img, 32, sets[s]);
        pix_idle(4 * 32);
      end
      foreach (designed[i]) begin
        send_frame(designed[i], img_w(designed[i]) + 16, sets[s]);
        pix_idle(4 * (img_w(designed[i]) + 16));
      end
    end

    // a large EPS smooths across the saturated block and the impulse, and the
    // base falls below 0 beside them
    update_set(SET_MEDIUM_OFF);
    for (int img = IMG_CASE_FIRST; img <= IMG_CASE_LAST; img++) begin
      send_frame(img, 32, SET_MEDIUM_OFF);
      pix_idle(4 * 32);
    end
    drain();
  endtask

  // TEST: REGISTER PORT

  // Update written at a planned edge E and a frame whose sof clock begins at
  // least offset pixel periods after E. Returns the frame and the offset.
  task automatic update_then_frame(input int img, input int period, input int old_set, input int new_set,
                                   input real offset, output int f, output real measured);
    realtime raise, update_edge;
    longint sof;
    int set_a, set_b;

    // pick the register edge that brings the offset closest to the target
    measured = 1.0e9;
    for (int later = 2; later < 10; later++) begin
      realtime try_raise = next_reg_negedge(later);
      longint try_sof = first_clock_at(try_raise + reg_period / 2.0 + offset * pix_period);
      real try_offset = (clock_start(try_sof) - try_raise - reg_period / 2.0) / pix_period;
      if (try_offset - offset < measured - offset) begin
        measured = try_offset;
        raise = try_raise;
        sof = try_sof;
      end
    end
    update_edge = raise + reg_period / 2.0;
    set_a = measured >= 3.0 ? new_set : old_set;
    set_b = (measured >= 2.0 && measured < 3.0) ? new_set : -1;
    f = frame_count;
    fork
      begin
        wait_until(raise - 1.0);
        write_update(new_set);
        if (access_edge != update_edge) fail("bench plan: the update was not performed at the planned edge");
      end
      begin
        pix_idle_until(sof);
        send_frame(img, period, set_a, set_b);
        pix_idle(4 * period);
      end
    join
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int f;
    real offset;
    realtime sof_time;
    int set_now;
    logic [7:0] unmapped [9] = '{8'h18, 8'h1C, 8'h20, 8'h40, 8'h80, 8'hFC, 8'h05, 8'h0A, 8'h0D};

    // reset values and readback, with the pixel domain still in reset
    #(200.0);
    step_off_edges();
    release_reg_reset();
    wait (!reg_quiet);
    reg_expect(ID, ID_VALUE, "ID");
    reg_expect(CONTROL, 0, "CONTROL reset value");
    reg_expect(REGULARIZATION, 256, "EPS reset value");
    reg_expect(FINE_GAIN, 64, "FINE_GAIN reset value");
    reg_expect(MEDIUM_GAIN, 64, "MEDIUM_GAIN reset value");
    reg_expect(STATUS, 0, "STATUS in pixel reset");
    reg_write(REGULARIZATION, 32'hFFFF_FFFF);
    reg_expect(REGULARIZATION, 32'h0000_FFFF, "EPS readback");
    reg_write(FINE_GAIN, 32'hFFFF_FFFF);
    reg_expect(FINE_GAIN, 32'h0000_00FF, "FINE_GAIN readback");
    reg_write(MEDIUM_GAIN, 32'h1234_5678);
    reg_expect(MEDIUM_GAIN, 32'h0000_0078, "MEDIUM_GAIN readback");
    reg_write(CONTROL, 32'hFFFF_FFFD);
    reg_expect(CONTROL, 32'h0000_0001, "CONTROL readback");
    reg_write(REGULARIZATION, 0);
    reg_expect(REGULARIZATION, 1, "EPS write of 0");
    reg_write(REGULARIZATION, 32'h0001_0000);
    reg_expect(REGULARIZATION, 1, "EPS write of 0 in bits 15:0");
    reg_write(REGULARIZATION, 32'h0000_1234);
    reg_write(ID, 32'hFFFF_FFFF);
    reg_write(STATUS, 32'hFFFF_FFFF);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, "unmapped address");
    end
    reg_expect(ID, ID_VALUE, "ID after writes");
    reg_expect(STATUS, 0, "STATUS after writes");
    reg_expect(CONTROL, 1, "CONTROL after unmapped writes");
    reg_expect(REGULARIZATION, 32'h1234, "EPS after unmapped writes");
    reg_expect(FINE_GAIN, 32'hFF, "FINE_GAIN after unmapped writes");
    reg_expect(MEDIUM_GAIN, 32'h78, "MEDIUM_GAIN after unmapped writes");

    // first frame on the committed set, forced transfer BUSY until its sof
    write_staging(SET_PAIR_A);
    write_update(SET_PAIR_A);
    reg_expect(CONTROL, set_field(SET_PAIR_A, 0), "CONTROL after update");
    step_off_edges();
    pix_rst_n = 1'b1;
    pix_release_time = $realtime;
    pix_idle_until(clock_after_release(0.0));
    reg_expect(STATUS, 1, "STATUS with the forced transfer waiting");
    pix_idle_until(clock_after_release(400.0));
    send_frame(IMG_REGISTER_A, 24, SET_PAIR_A);
    pix_idle(4 * 24);
    reg_expect(STATUS, 0, "STATUS after the first frame");

    // back-to-back writes, one update, BUSY until 2 to 3 clocks after the sof
    write_staging(SET_PAIR_B);
    write_update(SET_PAIR_B);
    begin
      realtime update_edge = access_edge;
      longint sof = first_clock_at(update_edge + 600.0);
      sof_time = clock_start(sof);
      f = frame_count;
      fork
        begin
          pix_idle_until(sof);
          send_frame(IMG_REGISTER_A, 24, SET_PAIR_B);
          pix_idle(4 * 24);
        end
        begin
          bit busy_seen_low = 1'b0;
          for (int i = 0; i < 40 && !busy_seen_low; i++) begin
            reg_read(STATUS, data);
            if (data[1]) fail("PENDING set with one update");
            if (access_edge < sof_time + 70.0 && !data[0])
              fail($sformatf("BUSY low %0.1f ns after the sof, before the acknowledge", access_edge - sof_time));
            if (access_edge > sof_time + 175.0 && data[0])
              fail($sformatf("BUSY still high %0.1f ns after the sof", access_edge - sof_time));
            busy_seen_low = !data[0];
          end
        end
      join
      wait_frame(f);
      expect_taken(f, SET_PAIR_B, "back-to-back update");
    end

    // second and third updates while one is in flight
    write_staging(SET_EPS1_STRONG);
    write_update(SET_EPS1_STRONG);
    reg_expect(STATUS, 1, "STATUS after one update");
    write_staging(SET_EPS1_LARGEST);
    write_update(SET_EPS1_LARGEST);
    reg_expect(STATUS, 3, "STATUS with an update pending");
    write_staging(SET_LARGEST);
    write_update(SET_LARGEST);
    reg_expect(STATUS, 3, "STATUS with an update renewed");
    send_frame(IMG_REGISTER_B, 28, SET_EPS1_STRONG);
    pix_idle(4 * 28);
    reg_expect(STATUS, 1, "STATUS with the pending update issued");
    send_frame(IMG_REGISTER_B, 28, SET_LARGEST);
    pix_idle(4 * 28);
    reg_expect(STATUS, 0, "STATUS after the pending update landed");

    // staging writes during a transfer do not reach the pixel domain
    write_staging(SET_PAIR_A);
    write_update(SET_PAIR_A);
    write_staging(SET_PAIR_B);
    reg_write(CONTROL, 1);
    send_frame(IMG_REGISTER_B, 28, SET_PAIR_A);
    pix_idle(4 * 28);
    send_frame(IMG_REGISTER_A, 24, SET_PAIR_A);
    pix_idle(4 * 24);
    expect_staging(SET_BYPASS_B, "staging after writes without update");
    reg_write(CONTROL, 3);
    send_frame(IMG_REGISTER_B, 28, SET_BYPASS_B);
    pix_idle(4 * 28);
    reg_write(CONTROL, 2);
    reg_expect(CONTROL, 0, "CONTROL after update with BYPASS 0");
    send_frame(IMG_REGISTER_B, 28, SET_PAIR_B);
    pix_idle(4 * 28);
    drain();

    // requests held high after cfg_ack: the update is performed once, so
    // PENDING stays clear and one transfer carries the set
    wait_not_busy();
    write_staging(SET_EPS1_STRONG);
    reg_access_held(1'b1, CONTROL, 32'(set_field(SET_EPS1_STRONG, 0)) | 32'h2, 5, data);
    reg_access_held(1'b0, STATUS, 0, 4, data);
    if (data !== 32'd1) fail($sformatf("STATUS %h after a held update, expected 1", data));
    reg_access_held(1'b0, FINE_GAIN, 0, 3, data);
    if (data !== 32'(set_field(SET_EPS1_STRONG, 2))) fail($sformatf("FINE_GAIN %h in a held read", data));
    send_frame(IMG_REGISTER_B, 28, SET_EPS1_STRONG);
    pix_idle(4 * 28);
    reg_expect(STATUS, 0, "STATUS after the frame of a held update");
    send_frame(IMG_REGISTER_A, 24, SET_EPS1_STRONG);
    pix_idle(4 * 24);
    reg_expect(STATUS, 0, "STATUS after a second frame");
    drain();

    // update edge against sof, from 1 clock after to 5 clocks before
    set_now = SET_EPS1_STRONG;
    for (int i = 0; i < 19; i++) begin
      int next = (set_now == SET_PAIR_A) ? SET_PAIR_B : SET_PAIR_A;
      wait_not_busy();
      write_staging(next);
      update_then_frame(IMG_REGISTER_A, 24, set_now, next, -1.0 + 0.35 * i + 0.05 * (seed % 4), f, offset);
      send_frame(IMG_REGISTER_A, 24, next);
      pix_idle(4 * 24);
      wait_frame(f + 1);
      $display("update %0.2f clocks before the sof: frame %0d ran on set %0d (%s)", offset, f,
               fr_taken[f], fr_taken[f] == next ? "new" : "old");
      set_now = next;
    end
    drain();
  endtask

  // TEST: PIXEL RESET

  task automatic test_pixel_reset();
    longint sof;
    int f;
    start_up(SET_PAIR_B);
    send_frame(IMG_REGISTER_B, 28, SET_PAIR_B);
    pix_idle(4 * 28);

    // reset in row 1 of the output, staging written during it, then an update
    // in the first register clock and a sof in the first pixel clock after it
    f = frame_count;
    send_frame(IMG_REGISTER_B, 28, SET_PAIR_B);
    pix_idle_until(fr_line[f][0] + 3 * 28 + D + 28 + 5);
    #(pix_period * 0.3);
    step_off_edges();
    assert_pix_reset();
    fork
      write_staging(SET_EPS1_STRONG);
      #(400.0);
    join
    step_off_edges();
    pix_rst_n = 1'b1;
    pix_release_time = $realtime;
    fork
      begin
        wait_until(next_reg_negedge(0) - 1.0);
        write_update(SET_EPS1_STRONG);
      end
      begin
        pix_idle_until(first_clock_at(pix_release_time));
        send_frame(IMG_REGISTER_B, 28, SET_EPS1_STRONG, -1, 1'b0);
      end
    join
    pix_idle(4 * 28);
    pix_idle_until(clock_after_release(0.0), 1'b0);
    send_frame(IMG_REGISTER_A, 24, SET_EPS1_STRONG);
    pix_idle(4 * 24);
    send_frame(IMG_REGISTER_B, 28, SET_EPS1_STRONG);
    pix_idle(4 * 28);

    // reset after the last pixels of a frame, update during it, sof in the
    // fourth clock after the release
    write_staging(SET_EPS1_LARGEST);
    f = frame_count;
    fork
      send_frame(IMG_REGISTER_B, 28, SET_EPS1_STRONG);
      begin
        wait (frame_count > f);
        wait (cycle >= fr_line[f][0] + 3 * 28 + 12 + 1);
        #(pix_period * 0.6);
        fork
          reset_pulse(1);
          begin
            wait (pix_rst_n == 1'b0);
            write_update(SET_EPS1_LARGEST);
          end
        join
      end
    join
    sof = first_clock_at(pix_release_time) + 3;
    pix_idle_until(sof);
    send_frame(IMG_REGISTER_A, 24, SET_EPS1_LARGEST, -1, 1'b0);
    pix_idle(4 * 24);
    send_frame(IMG_REGISTER_A, 24, SET_EPS1_LARGEST);
    pix_idle(4 * 24);

    // reset in row 0 of the output, orphan lines after the release, sof in
    // the first clock that begins 32 periods after it
    f = frame_count;
    fork
      send_frame(IMG_REGISTER_A, 24, SET_EPS1_LARGEST);
      begin
        wait (frame_count > f);
        wait (cycle >= fr_line[f][0] + 3 * 24 + D + 3);
        #(pix_period * 0.45);
        reset_pulse(1);
      end
    join
    sof = first_clock_at(pix_release_time + 32 * pix_period);
    pix_idle(2);
    for (int line = 0; line < 2; line++) begin
      for (int c = 0; c < 8; c++) begin
        @(negedge pix_clk);
        pix_in_valid = 1'b1;
        pix_in_data = 10'(rnd());
        pix_in_sof = 1'b0;
        pix_in_eol = (c == 7);
        pix_in_eof = (c == 7 && line == 1);
      end
      pix_idle(2);
    end
    pix_idle_until(sof);
    send_frame(IMG_REGISTER_B, 28, SET_EPS1_LARGEST);
    pix_idle(4 * 28);
    send_frame(IMG_REGISTER_A, 24, SET_EPS1_LARGEST);
    pix_idle(4 * 24);
    drain();
    expect_staging(SET_EPS1_LARGEST, "staging after pixel resets");
    reg_expect(STATUS, 0, "STATUS after pixel resets");
  endtask

  // TEST: REGISTER RESET

  task automatic test_register_reset();
    int f;
    logic [31:0] data;
    start_up(SET_PAIR_B);
    send_frame(IMG_REGISTER_B, 28, SET_PAIR_B);
    pix_idle(4 * 28);
    update_set(SET_EPS1_STRONG);
    send_frame(IMG_REGISTER_B, 28, SET_EPS1_STRONG);
    pix_idle(4 * 28);

    // reset in the input of a frame, with a write held through it
    f = frame_count;
    fork
      begin
        send_frame(IMG_REGISTER_B, 28, SET_EPS1_STRONG);
        pix_idle(4 * 28);
      end
      begin
        wait (frame_count > f);
        wait (cycle >= fr_line[f][0] + 60);
        #(pix_period * 0.2);
        fork
          reset_pulse(2, 200.0);
          begin
            @(negedge reg_clk);
            reg_access(1'b1, FINE_GAIN, 32'h21, data);
            if (access_edge_count - reg_release_count < 3 || access_edge_count - reg_release_count > 4)
              fail($sformatf("held write performed at edge %0d after the release",
                             access_edge_count - reg_release_count));
          end
        join
      end
    join
    pix_idle_until(first_clock_at(reg_release_time + 400.0), 1'b0);
    send_frame(IMG_REGISTER_A, 24, SET_RESET);
    pix_idle(4 * 24);
    send_frame(IMG_REGISTER_B, 28, SET_RESET);
    pix_idle(4 * 28);
    wait_frame(f);
    expect_taken(f, SET_EPS1_STRONG, "frame in progress at the register reset");
    reg_expect(CONTROL, 0, "CONTROL after register reset");
    reg_expect(REGULARIZATION, 256, "EPS after register reset");
    reg_expect(FINE_GAIN, 32'h21, "FINE_GAIN written through register reset");
    reg_expect(MEDIUM_GAIN, 64, "MEDIUM_GAIN after register reset");
    reg_expect(STATUS, 0, "STATUS after register reset");

    // reset in the output of a frame, read in the first register clock after
    update_set(SET_PAIR_A);
    send_frame(IMG_REGISTER_A, 24, SET_PAIR_A);
    pix_idle(4 * 24);
    f = frame_count;
    fork
      begin
        send_frame(IMG_REGISTER_B, 28, SET_PAIR_A);
        pix_idle(4 * 28);
      end
      begin
        wait (frame_count > f);
        wait (cycle >= fr_line[f][0] + 3 * 28 + D + 6);
        #(pix_period * 0.7);
        reset_pulse(2);
        reg_read(ID, data);
        if (data !== ID_VALUE) fail($sformatf("ID read %h after register reset", data));
        if (access_edge_count - reg_release_count < 3 || access_edge_count - reg_release_count > 4)
          fail($sformatf("read after the release performed at edge %0d", access_edge_count - reg_release_count));
      end
    join
    pix_idle_until(first_clock_at(reg_release_time + 400.0), 1'b0);
    send_frame(IMG_REGISTER_A, 24, SET_RESET);
    pix_idle(4 * 24);
    wait_frame(f);
    expect_taken(f, SET_PAIR_A, "frame in output at the register reset");

    // reset while cfg_ack is high; the request falls during the reset
    update_set(SET_PAIR_B);
    fork
      begin
        send_frame(IMG_REGISTER_A, 24, SET_PAIR_B);
        pix_idle(4 * 24);
      end
      begin
        @(negedge reg_clk);
        cfg_req = 1'b1;
        cfg_write = 1'b0;
        cfg_addr = STATUS;
        @(negedge reg_clk);
        if (cfg_ack !== 1'b1) fail("no cfg_ack before the reset");
        #(5.0);
        assert_reg_reset();
        @(negedge reg_clk);
        cfg_req = 1'b0;
        #(RESET_NS);
        step_off_edges();
        release_reg_reset();
        repeat (6) @(negedge reg_clk);
        if (cfg_ack !== 1'b0) fail("a request that fell during the reset was acknowledged");
      end
    join
    pix_idle_until(first_clock_at(reg_release_time + 400.0), 1'b0);
    send_frame(IMG_REGISTER_B, 28, SET_RESET);
    pix_idle(4 * 28);
    drain();
    expect_staging(SET_RESET, "staging after register reset");

    // scan_mode bypasses the synchronizer, so a read held through the reset
    // is performed at the first rising edge after the release
    update_set(SET_PAIR_A);
    send_frame(IMG_REGISTER_A, 24, SET_PAIR_A);
    pix_idle(4 * 24);
    scan_mode = 1'b1;
    @(negedge reg_clk);
    #(5.0);
    assert_reg_reset();
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = ID;
    #(RESET_NS);
    @(negedge reg_clk);
    #(5.0);
    release_reg_reset();
    reg_quiet = 1'b0;
    @(negedge reg_clk);
    if (cfg_ack !== 1'b1 || cfg_rdata !== ID_VALUE)
      fail($sformatf("scan_mode: cfg_ack %b cfg_rdata %h at the first edge after the release", cfg_ack, cfg_rdata));
    cfg_req = 1'b0;
    reg_idle_inputs();
    @(negedge reg_clk);
    if (cfg_ack !== 1'b0) fail("scan_mode: cfg_ack stays high after the request fell");
    scan_mode = 1'b0;
    pix_idle_until(first_clock_at(reg_release_time + 400.0), 1'b0);
    send_frame(IMG_REGISTER_B, 28, SET_RESET);
    pix_idle(4 * 28);
    drain();
    expect_staging(SET_RESET, "staging after register reset in scan_mode");
  endtask

  // TEST: RESET SWEEP

  // kind 1 pixel, 2 register, 3 both; step in pixel clocks after the edge E
  // of an update whose frame would take it at its sof.
  task automatic reset_during_transfer(int kind, int step, int old_set, int new_set);
    realtime raise, update_edge, assertion;
    longint sof, next_sof;
    int f;
    int after = (kind == 1) ? new_set : SET_RESET;
    logic [31:0] unused;
    real phase = 0.6 + real'(rnd() % 1000) / 1000.0 * (pix_period - 1.2);
    wait_not_busy();
    write_staging(new_set);
    raise = next_reg_negedge(2);
    update_edge = raise + reg_period / 2.0;
    sof = first_clock_at(update_edge + 4.0 * pix_period);
    assertion = update_edge + step * pix_period + phase;
    f = frame_count;
    fork
      begin
        wait_until(raise - 1.0);
        reg_access(1'b1, CONTROL, 32'(set_field(new_set, 0)) | 32'h2, unused, 1'b1);
      end
      begin
        pix_idle_until(sof);
        if (kind == 2) send_frame(IMG_REGISTER_A, 24, old_set, new_set);
        else send_frame(IMG_REGISTER_A, 24, new_set, -1, 1'b0);
        pix_idle(4 * 24);
      end
      begin
        wait_until(assertion);
        reset_pulse(kind);
      end
    join
    next_sof = first_clock_at((kind[0] ? pix_release_time : reg_release_time) + 64 * pix_period + 400.0);
    pix_idle_until(next_sof, 1'b0);
    send_frame(IMG_REGISTER_A, 24, after);
    pix_idle(4 * 24);
    send_frame(IMG_REGISTER_A, 24, after);
    pix_idle(4 * 24);
    wait_frame(f + 2);
    $display("reset kind %0d at clock %0d after the update: frame %0d %s, frame %0d on set %0d",
             kind, step, f, fr_done[f] ? $sformatf("on set %0d", fr_taken[f]) : "dropped", f + 1, fr_taken[f + 1]);
    expect_taken(f + 1, after, $sformatf("reset kind %0d at clock %0d of a transfer", kind, step));
    if (kind == 1) expect_staging(new_set, "staging after pixel reset");
    else expect_staging(SET_RESET, "staging after register reset");
  endtask

  task automatic test_reset_sweep();
    int live = SET_PAIR_B;
    int choices[4] = '{SET_PAIR_A, SET_EPS1_STRONG, SET_PAIR_B, SET_BYPASS};
    start_up(live);
    send_frame(IMG_REGISTER_A, 24, live);
    pix_idle(4 * 24);
    for (int step = -2; step <= 17; step++)
      for (int kind = 1; kind <= 3; kind++) begin
        int next;
        if (step < 0 && kind != 1) continue;
        do next = choices[rnd() % 4]; while (next == live);
        reset_during_transfer(kind, step, live, next);
        live = (kind == 1) ? next : SET_RESET;
      end

    // resets at random points of running traffic
    for (int i = 0; i < 8; i++) begin
      int kind = rnd_range(1, 3);
      int img = IMG_REGISTER_A + int'(rnd() % 2);
      int period = img_w(img) + 16;
      int f = frame_count;
      int next;
      do next = choices[rnd() % 4]; while (next == live);
      update_set(next);
      live = next;
      fork
        begin
          send_frame(img, period, live);
          pix_idle(4 * period);
        end
        begin
          wait (frame_count > f);
          #(real'(rnd_range(1, (img_h(img) + 3) * period + D)) * pix_period + real'(rnd() % 1000) / 100.0);
          reset_pulse(kind);
        end
      join
      pix_idle_until(first_clock_at((kind[0] ? pix_release_time : reg_release_time) + 64 * pix_period + 400.0), 1'b0);
      if (kind != 1) live = SET_RESET;
      send_frame(IMG_REGISTER_B, 28, live);
      pix_idle(4 * 28);
      wait_frame(f + 1);
      expect_taken(f + 1, live, $sformatf("random reset kind %0d", kind));
    end
    drain();
  endtask

  // TEST: RANDOM

  task automatic test_random();
    int live = rnd_range(0, set_count - 1);
    int skip = 1;                       // BUSY until the first sof takes the forced transfer
    start_up(live);
    for (int i = 0; i < 14; i++) begin
      int img = rnd_range(random_first, random_end - 1);
      int w = img_w(img);
      int period = w + 16 + (rnd() % 3 == 0 ? rnd_range(0, 200) : rnd_range(0, 12));
      int mode = skip ? 0 : rnd_range(0, 3);
      int next, second, f;
      real offset;
      do next = rnd_range(0, set_count - 1); while (next == live);
      skip = 0;
      case (mode)
        0: begin
          send_frame(img, period, live);
        end
        1: begin
          update_set(next);
          live = next;
          send_frame(img, period, live);
        end
        2: begin
          wait_not_busy();
          write_staging(next);
          update_then_frame(img, period, live, next, real'(rnd_range(-10, 50)) / 10.0, f, offset);
          live = next;
          skip = 1;
        end
        default: begin
          do second = rnd_range(0, set_count - 1); while (second == next);
          update_set(next);
          write_staging(second);
          write_update(second);
          send_frame(img, period, next);
          live = second;
          skip = 1;
        end
      endcase
      if (mode != 2) pix_idle(4 * period + rnd_range(0, period));
    end
    drain();
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", pix_period));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    foreach (test[i]) rng_state = (rng_state ^ test[i]) * 32'h0100_0193;
    if (rng_state == 0) rng_state = 1;
    void'(rnd());
    reg_phase = 1.0 + real'(rnd() % 37000) / 1000.0;

    $readmemh("tests/cases/images.hex", image_table);
    $readmemh("tests/cases/sets.hex", set_table);
    $readmemh("tests/cases/expected_index.hex", expected_index);
    $readmemh("tests/cases/pixels_in.hex", pixels_in);
    $readmemh("tests/cases/pixels_out.hex", pixels_out);
    image_count = int'(image_table[0]);
    random_first = int'(image_table[1]);
    random_end = int'(image_table[2]);
    set_count = int'(set_table[0]);
    if (image_count <= IMG_OFFSET_STEPS || set_count <= SET_EPS1_LARGEST) begin
      fail("case files missing or short");
      finish_run();
    end

    fork
      forever #(pix_period / 2.0) pix_clk = ~pix_clk;
      begin
        #(reg_phase);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(WATCHDOG_NS);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    reg_idle_inputs();
    drive_idle();
    #(0.1);
    pix_check = 1'b1;
    reg_check = 1'b1;
    $display("test %s seed %0d pixel period %0.3f ns register clock phase %0.3f ns",
             test, seed, pix_period, reg_phase);

    case (test)
      "workload":       test_workload();
      "borders":        test_borders();
      "period":         test_period();
      "images":         test_images();
      "registers":      test_registers();
      "pixel_reset":    test_pixel_reset();
      "register_reset": test_register_reset();
      "reset_sweep":    test_reset_sweep();
      "random":         test_random();
      default:          fail($sformatf("unknown test %s", test));
    endcase

    for (int f = 0; f < frame_count; f++)
      if (fr_expect[f] && !fr_done[f] && !fr_cancelled[f])
        fail($sformatf("frame %0d never completed", f));
    $display("%0d frames, %0d pixel clocks", frame_count, cycle);
    finish_run();
  end

endmodule
