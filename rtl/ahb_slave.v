module ahb_slave #(
    parameter NUM_THREADS = 4
) (
    input  wire        hclk,
    input  wire        hresetn,

    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg  [31:0] ahb_hrdata,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,
    output reg         ahb_irq,

    input  wire        core_irq,

    output wire        fabric_req,
    output reg         fabric_write,
    output reg  [15:0] fabric_addr,
    output wire [31:0] fabric_wdata,
    input  wire        fabric_resp_valid,
    input  wire [31:0] fabric_rdata,
    input  wire        fabric_error,
    input  wire        fabric_ready,
    input  wire        fabric_alive
);

    localparam [31:0] ID_VALUE     = 32'h43414201;
    localparam [2:0]  THREAD_LIMIT = NUM_THREADS;

    // address phase decode
    wire transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;

    wire word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
    wire is_id       = (ahb_haddr == 16'h0000);
    wire is_stat     = (ahb_haddr == 16'h0004);
    wire is_scratch  = (ahb_haddr == 16'h0008);
    wire is_control  = (ahb_haddr == 16'h0100) | (ahb_haddr == 16'h0104) | (ahb_haddr == 16'h0108);
    wire is_table    = (ahb_haddr[15:12] == 4'h1);

    wire [2:0] thread_field = ahb_haddr[7:5];
    wire [4:0] offset_field = ahb_haddr[4:0];
    wire is_thread = (ahb_haddr[15:8] == 8'h02) & (thread_field < THREAD_LIMIT) &
                     ((offset_field == 5'h00) | (offset_field == 5'h04) | (offset_field == 5'h08) |
                      (offset_field == 5'h0C) | (offset_field == 5'h10));

    wire fabric_hit = word_access & (is_id | is_stat | is_scratch);
    wire core_hit   = word_access & (is_control | is_thread | is_table);

    // transfer state
    reg         core_wait;
    reg         issued;
    reg         scratch_pending;
    reg  [31:0] scratch;

    wire [31:0] scratch_now = scratch_pending ? ahb_hwdata : scratch;
    wire        accepting   = ahb_hreadyout;
    wire        core_lost   = core_wait & ~fabric_alive & ~(issued & fabric_resp_valid);

    assign fabric_req   = core_wait & ~issued & fabric_ready;
    assign fabric_wdata = ahb_hwdata;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_hreadyout   <= 1'b1;
            ahb_hresp       <= 1'b0;
            core_wait       <= 1'b0;
            issued          <= 1'b0;
            scratch_pending <= 1'b0;
            scratch         <= 32'd0;
        end else begin
            scratch         <= scratch_now;
            scratch_pending <= 1'b0;
            if (accepting) begin
                ahb_hreadyout <= 1'b1;
                ahb_hresp     <= 1'b0;
                if (transfer) begin
                    if (fabric_hit) begin
                        scratch_pending <= is_scratch & ahb_hwrite;
                    end else if (core_hit & fabric_alive) begin
                        ahb_hreadyout <= 1'b0;
                        core_wait     <= 1'b1;
                        issued        <= 1'b0;
                    end else begin
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= 1'b1;
                    end
                end
            end else if (ahb_hresp) begin
                ahb_hreadyout <= 1'b1;
            end else if (issued & fabric_resp_valid) begin
                core_wait     <= 1'b0;
                ahb_hreadyout <= ~fabric_error;
                ahb_hresp     <= fabric_error;
            end else if (core_lost) begin
                core_wait     <= 1'b0;
                ahb_hresp     <= 1'b1;
            end else if (fabric_req) begin
                issued        <= 1'b1;
            end
        end
    end

    // read data and forwarded address
    always @(posedge hclk) begin
        if (accepting & transfer) begin
            ahb_hrdata   <= is_id ? ID_VALUE : is_stat ? {31'd0, fabric_ready} : is_scratch ? scratch_now : 32'd0;
            fabric_write <= ahb_hwrite;
            fabric_addr  <= ahb_haddr;
        end else if (core_wait & issued & fabric_resp_valid) begin
            ahb_hrdata   <= fabric_rdata;
        end
    end

    // interrupt
    wire irq_seen;

    sync_cell u_irq_sync (
        .clk(hclk),
        .rst_n(hresetn),
        .d(core_irq),
        .q(irq_seen)
    );

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_irq <= 1'b0;
        end else begin
            ahb_irq <= irq_seen;
        end
    end

endmodule
