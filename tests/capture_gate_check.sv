// Second top beside the bench: every SRAM wrapper's capture clock must pulse at exactly the edges
// that follow a read (or every edge in scan shift), as the clock-gating table of the specification
// says. The netlists written by Yosys keep the generate names as escaped identifiers, so
// DRAW_NETLIST selects those paths.

`ifdef DRAW_NETLIST
  `define BUFFER0 cabac_tb.dut.\buffer[0].u_buffer .u_sram
  `define BUFFER1 cabac_tb.dut.\buffer[1].u_buffer .u_sram
  `define BUFFER2 cabac_tb.dut.\buffer[2].u_buffer .u_sram
  `define BUFFER3 cabac_tb.dut.\buffer[3].u_buffer .u_sram
  `define STORE0 cabac_tb.dut.u_core.\thread[0].u_store .u_sram
  `define STORE1 cabac_tb.dut.u_core.\thread[1].u_store .u_sram
  `define STORE2 cabac_tb.dut.u_core.\thread[2].u_store .u_sram
  `define STORE3 cabac_tb.dut.u_core.\thread[3].u_store .u_sram
  `define LINE0 cabac_tb.dut.u_sequencer.\thread[0].u_neighbours .u_line_buffer
  `define LINE1 cabac_tb.dut.u_sequencer.\thread[1].u_neighbours .u_line_buffer
  `define LINE2 cabac_tb.dut.u_sequencer.\thread[2].u_neighbours .u_line_buffer
  `define LINE3 cabac_tb.dut.u_sequencer.\thread[3].u_neighbours .u_line_buffer
  `define TABLE cabac_tb.dut.u_core.u_table.u_sram
`else
  `define BUFFER0 cabac_tb.dut.buffer[0].u_buffer.u_sram
  `define BUFFER1 cabac_tb.dut.buffer[1].u_buffer.u_sram
  `define BUFFER2 cabac_tb.dut.buffer[2].u_buffer.u_sram
  `define BUFFER3 cabac_tb.dut.buffer[3].u_buffer.u_sram
  `define STORE0 cabac_tb.dut.u_core.thread[0].u_store.u_sram
  `define STORE1 cabac_tb.dut.u_core.thread[1].u_store.u_sram
  `define STORE2 cabac_tb.dut.u_core.thread[2].u_store.u_sram
  `define STORE3 cabac_tb.dut.u_core.thread[3].u_store.u_sram
  `define LINE0 cabac_tb.dut.u_sequencer.thread[0].u_neighbours.u_line_buffer
  `define LINE1 cabac_tb.dut.u_sequencer.thread[1].u_neighbours.u_line_buffer
  `define LINE2 cabac_tb.dut.u_sequencer.thread[2].u_neighbours.u_line_buffer
  `define LINE3 cabac_tb.dut.u_sequencer.thread[3].u_neighbours.u_line_buffer
  `define TABLE cabac_tb.dut.u_core.u_table.u_sram
