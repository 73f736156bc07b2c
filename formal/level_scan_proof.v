// Coefficient scan of the sequencer step: in the significance, last and level elements no
// significance bit is set above the current coefficient, and the map scan stays below the block's
// last position. Reset and START give the all-zero state, which meets it.
module inv_check (input [415:0] s, input [5:0] last, output ok);
    wire [4:0] e = s[4:0];
    wire [5:0] k = s[50:45];
    wire [63:0] sig = s[114:51];
    wire [63:0] above = sig >> k >> 1;
    wire tracked = (e == 5'd18) || (e == 5'd19) || (e == 5'd20) || (e == 5'd21) || (e == 5'd22);
    wire scanning = (e == 5'd18) || (e == 5'd19);
    assign ok = (!tracked || (above == 64'd0)) && (!scanning || (k < last));
endmodule


`define STEP_PORTS(p) \
    .bin(bin), .state(state), .mb_addr(mb_addr), .mb_x(mb_x), .slice_type(slice_type), \
    .num_ref_l0_minus1(r0), .num_ref_l1_minus1(r1), .transform_8x8_mode(t8), .direct_8x8_inference(d8), \
    .pic_width(pw), .pic_size(ps), .top_word0(tw0), .top_word1(tw1), .next_top_flags(ntf), \
    .next_state(p``_state), .next_mb_addr(p``_mb_addr), .next_mb_x(p``_mb_x), .next_active(p``_active), \
    .next_kind(p``_kind), .next_ctx(p``_ctx), .push(p``_push), .word_code(p``_code), .word_index(p``_index), \
    .word_value(p``_value), .word_from_byte(p``_fb), .slice_end(p``_se), .error_stop(p``_err), .mb_end(p``_mbe), \
    .line_write(p``_lw), .line_word(p``_lwd), .line_column(p``_lc), .line_data(p``_ld), .line_prefetch(p``_lp), \
    .prefetch_column(p``_pc), .current_column(p``_cc)

`define STEP_WIRES(p) \
    wire [415:0] p``_state; wire [13:0] p``_mb_addr; wire [6:0] p``_mb_x; wire p``_active; wire [2:0] p``_kind; \
    wire [8:0] p``_ctx; wire p``_push; wire [4:0] p``_code; wire [23:0] p``_index; wire [31:0] p``_value; \
    wire p``_fb, p``_se, p``_err, p``_mbe, p``_lw, p``_lwd; wire [6:0] p``_lc; wire [63:0] p``_ld; wire p``_lp; \
    wire [6:0] p``_pc, p``_cc; \
    wire [1023:0] p``_all = {p``_state, p``_mb_addr, p``_mb_x, p``_active, p``_kind, p``_ctx, p``_push, p``_code, \
        p``_index, p``_value, p``_fb, p``_se, p``_err, p``_mbe, p``_lw, p``_lwd, p``_lc, p``_ld, p``_lp, p``_pc, p``_cc};

module proof (
    input bin, input [415:0] state, input [13:0] mb_addr, input [6:0] mb_x, input [1:0] slice_type,
    input [4:0] r0, input [4:0] r1, input t8, input d8, input [7:0] pw, input [13:0] ps,
    input [63:0] tw0, input [63:0] tw1, input [2:0] ntf,
    output equal_ok, output step_ok
);
    `STEP_WIRES(a)
    `STEP_WIRES(b)
    step_original u_a (`STEP_PORTS(a));
    step_mutant u_b (`STEP_PORTS(b));

    wire inv_now, inv_next;
    wire [5:0] last_now, last_next;
    step_probe u_p (.bin(bin), .state(state), .mb_addr(mb_addr), .mb_x(mb_x), .slice_type(slice_type),
        .num_ref_l0_minus1(r0), .num_ref_l1_minus1(r1), .transform_8x8_mode(t8), .direct_8x8_inference(d8),
        .pic_width(pw), .pic_size(ps), .top_word0(tw0), .top_word1(tw1), .next_top_flags(ntf), .block_last(last_now));
    step_probe u_q (.bin(bin), .state(a_state), .mb_addr(mb_addr), .mb_x(mb_x), .slice_type(slice_type),
        .num_ref_l0_minus1(r0), .num_ref_l1_minus1(r1), .transform_8x8_mode(t8), .direct_8x8_inference(d8),
        .pic_width(pw), .pic_size(ps), .top_word0(tw0), .top_word1(tw1), .next_top_flags(ntf), .block_last(last_next));
    inv_check u_now (.s(state), .last(last_now), .ok(inv_now));
    inv_check u_next (.s(a_state), .last(last_next), .ok(inv_next));

    // outputs agree wherever the invariant holds
`ifdef NO_INVARIANT
    assign equal_ok = a_all == b_all;
`else
    assign equal_ok = !inv_now || (a_all == b_all);
`endif
    // invariant is kept by every step of the unmutated sequencer
    assign step_ok = !inv_now || inv_next;
endmodule
