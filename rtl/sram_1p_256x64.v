module sram_1p_256x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata
);

    wire [63:0] macro_dout;
    wire        capture_clk;
    reg         read_done;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(en),
        .A_WEN(we),
        .A_REN(~we),
        .A_ADDR(addr),
        .A_DIN(wdata),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // read capture beside the pins
    // read_done needs no reset because it follows en and we after one edge and only gates data
    always @(posedge clk) begin
        read_done <= en & ~we;
    end

    clock_gate u_capture_gate (
        .clk(clk),
        .en(read_done),
        .test_en(scan_en),
        .gclk(capture_clk)
    );

    always @(posedge capture_clk) begin
        rdata <= macro_dout;
    end

endmodule
