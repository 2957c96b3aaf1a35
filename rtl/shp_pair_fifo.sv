// ----------------------------------------------------------------------
// shp_pair_fifo.sv   Pair record crossing to the core clock
// ----------------------------------------------------------------------

module shp_pair_fifo (
    input  logic        clk_fe,
    input  logic        rst_fe_n,
    input  logic        scan_en,
    input  logic        write_en,
    input  logic [55:0] write_data,
    output logic        write_room,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        pair_ready,
    output logic        pair_valid,
    output logic [55:0] pair_record,
    output logic        pair_sent
);

    localparam int unsigned LINK_DEPTH = 8;

    // ------------------------------------------------------------------
    // Storage, written on clk_fe
    // ------------------------------------------------------------------

    logic [55:0] storage [16];
    logic [4:0]  write_binary;
    logic [4:0]  write_gray;
    logic [4:0]  read_binary;
    logic [4:0]  read_gray;

    // A record is held one cycle before it is stored, so the pairer's
    // emission logic ends at one register instead of sixteen entries.
    logic        held_valid;
    logic [55:0] held_data;

    always_ff @(posedge clk_fe or negedge rst_fe_n) begin
        if (!rst_fe_n) begin
            held_valid <= 1'b0;
            held_data  <= '0;
        end else begin
            held_valid <= write_en;
            if (write_en) begin
                held_data <= write_data;
            end
        end
    end

    for (genvar e = 0; e < 16; e++) begin : g_entry
        logic entry_clock;

        shp_clock_gate u_gate (
            .clk     (clk_fe),
            .enable  (held_valid & (write_binary[3:0] == 4'(e))),
            .scan_en (scan_en),
            .gclk    (entry_clock)
        );

        logic [55:0] entry;

        always_ff @(posedge entry_clock or negedge rst_fe_n) begin
            if (!rst_fe_n) begin
                entry <= '0;
            end else begin
                entry <= held_data;
            end
        end

        assign storage[e] = entry;
    end

    // ------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------

    logic [4:0]  write_binary_next;
    logic [4:0]  read_gray_sync;

    assign write_binary_next = write_binary + {4'd0, held_valid};

    always_ff @(posedge clk_fe or negedge rst_fe_n) begin
        if (!rst_fe_n) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    shp_sync #(.WIDTH(5)) u_read_sync (
        .clk   (clk_fe),
        .rst_n (rst_fe_n),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    // Room is judged with the held record counted in
    logic [4:0]  write_ahead_gray;

    assign write_ahead_gray = write_binary_next ^ (write_binary_next >> 1);
    assign write_room       = (write_ahead_gray != {~read_gray_sync[4:3], read_gray_sync[2:0]});

    // ------------------------------------------------------------------
    // Read pointer and credits, on clk_core
    // ------------------------------------------------------------------

    logic [4:0]  read_binary_next;
    logic [4:0]  write_gray_sync;
    logic [3:0]  credits;
    logic        ready_q;
    logic        send;

    shp_sync #(.WIDTH(5)) u_write_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    assign send             = (read_gray != write_gray_sync) & (credits != 4'd0);
    assign read_binary_next = read_binary + {4'd0, send};

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_binary <= '0;
            read_gray   <= '0;
            credits     <= 4'(LINK_DEPTH);
            ready_q     <= 1'b0;
            pair_valid  <= 1'b0;
            pair_record <= '0;
        end else begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
            credits     <= credits - {3'd0, send} + {3'd0, ready_q};
            ready_q     <= pair_ready;
            pair_valid  <= send;
            if (send) begin
                pair_record <= storage[read_binary[3:0]];
            end
        end
    end

    assign pair_sent = pair_valid & ~pair_record[55];

endmodule
