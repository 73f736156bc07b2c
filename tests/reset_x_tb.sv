`timescale 1ns / 1ps

module reset_x_tb;

    localparam int THREADS = 4;
    localparam realtime CLK_HALF = 4.1665ns;
    localparam realtime HCLK_HALF = 6.6665ns;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n;
    logic hresetn;

    // idle inputs
    logic [31:0] s_axis_tdata = 32'd0;
    logic [3:0]  s_axis_tkeep = 4'd0;
    logic [2:0]  s_axis_tid = 3'd0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic        se_ready = 1'b1;
    logic        ahb_hsel = 1'b0;
    logic [15:0] ahb_haddr = 16'd0;
    logic [1:0]  ahb_htrans = 2'd0;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = 32'd0;
    logic        ahb_hready = 1'b1;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = 8'd0;

    wire               s_axis_tready;
    wire [THREADS-1:0] s_axis_room;
    wire [63:0]        se_data;
    wire               se_valid;
    wire [31:0]        ahb_hrdata;
    wire               ahb_hreadyout;
    wire               ahb_hresp;
    wire               ahb_irq;
    wire [7:0]         scan_out;

    cabac_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .hclk(hclk),
        .hresetn(hresetn),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tkeep(s_axis_tkeep),
        .s_axis_tid(s_axis_tid),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_room(s_axis_room),
        .se_data(se_data),
        .se_valid(se_valid),
        .se_ready(se_ready),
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
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clocks
    always #(CLK_HALF) clk = ~clk;

    // hclk starts 3.1 ns late, so that no edge of the two clocks coincides early in the run
    initial begin
        #3.1ns;
        forever #(HCLK_HALF) hclk = ~hclk;
    end

    // checks
    int cycles = 1000;
    bit checking = 1'b0;
    int failures = 0;
    int core_samples = 0;
    int fabric_samples = 0;

    task automatic unknown(input string name, input string value);
        failures++;
        if (failures <= 20) begin
            $display("%t  %s is unknown: %s", $realtime, name, value);
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            core_samples++;
            if ($isunknown(s_axis_tready)) unknown("s_axis_tready", $sformatf("%b", s_axis_tready));
            if ($isunknown(s_axis_room)) unknown("s_axis_room", $sformatf("%b", s_axis_room));
            if ($isunknown(se_valid)) unknown("se_valid", $sformatf("%b", se_valid));
            if (se_valid === 1'b1 && $isunknown(se_data)) unknown("se_data", $sformatf("%h", se_data));
            if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
        end
    end

    always @(negedge hclk) begin
        if (checking) begin
            fabric_samples++;
            if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
            if ($isunknown(ahb_hresp)) unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
            if ($isunknown(ahb_irq)) unknown("ahb_irq", $sformatf("%b", ahb_irq));
        end
    end

    // both resets low for 20 core cycles with the clocks running, released apart and off the edges
    // the resets fall from x after time zero, so that every asynchronous reset sees its edge
    initial begin
        $timeformat(-9, 3, " ns", 12);
        void'($value$plusargs("cycles=%d", cycles));
        #1ns;
        rst_n = 1'b0;
        hresetn = 1'b0;
        #169.2ns;
        hresetn = 1'b1;
        #9.7ns;
        rst_n = 1'b1;
        checking = 1'b1;
        repeat (cycles) @(posedge clk);
        @(negedge clk);
        checking = 1'b0;

        $display("samples: %0d on clk, %0d on hclk", core_samples, fabric_samples);
        if (failures == 0 && core_samples > 0 && fabric_samples > 0) begin
            $display("RESET_X PASS");
        end else begin
            $display("%0d unknown samples", failures);
            $display("RESET_X FAIL");
            $error("control outputs unknown after reset");
        end
        $finish;
    end

endmodule
