// ----------------------------------------------------------------------
// shp_overlap.sv   Overlap table lookup per n cluster
// ----------------------------------------------------------------------

module shp_overlap (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_data_n,
    input  logic        in_valid,
    input  logic        in_marker,
    input  logic [31:0] in_word,
    input  logic [15:0] in_time,
    input  logic [15:0] in_bound,
    output logic        out_valid,
    output logic        out_marker,
    output logic [31:0] out_word,
    output logic [15:0] out_time,
    output logic [15:0] out_bound,
    output logic [22:0] out_range,
    output logic        sorter_hold,
    input  logic        table_request,
    input  logic        table_write,
    input  logic [9:0]  table_addr,
    input  logic [31:0] table_wdata,
    output logic        table_grant,
    output logic        table_rdata_valid,
    output logic [31:0] table_rdata
);

    // ------------------------------------------------------------------
    // Port arbitration
    // ------------------------------------------------------------------

    // n clusters keep the port. A table access waits for a free cycle and
    // holds the n sorter's issue meanwhile, so one comes within four cycles.
    logic        lookup;

    assign lookup      = in_valid & ~in_marker;
    assign table_grant = table_request & ~lookup;
    assign sorter_hold = table_request;

    // ------------------------------------------------------------------
    // SRAM input registers
    // ------------------------------------------------------------------

    // The pin reset clears each flop at its own time through the reset
    // tree. Address, data and write select are therefore kept out of it,
    // and only ram_enable clears, so an edge during the clear sees the
    // access as it was or none, and the table keeps every other entry.
    logic        ram_enable;
    logic        ram_write;
    logic [9:0]  ram_address;
    logic [31:0] ram_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
        end else begin
            ram_enable <= lookup | table_grant;
        end
    end

    always_ff @(posedge clk) begin
        ram_write   <= ~lookup & table_write;
        ram_address <= lookup ? in_word[17:8] : table_addr;
        ram_data    <= table_wdata;
    end

    logic [31:0] read_data;

    shp_sram_1p u_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .addr       (ram_address),
        .write_data (ram_data),
        .read_data  (read_data)
    );

    // ------------------------------------------------------------------
    // Read data register and aligned cluster
    // ------------------------------------------------------------------

    logic [31:0] entry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry <= '0;
        end else begin
            entry <= read_data;
        end
    end

    assign out_range   = entry[22:0];
    assign table_rdata = entry;

    // Cluster alongside its read
    logic        access_valid;
    logic        access_marker;
    logic [31:0] access_word;
    logic [15:0] access_time;
    logic [15:0] access_bound;
    logic        stage_valid;
    logic        stage_marker;
    logic [31:0] stage_word;
    logic [15:0] stage_time;
    logic [15:0] stage_bound;

    always_ff @(posedge clk or negedge rst_data_n) begin
        if (!rst_data_n) begin
            access_valid  <= 1'b0;
            access_marker <= 1'b0;
            access_word   <= '0;
            access_time   <= '0;
            access_bound  <= '0;
            stage_valid   <= 1'b0;
            stage_marker  <= 1'b0;
            stage_word    <= '0;
            stage_time    <= '0;
            stage_bound   <= '0;
            out_valid     <= 1'b0;
            out_marker    <= 1'b0;
            out_word      <= '0;
            out_time      <= '0;
            out_bound     <= '0;
        end else begin
            access_valid  <= in_valid;
            access_marker <= in_marker;
            access_word   <= in_word;
            access_time   <= in_time;
            access_bound  <= in_bound;
            stage_valid   <= access_valid;
            stage_marker  <= access_marker;
            stage_word    <= access_word;
            stage_time    <= access_time;
            stage_bound   <= access_bound;
            out_valid     <= stage_valid;
            out_marker    <= stage_marker;
            out_word      <= stage_word;
            out_time      <= stage_time;
            out_bound     <= stage_bound;
        end
    end

    // ------------------------------------------------------------------
    // Table read response
    // ------------------------------------------------------------------

    logic        grant_access;
    logic        grant_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_access      <= 1'b0;
            grant_read        <= 1'b0;
            table_rdata_valid <= 1'b0;
        end else begin
            grant_access      <= table_grant;
            grant_read        <= grant_access;
            table_rdata_valid <= grant_read;
        end
    end

endmodule
