module seq_column (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         start,
    input  [13:0] first_mb,
    input  [7:0]  pic_width,
    output [6:0]  column,
    output        done
);

    reg [13:0] dividend;
    reg [7:0]  remainder;
    reg [2:0]  rounds;
    reg        busy;

    // two restoring steps per cycle, the first pair in the start cycle itself, so that the
    // column is known by the end of the first macroblock (at the earliest six cycles later)
    function [22:0] two_steps;
        input [7:0]  remainder_in;
        input [13:0] dividend_in;
        input [7:0]  divisor;
        reg   [8:0]  partial;
        reg   [13:0] rest;
        integer      i;
        begin
            partial = {1'b0, remainder_in};
            rest = dividend_in;
            for (i = 0; i < 2; i = i + 1) begin
                partial = {partial[7:0], rest[13]};
                rest = {rest[12:0], 1'b0};
                if (partial >= {1'b0, divisor}) begin
                    partial = partial - {1'b0, divisor};
                end
            end
            two_steps = {partial, rest};
        end
    endfunction

    // the start round has its own steps, so the column output depends on registers alone
    wire [22:0] start_round = two_steps(8'd0, first_mb, pic_width);
    wire [22:0] next_round = two_steps(remainder, dividend, pic_width);

    assign done = busy && (rounds == 3'd6);
    assign column = next_round[20:14];

    wire column_clk;
    clock_gate u_gate (
        .clk(clk),
        .en(start | busy),
        .test_en(scan_en),
        .gclk(column_clk)
    );

    always @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
            dividend <= 14'd0;
            remainder <= 8'd0;
            rounds <= 3'd0;
            busy <= 1'b0;
        end else begin
            if (start) begin
                dividend <= start_round[13:0];
                remainder <= start_round[21:14];
                rounds <= 3'd1;
                busy <= 1'b1;
            end else begin
                dividend <= next_round[13:0];
                remainder <= next_round[21:14];
                rounds <= rounds + 3'd1;
                if (rounds == 3'd6) begin
                    busy <= 1'b0;
                end
            end
        end
    end

endmodule
