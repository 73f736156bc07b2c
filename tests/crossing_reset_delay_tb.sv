`timescale 1ns/1ps

// Zero-delay simulation clears the core half at the fall of rst_n, but on silicon the core reset reaches it
// only through the reset synchronizer's clear and the reset tree. This bench delays that assertion by
// +d_rst_ns, and unarmed into its core-side synchronizer by +d_u_ns, around the edge h at which the fabric
// half sees armed again after an earlier core reset.
module crossing_reset_delay_tb;

    // run settings (plusargs)
    real clk_ns = 8.333;
    real hclk_ns = 13.333;
    real d_rst = 0.0;
    real d_u = 0.0;
    real d_armed = 0.0;
    real offset_min = -8.0;
    real offset_max = 8.0;
    real offset_step = 0.25;
    real width_min = 0.25;
    real width_max = 3.0;
    real width_step = 0.25;
    real phase_step = 0.25;
    string slave_name = "model";
    bit rtl_slave = 1'b0;

    logic hclk = 1'b0;
    logic clk = 1'b0;
    logic hresetn = 1'b0;
    logic rst_n = 1'b0;
    logic [1:0] core_release;
    logic core_rst_n = 1'b0;

    wire         fabric_req;
    wire         fabric_write;
    wire  [15:0] fabric_addr;
    wire  [31:0] fabric_wdata;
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

    // clocks
    // Edges are placed at absolute times, so that rounding to the picosecond does not drift. A phase request
    // moves the next clk rise onto the grid phase_at + n clk_ns, with at least 0.1 ns of low phase before it.
    real hclk_origin = 0.5;
    real clk_next = 1.0;
    real phase_at = -1.0;
    realtime phase_set_at = -1.0;
    longint hclk_count = 0;

    initial begin
        forever begin
            #(hclk_origin + hclk_count * hclk_ns - $realtime) hclk = 1'b1;
            #(hclk_ns / 2.0) hclk = 1'b0;
            hclk_count++;
        end
    end

    initial begin
        forever begin
            #(clk_next - $realtime) clk = 1'b1;
            #(clk_ns / 2.0) clk = 1'b0;
            clk_next += clk_ns;
            if (phase_at >= 0.0) begin
                clk_next = phase_at + $ceil(($realtime + 0.1 - phase_at) / clk_ns) * clk_ns;
                phase_at = -1.0;
                phase_set_at = $realtime;
            end
        end
    end

    function automatic real hclk_edge_after(real t);
        real edge_time;
        edge_time = hclk_origin + ($floor((t - hclk_origin) / hclk_ns) + 1.0) * hclk_ns;
        if (edge_time < t + 0.0006) begin
            edge_time += hclk_ns;
        end
        return edge_time;
    endfunction

    // core reset synchronizer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_release <= 2'b00;
        end else begin
            core_release <= {core_release[0], 1'b1};
        end
    end

    // reset tree to the core half
    // Only the assertion is delayed. The release leaves the synchronizer at a clk edge and must reach every
    // register before the next one (recovery), so in zero-delay simulation it acts as if it had no delay.
    int bench_errors = 0;
    bit tree_pending = 1'b0;
    realtime tree_fall_at = -1.0;

    always @(negedge core_release[1]) begin
        tree_pending = 1'b1;
        #(d_rst);
        core_rst_n = 1'b0;
        tree_fall_at = $realtime;
        tree_pending = 1'b0;
    end

    always @(posedge core_release[1]) begin
        if (tree_pending) begin
            $display("CROSSING_RESET_DELAY FAIL: bench, the core reset is released at %0.3f ns before its delayed assertion",
                     $realtime);
            bench_errors++;
        end
        core_rst_n <= 1'b1;
    end

    // late paths into the synchronizers
    logic armed_late;
    realtime armed_changed_at = 0.0;

    always @(dut.armed) begin
        armed_changed_at = $realtime;
        armed_late <= #(d_armed) dut.armed;
    end

    always @(dut.u_armed_sync.d) begin
        if (d_armed > 0.0 && $realtime > 2.0 && ($realtime - armed_changed_at - d_armed > 0.002 ||
                                                 $realtime - armed_changed_at - d_armed < -0.002)) begin
            $display("CROSSING_RESET_DELAY FAIL: bench, armed reaches its synchronizer %0.3f ns after it changes",
                     $realtime - armed_changed_at);
            bench_errors++;
        end
    end

`ifndef BASE_PROTOCOL
    logic unarmed_late;
    realtime unarmed_changed_at = 0.0;

    always @(dut.unarmed) begin
        unarmed_changed_at = $realtime;
        unarmed_late <= #(d_u) dut.unarmed;
    end

    always @(dut.u_unarmed_sync.d) begin
        if (d_u > 0.0 && $realtime > 2.0 && ($realtime - unarmed_changed_at - d_u > 0.002 ||
                                             $realtime - unarmed_changed_at - d_u < -0.002)) begin
            $display("CROSSING_RESET_DELAY FAIL: bench, unarmed reaches its synchronizer %0.3f ns after it changes",
                     $realtime - unarmed_changed_at);
            bench_errors++;
        end
    end
