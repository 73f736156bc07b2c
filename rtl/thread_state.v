module thread_state (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             start_request,
    input             abort_request,
    output            idle,
    output reg [2:0]  state,
    output reg [3:0]  error_code,
    output            slice_done,
    output            error_stop,
    output            kill,
    output            init_request,
    input             init_done,
    input      [2:0]  request_kind,
    input             seq_slice_end,
    input             seq_error,
    output            can_issue,
    output     [2:0]  issue_kind,
    output            issue_start,
    input             decode_enable,
    input      [3:0]  decode_shift,
    input      [8:0]  decode_range,
    input      [8:0]  decode_offset,
    input             decode_overrun,
    output reg [8:0]  range,
    output reg [8:0]  offset,
    output     [15:0] front,
    output reg [2:0]  phase,
    output reg        end_loaded,
    output reg [6:0]  valid_left,
    output reg        error_pending,
    input      [9:0]  write_count,
    input             record_valid,
    input      [8:0]  record_addr,
    input      [1:0]  record_last_bytes,
    output            record_pop,
    output reg [9:0]  read_count,
    output            buffer_read,
    output     [8:0]  buffer_addr,
    input      [31:0] buffer_data
);

    localparam STATE_IDLE = 3'd0;
    localparam STATE_CONTEXT_INIT = 3'd1;
    localparam STATE_DECODE = 3'd2;
    localparam STATE_SKIP = 3'd3;
    localparam STATE_ABORT = 3'd4;
    localparam STATE_ERROR = 3'd5;

    localparam KIND_NONE = 3'd0;
    localparam KIND_PCM_BYTE = 3'd4;
    localparam KIND_INIT = 3'd5;

    reg        init_pending;
    reg [31:0] word_high;
    reg [31:0] word_low;
    reg [4:0]  position;
    reg [1:0]  words;
    reg        fetching;
    reg        pending;
    reg        end_read;

    // slice control
    wire abort_taken = abort_request & ((state == STATE_CONTEXT_INIT) | (state == STATE_DECODE) | (state == STATE_SKIP) | (state == STATE_ERROR));
    wire start_taken = start_request & (state == STATE_IDLE);
    wire dropping = (state == STATE_SKIP) | (state == STATE_ABORT);
    wire releasing = dropping & record_valid & ~abort_taken;
    wire decode_error = decode_enable & ~init_pending & (decode_overrun | error_pending);
    wire init_overrun = decode_enable & init_pending & decode_overrun;

    reg [2:0] state_next;
    reg [3:0] error_code_next;

    always @* begin
        state_next = state;
        error_code_next = error_code;
        case (state)
            STATE_IDLE: begin
                if (start_taken) begin
                    state_next = STATE_CONTEXT_INIT;
                    error_code_next = 4'd0;
                end
            end
            STATE_CONTEXT_INIT: begin
                if (abort_taken) begin
                    state_next = STATE_ABORT;
                end else if (init_done) begin
                    state_next = STATE_DECODE;
                end
            end
            STATE_DECODE: begin
                if (abort_taken) begin
                    state_next = STATE_ABORT;
                end else if (decode_error) begin
                    state_next = STATE_ERROR;
                    error_code_next = 4'd1;
                end else if (seq_error) begin
                    state_next = STATE_ERROR;
                    error_code_next = 4'd2;
                end else if (seq_slice_end) begin
                    state_next = STATE_SKIP;
                end
            end
            STATE_SKIP: begin
                if (abort_taken) begin
                    state_next = STATE_ABORT;
                end else if (releasing) begin
                    state_next = STATE_IDLE;
                end
            end
            STATE_ABORT: begin
                if (releasing) begin
                    state_next = STATE_IDLE;
                end
            end
            STATE_ERROR: begin
                if (abort_taken) begin
                    state_next = STATE_ABORT;
                end
            end
            default: begin
                state_next = STATE_IDLE;
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            error_code <= 4'd0;
            init_pending <= 1'b0;
            error_pending <= 1'b0;
        end else begin
            state <= state_next;
            error_code <= error_code_next;
            if (state_next == STATE_DECODE && state == STATE_CONTEXT_INIT) begin
                init_pending <= 1'b1;
            end else if (decode_enable | abort_taken) begin
                init_pending <= 1'b0;
            end
            if (start_taken) begin
                error_pending <= 1'b0;
            end else if (init_overrun) begin
                error_pending <= 1'b1;
            end
        end
    end

    assign idle = (state == STATE_IDLE);
    assign kill = abort_taken;
    assign init_request = (state == STATE_CONTEXT_INIT);
    assign slice_done = (state == STATE_SKIP) & releasing;
    assign error_stop = (state != STATE_ERROR) & (state_next == STATE_ERROR);
    assign record_pop = releasing;

    // window occupancy
    reg [6:0] fill;

    always @* begin
        case (words)
            2'd0: fill = 7'd0;
            2'd1: fill = 7'd32 - {2'd0, position};
            default: fill = 7'd64 - {2'd0, position};
        endcase
    end

    wire [63:0] window = {word_high, word_low};

    assign front = window[(6'd63 - {1'b0, position}) -: 16];

    // issue request
    assign issue_kind = init_pending ? KIND_INIT : request_kind;
    assign issue_start = init_pending;

    wire [6:0] bits_needed = (issue_kind == KIND_PCM_BYTE) ? 7'd15 : 7'd9;

    assign can_issue = (state == STATE_DECODE) & (issue_kind != KIND_NONE) & (end_loaded | (fill >= bits_needed));

    // buffer reads
    wire reading = (state == STATE_CONTEXT_INIT) | (state == STATE_DECODE);
    wire room = (words != 2'd2);
    wire available = (write_count != read_count);

    assign buffer_read = reading & ~end_read & ~fetching & ~pending & room & available;
    assign buffer_addr = read_count[8:0];

    wire read_is_end = record_valid & (record_addr == read_count[8:0]);
    wire load_word = pending & room & ~decode_enable;
    wire load_zero = end_loaded & room & ~decode_enable;

    reg [31:0] byte_mask;

    always @* begin
        case (record_last_bytes)
            2'd0: byte_mask = 32'hff00_0000;
            2'd1: byte_mask = 32'hffff_0000;
            2'd2: byte_mask = 32'hffff_ff00;
            default: byte_mask = 32'hffff_ffff;
        endcase
    end

    wire [31:0] loaded_word = end_read ? (buffer_data & byte_mask) : buffer_data;
    wire [31:0] new_word = load_zero ? 32'd0 : loaded_word;
    wire [6:0]  end_bits = {2'd0, record_last_bytes, 3'd0} + 7'd8;
    wire [8:0]  record_gap = record_addr - read_count[8:0];

    // engine and window update
    wire [5:0] consumed = {1'b0, position} + {2'd0, decode_shift};
    wire       word_done = consumed[5];

    reg [8:0]  range_next;
    reg [8:0]  offset_next;
    reg [31:0] word_high_next;
    reg [31:0] word_low_next;
    reg [4:0]  position_next;
    reg [1:0]  words_next;
    reg [2:0]  phase_next;
    reg        end_loaded_next;
    reg [6:0]  valid_left_next;

    always @* begin
        range_next = range;
        offset_next = offset;
        word_high_next = word_high;
        word_low_next = word_low;
        position_next = position;
        words_next = words;
        phase_next = phase;
        end_loaded_next = end_loaded;
        valid_left_next = valid_left;
        // a decode never meets a start or a release, so it goes first for timing
        if (decode_enable) begin
            range_next = decode_range;
            offset_next = decode_offset;
            phase_next = phase + decode_shift[2:0];
            position_next = consumed[4:0];
            if (word_done) begin
                word_high_next = word_low;
                words_next = (words == 2'd0) ? 2'd0 : words - 2'd1;
            end
            if (end_loaded) begin
                valid_left_next = ({3'd0, decode_shift} > valid_left) ? 7'd0 : valid_left - {3'd0, decode_shift};
            end
        end else if (start_taken | releasing) begin
            range_next = 9'd0;
            offset_next = 9'd0;
            position_next = 5'd0;
            words_next = 2'd0;
            phase_next = 3'd0;
            end_loaded_next = 1'b0;
            valid_left_next = 7'd0;
        end else if (load_word | load_zero) begin
            if (words == 2'd0) begin
                word_high_next = new_word;
            end else begin
                word_low_next = new_word;
            end
            words_next = words + 2'd1;
            if (load_word & end_read) begin
                end_loaded_next = 1'b1;
                valid_left_next = fill + end_bits;
            end
        end
    end

    wire engine_enable = start_taken | releasing | decode_enable | load_word | load_zero;
    wire engine_clock;

    clock_gate u_engine_gate (
        .clk(clk),
        .en(engine_enable),
        .test_en(scan_en),
        .gclk(engine_clock)
    );

    always @(posedge engine_clock or negedge rst_n) begin
        if (!rst_n) begin
            range <= 9'd0;
            offset <= 9'd0;
            position <= 5'd0;
            words <= 2'd0;
            phase <= 3'd0;
            end_loaded <= 1'b0;
            valid_left <= 7'd0;
            word_high <= 32'd0;
            word_low <= 32'd0;
        end else begin
            range <= range_next;
            offset <= offset_next;
            position <= position_next;
            words <= words_next;
            phase <= phase_next;
            end_loaded <= end_loaded_next;
            valid_left <= valid_left_next;
            word_high <= word_high_next;
            word_low <= word_low_next;
        end
    end

    // buffer pointer update
    // read data stands in the capture registers from the second edge after the read
    // words that arrive ahead of the slice-end record of a stopped slice are dropped as they come,
    // so a slice longer than the buffer still reaches its record
    wire discarding = dropping & ~record_valid & (write_count != read_count);

    reg [9:0] read_count_next;
    reg       fetching_next;
    reg       pending_next;
    reg       end_read_next;

    always @* begin
        read_count_next = read_count;
        fetching_next = 1'b0;
        pending_next = pending;
        end_read_next = end_read;
        if (releasing) begin
            if (!end_read) begin
                read_count_next = read_count + {1'b0, record_gap} + 10'd1;
            end
            pending_next = 1'b0;
            end_read_next = 1'b0;
        end else if (discarding) begin
            read_count_next = write_count;
        end else begin
            if (buffer_read) begin
                read_count_next = read_count + 10'd1;
                fetching_next = 1'b1;
                end_read_next = read_is_end;
            end
            if (fetching) begin
                pending_next = 1'b1;
            end else if (load_word) begin
                pending_next = 1'b0;
            end
        end
    end

    wire pointer_enable = releasing | discarding | buffer_read | fetching | load_word;
    wire pointer_clock;

    clock_gate u_pointer_gate (
        .clk(clk),
        .en(pointer_enable),
        .test_en(scan_en),
        .gclk(pointer_clock)
    );

    always @(posedge pointer_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_count <= 10'd0;
            fetching <= 1'b0;
            pending <= 1'b0;
            end_read <= 1'b0;
        end else begin
            read_count <= read_count_next;
            fetching <= fetching_next;
            pending <= pending_next;
            end_read <= end_read_next;
        end
    end

    // gated groups hold exactly when their enable is low
    assert property (@(posedge clk) disable iff (!rst_n) !engine_enable |-> (range_next == range) && (offset_next == offset) && (position_next == position) && (words_next == words) && (phase_next == phase) && (end_loaded_next == end_loaded) && (valid_left_next == valid_left) && (word_high_next == word_high) && (word_low_next == word_low));

    assert property (@(posedge clk) disable iff (!rst_n) !pointer_enable |-> (read_count_next == read_count) && (fetching_next == fetching) && (pending_next == pending) && (end_read_next == end_read));

    // a decoding slot never takes bits that have not arrived
    assert property (@(posedge clk) disable iff (!rst_n) decode_enable & ~end_loaded |-> ({3'd0, decode_shift} <= fill));

    assert property (@(posedge clk) disable iff (!rst_n) buffer_read |-> ((write_count - read_count) <= 10'd512));

    assert property (@(posedge clk) disable iff (!rst_n) decode_enable |-> !start_taken && !releasing);

endmodule
