// ----------------------------------------------------------------------
// shp_ring_bridge.sv   Ring to core crossing and register access
// ----------------------------------------------------------------------

module shp_ring_bridge (
    // Ring side
    input  logic             clk_ring,
    input  logic             rst_ring_n,
    input  logic             scan_en,
    input  logic             command_valid,
    input  logic [46:0]      command,
    output logic             busy,
    output logic [1:0]       result_status,
    output logic [31:0]      result_data,

    // Core side
    input  logic             clk_core,
    input  logic             rst_core_n,
    output logic [3:0]       soft_reset,
    input  logic [3:0]       clock_lost,
    input  logic [3:0]       request,
    input  logic [3:0]       numbered,
    input  logic [31:0]      pairs_issued,
    input  logic [31:0]      outbuf_full,
    input  logic [3:0][31:0] clock_loss_count,

    // Partition configuration
    output logic [3:0]       cfg_valid,
    output logic             cfg_write,
    output logic [10:0]      cfg_addr,
    output logic [31:0]      cfg_wdata,
    input  logic [3:0]       cfg_done,
    input  logic [3:0][31:0] cfg_rdata
);

    localparam logic [31:0] ID_VALUE     = 32'h5348_5001;
    localparam logic [1:0]  STATUS_OK    = 2'b01;
    localparam logic [1:0]  STATUS_ERROR = 2'b10;
    localparam logic [6:0]  TIMEOUT_LAST = 7'd127;

    typedef enum logic [1:0] {
        IDLE,
        DECODE,
        WAIT,
        ACKNOWLEDGE
    } state_t;

    // ------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------

    logic        request_ring;
    logic        ack_ring;
    logic        hold_clk;
    logic [46:0] command_hold;
    logic        ack_core;
    logic [1:0]  status_core;
    logic [31:0] data_core;

    shp_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (clk_ring),
        .rst_n (rst_ring_n),
        .d     (ack_core),
        .q     (ack_ring)
    );

    // Command held for the core side until acknowledged
    shp_clock_gate u_hold_gate (
        .clk     (clk_ring),
        .enable  (command_valid),
        .scan_en (scan_en),
        .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            command_hold <= '0;
        end else begin
            command_hold <= command;
        end
    end

    // Request and result
    // The core holds its result while the acknowledge is high, so the ring
    // side samples it on the synchronized acknowledge.
    always_ff @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            request_ring  <= 1'b0;
            result_status <= 2'b00;
            result_data   <= '0;
        end else begin
            if (command_valid) begin
                request_ring <= 1'b1;
            end else if (request_ring && ack_ring) begin
                request_ring  <= 1'b0;
                result_status <= status_core;
                result_data   <= data_core;
            end
        end
    end

    assign busy = request_ring || ack_ring;

    // ------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------

    state_t      state;
    logic        request_core;
    logic        capture_clk;
    logic        start;
    logic        is_write;
    logic        top_access;
    logic [1:0]  sensor;
    logic [10:0] address;
    logic [31:0] write_data;
    logic [7:0]  top_index;
    logic [31:0] top_read;
    logic [3:0]  stale;
    logic [6:0]  wait_count;
    logic        sensor_done;
    logic        sensor_fail;
    logic        abort;

    shp_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (request_ring),
        .q     (request_core)
    );

    assign start = (state == IDLE) && request_core;

    // Command capture
    shp_clock_gate u_capture_gate (
        .clk     (clk_core),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            is_write   <= 1'b0;
            top_access <= 1'b0;
            sensor     <= 2'd0;
            address    <= '0;
            write_data <= '0;
        end else begin
            is_write   <= command_hold[46];
            top_access <= command_hold[45];
            sensor     <= command_hold[44:43];
            address    <= command_hold[42:32];
            write_data <= command_hold[31:0];
        end
    end

    // Address decode
    // Top address bits [13:8] are not decoded and share the sensor fields.
    assign top_index   = address[7:0];
    assign sensor_fail = clock_lost[sensor] || stale[sensor];
    assign sensor_done = cfg_done[sensor];
    assign abort       = clock_lost[sensor] || (wait_count == TIMEOUT_LAST);

    // Top register read
    always_comb begin
        case (top_index)
            8'h00:   top_read = ID_VALUE;
            8'h01:   top_read = {28'd0, soft_reset};
            8'h02:   top_read = {20'd0, numbered, request, clock_lost};
            8'h04:   top_read = pairs_issued;
            8'h05:   top_read = outbuf_full;
            8'h08:   top_read = clock_loss_count[0];
            8'h09:   top_read = clock_loss_count[1];
            8'h0A:   top_read = clock_loss_count[2];
            8'h0B:   top_read = clock_loss_count[3];
            default: top_read = 32'd0;
        endcase
    end

    // Access sequence
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state       <= IDLE;
            ack_core    <= 1'b0;
            status_core <= 2'b00;
            data_core   <= '0;
            soft_reset  <= 4'd0;
            cfg_valid   <= 4'd0;
            wait_count  <= 7'd0;
        end else begin
            cfg_valid <= 4'd0;
            case (state)
                IDLE: begin
                    if (request_core) begin
                        state <= DECODE;
                    end
                end

                DECODE: begin
                    if (top_access) begin
                        if (is_write && (top_index == 8'h01)) begin
                            soft_reset <= write_data[3:0];
                        end
                        status_core <= STATUS_OK;
                        data_core   <= is_write ? 32'd0 : top_read;
                        ack_core    <= 1'b1;
                        state       <= ACKNOWLEDGE;
                    end else if (sensor_fail) begin
                        status_core <= STATUS_ERROR;
                        data_core   <= 32'd0;
                        ack_core    <= 1'b1;
                        state       <= ACKNOWLEDGE;
                    end else begin
                        cfg_valid[sensor] <= 1'b1;
                        wait_count        <= 7'd0;
                        state             <= WAIT;
                    end
                end

                WAIT: begin
                    if (sensor_done) begin
                        status_core <= STATUS_OK;
                        data_core   <= is_write ? 32'd0 : cfg_rdata[sensor];
                        ack_core    <= 1'b1;
                        state       <= ACKNOWLEDGE;
                    end else if (abort) begin
                        status_core <= STATUS_ERROR;
                        data_core   <= 32'd0;
                        ack_core    <= 1'b1;
                        state       <= ACKNOWLEDGE;
                    end else begin
                        wait_count <= wait_count + 7'd1;
                    end
                end

                ACKNOWLEDGE: begin
                    if (!request_core) begin
                        ack_core <= 1'b0;
                        state    <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Abandoned requests
    // A partition that misses the time-out still owes its completion. Until
    // that arrives, a new access to it ends with an error instead of being
    // taken for the old one.
    for (genvar s = 0; s < 4; s++) begin : g_stale
        localparam logic [1:0] SENSOR = s;

        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                stale[s] <= 1'b0;
            end else if ((state == WAIT) && (sensor == SENSOR)) begin
                if (!sensor_done && abort) begin
                    stale[s] <= 1'b1;
                end
            end else if (cfg_done[s]) begin
                stale[s] <= 1'b0;
            end
        end
    end

    // Configuration port
    assign cfg_write = is_write;
    assign cfg_addr  = address;
    assign cfg_wdata = write_data;

endmodule
