// ----------------------------------------------------------------------
// shp_counters.sv   Top-level event counters
// ----------------------------------------------------------------------

module shp_counters (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             pair_issued,
    input  logic             outbuf_stall,
    input  logic [3:0]       clock_loss,
    output logic [31:0]      pairs_issued,
    output logic [31:0]      outbuf_full,
    output logic [3:0][31:0] clock_loss_count
);

    // Pairs and full-buffer stalls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pairs_issued <= 32'd0;
            outbuf_full  <= 32'd0;
        end else begin
            if (pair_issued) begin
                pairs_issued <= pairs_issued + 32'd1;
            end
            if (outbuf_stall) begin
                outbuf_full <= outbuf_full + 32'd1;
            end
        end
    end

    // Clock-loss events per sensor
    for (genvar s = 0; s < 4; s++) begin : g_sensor
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                clock_loss_count[s] <= 32'd0;
            end else if (clock_loss[s]) begin
                clock_loss_count[s] <= clock_loss_count[s] + 32'd1;
            end
        end
    end

endmodule
