module se_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        push,
    input  wire [63:0] word,
    output reg  [3:0]  free,

    output reg  [63:0] se_data,
    output reg         se_valid,
    input  wire        se_ready
);

    wire [63:0] storage [0:7];
    reg  [2:0]  head;
    reg  [2:0]  tail;
    wire [7:0]  entry_clk;
    wire        output_clk;

    wire stored = (free != 4'd8);
    wire load   = stored & (~se_valid | se_ready);

    // storage, one gated clock per entry
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : entry
            localparam [2:0] INDEX = g;

            clock_gate u_entry_gate (
                .clk(clk),
                .en(push & (tail == INDEX)),
                .test_en(scan_en),
                .gclk(entry_clk[g])
            );

            reg [63:0] value;

            always @(posedge entry_clk[g]) begin
                value <= word;
            end

            assign storage[g] = value;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head     <= 3'd0;
            tail     <= 3'd0;
            free     <= 4'd8;
            se_valid <= 1'b0;
        end else begin
            head     <= head + {2'd0, load};
            tail     <= tail + {2'd0, push};
            free     <= free - {3'd0, push} + {3'd0, load};
            se_valid <= load | (se_valid & ~se_ready);
        end
    end

    // output register
    clock_gate u_output_gate (
        .clk(clk),
        .en(load),
        .test_en(scan_en),
        .gclk(output_clk)
    );

    always @(posedge output_clk) begin
        se_data <= storage[head];
    end

    // the bin loop issues only with four free entries, so a push never finds the storage full
    assert property (@(posedge clk) !(push && (free == 4'd0)));

endmodule
