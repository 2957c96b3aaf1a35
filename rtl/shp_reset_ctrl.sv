// ----------------------------------------------------------------------
// shp_reset_ctrl.sv   Per-sensor data-path reset requests
// ----------------------------------------------------------------------

module shp_reset_ctrl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic [3:0] soft_reset,
    input  logic [3:0] clock_lost,
    output logic [3:0] request,
    output logic [3:0] sensor_rst_n
);

    localparam logic [3:0] HOLD_CYCLES = 4'd15;

    logic [3:0] cause;
    logic [3:0] onset;
    logic [3:0] hold_active;
    logic [3:0] hold_count [4];

    // Soft and loss requests never reach a partition in test mode
    assign cause = (soft_reset | clock_lost) & {4{!test_mode}};

    // Request from cause onset, 16 cycles at least
    // sensor_rst_n high means the request was low in the last cycle, so it
    // marks the onset. hold_active is set exactly while hold_count is not zero.
    for (genvar s = 0; s < 4; s++) begin : g_sensor
        assign onset[s]   = cause[s] && sensor_rst_n[s];
        assign request[s] = cause[s] || hold_active[s];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                hold_count[s]   <= HOLD_CYCLES;
                hold_active[s]  <= 1'b1;
                sensor_rst_n[s] <= 1'b0;
            end else begin
                if (onset[s]) begin
                    hold_count[s] <= HOLD_CYCLES;
                end else if (hold_active[s]) begin
                    hold_count[s] <= hold_count[s] - 4'd1;
                end
                hold_active[s]  <= onset[s] || (hold_active[s] && (hold_count[s] != 4'd1));
                sensor_rst_n[s] <= !request[s];
            end
        end
    end

endmodule
