module stream_in #(
    parameter NUM_THREADS = 4
) (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        scan_en,

    input  wire [31:0]                 s_axis_tdata,
    input  wire [3:0]                  s_axis_tkeep,
    input  wire [2:0]                  s_axis_tid,
    input  wire                        s_axis_tlast,
    input  wire                        s_axis_tvalid,
    output wire                        s_axis_tready,
    output reg  [NUM_THREADS-1:0]      s_axis_room,

    output wire [NUM_THREADS-1:0]      buf_wr_en,
    output wire [8:0]                  buf_wr_addr,
    output wire [31:0]                 buf_wr_data,

    output wire [10*NUM_THREADS-1:0]   wr_count,
    input  wire [10*NUM_THREADS-1:0]   rd_count,

    output wire [NUM_THREADS-1:0]      rec_valid,
    output wire [9*NUM_THREADS-1:0]    rec_addr,
    output wire [2*NUM_THREADS-1:0]    rec_last_bytes,
    input  wire [NUM_THREADS-1:0]      rec_pop,

    output wire                        bad_tid
);

    integer t;
    genvar g;

    // input register
    reg         active;
    reg         in_valid;
    reg  [31:0] in_data;
    reg  [2:0]  in_tid;
    reg         in_last;
    reg  [1:0]  in_last_bytes;
    wire        input_clk;

    reg  [NUM_THREADS-1:0] buffer_full;
    reg  [NUM_THREADS-1:0] queue_full;

    localparam [3:0] THREAD_LIMIT = NUM_THREADS;

    wire in_bad = ({1'b0, in_tid} >= THREAD_LIMIT);

    wire [NUM_THREADS-1:0] selected;
    wire blocked = |(selected & (buffer_full | ({NUM_THREADS{in_last}} & queue_full)));

    wire drain  = in_valid & (in_bad | ~blocked);
    wire accept = s_axis_tvalid & s_axis_tready;

    assign s_axis_tready = active & (~in_valid | drain);
    assign bad_tid       = in_valid & in_bad;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active   <= 1'b0;
            in_valid <= 1'b0;
        end else begin
            active   <= 1'b1;
            in_valid <= accept | (in_valid & ~drain);
        end
    end

    clock_gate u_input_gate (
        .clk(clk),
        .en(accept),
        .test_en(scan_en),
        .gclk(input_clk)
    );

    // tkeep is 1000, 1100, 1110 or 1111 on a last word
    always @(posedge input_clk) begin
        in_data       <= s_axis_tdata;
        in_tid        <= s_axis_tid;
        in_last       <= s_axis_tlast;
        in_last_bytes <= s_axis_tkeep[0] ? 2'd3 : s_axis_tkeep[1] ? 2'd2 : s_axis_tkeep[2] ? 2'd1 : 2'd0;
    end

    // buffer write
    reg  [8:0] write_address;
    always @(*) begin
        write_address = 9'd0;
        for (t = 0; t < NUM_THREADS; t = t + 1) begin
            write_address = write_address | ({9{selected[t]}} & wr_count[10*t +: 9]);
        end
    end

    assign buf_wr_addr = write_address;
    assign buf_wr_data = in_data;

    // per-thread pointers and slice-end queues
    generate
        for (g = 0; g < NUM_THREADS; g = g + 1) begin : thread
            localparam [2:0] ID = g;

            reg  [9:0]  written;
            reg  [2:0]  count;
            reg  [1:0]  head;
            reg  [1:0]  tail;
            reg  [10:0] record [0:3];
            wire        record_clk;

            assign selected[g] = (in_tid == ID);

            wire write_now = drain & ~in_bad & selected[g];
            wire push      = write_now & in_last;
            wire pop       = rec_pop[g] & (count != 3'd0);

            wire [9:0] written_next = written + {9'd0, write_now};
            wire [2:0] count_next   = count + {2'd0, push} - {2'd0, pop};
            wire [9:0] used_next    = written_next - rd_count[10*g +: 10];
            wire [9:0] accepted     = written - rd_count[10*g +: 10] + {9'd0, in_valid & selected[g]};
            wire [2:0] records      = count + {2'd0, in_valid & selected[g] & in_last};

            assign buf_wr_en[g] = write_now;
            assign wr_count[10*g +: 10] = written;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    written        <= 10'd0;
                    count          <= 3'd0;
                    head           <= 2'd0;
                    tail           <= 2'd0;
                    buffer_full[g] <= 1'b0;
                    queue_full[g]  <= 1'b0;
                    s_axis_room[g] <= 1'b0;
                end else begin
                    written        <= written_next;
                    count          <= count_next;
                    head           <= head + {1'b0, pop};
                    tail           <= tail + {1'b0, push};
                    buffer_full[g] <= (used_next == 10'd512);
                    queue_full[g]  <= (count_next == 3'd4);
                    // one word and one record of margin cover a word accepted at the edge that loads
                    // the flag, and a burst carries at most one tlast
                    s_axis_room[g] <= (accepted <= 10'd495) & (records <= 3'd2);
                end
            end

            clock_gate u_record_gate (
                .clk(clk),
                .en(push),
                .test_en(scan_en),
                .gclk(record_clk)
            );

            always @(posedge record_clk) begin
                if (push) begin
                    record[tail] <= {in_last_bytes, write_address};
                end
            end

            assign rec_valid[g]              = (count != 3'd0);
            assign rec_addr[9*g +: 9]        = record[head][8:0];
            assign rec_last_bytes[2*g +: 2]  = record[head][10:9];
        end
    endgenerate

endmodule