`endif

    // register block: answers one cycle after it takes a new request
    logic taken;
    int performed [int];
    realtime performed_at [int];

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            taken <= 1'b0;
            resp_valid <= 1'b0;
        end else begin
            taken <= req_valid;
            resp_valid <= req_valid & ~taken;
            rdata <= wdata;
            if (req_valid & ~taken) begin
                note($sformatf("register block takes write %0d", wdata));
                performed[wdata] = performed.exists(wdata) ? performed[wdata] + 1 : 1;
                performed_at[wdata] = $realtime;
            end
        end
    end

    // AHB slave's hand-over as the crossing injection bench models it
    logic waiting = 1'b0;
    logic issued = 1'b0;
    logic ended_error = 1'b0;
    logic ended_okay = 1'b0;
    logic [31:0] model_wdata = 32'd0;
    wire model_req = waiting & ~issued & fabric_ready;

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
            end else if (model_req) begin
                issued <= 1'b1;
            end
        end
    end

    // AHB slave of the RTL, for +slave=rtl
    logic        hsel = 1'b0;
    logic [15:0] haddr = 16'h0000;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = 32'd0;
    wire  [31:0] hrdata;
    wire         hreadyout;
    wire         hresp;
    wire         slave_req;
    wire         slave_write;
    wire  [15:0] slave_addr;
    wire  [31:0] slave_wdata;

    ahb_slave u_slave (
        .hclk(hclk),
        .hresetn(hresetn),
        .ahb_hsel(hsel),
        .ahb_haddr(haddr),
        .ahb_htrans(htrans),
        .ahb_hwrite(hwrite),
        .ahb_hsize(hsize),
        .ahb_hwdata(hwdata),
        .ahb_hready(hreadyout),
        .ahb_hrdata(hrdata),
        .ahb_hreadyout(hreadyout),
        .ahb_hresp(hresp),
        .ahb_irq(),
        .core_irq(1'b0),
        .fabric_req(slave_req),
        .fabric_write(slave_write),
        .fabric_addr(slave_addr),
        .fabric_wdata(slave_wdata),
        .fabric_resp_valid(fabric_resp_valid),
        .fabric_rdata(fabric_rdata),
        .fabric_error(fabric_error),
        .fabric_ready(fabric_ready),
        .fabric_alive(fabric_alive)
    );

    assign fabric_req   = rtl_slave ? slave_req : model_req;
    assign fabric_write = rtl_slave ? slave_write : 1'b1;
    assign fabric_addr  = rtl_slave ? slave_addr : 16'h0224;
    assign fabric_wdata = rtl_slave ? slave_wdata : model_wdata;

    // one core write, from now until its answer
    int stalled = 0;

    task automatic access(int number, output bit okay);
        if (rtl_slave) begin
            hsel = 1'b1;
            htrans = 2'b10;
            haddr = 16'h0224;
            hwrite = 1'b1;
            hsize = 3'd2;
            @(posedge hclk);
            if (!hreadyout) begin
                $display("CROSSING_RESET_DELAY FAIL: bench, address phase of access %0d at %0.3f ns while the slave waits",
                         number, $realtime);
                bench_errors++;
            end
            #0.01;
            hsel = 1'b0;
            htrans = 2'b00;
            hwdata = number;
            for (int cycle = 0; 1; cycle++) begin
                if (cycle == 2000) begin
                    stalled++;
                    okay = 1'b0;
                    return;
                end
                @(negedge hclk);
                if (hreadyout) begin
                    okay = !hresp;
                    @(posedge hclk);
                    #0.01;
                    return;
                end
            end
        end else begin
            model_wdata = number;
            waiting = 1'b1;
            issued = 1'b0;
            for (int cycle = 0; waiting; cycle++) begin
                if (cycle == 2000) begin
                    stalled++;
                    okay = 1'b0;
                    waiting = 1'b0;
                    return;
                end
                @(posedge hclk);
                #0.01;
            end
            okay = ended_okay;
        end
    endtask

    // trace of the trial, printed for the first failure
    bit tracing = 1'b0;
    realtime trace_until = 0.0;
    realtime trace_at [$];
    string trace_text [$];

    function automatic void note(string text);
        if (tracing && $realtime <= trace_until) begin
            trace_at.push_back($realtime);
            trace_text.push_back(text);
        end
    endfunction

    always @(posedge hclk) note("hclk edge");
    always @(posedge clk) note("clk edge");
    always @(rst_n) note($sformatf("rst_n %b", rst_n));
    always @(core_rst_n) note($sformatf("core half reset (tree) %b", core_rst_n));
    always @(core_release[1]) note($sformatf("reset synchronizer out %b", core_release[1]));
    always @(dut.armed) note($sformatf("armed %b", dut.armed));
    always @(dut.u_armed_sync.d) note($sformatf("armed at its synchronizer %b", dut.u_armed_sync.d));
    always @(dut.u_armed_sync.stage1) note($sformatf("u_armed_sync.stage1 %b", dut.u_armed_sync.stage1));
    always @(dut.armed_seen) note($sformatf("armed_seen %b", dut.armed_seen));
`ifndef BASE_PROTOCOL
    always @(dut.unarmed) note($sformatf("unarmed %b", dut.unarmed));
    always @(dut.u_unarmed_sync.d) note($sformatf("unarmed at its synchronizer %b", dut.u_unarmed_sync.d));
    always @(dut.u_unarmed_sync.stage1) note($sformatf("u_unarmed_sync.stage1 %b", dut.u_unarmed_sync.stage1));
    always @(dut.unarmed_seen) note($sformatf("unarmed_seen %b", dut.unarmed_seen));
