module cabac_core #(
    parameter NUM_THREADS = 4
) (
    input                          clk,
    input                          rst_n,
    input                          scan_en,
    input  [NUM_THREADS-1:0]       thread_start,
    input  [NUM_THREADS-1:0]       thread_abort,
    output [NUM_THREADS-1:0]       thread_idle,
    output [3*NUM_THREADS-1:0]     thread_state,
    output [4*NUM_THREADS-1:0]     thread_error_code,
    output [NUM_THREADS-1:0]       slice_done,
    output [NUM_THREADS-1:0]       error_stop,
    input  [2*NUM_THREADS-1:0]     slice_type,
    input  [2*NUM_THREADS-1:0]     cabac_init_idc,
    input  [6*NUM_THREADS-1:0]     slice_qp,
    input                          table_request,
    input                          table_write,
    input  [8:0]                   table_addr,
    input                          table_upper,
    input  [31:0]                  table_data,
    output                         table_grant,
    output [63:0]                  table_read_data,
    input  [10*NUM_THREADS-1:0]    write_count,
    input  [NUM_THREADS-1:0]       record_valid,
    input  [9*NUM_THREADS-1:0]     record_addr,
    input  [2*NUM_THREADS-1:0]     record_last_bytes,
    output [NUM_THREADS-1:0]       record_pop,
    output [10*NUM_THREADS-1:0]    read_count,
    output [NUM_THREADS-1:0]       buffer_read,
    output [9*NUM_THREADS-1:0]     buffer_addr,
    input  [32*NUM_THREADS-1:0]    buffer_data,
    output [NUM_THREADS-1:0]       seq_start,
    output [NUM_THREADS-1:0]       seq_abort,
    input  [3*NUM_THREADS-1:0]     req_kind,
    input  [9*NUM_THREADS-1:0]     req_ctx,
    input  [NUM_THREADS-1:0]       seq_slice_end,
    input  [NUM_THREADS-1:0]       seq_error,
    output [2:0]                   decode_thread,
    output                         sel_valid,
    output [2:0]                   sel_thread,
    output [2:0]                   sel_kind,
    output                         sel_bin,
    output [7:0]                   sel_byte,
    output                         sel_error,
    input  [3:0]                   output_free
);

    wire [NUM_THREADS-1:0]    can_issue;
    wire [3*NUM_THREADS-1:0]  issue_kind;
    wire [NUM_THREADS-1:0]    issue_start;
    wire [NUM_THREADS-1:0]    kill;
    wire [NUM_THREADS-1:0]    context_read;
    wire [NUM_THREADS-1:0]    decode_enable;
    wire [NUM_THREADS-1:0]    context_write;
    wire                      read_valid;
    wire [2:0]                read_thread;
    wire [2:0]                read_kind;
    wire                      decode_valid;
    wire [2:0]                decode_kind;
    wire [2:0]                core_decode_thread;
    wire                      select_valid;
    wire [8:0]                select_ctx;

    wire [9*NUM_THREADS-1:0]  thread_range;
    wire [9*NUM_THREADS-1:0]  thread_offset;
    wire [16*NUM_THREADS-1:0] thread_front;
    wire [3*NUM_THREADS-1:0]  thread_phase;
    wire [NUM_THREADS-1:0]    thread_end_loaded;
    wire [7*NUM_THREADS-1:0]  thread_valid_left;
    wire [NUM_THREADS-1:0]    thread_error_pending;
    wire [7*NUM_THREADS-1:0]  thread_context;
    wire [8:0]                new_range;
    wire [8:0]                new_offset;
    wire [3:0]                shift;
    wire                      overrun;
    wire [6:0]                select_context;

    wire [NUM_THREADS-1:0]    init_request;
    wire [NUM_THREADS-1:0]    init_done;
    wire [NUM_THREADS-1:0]    init_write;
    wire [8:0]                init_addr;
    wire [6:0]                init_context;
    wire                      init_busy;
    wire                      init_read;
    wire [8:0]                init_table_addr;

    // rotation and pipeline
    rotation #(
        .NUM_THREADS(NUM_THREADS)
    ) u_rotation (
        .clk(clk),
        .rst_n(rst_n),
        .can_issue(can_issue),
        .issue_kind(issue_kind),
        .issue_start(issue_start),
        .request_ctx(req_ctx),
        .output_free(output_free),
        .kill(kill),
        .context_read(context_read),
        .read_valid(read_valid),
        .read_thread(read_thread),
        .read_kind(read_kind),
        .decode_valid(decode_valid),
        .decode_thread(core_decode_thread),
        .decode_kind(decode_kind),
        .sequencer_thread(decode_thread),
        .decode_enable(decode_enable),
        .select_valid(select_valid),
        .select_thread(sel_thread),
        .select_kind(sel_kind),
        .select_ctx(select_ctx),
        .sequencer_valid(sel_valid),
        .sequencer_start(seq_start),
        .context_write(context_write)
    );

    // shared decoder
    arith_decoder #(
        .NUM_THREADS(NUM_THREADS)
    ) u_decoder (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .read_valid(read_valid),
        .read_thread(read_thread),
        .read_kind(read_kind),
        .decode_valid(decode_valid),
        .select_valid(select_valid),
        .decode_thread(core_decode_thread),
        .decode_kind(decode_kind),
        .thread_range(thread_range),
        .thread_offset(thread_offset),
        .thread_front(thread_front),
        .thread_phase(thread_phase),
        .thread_end_loaded(thread_end_loaded),
        .thread_valid_left(thread_valid_left),
        .thread_error_pending(thread_error_pending),
        .thread_context(thread_context),
        .new_range(new_range),
        .new_offset(new_offset),
        .shift(shift),
        .overrun(overrun),
        .select_bin(sel_bin),
        .select_byte(sel_byte),
        .select_context(select_context),
        .select_error(sel_error)
    );

    // per-thread state and context store
    genvar g;

    generate
        for (g = 0; g < NUM_THREADS; g = g + 1) begin : thread
            thread_state u_state (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .start_request(thread_start[g]),
                .abort_request(thread_abort[g]),
                .idle(thread_idle[g]),
                .state(thread_state[3*g +: 3]),
                .error_code(thread_error_code[4*g +: 4]),
                .slice_done(slice_done[g]),
                .error_stop(error_stop[g]),
                .kill(kill[g]),
                .init_request(init_request[g]),
                .init_done(init_done[g]),
                .request_kind(req_kind[3*g +: 3]),
                .seq_slice_end(seq_slice_end[g]),
                .seq_error(seq_error[g]),
                .can_issue(can_issue[g]),
                .issue_kind(issue_kind[3*g +: 3]),
                .issue_start(issue_start[g]),
                .decode_enable(decode_enable[g]),
                .decode_shift(shift),
                .decode_range(new_range),
                .decode_offset(new_offset),
                .decode_overrun(overrun),
                .range(thread_range[9*g +: 9]),
                .offset(thread_offset[9*g +: 9]),
                .front(thread_front[16*g +: 16]),
                .phase(thread_phase[3*g +: 3]),
                .end_loaded(thread_end_loaded[g]),
                .valid_left(thread_valid_left[7*g +: 7]),
                .error_pending(thread_error_pending[g]),
                .write_count(write_count[10*g +: 10]),
                .record_valid(record_valid[g]),
                .record_addr(record_addr[9*g +: 9]),
                .record_last_bytes(record_last_bytes[2*g +: 2]),
                .record_pop(record_pop[g]),
                .read_count(read_count[10*g +: 10]),
                .buffer_read(buffer_read[g]),
                .buffer_addr(buffer_addr[9*g +: 9]),
                .buffer_data(buffer_data[32*g +: 32])
            );

            context_store u_store (
                .clk(clk),
                .scan_en(scan_en),
                .read_en(context_read[g]),
                .read_addr(req_ctx[9*g +: 9]),
                .read_context(thread_context[7*g +: 7]),
                .select_write(context_write[g]),
                .select_addr(select_ctx),
                .select_context(select_context),
                .init_active(init_request[g]),
                .init_write(init_write[g]),
                .init_addr(init_addr),
                .init_context(init_context)
            );
        end
    endgenerate

    assign seq_abort = kill;

    // context initialization from the shared table
    context_init #(
        .NUM_THREADS(NUM_THREADS)
    ) u_context_init (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .request(init_request),
        .slice_type(slice_type),
        .cabac_init_idc(cabac_init_idc),
        .slice_qp(slice_qp),
        .busy(init_busy),
        .table_read(init_read),
        .table_addr(init_table_addr),
        .table_data(table_read_data),
        .write_enable(init_write),
        .write_addr(init_addr),
        .write_context(init_context),
        .done(init_done)
    );

    init_table u_table (
        .clk(clk),
        .scan_en(scan_en),
        .init_busy(init_busy),
        .init_read(init_read),
        .init_addr(init_table_addr),
        .firmware_request(table_request),
        .firmware_write(table_write),
        .firmware_addr(table_addr),
        .firmware_upper(table_upper),
        .firmware_data(table_data),
        .firmware_grant(table_grant),
        .read_data(table_read_data)
    );

endmodule
