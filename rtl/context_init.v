module context_init #(
    parameter NUM_THREADS = 4
) (
    input                          clk,
    input                          rst_n,
    input                          scan_en,
    input  [NUM_THREADS-1:0]       request,
    input  [2*NUM_THREADS-1:0]     slice_type,
    input  [2*NUM_THREADS-1:0]     cabac_init_idc,
    input  [6*NUM_THREADS-1:0]     slice_qp,
    output                         busy,
    output                         table_read,
    output [8:0]                   table_addr,
    input  [63:0]                  table_data,
    output [NUM_THREADS-1:0]       write_enable,
    output reg [8:0]               write_addr,
    output reg [6:0]               write_context,
    output [NUM_THREADS-1:0]       done
);

    localparam LAST_CONTEXT = 9'd459;
    localparam [2:0] LAST_THREAD = NUM_THREADS - 1;

    reg       active;
    reg [2:0] thread;
    reg [8:0] index;
    reg [2:0] last;
    reg       fetch_valid;
    reg [2:0] fetch_thread;
    reg [8:0] fetch_index;
    reg       compute_valid;
    reg [2:0] compute_thread;
    reg [8:0] compute_index;
    reg       write_valid;
    reg [2:0] write_thread;

    wire [7:0] request_wide = {{(8 - NUM_THREADS){1'b0}}, request};

    // round robin after the last thread served
    reg       pick_valid;
    reg [2:0] pick;
    integer   k;
    integer   candidate;

    always @* begin
        pick_valid = 1'b0;
        pick = 3'd0;
        for (k = NUM_THREADS; k >= 1; k = k - 1) begin
            candidate = {29'd0, last} + k;
            if (candidate >= NUM_THREADS) begin
                candidate = candidate - NUM_THREADS;
            end
            if (request_wide[candidate[2:0]]) begin
                pick_valid = 1'b1;
                pick = candidate[2:0];
            end
        end
    end

    // a new thread starts once the previous one has drained, so no thread is served twice
    wire idle = ~active & ~fetch_valid & ~compute_valid & ~write_valid;
    wire starting = idle & pick_valid;
    wire continuing = active & request_wide[thread];

    assign busy = ~idle | pick_valid;
    assign table_read = continuing;
    assign table_addr = index;

    // table data stands in the capture registers from the second edge after the read

    // lane and preCtxState, H.264 clause 9.3.1.1
    reg [1:0] lane;
    reg [5:0] qp;

    always @* begin
        lane = 2'd0;
        qp = 6'd0;
        for (k = 0; k < NUM_THREADS; k = k + 1) begin
            if (compute_thread == k[2:0]) begin
                lane = (slice_type[2*k +: 2] == 2'd2) ? 2'd0 : cabac_init_idc[2*k +: 2] + 2'd1;
                qp = slice_qp[6*k +: 6];
            end
        end
    end

    wire [15:0] pair = table_data[16*lane +: 16];
    wire signed [7:0]  m = pair[15:8];
    wire signed [7:0]  n = pair[7:0];
    wire signed [6:0]  qp_signed = {1'b0, qp};
    wire signed [14:0] product = m * qp_signed;
    wire signed [14:0] pre_state = (product >>> 4) + $signed({{7{n[7]}}, n});

    reg [6:0] clipped;

    always @* begin
        if (pre_state < 15'sd1) begin
            clipped = 7'd1;
        end else if (pre_state > 15'sd126) begin
            clipped = 7'd126;
        end else begin
            clipped = pre_state[6:0];
        end
    end

    wire [6:0] context_value = (clipped <= 7'd63) ? {1'b0, 6'd63 - clipped[5:0]} : {1'b1, clipped[5:0]};

    // next state
    reg       active_next;
    reg [2:0] thread_next;
    reg [8:0] index_next;
    reg [2:0] last_next;

    always @* begin
        active_next = active;
        thread_next = thread;
        index_next = index;
        last_next = last;
        if (starting) begin
            active_next = 1'b1;
            thread_next = pick;
            index_next = 9'd0;
            last_next = pick;
        end else if (active) begin
            index_next = index + 9'd1;
            if (!continuing || index == LAST_CONTEXT) begin
                active_next = 1'b0;
            end
        end
    end

    wire enable = ~idle | pick_valid;
    wire init_clock;

    clock_gate u_gate (
        .clk(clk),
        .en(enable),
        .test_en(scan_en),
        .gclk(init_clock)
    );

    always @(posedge init_clock or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            thread <= 3'd0;
            index <= 9'd0;
            last <= LAST_THREAD;
            fetch_valid <= 1'b0;
            fetch_thread <= 3'd0;
            fetch_index <= 9'd0;
            compute_valid <= 1'b0;
            compute_thread <= 3'd0;
            compute_index <= 9'd0;
            write_valid <= 1'b0;
            write_thread <= 3'd0;
            write_addr <= 9'd0;
            write_context <= 7'd0;
        end else begin
            active <= active_next;
            thread <= thread_next;
            index <= index_next;
            last <= last_next;
            fetch_valid <= continuing;
            fetch_thread <= thread;
            fetch_index <= index;
            compute_valid <= fetch_valid;
            compute_thread <= fetch_thread;
            compute_index <= fetch_index;
            write_valid <= compute_valid;
            write_thread <= compute_thread;
            write_addr <= compute_index;
            write_context <= context_value;
        end
    end

    genvar g;

    generate
        for (g = 0; g < NUM_THREADS; g = g + 1) begin : strobe
            localparam [2:0] THREAD = g;
            assign write_enable[g] = write_valid & (write_thread == THREAD) & request[g];
            assign done[g] = write_enable[g] & (write_addr == LAST_CONTEXT);
        end
    endgenerate

    assert property (@(posedge clk) disable iff (!rst_n) !enable |-> (active_next == active) && (index_next == index) && (last_next == last) && !continuing && !fetch_valid && !compute_valid && !write_valid);

endmodule