`endif
    always @(dut.linked_seen) note($sformatf("linked_seen %b", dut.linked_seen));
    always @(dut.request) note($sformatf("request %b", dut.request));
    always @(dut.u_request_sync.stage1) note($sformatf("u_request_sync.stage1 %b", dut.u_request_sync.stage1));
    always @(dut.request_seen) note($sformatf("request_seen %b", dut.request_seen));
    always @(dut.busy) note($sformatf("busy %b", dut.busy));
    always @(req_valid) note($sformatf("req_valid %b (wdata %0d)", req_valid, wdata));
    always @(dut.ack) note($sformatf("ack %b", dut.ack));
    always @(dut.ack_seen) note($sformatf("ack_seen %b", dut.ack_seen));
    always @(fabric_ready) note($sformatf("fabric_ready %b", fabric_ready));
    always @(fabric_alive) note($sformatf("fabric_alive %b", fabric_alive));
    always @(fabric_req) note($sformatf("fabric_req %b", fabric_req));
    always @(waiting) note($sformatf("slave model waiting %b", waiting));
    always @(ended_okay) if (ended_okay) note("slave model answers OKAY");
    always @(ended_error) if (ended_error) note("slave model answers ERROR");
    always @(htrans) note($sformatf("htrans %b", htrans));
    always @(hreadyout) note($sformatf("hreadyout %b", hreadyout));
    always @(hresp) note($sformatf("hresp %b", hresp));
    always @(u_slave.core_wait) note($sformatf("slave core_wait %b", u_slave.core_wait));

    // clk edges on the trial's grid once the phase is set
    real grid_h = 0.0;
    real grid_phase = 0.0;
    always @(posedge clk) begin
        real cycles;
        if (tracing && phase_at < 0.0 && $realtime > phase_set_at + 0.1) begin
            cycles = ($realtime - grid_h - grid_phase) / clk_ns;
            if (cycles - $floor(cycles + 0.5) > 0.0002 || cycles - $floor(cycles + 0.5) < -0.0002) begin
                $display("CROSSING_RESET_DELAY FAIL: bench, clk edge at %0.3f ns off the grid of phase h+%0.3f ns",
                         $realtime, grid_phase);
                bench_errors++;
            end
        end
    end

    // request rise of the probe access
    realtime request_rose_at = -1.0;
    always @(posedge dut.request) request_rose_at = $realtime;

    // sweep
    int trials = 0;
    int accesses = 0;
    int okays = 0;
    int errors = 0;
    int failures = 0;
    int late_errors = 0;
    int lost = 0;
    int repeated = 0;
    int followup_errors = 0;
    int request_edges [int];
    bit first_failure_shown = 1'b0;
    string first_failure = "none";

    function automatic string edge_name(realtime t, real h);
        real from_h = t - h;
        if (from_h > -0.0005 && from_h < 0.0005) begin
            from_h = 0.0;
        end
        return $sformatf("h%s%0.3f", from_h >= 0.0 ? "+" : "", from_h);
    endfunction

    task automatic fail_trial(string what, int trial, real phase, real width, real offset, real h, int number);
        failures++;
        if (failures <= 10) begin
            $display("CROSSING_RESET_DELAY FAIL: trial %0d, %s (access %0d, clk phase h+%0.3f, rst_n fall h%s%0.3f, width %0.3f ns)",
                     trial, what, number, phase, offset >= 0.0 ? "+" : "", offset, width);
        end
        if (!first_failure_shown) begin
            first_failure_shown = 1'b1;
            first_failure = $sformatf("trial %0d, %s, clk phase h+%0.3f, rst_n h%s%0.3f to %s, core half reset %s, request %s, performed %s",
                                      trial, what, phase, offset >= 0.0 ? "+" : "", offset, edge_name(h + offset + width, h),
                                      edge_name(tree_fall_at, h),
                                      request_rose_at < 0.0 ? "never" : edge_name(request_rose_at, h),
                                      performed_at.exists(number) ? edge_name(performed_at[number], h) : "never");
            $display("first failing trial %0d: h at %0.3f ns, clk phase h+%0.3f ns, rst_n falls %s and rises %s (width %0.3f ns)",
                     trial, h, phase, edge_name(h + offset, h), edge_name(h + offset + width, h), width);
            $display("  core half reset at %s, request rose at %s, access %0d performed %0d time(s), last at %s",
                     edge_name(tree_fall_at, h), request_rose_at < 0.0 ? "never" : edge_name(request_rose_at, h),
                     number, performed.exists(number) ? performed[number] : 0,
                     performed_at.exists(number) ? edge_name(performed_at[number], h) : "never");
            $display("  trace (ns from h):");
            foreach (trace_at[index]) begin
                $display("    %9.3f  %s", trace_at[index] - h, trace_text[index]);
            end
        end
    endtask

    task automatic run_trial(int trial, real phase, real width, real offset, inout int number);
        real h;
        real reset_at;
        realtime armed_at;
        realtime tree_at;
        bit okay;
        int probe;
        int settled;

        // earlier core reset: unarmed rises, then the core half arms again
        @(posedge hclk);
        #(0.5 + (trial % 5) * 2.5);
        rst_n = 1'b0;
        #(trial % 2 ? 60.0 : 1.0);
        rst_n = 1'b1;
        wait (core_rst_n == 1'b0);
        fork
            @(posedge dut.armed);
            repeat (200) @(posedge hclk);
        join_any
        disable fork;
        if (!dut.armed) begin
            $display("CROSSING_RESET_DELAY FAIL: bench, the core half does not arm after the earlier reset of trial %0d", trial);
            bench_errors++;
            return;
        end
        armed_at = $realtime;

        // edge h, at which the fabric half sees armed again, and the clk phase against it
        h = hclk_edge_after(armed_at + d_armed) + hclk_ns;
        grid_h = h;
        grid_phase = phase;
        phase_at = h + phase;
        reset_at = h + offset;
        trace_at.delete();
        trace_text.delete();
        tracing = 1'b1;
        trace_until = h + 1000.0;
        request_rose_at = -1.0;
        probe = number;
        number++;

        fork
            begin
                #(reset_at - $realtime);
                if (phase_at >= 0.0 || phase_set_at + 0.1 > reset_at + width) begin
                    $display("CROSSING_RESET_DELAY FAIL: bench, clk phase of trial %0d set after the fall of rst_n", trial);
                    bench_errors++;
                end
                rst_n = 1'b0;
                #(width);
                rst_n = 1'b1;
                wait (tree_fall_at > reset_at - 0.001);
            end
            begin
                #(h + 0.01 - $realtime);
                if (!dut.armed_seen) begin
                    $display("CROSSING_RESET_DELAY FAIL: bench, armed_seen is not high at the predicted edge h %0.3f ns of trial %0d",
                             h, trial);
                    bench_errors++;
                end
`ifndef BASE_PROTOCOL
                if (!dut.unarmed) begin
                    $display("CROSSING_RESET_DELAY FAIL: bench, unarmed is not high at edge h of trial %0d", trial);
                    bench_errors++;
                end
