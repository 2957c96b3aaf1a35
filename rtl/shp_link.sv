// ----------------------------------------------------------------------
// shp_link.sv   Partition port registers and credit receive buffer
// ----------------------------------------------------------------------

module shp_link (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        request,

    // Partition side
    input  logic        pair_valid,
    input  logic [55:0] pair_record,
    output logic        pair_ready,
    input  logic        epoch_pulse,
    output logic        cfg_valid,
    output logic        cfg_write,
    output logic [10:0] cfg_addr,
    output logic [31:0] cfg_wdata,
    input  logic        cfg_done,
    input  logic [31:0] cfg_rdata,

    // Merge side
    output logic        front_valid,
    output logic [55:0] front_record,
    input  logic        pop,
    output logic        strobe_seen,

    // Bridge side
    input  logic        bridge_valid,
    input  logic        bridge_write,
    input  logic [10:0] bridge_addr,
    input  logic [31:0] bridge_wdata,
    output logic        bridge_done,
    output logic [31:0] bridge_rdata
);

    // The head register and seven body entries hold the eight credits.
    localparam int          BODY_DEPTH = 7;
    localparam logic [2:0]  BODY_LAST  = 3'd6;

    logic                   in_valid;
    logic [55:0]            in_record;
    logic                   head_valid;
    logic [55:0]            head_record;
    logic                   pop_q;
    logic [55:0]            body_record [BODY_DEPTH];
    logic [2:0]             write_ptr;
    logic [2:0]             read_ptr;
    logic [2:0]             body_count;
    logic                   body_empty;
    logic                   head_load;
    logic                   head_fill;
    logic                   bypass;
    logic                   body_push;
    logic                   body_pop;
    logic                   head_clk;
    logic [55:0]            head_next;

    // Partition input registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid    <= 1'b0;
            in_record   <= '0;
            strobe_seen <= 1'b0;
            pop_q       <= 1'b0;
            pair_ready  <= 1'b0;
        end else begin
            in_valid    <= pair_valid && !request;
            in_record   <= pair_record;
            strobe_seen <= epoch_pulse && !request;
            pop_q       <= pop && !request;
            pair_ready  <= pop_q && !request;
        end
    end

    // Front record seen by the merge
    // The merge compares the head register alone. The input register sits at
    // the partition pins and the pop comes back registered, so no path runs
    // from one end of the die through the merge's compare to the other.
    assign front_valid  = head_valid;
    assign front_record = head_record;

    // Buffer control
    // An arriving record goes straight to the head whenever the head loads
    // from an empty body.
    assign body_empty  = (body_count == 3'd0);
    assign head_load   = pop || !head_valid;
    assign head_fill   = head_load && (!body_empty || in_valid);
    assign bypass      = head_load && body_empty;
    assign body_push   = in_valid && !bypass;
    assign body_pop    = head_load && !body_empty;
    assign head_next   = body_empty ? in_record : body_record[read_ptr];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            write_ptr  <= 3'd0;
            read_ptr   <= 3'd0;
            body_count <= 3'd0;
        end else if (request) begin
            head_valid <= 1'b0;
            write_ptr  <= 3'd0;
            read_ptr   <= 3'd0;
            body_count <= 3'd0;
        end else begin
            if (head_load) begin
                head_valid <= !body_empty || in_valid;
            end
            if (body_push) begin
                write_ptr <= (write_ptr == BODY_LAST) ? 3'd0 : write_ptr + 3'd1;
            end
            if (body_pop) begin
                read_ptr <= (read_ptr == BODY_LAST) ? 3'd0 : read_ptr + 3'd1;
            end
            if (body_push && !body_pop) begin
                body_count <= body_count + 3'd1;
            end else if (body_pop && !body_push) begin
                body_count <= body_count - 3'd1;
            end
        end
    end

    // Head register
    shp_clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_fill),
        .scan_en (scan_en),
        .gclk    (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_record <= '0;
        end else begin
            head_record <= head_next;
        end
    end

    // Body entries
    // Every arriving record is written at the write pointer; a bypassed one
    // leaves the pointer in place, so its entry is simply reused.
    for (genvar i = 0; i < BODY_DEPTH; i++) begin : g_body
        localparam logic [2:0] SLOT = i;

        logic        entry_clk;
        logic [55:0] entry;

        shp_clock_gate u_entry_gate (
            .clk     (clk),
            .enable  (in_valid && (write_ptr == SLOT)),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= in_record;
            end
        end

        assign body_record[i] = entry;
    end

    // Configuration port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid    <= 1'b0;
            cfg_write    <= 1'b0;
            cfg_addr     <= '0;
            cfg_wdata    <= '0;
            bridge_done  <= 1'b0;
            bridge_rdata <= '0;
        end else begin
            cfg_valid    <= bridge_valid;
            cfg_write    <= bridge_write;
            cfg_addr     <= bridge_addr;
            cfg_wdata    <= bridge_wdata;
            bridge_done  <= cfg_done;
            bridge_rdata <= cfg_rdata;
        end
    end

endmodule
