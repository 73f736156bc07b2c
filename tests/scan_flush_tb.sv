`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int CHAINS = 8;
    localparam int CORE_CHAINS = 7;
    localparam realtime HALF = 20ns;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic [7:0] scan_in = 8'd0;
    wire  [7:0] scan_out;

    wire        s_axis_tready;
    wire [3:0]  s_axis_room;
    wire [63:0] se_data;
    wire        se_valid;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire        ahb_irq;

    // shift mode, resets inactive, other inputs idle
    cabac_top dut (
        .clk(clk),
        .rst_n(1'b1),
        .hclk(hclk),
        .hresetn(1'b1),
        .s_axis_tdata(32'd0),
        .s_axis_tkeep(4'd0),
        .s_axis_tid(3'd0),
        .s_axis_tlast(1'b0),
        .s_axis_tvalid(1'b0),
        .s_axis_tready(s_axis_tready),
        .s_axis_room(s_axis_room),
        .se_data(se_data),
        .se_valid(se_valid),
        .se_ready(1'b0),
        .ahb_hsel(1'b0),
        .ahb_haddr(16'd0),
        .ahb_htrans(2'd0),
        .ahb_hwrite(1'b0),
        .ahb_hsize(3'd2),
        .ahb_hwdata(32'd0),
        .ahb_hready(1'b1),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .ahb_irq(ahb_irq),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // both clocks at 40 ns, hclk half a period behind clk
    // a flop of the other clock inside a chain then passes its bit on in the same cycle and shortens the chain by one
    always #(HALF) clk = ~clk;

    initial begin
        #(HALF);
        forever #(HALF) hclk = ~hclk;
    end

    // stimulus
    // zeros flush the chain, and one marker bit and a pseudo-random pattern as long as the flush follow them
    int bits = 1200;
    int cycles;
    logic stimulus [CHAINS][];
    logic observed [CHAINS][];

    function automatic void make_stimulus(input int chain);
        logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
        stimulus[chain] = new[cycles];
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (cycle < bits) begin
                stimulus[chain][cycle] = 1'b0;
            end else if (cycle == bits) begin
                stimulus[chain][cycle] = 1'b1;
            end else if (cycle <= 2 * bits) begin
                stimulus[chain][cycle] = lfsr[0];
                lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
            end else begin
                stimulus[chain][cycle] = 1'b0;
            end
        end
        observed[chain] = new[cycles];
    endfunction

    // scan_out is sampled and scan_in changed on the falling edge of the chain's own clock
    task automatic shift(input int first, input int last, ref logic clock);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clock);
            for (int chain = first; chain <= last; chain++) begin
                observed[chain][cycle] = scan_out[chain];
                scan_in[chain] = stimulus[chain][cycle];
            end
        end
    endtask

    // results
    int failed_chains = 0;

    task automatic judge(input int chain);
        int length = -1;
        int reported = -1;
        int mismatches = 0;
        int compared = 0;
        string verdict = "PASS";
        string reason = "";

        // the marker is the first bit out that is not zero after it went in
        for (int cycle = bits; cycle < cycles; cycle++) begin
            if (observed[chain][cycle] === 1'b1) begin
                length = cycle - bits;
                break;
            end else if (observed[chain][cycle] !== 1'b0) begin
                reason = $sformatf("scan_out is %b %0d cycles after the marker went in",
                                   observed[chain][cycle], cycle - bits);
                break;
            end
        end

        if (length < 0 && reason == "") begin
            reason = "the marker never came out";
        end

        if (length >= 0) begin
            for (int cycle = length; cycle < cycles; cycle++) begin
                compared++;
                if (observed[chain][cycle] !== stimulus[chain][cycle - length]) begin
                    mismatches++;
                    if (mismatches <= 5) begin
                        $display("chain %0d: bit %0d in came out as %b, expected %b", chain, cycle - length,
                                 observed[chain][cycle], stimulus[chain][cycle - length]);
                    end
                end
            end
            if (mismatches > 0) begin
                reason = $sformatf("%0d of %0d bits differ", mismatches, compared);
            end
        end

        if (!$value$plusargs($sformatf("length%0d=%%d", chain), reported)) begin
            reason = {reason, (reason == "") ? "" : ", ", "the flow reports no length"};
        end else if (length >= 0 && length != reported) begin
            reason = {reason, (reason == "") ? "" : ", ", $sformatf("the flow reports %0d flops", reported)};
        end

        if (reason != "") begin
            verdict = "FAIL";
            failed_chains++;
        end
        $display("chain %0d: length %0d, flow %0d, %0d bits compared: %s%s%s", chain, length, reported,
                 compared, verdict, (reason == "") ? "" : ": ", reason);
    endtask

    initial begin
        void'($value$plusargs("bits=%d", bits));
        cycles = 3 * bits + 1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            make_stimulus(chain);
        end

        fork
            shift(0, CORE_CHAINS - 1, clk);
            shift(CORE_CHAINS, CHAINS - 1, hclk);
        join

        for (int chain = 0; chain < CHAINS; chain++) begin
            judge(chain);
        end
        if (failed_chains == 0) begin
            $display("SCAN_FLUSH PASS");
        end else begin
            $display("SCAN_FLUSH FAIL");
            $error("%0d of %0d chains failed", failed_chains, CHAINS);
        end
        $finish;
    end

endmodule
