module clock_gate (
    input  wire clk,
    input  wire en,
    input  wire test_en,
    output wire gclk
);

    sg13g2_slgcp_1 u_cell (
        .GATE(en),
        .SCE(test_en),
        .CLK(clk),
        .GCLK(gclk)
    );

endmodule
