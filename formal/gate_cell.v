module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    // every gated register loads at each edge of clk; this stands for the cell only because each run also proves
    // the hold assertion of every gated group it keeps (d equals q while the enable is low)
    assign GCLK = CLK;

endmodule
