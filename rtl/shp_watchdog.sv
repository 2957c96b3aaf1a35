// ----------------------------------------------------------------------
// shp_watchdog.sv   Sensor clock-loss watchdog
// ----------------------------------------------------------------------

module shp_watchdog (
    input  logic clk,
    input  logic rst_n,
    input  logic alive,
    output logic lost,
    output logic loss_event
);

    logic       alive_sync;
    logic       alive_last;
    logic       edge_seen;
    logic       timeout;
    logic [2:0] idle_count;
    logic [1:0] edge_count;

    // Alive toggle synchronizer
    shp_sync #(
        .WIDTH (1)
    ) u_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (alive),
        .q     (alive_sync)
    );

    assign edge_seen = alive_sync ^ alive_last;
    assign timeout   = !edge_seen && (idle_count == 3'd7);

    // Idle cycles since the last edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alive_last <= 1'b0;
            idle_count <= 3'd0;
        end else begin
            alive_last <= alive_sync;
            if (edge_seen) begin
                idle_count <= 3'd0;
            end else if (!timeout) begin
                idle_count <= idle_count + 3'd1;
            end
        end
    end

    // Lost and present decisions
    // A clock not yet seen after the pin reset counts as lost, but not as a loss event.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost       <= 1'b1;
            loss_event <= 1'b0;
            edge_count <= 2'd0;
        end else begin
            loss_event <= timeout && !lost;
            if (timeout) begin
                lost       <= 1'b1;
                edge_count <= 2'd0;
            end else if (lost && edge_seen) begin
                edge_count <= edge_count + 2'd1;
                if (edge_count == 2'd3) begin
                    lost <= 1'b0;
                end
            end
        end
    end

endmodule
