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
    shp_event_counter u_pairs_issued (
        .clk      (clk),
        .rst_n    (rst_n),
        .event_in (pair_issued),
        .count    (pairs_issued)
    );

    shp_event_counter u_outbuf_full (
        .clk      (clk),
        .rst_n    (rst_n),
        .event_in (outbuf_stall),
        .count    (outbuf_full)
    );

    // Clock-loss events per sensor
    for (genvar s = 0; s < 4; s++) begin : g_sensor
        shp_event_counter u_clock_loss (
            .clk      (clk),
            .rst_n    (rst_n),
            .event_in (clock_loss[s]),
            .count    (clock_loss_count[s])
        );
    end

endmodule
