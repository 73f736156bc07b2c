module arith_decoder #(
    parameter NUM_THREADS = 4
) (
    input                        clk,
    input                        rst_n,
    input                        scan_en,
    input                        read_valid,
    input  [2:0]                 read_thread,
    input  [2:0]                 read_kind,
    input                        decode_valid,
    input                        select_valid,
    input  [2:0]                 decode_thread,
    input  [2:0]                 decode_kind,
    input  [9*NUM_THREADS-1:0]   thread_range,
    input  [9*NUM_THREADS-1:0]   thread_offset,
    input  [16*NUM_THREADS-1:0]  thread_front,
    input  [3*NUM_THREADS-1:0]   thread_phase,
    input  [NUM_THREADS-1:0]     thread_end_loaded,
    input  [7*NUM_THREADS-1:0]   thread_valid_left,
    input  [NUM_THREADS-1:0]     thread_error_pending,
    input  [7*NUM_THREADS-1:0]   thread_context,
    output reg [8:0]             new_range,
    output reg [8:0]             new_offset,
    output reg [3:0]             shift,
    output                       overrun,
    output reg                   select_bin,
    output reg [7:0]             select_byte,
    output reg [6:0]             select_context,
    output reg                   select_error
);

    localparam KIND_REGULAR = 3'd1;
    localparam KIND_BYPASS = 3'd2;
    localparam KIND_TERMINATE = 3'd3;
    localparam KIND_PCM_BYTE = 3'd4;
    localparam KIND_INIT = 3'd5;

    // read stage operands and the results that need no context
    reg [8:0]  read_range;
    reg [8:0]  read_offset;
    reg [15:0] read_front;
    reg [2:0]  read_phase;
    reg        read_end_loaded;
    reg [6:0]  read_valid_left;
    reg        read_error_pending;
    integer    t;

    always @* begin
        read_range = 9'd0;
        read_offset = 9'd0;
        read_front = 16'd0;
        read_phase = 3'd0;
        read_end_loaded = 1'b0;
        read_valid_left = 7'd0;
        read_error_pending = 1'b0;
        for (t = 0; t < NUM_THREADS; t = t + 1) begin
            if (read_thread == t[2:0]) begin
                read_range = thread_range[9*t +: 9];
                read_offset = thread_offset[9*t +: 9];
                read_front = thread_front[16*t +: 16];
                read_phase = thread_phase[3*t +: 3];
                read_end_loaded = thread_end_loaded[t];
                read_valid_left = thread_valid_left[7*t +: 7];
                read_error_pending = thread_error_pending[t];
            end
        end
    end

    // bypass bin, one subtractor gives both the bin and the new offset
    wire [9:0]  bypass_offset = {read_offset, read_front[15]};
    wire [10:0] bypass_margin = {1'b0, bypass_offset} - {2'd0, read_range};
    wire        bypass_bin = ~bypass_margin[10];
    wire [8:0]  bypass_reduced = bypass_margin[8:0];

    // terminate bin
    wire [8:0] terminate_range = read_range - 9'd2;
    wire       terminate_bin = (read_offset >= terminate_range);
    wire       terminate_renorm = ~terminate_bin & ~terminate_range[8];

    // pcm byte after alignment
    wire [2:0] pad_bits = 3'd0 - read_phase;
    wire [7:0] pcm_byte = read_front[(4'd15 - {1'b0, pad_bits}) -: 8];

    reg        other_bin;
    reg [8:0]  other_range;
    reg [8:0]  other_offset;
    reg [3:0]  other_shift;

    always @* begin
        other_bin = 1'b0;
        other_range = read_range;
        other_offset = read_offset;
        other_shift = 4'd0;
        case (read_kind)
            KIND_BYPASS: begin
                other_bin = bypass_bin;
                other_offset = bypass_bin ? bypass_reduced : bypass_offset[8:0];
                other_shift = 4'd1;
            end
            KIND_TERMINATE: begin
                other_bin = terminate_bin;
                if (terminate_renorm) begin
                    other_range = {terminate_range[7:0], 1'b0};
                    other_offset = {read_offset[7:0], read_front[15]};
                    other_shift = 4'd1;
                end else begin
                    other_range = terminate_range;
                end
            end
            KIND_PCM_BYTE: begin
                other_shift = {1'b1, pad_bits};
            end
            KIND_INIT: begin
                other_range = 9'd510;
                other_offset = read_front[15:7];
                other_shift = 4'd9;
            end
            default: begin
                other_shift = 4'd0;
            end
        endcase
    end

    // offset - range, so the regular decode needs one adder after the table
    wire [9:0] offset_less_range = {1'b0, read_offset} - {1'b0, read_range};

    reg [8:0]  range;
    reg [8:0]  offset;
    reg [9:0]  offset_margin;
    reg [15:9] front;
    reg        end_loaded;
    reg [6:0]  valid_left;
    reg        error_pending;
    reg        saved_bin;
    reg [7:0]  saved_byte;
    reg [8:0]  saved_range;
    reg [8:0]  saved_offset;
    reg [3:0]  saved_shift;
    wire       operand_clock;

    clock_gate u_operand_gate (
        .clk(clk),
        .en(read_valid),
        .test_en(scan_en),
        .gclk(operand_clock)
    );

    always @(posedge operand_clock or negedge rst_n) begin
        if (!rst_n) begin
            range <= 9'd0;
            offset <= 9'd0;
            offset_margin <= 10'd0;
            front <= 7'd0;
            end_loaded <= 1'b0;
            valid_left <= 7'd0;
            error_pending <= 1'b0;
            saved_bin <= 1'b0;
            saved_byte <= 8'd0;
            saved_range <= 9'd0;
            saved_offset <= 9'd0;
            saved_shift <= 4'd0;
        end else begin
            range <= read_range;
            offset <= read_offset;
            offset_margin <= offset_less_range;
            front <= read_front[15:9];
            end_loaded <= read_end_loaded;
            valid_left <= read_valid_left;
            error_pending <= read_error_pending;
            saved_bin <= other_bin;
            saved_byte <= pcm_byte;
            saved_range <= other_range;
            saved_offset <= other_offset;
            saved_shift <= other_shift;
        end
    end

    // decode stage context mux
    reg [6:0] context_state;

    always @* begin
        context_state = 7'd0;
        for (t = 0; t < NUM_THREADS; t = t + 1) begin
            if (decode_thread == t[2:0]) begin
                context_state = thread_context[7*t +: 7];
            end
        end
    end

    wire [5:0] state = context_state[5:0];
    wire       mps = context_state[6];

    // rangeTabLPS, H.264 clause 9.3.3.2.1.1, Table 9-44, row {q3, q2, q1, q0}
    reg [31:0] lps_row;

    always @* begin
        case (state)
            6'd0: lps_row = {8'd240, 8'd208, 8'd176, 8'd128};
            6'd1: lps_row = {8'd227, 8'd197, 8'd167, 8'd128};
            6'd2: lps_row = {8'd216, 8'd187, 8'd158, 8'd128};
            6'd3: lps_row = {8'd205, 8'd178, 8'd150, 8'd123};
            6'd4: lps_row = {8'd195, 8'd169, 8'd142, 8'd116};
            6'd5: lps_row = {8'd185, 8'd160, 8'd135, 8'd111};
            6'd6: lps_row = {8'd175, 8'd152, 8'd128, 8'd105};
            6'd7: lps_row = {8'd166, 8'd144, 8'd122, 8'd100};
            6'd8: lps_row = {8'd158, 8'd137, 8'd116, 8'd95};
            6'd9: lps_row = {8'd150, 8'd130, 8'd110, 8'd90};
            6'd10: lps_row = {8'd142, 8'd123, 8'd104, 8'd85};
            6'd11: lps_row = {8'd135, 8'd117, 8'd99, 8'd81};
            6'd12: lps_row = {8'd128, 8'd111, 8'd94, 8'd77};
            6'd13: lps_row = {8'd122, 8'd105, 8'd89, 8'd73};
            6'd14: lps_row = {8'd116, 8'd100, 8'd85, 8'd69};
            6'd15: lps_row = {8'd110, 8'd95, 8'd80, 8'd66};
            6'd16: lps_row = {8'd104, 8'd90, 8'd76, 8'd62};
            6'd17: lps_row = {8'd99, 8'd86, 8'd72, 8'd59};
            6'd18: lps_row = {8'd94, 8'd81, 8'd69, 8'd56};
            6'd19: lps_row = {8'd89, 8'd77, 8'd65, 8'd53};
            6'd20: lps_row = {8'd85, 8'd73, 8'd62, 8'd51};
            6'd21: lps_row = {8'd80, 8'd69, 8'd59, 8'd48};
            6'd22: lps_row = {8'd76, 8'd66, 8'd56, 8'd46};
            6'd23: lps_row = {8'd72, 8'd63, 8'd53, 8'd43};
            6'd24: lps_row = {8'd69, 8'd59, 8'd50, 8'd41};
            6'd25: lps_row = {8'd65, 8'd56, 8'd48, 8'd39};
            6'd26: lps_row = {8'd62, 8'd54, 8'd45, 8'd37};
            6'd27: lps_row = {8'd59, 8'd51, 8'd43, 8'd35};
            6'd28: lps_row = {8'd56, 8'd48, 8'd41, 8'd33};
            6'd29: lps_row = {8'd53, 8'd46, 8'd39, 8'd32};
            6'd30: lps_row = {8'd50, 8'd43, 8'd37, 8'd30};
            6'd31: lps_row = {8'd48, 8'd41, 8'd35, 8'd29};
            6'd32: lps_row = {8'd45, 8'd39, 8'd33, 8'd27};
            6'd33: lps_row = {8'd43, 8'd37, 8'd31, 8'd26};
            6'd34: lps_row = {8'd41, 8'd35, 8'd30, 8'd24};
            6'd35: lps_row = {8'd39, 8'd33, 8'd28, 8'd23};
            6'd36: lps_row = {8'd37, 8'd32, 8'd27, 8'd22};
            6'd37: lps_row = {8'd35, 8'd30, 8'd26, 8'd21};
            6'd38: lps_row = {8'd33, 8'd29, 8'd24, 8'd20};
            6'd39: lps_row = {8'd31, 8'd27, 8'd23, 8'd19};
            6'd40: lps_row = {8'd30, 8'd26, 8'd22, 8'd18};
            6'd41: lps_row = {8'd28, 8'd25, 8'd21, 8'd17};
            6'd42: lps_row = {8'd27, 8'd23, 8'd20, 8'd16};
            6'd43: lps_row = {8'd25, 8'd22, 8'd19, 8'd15};
            6'd44: lps_row = {8'd24, 8'd21, 8'd18, 8'd14};
            6'd45: lps_row = {8'd23, 8'd20, 8'd17, 8'd14};
            6'd46: lps_row = {8'd22, 8'd19, 8'd16, 8'd13};
            6'd47: lps_row = {8'd21, 8'd18, 8'd15, 8'd12};
            6'd48: lps_row = {8'd20, 8'd17, 8'd14, 8'd12};
            6'd49: lps_row = {8'd19, 8'd16, 8'd14, 8'd11};
            6'd50: lps_row = {8'd18, 8'd15, 8'd13, 8'd11};
            6'd51: lps_row = {8'd17, 8'd15, 8'd12, 8'd10};
            6'd52: lps_row = {8'd16, 8'd14, 8'd12, 8'd10};
            6'd53: lps_row = {8'd15, 8'd13, 8'd11, 8'd9};
            6'd54: lps_row = {8'd14, 8'd12, 8'd11, 8'd9};
            6'd55: lps_row = {8'd14, 8'd12, 8'd10, 8'd8};
            6'd56: lps_row = {8'd13, 8'd11, 8'd9, 8'd8};
            6'd57: lps_row = {8'd12, 8'd11, 8'd9, 8'd7};
            6'd58: lps_row = {8'd12, 8'd10, 8'd9, 8'd7};
            6'd59: lps_row = {8'd11, 8'd10, 8'd8, 8'd7};
            6'd60: lps_row = {8'd11, 8'd9, 8'd8, 8'd6};
            6'd61: lps_row = {8'd10, 8'd9, 8'd7, 8'd6};
            6'd62: lps_row = {8'd9, 8'd8, 8'd7, 8'd6};
            default: lps_row = {8'd2, 8'd2, 8'd2, 8'd2};
        endcase
    end

    // transIdxLPS, clause 9.3.3.2.1.1, Table 9-45
    reg [5:0] lps_next_state;

    always @* begin
        case (state)
            6'd0: lps_next_state = 6'd0;
            6'd1: lps_next_state = 6'd0;
            6'd2: lps_next_state = 6'd1;
            6'd3: lps_next_state = 6'd2;
            6'd4: lps_next_state = 6'd2;
            6'd5: lps_next_state = 6'd4;
            6'd6: lps_next_state = 6'd4;
            6'd7: lps_next_state = 6'd5;
            6'd8: lps_next_state = 6'd6;
            6'd9: lps_next_state = 6'd7;
            6'd10: lps_next_state = 6'd8;
            6'd11: lps_next_state = 6'd9;
            6'd12: lps_next_state = 6'd9;
            6'd13: lps_next_state = 6'd11;
            6'd14: lps_next_state = 6'd11;
            6'd15: lps_next_state = 6'd12;
            6'd16: lps_next_state = 6'd13;
            6'd17: lps_next_state = 6'd13;
            6'd18: lps_next_state = 6'd15;
            6'd19: lps_next_state = 6'd15;
            6'd20: lps_next_state = 6'd16;
            6'd21: lps_next_state = 6'd16;
            6'd22: lps_next_state = 6'd18;
            6'd23: lps_next_state = 6'd18;
            6'd24: lps_next_state = 6'd19;
            6'd25: lps_next_state = 6'd19;
            6'd26: lps_next_state = 6'd21;
            6'd27: lps_next_state = 6'd21;
            6'd28: lps_next_state = 6'd22;
            6'd29: lps_next_state = 6'd22;
            6'd30: lps_next_state = 6'd23;
            6'd31: lps_next_state = 6'd24;
            6'd32: lps_next_state = 6'd24;
            6'd33: lps_next_state = 6'd25;
            6'd34: lps_next_state = 6'd26;
            6'd35: lps_next_state = 6'd26;
            6'd36: lps_next_state = 6'd27;
            6'd37: lps_next_state = 6'd27;
            6'd38: lps_next_state = 6'd28;
            6'd39: lps_next_state = 6'd29;
            6'd40: lps_next_state = 6'd29;
            6'd41: lps_next_state = 6'd30;
            6'd42: lps_next_state = 6'd30;
            6'd43: lps_next_state = 6'd30;
            6'd44: lps_next_state = 6'd31;
            6'd45: lps_next_state = 6'd32;
            6'd46: lps_next_state = 6'd32;
            6'd47: lps_next_state = 6'd33;
            6'd48: lps_next_state = 6'd33;
            6'd49: lps_next_state = 6'd33;
            6'd50: lps_next_state = 6'd34;
            6'd51: lps_next_state = 6'd34;
            6'd52: lps_next_state = 6'd35;
            6'd53: lps_next_state = 6'd35;
            6'd54: lps_next_state = 6'd35;
            6'd55: lps_next_state = 6'd36;
            6'd56: lps_next_state = 6'd36;
            6'd57: lps_next_state = 6'd36;
            6'd58: lps_next_state = 6'd37;
            6'd59: lps_next_state = 6'd37;
            6'd60: lps_next_state = 6'd37;
            6'd61: lps_next_state = 6'd38;
            6'd62: lps_next_state = 6'd38;
            default: lps_next_state = 6'd63;
        endcase
    end

    // transIdxMPS, Table 9-45, one step up with 62 and 63 kept
    wire [5:0] mps_next_state = (state >= 6'd62) ? state : state + 6'd1;

    // regular bin
    reg [7:0] lps_range;

    always @* begin
        case (range[7:6])
            2'd0: lps_range = lps_row[7:0];
            2'd1: lps_range = lps_row[15:8];
            2'd2: lps_range = lps_row[23:16];
            default: lps_range = lps_row[31:24];
        endcase
    end

    reg [3:0] lps_shift;

    always @* begin
        casez (lps_range)
            8'b1???????: lps_shift = 4'd1;
            8'b01??????: lps_shift = 4'd2;
            8'b001?????: lps_shift = 4'd3;
            8'b0001????: lps_shift = 4'd4;
            8'b00001???: lps_shift = 4'd5;
            8'b000001??: lps_shift = 4'd6;
            default: lps_shift = 4'd7;
        endcase
    end

    wire [8:0] mps_range = range - {1'b0, lps_range};
    wire [9:0] lps_margin = offset_margin + {2'd0, lps_range};
    wire       lps_taken = ~lps_margin[9];
    wire [7:0] lps_offset = lps_margin[7:0];
    wire       mps_renorm = ~mps_range[8];

    // renormalization of the lps offset, up to seven bits from the window
    reg [8:0] lps_shifted;

    always @* begin
        case (lps_shift)
            4'd1: lps_shifted = {lps_offset[7:0], front[15]};
            4'd2: lps_shifted = {lps_offset[6:0], front[15:14]};
            4'd3: lps_shifted = {lps_offset[5:0], front[15:13]};
            4'd4: lps_shifted = {lps_offset[4:0], front[15:12]};
            4'd5: lps_shifted = {lps_offset[3:0], front[15:11]};
            4'd6: lps_shifted = {lps_offset[2:0], front[15:10]};
            default: lps_shifted = {lps_offset[1:0], front[15:9]};
        endcase
    end

    reg [8:0] lps_range_shifted;

    always @* begin
        case (lps_shift)
            4'd1: lps_range_shifted = {lps_range, 1'b0};
            4'd2: lps_range_shifted = {lps_range[6:0], 2'd0};
            4'd3: lps_range_shifted = {lps_range[5:0], 3'd0};
            4'd4: lps_range_shifted = {lps_range[4:0], 4'd0};
            4'd5: lps_range_shifted = {lps_range[3:0], 5'd0};
            4'd6: lps_range_shifted = {lps_range[2:0], 6'd0};
            default: lps_range_shifted = {lps_range[1:0], 7'd0};
        endcase
    end

    wire [8:0] mps_offset = mps_renorm ? {offset[7:0], front[15]} : offset;
    wire [8:0] mps_range_shifted = mps_renorm ? {mps_range[7:0], 1'b0} : mps_range;

    // result
    wire       regular = (decode_kind == KIND_REGULAR);
    wire       bin = regular ? (mps ^ lps_taken) : saved_bin;
    wire [6:0] context_next = lps_taken ? {mps ^ (state == 6'd0), lps_next_state} : {mps, mps_next_state};

    always @* begin
        if (!regular) begin
            new_range = saved_range;
            new_offset = saved_offset;
            shift = saved_shift;
        end else if (lps_taken) begin
            new_range = lps_range_shifted;
            new_offset = lps_shifted;
            shift = lps_shift;
        end else begin
            new_range = mps_range_shifted;
            new_offset = mps_offset;
            shift = {3'd0, mps_renorm};
        end
    end

    assign overrun = end_loaded & ({3'd0, shift} > valid_left);

    // select stage results
    wire result_clock;

    clock_gate u_result_gate (
        .clk(clk),
        .en(decode_valid),
        .test_en(scan_en),
        .gclk(result_clock)
    );

    always @(posedge result_clock or negedge rst_n) begin
        if (!rst_n) begin
            select_bin <= 1'b0;
            select_byte <= 8'd0;
            select_context <= 7'd0;
            select_error <= 1'b0;
        end else begin
            select_bin <= bin;
            select_byte <= saved_byte;
            select_context <= context_next;
            select_error <= overrun | error_pending;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) select_valid |-> $past(decode_valid));
    assert property (@(posedge clk) disable iff (!rst_n) decode_valid |-> $past(read_valid));

endmodule
