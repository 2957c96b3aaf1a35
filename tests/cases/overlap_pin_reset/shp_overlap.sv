// ----------------------------------------------------------------------
// shp_overlap.sv   Overlap stage with SRAM inputs from cleared flops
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
    logic        enable;
    logic        write;
    logic [9:0]  address;

    assign lookup      = in_valid & ~in_marker;
    assign table_grant = table_request & ~lookup;
    assign sorter_hold = table_request;
    assign enable      = lookup | table_grant;
    assign write       = ~lookup & table_write;
    assign address     = lookup ? in_word[17:8] : table_addr;

    logic [31:0] read_data;

    shp_sram_1p u_ram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .addr       (address),
        .write_data (table_wdata),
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

    logic        stage_valid;
    logic        stage_marker;
    logic [31:0] stage_word;
    logic [15:0] stage_time;
    logic [15:0] stage_bound;

    always_ff @(posedge clk or negedge rst_data_n) begin
        if (!rst_data_n) begin
            stage_valid  <= 1'b0;
            stage_marker <= 1'b0;
            stage_word   <= '0;
            stage_time   <= '0;
            stage_bound  <= '0;
            out_valid    <= 1'b0;
            out_marker   <= 1'b0;
            out_word     <= '0;
            out_time     <= '0;
            out_bound    <= '0;
        end else begin
            stage_valid  <= in_valid;
            stage_marker <= in_marker;
            stage_word   <= in_word;
            stage_time   <= in_time;
            stage_bound  <= in_bound;
            out_valid    <= stage_valid;
            out_marker   <= stage_marker;
            out_word     <= stage_word;
            out_time     <= stage_time;
            out_bound    <= stage_bound;
        end
    end

    // ------------------------------------------------------------------
    // Table read response
    // ------------------------------------------------------------------

    logic        grant_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_read        <= 1'b0;
            table_rdata_valid <= 1'b0;
        end else begin
            grant_read        <= table_grant;
            table_rdata_valid <= grant_read;
        end
    end

endmodule
