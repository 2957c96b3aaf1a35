// ----------------------------------------------------------------------
// shp_outbuf.sv   Output buffer FIFO and uplink registers
// ----------------------------------------------------------------------

module shp_outbuf (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write_valid,
    input  logic [63:0] write_record,
    output logic        ready,
    output logic        up_valid,
    output logic [63:0] up_data,
    input  logic        up_ready
);

    // The ready flag is one cycle old, so it leaves room for the three
    // records that can still arrive behind it: the one being written, the one
    // in the merge register and the one being decided.
    localparam logic [10:0] READY_LIMIT = 11'd1022;

    logic [10:0] write_ptr;
    logic [10:0] read_ptr;
    logic [10:0] used;
    logic        stored;
    logic        read_issue;
    logic        read_pending;
    logic        capture_valid;
    logic [31:0] read_lo;
    logic [31:0] read_hi;
    logic [63:0] capture;
    logic [1:0]  pipe_count;
    logic        pop;

    logic        valid0;
    logic        valid1;
    logic        valid2;
    logic        shift0;
    logic        shift1;
    logic        shift2;
    logic        push;
    logic        push0;
    logic        push1;
    logic        push2;
    logic        load0;
    logic        load1;
    logic        load2;
    logic        entry0_clk;
    logic        entry1_clk;
    logic        entry2_clk;
    logic [63:0] entry1;
    logic [63:0] entry2;

    // Memories
    shp_sram_2p u_ram_lo (
        .clk_a      (clk),
        .write_en   (write_valid),
        .write_addr (write_ptr[9:0]),
        .write_data (write_record[31:0]),
        .clk_b      (clk),
        .read_en    (read_issue),
        .read_addr  (read_ptr[9:0]),
        .read_data  (read_lo)
    );

    shp_sram_2p u_ram_hi (
        .clk_a      (clk),
        .write_en   (write_valid),
        .write_addr (write_ptr[9:0]),
        .write_data (write_record[63:32]),
        .clk_b      (clk),
        .read_en    (read_issue),
        .read_addr  (read_ptr[9:0]),
        .read_data  (read_hi)
    );

    // Pointers and fill level
    // A record is read no earlier than the cycle after its write, so the two
    // ports never meet on one address.
    assign used       = write_ptr - read_ptr;
    assign stored     = (write_ptr != read_ptr);
    assign pop        = valid0 && up_ready;
    assign read_issue = stored && ((pipe_count != 2'd3) || pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 11'd0;
            read_ptr  <= 11'd0;
            ready     <= 1'b0;
        end else begin
            if (write_valid) begin
                write_ptr <= write_ptr + 11'd1;
            end
            if (read_issue) begin
                read_ptr <= read_ptr + 11'd1;
            end
            ready <= used < READY_LIMIT;
        end
    end

    // Read pipeline
    // Read data goes straight into the capture register, which loads every
    // cycle; the SRAM output holds between reads.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending  <= 1'b0;
            capture_valid <= 1'b0;
            capture       <= '0;
        end else begin
            read_pending  <= read_issue;
            capture_valid <= read_pending;
            capture       <= {read_hi, read_lo};
        end
    end

    // Records read and not yet taken, held to the three skid entries
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_count <= 2'd0;
        end else if (read_issue && !pop) begin
            pipe_count <= pipe_count + 2'd1;
        end else if (pop && !read_issue) begin
            pipe_count <= pipe_count - 2'd1;
        end
    end

    // Output skid
    // Entry 0 is the uplink register. Data selects depend on flops only;
    // up_ready reaches nothing but the load enables.
    assign push   = capture_valid;
    assign shift0 = pop ? valid1 : valid0;
    assign shift1 = pop ? valid2 : valid1;
    assign shift2 = pop ? 1'b0 : valid2;
    assign push0  = push && !shift0;
    assign push1  = push && shift0 && !shift1;
    assign push2  = push && shift1 && !shift2;
    assign load0  = (pop && valid1) || push0;
    assign load1  = (pop && valid2) || push1;
    assign load2  = push2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid0 <= 1'b0;
            valid1 <= 1'b0;
            valid2 <= 1'b0;
        end else begin
            valid0 <= shift0 || push0;
            valid1 <= shift1 || push1;
            valid2 <= shift2 || push2;
        end
    end

    assign up_valid = valid0;

    shp_clock_gate u_entry0_gate (
        .clk     (clk),
        .enable  (load0),
        .scan_en (scan_en),
        .gclk    (entry0_clk)
    );

    shp_clock_gate u_entry1_gate (
        .clk     (clk),
        .enable  (load1),
        .scan_en (scan_en),
        .gclk    (entry1_clk)
    );

    shp_clock_gate u_entry2_gate (
        .clk     (clk),
        .enable  (load2),
        .scan_en (scan_en),
        .gclk    (entry2_clk)
    );

    always_ff @(posedge entry0_clk or negedge rst_n) begin
        if (!rst_n) begin
            up_data <= '0;
        end else begin
            up_data <= valid1 ? entry1 : capture;
        end
    end

    always_ff @(posedge entry1_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry1 <= '0;
        end else begin
            entry1 <= valid2 ? entry2 : capture;
        end
    end

    always_ff @(posedge entry2_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry2 <= '0;
        end else begin
            entry2 <= capture;
        end
    end

endmodule
