module rotation #(
    parameter NUM_THREADS = 4
) (
    input                        clk,
    input                        rst_n,
    input  [NUM_THREADS-1:0]     can_issue,
    input  [3*NUM_THREADS-1:0]   issue_kind,
    input  [NUM_THREADS-1:0]     issue_start,
    input  [9*NUM_THREADS-1:0]   request_ctx,
    input  [3:0]                 output_free,
    input  [NUM_THREADS-1:0]     kill,
    output [NUM_THREADS-1:0]     context_read,
    output reg                   read_valid,
    output reg [2:0]             read_thread,
    output reg [2:0]             read_kind,
    output reg                   decode_valid,
    output reg [2:0]             decode_thread,
    output reg [2:0]             decode_kind,
    output reg [2:0]             sequencer_thread,
    output [NUM_THREADS-1:0]     decode_enable,
    output reg                   select_valid,
    output reg [2:0]             select_thread,
    output reg [2:0]             select_kind,
    output reg [8:0]             select_ctx,
    output                       sequencer_valid,
    output [NUM_THREADS-1:0]     sequencer_start,
    output [NUM_THREADS-1:0]     context_write
);

    localparam SLOTS = (NUM_THREADS > 4) ? NUM_THREADS : 4;
    localparam KIND_REGULAR = 3'd1;

    reg [2:0] slot;
    wire      issue_valid;

    // slot counter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 3'd0;
        end else if (slot == SLOTS - 1) begin
            slot <= 3'd0;
        end else begin
            slot <= slot + 3'd1;
        end
    end

    // slot owner
    reg       owner_ready;
    reg       owner_kill;
    reg [2:0] owner_kind;
    reg       owner_start;
    reg [8:0] owner_ctx;
    integer   t;

    always @* begin
        owner_ready = 1'b0;
        owner_kill = 1'b0;
        owner_kind = 3'd0;
        owner_start = 1'b0;
        owner_ctx = 9'd0;
        for (t = 0; t < NUM_THREADS; t = t + 1) begin
            if (slot == t[2:0]) begin
                owner_ready = can_issue[t];
                owner_kill = kill[t];
                owner_kind = issue_kind[3*t +: 3];
                owner_start = issue_start[t];
                owner_ctx = request_ctx[9*t +: 9];
            end
        end
    end

    // the three slots in flight and this one may each push one output word
    assign issue_valid = owner_ready & ~owner_kill & (output_free >= 4'd4);

    wire [7:0] kill_wide = {{(8 - NUM_THREADS){1'b0}}, kill};
    wire       read_killed = kill_wide[read_thread];
    wire       decode_killed = kill_wide[decode_thread];
    wire       select_killed = kill_wide[select_thread];

    // pipeline, with a second copy of the decode thread so that the sequencer's state mux
    // does not load the decoder's context mux
    reg [8:0] read_ctx;
    reg       read_start;
    reg [8:0] decode_ctx;
    reg       decode_start;
    reg       select_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_thread <= 3'd0;
            read_kind <= 3'd0;
            read_ctx <= 9'd0;
            read_start <= 1'b0;
            decode_valid <= 1'b0;
            decode_thread <= 3'd0;
            decode_kind <= 3'd0;
            sequencer_thread <= 3'd0;
            decode_ctx <= 9'd0;
            decode_start <= 1'b0;
            select_valid <= 1'b0;
            select_thread <= 3'd0;
            select_kind <= 3'd0;
            select_ctx <= 9'd0;
            select_start <= 1'b0;
        end else begin
            read_valid <= issue_valid;
            read_thread <= slot;
            read_kind <= owner_kind;
            read_ctx <= owner_ctx;
            read_start <= owner_start;
            decode_valid <= read_valid & ~read_killed;
            decode_thread <= read_thread;
            decode_kind <= read_kind;
            sequencer_thread <= read_thread;
            decode_ctx <= read_ctx;
            decode_start <= read_start;
            select_valid <= decode_valid & ~decode_killed;
            select_thread <= decode_thread;
            select_kind <= decode_kind;
            select_ctx <= decode_ctx;
            select_start <= decode_start;
        end
    end

    // per-thread strobes
    wire select_live = select_valid & ~select_killed;

    assign sequencer_valid = select_live & ~select_start;

    genvar g;

    generate
        for (g = 0; g < NUM_THREADS; g = g + 1) begin : strobe
            localparam [2:0] THREAD = g;
            assign context_read[g] = issue_valid & (slot == THREAD) & (owner_kind == KIND_REGULAR);
            assign decode_enable[g] = decode_valid & (decode_thread == THREAD) & ~kill[g];
            assign sequencer_start[g] = select_live & select_start & (select_thread == THREAD);
            assign context_write[g] = select_live & (select_thread == THREAD) & (select_kind == KIND_REGULAR);
        end
    endgenerate

    // one slot per thread is in flight at any time
    assert property (@(posedge clk) disable iff (!rst_n) read_valid & decode_valid |-> (read_thread != decode_thread));
    assert property (@(posedge clk) disable iff (!rst_n) decode_valid & select_valid |-> (decode_thread != select_thread));
    assert property (@(posedge clk) disable iff (!rst_n) read_valid & select_valid |-> (read_thread != select_thread));
    assert property (@(posedge clk) disable iff (!rst_n) sequencer_thread == decode_thread);

endmodule
