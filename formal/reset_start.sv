module reset_start (
    input clk,
    input rst_n
);

    reg started = 1'b0;

    always @(posedge clk) started <= 1'b1;

    always @* if (!started) assume (!rst_n);

endmodule

bind cabac_top reset_start u_reset_start (.clk(clk), .rst_n(rst_n));
