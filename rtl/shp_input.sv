// ----------------------------------------------------------------------
// shp_input.sv   Sensor input registers, local time and tagging
// ----------------------------------------------------------------------

module shp_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        p_valid,
    input  logic [31:0] p_word,
    input  logic        n_valid,
    input  logic [31:0] n_word,
    input  logic        epoch,
    output logic        started,
    output logic        strobe,
    output logic [15:0] local_time,
    output logic        p_tag_valid,
    output logic [31:0] p_tag_word,
    output logic [15:0] p_tag_time,
    output logic        n_tag_valid,
    output logic [31:0] n_tag_word,
    output logic [15:0] n_tag_time
);

    // ------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------

    logic        p_valid_q;
    logic [31:0] p_word_q;
    logic        n_valid_q;
    logic [31:0] n_word_q;
    logic        epoch_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_valid_q <= 1'b0;
            p_word_q  <= '0;
            n_valid_q <= 1'b0;
            n_word_q  <= '0;
            epoch_q   <= 1'b0;
        end else begin
            p_valid_q <= p_valid;
            p_word_q  <= p_word;
            n_valid_q <= n_valid;
            n_word_q  <= n_word;
            epoch_q   <= epoch;
        end
    end

    assign strobe = epoch_q;

    // ------------------------------------------------------------------
    // Local time
    // ------------------------------------------------------------------

    // 16 units every 5 cycles: steps of 3, 3, 3, 3, 4 after the strobe.
    // local_time holds the time of the edge that sampled the words now in
    // the stage 1 registers. A strobe sets it to the nearest epoch start,
    // so a strobe one cycle early or late never moves time back by an epoch.
    logic [2:0]  phase;
    logic [2:0]  phase_next;
    logic [15:0] step;
    logic [15:0] epoch_start;

    assign phase_next  = (phase == 3'd4) ? 3'd0 : phase + 3'd1;
    assign step        = (phase == 3'd4) ? 16'd4 : 16'd3;
    assign epoch_start = {local_time[15:14] + {1'b0, local_time[13]}, 14'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase      <= 3'd0;
            local_time <= '0;
            started    <= 1'b0;
        end else if (epoch_q) begin
            phase      <= 3'd0;
            local_time <= started ? epoch_start : 16'd0;
            started    <= 1'b1;
        end else if (started) begin
            phase      <= phase_next;
            local_time <= local_time + step;
        end
    end

    // ------------------------------------------------------------------
    // Stage 1: hold words beside their local time
    // ------------------------------------------------------------------

    // Words are discarded until the first strobe; the strobe's own
    // cycle already belongs to epoch 0.
    logic        p_valid_1;
    logic [31:0] p_word_1;
    logic        n_valid_1;
    logic [31:0] n_word_1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_valid_1 <= 1'b0;
            p_word_1  <= '0;
            n_valid_1 <= 1'b0;
            n_word_1  <= '0;
        end else begin
            p_valid_1 <= p_valid_q & (started | epoch_q);
            p_word_1  <= p_word_q;
            n_valid_1 <= n_valid_q & (started | epoch_q);
            n_word_1  <= n_word_q;
        end
    end

    // ------------------------------------------------------------------
    // Stage 2: extended time in L - 16,379 .. L + 4
    // ------------------------------------------------------------------

    // With A = L + 4, the stamp keeps its 14 bits and takes the epoch of
    // A, or the one before when the stamp lies above A within the epoch.
    logic [15:0] time_ahead;
    logic        p_earlier;
    logic        n_earlier;
    logic [15:0] p_extended;
    logic [15:0] n_extended;

    assign time_ahead = local_time + 16'd4;
    assign p_earlier  = (p_word_1[31:18] > time_ahead[13:0]);
    assign n_earlier  = (n_word_1[31:18] > time_ahead[13:0]);
    assign p_extended = {time_ahead[15:14] - {1'b0, p_earlier}, p_word_1[31:18]};
    assign n_extended = {time_ahead[15:14] - {1'b0, n_earlier}, n_word_1[31:18]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_tag_valid <= 1'b0;
            p_tag_word  <= '0;
            p_tag_time  <= '0;
            n_tag_valid <= 1'b0;
            n_tag_word  <= '0;
            n_tag_time  <= '0;
        end else begin
            p_tag_valid <= p_valid_1;
            p_tag_word  <= p_word_1;
            p_tag_time  <= p_extended;
            n_tag_valid <= n_valid_1;
            n_tag_word  <= n_word_1;
            n_tag_time  <= n_extended;
        end
    end

endmodule
