module seq_step #(
    parameter STATE_WIDTH = 416
) (
    input                    bin,
    input  [STATE_WIDTH-1:0] state,
    input  [13:0]            mb_addr,
    input  [6:0]             mb_x,
    input  [1:0]             slice_type,
    input  [4:0]             num_ref_l0_minus1,
    input  [4:0]             num_ref_l1_minus1,
    input                    transform_8x8_mode,
    input                    direct_8x8_inference,
    input  [7:0]             pic_width,
    input  [13:0]            pic_size,
    input  [63:0]            top_word0,
    input  [63:0]            top_word1,
    input  [2:0]             next_top_flags,
    output [STATE_WIDTH-1:0] next_state,
    output reg [13:0]        next_mb_addr,
    output reg [6:0]         next_mb_x,
    output reg               next_active,
    output reg [2:0]         next_kind,
    output reg [8:0]         next_ctx,
    output reg               push,
    output reg [4:0]         word_code,
    output reg [23:0]        word_index,
    output reg [31:0]        word_value,
    output reg               word_from_byte,
    output reg               slice_end,
    output reg               error_stop,
    output reg               mb_end,
    output                   line_write,
    output                   line_word,
    output [6:0]             line_column,
    output [63:0]            line_data,
    output                   line_prefetch,
    output [6:0]             prefetch_column,
    output [6:0]             current_column
);

    // request kinds
    localparam K_NONE = 3'd0;
    localparam K_REGULAR = 3'd1;
    localparam K_BYPASS = 3'd2;
    localparam K_TERMINATE = 3'd3;
    localparam K_PCM_BYTE = 3'd4;
    localparam K_INIT = 3'd5;

    // syntax elements of the walk
    localparam E_START = 5'd0;
    localparam E_MB_TYPE = 5'd1;
    localparam E_INTRA_TYPE = 5'd2;
    localparam E_PCM = 5'd3;
    localparam E_PCM_INIT = 5'd4;
    localparam E_SUB_TYPE = 5'd5;
    localparam E_TRANSFORM_EARLY = 5'd6;
    localparam E_PREV_FLAG = 5'd7;
    localparam E_REM_MODE = 5'd8;
    localparam E_CHROMA_MODE = 5'd9;
    localparam E_REF = 5'd10;
    localparam E_MVD = 5'd11;
    localparam E_MVD_SUFFIX = 5'd12;
    localparam E_MVD_SIGN = 5'd13;
    localparam E_CBP = 5'd14;
    localparam E_TRANSFORM_LATE = 5'd15;
    localparam E_QP = 5'd16;
    localparam E_CBF = 5'd17;
    localparam E_SIG = 5'd18;
    localparam E_LAST = 5'd19;
    localparam E_LEVEL = 5'd20;
    localparam E_LEVEL_SUFFIX = 5'd21;
    localparam E_LEVEL_SIGN = 5'd22;
    localparam E_END_OF_SLICE = 5'd23;
    localparam E_DONE = 5'd24;

    // slice types
    localparam ST_B = 2'd1;
    localparam ST_I = 2'd2;

    // state layout
    localparam F_ELEMENT = 0;
    localparam F_BIN_INDEX = F_ELEMENT + 5;
    localparam F_VALUE = F_BIN_INDEX + 4;
    localparam F_REMAINING = F_VALUE + 18;
    localparam F_EG_SUFFIX = F_REMAINING + 5;
    localparam F_WALK = F_EG_SUFFIX + 1;
    localparam F_SUB = F_WALK + 4;
    localparam F_COMP = F_SUB + 2;
    localparam F_SLOT = F_COMP + 1;
    localparam F_COEFFICIENT = F_SLOT + 5;
    localparam F_SIGNIFICANT = F_COEFFICIENT + 6;
    localparam F_EQ1 = F_SIGNIFICANT + 64;
    localparam F_GT1 = F_EQ1 + 2;
    localparam F_SLICE_COUNT = F_GT1 + 3;
    localparam F_AVAIL_LEFT = F_SLICE_COUNT + 8;
    localparam F_AVAIL_TOP = F_AVAIL_LEFT + 1;
    localparam F_PREV_QP = F_AVAIL_TOP + 1;
    localparam F_SKIP = F_PREV_QP + 1;
    localparam F_DIRECT = F_SKIP + 1;
    localparam F_INXN = F_DIRECT + 1;
    localparam F_I16 = F_INXN + 1;
    localparam F_PCM = F_I16 + 1;
    localparam F_INTRA = F_PCM + 1;
    localparam F_TRANSFORM8 = F_INTRA + 1;
    localparam F_CHROMA_MODE = F_TRANSFORM8 + 1;
    localparam F_QP_NONZERO = F_CHROMA_MODE + 1;
    localparam F_WHOLE_8X8 = F_QP_NONZERO + 1;
    localparam F_CBP = F_WHOLE_8X8 + 1;
    localparam F_SHAPE = F_CBP + 6;
    localparam F_USES_L0 = F_SHAPE + 2;
    localparam F_USES_L1 = F_USES_L0 + 4;
    localparam F_SUB_SHAPE = F_USES_L1 + 4;
    localparam F_CBF_LUMA = F_SUB_SHAPE + 8;
    localparam F_CBF_CB = F_CBF_LUMA + 16;
    localparam F_CBF_CR = F_CBF_CB + 4;
    localparam F_CBF_DC = F_CBF_CR + 4;
    localparam F_REF_GT0 = F_CBF_DC + 3;
    localparam F_COL_TOP = F_REF_GT0 + 8;
    localparam F_ROW_LEFT = F_COL_TOP + 96;
    localparam F_LEFT_FLAGS = F_ROW_LEFT + 96;
    localparam F_END = F_LEFT_FLAGS + 24;

    generate
        if (F_END != STATE_WIDTH) begin : state_width_mismatch
            seq_step_state_width_differs_from_layout u_stop ();
        end
    endgenerate

    // unpack
    wire [4:0]  element = state[F_ELEMENT +: 5];
    wire [3:0]  bin_index = state[F_BIN_INDEX +: 4];
    wire [17:0] value = state[F_VALUE +: 18];
    wire [4:0]  remaining = state[F_REMAINING +: 5];
    wire        eg_suffix = state[F_EG_SUFFIX];
    wire [3:0]  walk = state[F_WALK +: 4];
    wire [1:0]  sub = state[F_SUB +: 2];
    wire        comp = state[F_COMP];
    wire [4:0]  slot = state[F_SLOT +: 5];
    wire [5:0]  coefficient = state[F_COEFFICIENT +: 6];
    wire [63:0] significant = state[F_SIGNIFICANT +: 64];
    wire [1:0]  eq1 = state[F_EQ1 +: 2];
    wire [2:0]  gt1 = state[F_GT1 +: 3];
    wire [7:0]  slice_count = state[F_SLICE_COUNT +: 8];
    wire        avail_left = state[F_AVAIL_LEFT];
    wire        avail_top = state[F_AVAIL_TOP];
    wire        prev_qp_nonzero = state[F_PREV_QP];
    wire        mb_skip = state[F_SKIP];
    wire        mb_direct = state[F_DIRECT];
    wire        mb_inxn = state[F_INXN];
    wire        mb_i16 = state[F_I16];
    wire        mb_pcm = state[F_PCM];
    wire        mb_intra = state[F_INTRA];
    wire        mb_transform8 = state[F_TRANSFORM8];
    wire        mb_chroma_mode = state[F_CHROMA_MODE];
    wire        mb_qp_nonzero = state[F_QP_NONZERO];
    wire        mb_whole_8x8 = state[F_WHOLE_8X8];
    wire [5:0]  mb_cbp = state[F_CBP +: 6];
    wire [1:0]  mb_shape = state[F_SHAPE +: 2];
    wire [3:0]  mb_uses_l0 = state[F_USES_L0 +: 4];
    wire [3:0]  mb_uses_l1 = state[F_USES_L1 +: 4];
    wire [7:0]  mb_sub_shape = state[F_SUB_SHAPE +: 8];
    wire [15:0] cbf_luma = state[F_CBF_LUMA +: 16];
    wire [3:0]  cbf_cb = state[F_CBF_CB +: 4];
    wire [3:0]  cbf_cr = state[F_CBF_CR +: 4];
    wire [2:0]  cbf_dc = state[F_CBF_DC +: 3];
    wire [7:0]  ref_gt0 = state[F_REF_GT0 +: 8];
    wire [95:0] col_top = state[F_COL_TOP +: 96];
    wire [95:0] row_left = state[F_ROW_LEFT +: 96];
    wire [23:0] left_flags = state[F_LEFT_FLAGS +: 24];

    // next state variables
    reg [4:0]  n_element;
    reg [3:0]  n_bin_index;
    reg [17:0] n_value;
    reg [4:0]  n_remaining;
    reg        n_eg_suffix;
    reg [3:0]  n_walk;
    reg [1:0]  n_sub;
    reg        n_comp;
    reg [4:0]  n_slot;
    reg [5:0]  n_coefficient;
    reg [63:0] n_significant;
    reg [1:0]  n_eq1;
    reg [2:0]  n_gt1;
    reg [7:0]  n_slice_count;
    reg        n_avail_left;
    reg        n_avail_top;
    reg        n_prev_qp;
    reg        n_skip;
    reg        n_direct;
    reg        n_inxn;
    reg        n_i16;
    reg        n_pcm;
    reg        n_intra;
    reg        n_transform8;
    reg        n_chroma_mode;
    reg        n_qp_nonzero;
    reg        n_whole_8x8;
    reg [5:0]  n_cbp;
    reg [1:0]  n_shape;
    reg [3:0]  n_uses_l0;
    reg [3:0]  n_uses_l1;
    reg [7:0]  n_sub_shape;
    reg [15:0] n_cbf_luma;
    reg [3:0]  n_cbf_cb;
    reg [3:0]  n_cbf_cr;
    reg [2:0]  n_cbf_dc;
    reg [7:0]  n_ref_gt0;
    reg [95:0] n_col_top;
    reg [95:0] n_row_left;
    reg [23:0] n_left_flags;

    assign next_state[F_ELEMENT +: 5] = n_element;
    assign next_state[F_BIN_INDEX +: 4] = n_bin_index;
    assign next_state[F_VALUE +: 18] = n_value;
    assign next_state[F_REMAINING +: 5] = n_remaining;
    assign next_state[F_EG_SUFFIX] = n_eg_suffix;
    assign next_state[F_WALK +: 4] = n_walk;
    assign next_state[F_SUB +: 2] = n_sub;
    assign next_state[F_COMP] = n_comp;
    assign next_state[F_SLOT +: 5] = n_slot;
    assign next_state[F_COEFFICIENT +: 6] = n_coefficient;
    assign next_state[F_SIGNIFICANT +: 64] = n_significant;
    assign next_state[F_EQ1 +: 2] = n_eq1;
    assign next_state[F_GT1 +: 3] = n_gt1;
    assign next_state[F_SLICE_COUNT +: 8] = n_slice_count;
    assign next_state[F_AVAIL_LEFT] = n_avail_left;
    assign next_state[F_AVAIL_TOP] = n_avail_top;
    assign next_state[F_PREV_QP] = n_prev_qp;
    assign next_state[F_SKIP] = n_skip;
    assign next_state[F_DIRECT] = n_direct;
    assign next_state[F_INXN] = n_inxn;
    assign next_state[F_I16] = n_i16;
    assign next_state[F_PCM] = n_pcm;
    assign next_state[F_INTRA] = n_intra;
    assign next_state[F_TRANSFORM8] = n_transform8;
    assign next_state[F_CHROMA_MODE] = n_chroma_mode;
    assign next_state[F_QP_NONZERO] = n_qp_nonzero;
    assign next_state[F_WHOLE_8X8] = n_whole_8x8;
    assign next_state[F_CBP +: 6] = n_cbp;
    assign next_state[F_SHAPE +: 2] = n_shape;
    assign next_state[F_USES_L0 +: 4] = n_uses_l0;
    assign next_state[F_USES_L1 +: 4] = n_uses_l1;
    assign next_state[F_SUB_SHAPE +: 8] = n_sub_shape;
    assign next_state[F_CBF_LUMA +: 16] = n_cbf_luma;
    assign next_state[F_CBF_CB +: 4] = n_cbf_cb;
    assign next_state[F_CBF_CR +: 4] = n_cbf_cr;
    assign next_state[F_CBF_DC +: 3] = n_cbf_dc;
    assign next_state[F_REF_GT0 +: 8] = n_ref_gt0;
    assign next_state[F_COL_TOP +: 96] = n_col_top;
    assign next_state[F_ROW_LEFT +: 96] = n_row_left;
    assign next_state[F_LEFT_FLAGS +: 24] = n_left_flags;

    // significance map context increments for frame coded 8x8 blocks (ITU-T H.264, clause 9.3.3.1.3, Table 9-43)
    function [3:0] sig_8x8;
        input [5:0] position;
        begin
            case (position)
                6'd0: sig_8x8 = 4'd0;
                6'd1: sig_8x8 = 4'd1;
                6'd2: sig_8x8 = 4'd2;
                6'd3: sig_8x8 = 4'd3;
                6'd4: sig_8x8 = 4'd4;
                6'd5: sig_8x8 = 4'd5;
                6'd6: sig_8x8 = 4'd5;
                6'd7: sig_8x8 = 4'd4;
                6'd8: sig_8x8 = 4'd4;
                6'd9: sig_8x8 = 4'd3;
                6'd10: sig_8x8 = 4'd3;
                6'd11: sig_8x8 = 4'd4;
                6'd12: sig_8x8 = 4'd4;
                6'd13: sig_8x8 = 4'd4;
                6'd14: sig_8x8 = 4'd5;
                6'd15: sig_8x8 = 4'd5;
                6'd16: sig_8x8 = 4'd4;
                6'd17: sig_8x8 = 4'd4;
                6'd18: sig_8x8 = 4'd4;
                6'd19: sig_8x8 = 4'd4;
                6'd20: sig_8x8 = 4'd3;
                6'd21: sig_8x8 = 4'd3;
                6'd22: sig_8x8 = 4'd6;
                6'd23: sig_8x8 = 4'd7;
                6'd24: sig_8x8 = 4'd7;
                6'd25: sig_8x8 = 4'd7;
                6'd26: sig_8x8 = 4'd8;
                6'd27: sig_8x8 = 4'd9;
                6'd28: sig_8x8 = 4'd10;
                6'd29: sig_8x8 = 4'd9;
                6'd30: sig_8x8 = 4'd8;
                6'd31: sig_8x8 = 4'd7;
                6'd32: sig_8x8 = 4'd7;
                6'd33: sig_8x8 = 4'd6;
                6'd34: sig_8x8 = 4'd11;
                6'd35: sig_8x8 = 4'd12;
                6'd36: sig_8x8 = 4'd13;
                6'd37: sig_8x8 = 4'd11;
                6'd38: sig_8x8 = 4'd6;
                6'd39: sig_8x8 = 4'd7;
                6'd40: sig_8x8 = 4'd8;
                6'd41: sig_8x8 = 4'd9;
                6'd42: sig_8x8 = 4'd14;
                6'd43: sig_8x8 = 4'd10;
                6'd44: sig_8x8 = 4'd9;
                6'd45: sig_8x8 = 4'd8;
                6'd46: sig_8x8 = 4'd6;
                6'd47: sig_8x8 = 4'd11;
                6'd48: sig_8x8 = 4'd12;
                6'd49: sig_8x8 = 4'd13;
                6'd50: sig_8x8 = 4'd11;
                6'd51: sig_8x8 = 4'd6;
                6'd52: sig_8x8 = 4'd9;
                6'd53: sig_8x8 = 4'd14;
                6'd54: sig_8x8 = 4'd10;
                6'd55: sig_8x8 = 4'd9;
                6'd56: sig_8x8 = 4'd11;
                6'd57: sig_8x8 = 4'd12;
                6'd58: sig_8x8 = 4'd13;
                6'd59: sig_8x8 = 4'd11;
                6'd60: sig_8x8 = 4'd14;
                6'd61: sig_8x8 = 4'd10;
                6'd62: sig_8x8 = 4'd12;
                default: sig_8x8 = 4'd0;
            endcase
        end
    endfunction

    // last significant context increments for 8x8 blocks (same table, last column)
    function [3:0] last_8x8;
        input [5:0] position;
        begin
            if (position == 6'd0) begin
                last_8x8 = 4'd0;
            end else if (position < 6'd16) begin
                last_8x8 = 4'd1;
            end else if (position < 6'd32) begin
                last_8x8 = 4'd2;
            end else if (position < 6'd40) begin
                last_8x8 = 4'd3;
            end else if (position < 6'd48) begin
                last_8x8 = 4'd4;
            end else if (position < 6'd52) begin
                last_8x8 = 4'd5;
            end else if (position < 6'd56) begin
                last_8x8 = 4'd6;
            end else if (position < 6'd60) begin
                last_8x8 = 4'd7;
            end else begin
                last_8x8 = 4'd8;
            end
        end
    endfunction

    // partition geometry in 4x4 block units
    function [7:0] part_geometry;
        input [1:0] shape;
        input [1:0] part;
        input [1:0] sub_shape;
        input [1:0] sub_part;
        reg [1:0] x0;
        reg [1:0] y0;
        reg [1:0] w;
        reg [1:0] h;
        begin
            x0 = 2'd0;
            y0 = 2'd0;
            w = 2'd3;
            h = 2'd3;
            case (shape)
                2'd0: begin
                    x0 = 2'd0;
                    y0 = 2'd0;
                    w = 2'd3;
                    h = 2'd3;
                end
                2'd1: begin
                    x0 = 2'd0;
                    y0 = {part[0], 1'b0};
                    w = 2'd3;
                    h = 2'd1;
                end
                2'd2: begin
                    x0 = {part[0], 1'b0};
                    y0 = 2'd0;
                    w = 2'd1;
                    h = 2'd3;
                end
                default: begin
                    case (sub_shape)
                        2'd0: begin
                            x0 = {part[0], 1'b0};
                            y0 = {part[1], 1'b0};
                            w = 2'd1;
                            h = 2'd1;
                        end
                        2'd1: begin
                            x0 = {part[0], 1'b0};
                            y0 = {part[1], sub_part[0]};
                            w = 2'd1;
                            h = 2'd0;
                        end
                        2'd2: begin
                            x0 = {part[0], sub_part[0]};
                            y0 = {part[1], 1'b0};
                            w = 2'd0;
                            h = 2'd1;
                        end
                        default: begin
                            x0 = {part[0], sub_part[0]};
                            y0 = {part[1], sub_part[1]};
                            w = 2'd0;
                            h = 2'd0;
                        end
                    endcase
                end
            endcase
            part_geometry = {x0, y0, w, h};
        end
    endfunction

    // sub-partition count less one
    function [1:0] sub_count;
        input [1:0] shape;
        input [1:0] sub_shape;
        begin
            if (shape != 2'd3) begin
                sub_count = 2'd0;
            end else if (sub_shape == 2'd0) begin
                sub_count = 2'd0;
            end else if (sub_shape == 2'd3) begin
                sub_count = 2'd3;
            end else begin
                sub_count = 2'd1;
            end
        end
    endfunction

    // quadrant that holds a partition's first block
    function [1:0] part_quadrant;
        input [1:0] shape;
        input [1:0] part;
        begin
            case (shape)
                2'd0: part_quadrant = 2'd0;
                2'd1: part_quadrant = {part[0], 1'b0};
                2'd2: part_quadrant = {1'b0, part[0]};
                default: part_quadrant = part;
            endcase
        end
    endfunction

    // quadrants covered by a partition
    function [3:0] part_cover;
        input [1:0] shape;
        input [1:0] part;
        begin
            case (shape)
                2'd0: part_cover = 4'b1111;
                2'd1: part_cover = part[0] ? 4'b1100 : 4'b0011;
                2'd2: part_cover = part[0] ? 4'b1010 : 4'b0101;
                default: part_cover = 4'b0001 << part;
            endcase
        end
    endfunction

    // shared derived values
    wire       slice_i = (slice_type == ST_I);
    wire       slice_b = (slice_type == ST_B);
    wire [6:0] width_less_one = pic_width[6:0] - 7'd1;
    wire       width_one = (pic_width == 8'd1);
    wire [6:0] column_plus_one = (mb_x == width_less_one) ? 7'd0 : mb_x + 7'd1;
    wire [6:0] column_minus_one = (mb_x == 7'd0) ? width_less_one : mb_x - 7'd1;
    wire       last_mb = (mb_addr == pic_size - 14'd1);

    // neighbour record of this macroblock, right column and bottom row
    wire [1:0] cbp_chroma_record = mb_pcm ? 2'd2 : mb_cbp[5:4];
    wire [3:0] luma_eff_b8 = mb_cbp[3:0];
    reg  [3:0] luma_edge_right;
    reg  [3:0] luma_edge_bottom;
    integer e;
    always @* begin
        for (e = 0; e < 4; e = e + 1) begin
            luma_edge_right[e] = mb_pcm | (mb_transform8 ? luma_eff_b8[{e[1], 1'b1}] : cbf_luma[e * 4 + 3]);
            luma_edge_bottom[e] = mb_pcm | (mb_transform8 ? luma_eff_b8[{1'b1, e[1]}] : cbf_luma[12 + e]);
        end
    end

    wire [23:0] record_right = {
        ref_gt0[7], ref_gt0[5],
        ref_gt0[3], ref_gt0[1],
        mb_pcm | cbf_dc[2], mb_pcm | cbf_dc[1], mb_pcm | cbf_dc[0],
        mb_pcm | cbf_cr[3], mb_pcm | cbf_cr[1],
        mb_pcm | cbf_cb[3], mb_pcm | cbf_cb[1],
        luma_edge_right,
        cbp_chroma_record,
        mb_pcm | mb_cbp[3], mb_pcm | mb_cbp[1],
        mb_chroma_mode, mb_transform8, mb_inxn, mb_direct, mb_skip
    };

    wire [23:0] record_bottom = {
        ref_gt0[7], ref_gt0[6],
        ref_gt0[3], ref_gt0[2],
        mb_pcm | cbf_dc[2], mb_pcm | cbf_dc[1], mb_pcm | cbf_dc[0],
        mb_pcm | cbf_cr[3], mb_pcm | cbf_cr[2],
        mb_pcm | cbf_cb[3], mb_pcm | cbf_cb[2],
        luma_edge_bottom,
        cbp_chroma_record,
        mb_pcm | mb_cbp[3], mb_pcm | mb_cbp[2],
        mb_chroma_mode, mb_transform8, mb_inxn, mb_direct, mb_skip
    };

    // motion vector differences leaving the macroblock, zero where a list is unused
    reg [95:0] col_top_masked;
    reg [95:0] row_left_masked;
    integer m;
    always @* begin
        for (m = 0; m < 4; m = m + 1) begin
            col_top_masked[m * 24 + 0 +: 12] = mb_uses_l0[{1'b1, m[1]}] ? col_top[m * 24 + 0 +: 12] : 12'd0;
            col_top_masked[m * 24 + 12 +: 12] = mb_uses_l1[{1'b1, m[1]}] ? col_top[m * 24 + 12 +: 12] : 12'd0;
            row_left_masked[m * 24 + 0 +: 12] = mb_uses_l0[{m[1], 1'b1}] ? row_left[m * 24 + 0 +: 12] : 12'd0;
            row_left_masked[m * 24 + 12 +: 12] = mb_uses_l1[{m[1], 1'b1}] ? row_left[m * 24 + 12 +: 12] : 12'd0;
        end
    end

    wire [127:0] record_line = {8'd0, col_top_masked, record_bottom};

    // line buffer commands, independent of the bin
    wire write_word1 = (element == E_END_OF_SLICE);
    wire write_word0 = (element == E_START) && (slice_count != 8'd0);
    assign line_write = write_word1 | write_word0;
    assign line_word = write_word1;
    assign line_column = write_word1 ? mb_x : column_minus_one;
    assign line_data = write_word1 ? record_line[127:64] : record_line[63:0];
    assign line_prefetch = write_word0;
    assign prefetch_column = width_one ? 7'd0 : column_plus_one;
    assign current_column = mb_x;

    // top neighbour view
    wire [23:0] top_flags_word = top_word0[23:0];
    wire [4:0]  top_mb_flags = width_one ? left_flags[4:0] : top_flags_word[4:0];
    wire [23:0] top_flags = {top_flags_word[23:5], top_mb_flags};
    wire [95:0] top_mvd = {top_word1[55:0], top_word0[63:24]};

    // mb_type of P and B slices
    reg        type_done;
    reg [5:0]  type_value;

    // intra mb_type (I slices, and suffix in P and B slices)
    reg        intra_done;
    reg [4:0]  intra_value;

    // decoded sub_mb_type
    reg        subtype_done;
    reg [3:0]  subtype_value;
    reg [1:0]  subtype_shape;

    // control flags for the chained transitions
    reg        go_walk;
    reg [4:0]  walk_from;
    reg        go_cbp;
    reg        go_after_cbp;
    reg        go_qp;
    reg        go_residual;
    reg [5:0]  slot_from;
    reg        go_next_coef;
    reg        go_levels;
    reg [5:0]  level_from;
    reg        go_eos;
    reg        go_after_chroma;
    reg        mvd_done;
    reg [17:0] mvd_abs;
    reg [5:0]  mvd_clipped;
    reg        go_next_intra_block;

    // walk presence
    reg [1:0]  part_count_less_one;
    reg [15:0] walk_present;
    reg [15:0] walk_candidates;
    reg        walk_found;
    reg [3:0]  walk_next;
    integer w;

    // residual presence
    reg [26:0] slot_present;
    reg [26:0] slot_candidates;
    reg        slot_found;
    reg [4:0]  slot_next;
    integer s;

    // level positions
    reg [63:0] level_candidates;
    reg        level_found;
    reg [5:0]  level_next;
    integer c;

    // block properties
    reg [2:0]  block_category;
    reg [4:0]  block_index;
    reg [5:0]  block_last;

    function [2:0] slot_category;
        input [4:0] index;
        input       transform_8x8;
        input       intra_16x16;
        begin
            if (index == 5'd0) begin
                slot_category = 3'd0;
            end else if (index <= 5'd16) begin
                slot_category = transform_8x8 ? 3'd5 : (intra_16x16 ? 3'd1 : 3'd2);
            end else if (index <= 5'd18) begin
                slot_category = 3'd3;
            end else begin
                slot_category = 3'd4;
            end
        end
    endfunction

    function [4:0] slot_block;
        input [4:0] index;
        input       transform_8x8;
        reg   [4:0] luma;
        begin
            luma = index - 5'd1;
            if (index == 5'd0) begin
                slot_block = 5'd0;
            end else if (index <= 5'd16) begin
                slot_block = transform_8x8 ? {3'd0, luma[3:2]} : luma;
            end else if (index <= 5'd18) begin
                slot_block = index - 5'd17;
            end else begin
                slot_block = index - 5'd19;
            end
        end
    endfunction

    function [5:0] category_last;
        input [2:0] category;
        begin
            case (category)
                3'd0: category_last = 6'd15;
                3'd1: category_last = 6'd14;
                3'd2: category_last = 6'd15;
                3'd3: category_last = 6'd3;
                3'd4: category_last = 6'd14;
                default: category_last = 6'd63;
            endcase
        end
    endfunction

    // geometry of the current motion partition
    wire [7:0] current_geometry = part_geometry(mb_shape, walk[1:0], mb_sub_shape[walk[1:0] * 2 +: 2], sub);
    wire [1:0] current_x0 = current_geometry[7:6];
    wire [1:0] current_y0 = current_geometry[5:4];
    wire [1:0] current_w = current_geometry[3:2];
    wire [1:0] current_h = current_geometry[1:0];

    wire [3:0] walk_cover = part_cover(mb_shape, walk[1:0]);

    reg [4:0] type_base;
    reg [1:0] p_type;
    reg [5:0] b_type;
    reg [5:0] intra_offset_value;
    integer x;
    integer y;
    integer k;

    always @* begin
        n_element = element;
        n_bin_index = bin_index;
        n_value = value;
        n_remaining = remaining;
        n_eg_suffix = eg_suffix;
        n_walk = walk;
        n_sub = sub;
        n_comp = comp;
        n_slot = slot;
        n_coefficient = coefficient;
        n_significant = significant;
        n_eq1 = eq1;
        n_gt1 = gt1;
        n_slice_count = slice_count;
        n_avail_left = avail_left;
        n_avail_top = avail_top;
        n_prev_qp = prev_qp_nonzero;
        n_skip = mb_skip;
        n_direct = mb_direct;
        n_inxn = mb_inxn;
        n_i16 = mb_i16;
        n_pcm = mb_pcm;
        n_intra = mb_intra;
        n_transform8 = mb_transform8;
        n_chroma_mode = mb_chroma_mode;
        n_qp_nonzero = mb_qp_nonzero;
        n_whole_8x8 = mb_whole_8x8;
        n_cbp = mb_cbp;
        n_shape = mb_shape;
        n_uses_l0 = mb_uses_l0;
        n_uses_l1 = mb_uses_l1;
        n_sub_shape = mb_sub_shape;
        n_cbf_luma = cbf_luma;
        n_cbf_cb = cbf_cb;
        n_cbf_cr = cbf_cr;
        n_cbf_dc = cbf_dc;
        n_ref_gt0 = ref_gt0;
        n_col_top = col_top;
        n_row_left = row_left;
        n_left_flags = left_flags;
        next_mb_addr = mb_addr;
        next_mb_x = mb_x;
        next_active = 1'b1;
        push = 1'b0;
        word_code = 5'd0;
        word_index = 24'd0;
        word_value = 32'd0;
        word_from_byte = 1'b0;
        slice_end = 1'b0;
        error_stop = 1'b0;
        mb_end = 1'b0;
        type_done = 1'b0;
        type_value = 6'd0;
        intra_done = 1'b0;
        intra_value = 5'd0;
        subtype_done = 1'b0;
        subtype_value = 4'd0;
        subtype_shape = 2'd0;
        go_walk = 1'b0;
        walk_from = 5'd0;
        go_cbp = 1'b0;
        go_after_cbp = 1'b0;
        go_qp = 1'b0;
        go_residual = 1'b0;
        slot_from = 6'd0;
        go_next_coef = 1'b0;
        go_levels = 1'b0;
        level_from = 6'd0;
        go_eos = 1'b0;
        go_after_chroma = 1'b0;
        mvd_done = 1'b0;
        mvd_abs = 18'd0;
        mvd_clipped = 6'd0;
        go_next_intra_block = 1'b0;
        level_candidates = 64'd0;
        level_found = 1'b0;
        level_next = 6'd0;
        type_base = 5'd0;
        p_type = 2'd0;
        b_type = 6'd0;
        intra_offset_value = 6'd0;

        block_category = slot_category(slot, mb_transform8, mb_i16);
        block_index = slot_block(slot, mb_transform8);
        block_last = category_last(block_category);

        // first bin of a macroblock clears the macroblock fields
        if (element == E_START) begin
            n_skip = 1'b0;
            n_direct = 1'b0;
            n_inxn = 1'b0;
            n_i16 = 1'b0;
            n_pcm = 1'b0;
            n_intra = 1'b0;
            n_transform8 = 1'b0;
            n_chroma_mode = 1'b0;
            n_qp_nonzero = 1'b0;
            n_whole_8x8 = 1'b1;
            n_cbp = 6'd0;
            n_shape = 2'd0;
            n_uses_l0 = 4'd0;
            n_uses_l1 = 4'd0;
            n_sub_shape = 8'd0;
            n_cbf_luma = 16'd0;
            n_cbf_cb = 4'd0;
            n_cbf_cr = 4'd0;
            n_cbf_dc = 3'd0;
            n_ref_gt0 = 8'd0;
        end

        case (element)
            E_START: begin
                if (slice_i) begin
                    if (bin) begin
                        n_element = E_INTRA_TYPE;
                        n_bin_index = 4'd1;
                        n_value = 18'd0;
                    end else begin
                        intra_done = 1'b1;
                        intra_value = 5'd0;
                    end
                end else begin
                    push = 1'b1;
                    word_code = 5'd1;
                    word_index = {10'd0, mb_addr};
                    word_value = {31'd0, bin};
                    if (bin) begin
                        n_skip = 1'b1;
                        n_direct = 1'b1;
                        go_eos = 1'b1;
                    end else begin
                        n_element = E_MB_TYPE;
                        n_bin_index = 4'd0;
                        n_value = 18'd0;
                    end
                end
            end

            E_MB_TYPE: begin
                n_bin_index = bin_index + 4'd1;
                n_value = {value[16:0], bin};
                if (!slice_b) begin
                    if (bin_index == 4'd0) begin
                        if (bin) begin
                            n_element = E_INTRA_TYPE;
                            n_bin_index = 4'd0;
                            n_value = 18'd0;
                        end
                    end else if (bin_index == 4'd2) begin
                        p_type = value[0] ? (bin ? 2'd1 : 2'd2) : (bin ? 2'd3 : 2'd0);
                        type_done = 1'b1;
                        type_value = {4'd0, p_type};
                    end
                end else begin
                    if (bin_index == 4'd0) begin
                        n_value = 18'd0;
                        if (!bin) begin
                            type_done = 1'b1;
                            type_value = 6'd0;
                        end
                    end else if (bin_index == 4'd2 && !value[0]) begin
                        type_done = 1'b1;
                        type_value = bin ? 6'd2 : 6'd1;
                    end else if (bin_index == 4'd5) begin
                        // bins 2 to 5 collected in value[3:0]
                        if (!value[2]) begin
                            type_done = 1'b1;
                            type_value = 6'd3 + {3'd0, value[1:0], bin};
                        end else if ({value[2:0], bin} == 4'b1101) begin
                            n_element = E_INTRA_TYPE;
                            n_bin_index = 4'd0;
                            n_value = 18'd0;
                        end else if ({value[2:0], bin} == 4'b1110) begin
                            type_done = 1'b1;
                            type_value = 6'd11;
                        end else if ({value[2:0], bin} == 4'b1111) begin
                            type_done = 1'b1;
                            type_value = 6'd22;
                        end
                    end else if (bin_index == 4'd6) begin
                        type_done = 1'b1;
                        b_type = {1'b0, value[3:0], bin};
                        type_value = b_type - 6'd4;
                    end
                end
            end

            E_INTRA_TYPE: begin
                n_bin_index = bin_index + 4'd1;
                case (bin_index)
                    4'd0: begin
                        if (!bin) begin
                            intra_done = 1'b1;
                            intra_value = 5'd0;
                        end
                    end
                    4'd1: begin
                        if (bin) begin
                            intra_done = 1'b1;
                            intra_value = 5'd25;
                        end
                    end
                    4'd2: begin
                        n_value[0] = bin;
                    end
                    4'd3: begin
                        n_value[1] = bin;
                        if (!bin) begin
                            n_bin_index = 4'd5;
                        end
                    end
                    4'd4: begin
                        n_value[2:1] = bin ? 2'd2 : 2'd1;
                    end
                    4'd5: begin
                        n_value[4] = bin;
                    end
                    default: begin
                        n_value[3] = bin;
                        intra_done = 1'b1;
                        intra_value = 5'd1 + {3'd0, value[4], bin} + {1'b0, value[2:1], 2'd0} + (value[0] ? 5'd12 : 5'd0);
                    end
                endcase
            end

            E_PCM: begin
                push = 1'b1;
                word_from_byte = 1'b1;
                if (value[8]) begin
                    word_code = 5'd19;
                    word_index = {16'd0, value[7:0]};
                end else begin
                    word_code = 5'd18;
                    word_index = {16'd0, value[7:0]};
                end
                n_value = value + 18'd1;
                if (value[8:0] == 9'd383) begin
                    n_element = E_PCM_INIT;
                end
            end

            E_PCM_INIT: begin
                go_eos = 1'b1;
            end

            E_SUB_TYPE: begin
                n_bin_index = bin_index + 4'd1;
                n_value = {value[16:0], bin};
                if (!slice_b) begin
                    if (bin_index == 4'd0 && bin) begin
                        subtype_done = 1'b1;
                        subtype_value = 4'd0;
                    end else if (bin_index == 4'd1 && !bin) begin
                        subtype_done = 1'b1;
                        subtype_value = 4'd1;
                    end else if (bin_index == 4'd2) begin
                        subtype_done = 1'b1;
                        subtype_value = bin ? 4'd2 : 4'd3;
                    end
                end else begin
                    // B codes, bins after the first in value
                    if (bin_index == 4'd0) begin
                        n_value = 18'd0;
                        if (!bin) begin
                            subtype_done = 1'b1;
                            subtype_value = 4'd0;
                        end
                    end else if (bin_index == 4'd2 && !value[0]) begin
                        subtype_done = 1'b1;
                        subtype_value = bin ? 4'd2 : 4'd1;
                    end else if (bin_index == 4'd4 && value[2:0] == 3'b111) begin
                        subtype_done = 1'b1;
                        subtype_value = bin ? 4'd12 : 4'd11;
                    end else if (bin_index == 4'd4 && value[2:1] == 2'b10) begin
                        subtype_done = 1'b1;
                        subtype_value = 4'd3 + {2'd0, value[0], bin};
                    end else if (bin_index == 4'd5) begin
                        subtype_done = 1'b1;
                        subtype_value = 4'd7 + {2'd0, value[0], bin};
                    end
                end
            end

            E_TRANSFORM_EARLY: begin
                push = 1'b1;
                word_code = 5'd4;
                word_index = {10'd0, mb_addr};
                word_value = {31'd0, bin};
                n_transform8 = bin;
                n_element = E_PREV_FLAG;
                n_slot = 5'd0;
            end

            E_PREV_FLAG: begin
                push = 1'b1;
                word_code = mb_transform8 ? 5'd9 : 5'd7;
                word_index = {19'd0, slot};
                word_value = {31'd0, bin};
                if (bin) begin
                    go_next_intra_block = 1'b1;
                end else begin
                    n_element = E_REM_MODE;
                    n_bin_index = 4'd0;
                    n_value = 18'd0;
                end
            end

            E_REM_MODE: begin
                n_bin_index = bin_index + 4'd1;
                n_value[{3'd0, bin_index[1:0]}] = bin;
                if (bin_index == 4'd2) begin
                    push = 1'b1;
                    word_code = mb_transform8 ? 5'd10 : 5'd8;
                    word_index = {19'd0, slot};
                    word_value = {29'd0, bin, value[1:0]};
                    go_next_intra_block = 1'b1;
                end
            end

            E_CHROMA_MODE: begin
                n_bin_index = bin_index + 4'd1;
                if (!bin || bin_index == 4'd2) begin
                    push = 1'b1;
                    word_code = 5'd11;
                    word_index = {10'd0, mb_addr};
                    word_value = {30'd0, bin_index[1:0] + {1'b0, bin}};
                    n_chroma_mode = (bin_index != 4'd0) || bin;
                    go_after_chroma = 1'b1;
                end
            end

            E_REF: begin
                n_value = value + 18'd1;
                n_bin_index = (bin_index == 4'd15) ? bin_index : bin_index + 4'd1;
                if (!bin) begin
                    push = 1'b1;
                    word_code = walk[2] ? 5'd13 : 5'd12;
                    word_index = {22'd0, walk[1:0]};
                    word_value = {14'd0, value};
                    if (value != 18'd0) begin
                        if (walk[2]) begin
                            n_ref_gt0[7:4] = ref_gt0[7:4] | walk_cover;
                        end else begin
                            n_ref_gt0[3:0] = ref_gt0[3:0] | walk_cover;
                        end
                    end
                    go_walk = 1'b1;
                    walk_from = {1'b0, walk} + 5'd1;
                end
            end

            E_MVD: begin
                n_bin_index = bin_index + 4'd1;
                if (!bin) begin
                    if (bin_index == 4'd0) begin
                        mvd_done = 1'b1;
                        mvd_abs = 18'd0;
                    end else begin
                        n_element = E_MVD_SIGN;
                        n_value = {14'd0, bin_index};
                    end
                end else if (bin_index == 4'd8) begin
                    n_element = E_MVD_SUFFIX;
                    n_eg_suffix = 1'b0;
                    n_remaining = 5'd3;
                    n_value = 18'd1;
                end
            end

            E_MVD_SUFFIX: begin
                if (!eg_suffix) begin
                    if (bin) begin
                        n_remaining = remaining + 5'd1;
                    end else begin
                        n_eg_suffix = 1'b1;
                    end
                end else begin
                    n_value = {value[16:0], bin};
                    n_remaining = remaining - 5'd1;
                    if (remaining == 5'd1) begin
                        n_element = E_MVD_SIGN;
                        n_value = {value[16:0], bin} + 18'd1;
                    end
                end
            end

            E_MVD_SIGN: begin
                mvd_done = 1'b1;
                mvd_abs = value;
            end

            E_CBP: begin
                n_bin_index = bin_index + 4'd1;
                if (bin_index < 4'd4) begin
                    n_value[{3'd0, bin_index[1:0]}] = bin;
                    if (bin_index == 4'd3) begin
                        n_value[5:4] = 2'd0;
                    end
                end else if (bin_index == 4'd4) begin
                    n_value[4] = bin;
                    if (!bin) begin
                        go_after_cbp = 1'b1;
                    end
                end else begin
                    n_value[5] = bin;
                    n_value[4] = ~bin;
                    go_after_cbp = 1'b1;
                end
                if (go_after_cbp) begin
                    push = 1'b1;
                    word_code = 5'd5;
                    word_index = {10'd0, mb_addr};
                    word_value = {26'd0, n_value[5:4], n_value[3:0]};
                    n_cbp = n_value[5:0];
                end
            end

            E_TRANSFORM_LATE: begin
                push = 1'b1;
                word_code = 5'd4;
                word_index = {10'd0, mb_addr};
                word_value = {31'd0, bin};
                n_transform8 = bin;
                go_qp = 1'b1;
            end

            E_QP: begin
                n_bin_index = (bin_index == 4'd15) ? bin_index : bin_index + 4'd1;
                n_value = value + 18'd1;
                if (!bin) begin
                    push = 1'b1;
                    word_code = 5'd6;
                    word_index = {10'd0, mb_addr};
                    if (value[0]) begin
                        word_value = {15'd0, value[17:1]} + 32'd1;
                    end else begin
                        word_value = 32'd0 - {15'd0, value[17:1]};
                    end
                    n_qp_nonzero = (value != 18'd0);
                    go_residual = 1'b1;
                    slot_from = 6'd0;
                end
            end

            E_CBF: begin
                push = 1'b1;
                word_code = 5'd16;
                word_index = {13'd0, block_category, 3'd0, block_index};
                word_value = {31'd0, bin};
                case (block_category)
                    3'd0: n_cbf_dc[0] = bin;
                    3'd3: n_cbf_dc[1 + block_index[0]] = bin;
                    3'd4: begin
                        if (block_index[2]) begin
                            n_cbf_cr[block_index[1:0]] = bin;
                        end else begin
                            n_cbf_cb[block_index[1:0]] = bin;
                        end
                    end
                    default: n_cbf_luma[{block_index[3], block_index[1], block_index[2], block_index[0]}] = bin;
                endcase
                if (bin) begin
                    n_element = E_SIG;
                    n_coefficient = 6'd0;
                    n_significant = 64'd0;
                end else begin
                    go_residual = 1'b1;
                    slot_from = {1'b0, slot} + 6'd1;
                end
            end

            E_SIG: begin
                if (bin) begin
                    n_significant[coefficient] = 1'b1;
                    n_element = E_LAST;
                end else begin
                    go_next_coef = 1'b1;
                end
            end

            E_LAST: begin
                if (bin) begin
                    go_levels = 1'b1;
                    level_from = coefficient;
                end else begin
                    go_next_coef = 1'b1;
                end
            end

            E_LEVEL: begin
                n_bin_index = bin_index + 4'd1;
                if (!bin) begin
                    n_element = E_LEVEL_SIGN;
                    n_value = {14'd0, bin_index} + 18'd1;
                end else if (bin_index == 4'd13) begin
                    n_element = E_LEVEL_SUFFIX;
                    n_eg_suffix = 1'b0;
                    n_remaining = 5'd0;
                    n_value = 18'd1;
                end
            end

            E_LEVEL_SUFFIX: begin
                if (!eg_suffix) begin
                    if (bin) begin
                        n_remaining = remaining + 5'd1;
                    end else if (remaining == 5'd0) begin
                        n_element = E_LEVEL_SIGN;
                        n_value = 18'd15;
                    end else begin
                        n_eg_suffix = 1'b1;
                    end
                end else begin
                    n_value = {value[16:0], bin};
                    n_remaining = remaining - 5'd1;
                    if (remaining == 5'd1) begin
                        n_element = E_LEVEL_SIGN;
                        n_value = {value[16:0], bin} + 18'd14;
                    end
                end
            end

            E_LEVEL_SIGN: begin
                push = 1'b1;
                word_code = 5'd17;
                word_index = {5'd0, block_category, 3'd0, block_index, 2'd0, coefficient};
                word_value = bin ? (32'd0 - {14'd0, value}) : {14'd0, value};
                if (value == 18'd1) begin
                    n_eq1 = (eq1 == 2'd3) ? eq1 : eq1 + 2'd1;
                end else begin
                    n_gt1 = (gt1 == 3'd7) ? gt1 : gt1 + 3'd1;
                end
                go_levels = 1'b1;
                level_from = coefficient;
                n_significant[coefficient] = 1'b0;
            end

            E_END_OF_SLICE: begin
                push = 1'b1;
                word_code = 5'd20;
                word_index = {10'd0, mb_addr};
                word_value = {31'd0, bin};
                if (bin) begin
                    slice_end = 1'b1;
                    next_active = 1'b0;
                    n_element = E_DONE;
                end else if (last_mb) begin
                    word_code = 5'd30;
                    word_value = 32'd2;
                    error_stop = 1'b1;
                    next_active = 1'b0;
                    n_element = E_DONE;
                end else begin
                    mb_end = 1'b1;
                    n_element = E_START;
                    n_left_flags = record_right;
                    n_row_left = row_left_masked;
                    n_col_top = col_top_masked;
                    n_prev_qp = mb_qp_nonzero;
                    n_slice_count = (slice_count == 8'd255) ? slice_count : slice_count + 8'd1;
                    next_mb_addr = mb_addr + 14'd1;
                    next_mb_x = width_one ? 7'd0 : column_plus_one;
                    n_avail_left = !width_one && (column_plus_one != 7'd0);
                    n_avail_top = ({1'b0, n_slice_count} >= {1'b0, pic_width});
                end
            end

            default: begin
                next_active = 1'b0;
                n_element = E_DONE;
            end
        endcase

        // intra mb_type finished
        if (intra_done) begin
            type_base = slice_i ? 5'd0 : (slice_b ? 5'd23 : 5'd5);
            intra_offset_value = {1'b0, intra_value} + {1'b0, type_base};
            push = 1'b1;
            word_code = 5'd2;
            word_index = {10'd0, mb_addr};
            word_value = {26'd0, intra_offset_value};
            n_intra = 1'b1;
            n_element = E_DONE;
            if (intra_value == 5'd0) begin
                n_inxn = 1'b1;
                n_element = transform_8x8_mode ? E_TRANSFORM_EARLY : E_PREV_FLAG;
                n_slot = 5'd0;
            end else if (intra_value == 5'd25) begin
                n_pcm = 1'b1;
                n_cbp = 6'b101111;
                n_element = E_PCM;
                n_value = 18'd0;
            end else begin
                n_i16 = 1'b1;
                n_cbp[3:0] = (intra_value >= 5'd13) ? 4'b1111 : 4'b0000;
                if (intra_value >= 5'd21 || (intra_value >= 5'd9 && intra_value < 5'd13)) begin
                    n_cbp[5:4] = 2'd2;
                end else if (intra_value >= 5'd17 || (intra_value >= 5'd5 && intra_value < 5'd9)) begin
                    n_cbp[5:4] = 2'd1;
                end else begin
                    n_cbp[5:4] = 2'd0;
                end
                n_element = E_CHROMA_MODE;
                n_bin_index = 4'd0;
            end
        end

        // inter mb_type finished
        if (type_done) begin
            push = 1'b1;
            word_code = 5'd2;
            word_index = {10'd0, mb_addr};
            word_value = {26'd0, type_value};
            if (!slice_b) begin
                n_shape = type_value[1:0];
                n_uses_l0 = 4'b1111;
                n_uses_l1 = 4'b0000;
            end else begin
                n_uses_l0 = 4'b0000;
                n_uses_l1 = 4'b0000;
                if (type_value == 6'd0) begin
                    n_direct = 1'b1;
                    n_shape = 2'd0;
                end else if (type_value <= 6'd3) begin
                    n_shape = 2'd0;
                    n_uses_l0 = (type_value != 6'd2) ? 4'b1111 : 4'b0000;
                    n_uses_l1 = (type_value != 6'd1) ? 4'b1111 : 4'b0000;
                end else if (type_value == 6'd22) begin
                    n_shape = 2'd3;
                end else begin
                    n_shape = type_value[0] ? 2'd2 : 2'd1;
                    case (type_value[4:1] - 4'd2)
                        4'd0: begin
                            n_uses_l0 = 4'b1111;
                            n_uses_l1 = 4'b0000;
                        end
                        4'd1: begin
                            n_uses_l0 = 4'b0000;
                            n_uses_l1 = 4'b1111;
                        end
                        4'd2: begin
                            n_uses_l0 = type_value[0] ? 4'b0101 : 4'b0011;
                            n_uses_l1 = type_value[0] ? 4'b1010 : 4'b1100;
                        end
                        4'd3: begin
                            n_uses_l0 = type_value[0] ? 4'b1010 : 4'b1100;
                            n_uses_l1 = type_value[0] ? 4'b0101 : 4'b0011;
                        end
                        4'd4: begin
                            n_uses_l0 = 4'b1111;
                            n_uses_l1 = type_value[0] ? 4'b1010 : 4'b1100;
                        end
                        4'd5: begin
                            n_uses_l0 = type_value[0] ? 4'b1010 : 4'b1100;
                            n_uses_l1 = 4'b1111;
                        end
                        4'd6: begin
                            n_uses_l0 = 4'b1111;
                            n_uses_l1 = type_value[0] ? 4'b0101 : 4'b0011;
                        end
                        4'd7: begin
                            n_uses_l0 = type_value[0] ? 4'b0101 : 4'b0011;
                            n_uses_l1 = 4'b1111;
                        end
                        default: begin
                            n_uses_l0 = 4'b1111;
                            n_uses_l1 = 4'b1111;
                        end
                    endcase
                end
            end
            if (slice_b && type_value == 6'd0) begin
                go_cbp = 1'b1;
            end else if (n_shape == 2'd3) begin
                n_element = E_SUB_TYPE;
                n_walk = 4'd0;
                n_bin_index = 4'd0;
                n_value = 18'd0;
            end else begin
                go_walk = 1'b1;
                walk_from = 5'd0;
            end
        end

        // sub_mb_type finished
        if (subtype_done) begin
            push = 1'b1;
            word_code = 5'd3;
            word_index = {22'd0, walk[1:0]};
            word_value = {28'd0, subtype_value};
            if (!slice_b) begin
                subtype_shape = subtype_value[1:0];
                n_uses_l0[walk[1:0]] = 1'b1;
                if (subtype_value != 4'd0) begin
                    n_whole_8x8 = 1'b0;
                end
            end else begin
                case (subtype_value)
                    4'd0: begin
                        subtype_shape = 2'd0;
                        if (!direct_8x8_inference) begin
                            n_whole_8x8 = 1'b0;
                        end
                    end
                    4'd1, 4'd2, 4'd3: begin
                        subtype_shape = 2'd0;
                    end
                    4'd4, 4'd6, 4'd8: begin
                        subtype_shape = 2'd1;
                        n_whole_8x8 = 1'b0;
                    end
                    4'd5, 4'd7, 4'd9: begin
                        subtype_shape = 2'd2;
                        n_whole_8x8 = 1'b0;
                    end
                    default: begin
                        subtype_shape = 2'd3;
                        n_whole_8x8 = 1'b0;
                    end
                endcase
                case (subtype_value)
                    4'd1, 4'd4, 4'd5, 4'd10: begin
                        n_uses_l0[walk[1:0]] = 1'b1;
                    end
                    4'd2, 4'd6, 4'd7, 4'd11: begin
                        n_uses_l1[walk[1:0]] = 1'b1;
                    end
                    4'd3, 4'd8, 4'd9, 4'd12: begin
                        n_uses_l0[walk[1:0]] = 1'b1;
                        n_uses_l1[walk[1:0]] = 1'b1;
                    end
                    default: begin
                    end
                endcase
            end
            // constant part-selects only, because synthesis turns a variable part-select on the left
            // into a select with a negative base, which the simulator reads wrongly in the netlist
            for (k = 0; k < 4; k = k + 1) begin
                if (walk[1:0] == k[1:0]) begin
                    n_sub_shape[k * 2 +: 2] = subtype_shape;
                end
            end
            if (walk[1:0] == 2'd3) begin
                go_walk = 1'b1;
                walk_from = 5'd0;
            end else begin
                n_walk = walk + 4'd1;
                n_bin_index = 4'd0;
                n_value = 18'd0;
            end
        end

        // motion vector difference finished
        if (mvd_done) begin
            mvd_clipped = (mvd_abs > 18'd33) ? 6'd33 : mvd_abs[5:0];
            push = 1'b1;
            word_code = walk[2] ? 5'd15 : 5'd14;
            word_index = {19'd0, walk[1:0], sub, comp};
            word_value = bin && (element == E_MVD_SIGN) ? (32'd0 - {14'd0, mvd_abs}) : {14'd0, mvd_abs};
            // constant part-selects only, as for the sub-partition shapes
            for (x = 0; x < 4; x = x + 1) begin
                for (k = 0; k < 4; k = k + 1) begin
                    if (x >= {30'd0, current_x0} && x <= {30'd0, current_x0} + {30'd0, current_w} && k[1:0] == {walk[2], comp}) begin
                        n_col_top[(x * 4 + k) * 6 +: 6] = mvd_clipped;
                    end
                end
            end
            for (y = 0; y < 4; y = y + 1) begin
                for (k = 0; k < 4; k = k + 1) begin
                    if (y >= {30'd0, current_y0} && y <= {30'd0, current_y0} + {30'd0, current_h} && k[1:0] == {walk[2], comp}) begin
                        n_row_left[(y * 4 + k) * 6 +: 6] = mvd_clipped;
                    end
                end
            end
            n_element = E_MVD;
            n_bin_index = 4'd0;
            if (!comp) begin
                n_comp = 1'b1;
            end else begin
                n_comp = 1'b0;
                if (sub != sub_count(mb_shape, mb_sub_shape[walk[1:0] * 2 +: 2])) begin
                    n_sub = sub + 2'd1;
                end else begin
                    n_sub = 2'd0;
                    go_walk = 1'b1;
                    walk_from = {1'b0, walk} + 5'd1;
                end
            end
        end

        // next reference index or motion vector difference
        part_count_less_one = (n_shape == 2'd0) ? 2'd0 : ((n_shape == 2'd3) ? 2'd3 : 2'd1);
        for (w = 0; w < 16; w = w + 1) begin
            walk_present[w] = (w[1:0] <= part_count_less_one)
                && (w[2] ? n_uses_l1[part_quadrant(n_shape, w[1:0])] : n_uses_l0[part_quadrant(n_shape, w[1:0])])
                && (w[3] || (w[2] ? (num_ref_l1_minus1 != 5'd0) : (num_ref_l0_minus1 != 5'd0)));
            walk_candidates[w] = walk_present[w] && (w >= walk_from);
        end
        walk_found = 1'b0;
        walk_next = 4'd0;
        for (w = 15; w >= 0; w = w - 1) begin
            if (walk_candidates[w]) begin
                walk_found = 1'b1;
                walk_next = w[3:0];
            end
        end
        if (go_walk) begin
            if (walk_found) begin
                n_walk = walk_next;
                n_sub = 2'd0;
                n_comp = 1'b0;
                n_bin_index = 4'd0;
                n_value = 18'd0;
                n_element = walk_next[3] ? E_MVD : E_REF;
            end else begin
                go_cbp = 1'b1;
            end
        end

        if (go_cbp) begin
            n_element = E_CBP;
            n_bin_index = 4'd0;
            n_value = 18'd0;
        end

        if (go_after_chroma) begin
            if (mb_i16) begin
                go_qp = 1'b1;
            end else begin
                n_element = E_CBP;
                n_bin_index = 4'd0;
                n_value = 18'd0;
            end
        end

        // intra prediction modes, next block
        if (go_next_intra_block) begin
            n_bin_index = 4'd0;
            n_value = 18'd0;
            if ((mb_transform8 && slot == 5'd3) || slot == 5'd15) begin
                n_element = E_CHROMA_MODE;
            end else begin
                n_element = E_PREV_FLAG;
                n_slot = slot + 5'd1;
            end
        end

        if (go_after_cbp) begin
            if (n_cbp[3:0] != 4'd0 && transform_8x8_mode && !mb_inxn && mb_whole_8x8 && (!mb_direct || direct_8x8_inference)) begin
                n_element = E_TRANSFORM_LATE;
            end else if (n_cbp != 6'd0) begin
                go_qp = 1'b1;
            end else begin
                go_eos = 1'b1;
            end
        end

        if (go_qp) begin
            n_element = E_QP;
            n_bin_index = 4'd0;
            n_value = 18'd0;
        end

        // significance map, next position
        if (go_next_coef) begin
            if (coefficient + 6'd1 == block_last) begin
                n_significant[block_last] = 1'b1;
                go_levels = 1'b1;
                level_from = block_last;
            end else begin
                n_element = E_SIG;
                n_coefficient = coefficient + 6'd1;
            end
        end

        // levels from the last significant position down
        if (go_levels && element != E_LEVEL_SIGN) begin
            n_element = E_LEVEL;
            n_coefficient = level_from;
            n_bin_index = 4'd0;
            n_eq1 = 2'd0;
            n_gt1 = 3'd0;
        end else if (go_levels) begin
            level_candidates = n_significant;
            level_found = 1'b0;
            level_next = 6'd0;
            for (c = 0; c < 64; c = c + 1) begin
                if (level_candidates[c] && c < level_from) begin
                    level_found = 1'b1;
                    level_next = c[5:0];
                end
            end
            if (level_found) begin
                n_element = E_LEVEL;
                n_coefficient = level_next;
                n_bin_index = 4'd0;
            end else begin
                go_residual = 1'b1;
                slot_from = {1'b0, slot} + 6'd1;
            end
        end

        // next residual block
        for (s = 0; s < 27; s = s + 1) begin
            if (s == 0) begin
                slot_present[s] = n_i16;
            end else if (s <= 16) begin
                slot_present[s] = n_cbp[(s - 1) / 4] && (!n_transform8 || ((s - 1) % 4) == 0);
            end else if (s <= 18) begin
                slot_present[s] = (n_cbp[5:4] != 2'd0);
            end else begin
                slot_present[s] = (n_cbp[5:4] == 2'd2);
            end
            slot_candidates[s] = slot_present[s] && (s >= slot_from);
        end
        slot_found = 1'b0;
        slot_next = 5'd0;
        for (s = 26; s >= 0; s = s - 1) begin
            if (slot_candidates[s]) begin
                slot_found = 1'b1;
                slot_next = s[4:0];
            end
        end
        if (go_residual) begin
            if (slot_found) begin
                n_slot = slot_next;
                n_coefficient = 6'd0;
                n_significant = 64'd0;
                n_bin_index = 4'd0;
                n_element = (slot_category(slot_next, n_transform8, n_i16) == 3'd5) ? E_SIG : E_CBF;
            end else begin
                go_eos = 1'b1;
            end
        end

        if (go_eos) begin
            n_element = E_END_OF_SLICE;
        end
    end

    // request for the next bin, from the next state
    wire [1:0] n_part = n_walk[1:0];
    wire       n_list = n_walk[2];
    wire [7:0] next_geometry = part_geometry(n_shape, n_part, n_sub_shape[n_part * 2 +: 2], n_sub);
    wire [3:0] next_origin = next_geometry[7:4];
    wire [1:0] next_x0 = next_origin[3:2];
    wire [1:0] next_y0 = next_origin[1:0];
    wire [1:0] left_quadrant = {next_y0[1], next_x0 == 2'd3};
    wire [1:0] up_quadrant = {next_y0 == 2'd3, next_x0[1]};
    wire [3:0] n_uses_list = n_list ? n_uses_l1 : n_uses_l0;
    wire [5:0] mvd_a = (next_x0 == 2'd0)
        ? (avail_left ? row_left[(next_y0 * 4 + n_list * 2 + n_comp) * 6 +: 6] : 6'd0)
        : (n_uses_list[left_quadrant] ? row_left[(next_y0 * 4 + n_list * 2 + n_comp) * 6 +: 6] : 6'd0);
    wire [5:0] mvd_b = (next_y0 == 2'd0)
        ? (avail_top ? top_mvd[(next_x0 * 4 + n_list * 2 + n_comp) * 6 +: 6] : 6'd0)
        : (n_uses_list[up_quadrant] ? col_top[(next_x0 * 4 + n_list * 2 + n_comp) * 6 +: 6] : 6'd0);
    wire [6:0] mvd_sum = {1'b0, mvd_a} + {1'b0, mvd_b};
    wire [1:0] mvd_increment = (mvd_sum < 7'd3) ? 2'd0 : ((mvd_sum > 7'd32) ? 2'd2 : 2'd1);

    wire [3:0] n_ref_gt0_list = n_list ? n_ref_gt0[7:4] : n_ref_gt0[3:0];
    wire       ref_a = (next_x0 == 2'd0)
        ? (avail_left && (n_list ? left_flags[22 + next_y0[1]] : left_flags[20 + next_y0[1]]))
        : n_ref_gt0_list[{next_y0[1], 1'b0}];
    wire       ref_b = (next_y0 == 2'd0)
        ? (avail_top && (n_list ? top_flags[22 + next_x0[1]] : top_flags[20 + next_x0[1]]))
        : n_ref_gt0_list[{1'b0, next_x0[1]}];

    // neighbour terms for macroblock level elements
    wire [2:0]  start_top = width_one ? n_left_flags[2:0] : next_top_flags;
    wire        start_a_skip = n_avail_left && !n_left_flags[0];
    wire        start_b_skip = n_avail_top && !start_top[0];
    wire        start_a_inxn = n_avail_left && !n_left_flags[2];
    wire        start_b_inxn = n_avail_top && !start_top[2];
    wire        direct_a = avail_left && !left_flags[1];
    wire        direct_b = avail_top && !top_flags[1];
    wire        transform8_a = avail_left && left_flags[3];
    wire        transform8_b = avail_top && top_flags[3];
    wire        chroma_mode_a = avail_left && left_flags[4];
    wire        chroma_mode_b = avail_top && top_flags[4];

    // coded_block_pattern terms
    wire [1:0] cbp_bin = n_bin_index[1:0];
    wire       cbp_luma_a = cbp_bin[0] ? !n_value[{3'd0, cbp_bin[1], 1'b0}] : (avail_left && !left_flags[5 + cbp_bin[1]]);
    wire       cbp_luma_b = cbp_bin[1] ? !n_value[{4'd0, cbp_bin[0]}] : (avail_top && !top_flags[5 + cbp_bin[0]]);
    wire       cbp_chroma_a = (n_bin_index == 4'd4) ? (avail_left && left_flags[8:7] != 2'd0) : (avail_left && left_flags[8:7] == 2'd2);
    wire       cbp_chroma_b = (n_bin_index == 4'd4) ? (avail_top && top_flags[8:7] != 2'd0) : (avail_top && top_flags[8:7] == 2'd2);

    // coded_block_flag terms
    wire [2:0] n_category = slot_category(n_slot, n_transform8, n_i16);
    wire [4:0] n_block_full = slot_block(n_slot, n_transform8);
    wire [3:0] n_block = n_block_full[3:0];
    wire [1:0] luma_x = {n_block[2], n_block[0]};
    wire [1:0] luma_y = {n_block[3], n_block[1]};
    wire [1:0] luma_x_left = luma_x - 2'd1;
    wire [1:0] luma_y_up = luma_y - 2'd1;
    wire [3:0] n_cbf_chroma = n_block[2] ? n_cbf_cr : n_cbf_cb;
    reg        cbf_a;
    reg        cbf_b;
    always @* begin
        case (n_category)
            3'd0: begin
                cbf_a = avail_left ? left_flags[17] : n_intra;
                cbf_b = avail_top ? top_flags[17] : n_intra;
            end
            3'd3: begin
                cbf_a = avail_left ? left_flags[18 + n_block[0]] : n_intra;
                cbf_b = avail_top ? top_flags[18 + n_block[0]] : n_intra;
            end
            3'd4: begin
                if (n_block[0]) begin
                    cbf_a = n_cbf_chroma[{n_block[1], 1'b0}];
                end else if (avail_left) begin
                    cbf_a = n_block[2] ? left_flags[15 + n_block[1]] : left_flags[13 + n_block[1]];
                end else begin
                    cbf_a = n_intra;
                end
                if (n_block[1]) begin
                    cbf_b = n_cbf_chroma[{1'b0, n_block[0]}];
                end else if (avail_top) begin
                    cbf_b = n_block[2] ? top_flags[15 + n_block[0]] : top_flags[13 + n_block[0]];
                end else begin
                    cbf_b = n_intra;
                end
            end
            default: begin
                if (luma_x != 2'd0) begin
                    cbf_a = n_cbf_luma[{luma_y, luma_x_left}];
                end else if (avail_left) begin
                    cbf_a = left_flags[5'd9 + {3'd0, luma_y}];
                end else begin
                    cbf_a = n_intra;
                end
                if (luma_y != 2'd0) begin
                    cbf_b = n_cbf_luma[{luma_y_up, luma_x}];
                end else if (avail_top) begin
                    cbf_b = top_flags[5'd9 + {3'd0, luma_x}];
                end else begin
                    cbf_b = n_intra;
                end
            end
        endcase
    end

    reg [8:0] category_cbf_base;
    reg [8:0] category_sig_base;
    reg [8:0] category_last_base;
    reg [8:0] category_level_base;
    always @* begin
        case (n_category)
            3'd0: begin
                category_cbf_base = 9'd85;
                category_sig_base = 9'd105;
                category_last_base = 9'd166;
                category_level_base = 9'd227;
            end
            3'd1: begin
                category_cbf_base = 9'd89;
                category_sig_base = 9'd120;
                category_last_base = 9'd181;
                category_level_base = 9'd237;
            end
            3'd2: begin
                category_cbf_base = 9'd93;
                category_sig_base = 9'd134;
                category_last_base = 9'd195;
                category_level_base = 9'd247;
            end
            3'd3: begin
                category_cbf_base = 9'd97;
                category_sig_base = 9'd149;
                category_last_base = 9'd210;
                category_level_base = 9'd257;
            end
            3'd4: begin
                category_cbf_base = 9'd101;
                category_sig_base = 9'd152;
                category_last_base = 9'd213;
                category_level_base = 9'd266;
            end
            default: begin
                category_cbf_base = 9'd85;
                category_sig_base = 9'd402;
                category_last_base = 9'd417;
                category_level_base = 9'd426;
            end
        endcase
    end

    wire [5:0] position_increment = (n_category == 3'd3) ? ((n_coefficient > 6'd2) ? 6'd2 : n_coefficient) : n_coefficient;
    wire [2:0] eq1_increment = (n_eq1 == 2'd3) ? 3'd4 : {1'b0, n_eq1} + 3'd1;
    wire [2:0] gt1_limit = (n_category == 3'd3) ? 3'd3 : 3'd4;
    wire [2:0] gt1_increment = (n_gt1 > gt1_limit) ? gt1_limit : n_gt1;
    wire [3:0] level_increment = (n_bin_index == 4'd0) ? ((n_gt1 != 3'd0) ? 4'd0 : {1'b0, eq1_increment}) : (4'd5 + {1'b0, gt1_increment});

    always @* begin
        next_kind = K_REGULAR;
        next_ctx = 9'd0;
        case (n_element)
            E_START: begin
                if (slice_i) begin
                    next_ctx = 9'd3 + {8'd0, start_a_inxn} + {8'd0, start_b_inxn};
                end else if (slice_b) begin
                    next_ctx = 9'd24 + {8'd0, start_a_skip} + {8'd0, start_b_skip};
                end else begin
                    next_ctx = 9'd11 + {8'd0, start_a_skip} + {8'd0, start_b_skip};
                end
            end
            E_MB_TYPE: begin
                if (!slice_b) begin
                    if (n_bin_index == 4'd0) begin
                        next_ctx = 9'd14;
                    end else if (n_bin_index == 4'd1) begin
                        next_ctx = 9'd15;
                    end else begin
                        next_ctx = n_value[0] ? 9'd17 : 9'd16;
                    end
                end else begin
                    if (n_bin_index == 4'd0) begin
                        next_ctx = 9'd27 + {8'd0, direct_a} + {8'd0, direct_b};
                    end else if (n_bin_index == 4'd1) begin
                        next_ctx = 9'd30;
                    end else if (n_bin_index == 4'd2) begin
                        next_ctx = n_value[0] ? 9'd31 : 9'd32;
                    end else begin
                        next_ctx = 9'd32;
                    end
                end
            end
            E_INTRA_TYPE: begin
                if (n_bin_index == 4'd1) begin
                    next_kind = K_TERMINATE;
                    next_ctx = 9'd276;
                end else if (slice_i) begin
                    case (n_bin_index)
                        4'd2: next_ctx = 9'd6;
                        4'd3: next_ctx = 9'd7;
                        4'd4: next_ctx = 9'd8;
                        4'd5: next_ctx = 9'd9;
                        default: next_ctx = 9'd10;
                    endcase
                end else begin
                    case (n_bin_index)
                        4'd0: next_ctx = slice_b ? 9'd32 : 9'd17;
                        4'd2: next_ctx = slice_b ? 9'd33 : 9'd18;
                        4'd3: next_ctx = slice_b ? 9'd34 : 9'd19;
                        4'd4: next_ctx = slice_b ? 9'd34 : 9'd19;
                        default: next_ctx = slice_b ? 9'd35 : 9'd20;
                    endcase
                end
            end
            E_PCM: begin
                next_kind = K_PCM_BYTE;
            end
            E_PCM_INIT: begin
                next_kind = K_INIT;
            end
            E_SUB_TYPE: begin
                if (!slice_b) begin
                    next_ctx = 9'd21 + {5'd0, n_bin_index};
                end else if (n_bin_index == 4'd0) begin
                    next_ctx = 9'd36;
                end else if (n_bin_index == 4'd1) begin
                    next_ctx = 9'd37;
                end else if (n_bin_index == 4'd2) begin
                    next_ctx = n_value[0] ? 9'd38 : 9'd39;
                end else begin
                    next_ctx = 9'd39;
                end
            end
            E_TRANSFORM_EARLY, E_TRANSFORM_LATE: begin
                next_ctx = 9'd399 + {8'd0, transform8_a} + {8'd0, transform8_b};
            end
            E_PREV_FLAG: begin
                next_ctx = 9'd68;
            end
            E_REM_MODE: begin
                next_ctx = 9'd69;
            end
            E_CHROMA_MODE: begin
                next_ctx = (n_bin_index == 4'd0) ? (9'd64 + {8'd0, chroma_mode_a} + {8'd0, chroma_mode_b}) : 9'd67;
            end
            E_REF: begin
                if (n_bin_index == 4'd0) begin
                    next_ctx = 9'd54 + {8'd0, ref_a} + {7'd0, ref_b, 1'b0};
                end else if (n_bin_index == 4'd1) begin
                    next_ctx = 9'd58;
                end else begin
                    next_ctx = 9'd59;
                end
            end
            E_MVD: begin
                if (n_bin_index == 4'd0) begin
                    next_ctx = (n_comp ? 9'd47 : 9'd40) + {7'd0, mvd_increment};
                end else if (n_bin_index >= 4'd4) begin
                    next_ctx = (n_comp ? 9'd47 : 9'd40) + 9'd6;
                end else begin
                    next_ctx = (n_comp ? 9'd47 : 9'd40) + {5'd0, n_bin_index} + 9'd2;
                end
            end
            E_MVD_SUFFIX, E_MVD_SIGN, E_LEVEL_SUFFIX, E_LEVEL_SIGN: begin
                next_kind = K_BYPASS;
            end
            E_CBP: begin
                if (n_bin_index < 4'd4) begin
                    next_ctx = 9'd73 + {8'd0, cbp_luma_a} + {7'd0, cbp_luma_b, 1'b0};
                end else if (n_bin_index == 4'd4) begin
                    next_ctx = 9'd77 + {8'd0, cbp_chroma_a} + {7'd0, cbp_chroma_b, 1'b0};
                end else begin
                    next_ctx = 9'd81 + {8'd0, cbp_chroma_a} + {7'd0, cbp_chroma_b, 1'b0};
                end
            end
            E_QP: begin
                if (n_bin_index == 4'd0) begin
                    next_ctx = 9'd60 + {8'd0, prev_qp_nonzero};
                end else if (n_bin_index == 4'd1) begin
                    next_ctx = 9'd62;
                end else begin
                    next_ctx = 9'd63;
                end
            end
            E_CBF: begin
                next_ctx = category_cbf_base + {8'd0, cbf_a} + {7'd0, cbf_b, 1'b0};
            end
            E_SIG: begin
                next_ctx = category_sig_base + ((n_category == 3'd5) ? {5'd0, sig_8x8(n_coefficient)} : {3'd0, position_increment});
            end
            E_LAST: begin
                next_ctx = category_last_base + ((n_category == 3'd5) ? {5'd0, last_8x8(n_coefficient)} : {3'd0, position_increment});
            end
            E_LEVEL: begin
                next_ctx = category_level_base + {5'd0, level_increment};
            end
            E_END_OF_SLICE: begin
                next_kind = K_TERMINATE;
                next_ctx = 9'd276;
            end
            default: begin
                next_kind = K_NONE;
            end
        endcase
        if (!next_active) begin
            next_kind = K_NONE;
            next_ctx = 9'd0;
        end
    end

endmodule