`endif
            end
            begin
                #(h + hclk_ns + 1.0 - $realtime);
                access(probe, okay);
            end
        join
        trace_until = $realtime + 30.0;
        tree_at = tree_fall_at;
        if (tree_at < reset_at - 0.001) begin
            $display("CROSSING_RESET_DELAY FAIL: bench, the core half was not reset in trial %0d", trial);
            bench_errors++;
        end
        accesses++;
        if (request_rose_at < 0.0) begin
            request_edges[-1] = request_edges.exists(-1) ? request_edges[-1] + 1 : 1;
        end else begin
            int edge_count = int'((request_rose_at - h) / hclk_ns);
            request_edges[edge_count] = request_edges.exists(edge_count) ? request_edges[edge_count] + 1 : 1;
        end

        // wait out the recovery, then a follow-up write that must be answered OKAY
        repeat (20) @(posedge hclk);
        settled = 0;
        for (int cycle = 0; cycle < 200 && settled < 2; cycle++) begin
            @(posedge hclk);
            settled = fabric_alive ? settled + 1 : 0;
        end
        tracing = 1'b0;

        if (okay) begin
            okays++;
            if (!performed.exists(probe)) begin
                lost++;
                fail_trial("answered OKAY but never performed", trial, phase, width, offset, h, probe);
            end else if (performed[probe] != 1) begin
                repeated++;
                fail_trial("answered OKAY but performed more than once", trial, phase, width, offset, h, probe);
            end
        end else begin
            // a write taken before the reset reaches the core half is cleared by that reset, so the limit is
            // the delayed assertion and not the fall of rst_n
            errors++;
            if (performed.exists(probe) && performed_at[probe] > tree_at) begin
                late_errors++;
                fail_trial($sformatf("answered ERROR but performed %0.3f ns after the core half was reset",
                                     performed_at[probe] - tree_at), trial, phase, width, offset, h, probe);
            end
        end
        if (settled < 2) begin
            fail_trial("the crossing is not alive 200 hclk cycles after the reset", trial, phase, width, offset, h, probe);
            return;
        end

        #(hclk_ns / 2.0);
        access(number, okay);
        accesses++;
        if (okay && performed.exists(number) && performed[number] == 1) begin
            okays++;
        end else begin
            followup_errors++;
            if (!okay) begin
                errors++;
            end
            fail_trial("follow-up write not answered OKAY and performed once", trial, phase, width, offset, h, number);
        end
        number++;
        repeat (2) @(posedge clk);
    endtask

    initial begin
        int number;
        int trial;
        int phases;
        int widths;
        int offsets;

        void'($value$plusargs("clk_ns=%f", clk_ns));
        void'($value$plusargs("hclk_ns=%f", hclk_ns));
        void'($value$plusargs("d_rst_ns=%f", d_rst));
        void'($value$plusargs("d_u_ns=%f", d_u));
        void'($value$plusargs("d_armed_ns=%f", d_armed));
        void'($value$plusargs("offset_min_ns=%f", offset_min));
        void'($value$plusargs("offset_max_ns=%f", offset_max));
        void'($value$plusargs("offset_step_ns=%f", offset_step));
        void'($value$plusargs("width_min_ns=%f", width_min));
        void'($value$plusargs("width_max_ns=%f", width_max));
        void'($value$plusargs("width_step_ns=%f", width_step));
        void'($value$plusargs("phase_step_ns=%f", phase_step));
        void'($value$plusargs("slave=%s", slave_name));
        rtl_slave = slave_name == "rtl";
        if (slave_name != "rtl" && slave_name != "model") begin
            $display("CROSSING_RESET_DELAY FAIL: bench, unknown slave %s", slave_name);
            $finish;
        end
`ifdef BASE_PROTOCOL
        if (d_u > 0.0) begin
            $display("crossing reset delay: the crossing has no unarmed, D_U %0.3f ns not applied", d_u);
        end
