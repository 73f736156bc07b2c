module cdc_handshake (
    input  wire        hclk,
    input  wire        hresetn,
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

    // Each half is cleared asynchronously by its own domain's reset only. The other domain's reset
    // arrives as a level through a synchronizer and acts on a clock edge, because an asynchronous
    // clear here would change strobes into running logic inside its setup window.

    // fabric half
    reg         request;
    reg         linked;
    reg         fabric_settle_first;
    reg         fabric_settle_done;
    reg         hold_write;
    reg  [15:0] hold_addr;
    reg  [31:0] hold_wdata;
    wire        ack_seen;
    wire        armed_seen;
    wire        echo_seen;

    reg         ack;
    reg         armed;
    reg         link_echo;
    reg  [31:0] resp_rdata;
    reg         resp_error;

    sync_cell u_ack_sync (
        .clk(hclk),
        .rst_n(hresetn),
        .d(ack),
        .q(ack_seen)
    );

    sync_cell u_armed_sync (
        .clk(hclk),
        .rst_n(hresetn),
        .d(armed),
        .q(armed_seen)
    );

    sync_cell u_echo_sync (
        .clk(hclk),
        .rst_n(hresetn),
        .d(link_echo),
        .q(echo_seen)
    );

    // after its own reset the fabric half stays unlinked until the core half echoes the low link, by
    // which time the core half has dropped every old access and no old request or answer survives
    wire link_up       = linked & armed_seen;
    wire fabric_start  = fabric_req & link_up & ~request & ~ack_seen;
    wire fabric_done   = request & ack_seen;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            fabric_settle_first <= 1'b0;
            fabric_settle_done  <= 1'b0;
            linked              <= 1'b0;
            request             <= 1'b0;
            fabric_resp_valid   <= 1'b0;
            fabric_ready        <= 1'b0;
            fabric_alive        <= 1'b0;
        end else begin
            fabric_settle_first <= 1'b1;
            fabric_settle_done  <= fabric_settle_first;
            linked              <= linked | (fabric_settle_done & ~echo_seen);
            // drop the request when the core half is seen unarmed, to recover from a core reset
            request             <= (fabric_start | (request & ~ack_seen)) & armed_seen;
            fabric_resp_valid   <= fabric_done;
            fabric_ready        <= link_up & ~fabric_start & ~request & ~ack_seen;
            fabric_alive        <= link_up;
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

    // core half
    wire request_seen;
    wire linked_seen;
    reg  busy;

    sync_cell u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(request),
        .q(request_seen)
    );

    sync_cell u_linked_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(linked),
        .q(linked_seen)
    );

    // both synchronizers leave reset together, so a link seen high is a real sample and so is the
    // request beside it; a link seen low drops the access in progress at a clk edge
    wire core_start = armed & request_seen & ~busy & ~ack;
    wire core_done  = busy & resp_valid;
    wire busy_next  = linked_seen & (core_start | (busy & ~resp_valid));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_echo    <= 1'b0;
            armed        <= 1'b0;
            busy         <= 1'b0;
            ack          <= 1'b0;
            req_valid    <= 1'b0;
        end else begin
            link_echo    <= linked_seen;
            armed        <= linked_seen & (armed | ~request_seen);
            busy         <= busy_next;
            ack          <= linked_seen & (core_done | (ack & request_seen));
            req_valid    <= busy_next;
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

endmodule
