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
    input  logic        p_overrun,
    input  logic        p_full,
    input  logic        n_late,
    input  logic        n_overrun,
    input  logic        n_full,
    input  logic [2:0]  window_overflow,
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
    localparam logic [3:0] ADDR_P_OVERRUN       = 4'h7;
    localparam logic [3:0] ADDR_P_FULL          = 4'h8;
    localparam logic [3:0] ADDR_N_LATE          = 4'h9;
    localparam logic [3:0] ADDR_N_OVERRUN       = 4'hA;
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
            if (cfg_valid & ~core_pending & ~request) begin
                core_write   <= cfg_write;
                core_addr    <= cfg_addr;
                core_wdata   <= cfg_wdata;
                core_pending <= 1'b1;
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

    logic [31:0] count_n_retired;
    logic [31:0] count_p_late;
    logic [31:0] count_p_overrun;
    logic [31:0] count_p_full;
    logic [31:0] count_n_late;
    logic [31:0] count_n_overrun;
    logic [31:0] count_n_full;
    logic [31:0] count_window_overflow;

    always_ff @(posedge clk_fe or negedge rst_fe_n) begin
        if (!rst_fe_n) begin
            count_n_retired       <= '0;
            count_p_late          <= '0;
            count_p_overrun       <= '0;
            count_p_full          <= '0;
            count_n_late          <= '0;
            count_n_overrun       <= '0;
            count_n_full          <= '0;
            count_window_overflow <= '0;
        end else begin
            count_n_retired       <= count_n_retired + {31'd0, n_retired};
            count_p_late          <= count_p_late + {31'd0, p_late};
            count_p_overrun       <= count_p_overrun + {31'd0, p_overrun};
            count_p_full          <= count_p_full + {31'd0, p_full};
            count_n_late          <= count_n_late + {31'd0, n_late};
            count_n_overrun       <= count_n_overrun + {31'd0, n_overrun};
            count_n_full          <= count_n_full + {31'd0, n_full};
            count_window_overflow <= count_window_overflow + {29'd0, window_overflow};
        end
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

    always_comb begin
        register_rdata = '0;
        if (fe_addr[9:4] == 6'd0) begin
            case (fe_addr[3:0])
                ADDR_PARAM:           register_rdata = {17'd0, param_q, 4'd0, param_t};
                ADDR_STATUS:          register_rdata = {30'd0, started, data_reset};
                ADDR_N_RETIRED:       register_rdata = count_n_retired;
                ADDR_P_LATE:          register_rdata = count_p_late;
                ADDR_P_OVERRUN:       register_rdata = count_p_overrun;
                ADDR_P_FULL:          register_rdata = count_p_full;
                ADDR_N_LATE:          register_rdata = count_n_late;
                ADDR_N_OVERRUN:       register_rdata = count_n_overrun;
                ADDR_N_FULL:          register_rdata = count_n_full;
                ADDR_WINDOW_OVERFLOW: register_rdata = count_window_overflow;
                default:              register_rdata = '0;
            endcase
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
                    end else begin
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
