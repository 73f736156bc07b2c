module decode_invariants (
    input         rst_n,
    input  [2:0]  slot,
    input         read_valid,
    input         decode_valid,
    input         select_valid,
    input  [2:0]  read_thread,
    input  [2:0]  decode_thread,
    input  [2:0]  select_thread,
    input         read_start,
    input         decode_start,
    input         select_start,
    input  [11:0] thread_state,
    input  [2:0]  state_decode,
    input  [2:0]  state_error,
    input  [3:0]  sequencer_active
);

    function [2:0] next_slot(input [2:0] value);
        next_slot = (value == 3'd3) ? 3'd0 : value + 3'd1;
    endfunction

    wire [3:0] thread_running;
    wire [7:0] running = {4'd0, thread_running};

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : thread
            wire [2:0] state = thread_state[t * 3 +: 3];
            assign thread_running[t] = (state == state_decode) || (state == state_error);
        end
    endgenerate

    always @* if (rst_n) begin
        // rotation: each stage holds the slot of one, two and three cycles ago
        slot_range: assert (slot <= 3'd3);
        read_slot: assert (!read_valid || slot == next_slot(read_thread));
        decode_slot: assert (!decode_valid || slot == next_slot(next_slot(decode_thread)));
        select_slot: assert (!select_valid || slot == next_slot(next_slot(next_slot(select_thread))));

        // an engine start in flight belongs to a thread that decodes or has stopped on an error
        read_start_running: assert (!(read_valid && read_start) || running[read_thread]);
        decode_start_running: assert (!(decode_valid && decode_start) || running[decode_thread]);
        select_start_running: assert (!(select_valid && select_start) || running[select_thread]);

        // and so does an active sequencer, so that no start copies new slice parameters under it
        active_running: assert ((sequencer_active & ~thread_running) == 4'd0);
    end

endmodule

bind cabac_top decode_invariants u_decode_invariants (
    .rst_n(core_rst_n),
    .slot(u_core.u_rotation.slot),
    .read_valid(u_core.u_rotation.read_valid),
    .decode_valid(u_core.u_rotation.decode_valid),
    .select_valid(u_core.u_rotation.select_valid),
    .read_thread(u_core.u_rotation.read_thread),
    .decode_thread(u_core.u_rotation.decode_thread),
    .select_thread(u_core.u_rotation.select_thread),
    .read_start(u_core.u_rotation.read_start),
    .decode_start(u_core.u_rotation.decode_start),
    .select_start(u_core.u_rotation.select_start),
    .thread_state({u_core.thread[3].u_state.state, u_core.thread[2].u_state.state,
        u_core.thread[1].u_state.state, u_core.thread[0].u_state.state}),
    .state_decode(u_core.thread[0].u_state.STATE_DECODE),
    .state_error(u_core.thread[0].u_state.STATE_ERROR),
    .sequencer_active({
        u_sequencer.thread[3].active_q, u_sequencer.thread[2].active_q,
        u_sequencer.thread[1].active_q, u_sequencer.thread[0].active_q})
);
