module context_store (
    input        clk,
    input        scan_en,
    input        read_en,
    input  [8:0] read_addr,
    output [6:0] read_context,
    input        select_write,
    input  [8:0] select_addr,
    input  [6:0] select_context,
    input        init_active,
    input        init_write,
    input  [8:0] init_addr,
    input  [6:0] init_context
);

    // port A belongs to context initialization while the thread is not decoding
    wire       write_en = init_active ? init_write : select_write;
    wire [8:0] write_addr = init_active ? init_addr : select_addr;
    wire [6:0] write_context = init_active ? init_context : select_context;
    // the upper nine bits of every word are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_2p_512x16 u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .wr_en(write_en),
        .wr_addr(write_addr),
        .wr_data({9'd0, write_context}),
        .rd_en(read_en),
        .rd_addr(read_addr),
        .rd_data(read_word)
    );

    assign read_context = read_word[6:0];

endmodule
