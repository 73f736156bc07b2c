module cabac_top #(
    parameter NUM_THREADS = 4
) (
    input                      clk,
    input                      rst_n,
    input                      hclk,
    input                      hresetn,
    input  [31:0]              s_axis_tdata,
    input  [3:0]               s_axis_tkeep,
    input  [2:0]               s_axis_tid,
    input                      s_axis_tlast,
    input                      s_axis_tvalid,
    output                     s_axis_tready,
    output [NUM_THREADS-1:0]   s_axis_room,
    output [63:0]              se_data,
    output                     se_valid,
    input                      se_ready,
    input                      ahb_hsel,
    input  [15:0]              ahb_haddr,
    input  [1:0]               ahb_htrans,
    input                      ahb_hwrite,
    input  [2:0]               ahb_hsize,
    input  [31:0]              ahb_hwdata,
    input                      ahb_hready,
    output [31:0]              ahb_hrdata,
    output                     ahb_hreadyout,
    output                     ahb_hresp,
    output                     ahb_irq,
    input                      scan_en,
    input                      test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]               scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0]               scan_out
);

    // scan chains are stitched after the floorplan
    assign scan_out = 8'd0;

    // resets
    wire core_rst_n;
    wire fabric_rst_n;

    reset_sync u_core_reset (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    // the AHB slave takes hresetn directly, since the fabric releases it on an hclk edge and the
    // first address phase after it must be taken; only the crossing's fabric half is resynchronized
    reset_sync u_fabric_reset (
        .clk(hclk),
        .rst_n_in(hresetn),
        .test_mode(test_mode),
        .rst_n_out(fabric_rst_n)
    );

    // slice data input and bitstream buffers
    wire [NUM_THREADS-1:0]    buffer_write;
    wire [8:0]                buffer_write_addr;
    wire [31:0]               buffer_write_data;
    wire [10*NUM_THREADS-1:0] write_count;
    wire [10*NUM_THREADS-1:0] read_count;
    wire [NUM_THREADS-1:0]    record_valid;
    wire [9*NUM_THREADS-1:0]  record_addr;
    wire [2*NUM_THREADS-1:0]  record_last_bytes;
    wire [NUM_THREADS-1:0]    record_pop;
    wire [NUM_THREADS-1:0]    buffer_read;
    wire [9*NUM_THREADS-1:0]  buffer_read_addr;
    wire [32*NUM_THREADS-1:0] buffer_read_data;
    wire                      bad_tid;

    stream_in #(
        .NUM_THREADS(NUM_THREADS)
    ) u_stream_in (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tkeep(s_axis_tkeep),
        .s_axis_tid(s_axis_tid),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_room(s_axis_room),
        .buf_wr_en(buffer_write),
        .buf_wr_addr(buffer_write_addr),
        .buf_wr_data(buffer_write_data),
        .wr_count(write_count),
        .rd_count(read_count),
        .rec_valid(record_valid),
        .rec_addr(record_addr),
        .rec_last_bytes(record_last_bytes),
        .rec_pop(record_pop),
        .bad_tid(bad_tid)
    );

    genvar g;

    generate
        for (g = 0; g < NUM_THREADS; g = g + 1) begin : buffer
            bitstream_buffer u_buffer (
                .clk(clk),
                .scan_en(scan_en),
                .wr_en(buffer_write[g]),
                .wr_addr(buffer_write_addr),
                .wr_data(buffer_write_data),
                .rd_en(buffer_read[g]),
                .rd_addr(buffer_read_addr[9*g +: 9]),
                .rd_data(buffer_read_data[32*g +: 32])
            );
        end
    endgenerate

    // core registers
    wire                      core_request;
    wire                      core_request_write;
    wire [15:0]               core_request_addr;
    wire [31:0]               core_request_data;
    wire                      core_response;
    wire [31:0]               core_response_data;
    wire                      core_response_error;
    wire [NUM_THREADS-1:0]    thread_start;
    wire [NUM_THREADS-1:0]    thread_abort;
    wire [NUM_THREADS-1:0]    thread_idle;
    wire [3*NUM_THREADS-1:0]  thread_state;
    wire [4*NUM_THREADS-1:0]  thread_error_code;
    wire [NUM_THREADS-1:0]    slice_done;
    wire [NUM_THREADS-1:0]    error_stop;
    wire [2*NUM_THREADS-1:0]  slice_type;
    wire [2*NUM_THREADS-1:0]  cabac_init_idc;
    wire [6*NUM_THREADS-1:0]  slice_qp;
    wire [5*NUM_THREADS-1:0]  num_ref_idx_l0_minus1;
    wire [5*NUM_THREADS-1:0]  num_ref_idx_l1_minus1;
    wire [NUM_THREADS-1:0]    transform_8x8_mode;
    wire [NUM_THREADS-1:0]    direct_8x8_inference;
    wire [14*NUM_THREADS-1:0] first_mb;
    wire [8*NUM_THREADS-1:0]  pic_width;
    wire [14*NUM_THREADS-1:0] pic_size;
    wire [14*NUM_THREADS-1:0] current_mb;
    wire                      table_request;
    wire                      table_write;
    wire [8:0]                table_addr;
    wire                      table_upper;
    wire [31:0]               table_data;
    wire                      table_grant;
    wire [63:0]               table_read_data;
    wire                      irq_level;

    core_regs #(
        .NUM_THREADS(NUM_THREADS)
    ) u_core_regs (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .request(core_request),
        .request_write(core_request_write),
        .request_addr(core_request_addr),
        .request_data(core_request_data),
        .response(core_response),
        .response_data(core_response_data),
        .response_error(core_response_error),
        .thread_idle(thread_idle),
        .thread_state(thread_state),
        .thread_error_code(thread_error_code),
        .current_mb(current_mb),
        .slice_done(slice_done),
        .error_stop(error_stop),
        .bad_tid(bad_tid),
        .thread_start(thread_start),
        .thread_abort(thread_abort),
        .slice_type(slice_type),
        .cabac_init_idc(cabac_init_idc),
        .slice_qp(slice_qp),
        .num_ref_idx_l0_minus1(num_ref_idx_l0_minus1),
        .num_ref_idx_l1_minus1(num_ref_idx_l1_minus1),
        .transform_8x8_mode(transform_8x8_mode),
        .direct_8x8_inference(direct_8x8_inference),
        .first_mb(first_mb),
        .pic_width(pic_width),
        .pic_size(pic_size),
        .table_request(table_request),
        .table_write(table_write),
        .table_addr(table_addr),
        .table_upper(table_upper),
        .table_data(table_data),
        .table_grant(table_grant),
        .table_read_data(table_read_data),
        .irq_level(irq_level)
    );

    // bin loop
    wire [NUM_THREADS-1:0]    seq_start;
    wire [NUM_THREADS-1:0]    seq_abort;
    wire [3*NUM_THREADS-1:0]  req_kind;
    wire [9*NUM_THREADS-1:0]  req_ctx;
    wire [NUM_THREADS-1:0]    seq_slice_end;
    wire [NUM_THREADS-1:0]    seq_error;
    wire                      sel_valid;
    wire [2:0]                sel_thread;
    wire [2:0]                sel_kind;
    wire                      sel_bin;
    wire [7:0]                sel_byte;
    wire                      sel_error;
    wire [3:0]                output_free;
    wire [2:0]                decode_thread;

    cabac_core #(
        .NUM_THREADS(NUM_THREADS)
    ) u_core (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .thread_start(thread_start),
        .thread_abort(thread_abort),
        .thread_idle(thread_idle),
        .thread_state(thread_state),
        .thread_error_code(thread_error_code),
        .slice_done(slice_done),
        .error_stop(error_stop),
        .slice_type(slice_type),
        .cabac_init_idc(cabac_init_idc),
        .slice_qp(slice_qp),
        .table_request(table_request),
        .table_write(table_write),
        .table_addr(table_addr),
        .table_upper(table_upper),
        .table_data(table_data),
        .table_grant(table_grant),
        .table_read_data(table_read_data),
        .write_count(write_count),
        .record_valid(record_valid),
        .record_addr(record_addr),
        .record_last_bytes(record_last_bytes),
        .record_pop(record_pop),
        .read_count(read_count),
        .buffer_read(buffer_read),
        .buffer_addr(buffer_read_addr),
        .buffer_data(buffer_read_data),
        .seq_start(seq_start),
        .seq_abort(seq_abort),
        .req_kind(req_kind),
        .req_ctx(req_ctx),
        .seq_slice_end(seq_slice_end),
        .seq_error(seq_error),
        .decode_thread(decode_thread),
        .sel_valid(sel_valid),
        .sel_thread(sel_thread),
        .sel_kind(sel_kind),
        .sel_bin(sel_bin),
        .sel_byte(sel_byte),
        .sel_error(sel_error),
        .output_free(output_free)
    );

    // syntax sequencer
    wire        se_push;
    wire [63:0] se_word;

    syntax_sequencer #(
        .NUM_THREADS(NUM_THREADS)
    ) u_sequencer (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .seq_start(seq_start),
        .seq_abort(seq_abort),
        .slice_type(slice_type),
        .num_ref_idx_l0_minus1(num_ref_idx_l0_minus1),
        .num_ref_idx_l1_minus1(num_ref_idx_l1_minus1),
        .transform_8x8_mode(transform_8x8_mode),
        .direct_8x8_inference(direct_8x8_inference),
        .first_mb(first_mb),
        .pic_width(pic_width),
        .pic_size(pic_size),
        .req_kind(req_kind),
        .req_ctx(req_ctx),
        .dec_thread(decode_thread),
        .sel_valid(sel_valid),
        .sel_thread(sel_thread),
        .sel_kind(sel_kind),
        .sel_bin(sel_bin),
        .sel_byte(sel_byte),
        .sel_error(sel_error),
        .se_push(se_push),
        .se_word(se_word),
        .seq_slice_end(seq_slice_end),
        .seq_error(seq_error),
        .cur_mb_addr(current_mb)
    );

    // syntax element output
    se_out u_se_out (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .push(se_push),
        .word(se_word),
        .free(output_free),
        .se_data(se_data),
        .se_valid(se_valid),
        .se_ready(se_ready)
    );

    // fabric side and crossing
    wire        fabric_request;
    wire        fabric_write;
    wire [15:0] fabric_addr;
    wire [31:0] fabric_wdata;
    wire        fabric_response;
    wire [31:0] fabric_rdata;
    wire        fabric_error;
    wire        fabric_ready;
    wire        fabric_alive;

    ahb_slave #(
        .NUM_THREADS(NUM_THREADS)
    ) u_ahb_slave (
        .hclk(hclk),
        .hresetn(hresetn),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hready),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .ahb_irq(ahb_irq),
        .core_irq(irq_level),
        .fabric_req(fabric_request),
        .fabric_write(fabric_write),
        .fabric_addr(fabric_addr),
        .fabric_wdata(fabric_wdata),
        .fabric_resp_valid(fabric_response),
        .fabric_rdata(fabric_rdata),
        .fabric_error(fabric_error),
        .fabric_ready(fabric_ready),
        .fabric_alive(fabric_alive)
    );

    cdc_handshake u_crossing (
        .hclk(hclk),
        .hresetn(fabric_rst_n),
        .fabric_req(fabric_request),
        .fabric_write(fabric_write),
        .fabric_addr(fabric_addr),
        .fabric_wdata(fabric_wdata),
        .fabric_resp_valid(fabric_response),
        .fabric_rdata(fabric_rdata),
        .fabric_error(fabric_error),
        .fabric_ready(fabric_ready),
        .fabric_alive(fabric_alive),
        .clk(clk),
        .rst_n(core_rst_n),
        .req_valid(core_request),
        .write(core_request_write),
        .addr(core_request_addr),
        .wdata(core_request_data),
        .resp_valid(core_response),
        .rdata(core_response_data),
        .error(core_response_error)
    );

endmodule
