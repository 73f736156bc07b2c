module core_regs #(
    parameter NUM_THREADS = 4
) (
    input                          clk,
    input                          rst_n,
    input                          scan_en,
    input                          request,
    input                          request_write,
    input  [15:0]                  request_addr,
    input  [31:0]                  request_data,
    output reg                     response,
    output reg [31:0]              response_data,
    output reg                     response_error,
    input  [NUM_THREADS-1:0]       thread_idle,
    input  [3*NUM_THREADS-1:0]     thread_state,
    input  [4*NUM_THREADS-1:0]     thread_error_code,
    input  [14*NUM_THREADS-1:0]    current_mb,
    input  [NUM_THREADS-1:0]       slice_done,
    input  [NUM_THREADS-1:0]       error_stop,
    input                          bad_tid,
    output [NUM_THREADS-1:0]       thread_start,
    output [NUM_THREADS-1:0]       thread_abort,
    output [2*NUM_THREADS-1:0]     slice_type,
    output [2*NUM_THREADS-1:0]     cabac_init_idc,
    output [6*NUM_THREADS-1:0]     slice_qp,
    output [5*NUM_THREADS-1:0]     num_ref_idx_l0_minus1,
    output [5*NUM_THREADS-1:0]     num_ref_idx_l1_minus1,
    output [NUM_THREADS-1:0]       transform_8x8_mode,
    output [NUM_THREADS-1:0]       direct_8x8_inference,
    output [14*NUM_THREADS-1:0]    first_mb,
    output [8*NUM_THREADS-1:0]     pic_width,
    output [14*NUM_THREADS-1:0]    pic_size,
    output                         table_request,
    output                         table_write,
    output [8:0]                   table_addr,
    output                         table_upper,
    output [31:0]                  table_data,
    input                          table_grant,
    input  [63:0]                  table_read_data,
    output reg                     irq_level
);

    localparam IRQ_BITS = 17;

    // the crossing holds its request until the edge after the response,
    // so only its first cycle counts
    reg  request_taken;
    wire request_new = request & ~request_taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_taken <= 1'b0;
        end else begin
            request_taken <= request;
        end
    end

    // address decode
    wire        aligned = (request_addr[1:0] == 2'd0);
    wire        hit_irq_status = (request_addr == 16'h0100);
    wire        hit_irq_enable = (request_addr == 16'h0104);
    wire        hit_table_valid = (request_addr == 16'h0108);
    wire        hit_table = aligned & (request_addr[15:12] == 4'h1);
    wire        in_thread_block = aligned & (request_addr[15:8] == 8'h02);
    wire [2:0]  block_thread = request_addr[7:5];
    wire [2:0]  block_register = request_addr[4:2];
    wire        thread_exists = (block_thread < NUM_THREADS);
    wire        hit_thread = in_thread_block & thread_exists & (block_register <= 3'd4);
    wire        address_valid = hit_irq_status | hit_irq_enable | hit_table_valid | hit_table | hit_thread;

    // table access waits for the shared port
    reg         table_busy;
    reg         table_pending_write;
    reg         table_read_done;
    reg         table_capture;
    reg [8:0]   table_index;
    reg         table_half;
    reg [31:0]  table_wdata;

    assign table_request = table_busy;
    assign table_write = table_pending_write;
    assign table_addr = table_index;
    assign table_upper = table_half;
    assign table_data = table_wdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_busy <= 1'b0;
            table_pending_write <= 1'b0;
            table_read_done <= 1'b0;
            table_capture <= 1'b0;
            table_index <= 9'd0;
            table_half <= 1'b0;
            table_wdata <= 32'd0;
        end else begin
            table_read_done <= table_busy & table_grant & ~table_pending_write;
            table_capture <= table_read_done;
            if (request_new & hit_table) begin
                table_busy <= 1'b1;
                table_pending_write <= request_write;
                table_index <= request_addr[11:3];
                table_half <= request_addr[2];
                table_wdata <= request_data;
            end else if (table_grant | ~request) begin
                table_busy <= 1'b0;
            end
        end
    end

    // parameter registers, written by firmware, copied into the thread at start
    wire [NUM_THREADS-1:0] write_param0;
    wire [NUM_THREADS-1:0] write_param1;
    wire [NUM_THREADS-1:0] write_param2;
    wire [NUM_THREADS-1:0] write_command;
    wire [22*NUM_THREADS-1:0] param0;
    wire [14*NUM_THREADS-1:0] param1;
    wire [22*NUM_THREADS-1:0] param2;
    wire register_write = request_new & request_write & address_valid;

    // A core reset can disturb a table word that is being read, so it marks the table invalid.
    // Firmware reloads the table and sets the flag again; until then every start is refused.
    reg table_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_valid <= 1'b0;
        end else if (register_write & hit_table_valid) begin
            table_valid <= request_data[0];
        end
    end

    wire [NUM_THREADS-1:0] start_refused;

    genvar g;

    generate
        for (g = 0; g < NUM_THREADS; g = g + 1) begin : thread
            localparam [2:0] THREAD = g;
            wire selected = register_write & hit_thread & (block_thread == THREAD);

            assign write_param0[g] = selected & (block_register == 3'd0);
            assign write_param1[g] = selected & (block_register == 3'd1);
            assign write_param2[g] = selected & (block_register == 3'd2);
            assign write_command[g] = selected & (block_register == 3'd3);
            wire start_command = write_command[g] & request_data[0] & ~request_data[1];

            assign thread_start[g] = start_command & table_valid;
            assign start_refused[g] = start_command & ~(table_valid & thread_idle[g]);
            assign thread_abort[g] = write_command[g] & request_data[1];

            wire written = write_param0[g] | write_param1[g] | write_param2[g];
            wire copied = thread_start[g] & thread_idle[g];
            wire param_clock;
            wire active_clock;

            clock_gate u_param_gate (
                .clk(clk),
                .en(written),
                .test_en(scan_en),
                .gclk(param_clock)
            );

            clock_gate u_active_gate (
                .clk(clk),
                .en(copied),
                .test_en(scan_en),
                .gclk(active_clock)
            );

            reg [21:0] param0_value;
            reg [13:0] param1_value;
            reg [21:0] param2_value;

            wire [21:0] param0_next = write_param0[g] ? request_data[21:0] : param0_value;
            wire [13:0] param1_next = write_param1[g] ? request_data[13:0] : param1_value;
            wire [21:0] param2_next = write_param2[g] ? {request_data[29:16], request_data[7:0]} : param2_value;

            always @(posedge param_clock or negedge rst_n) begin
                if (!rst_n) begin
                    param0_value <= 22'd0;
                    param1_value <= 14'd0;
                    param2_value <= 22'd0;
                end else begin
                    param0_value <= param0_next;
                    param1_value <= param1_next;
                    param2_value <= param2_next;
                end
            end

            reg [21:0] active0;
            reg [13:0] active1;
            reg [21:0] active2;

            wire [21:0] active0_next = copied ? param0_value : active0;
            wire [13:0] active1_next = copied ? param1_value : active1;
            wire [21:0] active2_next = copied ? param2_value : active2;

            always @(posedge active_clock or negedge rst_n) begin
                if (!rst_n) begin
                    active0 <= 22'd0;
                    active1 <= 14'd0;
                    active2 <= 22'd0;
                end else begin
                    active0 <= active0_next;
                    active1 <= active1_next;
                    active2 <= active2_next;
                end
            end

            assert property (@(posedge clk) disable iff (!rst_n) !written |-> (param0_next == param0_value) && (param1_next == param1_value) && (param2_next == param2_value));
            assert property (@(posedge clk) disable iff (!rst_n) !copied |-> (active0_next == active0) && (active1_next == active1) && (active2_next == active2));

            assign param0[22*g +: 22] = param0_value;
            assign param1[14*g +: 14] = param1_value;
            assign param2[22*g +: 22] = param2_value;
            assign slice_type[2*g +: 2] = active0[1:0];
            assign cabac_init_idc[2*g +: 2] = active0[3:2];
            assign slice_qp[6*g +: 6] = active0[9:4];
            assign num_ref_idx_l0_minus1[5*g +: 5] = active0[14:10];
            assign num_ref_idx_l1_minus1[5*g +: 5] = active0[19:15];
            assign transform_8x8_mode[g] = active0[20];
            assign direct_8x8_inference[g] = active0[21];
            assign first_mb[14*g +: 14] = active1;
            assign pic_width[8*g +: 8] = active2[7:0];
            assign pic_size[14*g +: 14] = active2[21:8];
        end
    endgenerate

    // interrupt status and enable
    wire [IRQ_BITS-1:0] irq_events;
    wire [7:0]          done_wide = {{(8 - NUM_THREADS){1'b0}}, slice_done};
    wire [7:0]          error_wide = {{(8 - NUM_THREADS){1'b0}}, error_stop};

    assign irq_events = {bad_tid, error_wide, done_wide};

    reg [IRQ_BITS-1:0] irq_status;
    reg [IRQ_BITS-1:0] irq_enable;
    wire               clear_status = register_write & hit_irq_status;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= {IRQ_BITS{1'b0}};
            irq_enable <= {IRQ_BITS{1'b0}};
            irq_level <= 1'b0;
        end else begin
            if (clear_status) begin
                irq_status <= (irq_status & ~request_data[IRQ_BITS-1:0]) | irq_events;
            end else begin
                irq_status <= irq_status | irq_events;
            end
            if (register_write & hit_irq_enable) begin
                irq_enable <= request_data[IRQ_BITS-1:0];
            end
            irq_level <= |(irq_status & irq_enable);
        end
    end

    // read data
    reg [31:0] thread_word;
    integer    t;

    always @* begin
        thread_word = 32'd0;
        for (t = 0; t < NUM_THREADS; t = t + 1) begin
            if (block_thread == t[2:0]) begin
                case (block_register)
                    3'd0: thread_word = {10'd0, param0[22*t +: 22]};
                    3'd1: thread_word = {18'd0, param1[14*t +: 14]};
                    3'd2: thread_word = {2'd0, param2[22*t + 8 +: 14], 8'd0, param2[22*t +: 8]};
                    3'd4: thread_word = {2'd0, current_mb[14*t +: 14], 8'd0, thread_error_code[4*t +: 4], 1'b0, thread_state[3*t +: 3]};
                    default: thread_word = 32'd0;
                endcase
            end
        end
    end

    reg [31:0] register_word;

    always @* begin
        if (hit_irq_status) begin
            register_word = {{(32 - IRQ_BITS){1'b0}}, irq_status};
        end else if (hit_irq_enable) begin
            register_word = {{(32 - IRQ_BITS){1'b0}}, irq_enable};
        end else if (hit_table_valid) begin
            register_word = {31'd0, table_valid};
        end else begin
            register_word = thread_word;
        end
    end

    // response, one per request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response <= 1'b0;
            response_data <= 32'd0;
            response_error <= 1'b0;
        end else begin
            response <= 1'b0;
            if (request_new & ~hit_table) begin
                response <= 1'b1;
                response_error <= ~address_valid | (|start_refused);
                response_data <= (address_valid & ~request_write) ? register_word : 32'd0;
            end else if (table_busy & table_grant & table_pending_write) begin
                response <= 1'b1;
                response_error <= 1'b0;
                response_data <= 32'd0;
            end else if (table_capture & request) begin
                response <= 1'b1;
                response_error <= 1'b0;
                response_data <= table_half ? table_read_data[63:32] : table_read_data[31:0];
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) request_new |-> ~table_busy & ~table_read_done & ~table_capture);

endmodule
