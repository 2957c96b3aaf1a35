// ----------------------------------------------------------------------
// setuphold_delayed.sv   Clock gate read through timing-check delayed nets
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// Built like the PDK's scan clock gate: the logic reads only the delayed
// nets that its $setuphold checks name
module gate_cell (
    output GCLK,
    input  GATE,
    input  CLK
);

    reg  notifier;
    reg  enable_latch;
    wire delayed_GATE;
    wire delayed_CLK;

    always_latch
        if (!delayed_CLK)
            enable_latch = delayed_GATE;

    and (GCLK, delayed_CLK, enable_latch);

    specify
        $setuphold (posedge CLK, posedge GATE, 0.0, 0.0, notifier,,, delayed_CLK, delayed_GATE);
        $setuphold (posedge CLK, negedge GATE, 0.0, 0.0, notifier,,, delayed_CLK, delayed_GATE);
    endspecify

endmodule

module setuphold_delayed;

    localparam int OPEN_CYCLES = 3;

    logic clk    = 1'b0;
    logic enable = 1'b0;
    wire  gclk;
    int   gated_edges = 0;

    gate_cell u_gate (
        .GCLK (gclk),
        .GATE (enable),
        .CLK  (clk)
    );

    always #5 clk = ~clk;

    always @(posedge gclk)
        gated_edges++;

    // Gate open for three clock cycles
    initial begin
        @(negedge clk);
        enable = 1'b1;
        repeat (OPEN_CYCLES)
            @(negedge clk);
        enable = 1'b0;
        repeat (2)
            @(negedge clk);

        $display("GCLK %b, delayed_CLK %b, gated edges %0d of %0d",
                 gclk, u_gate.delayed_CLK, gated_edges, OPEN_CYCLES);
        if (gated_edges == OPEN_CYCLES && gclk === 1'b0)
            $display("CASE PASS");
        else
            $display("CASE FAIL");
        $finish;
    end

endmodule
