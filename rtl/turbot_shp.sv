// ----------------------------------------------------------------------
// turbot_shp.sv   Hit pairer top level
// ----------------------------------------------------------------------

module turbot_shp (
    input  logic        clk_core,
    input  logic        clk_fe0,
    input  logic        clk_fe1,
    input  logic        clk_fe2,
    input  logic        clk_fe3,
    input  logic        clk_ring,
    input  logic        rst_n,

    // Sensor inputs
    input  logic        fe0_p_valid,
    input  logic [31:0] fe0_p_word,
    input  logic        fe0_n_valid,
    input  logic [31:0] fe0_n_word,
    input  logic        fe0_epoch,
    input  logic        fe1_p_valid,
    input  logic [31:0] fe1_p_word,
    input  logic        fe1_n_valid,
    input  logic [31:0] fe1_n_word,
    input  logic        fe1_epoch,
    input  logic        fe2_p_valid,
    input  logic [31:0] fe2_p_word,
    input  logic        fe2_n_valid,
    input  logic [31:0] fe2_n_word,
    input  logic        fe2_epoch,
    input  logic        fe3_p_valid,
    input  logic [31:0] fe3_p_word,
    input  logic        fe3_n_valid,
    input  logic [31:0] fe3_n_word,
    input  logic        fe3_epoch,

    // Uplink
    output logic        up_valid,
    output logic [63:0] up_data,
    input  logic        up_ready,

    // Register ring
    input  logic        ring_in,
    input  logic        ring_frame,
    output logic        ring_out,

    // Test
    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [19:0] scan_out
);

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    logic             rst_core_n;
    logic             rst_ring_n;
    logic [3:0]       clk_fe;

    assign clk_fe = {clk_fe3, clk_fe2, clk_fe1, clk_fe0};

    shp_reset_sync u_reset_core (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_core_n)
    );

    shp_reset_sync u_reset_ring (
        .clk        (clk_ring),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_ring_n)
    );

    // ------------------------------------------------------------------
    // Sensor partitions and links
    // ------------------------------------------------------------------

    logic [3:0]        p_valid;
    logic [3:0][31:0]  p_word;
    logic [3:0]        n_valid;
    logic [3:0][31:0]  n_word;
    logic [3:0]        epoch_strobe;

    logic [3:0]        sensor_rst_n;
    logic [3:0]        reset_request;
    logic [3:0]        pair_valid;
    logic [3:0][55:0]  pair_record;
    logic [3:0]        pair_ready;
    logic [3:0]        alive;
    logic [3:0]        epoch_pulse;
    logic [3:0]        part_cfg_valid;
    logic [3:0]        part_cfg_write;
    logic [3:0][10:0]  part_cfg_addr;
    logic [3:0][31:0]  part_cfg_wdata;
    logic [3:0]        part_cfg_done;
    logic [3:0][31:0]  part_cfg_rdata;

    logic [3:0]        front_valid;
    logic [3:0][55:0]  front_record;
    logic [3:0]        pop;
    logic [3:0]        strobe_seen;

    logic [3:0]        cfg_valid;
    logic              cfg_write;
    logic [10:0]       cfg_addr;
    logic [31:0]       cfg_wdata;
    logic [3:0]        cfg_done;
    logic [3:0][31:0]  cfg_rdata;

    assign p_valid      = {fe3_p_valid, fe2_p_valid, fe1_p_valid, fe0_p_valid};
    assign p_word       = {fe3_p_word, fe2_p_word, fe1_p_word, fe0_p_word};
    assign n_valid      = {fe3_n_valid, fe2_n_valid, fe1_n_valid, fe0_n_valid};
    assign n_word       = {fe3_n_word, fe2_n_word, fe1_n_word, fe0_n_word};
    assign epoch_strobe = {fe3_epoch, fe2_epoch, fe1_epoch, fe0_epoch};

    shp_sensor u_sensor0 (
        .clk_fe       (clk_fe[0]),
        .clk_core     (clk_core),
        .rst_n        (rst_n),
        .sensor_rst_n (sensor_rst_n[0]),
        .p_valid      (p_valid[0]),
        .p_word       (p_word[0]),
        .n_valid      (n_valid[0]),
        .n_word       (n_word[0]),
        .epoch        (epoch_strobe[0]),
        .pair_valid   (pair_valid[0]),
        .pair_record  (pair_record[0]),
        .pair_ready   (pair_ready[0]),
        .alive        (alive[0]),
        .epoch_pulse  (epoch_pulse[0]),
        .cfg_valid    (part_cfg_valid[0]),
        .cfg_write    (part_cfg_write[0]),
        .cfg_addr     (part_cfg_addr[0]),
        .cfg_wdata    (part_cfg_wdata[0]),
        .cfg_done     (part_cfg_done[0]),
        .cfg_rdata    (part_cfg_rdata[0]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:0]),
        .scan_out     (scan_out[3:0])
    );

    shp_sensor u_sensor1 (
        .clk_fe       (clk_fe[1]),
        .clk_core     (clk_core),
        .rst_n        (rst_n),
        .sensor_rst_n (sensor_rst_n[1]),
        .p_valid      (p_valid[1]),
        .p_word       (p_word[1]),
        .n_valid      (n_valid[1]),
        .n_word       (n_word[1]),
        .epoch        (epoch_strobe[1]),
        .pair_valid   (pair_valid[1]),
        .pair_record  (pair_record[1]),
        .pair_ready   (pair_ready[1]),
        .alive        (alive[1]),
        .epoch_pulse  (epoch_pulse[1]),
        .cfg_valid    (part_cfg_valid[1]),
        .cfg_write    (part_cfg_write[1]),
        .cfg_addr     (part_cfg_addr[1]),
        .cfg_wdata    (part_cfg_wdata[1]),
        .cfg_done     (part_cfg_done[1]),
        .cfg_rdata    (part_cfg_rdata[1]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:4]),
        .scan_out     (scan_out[7:4])
    );

    shp_sensor u_sensor2 (
        .clk_fe       (clk_fe[2]),
        .clk_core     (clk_core),
        .rst_n        (rst_n),
        .sensor_rst_n (sensor_rst_n[2]),
        .p_valid      (p_valid[2]),
        .p_word       (p_word[2]),
        .n_valid      (n_valid[2]),
        .n_word       (n_word[2]),
        .epoch        (epoch_strobe[2]),
        .pair_valid   (pair_valid[2]),
        .pair_record  (pair_record[2]),
        .pair_ready   (pair_ready[2]),
        .alive        (alive[2]),
        .epoch_pulse  (epoch_pulse[2]),
        .cfg_valid    (part_cfg_valid[2]),
        .cfg_write    (part_cfg_write[2]),
        .cfg_addr     (part_cfg_addr[2]),
        .cfg_wdata    (part_cfg_wdata[2]),
        .cfg_done     (part_cfg_done[2]),
        .cfg_rdata    (part_cfg_rdata[2]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[11:8]),
        .scan_out     (scan_out[11:8])
    );

    shp_sensor u_sensor3 (
        .clk_fe       (clk_fe[3]),
        .clk_core     (clk_core),
        .rst_n        (rst_n),
        .sensor_rst_n (sensor_rst_n[3]),
        .p_valid      (p_valid[3]),
        .p_word       (p_word[3]),
        .n_valid      (n_valid[3]),
        .n_word       (n_word[3]),
        .epoch        (epoch_strobe[3]),
        .pair_valid   (pair_valid[3]),
        .pair_record  (pair_record[3]),
        .pair_ready   (pair_ready[3]),
        .alive        (alive[3]),
        .epoch_pulse  (epoch_pulse[3]),
        .cfg_valid    (part_cfg_valid[3]),
        .cfg_write    (part_cfg_write[3]),
        .cfg_addr     (part_cfg_addr[3]),
        .cfg_wdata    (part_cfg_wdata[3]),
        .cfg_done     (part_cfg_done[3]),
        .cfg_rdata    (part_cfg_rdata[3]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:12]),
        .scan_out     (scan_out[15:12])
    );

    for (genvar s = 0; s < 4; s++) begin : g_link
        shp_link u_link (
            .clk          (clk_core),
            .rst_n        (rst_core_n),
            .scan_en      (scan_en),
            .request      (reset_request[s]),
            .pair_valid   (pair_valid[s]),
            .pair_record  (pair_record[s]),
            .pair_ready   (pair_ready[s]),
            .epoch_pulse  (epoch_pulse[s]),
            .cfg_valid    (part_cfg_valid[s]),
            .cfg_write    (part_cfg_write[s]),
            .cfg_addr     (part_cfg_addr[s]),
            .cfg_wdata    (part_cfg_wdata[s]),
            .cfg_done     (part_cfg_done[s]),
            .cfg_rdata    (part_cfg_rdata[s]),
            .front_valid  (front_valid[s]),
            .front_record (front_record[s]),
            .pop          (pop[s]),
            .strobe_seen  (strobe_seen[s]),
            .bridge_valid (cfg_valid[s]),
            .bridge_write (cfg_write),
            .bridge_addr  (cfg_addr),
            .bridge_wdata (cfg_wdata),
            .bridge_done  (cfg_done[s]),
            .bridge_rdata (cfg_rdata[s])
        );
    end

    // ------------------------------------------------------------------
    // Clock watch and reset control
    // ------------------------------------------------------------------

    logic [3:0]       clock_lost;
    logic [3:0]       loss_event;
    logic [3:0]       soft_reset;

    for (genvar s = 0; s < 4; s++) begin : g_watchdog
        shp_watchdog u_watchdog (
            .clk        (clk_core),
            .rst_n      (rst_core_n),
            .alive      (alive[s]),
            .lost       (clock_lost[s]),
            .loss_event (loss_event[s])
        );
    end

    shp_reset_ctrl u_reset_ctrl (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .test_mode    (test_mode),
        .soft_reset   (soft_reset),
        .clock_lost   (clock_lost),
        .request      (reset_request),
        .sensor_rst_n (sensor_rst_n)
    );

    // ------------------------------------------------------------------
    // Epoch numbering, merge and output buffer
    // ------------------------------------------------------------------

    logic [3:0]       active;
    logic [3:0]       numbered;
    logic [3:0][6:0]  sensor_epoch;
    logic [3:0]       epoch_marker_taken;
    logic             issue_valid;
    logic [63:0]      issue_record;
    logic             outbuf_ready;
    logic             outbuf_stall;

    shp_epoch u_epoch (
        .clk                (clk_core),
        .rst_n              (rst_core_n),
        .request            (reset_request),
        .strobe_seen        (strobe_seen),
        .epoch_marker_taken (epoch_marker_taken),
        .active             (active),
        .numbered           (numbered),
        .epoch              (sensor_epoch)
    );

    shp_merge u_merge (
        .clk                (clk_core),
        .rst_n              (rst_core_n),
        .front_valid        (front_valid),
        .front_record       (front_record),
        .active             (active),
        .numbered           (numbered),
        .epoch              (sensor_epoch),
        .outbuf_ready       (outbuf_ready),
        .pop                (pop),
        .epoch_marker_taken (epoch_marker_taken),
        .issue_valid        (issue_valid),
        .issue_record       (issue_record),
        .stall              (outbuf_stall)
    );

    shp_outbuf u_outbuf (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .write_valid  (issue_valid),
        .write_record (issue_record),
        .ready        (outbuf_ready),
        .up_valid     (up_valid),
        .up_data      (up_data),
        .up_ready     (up_ready)
    );

    // ------------------------------------------------------------------
    // Counters and register ring
    // ------------------------------------------------------------------

    logic [31:0]      pairs_issued;
    logic [31:0]      outbuf_full;
    logic [3:0][31:0] clock_loss_count;
    logic             command_valid;
    logic [46:0]      command;
    logic             ring_busy;
    logic [1:0]       result_status;
    logic [31:0]      result_data;

    shp_counters u_counters (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .pair_issued      (issue_valid),
        .outbuf_stall     (outbuf_stall),
        .clock_loss       (loss_event),
        .pairs_issued     (pairs_issued),
        .outbuf_full      (outbuf_full),
        .clock_loss_count (clock_loss_count)
    );

    shp_ring u_ring (
        .clk           (clk_ring),
        .rst_n         (rst_ring_n),
        .ring_in       (ring_in),
        .ring_frame    (ring_frame),
        .ring_out      (ring_out),
        .command_valid (command_valid),
        .command       (command),
        .busy          (ring_busy),
        .result_status (result_status),
        .result_data   (result_data)
    );

    shp_ring_bridge u_bridge (
        .clk_ring         (clk_ring),
        .rst_ring_n       (rst_ring_n),
        .scan_en          (scan_en),
        .command_valid    (command_valid),
        .command          (command),
        .busy             (ring_busy),
        .result_status    (result_status),
        .result_data      (result_data),
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .soft_reset       (soft_reset),
        .clock_lost       (clock_lost),
        .request          (reset_request),
        .numbered         (numbered),
        .pairs_issued     (pairs_issued),
        .outbuf_full      (outbuf_full),
        .clock_loss_count (clock_loss_count),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done),
        .cfg_rdata        (cfg_rdata)
    );

    // Top chains are stitched by the scan flow
    assign scan_out[19:16] = 4'd0;

endmodule
