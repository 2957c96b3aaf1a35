// ----------------------------------------------------------------------
// xcheck_tb.sv   Four-state check of control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam int          SENSORS      = 4;
  localparam int          ERROR_LIMIT  = 20;
  localparam logic [9:0]  STRIP        = 10'd300;
  localparam logic [10:0] P_CENTROID   = 11'd1200;
  localparam logic [6:0]  CHARGE       = 7'd20;
  localparam int          FIRST_WORD   = 10;
  localparam int          LAST_WORD    = 200;
  localparam int          WORD_SPACING = 4;
  localparam logic [31:0] ID_VALUE     = 32'h5348_5001;

  // ----------------------------------------------------------------------
  // Clocks and reset
  // ----------------------------------------------------------------------

  logic                 clk_core = 1'b0;
  logic                 clk_ring = 1'b0;
  logic [SENSORS-1:0]   clk_fe   = '0;
  logic                 rst_n    = 1'b1;

  always #5 clk_core = ~clk_core;
  always #20 clk_ring = ~clk_ring;

  // Sensor clocks 1.7 ns apart and a little off the core period, as on the boards
  for (genvar s = 0; s < SENSORS; s++) begin : g_clock
    initial begin
      #(1.7 * s);
      forever #(5.0 + 0.001 * s) clk_fe[s] = ~clk_fe[s];
    end
  end

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic [SENSORS-1:0] fe_p_valid = '0;
  logic [SENSORS-1:0] fe_n_valid = '0;
  logic [SENSORS-1:0] fe_epoch   = '0;
  logic [31:0]        fe_p_word [SENSORS];
  logic [31:0]        fe_n_word [SENSORS];
  logic               up_ready   = 1'b1;
  logic               ring_in    = 1'b0;
  logic               ring_frame = 1'b0;
  wire                up_valid;
  wire  [63:0]        up_data;
  wire                ring_out;
  wire  [19:0]        scan_out;

  turbot_shp dut (
    .clk_core    (clk_core),
    .clk_fe0     (clk_fe[0]),
    .clk_fe1     (clk_fe[1]),
    .clk_fe2     (clk_fe[2]),
    .clk_fe3     (clk_fe[3]),
    .clk_ring    (clk_ring),
    .rst_n       (rst_n),
    .fe0_p_valid (fe_p_valid[0]),
    .fe0_p_word  (fe_p_word[0]),
    .fe0_n_valid (fe_n_valid[0]),
    .fe0_n_word  (fe_n_word[0]),
    .fe0_epoch   (fe_epoch[0]),
    .fe1_p_valid (fe_p_valid[1]),
    .fe1_p_word  (fe_p_word[1]),
    .fe1_n_valid (fe_n_valid[1]),
    .fe1_n_word  (fe_n_word[1]),
    .fe1_epoch   (fe_epoch[1]),
    .fe2_p_valid (fe_p_valid[2]),
    .fe2_p_word  (fe_p_word[2]),
    .fe2_n_valid (fe_n_valid[2]),
    .fe2_n_word  (fe_n_word[2]),
    .fe2_epoch   (fe_epoch[2]),
    .fe3_p_valid (fe_p_valid[3]),
    .fe3_p_word  (fe_p_word[3]),
    .fe3_n_valid (fe_n_valid[3]),
    .fe3_n_word  (fe_n_word[3]),
    .fe3_epoch   (fe_epoch[3]),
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

  // A module whose flops are kept out of the pin reset, to show that the
  // check fails on them
`ifdef XCHECK_NO_RESET
  initial force dut.`XCHECK_NO_RESET.rst_n = 1'b1;
`endif

  // ----------------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------------

  bit          checking = 1'b0;
  int unsigned errors   = 0;
  int unsigned samples  = 0;

  task automatic check(input string name, input logic [63:0] value);
    if ((^value) === 1'bx) begin
      errors++;
      if (errors <= ERROR_LIMIT)
        $display("ERROR at %0d ns: %s is %b", $time, name, value);
    end
  endtask

  task automatic check_sensor(input int s, input logic pair_valid, input logic pair_ready,
                              input logic alive, input logic epoch_pulse, input logic cfg_valid,
                              input logic cfg_done, input logic sensor_rst_n);
    if ((^{pair_valid, pair_ready, alive, epoch_pulse, cfg_valid, cfg_done, sensor_rst_n}) === 1'bx) begin
      check($sformatf("u_sensor%0d.pair_valid", s), pair_valid);
      check($sformatf("u_sensor%0d.pair_ready", s), pair_ready);
      check($sformatf("u_sensor%0d.alive", s), alive);
      check($sformatf("u_sensor%0d.epoch_pulse", s), epoch_pulse);
      check($sformatf("u_sensor%0d.cfg_valid", s), cfg_valid);
      check($sformatf("u_sensor%0d.cfg_done", s), cfg_done);
      check($sformatf("u_sensor%0d.sensor_rst_n", s), sensor_rst_n);
    end
  endtask

  // Sampled every nanosecond, so that an unknown between clock edges is seen too
  always #1 begin
    if (checking) begin
      samples++;
      check("up_valid", up_valid);
      check("up_data", up_data);
      check("ring_out", ring_out);
      check("scan_out", {44'd0, scan_out});
      check_sensor(0, dut.u_sensor0.pair_valid, dut.u_sensor0.pair_ready, dut.u_sensor0.alive,
                   dut.u_sensor0.epoch_pulse, dut.u_sensor0.cfg_valid, dut.u_sensor0.cfg_done,
                   dut.u_sensor0.sensor_rst_n);
      check_sensor(1, dut.u_sensor1.pair_valid, dut.u_sensor1.pair_ready, dut.u_sensor1.alive,
                   dut.u_sensor1.epoch_pulse, dut.u_sensor1.cfg_valid, dut.u_sensor1.cfg_done,
                   dut.u_sensor1.sensor_rst_n);
      check_sensor(2, dut.u_sensor2.pair_valid, dut.u_sensor2.pair_ready, dut.u_sensor2.alive,
                   dut.u_sensor2.epoch_pulse, dut.u_sensor2.cfg_valid, dut.u_sensor2.cfg_done,
                   dut.u_sensor2.sensor_rst_n);
      check_sensor(3, dut.u_sensor3.pair_valid, dut.u_sensor3.pair_ready, dut.u_sensor3.alive,
                   dut.u_sensor3.epoch_pulse, dut.u_sensor3.cfg_valid, dut.u_sensor3.cfg_done,
                   dut.u_sensor3.sensor_rst_n);
    end
  end

  // ----------------------------------------------------------------------
  // Sensor traffic
  // ----------------------------------------------------------------------

  // One strobe, then a p and an n cluster of equal time, strip and charge
  // every few cycles, each stamped with the local time of its sampling edge
  bit traffic = 1'b0;

  for (genvar s = 0; s < SENSORS; s++) begin : g_sensor
    int          edges = -1;
    logic [13:0] stamp;

    initial begin
      fe_p_word[s] = '0;
      fe_n_word[s] = '0;
    end

    always @(negedge clk_fe[s]) begin
      fe_epoch[s]   <= 1'b0;
      fe_p_valid[s] <= 1'b0;
      fe_n_valid[s] <= 1'b0;
      if (traffic && edges < 0) begin
        fe_epoch[s] <= 1'b1;
        edges       <= 0;
      end else if (edges >= 0) begin
        edges <= edges + 1;
        stamp  = 14'((16 * (edges + 1)) / 5);
        if (edges + 1 >= FIRST_WORD && edges + 1 <= LAST_WORD && (edges + 1) % WORD_SPACING == 0) begin
          fe_p_valid[s] <= 1'b1;
          fe_n_valid[s] <= 1'b1;
          fe_p_word[s]  <= {stamp, P_CENTROID, CHARGE};
          fe_n_word[s]  <= {stamp, STRIP, 1'b0, CHARGE};
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Ring frames
  // ----------------------------------------------------------------------

  logic [47:0] response;

  task automatic ring_command(input logic write, input logic [14:0] address, input logic [31:0] data);
    logic [47:0] command;
    command = {write, address, data};
    @(negedge clk_ring);
    ring_frame = 1'b1;
    ring_in    = command[47];
    for (int bit_index = 46; bit_index >= 0; bit_index--) begin
      @(negedge clk_ring);
      response[bit_index+1] = ring_out;
      ring_in               = command[bit_index];
    end
    @(negedge clk_ring);
    response[0] = ring_out;
    ring_frame  = 1'b0;
    ring_in     = 1'b0;
    repeat (70)
      @(negedge clk_ring);
  endtask

  // ----------------------------------------------------------------------
  // Uplink
  // ----------------------------------------------------------------------

  int unsigned pairs = 0;

  always @(posedge clk_core) begin
    if (checking && up_valid === 1'b1 && up_ready)
      pairs++;
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    #5;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    checking = 1'b1;

    // Idle inputs
    #2000;

    // Overlap entry of the n strip in each sensor
    for (int s = 0; s < SENSORS; s++)
      ring_command(1'b1, {1'b0, 2'(s), 12'h400 | 12'(STRIP)},
                   {9'd0, 1'b1, P_CENTROID + 11'd4, P_CENTROID - 11'd4});

    // Traffic, with a stretch of back-pressure
    traffic = 1'b1;
    #1500;
    up_ready = 1'b0;
    #500;
    up_ready = 1'b1;
    #6000;

    // Identification read; its response comes back in the next frame
    ring_command(1'b0, 15'h4000, 32'd0);
    ring_command(1'b0, 15'h4002, 32'd0);

    $display("SAMPLES %0d", samples);
    $display("PAIRS %0d", pairs);
    $display("ID_RESPONSE %h", response);
    if (response[47:46] !== 2'b01 || response[31:0] !== ID_VALUE) begin
      errors++;
      $display("ERROR identification response %h, expected status 01 and %h", response, ID_VALUE);
    end
    if (pairs == 0) begin
      errors++;
      $display("ERROR no pair reached the uplink");
    end
    $display("FAULTS %0d", errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #200_000;
    $display("ERROR watchdog: the sequence did not end");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
