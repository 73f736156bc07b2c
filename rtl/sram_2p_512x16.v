module sram_2p_512x16 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        wr_en,
    input  wire [8:0]  wr_addr,
    input  wire [15:0] wr_data,
    input  wire        rd_en,
    input  wire [8:0]  rd_addr,
    output reg  [15:0] rd_data
);

    wire [15:0] macro_dout;
    wire        capture_clk;
    reg         read_done;

    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(wr_en),
        .A_WEN(wr_en),
        .A_REN(1'b0),
        .A_ADDR(wr_addr),
        .A_DIN(wr_data),
        .A_DLY(1'b1),
        .A_DOUT(),
        .A_BM({16{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN({16{1'b0}}),
        .A_BIST_BM({16{1'b0}}),
        .B_CLK(clk),
        .B_MEN(rd_en),
        .B_WEN(1'b0),
        .B_REN(rd_en),
        .B_ADDR(rd_addr),
        .B_DIN({16{1'b0}}),
        .B_DLY(1'b1),
        .B_DOUT(macro_dout),
        .B_BM({16{1'b0}}),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(9'd0),
        .B_BIST_DIN({16{1'b0}}),
        .B_BIST_BM({16{1'b0}})
    );

    // read capture beside the pins
    // read_done needs no reset because it follows rd_en after one edge and only gates data
    always @(posedge clk) begin
        read_done <= rd_en;
    end

    clock_gate u_capture_gate (
        .clk(clk),
        .en(read_done),
        .test_en(scan_en),
        .gclk(capture_clk)
    );

    always @(posedge capture_clk) begin
        rd_data <= macro_dout;
    end

    // the macro has no collision handling
    assert property (@(posedge clk) !(wr_en && rd_en && (wr_addr == rd_addr)));

endmodule
