// ----------------------------------------------------------------------
// shp_event_counter.sv   32-bit event counter, split carry
// ----------------------------------------------------------------------

module shp_event_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        event_in,
    output logic [31:0] count
);

    logic        event_q;
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        low_full;

    // Event register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_q <= 1'b0;
        end else begin
            event_q <= event_in;
        end
    end

    // The high half steps on a flag prepared one cycle ahead, so no carry
    // runs through all 32 bits in one cycle and the count is never torn.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_low  <= 16'd0;
            count_high <= 16'd0;
            low_full   <= 1'b0;
        end else if (event_q) begin
            count_low  <= count_low + 16'd1;
            low_full   <= (count_low == 16'hFFFE);
            if (low_full) begin
                count_high <= count_high + 16'd1;
            end
        end
    end

    assign count = {count_high, count_low};

endmodule
