module syntax_sequencer #(
    parameter NUM_THREADS = 4
) (
    input                          clk,
    input                          rst_n,
    input                          scan_en,
    input  [NUM_THREADS-1:0]       seq_start,
    input  [NUM_THREADS-1:0]       seq_abort,
    input  [2*NUM_THREADS-1:0]     slice_type,
    input  [5*NUM_THREADS-1:0]     num_ref_idx_l0_minus1,
    input  [5*NUM_THREADS-1:0]     num_ref_idx_l1_minus1,
    input  [NUM_THREADS-1:0]       transform_8x8_mode,
    input  [NUM_THREADS-1:0]       direct_8x8_inference,
    input  [14*NUM_THREADS-1:0]    first_mb,
    input  [8*NUM_THREADS-1:0]     pic_width,
    input  [14*NUM_THREADS-1:0]    pic_size,
    output [3*NUM_THREADS-1:0]     req_kind,
    output [9*NUM_THREADS-1:0]     req_ctx,
    input  [2:0]                   dec_thread,
    input                          sel_valid,
    input  [2:0]                   sel_thread,
    input  [2:0]                   sel_kind,
    input                          sel_bin,
    input  [7:0]                   sel_byte,
    input                          sel_error,
    output                         se_push,
    output [63:0]                  se_word,
    output [NUM_THREADS-1:0]       seq_slice_end,
    output [NUM_THREADS-1:0]       seq_error,
    output [14*NUM_THREADS-1:0]    cur_mb_addr
);

    localparam STATE_WIDTH = 416;
    localparam K_NONE = 3'd0;
    localparam K_REGULAR = 3'd1;

    // per-thread registers, flattened
    wire [STATE_WIDTH*NUM_THREADS-1:0] state_all;
    wire [NUM_THREADS-1:0]             active_all;
    wire [7*NUM_THREADS-1:0]           mb_x_all;
    wire [64*NUM_THREADS-1:0]          top_word0_all;
    wire [64*NUM_THREADS-1:0]          top_word1_all;
    wire [64*NUM_THREADS-1:0]          next_word0_all;

    // thread in the decode stage, whose select follows in the next cycle
    wire       pre_in_range = (dec_thread < NUM_THREADS);
    wire [2:0] pre_thread = pre_in_range ? dec_thread : 3'd0;

    // per-thread vectors padded to eight entries, so that a thread number never reads past their end
    localparam PAD = 8 - NUM_THREADS;
    wire [STATE_WIDTH*8-1:0] state_padded = {{(STATE_WIDTH * PAD){1'b0}}, state_all};
    wire [14*8-1:0] mb_addr_padded = {{(14 * PAD){1'b0}}, cur_mb_addr};
    wire [7*8-1:0]  mb_x_padded = {{(7 * PAD){1'b0}}, mb_x_all};
    wire [2*8-1:0]  slice_type_padded = {{(2 * PAD){1'b0}}, slice_type};
    wire [5*8-1:0]  ref_l0_padded = {{(5 * PAD){1'b0}}, num_ref_idx_l0_minus1};
    wire [5*8-1:0]  ref_l1_padded = {{(5 * PAD){1'b0}}, num_ref_idx_l1_minus1};
    wire [8*8-1:0]  width_padded = {{(8 * PAD){1'b0}}, pic_width};
    wire [14*8-1:0] size_padded = {{(14 * PAD){1'b0}}, pic_size};
    wire [64*8-1:0] top_word0_padded = {{(64 * PAD){1'b0}}, top_word0_all};
    wire [64*8-1:0] top_word1_padded = {{(64 * PAD){1'b0}}, top_word1_all};
    wire [64*8-1:0] next_word0_padded = {{(64 * PAD){1'b0}}, next_word0_all};
    wire [3*8-1:0]  kind_padded = {{(3 * PAD){1'b0}}, req_kind};

    wire [STATE_WIDTH-1:0] pre_state = state_padded[pre_thread * STATE_WIDTH +: STATE_WIDTH];
    wire [13:0] pre_mb_addr = mb_addr_padded[pre_thread * 14 +: 14];
    wire [6:0]  pre_mb_x = mb_x_padded[pre_thread * 7 +: 7];
    wire [7:0]  active_padded = {{(8 - NUM_THREADS){1'b0}}, active_all};
    wire [7:0]  t8_padded = {{(8 - NUM_THREADS){1'b0}}, transform_8x8_mode};
    wire [7:0]  direct_padded = {{(8 - NUM_THREADS){1'b0}}, direct_8x8_inference};
    wire        pre_active = active_padded[pre_thread] & pre_in_range;
    wire [1:0]  pre_slice_type = slice_type_padded[pre_thread * 2 +: 2];
    wire [4:0]  pre_ref_l0 = ref_l0_padded[pre_thread * 5 +: 5];
    wire [4:0]  pre_ref_l1 = ref_l1_padded[pre_thread * 5 +: 5];
    wire        pre_t8_mode = t8_padded[pre_thread];
    wire        pre_direct = direct_padded[pre_thread];
    wire [7:0]  pre_width = width_padded[pre_thread * 8 +: 8];
    wire [13:0] pre_size = size_padded[pre_thread * 14 +: 14];
    wire [63:0] pre_top_word0 = top_word0_padded[pre_thread * 64 +: 64];
    wire [63:0] pre_top_word1 = top_word1_padded[pre_thread * 64 +: 64];
    wire [2:0]  pre_next_flags = next_word0_padded[pre_thread * 64 +: 3];

    // both outcomes of the coming bin
    wire [STATE_WIDTH-1:0] step_state [0:1];
    wire [13:0] step_mb_addr [0:1];
    wire [6:0]  step_mb_x [0:1];
    wire        step_active [0:1];
    wire [2:0]  step_kind [0:1];
    wire [8:0]  step_ctx [0:1];
    wire        step_push [0:1];
    wire [4:0]  step_code [0:1];
    wire [23:0] step_index [0:1];
    wire [31:0] step_value [0:1];
    wire        step_from_byte [0:1];
    wire        step_slice_end [0:1];
    wire        step_error [0:1];
    wire        step_mb_end [0:1];
    wire        line_write [0:1];
    wire        line_word [0:1];
    wire [6:0]  line_column [0:1];
    wire [63:0] line_data [0:1];
    wire        line_prefetch [0:1];
    wire [6:0]  prefetch_column [0:1];
    wire [6:0]  current_column [0:1];

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : outcome
            seq_step #(
                .STATE_WIDTH(STATE_WIDTH)
            ) u_step (
                .bin(b == 1),
                .state(pre_state),
                .mb_addr(pre_mb_addr),
                .mb_x(pre_mb_x),
                .slice_type(pre_slice_type),
                .num_ref_l0_minus1(pre_ref_l0),
                .num_ref_l1_minus1(pre_ref_l1),
                .transform_8x8_mode(pre_t8_mode),
                .direct_8x8_inference(pre_direct),
                .pic_width(pre_width),
                .pic_size(pre_size),
                .top_word0(pre_top_word0),
                .top_word1(pre_top_word1),
                .next_top_flags(pre_next_flags),
                .next_state(step_state[b]),
                .next_mb_addr(step_mb_addr[b]),
                .next_mb_x(step_mb_x[b]),
                .next_active(step_active[b]),
                .next_kind(step_kind[b]),
                .next_ctx(step_ctx[b]),
                .push(step_push[b]),
                .word_code(step_code[b]),
                .word_index(step_index[b]),
                .word_value(step_value[b]),
                .word_from_byte(step_from_byte[b]),
                .slice_end(step_slice_end[b]),
                .error_stop(step_error[b]),
                .mb_end(step_mb_end[b]),
                .line_write(line_write[b]),
                .line_word(line_word[b]),
                .line_column(line_column[b]),
                .line_data(line_data[b]),
                .line_prefetch(line_prefetch[b]),
                .prefetch_column(prefetch_column[b]),
                .current_column(current_column[b])
            );
        end
    endgenerate

    // candidates for the select stage, rewritten every cycle
    reg [STATE_WIDTH-1:0] candidate_state [0:1];
    reg [13:0] candidate_mb_addr [0:1];
    reg [6:0]  candidate_mb_x [0:1];
    reg        candidate_active [0:1];
    reg [2:0]  candidate_kind [0:1];
    reg [8:0]  candidate_ctx [0:1];
    reg        candidate_push [0:1];
    reg [4:0]  candidate_code [0:1];
    reg [23:0] candidate_index [0:1];
    reg [31:0] candidate_value [0:1];
    reg        candidate_from_byte [0:1];
    reg        candidate_slice_end [0:1];
    reg        candidate_error [0:1];
    reg        candidate_mb_end [0:1];
    reg [2:0]  candidate_thread;

    integer k;
    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            candidate_state[k] <= step_state[k];
            candidate_mb_addr[k] <= step_mb_addr[k];
            candidate_mb_x[k] <= step_mb_x[k];
            candidate_active[k] <= step_active[k];
            candidate_kind[k] <= step_kind[k];
            candidate_ctx[k] <= step_ctx[k];
            candidate_push[k] <= step_push[k];
            candidate_code[k] <= step_code[k];
            candidate_index[k] <= step_index[k];
            candidate_value[k] <= step_value[k];
            candidate_from_byte[k] <= step_from_byte[k];
            candidate_slice_end[k] <= step_slice_end[k];
            candidate_error[k] <= step_error[k];
            candidate_mb_end[k] <= step_mb_end[k];
        end
        candidate_thread <= pre_thread;
    end

    // select stage
    wire        sel_index = sel_bin;
    wire        sel_in_range = (sel_thread < NUM_THREADS);
    wire [2:0]  sel_owner = sel_in_range ? sel_thread : 3'd0;
    wire        sel_active = active_padded[sel_owner] && sel_in_range;
    wire        sel_take = sel_valid && sel_active;
    wire        chosen_push = candidate_push[sel_index];
    wire [13:0] sel_mb_addr = mb_addr_padded[sel_owner * 14 +: 14];
    wire [31:0] chosen_value = candidate_from_byte[sel_index] ? {24'd0, sel_byte} : candidate_value[sel_index];

    assign se_push = sel_take && (sel_error || chosen_push);
    assign se_word = sel_error
        ? {sel_thread, 5'd30, 10'd0, sel_mb_addr, 32'd1}
        : {sel_thread, candidate_code[sel_index], candidate_index[sel_index], chosen_value};

    genvar t;
    generate
        for (t = 0; t < NUM_THREADS; t = t + 1) begin : thread
            wire select = sel_take && (sel_thread == t);
            wire normal = select && !sel_error;
            wire start = seq_start[t];
            wire abort = seq_abort[t];
            wire column_done;
            wire [6:0] column;

            seq_column u_column (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .start(start),
                .first_mb(first_mb[t * 14 +: 14]),
                .pic_width(pic_width[t * 8 +: 8]),
                .column(column),
                .done(column_done)
            );

            reg  [STATE_WIDTH-1:0] state_q;
            reg                    active_q;
            reg  [2:0]             kind_q;
            reg  [8:0]             ctx_q;
            reg  [13:0]            mb_addr_q;
            reg  [6:0]             mb_x_q;

            reg  [STATE_WIDTH-1:0] state_d;
            reg                    active_d;
            reg  [2:0]             kind_d;
            reg  [8:0]             ctx_d;
            reg  [13:0]            mb_addr_d;
            reg  [6:0]             mb_x_d;

            wire [1:0] start_type = slice_type[t * 2 +: 2];
            wire [8:0] start_ctx = (start_type == 2'd2) ? 9'd3 : ((start_type == 2'd1) ? 9'd24 : 9'd11);

            always @* begin
                state_d = state_q;
                active_d = active_q;
                kind_d = kind_q;
                ctx_d = ctx_q;
                mb_addr_d = mb_addr_q;
                mb_x_d = mb_x_q;
                if (start) begin
                    state_d = {STATE_WIDTH{1'b0}};
                    active_d = 1'b1;
                    kind_d = K_REGULAR;
                    ctx_d = start_ctx;
                    mb_addr_d = first_mb[t * 14 +: 14];
                end else if (abort) begin
                    active_d = 1'b0;
                    kind_d = K_NONE;
                    ctx_d = 9'd0;
                end else if (select && sel_error) begin
                    active_d = 1'b0;
                    kind_d = K_NONE;
                    ctx_d = 9'd0;
                end else if (normal) begin
                    state_d = candidate_state[sel_index];
                    active_d = candidate_active[sel_index];
                    kind_d = candidate_kind[sel_index];
                    ctx_d = candidate_ctx[sel_index];
                    mb_addr_d = candidate_mb_addr[sel_index];
                    if (candidate_mb_end[sel_index]) begin
                        mb_x_d = candidate_mb_x[sel_index];
                    end
                end
                if (column_done) begin
                    mb_x_d = column;
                end
            end

            // the thread's sequencer state changes only in its select stage, at a start or abort, or when its column is found
            wire enable = select | start | abort | column_done;
            wire thread_clk;
            clock_gate u_gate (
                .clk(clk),
                .en(enable),
                .test_en(scan_en),
                .gclk(thread_clk)
            );

            always @(posedge thread_clk or negedge rst_n) begin
                if (!rst_n) begin
                    state_q <= {STATE_WIDTH{1'b0}};
                    active_q <= 1'b0;
                    kind_q <= K_NONE;
                    ctx_q <= 9'd0;
                    mb_addr_q <= 14'd0;
                    mb_x_q <= 7'd0;
                end else begin
                    state_q <= state_d;
                    active_q <= active_d;
                    kind_q <= kind_d;
                    ctx_q <= ctx_d;
                    mb_addr_q <= mb_addr_d;
                    mb_x_q <= mb_x_d;
                end
            end

            assert property (@(posedge clk) disable iff (!rst_n)
                !enable |-> (state_d == state_q && active_d == active_q && kind_d == kind_q
                    && ctx_d == ctx_q && mb_addr_d == mb_addr_q && mb_x_d == mb_x_q));

            // a decoding thread always has a bin to ask for
            assert property (@(posedge clk) disable iff (!rst_n) active_q |-> kind_q != K_NONE);

            assign state_all[t * STATE_WIDTH +: STATE_WIDTH] = state_q;
            assign active_all[t] = active_q;
            assign mb_x_all[t * 7 +: 7] = mb_x_q;
            assign req_kind[t * 3 +: 3] = kind_q;
            assign req_ctx[t * 9 +: 9] = ctx_q;
            assign cur_mb_addr[t * 14 +: 14] = mb_addr_q;
            assign seq_slice_end[t] = normal && candidate_slice_end[sel_index];
            assign seq_error[t] = normal && candidate_error[sel_index];

            // line buffer
            wire line_owner = pre_active && (pre_thread == t);

            neighbour_store u_neighbours (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .write_en(line_owner && line_write[0]),
                .write_word(line_word[0]),
                .write_column(line_column[0]),
                .write_data(line_data[0]),
                .prefetch(line_prefetch[0]),
                .prefetch_column(prefetch_column[0]),
                .current_column(current_column[0]),
                .width_one(pic_width[t * 8 +: 8] == 8'd1),
                .mb_end(normal && candidate_mb_end[sel_index]),
                .top_word0(top_word0_all[t * 64 +: 64]),
                .top_word1(top_word1_all[t * 64 +: 64]),
                .next_word0(next_word0_all[t * 64 +: 64])
            );
        end
    endgenerate

    // the select stage must see the thread that was prepared, and the kind it asked for
    assert property (@(posedge clk) disable iff (!rst_n) sel_take |-> (sel_thread == candidate_thread));
    assert property (@(posedge clk) disable iff (!rst_n) sel_take |-> (sel_kind == kind_padded[sel_owner * 3 +: 3]));

endmodule