`else
        if (d_u > 0.0) begin
            force dut.u_unarmed_sync.d = unarmed_late;
        end
`endif
        if (d_armed > 0.0) begin
            force dut.u_armed_sync.d = armed_late;
        end
        phases = int'($floor(clk_ns / phase_step - 0.001)) + 1;
        widths = int'($floor((width_max - width_min) / width_step + 0.001)) + 1;
        offsets = int'($floor((offset_max - offset_min) / offset_step + 0.001)) + 1;

        #37.3;
        hresetn = 1'b1;
        rst_n = 1'b1;
        wait (fabric_alive);
        repeat (4) @(posedge hclk);

        number = 1;
        trial = 0;
        for (int phase_index = 0; phase_index < phases; phase_index++) begin
            for (int width_index = 0; width_index < widths; width_index++) begin
                for (int offset_index = 0; offset_index < offsets; offset_index++) begin
                    run_trial(trial, (phase_index + 0.5) * phase_step, width_min + width_index * width_step,
                              offset_min + offset_index * offset_step, number);
                    trial++;
                    trials++;
                    if (stalled > 0) begin
                        $display("CROSSING_RESET_DELAY FAIL: trial %0d, an access is not answered in 2000 hclk cycles", trial - 1);
                        break;
                    end
                end
                if (stalled > 0) break;
            end
            if (stalled > 0) break;
        end

        $display("crossing reset delay: clk %0.3f ns, hclk %0.3f ns, D_RST %0.3f ns, D_U %0.3f ns, D_ARMED %0.3f ns, slave %s",
                 clk_ns, hclk_ns, d_rst, d_u, d_armed, slave_name);
        $display("crossing reset delay: %0d trials (%0d clk phases, %0d widths %0.2f to %0.2f ns, %0d rst_n falls h%0.2f to h+%0.2f ns)",
                 trials, phases, widths, width_min, width_max, offsets, offset_min, offset_max);
        $display("crossing reset delay: probe request rose at h+2 in %0d trials, at h+3 in %0d, later in %0d, never in %0d",
                 request_edges.exists(2) ? request_edges[2] : 0, request_edges.exists(3) ? request_edges[3] : 0,
                 trials - (request_edges.exists(-1) ? request_edges[-1] : 0) - (request_edges.exists(2) ? request_edges[2] : 0)
                        - (request_edges.exists(3) ? request_edges[3] : 0),
                 request_edges.exists(-1) ? request_edges[-1] : 0);
        $display("crossing reset delay: %0d trials, %0d accesses (%0d OKAY, %0d ERROR), %0d failures (%0d ERROR performed after the reset, %0d OKAY lost, %0d OKAY repeated, %0d follow-up, %0d stalled), %0d bench errors, first failure: %s",
                 trials, accesses, okays, errors, failures + stalled, late_errors, lost, repeated, followup_errors, stalled,
                 bench_errors, first_failure);
        if (failures == 0 && stalled == 0 && bench_errors == 0 && trials > 0) begin
            $display("CROSSING_RESET_DELAY PASS");
        end else begin
            $display("CROSSING_RESET_DELAY FAIL");
        end
        $finish;
    end

endmodule
