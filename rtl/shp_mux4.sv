// ----------------------------------------------------------------------
// shp_mux4.sv   Four-input multiplexer cell
// ----------------------------------------------------------------------

module shp_mux4 (
    input  logic       data0,
    input  logic       data1,
    input  logic       data2,
    input  logic       data3,
    input  logic [1:0] select,
    output logic       result
);

    sg13g2_mux4_1 u_cell (
        .A0 (data0),
        .A1 (data1),
        .A2 (data2),
        .A3 (data3),
        .S0 (select[0]),
        .S1 (select[1]),
        .X  (result)
    );

endmodule
