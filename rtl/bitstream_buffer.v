module bitstream_buffer (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        wr_en,
    input  wire [8:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_en,
    input  wire [8:0]  rd_addr,
    output wire [31:0] rd_data
);

    sram_2p_512x32 u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .wr_en(wr_en),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .rd_en(rd_en),
        .rd_addr(rd_addr),
        .rd_data(rd_data)
    );

endmodule
