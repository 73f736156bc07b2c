`timescale 1ns/1ps

// The crossing alone, with a model of the AHB slave's hand-over and of the register block's answer, under
// short core resets. A two-flop synchronizer whose first flop samples a changing level inside its aperture can
// show the change one clk cycle late, and two synchronizers that sample at the same edge can differ. Zero-delay
// simulation never does that, so the bench holds the first flop of the request synchronizer at its old value
// for one more cycle after the request falls, in every other trial. An access that the fabric side ends with
// ERROR must not be taken by the core half after the reset.
module crossing_inject_tb;

    localparam int TRIALS = 600;

    logic hclk = 1'b0;
    logic clk = 1'b0;
    logic hresetn = 1'b0;
    logic rst_n = 1'b0;
    logic core_rst_n;
    logic [1:0] core_release;

    logic        fabric_req;
    logic        fabric_write = 1'b1;
    logic [15:0] fabric_addr = 16'h0224;
    logic [31:0] fabric_wdata = 32'd0;
    wire         fabric_resp_valid;
    wire  [31:0] fabric_rdata;
    wire         fabric_error;
    wire         fabric_ready;
    wire         fabric_alive;

    wire         req_valid;
    wire         write;
    wire  [15:0] addr;
    wire  [31:0] wdata;
    logic        resp_valid = 1'b0;
    logic [31:0] rdata = 32'd0;
    logic        error = 1'b0;

    cdc_handshake dut (
        .hclk(hclk),
        .hresetn(hresetn),
        .fabric_req(fabric_req),
        .fabric_write(fabric_write),
        .fabric_addr(fabric_addr),
        .fabric_wdata(fabric_wdata),
        .fabric_resp_valid(fabric_resp_valid),
        .fabric_rdata(fabric_rdata),
        .fabric_error(fabric_error),
        .fabric_ready(fabric_ready),
        .fabric_alive(fabric_alive),
        .clk(clk),
        .rst_n(core_rst_n),
        .req_valid(req_valid),
        .write(write),
        .addr(addr),
        .wdata(wdata),
        .resp_valid(resp_valid),
        .rdata(rdata),
        .error(error)
    );

    always #6.6665 hclk = ~hclk;
    always #4.1665 clk = ~clk;

    // the core reset leaves reset_sync at the second clk edge after rst_n rises
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_release <= 2'b00;
        end else begin
            core_release <= {core_release[0], 1'b1};
        end
    end
    assign core_rst_n = core_release[1];

    // register block: answers one cycle after it takes a new request
    logic taken;
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            taken <= 1'b0;
            resp_valid <= 1'b0;
        end else begin
            taken <= req_valid;
            resp_valid <= req_valid & ~taken;
            rdata <= wdata;
        end
    end

    // AHB slave's hand-over, as the Interface document gives it: a core access waits until the crossing is
    // ready, is handed over once, and ends with the answer, or with ERROR once the crossing is no longer alive
    logic waiting = 1'b0;
    logic issued = 1'b0;
    logic ended_error;
    logic ended_okay;
    assign fabric_req = waiting & ~issued & fabric_ready;

    always @(posedge hclk) begin
        ended_error <= 1'b0;
        ended_okay <= 1'b0;
        if (waiting) begin
            if (issued & fabric_resp_valid) begin
                waiting <= 1'b0;
                ended_okay <= 1'b1;
            end else if (~fabric_alive & ~(issued & fabric_resp_valid)) begin
                waiting <= 1'b0;
                ended_error <= 1'b1;
            end else if (fabric_req) begin
                issued <= 1'b1;
            end
        end
    end

    // what the core half took, and when, by the access number in the write data
    realtime taken_at [int];
    realtime reset_at = -1.0;
    int late = 0;
    int errors = 0;
    int okays = 0;
    int injected = 0;

    always @(posedge req_valid) begin
        taken_at[wdata] = $realtime;
    end

    always @(negedge rst_n) begin
        reset_at = $realtime;
    end

    // late resolution of the request synchronizer's first flop, one clk cycle, after the request falls
    bit inject = 1'b0;
    always @(negedge dut.request) begin
        if (inject) begin
            @(posedge clk);
            #0.01;
            force dut.u_request_sync.stage1 = 1'b1;
            @(posedge clk);
            #0.01;
            release dut.u_request_sync.stage1;
            injected++;
        end
    end

    task automatic access(int number);
        @(negedge hclk);
        fabric_wdata = number;
        waiting = 1'b1;
        issued = 1'b0;
        for (int cycle = 0; waiting; cycle++) begin
            if (cycle == 2000) begin
                $display("CROSSING_INJECT FAIL: access %0d not answered in 2000 hclk cycles", number);
                $finish;
            end
            @(posedge hclk);
            #0.01;
        end
        if (ended_error) begin
            errors++;
            if (taken_at.exists(number) && taken_at[number] > reset_at && reset_at >= 0.0) begin
                $display("CROSSING_INJECT FAIL: access %0d answered ERROR but taken by the core half %0.3f ns after the core reset",
                         number, taken_at[number] - reset_at);
                late++;
            end
        end else begin
            okays++;
        end
    endtask

    initial begin
        int seed;
        int number;
        realtime offset;
        realtime width;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        number = 1;
        #37.3;
        hresetn = 1'b1;
        rst_n = 1'b1;
        wait (fabric_alive);
        for (int trial = 0; trial < TRIALS; trial++) begin
            inject = trial % 2;

            // An access, and a second one behind it with a short core reset near its hand-over. In half of
            // the trials the reset falls up to one hclk period before the request rises, where the fabric half
            // starts it on its old view of armed; in the others anywhere in the first 40 ns of the wait.
            access(number);
            number++;
            offset = trial % 4 < 2 ? $urandom_range(0, 133) * 0.1 : $urandom_range(0, 400) * 0.1;
            width = $urandom_range(3, 120) * 0.1;
            fork
                access(number);
                begin
                    if (trial % 4 < 2) begin
                        @(posedge hclk iff (waiting & ~issued & fabric_ready));
                    end
                    #(offset);
                    rst_n = 1'b0;
                    #(width);
                    rst_n = 1'b1;
                end
            join
            number++;

            // the crossing must come back within 200 hclk cycles
            for (int cycle = 0; cycle < 200 && !fabric_alive; cycle++) begin
                @(posedge hclk);
            end
            if (!fabric_alive) begin
                $display("CROSSING_INJECT FAIL: the crossing is not alive 200 hclk cycles after trial %0d", trial);
                $finish;
            end
            repeat ($urandom_range(0, 4)) @(posedge clk);
        end
        $display("crossing inject: %0d trials, %0d accesses answered OKAY, %0d ERROR, %0d injections, %0d taken late",
                 TRIALS, okays, errors, injected, late);
        if (late == 0 && injected > 0) begin
            $display("CROSSING_INJECT PASS");
        end
        $finish;
    end

endmodule
