// ----------------------------------------------------------------------
// shp_sensor_cfg.sv   Configuration port, parameters and counters
// ----------------------------------------------------------------------

module shp_sensor_cfg (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [10:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_done,
    output logic [31:0] cfg_rdata,
    input  logic        pair_sent,
    input  logic        clk_fe,
    input  logic        rst_fe_n,
    output logic [3:0]  param_t,
    output logic [6:0]  param_q,
    input  logic        data_reset,
    input  logic        started,
    input  logic        n_retired,
    input  logic        p_late,
    input  logic        p_full,
    input  logic        n_late,
    input  logic        n_full,
    input  logic        n_aged,
    input  logic        window_overflow,
    output logic        table_request,
    output logic        table_write,
    output logic [9:0]  table_addr,
    output logic [31:0] table_wdata,
    input  logic        table_grant,
    input  logic        table_rdata_valid,
    input  logic [31:0] table_rdata
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam logic [3:0] ADDR_PARAM           = 4'h0;
    localparam logic [3:0] ADDR_STATUS          = 4'h1;
    localparam logic [3:0] ADDR_N_RETIRED       = 4'h4;
    localparam logic [3:0] ADDR_PAIRS           = 4'h5;
    localparam logic [3:0] ADDR_P_LATE          = 4'h6;
    localparam logic [3:0] ADDR_P_FULL          = 4'h8;
    localparam logic [3:0] ADDR_N_LATE          = 4'h9;
    localparam logic [3:0] ADDR_N_FULL          = 4'hB;
    localparam logic [3:0] ADDR_WINDOW_OVERFLOW = 4'hC;

    // ------------------------------------------------------------------
    // Core side: request latch and four-phase handshake
    // ------------------------------------------------------------------

    logic        core_write;
    logic [10:0] core_addr;
    logic [31:0] core_wdata;
    logic        core_pending;
    logic        request;
    logic        acknowledge_sync;
    logic [31:0] fe_rdata;
    logic [31:0] pairs;
    logic        pairs_read;

    assign pairs_read = ~core_addr[10] & (core_addr[9:4] == 6'd0) & (core_addr[3:0] == ADDR_PAIRS);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_write   <= 1'b0;
            core_addr    <= '0;
            core_wdata   <= '0;
            core_pending <= 1'b0;
            request      <= 1'b0;
            cfg_done     <= 1'b0;
            cfg_rdata    <= '0;
        end else begin
            cfg_done <= 1'b0;
            // The request fields are captured in every idle cycle, so the
            // port inputs reach their flops without passing cfg_valid.
            if (~core_pending & ~request) begin
                core_write   <= cfg_write;
                core_addr    <= cfg_addr;
                core_wdata   <= cfg_wdata;
                core_pending <= cfg_valid;
            end
            if (core_pending & ~request & ~acknowledge_sync) begin
                request <= 1'b1;
            end
            if (request & acknowledge_sync) begin
                request      <= 1'b0;
                core_pending <= 1'b0;
                cfg_done     <= 1'b1;
                cfg_rdata    <= pairs_read ? pairs : fe_rdata;
            end
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pairs <= '0;
        end else if (pair_sent) begin
            pairs <= pairs + 32'd1;
        end
    end

    // ------------------------------------------------------------------
    // Crossing
    // ------------------------------------------------------------------

    logic        request_sync;
    logic        acknowledge;

    shp_sync u_request_sync (
        .clk   (clk_fe),
        .rst_n (rst_fe_n),
        .d     (request),
        .q     (request_sync)
    );

    shp_sync u_acknowledge_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // ------------------------------------------------------------------
    // fe side: counters
    // ------------------------------------------------------------------

    // Each counter is four byte slices, and the carry out of a slice is
    // added to the next one a cycle later, so no 32-bit carry chain is
    // needed. A carry still on its way is at most three cycles old and
    // holds a read of that counter until it has landed.
    localparam int unsigned COUNTERS = 6;

    logic [1:0]  count_step  [COUNTERS];
    logic [7:0]  count_slice [COUNTERS][4];
    logic [2:0]  count_carry [COUNTERS];
    logic [31:0] count_value [COUNTERS];
    logic        count_busy  [COUNTERS];

    assign count_step[0] = {1'b0, n_retired};
    assign count_step[1] = {1'b0, p_late};
    assign count_step[2] = {1'b0, p_full};
    assign count_step[3] = {1'b0, n_late};
    assign count_step[4] = {1'b0, n_full} + {1'b0, n_aged};
    assign count_step[5] = {1'b0, window_overflow};

    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
        logic [8:0] sum [4];

        assign sum[0] = {1'b0, count_slice[c][0]} + {7'd0, count_step[c]};
        for (genvar b = 1; b < 4; b++) begin : g_slice
            assign sum[b] = {1'b0, count_slice[c][b]} + {8'd0, count_carry[c][b-1]};
        end

        always_ff @(posedge clk_fe or negedge rst_fe_n) begin
            if (!rst_fe_n) begin
                for (int b = 0; b < 4; b++) begin
                    count_slice[c][b] <= '0;
                end
                count_carry[c] <= '0;
            end else begin
                for (int b = 0; b < 4; b++) begin
                    count_slice[c][b] <= sum[b][7:0];
                end
                count_carry[c] <= {sum[2][8], sum[1][8], sum[0][8]};
            end
        end

        assign count_value[c] = {count_slice[c][3], count_slice[c][2], count_slice[c][1], count_slice[c][0]};
        assign count_busy[c]  = |count_carry[c];
    end

    // ------------------------------------------------------------------
    // fe side: access
    // ------------------------------------------------------------------

    // The request fields are stable while the request is high; the fe side
    // copies them once it sees the synchronized request.
    localparam logic [1:0] STATE_IDLE   = 2'd0;
    localparam logic [1:0] STATE_ACCESS = 2'd1;
    localparam logic [1:0] STATE_TABLE  = 2'd2;
    localparam logic [1:0] STATE_DONE   = 2'd3;

    logic [1:0]  state;
    logic        fe_write;
    logic [10:0] fe_addr;
    logic [31:0] fe_wdata;
    logic [31:0] register_rdata;
    logic        register_busy;

    always_comb begin
        register_rdata = '0;
        if (fe_addr[9:4] == 6'd0) begin
            case (fe_addr[3:0])
                ADDR_PARAM:           register_rdata = {17'd0, param_q, 4'd0, param_t};
                ADDR_STATUS:          register_rdata = {30'd0, started, data_reset};
                ADDR_N_RETIRED:       register_rdata = count_value[0];
                ADDR_P_LATE:          register_rdata = count_value[1];
                ADDR_P_FULL:          register_rdata = count_value[2];
                ADDR_N_LATE:          register_rdata = count_value[3];
                ADDR_N_FULL:          register_rdata = count_value[4];
                ADDR_WINDOW_OVERFLOW: register_rdata = count_value[5];
                default:              register_rdata = '0;
            endcase
        end
    end

    localparam logic [3:0] COUNTER_ADDR [COUNTERS] = '{
        ADDR_N_RETIRED, ADDR_P_LATE, ADDR_P_FULL,
        ADDR_N_LATE, ADDR_N_FULL, ADDR_WINDOW_OVERFLOW
    };

    always_comb begin
        register_busy = 1'b0;
        for (int c = 0; c < COUNTERS; c++) begin
            if (fe_addr[9:0] == {6'd0, COUNTER_ADDR[c]}) begin
                register_busy = count_busy[c];
            end
        end
    end

    always_ff @(posedge clk_fe or negedge rst_fe_n) begin
        if (!rst_fe_n) begin
            state         <= STATE_IDLE;
            fe_write      <= 1'b0;
            fe_addr       <= '0;
            fe_wdata      <= '0;
            param_t       <= 4'd8;
            param_q       <= 7'd16;
            acknowledge   <= 1'b0;
            table_request <= 1'b0;
            fe_rdata      <= '0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (request_sync & ~acknowledge) begin
                        fe_write <= core_write;
                        fe_addr  <= core_addr;
                        fe_wdata <= core_wdata;
                        state    <= STATE_ACCESS;
                    end else if (~request_sync) begin
                        acknowledge <= 1'b0;
                    end
                end
                STATE_ACCESS: begin
                    if (fe_addr[10]) begin
                        table_request <= 1'b1;
                        state         <= STATE_TABLE;
                    end else if (~register_busy) begin
                        fe_rdata    <= fe_write ? 32'd0 : register_rdata;
                        acknowledge <= 1'b1;
                        state       <= STATE_IDLE;
                        if (fe_write & (fe_addr[9:0] == {6'd0, ADDR_PARAM})) begin
                            param_t <= fe_wdata[3:0];
                            param_q <= fe_wdata[14:8];
                        end
                    end
                end
                STATE_TABLE: begin
                    if (table_grant) begin
                        table_request <= 1'b0;
                        state         <= STATE_DONE;
                    end
                end
                default: begin
                    if (table_rdata_valid) begin
                        fe_rdata    <= fe_write ? 32'd0 : table_rdata;
                        acknowledge <= 1'b1;
                        state       <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    assign table_write = fe_write;
    assign table_addr  = fe_addr[9:0];
    assign table_wdata = fe_wdata;

endmodule
