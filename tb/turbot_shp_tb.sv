// ----------------------------------------------------------------------
// turbot_shp_tb.sv   Self-checking top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module turbot_shp_tb;

  // ----------------------------------------------------------------------
  // Sizes and constants
  // ----------------------------------------------------------------------

  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECT_DEPTH   = 1 << 16;
  localparam int FRAME_DEPTH    = 1024;
  localparam int EVENT_DEPTH    = 256;
  localparam int COUNTER_DEPTH  = 256;
  localparam int SPAN_DEPTH     = 64;
  localparam int ERROR_LIMIT    = 20;
  localparam int WINDOW_DEPTH   = 8;

  localparam int          FRAME_SLOT       = 112;       // 48 frame cycles and the 64-cycle wait
  localparam int          FRAME_FOLLOW     = 49;        // the edge after the one that executes a frame
  localparam int          RING_RESET_EDGES = 2;
  localparam longint      CODA_LIMIT_PS    = 400_000_000;
  localparam logic [31:0] ID_VALUE         = 32'h5348_5001;
  localparam logic [14:0] ADDR_ID          = 15'h4000;
  localparam logic [14:0] ADDR_CONTROL     = 15'h4001;
  localparam logic [14:0] ADDR_STATUS      = 15'h4002;
  localparam logic [10:0] CFG_PARAM        = 11'h000;
  localparam logic [10:0] CFG_STATUS       = 11'h001;
  localparam logic [10:0] CFG_RETIRED      = 11'h004;
  localparam logic [10:0] CFG_PAIRS        = 11'h005;
  localparam logic [14:0] ADDR_CLOCK_LOSS  = 15'h4008;

  localparam logic [1:0] STATUS_NONE  = 2'b00;
  localparam logic [1:0] STATUS_OK    = 2'b01;
  localparam logic [1:0] STATUS_ERROR = 2'b10;
  localparam logic [1:0] STATUS_BUSY  = 2'b11;

  // Response checks 0 to 4 are those of ring.hex; the others belong to frames this bench adds.
  localparam logic [3:0] CHECK_NONE     = 4'd0;
  localparam logic [3:0] CHECK_OK       = 4'd1;
  localparam logic [3:0] CHECK_DATA     = 4'd2;
  localparam logic [3:0] CHECK_ERROR    = 4'd3;
  localparam logic [3:0] CHECK_DROPS    = 4'd4;
  localparam logic [3:0] CHECK_SETTLED  = 4'd8;       // ok or error, never busy
  localparam logic [3:0] CHECK_MASKED   = 4'd9;       // ok, (data & low) == high
  localparam logic [3:0] CHECK_RETIRED  = 4'd10;      // ok, data kept for the rate
  localparam logic [3:0] CHECK_STARTED  = 4'd11;      // ok, out of reset with its strobe seen
  localparam logic [3:0] CHECK_BUSY     = 4'd12;      // busy and 0, for a frame followed at once

  localparam int EVENT_STOP         = 1;
  localparam int EVENT_START        = 2;
  localparam int EVENT_READY_LOW    = 3;
  localparam int EVENT_READY_HIGH   = 4;
  localparam int EVENT_PIN_RESET    = 5;
  localparam int EVENT_END          = 6;
  localparam int EVENT_WINDOW_START = 7;
  localparam int EVENT_WINDOW_END   = 8;

  // ----------------------------------------------------------------------
  // Run settings and errors
  // ----------------------------------------------------------------------

  string test_name  = "workload";
  string case_dir   = "";
  real   period_ns  = 10.0;
  bit    loaded     = 1'b0;

  // clocks.hex order: clk_core, clk_fe0 to clk_fe3, clk_ring
  longint period_ps [6] = '{default: 0};
  longint phase_ps  [6] = '{default: 0};

  int unsigned errors        = 0;
  int unsigned record_errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 3 * ERROR_LIMIT)
      $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  // Record faults tend to come in runs, so only the first few are printed.
  function automatic void fail_record(string message);
    record_errors++;
    if (record_errors <= ERROR_LIMIT)
      fail(message);
    else
      errors++;
  endfunction

  function automatic bit file_exists(string file_name);
    int descriptor;
    descriptor = $fopen(file_name, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // Exact waits on the picosecond grid: every delay is a whole number of picoseconds.
  task automatic wait_until(inout longint now_ps, input longint target_ps);
    if (target_ps > now_ps)
      #(real'(target_ps - now_ps) / 1000.0);
    now_ps = target_ps;
  endtask

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_n    = 1'b1;
  wire         clk_fe0;
  wire         clk_fe1;
  wire         clk_fe2;
  wire         clk_fe3;
  wire  [67:0] fe0_drive;
  wire  [67:0] fe1_drive;
  wire  [67:0] fe2_drive;
  wire  [67:0] fe3_drive;
  wire         up_valid;
  wire  [63:0] up_data;
  logic        up_ready   = 1'b1;
  logic        ring_in    = 1'b0;
  logic        ring_frame = 1'b0;
  wire         ring_out;
  wire  [19:0] scan_out;

  turbot_shp dut (
    .clk_core    (clk_core),
    .clk_fe0     (clk_fe0),
    .clk_fe1     (clk_fe1),
    .clk_fe2     (clk_fe2),
    .clk_fe3     (clk_fe3),
    .clk_ring    (clk_ring),
    .rst_n       (rst_n),
    .fe0_epoch   (fe0_drive[67]),
    .fe0_p_valid (fe0_drive[66]),
    .fe0_n_valid (fe0_drive[65]),
    .fe0_p_word  (fe0_drive[63:32]),
    .fe0_n_word  (fe0_drive[31:0]),
    .fe1_epoch   (fe1_drive[67]),
    .fe1_p_valid (fe1_drive[66]),
    .fe1_n_valid (fe1_drive[65]),
    .fe1_p_word  (fe1_drive[63:32]),
    .fe1_n_word  (fe1_drive[31:0]),
    .fe2_epoch   (fe2_drive[67]),
    .fe2_p_valid (fe2_drive[66]),
    .fe2_n_valid (fe2_drive[65]),
    .fe2_p_word  (fe2_drive[63:32]),
    .fe2_n_word  (fe2_drive[31:0]),
    .fe3_epoch   (fe3_drive[67]),
    .fe3_p_valid (fe3_drive[66]),
    .fe3_n_valid (fe3_drive[65]),
    .fe3_p_word  (fe3_drive[63:32]),
    .fe3_n_word  (fe3_drive[31:0]),
    .up_valid    (up_valid),
    .up_data     (up_data),
    .up_ready    (up_ready),
    .ring_in     (ring_in),
    .ring_frame  (ring_frame),
    .ring_out    (ring_out),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------

  logic [63:0]  clock_lines   [0:5];
  logic [63:0]  event_lines   [0:EVENT_DEPTH-1];
  logic [147:0] frame_lines   [0:FRAME_DEPTH-1];
  logic [67:0]  expect_lines  [0:EXPECT_DEPTH-1];
  longint       issue_cycle   [0:EXPECT_DEPTH-1];
  logic [63:0]  count_line    [0:0];
  logic [79:0]  counter_lines [0:COUNTER_DEPTH-1];
  logic [63:0]  span_lines    [0:SPAN_DEPTH-1];

  int unsigned event_count   = 0;
  int unsigned expect_total  = 0;
  int unsigned expect_must   = 0;
  int unsigned counter_count = 0;
  int unsigned span_count    = 0;

  string required_files [4] = '{"clocks.hex", "events.hex", "expect.hex", "expect_count.hex"};

  function automatic string missing_file();
    foreach (required_files[index])
      if (!file_exists({case_dir, "/", required_files[index]}))
        return required_files[index];
    return "";
  endfunction

  task automatic load_case();
    string file_name;
    for (int index = 0; index < EVENT_DEPTH; index++)
      event_lines[index] = '0;
    for (int index = 0; index < FRAME_DEPTH; index++)
      frame_lines[index] = '0;
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expect_lines[index] = '0;
      issue_cycle[index]  = -1;
    end
    for (int index = 0; index < COUNTER_DEPTH; index++)
      counter_lines[index] = '0;
    count_line[0] = '0;
    for (int index = 0; index < SPAN_DEPTH; index++)
      span_lines[index] = '0;

    file_name = {case_dir, "/clocks.hex"};
    $readmemh(file_name, clock_lines);
    for (int index = 0; index < 6; index++) begin
      period_ps[index] = longint'(clock_lines[index][63:32]);
      phase_ps[index]  = longint'(clock_lines[index][31:0]);
    end

    file_name = {case_dir, "/events.hex"};
    $readmemh(file_name, event_lines);
    while (event_count < EVENT_DEPTH && event_lines[event_count][31:24] != 8'd0)
      event_count++;

    file_name = {case_dir, "/ring.hex"};
    if (file_exists(file_name))
      $readmemh(file_name, frame_lines);

    file_name = {case_dir, "/expect_count.hex"};
    $readmemh(file_name, count_line);
    expect_total = count_line[0][63:32];
    expect_must  = count_line[0][31:0];
    file_name = {case_dir, "/expect.hex"};
    if (expect_total != 0)
      $readmemh(file_name, expect_lines);
    if (expect_total > EXPECT_DEPTH)
      fail($sformatf("%0d expected records, the bench holds %0d", expect_total, EXPECT_DEPTH));

    file_name = {case_dir, "/counters.hex"};
    if (file_exists(file_name))
      $readmemh(file_name, counter_lines);
    while (counter_count < COUNTER_DEPTH && counter_lines[counter_count] != '0)
      counter_count++;

    file_name = {case_dir, "/spans.hex"};
    if (file_exists(file_name))
      $readmemh(file_name, span_lines);
    while (span_count < SPAN_DEPTH && span_lines[span_count] != '0)
      span_count++;
  endtask

  // ----------------------------------------------------------------------
  // Core and ring clocks
  // ----------------------------------------------------------------------

  longint unsigned ring_edges = 0;

  initial begin : core_clock
    longint now_ps = 0;
    longint cycle  = 0;
    wait (loaded);
    forever begin
      wait_until(now_ps, phase_ps[0] + cycle * period_ps[0]);
      clk_core = 1'b1;
      wait_until(now_ps, phase_ps[0] + cycle * period_ps[0] + period_ps[0] / 2);
      clk_core = 1'b0;
      cycle++;
    end
  end

  initial begin : ring_clock
    longint now_ps = 0;
    longint cycle  = 0;
    wait (loaded);
    forever begin
      wait_until(now_ps, phase_ps[5] + cycle * period_ps[5]);
      clk_ring = 1'b1;
      wait_until(now_ps, phase_ps[5] + cycle * period_ps[5] + period_ps[5] / 2);
      clk_ring = 1'b0;
      cycle++;
    end
  end

  always @(posedge clk_ring)
    ring_edges <= ring_edges + 1;

  // ----------------------------------------------------------------------
  // Sensor clocks and streams
  // ----------------------------------------------------------------------

  // Stop and restart times per sensor, in ps: the clock runs at grid edge t unless a stop at or
  // before t has no restart at or before t.
  longint stop_times  [4][$];
  longint start_times [4][$];

  // First grid edge after the last restart of each sensor, and its first strobe after that edge
  longint stopped_ps      [4] = '{-1, -1, -1, -1};
  longint restart_edge_ps [4] = '{-1, -1, -1, -1};
  longint return_strobe   [4] = '{-1, -1, -1, -1};
  logic [31:0] return_status [4] = '{default: '1};

  function automatic bit fe_running(int sensor, longint time_ps);
    bit running = 1'b1;
    foreach (stop_times[sensor][index]) begin
      if (stop_times[sensor][index] <= time_ps)
        running = 1'b0;
      if (index < start_times[sensor].size() && start_times[sensor][index] <= time_ps)
        running = 1'b1;
    end
    return running;
  endfunction

  bit strobe_seen [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  // After the case, a sensor may replay its lines from its first strobe on (see hold_every_sensor).
  localparam int REPLAY_LINES    = 1200;
  longint        replay_start_ps = -1;

  // Line k of feN.hex is applied at the falling grid edge before grid edge k, running or not.
  for (genvar n = 0; n < 4; n++) begin : g_sensor
    logic        clk   = 1'b0;
    logic [67:0] drive = '0;
    logic [67:0] stimulus [0:STIMULUS_DEPTH-1];
    longint unsigned edges = 0;
    int          strobe_line = -1;

    initial begin : stream
      string  file_name;
      longint now_ps = 0;
      longint cycle  = 0;
      longint rise_ps;
      for (int index = 0; index < STIMULUS_DEPTH; index++)
        stimulus[index] = '0;
      wait (loaded);
      file_name = $sformatf("%s/fe%0d.hex", case_dir, n);
      if (file_exists(file_name))
        $readmemh(file_name, stimulus);
      for (int index = STIMULUS_DEPTH - REPLAY_LINES - 1; index >= 0; index--)
        if (stimulus[index][67])
          strobe_line = index;
      drive = stimulus[0];
      forever begin
        rise_ps = phase_ps[1+n] + cycle * period_ps[1+n];
        wait_until(now_ps, rise_ps);
        if (fe_running(n, rise_ps))
          clk = 1'b1;
        wait_until(now_ps, rise_ps + period_ps[1+n] / 2);
        clk   = 1'b0;
        cycle++;
        rise_ps = phase_ps[1+n] + cycle * period_ps[1+n];
        if (replay_start_ps >= 0 && rise_ps >= replay_start_ps && strobe_line >= 0) begin
          // Assigned apart from its declaration: an initializer in a static block runs only once
          longint replay;
          replay = (rise_ps - replay_start_ps) / period_ps[1+n];
          drive  = (replay < REPLAY_LINES) ? stimulus[strobe_line + int'(replay)] : '0;
        end else
          drive = (cycle < STIMULUS_DEPTH) ? stimulus[cycle] : '0;
      end
    end

    always @(posedge clk) begin
      edges <= edges + 1;
      if (drive[67])
        strobe_seen[n] = 1'b1;
    end
  end

  assign clk_fe0   = g_sensor[0].clk;
  assign clk_fe1   = g_sensor[1].clk;
  assign clk_fe2   = g_sensor[2].clk;
  assign clk_fe3   = g_sensor[3].clk;
  assign fe0_drive = g_sensor[0].drive;
  assign fe1_drive = g_sensor[1].drive;
  assign fe2_drive = g_sensor[2].drive;
  assign fe3_drive = g_sensor[3].drive;

  // ----------------------------------------------------------------------
  // Pin reset
  // ----------------------------------------------------------------------

  int unsigned pin_resets        = 0;
  longint      ring_release_edge = 0;
  bit          reset_acted  = 1'b0;
  bit          quiet_output = 1'b0;

  always @(posedge clk_core)
    if (!rst_n)
      reset_acted <= 1'b1;

  // A record needs clusters accepted after a strobe, so none may leave before the first strobe.
  always @(posedge clk_core)
    if (quiet_output && (strobe_seen[0] || strobe_seen[1] || strobe_seen[2] || strobe_seen[3]))
      quiet_output <= 1'b0;

  task automatic pin_reset(longint length_ps);
    longint now_ps = 0;
    rst_n = 1'b0;
    pin_resets++;
    wait_until(now_ps, length_ps);
    rst_n             = 1'b1;
    quiet_output      = 1'b1;
    ring_release_edge = first_ring_edge_from(longint'($realtime * 1000.0)) + RING_RESET_EDGES;
    for (int n = 0; n < 4; n++)
      strobe_seen[n] = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Ring master
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] start;
    logic [47:0] command;
    logic [3:0]  check;
    logic [31:0] low;
    logic [31:0] high;
    logic        added;
  } frame_t;

  frame_t frames [$];

  function automatic string frame_text(frame_t frame);
    string text;
    text = $sformatf("%04h at ring edge %0d", frame.command[46:32], frame.start);
    if (frame.added)
      text = {text, " (bench)"};
    return frame.command[47] ? {"write ", text} : {"read ", text};
  endfunction

  function automatic longint ring_edge_ps(longint index);
    return phase_ps[5] + index * period_ps[5];
  endfunction

  function automatic longint first_ring_edge_from(longint time_ps);
    if (time_ps <= phase_ps[5])
      return 0;
    return (time_ps - phase_ps[5] + period_ps[5] - 1) / period_ps[5];
  endfunction

  // The first free slot of FRAME_SLOT cycles starting at or after earliest, or -1 past latest.
  function automatic longint free_slot(longint earliest, longint latest);
    longint start = earliest;
    bit     moved = 1'b1;
    while (moved) begin
      moved = 1'b0;
      foreach (frames[index])
        if (start < longint'(frames[index].start) + FRAME_SLOT &&
            longint'(frames[index].start) < start + FRAME_SLOT) begin
          start = longint'(frames[index].start) + FRAME_SLOT;
          moved = 1'b1;
        end
    end
    return start <= latest ? start : -1;
  endfunction

  function automatic void add_frame(longint earliest, longint latest, logic [47:0] command, logic [3:0] check,
                                    logic [31:0] low, logic [31:0] high, string purpose);
    longint start;
    frame_t frame;
    int     place;
    foreach (frames[index])
      if (!frames[index].added && longint'(frames[index].start) == earliest && earliest == latest)
        return;
    start = free_slot(earliest, latest);
    if (start < 0) begin
      if (latest >= earliest)
        $display("NOTE: no free ring slot for %s between edges %0d and %0d, check skipped", purpose, earliest, latest);
      return;
    end
    frame = '{start: 32'(start), command: command, check: check, low: low, high: high, added: 1'b1};
    place = frames.size();
    foreach (frames[index])
      if (place == frames.size() && longint'(frames[index].start) > start)
        place = index;
    frames.insert(place, frame);
  endfunction

  function automatic logic [14:0] sensor_address(int sensor, logic [10:0] cfg_address);
    return {1'b0, 2'(sensor), 1'b0, cfg_address};
  endfunction

  int unsigned drop_sum        = 0;
  int unsigned frames_judged   = 0;
  logic [31:0] retired_first   = '0;
  logic [31:0] retired_last    = '0;
  longint      retired_edges [2] = '{0, 0};
  int unsigned retired_reads   = 0;
  bit          ring_done       = 1'b0;

  function automatic void judge(frame_t frame, logic [47:0] response, longint idle_cycles);
    logic [1:0]  status = response[47:46];
    logic [31:0] data   = response[31:0];
    string       what   = frame_text(frame);
    frames_judged++;
    if (response[45:32] != '0)
      fail($sformatf("response to %s: bits 45:32 are %h", what, response[45:32]));
    if (status == STATUS_BUSY && frame.check != CHECK_BUSY)
      fail($sformatf("response to %s: busy after %0d idle ring cycles", what, idle_cycles));
    if (frame.command[47] && data != '0)
      fail($sformatf("response to %s: data %h, expected 0", what, data));
    case (frame.check)
      CHECK_NONE: ;
      CHECK_OK:
        if (status != STATUS_OK)
          fail($sformatf("response to %s: status %b, expected ok", what, status));
      CHECK_DATA, CHECK_DROPS: begin
        if (status != STATUS_OK || data < frame.low || data > frame.high)
          fail($sformatf("response to %s: status %b data %0d (%h), expected ok and %0d to %0d",
                         what, status, data, data, frame.low, frame.high));
        if (frame.check == CHECK_DROPS)
          drop_sum += data;
      end
      CHECK_ERROR:
        if (status != STATUS_ERROR)
          fail($sformatf("response to %s: status %b, expected error", what, status));
      CHECK_SETTLED:
        if (status != STATUS_OK && status != STATUS_ERROR)
          fail($sformatf("response to %s: status %b, expected ok or error", what, status));
      CHECK_MASKED:
        if (status != STATUS_OK || (data & frame.low) != frame.high)
          fail($sformatf("response to %s: status %b data %h, expected ok and %h under mask %h",
                         what, status, data, frame.high, frame.low));
      CHECK_STARTED: begin
        return_status[frame.command[45:44]] = status == STATUS_OK ? data : '1;
        if (status != STATUS_OK || data[1:0] != 2'b10)
          fail($sformatf("response to %s: status %b data %h, expected ok, strobe seen and out of reset",
                         what, status, data));
      end
      CHECK_BUSY:
        if (status != STATUS_BUSY || response[45:0] != '0)
          fail($sformatf("response to %s, read by the frame that follows at once: status %b bits 45:0 %h, %s",
                         what, status, response[45:0], "expected busy and 0"));
      CHECK_RETIRED:
        if (status != STATUS_OK)
          fail($sformatf("response to %s: status %b, expected ok", what, status));
        else begin
          if (retired_reads == 0)
            retired_first = data;
          retired_last = data;
          retired_reads++;
        end
      default:
        fail($sformatf("%s has unknown check %0d", what, frame.check));
    endcase
  endfunction

  // Soft reset of every sensor at once: after the output buffer has drained, nothing may leave.
  bit          all_held         = 1'b0;
  bit          all_held_watch   = 1'b0;
  int unsigned all_held_cycles  = 0;
  int unsigned all_held_checked = 0;

  function automatic void executed(frame_t frame);
    if (frame.command[47] && frame.command[46:32] == ADDR_CONTROL) begin
      all_held_watch  = frame.command[3:0] == 4'hF;
      all_held        = 1'b0;
      all_held_cycles = 0;
    end
    if (frame.check == CHECK_RETIRED)
      retired_edges[retired_reads == 0 ? 0 : 1] = longint'(g_sensor[0].edges);
  endfunction

  // Each frame is driven at the falling edges before its sampling edges, and the response to the
  // last accepted frame comes back on ring_out in the same cycles. A frame that a pin reset
  // touches, or that starts before the ring leaves reset, is not accepted and its response is
  // not judged; the first accepted frame after a reset must answer with status none.
  frame_t      ring_last;
  bit          ring_have_last    = 1'b0;
  int unsigned ring_last_resets  = 0;
  int unsigned ring_next         = 0;

  task automatic play_ring();
    logic [47:0] response;
    ring_done = 1'b0;
    while (ring_next < frames.size()) begin
      frame_t      frame = frames[ring_next];
      int unsigned resets_at_start;
      bit          disturbed;
      while (ring_edges < longint'(frame.start))
        @(negedge clk_ring);
      if (ring_edges > longint'(frame.start))
        fail($sformatf("%s starts late, at edge %0d", frame_text(frame), ring_edges));
      resets_at_start = pin_resets;
      disturbed       = !rst_n || longint'(frame.start) < ring_release_edge;
      ring_frame      = 1'b1;
      ring_in         = frame.command[47];
      for (int bit_index = 46; bit_index >= 0; bit_index--) begin
        @(negedge clk_ring);
        response[bit_index+1] = ring_out;
        ring_in               = frame.command[bit_index];
        disturbed            |= !rst_n;
      end
      @(negedge clk_ring);
      response[0] = ring_out;
      ring_frame  = 1'b0;
      ring_in     = 1'b0;
      @(posedge clk_ring);
      disturbed |= !rst_n || pin_resets != resets_at_start;
      if (!disturbed) begin
        if (ring_have_last && ring_last_resets == resets_at_start)
          judge(ring_last, response, longint'(frame.start) - longint'(ring_last.start) - 48);
        else if (response[47:46] != STATUS_NONE)
          fail($sformatf("response to %s, the first accepted frame after reset: status %b, expected none",
                         frame_text(frame), response[47:46]));
        executed(frame);
        ring_last        = frame;
        ring_have_last   = 1'b1;
        ring_last_resets = resets_at_start;
      end
      ring_next++;
    end
    ring_done = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Uplink monitor
  // ----------------------------------------------------------------------

  int unsigned received          = 0;
  int unsigned expect_index      = 0;
  int unsigned optional_missing  = 0;
  int unsigned required_missing  = 0;
  int unsigned received_sensor [4] = '{0, 0, 0, 0};
  int unsigned matched_sensor  [4] = '{0, 0, 0, 0};
  int unsigned wrong_sensor    [4] = '{0, 0, 0, 0};
  int unsigned missing_sensor  [4] = '{0, 0, 0, 0};
  int unsigned matched_after   [4] = '{0, 0, 0, 0};
  int unsigned optional_sensor [4] = '{0, 0, 0, 0};
  bit          stall_pending     = 1'b0;
  logic [63:0] stall_data        = '0;
  int unsigned stall_resets      = 0;
  bit          ready_request     = 1'b1;
  bit          window_open       = 1'b0;
  longint      window_cycles     = 0;
  longint      window_transfers  = 0;
  longint      core_cycles       = 0;

  function automatic string record_text(logic [63:0] record);
    return $sformatf("%016h (sensor %0d, epoch %0d, n time %0d)", record, record[63:62], record[61:55], record[54:41]);
  endfunction

  // Matches after a clock's restart count apart, for the stop and restart report
  function automatic void count_match(logic [1:0] sensor);
    matched_sensor[sensor]++;
    if (restart_edge_ps[sensor] >= 0 && longint'($realtime * 1000.0) > restart_edge_ps[sensor])
      matched_after[sensor]++;
  endfunction

  // Issued records are the class 0 records and some class 1 records, in file order. After a
  // mismatch the check resumes behind the issued record, so that each fault is reported once.
  function automatic void take_record(logic [63:0] record);
    int unsigned index = expect_index;
    int unsigned skipped_required = 0;
    received_sensor[record[63:62]]++;
    while (index < expect_total && expect_lines[index][63:0] !== record) begin
      if (expect_lines[index][67:64] == 4'd0)
        skipped_required++;
      index++;
    end
    if (index < expect_total && skipped_required == 0) begin
      optional_missing += index - expect_index;
      for (int line = expect_index; line < index; line++)
        optional_sensor[expect_lines[line][63:62]]++;
      issue_cycle[index] = core_cycles;
      expect_index = index + 1;
      count_match(record[63:62]);
    end else if (index < expect_total) begin
      fail_record($sformatf("record %0d is %s, expected %s; %0d required records skipped", received,
                            record_text(record), record_text(expect_lines[expect_index][63:0]), skipped_required));
      required_missing += skipped_required;
      for (int line = expect_index; line < index; line++)
        if (expect_lines[line][67:64] == 4'd0)
          missing_sensor[expect_lines[line][63:62]]++;
      expect_index = index + 1;
      count_match(record[63:62]);
    end else if (expect_index >= expect_total) begin
      fail_record($sformatf("record %0d %s beyond the %0d expected", received, record_text(record), expect_total));
      wrong_sensor[record[63:62]]++;
    end else begin
      fail_record($sformatf("record %0d %s is not expected at or after %s", received, record_text(record),
                            record_text(expect_lines[expect_index][63:0])));
      wrong_sensor[record[63:62]]++;
    end
    received++;
  endfunction

  always @(posedge clk_core) begin
    core_cycles++;
    if (reset_acted) begin
      if ($isunknown(up_valid))
        fail("up_valid unknown after reset");
      else if (up_valid && $isunknown(up_data))
        fail("up_data unknown while up_valid is high");
    end
    if (rst_n && stall_pending && stall_resets == pin_resets) begin
      if (!up_valid)
        fail("up_valid fell before up_ready");
      else if (up_data !== stall_data)
        fail($sformatf("up_data changed from %016h to %016h while stalled", stall_data, up_data));
    end
    if (up_valid === 1'b1 && reset_acted && (!rst_n || quiet_output))
      fail("record offered during pin reset or before the first strobe after it");
    if (up_valid === 1'b1 && all_held) begin
      fail("record offered while every sensor is held in soft reset");
      all_held = 1'b0;
    end
    if (all_held_watch && !all_held && up_ready && !up_valid) begin
      all_held_cycles++;
      if (all_held_cycles >= 64) begin
        all_held = 1'b1;
        all_held_checked++;
      end
    end else if (all_held_watch && up_valid)
      all_held_cycles = 0;
    if (window_open) begin
      window_cycles++;
      if (rst_n && up_valid === 1'b1 && up_ready)
        window_transfers++;
    end
    if (rst_n && up_valid === 1'b1 && up_ready)
      take_record(up_data);
    stall_pending = rst_n && up_valid === 1'b1 && !up_ready;
    stall_data    = up_data;
    stall_resets  = pin_resets;
  end

  // up_ready changes at the falling edge after its event, away from the sampling edge.
  always @(negedge clk_core)
    up_ready <= ready_request;

  // ----------------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------------

  bit     ended      = 1'b0;
  longint end_ps     = 0;

  task automatic play_events();
    longint now_ps = 0;
    for (int index = 0; index < event_count; index++) begin
      longint      time_ps  = longint'(event_lines[index][63:32]) * 1000;
      int          code     = int'(event_lines[index][31:24]);
      int unsigned argument = event_lines[index][23:0];
      wait_until(now_ps, time_ps);
      case (code)
        EVENT_STOP, EVENT_START: ;
        EVENT_READY_LOW:  ready_request = 1'b0;
        EVENT_READY_HIGH: ready_request = 1'b1;
        EVENT_PIN_RESET: begin
          fork
            pin_reset(longint'(argument) * 1000);
          join_none
        end
        EVENT_END: begin
          ended = 1'b1;
          return;
        end
        EVENT_WINDOW_START: window_open = 1'b1;
        EVENT_WINDOW_END:   window_open = 1'b0;
        default: fail($sformatf("event %0d has unknown code %0d", index, code));
      endcase
    end
  endtask

  // ----------------------------------------------------------------------
  // Frames of the case and of this bench
  // ----------------------------------------------------------------------

  longint window_start_ps = -1;
  longint window_end_ps   = -1;

  task automatic plan_frames();
    for (int index = 0; index < FRAME_DEPTH && frame_lines[index] != '0; index++)
      frames.push_back('{start:   frame_lines[index][147:116],
                         command: frame_lines[index][115:68],
                         check:   frame_lines[index][67:64],
                         low:     frame_lines[index][63:32],
                         high:    frame_lines[index][31:0],
                         added:   1'b0});

    for (int index = 0; index < event_count; index++) begin
      longint time_ps  = longint'(event_lines[index][63:32]) * 1000;
      int     code     = int'(event_lines[index][31:24]);
      int     argument = int'(event_lines[index][23:0]);
      case (code)
        EVENT_STOP:  stop_times[argument & 3].push_back(time_ps);
        EVENT_START: start_times[argument & 3].push_back(time_ps);
        EVENT_END:   end_ps = time_ps;
        EVENT_WINDOW_START: window_start_ps = time_ps;
        EVENT_WINDOW_END:   window_end_ps   = time_ps;
        default: ;
      endcase
    end

    // ID read in the first ring cycle after each pin reset ends
    for (int index = 0; index < event_count; index++)
      if (int'(event_lines[index][31:24]) == EVENT_PIN_RESET) begin
        longint release_ps = (longint'(event_lines[index][63:32]) + longint'(event_lines[index][23:0])) * 1000;
        longint slot = first_ring_edge_from(release_ps) + RING_RESET_EDGES;
        add_frame(slot, slot, {1'b0, ADDR_ID, 32'd0}, CHECK_DATA, ID_VALUE, ID_VALUE, "the first access after reset");
      end

    // Configuration access around each clock stop
    for (int n = 0; n < 4; n++)
      foreach (stop_times[n][index]) begin
        longint stop_ps    = stop_times[n][index];
        longint restart_ps = index < start_times[n].size() ? start_times[n][index] : end_ps;
        longint slot;
        logic [14:0] status_address = sensor_address(n, CFG_STATUS);
        // a read whose request is in flight as the clock stops
        slot = first_ring_edge_from(stop_ps) - 48 - 1;
        add_frame(slot, slot, {1'b0, status_address, 32'd0}, CHECK_SETTLED, 0, 0,
                  "an access in flight at a clock stop");
        // a read of the stopped sensor, after it is marked lost
        slot = first_ring_edge_from(stop_ps + 1_000_000);
        add_frame(slot, first_ring_edge_from(restart_ps) - FRAME_SLOT, {1'b0, sensor_address(n, CFG_PARAM), 32'd0},
                  CHECK_ERROR, 0, 0, "an access to a stopped sensor");
        // the data path is out of reset 64 cycles after the clock returns
        if (index < start_times[n].size()) begin
          slot = first_ring_edge_from(restart_ps + 64 * period_ps[1+n]) - 48;
          add_frame(slot, slot + 4 * FRAME_SLOT, {1'b0, status_address, 32'd0}, CHECK_MASKED, 1, 0,
                    "the data path out of reset after a restart");
          note_return(n, stop_ps, restart_ps);
        end
      end

    // N_RETIRED of sensor 0 at both ends of the measurement window
    if (test_name == "single" && window_start_ps >= 0 && window_end_ps > window_start_ps) begin
      longint first_edge = first_ring_edge_from(window_start_ps) - 48;
      longint last_edge  = first_ring_edge_from(window_end_ps) - 48 - 1;
      add_frame(first_edge, last_edge - FRAME_SLOT, {1'b0, sensor_address(0, CFG_RETIRED), 32'd0}, CHECK_RETIRED, 0, 0,
                "N_RETIRED at the start of the window");
      for (longint slot = last_edge; slot > first_edge + FRAME_SLOT; slot--)
        if (free_slot(slot, slot) == slot) begin
          add_frame(slot, slot, {1'b0, sensor_address(0, CFG_RETIRED), 32'd0}, CHECK_RETIRED, 0, 0,
                    "N_RETIRED at the end of the window");
          break;
        end
    end
  endtask

  // The first strobe after a restart must be taken, which STATUS shows until the strobe after it.
  // Its edge, counted from the first returning edge as 1, bounds the cycles to the first acceptance.
  logic [67:0] return_lines [0:STIMULUS_DEPTH-1];

  localparam int RETURN_STROBE_LIMIT = 200;

  task automatic note_return(int n, longint stop_ps, longint restart_ps);
    longint first_edge = (restart_ps - phase_ps[1+n] + period_ps[1+n] - 1) / period_ps[1+n];
    longint slot;
    string  file_name = $sformatf("%s/fe%0d.hex", case_dir, n);
    stopped_ps[n]      = stop_ps;
    restart_edge_ps[n] = phase_ps[1+n] + first_edge * period_ps[1+n];
    return_strobe[n]   = -1;
    for (int index = 0; index < STIMULUS_DEPTH; index++)
      return_lines[index] = '0;
    if (file_exists(file_name))
      $readmemh(file_name, return_lines);
    for (longint line = first_edge; line < STIMULUS_DEPTH && return_strobe[n] < 0; line++)
      if (return_lines[line][67])
        return_strobe[n] = line - first_edge + 1;
    if (return_strobe[n] < 0 || return_strobe[n] > RETURN_STROBE_LIMIT)
      return;
    slot = first_ring_edge_from(restart_edge_ps[n] + (return_strobe[n] + 200) * period_ps[1+n]);
    add_frame(slot, slot + 8 * FRAME_SLOT, {1'b0, sensor_address(n, CFG_STATUS), 32'd0}, CHECK_STARTED, 0, 0,
              "the first strobe after a restart");
  endtask

  // ----------------------------------------------------------------------
  // Every sensor held in soft reset
  // ----------------------------------------------------------------------

  // A frame keeps the full slot after the one before it unless a shorter spacing is given, such as
  // FRAME_FOLLOW after a pin reset.
  function automatic void append_frame(longint start, logic [47:0] command, logic [3:0] check, logic [31:0] low,
                                       logic [31:0] high, longint spacing = FRAME_SLOT);
    if (frames.size() != 0 && start < longint'(frames[$].start) + spacing)
      start = longint'(frames[$].start) + spacing;
    frames.push_back('{start: 32'(start), command: command, check: check, low: low, high: high, added: 1'b1});
  endfunction

  // After the case has ended, every sensor is held in soft reset while its own traffic is replayed
  // from its first strobe. No record may leave, then or after the release.
  task automatic hold_every_sensor();
    longint      start = longint'(ring_edges) + 8;
    longint      release_edge;
    longint      now_ps = longint'($realtime * 1000.0);
    int unsigned issued = received;
    append_frame(start, {1'b1, ADDR_CONTROL, 32'h0000_000F}, CHECK_OK, 0, 0);
    start = longint'(frames[$].start);
    append_frame(start + FRAME_SLOT, {1'b0, ADDR_STATUS, 32'd0}, CHECK_MASKED, 32'h0000_0FFF, 32'h0000_00F0);
    replay_start_ps = ring_edge_ps(start + 48) + 1_500_000;
    release_edge    = first_ring_edge_from(replay_start_ps + REPLAY_LINES * 10_100 + 2_000_000);
    append_frame(release_edge, {1'b1, ADDR_CONTROL, 32'd0}, CHECK_OK, 0, 0);
    append_frame(release_edge + FRAME_SLOT, {1'b0, ADDR_STATUS, 32'd0}, CHECK_MASKED, 32'h0000_0FFF, 32'd0);
    append_frame(release_edge + 2 * FRAME_SLOT, {1'b0, ADDR_ID, 32'd0}, CHECK_DATA, ID_VALUE, ID_VALUE);
    append_frame(release_edge + 3 * FRAME_SLOT, {1'b0, ADDR_ID, 32'd0}, CHECK_NONE, 0, 0);
    play_ring();
    wait_until(now_ps, longint'($realtime * 1000.0) + 2_000_000);
    if (all_held_checked == 0)
      fail("the output never settled while every sensor was held in soft reset");
    if (received != issued)
      fail($sformatf("%0d records issued after every sensor was held in soft reset", received - issued));
  endtask

  // ----------------------------------------------------------------------
  // Pin reset in each cycle of a ring access
  // ----------------------------------------------------------------------

  // A read of a sensor register crosses from clk_ring to clk_core and clk_fe and back. The pin
  // reset falls in a later core cycle of that crossing each time, and the read in the first ring
  // cycle after the reset must answer with the reset value of PARAM.
  localparam int          SWEEP_CYCLES  = 16;
  localparam logic [31:0] PARAM_DEFAULT = 32'h0000_1008;

  task automatic reset_sweep();
    longint start = longint'(ring_edges) + 8;
    longint reset_ps [SWEEP_CYCLES];
    longint now_ps = longint'($realtime * 1000.0);
    for (int cycle = 0; cycle < SWEEP_CYCLES; cycle++) begin
      logic [14:0] address = sensor_address(cycle % 4, CFG_PARAM);
      longint      release_ps;
      append_frame(start, {1'b0, address, 32'd0}, CHECK_NONE, 0, 0);
      start           = longint'(frames[$].start);
      reset_ps[cycle] = ring_edge_ps(start + 48) + cycle * period_ps[0] + 370;
      release_ps      = reset_ps[cycle] + 100_000;
      append_frame(first_ring_edge_from(release_ps) + RING_RESET_EDGES, {1'b0, address, 32'd0}, CHECK_DATA,
                   PARAM_DEFAULT, PARAM_DEFAULT, FRAME_FOLLOW);
      if (longint'(frames[$].start) != first_ring_edge_from(release_ps) + RING_RESET_EDGES)
        fail("the read after a swept pin reset misses the first ring cycle");
      start = longint'(frames[$].start) + FRAME_SLOT;
    end
    append_frame(start, {1'b0, ADDR_CONTROL, 32'd0}, CHECK_DATA, 0, 0);
    append_frame(start + FRAME_SLOT, {1'b0, ADDR_ID, 32'd0}, CHECK_NONE, 0, 0);
    fork
      for (int cycle = 0; cycle < SWEEP_CYCLES; cycle++) begin
        wait_until(now_ps, reset_ps[cycle]);
        pin_reset(100_000);
        now_ps += 100_000;
      end
    join_none
    play_ring();
  endtask

  // ----------------------------------------------------------------------
  // Counters after the sweep, clock losses
  // ----------------------------------------------------------------------

  // Every sensor counted traffic before the sweep's pin resets, so its counters must now read 0.
  // Each sensor clock then stops four times for longer than the loss limit, and each stop must
  // count exactly one loss. Each stop is one cycle longer than the one before, which moves the
  // alive toggle by a cycle, so the loss events fall on both core cycle parities.
  localparam int     LOSS_STOPS   = 4;
  localparam longint LOSS_STOP_PS = 1_000_000;
  localparam longint LOSS_GAP_PS  = 3_000_000;

  task automatic loss_check();
    longint start  = longint'(ring_edges) + 8;
    longint now_ps = longint'($realtime * 1000.0);
    longint first_ps;
    for (int n = 0; n < 4; n++) begin
      append_frame(start, {1'b0, sensor_address(n, CFG_RETIRED), 32'd0}, CHECK_DATA, 0, 0);
      append_frame(start, {1'b0, sensor_address(n, CFG_PAIRS), 32'd0}, CHECK_DATA, 0, 0);
    end
    first_ps = ring_edge_ps(longint'(frames[$].start) + FRAME_SLOT);
    for (int stop = 0; stop < LOSS_STOPS; stop++)
      for (int n = 0; n < 4; n++)
        if (stop_times[n].size() == start_times[n].size()) begin
          longint stop_ps = first_ps + stop * (LOSS_STOP_PS + LOSS_GAP_PS) + n * 1_700;
          stop_times[n].push_back(stop_ps);
          start_times[n].push_back(stop_ps + LOSS_STOP_PS + stop * period_ps[1+n]);
        end else
          fail($sformatf("clk_fe%0d has a stop without a restart, so the loss count is not checked", n));
    start = first_ring_edge_from(first_ps + LOSS_STOPS * (LOSS_STOP_PS + LOSS_GAP_PS));
    for (int n = 0; n < 4; n++)
      append_frame(start, {1'b0, ADDR_CLOCK_LOSS + 15'(n), 32'd0}, CHECK_DATA, LOSS_STOPS, LOSS_STOPS);
    append_frame(start, {1'b0, ADDR_ID, 32'd0}, CHECK_NONE, 0, 0);
    play_ring();
  endtask

  // ----------------------------------------------------------------------
  // Busy status and aborted accesses
  // ----------------------------------------------------------------------

  // Each sensor clock in turn stops while a PARAM write to that sensor is in flight. The write
  // must end with error when the sensor is marked lost and complete once the clock is back. Every
  // sensor is then read, so a write that an earlier abort turned away, or an access refused after
  // one, shows as a wrong value or an error. A frame that starts on the edge after one of these
  // reads executes must read busy and be discarded.
  //
  // Every access here ends within 20 core cycles of its request or at the loss marking, so its
  // frames leave 32 idle ring cycles. An access that ends later reads busy and fails.
  localparam int          QUICK_SLOT     = 80;
  localparam longint      ABORT_DELAY_PS = 45_000;
  localparam logic [31:0] ABORT_PARAM    = 32'h0000_2105;

  function automatic logic [31:0] abort_value(int sensor);
    return ABORT_PARAM + 32'(sensor) * 32'h0000_0101;
  endfunction

  task automatic status_check();
    longint      start  = longint'(ring_edges) + 8;
    int unsigned judged = frames_judged;
    int unsigned count;
    longint      stop_ps;

    // Writes in flight as the clock stops
    // The clock stops 45 ns after the ring edge that executes the write. The bridge checks
    // clock_lost in DECODE at most 80 ns after that edge (a ring cycle, two synchronizer flops
    // and IDLE), while the loss is marked 10 core cycles after the first core edge that sees the
    // last alive toggle, at least 80 ns after the stop and so 45 ns after DECODE. The request
    // reaches the partition's request flop no earlier than 100 ns after the edge, when no fe edge
    // is left to take it.
    for (int n = 0; n < 4; n++) begin
      append_frame(start, {1'b1, sensor_address(n, CFG_PARAM), abort_value(n)}, CHECK_ERROR, 0, 0, QUICK_SLOT);
      stop_ps = ring_edge_ps(longint'(frames[$].start) + 48) + ABORT_DELAY_PS;
      if (stop_times[n].size() == start_times[n].size()) begin
        stop_times[n].push_back(stop_ps);
        start_times[n].push_back(stop_ps + LOSS_STOP_PS);
      end else
        fail($sformatf("clk_fe%0d has a stop without a restart, so no access to it is aborted", n));
    end

    // Every sensor after its clock has returned
    for (int n = 0; n < 4; n++) begin
      append_frame(start, {1'b0, sensor_address(n, CFG_PARAM), 32'd0}, CHECK_DATA, abort_value(n), abort_value(n),
                   QUICK_SLOT);

      // Busy frame
      // The response after the busy frame must still carry the data of the read before it.
      if (n == 1) begin
        frames[$].check = CHECK_BUSY;
        append_frame(start, {1'b0, ADDR_ID, 32'd0}, CHECK_DATA, abort_value(n), abort_value(n), FRAME_FOLLOW);
        if (longint'(frames[$].start) != longint'(frames[$-1].start) + FRAME_FOLLOW)
          fail("the busy frame does not start on the edge after the read executes");
      end
    end

    append_frame(start, {1'b0, ADDR_ID, 32'd0}, CHECK_NONE, 0, 0, QUICK_SLOT);
    count = frames.size() - ring_next;
    play_ring();
    if (frames_judged - judged != count)
      fail($sformatf("%0d of the %0d responses of the busy and abort frames were judged", frames_judged - judged,
                     count));
  endtask

  // ----------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------

  // Once the case has ended, the bench reads the counters of counters.hex that the case's frames
  // leave out: those of sensor 0 and the top, and every other one with a non-zero value. Sensor 0
  // stands for the partition, so the run time stays within the bench's budget.
  task automatic read_counters();
    longint start = longint'(ring_edges) + 8;
    int     count = 0;
    for (int index = 0; index < counter_count; index++) begin
      logic [14:0] address = counter_lines[index][78:64];
      bit          read    = address[13:12] != 2'd0 && !address[14] && counter_lines[index][63:0] == '0;
      foreach (frames[frame])
        if (!frames[frame].command[47] && frames[frame].command[46:32] == address)
          read = 1'b1;
      if (!read) begin
        append_frame(start + count * FRAME_SLOT, {1'b0, address, 32'd0}, CHECK_DATA, counter_lines[index][63:32],
                     counter_lines[index][31:0]);
        count++;
      end
    end
    if (count != 0) begin
      append_frame(start + count * FRAME_SLOT, {1'b0, ADDR_ID, 32'd0}, CHECK_NONE, 0, 0);
      play_ring();
    end
  endtask

  // ----------------------------------------------------------------------
  // End of run
  // ----------------------------------------------------------------------

  task automatic final_checks();
    int unsigned missing_at_end = 0;
    for (int index = expect_index; index < expect_total; index++)
      if (expect_lines[index][67:64] == 4'd0) begin
        if (missing_at_end == 0)
          fail($sformatf("record %s never issued (%0d of %0d issued)", record_text(expect_lines[index][63:0]),
                         received, expect_total));
        missing_at_end++;
        missing_sensor[expect_lines[index][63:62]]++;
      end else begin
        optional_missing++;
        optional_sensor[expect_lines[index][63:62]]++;
      end
    if (missing_at_end + required_missing > 1)
      fail($sformatf("%0d required records never issued", missing_at_end + required_missing));
    if (drop_sum != 0 || optional_missing != 0)
      $display("optional records missing %0d, drop sum %0d", optional_missing, drop_sum);
    if (frames_have_drops() && optional_missing > drop_sum)
      fail($sformatf("%0d optional records missing, more than the %0d counted drops", optional_missing, drop_sum));
    if (!ring_done)
      fail("ring frames still pending at the end of the run");
  endtask

  function automatic bit frames_have_drops();
    foreach (frames[index])
      if (frames[index].check == CHECK_DROPS)
        return 1'b1;
    return 1'b0;
  endfunction

  // Lines for the stop and restart report, which reads them from the run's log
  task automatic report_restart(int stopped);
    $display("STOP_RESTART clock clk_fe%0d stopped_ns %0d returned_ns %0d", stopped, stopped_ps[stopped] / 1000,
             restart_edge_ps[stopped] / 1000);
    $display("STOP_RESTART acceptance strobe_edge %0d status %08h", return_strobe[stopped], return_status[stopped]);
    for (int n = 0; n < 4; n++)
      $display("STOP_RESTART sensor %0d matched %0d after_return %0d mismatched %0d missing %0d optional_missing %0d",
               n, matched_sensor[n], matched_after[n], wrong_sensor[n], missing_sensor[n], optional_sensor[n]);
    $display("STOP_RESTART errors %0d", errors);
  endtask

  // Pairs of one n cluster share the n fields of the record.
  function automatic bit same_n(logic [63:0] first, logic [63:0] second);
    return first[63:41] == second[63:41] && first[24:14] == second[24:14] && first[6:0] == second[6:0];
  endfunction

  // An n cluster with more than WINDOW_DEPTH pairs is timed at the uplink, from the last pair of the
  // n cluster before it, whose pairs keep the pairer busy until this one is due, to its own last
  // pair. The output must not wait for up_ready or another sensor's bound in between.
  task automatic report_window();
    int unsigned first = 0;
    int unsigned timed = 0;
    while (first < expect_total) begin
      int unsigned last = first;
      while (last + 1 < expect_total && same_n(expect_lines[last+1][63:0], expect_lines[first][63:0]))
        last++;
      if (last - first + 1 > WINDOW_DEPTH) begin
        bit issued = first != 0;
        for (int unsigned index = first - 1; issued && index <= last; index++)
          issued = issue_cycle[index] >= 0;
        if (!issued || expect_lines[first-1][63:62] != expect_lines[first][63:62])
          fail($sformatf("n cluster of %s with %0d pairs cannot be timed", record_text(expect_lines[first][63:0]),
                         last - first + 1));
        else begin
          longint cycles = issue_cycle[last] - issue_cycle[first-1];
          if (timed == 0)
            $display("FIGURE window_n_cycles %0d", cycles);
          $display("window: n cluster at epoch %0d time %0d, %0d pairs, %0d core cycles after the n cluster before it",
                   expect_lines[first][61:55], expect_lines[first][54:41], last - first + 1, cycles);
          timed++;
        end
      end
      first = last + 1;
    end
    if (timed == 0)
      fail($sformatf("no n cluster with more than %0d pairs was timed", WINDOW_DEPTH));
  endtask

  // The first expected record of an n cluster, or -1
  function automatic int first_record(logic [1:0] sensor, logic [6:0] epoch, logic [13:0] time_value);
    for (int index = 0; index < expect_total; index++)
      if (expect_lines[index][63:41] == {sensor, epoch, time_value})
        return index;
    return -1;
  endfunction

  // Each span of spans.hex joins the first pairs of two n clusters of one sensor and gives the
  // most core cycles between them. The spans are summed, so that a cycle of jitter at either
  // pair does not decide the check.
  task automatic check_spans();
    longint measured = 0;
    longint allowed  = 0;
    for (int index = 0; index < span_count; index++) begin
      int first  = first_record(span_lines[index][63:62], span_lines[index][61:55], span_lines[index][54:41]);
      int second = first_record(span_lines[index][63:62], span_lines[index][40:34], span_lines[index][33:20]);
      if (first < 0 || second < 0 || issue_cycle[first] < 0 || issue_cycle[second] < 0) begin
        fail($sformatf("span %0d of spans.hex cannot be timed, its pairs were not both issued", index));
        return;
      end
      measured += issue_cycle[second] - issue_cycle[first];
      allowed  += longint'(span_lines[index][19:0]);
    end
    $display("spans: %0d, %0d core cycles between their pairs, at most %0d", span_count, measured, allowed);
    if (measured > allowed)
      fail($sformatf("pairs issued too slowly: %0d core cycles over %0d spans, at most %0d", measured, span_count,
                     allowed));
  endtask

  task automatic report_figures();
    if (window_cycles > 0) begin
      real rate = 1000.0 * real'(window_transfers) / real'(window_cycles);
      if (test_name == "workload")
        $display("FIGURE pairs_per_kcycle %0.1f", rate);
      else
        $display("FIGURE %s_pairs_per_kcycle %0.1f", test_name, rate);
      $display("window: %0d records in %0d core cycles", window_transfers, window_cycles);
    end
    if (test_name == "stop_fe2")
      report_restart(2);
    if (test_name == "window")
      report_window();
    if (test_name == "single") begin
      if (retired_reads == 2 && retired_edges[1] > retired_edges[0]) begin
        real rate = 1000.0 * real'(retired_last - retired_first) / real'(retired_edges[1] - retired_edges[0]);
        $display("FIGURE n_per_kcycle %0.1f", rate);
        $display("N_RETIRED: %0d to %0d in %0d fe cycles", retired_first, retired_last,
                 retired_edges[1] - retired_edges[0]);
      end else
        fail("N_RETIRED was not read at both ends of the measurement window");
    end
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  task automatic run_case();
    if (real'(period_ps[0]) > 1010.0 * period_ns || real'(period_ps[0]) < 990.0 * period_ns)
      $display("NOTE: clocks.hex sets clk_core to %0d ps, the run asks for %0.3f ns", period_ps[0], period_ns);
    $display("test %s: %0d events, %0d ring frames, %0d records expected (%0d required)", test_name, event_count,
             frames.size(), expect_total, expect_must);
    loaded = 1'b1;

    fork
      play_events();
      play_ring();
    join_none

    // Watchdog
    fork
      begin
        longint now_ps = 0;
        wait_until(now_ps, end_ps + CODA_LIMIT_PS);
        $display("BENCH FAIL watchdog: run still going at %0t, %0d of %0d records issued", $realtime, received,
                 expect_total);
        $finish;
      end
    join_none

    wait (ended);
    wait (ring_done);
    final_checks();
    if (span_count != 0)
      check_spans();
    if (test_name == "resets")
      hold_every_sensor();
    read_counters();
    if (test_name == "resets") begin
      reset_sweep();
      loss_check();
      status_check();
    end
    report_figures();
    $display("records issued %0d (sensor 0..3: %0d %0d %0d %0d), ring frames judged %0d", received,
             received_sensor[0], received_sensor[1], received_sensor[2], received_sensor[3], frames_judged);
    if (errors != 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // $finish ends the run only after the current time step, so a broken case must not start it.
  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    case_dir = {"tests/cases/", test_name};
    $timeformat(-9, 3, " ns", 0);
    if (missing_file() != "") begin
      $display("BENCH FAIL case %s has no %s", test_name, missing_file());
      $finish;
    end else begin
      load_case();
      plan_frames();
      if (end_ps == 0 || period_ps[0] == 0 || period_ps[1] == 0 || period_ps[2] == 0 || period_ps[3] == 0 ||
          period_ps[4] == 0 || period_ps[5] == 0) begin
        $display("BENCH FAIL case %s has no end event or a clock without a period", test_name);
        $finish;
      end else
        run_case();
    end
  end

endmodule
