module neighbour_store (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             write_en,
    input             write_word,
    input      [6:0]  write_column,
    input      [63:0] write_data,
    input             prefetch,
    input      [6:0]  prefetch_column,
    input      [6:0]  current_column,
    input             width_one,
    input             mb_end,
    output reg [63:0] top_word0,
    output     [63:0] top_word1,
    output reg [63:0] next_word0
);

    // read schedule after the word-0 write: next word 0, then this column's word 1
    reg       read_word0;
    reg       read_word1;
    reg       word0_arrives;
    reg       word0_waits;
    reg [6:0] read_column0;
    reg [6:0] read_column1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word0 <= 1'b0;
            read_word1 <= 1'b0;
            word0_waits <= 1'b0;
            word0_arrives <= 1'b0;
        end else begin
            read_word0 <= write_en & prefetch;
            read_word1 <= read_word0;
            word0_waits <= read_word0;
            word0_arrives <= word0_waits;
        end
    end

    wire column_clk;
    clock_gate u_column_gate (
        .clk(clk),
        .en(write_en & prefetch),
        .test_en(scan_en),
        .gclk(column_clk)
    );

    always @(posedge column_clk) begin
        read_column0 <= prefetch_column;
        read_column1 <= current_column;
    end

    // line buffer port
    wire        line_en = write_en | read_word0 | read_word1;
    wire        line_we = write_en;
    reg  [7:0]  line_addr;
    wire [63:0] line_rdata;

    always @* begin
        if (write_en) begin
            line_addr = {write_column, write_word};
        end else if (read_word0) begin
            line_addr = {read_column0, 1'b0};
        end else begin
            line_addr = {read_column1, 1'b1};
        end
    end

    sram_1p_256x64 u_line_buffer (
        .clk(clk),
        .scan_en(scan_en),
        .en(line_en),
        .we(line_we),
        .addr(line_addr),
        .wdata(write_data),
        .rdata(line_rdata)
    );

    // word 1 stays in the capture register until the next macroblock's reads
    assign top_word1 = line_rdata;

    // word 0 of the next macroblock
    wire next_load = word0_arrives & ~width_one;
    wire next_clk;
    clock_gate u_next_gate (
        .clk(clk),
        .en(next_load),
        .test_en(scan_en),
        .gclk(next_clk)
    );

    always @(posedge next_clk) begin
        next_word0 <= line_rdata;
    end

    // a picture one macroblock wide reads its top word 0 after the write, so it loads the current word directly
    wire current_load = (mb_end & ~width_one) | (word0_arrives & width_one);
    wire current_clk;
    clock_gate u_current_gate (
        .clk(clk),
        .en(current_load),
        .test_en(scan_en),
        .gclk(current_clk)
    );

    always @(posedge current_clk) begin
        top_word0 <= width_one ? line_rdata : next_word0;
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(write_en && (read_word0 || read_word1)));
    assert property (@(posedge clk) disable iff (!rst_n) !(mb_end && word0_arrives));

endmodule