`endif

module capture_gate_monitor #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic read,
  input logic scan_en,
  input logic gclk
);

  logic read_now;
  logic read_before;
  logic pulsed;
  int   checked;
  int   misses;

  always @(posedge clk) begin
    read_before <= read_now;
    read_now <= read;
  end

  always @(posedge gclk) if (gclk === 1'b1) pulsed = 1'b1;

  // the high phase ends well after any pulse of this edge
  always @(negedge clk) begin
    if (read_before === 1'b0 || read_before === 1'b1) begin
      checked++;
      if (pulsed !== (read_before | scan_en)) begin
        misses++;
        if (misses <= 3)
          $display("[%t] capture gate %s: pulse %b, expected %b (read at the edge before %b, scan_en %b)",
                   $realtime, NAME, pulsed, read_before | scan_en, read_before, scan_en);
      end
    end
    pulsed = 1'b0;
  end

endmodule

module capture_gate_check;

  capture_gate_monitor #(.NAME("buffer 0")) u_buffer0 (
    .clk(`BUFFER0.clk), .read(`BUFFER0.rd_en), .scan_en(`BUFFER0.scan_en), .gclk(`BUFFER0.capture_clk));
  capture_gate_monitor #(.NAME("buffer 1")) u_buffer1 (
    .clk(`BUFFER1.clk), .read(`BUFFER1.rd_en), .scan_en(`BUFFER1.scan_en), .gclk(`BUFFER1.capture_clk));
  capture_gate_monitor #(.NAME("buffer 2")) u_buffer2 (
    .clk(`BUFFER2.clk), .read(`BUFFER2.rd_en), .scan_en(`BUFFER2.scan_en), .gclk(`BUFFER2.capture_clk));
  capture_gate_monitor #(.NAME("buffer 3")) u_buffer3 (
    .clk(`BUFFER3.clk), .read(`BUFFER3.rd_en), .scan_en(`BUFFER3.scan_en), .gclk(`BUFFER3.capture_clk));
  capture_gate_monitor #(.NAME("context store 0")) u_store0 (
    .clk(`STORE0.clk), .read(`STORE0.rd_en), .scan_en(`STORE0.scan_en), .gclk(`STORE0.capture_clk));
  capture_gate_monitor #(.NAME("context store 1")) u_store1 (
    .clk(`STORE1.clk), .read(`STORE1.rd_en), .scan_en(`STORE1.scan_en), .gclk(`STORE1.capture_clk));
  capture_gate_monitor #(.NAME("context store 2")) u_store2 (
    .clk(`STORE2.clk), .read(`STORE2.rd_en), .scan_en(`STORE2.scan_en), .gclk(`STORE2.capture_clk));
  capture_gate_monitor #(.NAME("context store 3")) u_store3 (
    .clk(`STORE3.clk), .read(`STORE3.rd_en), .scan_en(`STORE3.scan_en), .gclk(`STORE3.capture_clk));
  capture_gate_monitor #(.NAME("line buffer 0")) u_line0 (
    .clk(`LINE0.clk), .read(`LINE0.en & ~`LINE0.we), .scan_en(`LINE0.scan_en), .gclk(`LINE0.capture_clk));
  capture_gate_monitor #(.NAME("line buffer 1")) u_line1 (
    .clk(`LINE1.clk), .read(`LINE1.en & ~`LINE1.we), .scan_en(`LINE1.scan_en), .gclk(`LINE1.capture_clk));
  capture_gate_monitor #(.NAME("line buffer 2")) u_line2 (
    .clk(`LINE2.clk), .read(`LINE2.en & ~`LINE2.we), .scan_en(`LINE2.scan_en), .gclk(`LINE2.capture_clk));
  capture_gate_monitor #(.NAME("line buffer 3")) u_line3 (
    .clk(`LINE3.clk), .read(`LINE3.en & ~`LINE3.we), .scan_en(`LINE3.scan_en), .gclk(`LINE3.capture_clk));
  capture_gate_monitor #(.NAME("table")) u_table (
    .clk(`TABLE.clk), .read(`TABLE.en & ~`TABLE.we), .scan_en(`TABLE.scan_en), .gclk(`TABLE.capture_clk));

  final begin
    automatic int checked = u_buffer0.checked + u_buffer1.checked + u_buffer2.checked + u_buffer3.checked + u_store0.checked + u_store1.checked + u_store2.checked + u_store3.checked + u_line0.checked + u_line1.checked + u_line2.checked + u_line3.checked + u_table.checked;
    automatic int misses = u_buffer0.misses + u_buffer1.misses + u_buffer2.misses + u_buffer3.misses + u_store0.misses + u_store1.misses + u_store2.misses + u_store3.misses + u_line0.misses + u_line1.misses + u_line2.misses + u_line3.misses + u_table.misses;
    automatic int idle = (u_buffer0.checked == 0) + (u_buffer1.checked == 0) + (u_buffer2.checked == 0) + (u_buffer3.checked == 0) + (u_store0.checked == 0) + (u_store1.checked == 0) + (u_store2.checked == 0) + (u_store3.checked == 0) + (u_line0.checked == 0) + (u_line1.checked == 0) + (u_line2.checked == 0) + (u_line3.checked == 0) + (u_table.checked == 0);
    $display("capture gates: %0d gate cycles checked over 13 SRAMs, %0d misses, %0d SRAMs never checked",
             checked, misses, idle);
    if (misses == 0 && idle == 0) $display("CAPTURE GATE PASS");
    else $display("CAPTURE GATE FAIL");
  end

endmodule
