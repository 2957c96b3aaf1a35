// ----------------------------------------------------------------------
// shp_ring.sv   Serial register ring framing and response
// ----------------------------------------------------------------------

module shp_ring (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_in,
    input  logic        ring_frame,
    output logic        ring_out,
    output logic        command_valid,
    output logic [46:0] command,
    input  logic        busy,
    input  logic [1:0]  result_status,
    input  logic [31:0] result_data
);

    localparam logic [5:0] FRAME_BITS  = 6'd48;
    localparam logic [5:0] COUNT_MAX   = 6'd63;
    localparam logic [1:0] STATUS_BUSY = 2'b11;

    logic        frame_last;
    logic        first_bit;
    logic        frame_end;
    logic        engaged;
    logic        frame_busy;
    logic [5:0]  bit_count;
    logic [47:0] response;
    logic [47:0] shift;

    assign first_bit = ring_frame && !frame_last;
    assign frame_end = !ring_frame && frame_last;

    // A command counts as started from the cycle it is announced
    assign engaged = busy || command_valid;

    // Command shift register and frame length
    // The reset state counts as ring_frame sampled low, so a frame can start
    // at the first edge after the release. A frame already running then is
    // counted from that edge, falls short of 48 bits and is ignored.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_last <= 1'b0;
            bit_count  <= COUNT_MAX;
            shift      <= '0;
        end else begin
            frame_last <= ring_frame;
            if (ring_frame) begin
                shift <= {shift[46:0], ring_in};
            end
            if (first_bit) begin
                bit_count <= 6'd1;
            end else if (ring_frame && (bit_count != COUNT_MAX)) begin
                bit_count <= bit_count + 6'd1;
            end
        end
    end

    // Sensor address bit 11 is not decoded and is dropped here
    assign command = {shift[47:44], shift[42:0]};

    // Command issue
    // A frame that starts while a command is still open reads busy, and its
    // own command is dropped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_busy    <= 1'b0;
            command_valid <= 1'b0;
        end else begin
            if (first_bit) begin
                frame_busy <= engaged;
            end
            command_valid <= frame_end && (bit_count == FRAME_BITS) && !frame_busy;
        end
    end

    // Response shift register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response <= '0;
        end else if (first_bit) begin
            if (engaged) begin
                response <= {STATUS_BUSY, 46'd0};
            end else begin
                response <= {result_status, 14'd0, result_data};
            end
        end else if (ring_frame) begin
            response <= {response[46:0], 1'b0};
        end else begin
            response <= '0;
        end
    end

    assign ring_out = response[47];

endmodule
