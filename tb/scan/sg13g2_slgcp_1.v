// ----------------------------------------------------------------------
// sg13g2_slgcp_1.v   Clock gate model for netlist simulation
// ----------------------------------------------------------------------

// Liberty describes this cell by a state table, which yosys does not
// turn into a model
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
