module init_table (
    input         clk,
    input         scan_en,
    input         init_busy,
    input         init_read,
    input  [8:0]  init_addr,
    input         firmware_request,
    input         firmware_write,
    input  [8:0]  firmware_addr,
    input         firmware_upper,
    input  [31:0] firmware_data,
    output        firmware_grant,
    output [63:0] read_data
);

    // context initialization owns the port while any thread initializes
    assign firmware_grant = firmware_request & ~init_busy;

    wire        enable = init_read | firmware_grant;
    wire        write = firmware_grant & firmware_write;
    wire [8:0]  addr = init_busy ? init_addr : firmware_addr;
    wire [63:0] mask = firmware_upper ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff};

    sram_1p_512x64 u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .en(enable),
        .we(write),
        .addr(addr),
        .wdata({firmware_data, firmware_data}),
        .wmask(mask),
        .rdata(read_data)
    );

endmodule
