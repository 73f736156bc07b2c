// Second top beside the bench: a sequencer thread that is active always holds a kind of bin, the
// design's own assertion in syntax_sequencer, restated here because the netlists written by Yosys
// carry no assertions. Written for the own draw's survivor c10, whose thread 3 stays active after
// its slice ends and which no port can see. DRAW_NETLIST selects the escaped generate names of
// those netlists.

`ifdef DRAW_NETLIST
  `define ACTIVE0 cabac_tb.dut.u_sequencer.\thread[0].active_q 
  `define KIND0 cabac_tb.dut.u_sequencer.\thread[0].kind_q 
  `define ACTIVE1 cabac_tb.dut.u_sequencer.\thread[1].active_q 
  `define KIND1 cabac_tb.dut.u_sequencer.\thread[1].kind_q 
  `define ACTIVE2 cabac_tb.dut.u_sequencer.\thread[2].active_q 
  `define KIND2 cabac_tb.dut.u_sequencer.\thread[2].kind_q 
  `define ACTIVE3 cabac_tb.dut.u_sequencer.\thread[3].active_q 
  `define KIND3 cabac_tb.dut.u_sequencer.\thread[3].kind_q 
`else
  `define ACTIVE0 cabac_tb.dut.u_sequencer.thread[0].active_q
  `define KIND0 cabac_tb.dut.u_sequencer.thread[0].kind_q
  `define ACTIVE1 cabac_tb.dut.u_sequencer.thread[1].active_q
  `define KIND1 cabac_tb.dut.u_sequencer.thread[1].kind_q
  `define ACTIVE2 cabac_tb.dut.u_sequencer.thread[2].active_q
  `define KIND2 cabac_tb.dut.u_sequencer.thread[2].kind_q
  `define ACTIVE3 cabac_tb.dut.u_sequencer.thread[3].active_q
  `define KIND3 cabac_tb.dut.u_sequencer.thread[3].kind_q
`endif

module sequencer_state_monitor #(
  parameter int THREAD = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       active,
  input logic [2:0] kind
);

  int active_cycles;
  int misses;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && active === 1'b1) begin
      active_cycles++;
      if (kind === 3'd0 || $isunknown(kind)) begin
        misses++;
        if (misses <= 3)
          $display("[%t] sequencer thread %0d active with kind %b", $realtime, THREAD, kind);
      end
    end
  end

endmodule

module sequencer_state_check;

  sequencer_state_monitor #(.THREAD(0)) u_thread0 (
    .clk(cabac_tb.dut.u_sequencer.clk), .rst_n(cabac_tb.dut.u_sequencer.rst_n), .active(`ACTIVE0), .kind(`KIND0));
  sequencer_state_monitor #(.THREAD(1)) u_thread1 (
    .clk(cabac_tb.dut.u_sequencer.clk), .rst_n(cabac_tb.dut.u_sequencer.rst_n), .active(`ACTIVE1), .kind(`KIND1));
  sequencer_state_monitor #(.THREAD(2)) u_thread2 (
    .clk(cabac_tb.dut.u_sequencer.clk), .rst_n(cabac_tb.dut.u_sequencer.rst_n), .active(`ACTIVE2), .kind(`KIND2));
  sequencer_state_monitor #(.THREAD(3)) u_thread3 (
    .clk(cabac_tb.dut.u_sequencer.clk), .rst_n(cabac_tb.dut.u_sequencer.rst_n), .active(`ACTIVE3), .kind(`KIND3));

  final begin
    automatic int misses = u_thread0.misses + u_thread1.misses + u_thread2.misses + u_thread3.misses;
    automatic int idle = (u_thread0.active_cycles == 0) + (u_thread1.active_cycles == 0) +
                         (u_thread2.active_cycles == 0) + (u_thread3.active_cycles == 0);
    $display("sequencer state: %0d active thread cycles checked, %0d misses, %0d threads never active",
             u_thread0.active_cycles + u_thread1.active_cycles + u_thread2.active_cycles + u_thread3.active_cycles,
             misses, idle);
    if (misses == 0 && idle == 0) $display("SEQUENCER STATE PASS");
    else $display("SEQUENCER STATE FAIL");
  end

endmodule
