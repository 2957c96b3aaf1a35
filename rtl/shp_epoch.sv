// ----------------------------------------------------------------------
// shp_epoch.sv   Epoch numbering and merge membership
// ----------------------------------------------------------------------

module shp_epoch (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [3:0]      request,
    input  logic [3:0]      strobe_seen,
    input  logic [3:0]      epoch_marker_taken,
    output logic [3:0]      active,
    output logic [3:0]      numbered,
    output logic [3:0][6:0] epoch
);

    localparam logic [4:0] GROUP_LAST = 5'd30;

    logic [3:0] pulse;
    logic [3:0] joined;
    logic       group_open;
    logic [4:0] group_timer;
    logic [6:0] group_number;
    logic       open_now;
    logic       close_now;
    logic [6:0] current_group;

    // Group window
    // A pulse outside an open group opens the next group, which then stays
    // open for 32 cycles counting the opening one.
    assign pulse         = strobe_seen & ~request;
    assign open_now      = (pulse != 4'd0) && !group_open;
    assign close_now     = group_open && (group_timer == 5'd0);
    assign current_group = open_now ? group_number + 7'd1 : group_number;

    // The first group after the pin reset is number 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_open   <= 1'b0;
            group_timer  <= 5'd0;
            group_number <= 7'h7F;
        end else begin
            if (open_now) begin
                group_open   <= 1'b1;
                group_timer  <= GROUP_LAST;
                group_number <= current_group;
            end else if (close_now) begin
                group_open <= 1'b0;
            end else if (group_open) begin
                group_timer <= group_timer - 5'd1;
            end
        end
    end

    // Per-sensor numbering
    for (genvar s = 0; s < 4; s++) begin : g_sensor
        assign active[s] = (numbered[s] || joined[s]) && !request[s];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                numbered[s] <= 1'b0;
                joined[s]   <= 1'b0;
                epoch[s]    <= 7'd0;
            end else if (request[s]) begin
                numbered[s] <= 1'b0;
                joined[s]   <= 1'b0;
                epoch[s]    <= 7'd0;
            end else if (numbered[s]) begin
                if (epoch_marker_taken[s]) begin
                    epoch[s] <= epoch[s] + 7'd1;
                end
            end else begin
                if (pulse[s]) begin
                    numbered[s] <= 1'b1;
                    epoch[s]    <= current_group;
                end
                if (open_now) begin
                    joined[s] <= 1'b1;
                    epoch[s]  <= current_group;
                end else if (close_now && !pulse[s]) begin
                    joined[s] <= 1'b0;
                end
            end
        end
    end

endmodule
