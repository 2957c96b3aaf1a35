// ----------------------------------------------------------------------
// shp_sensor.sv   Sensor partition: sort, pair and cross to core
// ----------------------------------------------------------------------

module shp_sensor #(
    parameter int unsigned WINDOW_DEPTH = 8
) (
    input  logic        clk_fe,
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        sensor_rst_n,
    input  logic        p_valid,
    input  logic [31:0] p_word,
    input  logic        n_valid,
    input  logic [31:0] n_word,
    input  logic        epoch,
    output logic        pair_valid,
    output logic [55:0] pair_record,
    input  logic        pair_ready,
    output logic        alive,
    output logic        epoch_pulse,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [10:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_done,
    output logic [31:0] cfg_rdata,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    logic rst_fe_n;
    logic rst_core_n;
    logic data_request_core;
    logic data_request_fe;
    logic rst_data_fe_n;
    logic rst_data_core_n;

    shp_reset_sync u_reset_fe (
        .clk        (clk_fe),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_fe_n)
    );

    shp_reset_sync u_reset_core (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_core_n)
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            data_request_core <= 1'b0;
        end else begin
            data_request_core <= sensor_rst_n;
        end
    end

    // The request reaches the fe side through a synchronizer, so a soft or
    // clock-loss reset asserts on a clk_fe edge and never cuts an SRAM
    // access. The pin reset still asserts at once through the synchronizer.
    shp_sync u_data_request_sync (
        .clk   (clk_fe),
        .rst_n (rst_fe_n),
        .d     (data_request_core),
        .q     (data_request_fe)
    );

    assign rst_data_core_n = test_mode ? rst_n : data_request_core;
    assign rst_data_fe_n   = test_mode ? rst_n : data_request_fe;

    // ------------------------------------------------------------------
    // Clock alive toggle, pin reset only
    // ------------------------------------------------------------------

    // alive toggles every second fe cycle, so clk_core samples each level
    // at least twice and the watchdog never aliases the toggle.
    logic alive_phase;

    always_ff @(posedge clk_fe or negedge rst_fe_n) begin
        if (!rst_fe_n) begin
            alive_phase <= 1'b0;
            alive       <= 1'b0;
        end else begin
            alive_phase <= ~alive_phase;
            if (alive_phase) begin
                alive <= ~alive;
            end
        end
    end

    // ------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------

    logic        started;
    logic        strobe;
    logic [15:0] local_time;
    logic        p_tag_valid;
    logic [31:0] p_tag_word;
    logic [15:0] p_tag_time;
    logic        n_tag_valid;
    logic [31:0] n_tag_word;
    logic [15:0] n_tag_time;

    shp_input u_input (
        .clk         (clk_fe),
        .rst_n       (rst_data_fe_n),
        .p_valid     (p_valid),
        .p_word      (p_word),
        .n_valid     (n_valid),
        .n_word      (n_word),
        .epoch       (epoch),
        .started     (started),
        .strobe      (strobe),
        .local_time  (local_time),
        .p_tag_valid (p_tag_valid),
        .p_tag_word  (p_tag_word),
        .p_tag_time  (p_tag_time),
        .n_tag_valid (n_tag_valid),
        .n_tag_word  (n_tag_word),
        .n_tag_time  (n_tag_time)
    );

    // ------------------------------------------------------------------
    // Sorters
    // ------------------------------------------------------------------

    logic        p_sorted_valid;
    logic        p_sorted_marker;
    logic [31:0] p_sorted_word;
    logic [15:0] p_sorted_time;
    logic [9:0]  p_sorted_address;
    logic [15:0] p_sorted_bound;
    logic [1:0]  p_credit;
    logic        p_rewind;
    logic [9:0]  p_retain_address;
    logic [15:0] p_retain_time;
    logic        p_late;
    logic        p_full;
    logic [15:0] p_skip_time;
    logic [15:0] p_position;

    logic        n_sorted_valid;
    logic        n_sorted_marker;
    logic [31:0] n_sorted_word;
    logic [15:0] n_sorted_time;
    logic [9:0]  n_sorted_address;
    logic [15:0] n_sorted_bound;
    logic        n_credit;
    logic        n_late;
    logic        n_full;
    logic        n_hold;
    logic [15:0] n_position;

    shp_sorter #(
        .MARKERS (1'b0),
        .KEEP    (1'b1),
        .DELAY   (160),
        .DEPTH   (56),
        .CREDITS (8)
    ) u_sort_p (
        .clk            (clk_fe),
        .rst_n          (rst_data_fe_n),
        .scan_en        (scan_en),
        .local_time     (local_time),
        .in_valid       (p_tag_valid),
        .in_word        (p_tag_word),
        .in_time        (p_tag_time),
        .hold           (1'b0),
        .credit_return  (p_credit),
        .rewind         (p_rewind),
        .retain_address (p_retain_address),
        .retain_time    (p_retain_time),
        .skip_time      (p_skip_time),
        .position       (p_position),
        .out_valid      (p_sorted_valid),
        .out_marker     (p_sorted_marker),
        .out_word       (p_sorted_word),
        .out_time       (p_sorted_time),
        .out_address    (p_sorted_address),
        .out_bound      (p_sorted_bound),
        .drop_late      (p_late),
        .drop_full      (p_full)
    );

    shp_sorter #(
        .MARKERS (1'b1),
        .KEEP    (1'b0),
        .DELAY   (192),
        .DEPTH   (68),
        .CREDITS (12)
    ) u_sort_n (
        .clk            (clk_fe),
        .rst_n          (rst_data_fe_n),
        .scan_en        (scan_en),
        .local_time     (local_time),
        .in_valid       (n_tag_valid),
        .in_word        (n_tag_word),
        .in_time        (n_tag_time),
        .hold           (n_hold),
        .credit_return  ({1'b0, n_credit}),
        .rewind         (1'b0),
        .retain_address (10'd0),
        .retain_time    (16'd0),
        .skip_time      (16'd0),
        .position       (n_position),
        .out_valid      (n_sorted_valid),
        .out_marker     (n_sorted_marker),
        .out_word       (n_sorted_word),
        .out_time       (n_sorted_time),
        .out_address    (n_sorted_address),
        .out_bound      (n_sorted_bound),
        .drop_late      (n_late),
        .drop_full      (n_full)
    );

    // ------------------------------------------------------------------
    // Overlap table
    // ------------------------------------------------------------------

    logic        n_range_valid;
    logic        n_range_marker;
    logic [31:0] n_range_word;
    logic [15:0] n_range_time;
    logic [15:0] n_range_bound;
    logic [22:0] n_range;
    logic        table_request;
    logic        table_write;
    logic [9:0]  table_addr;
    logic [31:0] table_wdata;
    logic        table_grant;
    logic        table_rdata_valid;
    logic [31:0] table_rdata;

    shp_overlap u_overlap (
        .clk               (clk_fe),
        .rst_n             (rst_fe_n),
        .rst_data_n        (rst_data_fe_n),
        .in_valid          (n_sorted_valid),
        .in_marker         (n_sorted_marker),
        .in_word           (n_sorted_word),
        .in_time           (n_sorted_time),
        .in_bound          (n_sorted_bound),
        .out_valid         (n_range_valid),
        .out_marker        (n_range_marker),
        .out_word          (n_range_word),
        .out_time          (n_range_time),
        .out_bound         (n_range_bound),
        .out_range         (n_range),
        .sorter_hold       (n_hold),
        .table_request     (table_request),
        .table_write       (table_write),
        .table_addr        (table_addr),
        .table_wdata       (table_wdata),
        .table_grant       (table_grant),
        .table_rdata_valid (table_rdata_valid),
        .table_rdata       (table_rdata)
    );

    // ------------------------------------------------------------------
    // Pairer
    // ------------------------------------------------------------------

    logic [3:0]  param_t;
    logic [6:0]  param_q;
    logic        record_room;
    logic        record_valid;
    logic [55:0] record;
    logic        n_retired;
    logic        window_overflow;
    logic        n_aged;

    shp_pairer #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_pairer (
        .clk              (clk_fe),
        .rst_n            (rst_data_fe_n),
        .scan_en          (scan_en),
        .param_t          (param_t),
        .param_q          (param_q),
        .n_position       (n_position),
        .p_valid          (p_sorted_valid),
        .p_word           (p_sorted_word),
        .p_time           (p_sorted_time),
        .p_address        (p_sorted_address),
        .p_bound          (p_sorted_bound),
        .p_credit         (p_credit),
        .p_rewind         (p_rewind),
        .p_retain_address (p_retain_address),
        .p_retain_time    (p_retain_time),
        .p_skip_time      (p_skip_time),
        .n_valid          (n_range_valid),
        .n_marker         (n_range_marker),
        .n_word           (n_range_word),
        .n_time           (n_range_time),
        .n_bound          (n_range_bound),
        .n_range          (n_range),
        .n_credit         (n_credit),
        .record_room      (record_room),
        .record_valid     (record_valid),
        .record           (record),
        .n_retired        (n_retired),
        .overflow         (window_overflow),
        .n_aged           (n_aged)
    );

    // ------------------------------------------------------------------
    // Pair FIFO
    // ------------------------------------------------------------------

    logic pair_sent;

    shp_pair_fifo u_pair_fifo (
        .clk_fe      (clk_fe),
        .rst_fe_n    (rst_data_fe_n),
        .scan_en     (scan_en),
        .write_en    (record_valid),
        .write_data  (record),
        .write_room  (record_room),
        .clk_core    (clk_core),
        .rst_core_n  (rst_data_core_n),
        .pair_ready  (pair_ready),
        .pair_valid  (pair_valid),
        .pair_record (pair_record),
        .pair_sent   (pair_sent)
    );

    // ------------------------------------------------------------------
    // Configuration and counters
    // ------------------------------------------------------------------

    shp_sensor_cfg u_cfg (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_done          (cfg_done),
        .cfg_rdata         (cfg_rdata),
        .pair_sent         (pair_sent),
        .clk_fe            (clk_fe),
        .rst_fe_n          (rst_fe_n),
        .param_t           (param_t),
        .param_q           (param_q),
        .data_reset        (~data_request_fe),
        .started           (started),
        .n_retired         (n_retired),
        .p_late            (p_late),
        .p_full            (p_full),
        .n_late            (n_late),
        .n_full            (n_full),
        .n_aged            (n_aged),
        .window_overflow   (window_overflow),
        .table_request     (table_request),
        .table_write       (table_write),
        .table_addr        (table_addr),
        .table_wdata       (table_wdata),
        .table_grant       (table_grant),
        .table_rdata_valid (table_rdata_valid),
        .table_rdata       (table_rdata)
    );

    // ------------------------------------------------------------------
    // Epoch pulse to the core side
    // ------------------------------------------------------------------

    logic strobe_toggle;
    logic strobe_toggle_sync;
    logic strobe_toggle_seen;

    always_ff @(posedge clk_fe or negedge rst_fe_n) begin
        if (!rst_fe_n) begin
            strobe_toggle <= 1'b0;
        end else if (strobe) begin
            strobe_toggle <= ~strobe_toggle;
        end
    end

    shp_sync u_strobe_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (strobe_toggle),
        .q     (strobe_toggle_sync)
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            strobe_toggle_seen <= 1'b0;
            epoch_pulse        <= 1'b0;
        end else begin
            strobe_toggle_seen <= strobe_toggle_sync;
            epoch_pulse        <= (strobe_toggle_sync ^ strobe_toggle_seen) & data_request_core;
        end
    end

    // ------------------------------------------------------------------
    // Scan ports, stitched by the flow
    // ------------------------------------------------------------------

    assign scan_out = 4'd0;

    logic unused_inputs;

    assign unused_inputs = ^{scan_in, p_sorted_marker, n_sorted_address, p_position};

endmodule
