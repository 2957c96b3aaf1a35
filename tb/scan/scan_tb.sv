// ----------------------------------------------------------------------
// scan_tb.sv   Scan shift testbench for stitched netlists
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  // Chain count, cycle counts and reset-control probes of this netlist
  `include "scan_setup.svh"

  localparam int ERROR_LIMIT = 20;

  // ----------------------------------------------------------------------
  // Clock, mode and scan signals
  // ----------------------------------------------------------------------

  // Every clock shifts at 25 MHz, in phase, because no chain mixes domains
  logic              clock        = 1'b0;
  logic              rst_n        = 1'b1;
  logic              test_mode    = 1'b1;
  logic              scan_en      = 1'b1;
  logic              sensor_rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in      = '0;
  wire  [CHAINS-1:0] scan_out;

  always #20 clock = ~clock;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

`ifdef SCAN_TOP
  wire        up_valid;
  wire [63:0] up_data;
  wire        ring_out;

  turbot_shp dut (
    .clk_core    (clock),
    .clk_fe0     (clock),
    .clk_fe1     (clock),
    .clk_fe2     (clock),
    .clk_fe3     (clock),
    .clk_ring    (clock),
    .rst_n       (rst_n),
    .fe0_p_valid (1'b0),
    .fe0_p_word  (32'd0),
    .fe0_n_valid (1'b0),
    .fe0_n_word  (32'd0),
    .fe0_epoch   (1'b0),
    .fe1_p_valid (1'b0),
    .fe1_p_word  (32'd0),
    .fe1_n_valid (1'b0),
    .fe1_n_word  (32'd0),
    .fe1_epoch   (1'b0),
    .fe2_p_valid (1'b0),
    .fe2_p_word  (32'd0),
    .fe2_n_valid (1'b0),
    .fe2_n_word  (32'd0),
    .fe2_epoch   (1'b0),
    .fe3_p_valid (1'b0),
    .fe3_p_word  (32'd0),
    .fe3_n_valid (1'b0),
    .fe3_n_word  (32'd0),
    .fe3_epoch   (1'b0),
    .up_valid    (up_valid),
    .up_data     (up_data),
    .up_ready    (1'b0),
    .ring_in     (1'b0),
    .ring_frame  (1'b0),
    .ring_out    (ring_out),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  wire        pair_valid;
  wire [55:0] pair_record;
  wire        alive;
  wire        epoch_pulse;
  wire        cfg_done;
  wire [31:0] cfg_rdata;

  // The data-path reset request toggles during shift, which test mode must ignore
  shp_sensor dut (
    .clk_fe       (clock),
    .clk_core     (clock),
    .rst_n        (rst_n),
    .sensor_rst_n (sensor_rst_n),
    .p_valid      (1'b0),
    .p_word       (32'd0),
    .n_valid      (1'b0),
    .n_word       (32'd0),
    .epoch        (1'b0),
    .pair_valid   (pair_valid),
    .pair_record  (pair_record),
    .pair_ready   (1'b0),
    .alive        (alive),
    .epoch_pulse  (epoch_pulse),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (11'd0),
    .cfg_wdata    (32'd0),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // ----------------------------------------------------------------------
  // Pin reset after scan
  // ----------------------------------------------------------------------

  // The reset is applied in functional mode, as the specification asks.
  // Test mode returns while the pin is still low, so that the first unload
  // cycle shows the reset state.
  task automatic pin_reset();
    scan_en   = 1'b0;
    test_mode = 1'b0;
    #40;
    rst_n     = 1'b0;
    #210;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #20;
    rst_n     = 1'b1;
    #10;
  endtask

  // ----------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------

  logic [3*CHAINS-1:0] vectors [CYCLES];
  logic [CHAINS-1:0]   load;
  logic [CHAINS-1:0]   expected;
  logic [CHAINS-1:0]   mask;
  logic [PROBES-1:0]   probe_last;
  int                  mismatches [CHAINS];
  int                  rises      [PROBES];
  int                  falls      [PROBES];
  int                  shift_test_mode;
  int                  errors = 0;

  initial begin
    $readmemh("scan_vectors.hex", vectors);
    if (!$value$plusargs("shift_test_mode=%d", shift_test_mode))
      shift_test_mode = 1;
    for (int chain = 0; chain < CHAINS; chain++)
      mismatches[chain] = 0;
    for (int index = 0; index < PROBES; index++) begin
      rises[index] = 0;
      falls[index] = 0;
    end
    test_mode = shift_test_mode[0];

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle == RESET_CYCLE) begin
        pin_reset();
        test_mode = shift_test_mode[0];
      end
      {mask, expected, load} = vectors[cycle];

      #5;
      scan_in      = load;
      sensor_rst_n = cycle[0] ^ cycle[2];

      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mask[chain] && scan_out[chain] !== expected[chain]) begin
          mismatches[chain]++;
          errors++;
          if (errors <= ERROR_LIMIT)
            $display("ERROR cycle %0d chain %0d scan_out %b expected %b", cycle, chain,
                     scan_out[chain], expected[chain]);
        end
      end
      if (cycle > 0 && cycle != RESET_CYCLE) begin
        for (int index = 0; index < PROBES; index++) begin
          if (probe[index] && !probe_last[index])
            rises[index]++;
          if (!probe[index] && probe_last[index])
            falls[index]++;
        end
      end
      probe_last = probe;

      #25;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %0d mismatches %0d", chain, mismatches[chain]);
    for (int index = 0; index < PROBES; index++)
      $display("PROBE %0d rises %0d falls %0d", index, rises[index], falls[index]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
