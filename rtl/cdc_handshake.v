module cdc_handshake (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        test_mode,
    input  wire        fabric_req,
    input  wire        fabric_write,
    input  wire [15:0] fabric_addr,
    input  wire [31:0] fabric_wdata,
    output reg         fabric_resp_valid,
    output reg  [31:0] fabric_rdata,
    output reg         fabric_error,
    output reg         fabric_ready,
    output reg         fabric_alive,

    input  wire        clk,
    input  wire        rst_n,
    output reg         req_valid,
    output reg         write,
    output reg  [15:0] addr,
    output reg  [31:0] wdata,
    input  wire        resp_valid,
    input  wire [31:0] rdata,
    input  wire        error
);

    // either reset clears both halves
    wire joint_rst_n = rst_n & hresetn;
    wire fabric_half_rst_n;
    wire core_half_rst_n;

    reset_sync u_fabric_reset (
        .clk(hclk),
        .rst_n_in(joint_rst_n),
        .test_mode(test_mode),
        .rst_n_out(fabric_half_rst_n)
    );

    reset_sync u_core_reset (
        .clk(clk),
        .rst_n_in(joint_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_half_rst_n)
    );

    // fabric half
    reg         request;
    reg         hold_write;
    reg  [15:0] hold_addr;
    reg  [31:0] hold_wdata;
    wire        ack_seen;
    wire        armed_seen;

    reg         ack;
    reg         armed;
    reg  [31:0] resp_rdata;
    reg         resp_error;

    sync_cell u_ack_sync (
        .clk(hclk),
        .rst_n(fabric_half_rst_n),
        .d(ack),
        .q(ack_seen)
    );

    sync_cell u_armed_sync (
        .clk(hclk),
        .rst_n(fabric_half_rst_n),
        .d(armed),
        .q(armed_seen)
    );

    wire fabric_start = fabric_req & ~request & ~ack_seen;
    wire fabric_done  = request & ack_seen;

    // drop the request when the core half is seen unarmed, to recover without a reset
    always @(posedge hclk or negedge fabric_half_rst_n) begin
        if (!fabric_half_rst_n) begin
            request <= 1'b0;
        end else begin
            request <= (fabric_start | (request & ~ack_seen)) & armed_seen;
        end
    end

    always @(posedge hclk) begin
        if (fabric_start) begin
            hold_write <= fabric_write;
            hold_addr  <= fabric_addr;
            hold_wdata <= fabric_wdata;
        end
        if (fabric_done) begin
            fabric_rdata <= resp_rdata;
            fabric_error <= resp_error;
        end
    end

    // results leave through registers on the fabric reset alone, which turns a core reset into an hclk edge
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            fabric_resp_valid <= 1'b0;
            fabric_ready      <= 1'b0;
            fabric_alive      <= 1'b0;
        end else begin
            fabric_resp_valid <= fabric_done;
            fabric_ready      <= armed_seen & ~fabric_start & ~request & ~ack_seen;
            fabric_alive      <= armed_seen;
        end
    end

    // core half
    wire request_seen;
    reg  settle_first;
    reg  settle_done;
    reg  busy;

    sync_cell u_request_sync (
        .clk(clk),
        .rst_n(core_half_rst_n),
        .d(request),
        .q(request_seen)
    );

    // arm only after the synchronizer holds real samples and shows no request
    wire core_start = armed & request_seen & ~busy & ~ack;
    wire core_done  = busy & resp_valid;
    wire busy_next  = core_start | (busy & ~resp_valid);

    always @(posedge clk or negedge core_half_rst_n) begin
        if (!core_half_rst_n) begin
            settle_first <= 1'b0;
            settle_done  <= 1'b0;
            armed        <= 1'b0;
            busy         <= 1'b0;
            ack          <= 1'b0;
        end else begin
            settle_first <= 1'b1;
            settle_done  <= settle_first;
            armed        <= armed | (settle_done & ~request_seen);
            busy         <= busy_next;
            ack          <= core_done | (ack & request_seen);
        end
    end

    always @(posedge clk) begin
        if (core_start) begin
            write <= hold_write;
            addr  <= hold_addr;
            wdata <= hold_wdata;
        end
        if (core_done) begin
            resp_rdata <= rdata;
            resp_error <= error;
        end
    end

    // the request register is on the core reset alone, which turns a fabric reset into a clk edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
        end else begin
            req_valid <= busy_next;
        end
    end

endmodule
