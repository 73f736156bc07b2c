--- a/tb/cabac_tb.sv
+++ b/tb/cabac_tb.sv
@@ -2700,6 +2700,14 @@
     register_write(ADDR_IRQ_STATUS, 32'(1) << t);
   endtask
 
+  task automatic renew_background();
+    for (int k = 0; k < THREADS; k++)
+      if (background_slice[k] >= 0 && compare_slice[k] > background_slice[k]) begin
+        finish_background(k);
+        start_background(k);
+      end
+  endtask
+
   task automatic sweep_next_slice(int t, int b);
     bit ok;
     logic [31:0] value;
@@ -2734,11 +2742,7 @@
     logic [31:0] status_after;
     logic [31:0] value;
 
-    for (int k = 0; k < THREADS; k++)
-      if (background_slice[k] >= 0 && compare_slice[k] > background_slice[k]) begin
-        finish_background(k);
-        start_background(k);
-      end
+    renew_background();
 
     // slice a buffered but for its last word
     param = slice_param(t, a, 1);
@@ -2896,6 +2900,472 @@
              sweep_spares, background_runs);
   endtask
 
+  // COMMAND values other than 1 and 2: 0 and 3, each of bits 2 to 31 beside a start and beside an
+  // abort, then high bits over 00 and over 11
+  localparam int UNDEFINED_COMMANDS = 70;
+
+  function automatic logic [31:0] undefined_command(int index);
+    logic [31:0] mixed [8] = '{32'h0000_0004, 32'h8000_0000, 32'hFFFF_FFFC, 32'h0001_0000, 32'h0000_0007,
+                               32'h8000_0003, 32'hFFFF_FFFF, 32'h0001_0003};
+    if (index == 0) return 32'd0;
+    if (index == 1) return 32'd3;
+    if (index < 32) return (32'd1 << index) | 32'd1;
+    if (index < 62) return (32'd1 << (index - 30)) | 32'd2;
+    return mixed[index - 62];
+  endfunction
+
+  // a START and an abort after every value would make the run too long, so each thread has them after
+  // 0, 3, the walking bits of its own quarter and two of the high-bit values
+  function automatic bit followed_command(int t, int index);
+    if (index < 2) return 1'b1;
+    if (index < 62) return (index < 32 ? index : index - 30) % THREADS == t;
+    return (index - 62) % THREADS == t;
+  endfunction
+
+  task automatic command_read(int t, int state);
+    int status;
+    logic [31:0] value;
+    ahb_transfer(1'b0, thread_register(t, COMMAND), '0, 1'b1, value, status);
+    if (status != OKAY || value != 0)
+      fail($sformatf("COMMAND read of thread %0d in state %0d answered %s with %h, OKAY with 0 specified", t, state,
+                     status_name(status), value));
+  endtask
+
+  // an undefined COMMAND write must answer ERROR and leave STATUS as it was
+  task automatic undefined_write(int t, logic [31:0] command, logic [31:0] expected);
+    int id;
+    int status;
+    logic [31:0] rdata;
+    logic [31:0] after;
+    ahb_post(1'b1, thread_register(t, COMMAND), command, 3'd2, 1'b1, id);
+    ahb_collect(id, rdata, status);
+    if (status != ERROR)
+      fail($sformatf("undefined COMMAND write of %h to thread %0d in state %0d answered %s, ERROR specified", command, t,
+                     expected[2:0], status_name(status)));
+    register_read(thread_register(t, STATUS), after, 1'b1);
+    if (after != expected)
+      fail($sformatf("thread %0d: STATUS %h after an undefined COMMAND write of %h, %h before", t, after, command, expected));
+    command_read(t, int'(expected[2:0]));
+  endtask
+
+  task automatic valid_command(int t, logic [31:0] command, logic [31:0] undefined);
+    int status;
+    logic [31:0] rdata;
+    ahb_transfer(1'b1, thread_register(t, COMMAND), command, 1'b1, rdata, status);
+    if (status != OKAY)
+      fail($sformatf("%s of thread %0d right after an undefined COMMAND write of %h answered %s",
+                     command == 1 ? "START" : "abort", t, undefined, status_name(status)));
+  endtask
+
+  // STATUS of a thread that has used up the data sent to it, twice the same 300 clk edges apart
+  task automatic read_stalled(int t, output logic [31:0] value);
+    logic [31:0] later;
+    int words;
+    while (scripted_words.size() > 0 || s_axis_tvalid) @(posedge clk);
+    for (int poll = 0; poll < 40; poll++) begin
+      words = thread_words_seen[t];
+      register_read(thread_register(t, STATUS), value, 1'b1);
+      repeat (300) @(posedge clk);
+      register_read(thread_register(t, STATUS), later, 1'b1);
+      if (later == value && thread_words_seen[t] == words) return;
+    end
+    fail($sformatf("thread %0d never stopped for data, STATUS %h", t, later));
+  endtask
+
+  task automatic check_done_bit(int t, int s);
+    logic [31:0] value;
+    register_read(ADDR_IRQ_STATUS, value, 1'b1);
+    if (!value[t] || value[8 + t])
+      fail($sformatf("command rule: IRQ_STATUS %h after slice %0d of thread %0d", value, s, t));
+    register_write(ADDR_IRQ_STATUS, 32'(1) << t, 1'b1);
+  endtask
+
+  // Each thread in turn takes every undefined value while idle, and then a part of them each followed
+  // by a START, the same value while it waits in state 2 for the first word of its shortest slice, and
+  // an abort; the other threads decode their longest slices meanwhile. Last, the thread decodes that
+  // slice whole with every undefined value written halfway through.
+  task automatic run_command_rule();
+    int a;
+    int half;
+    int words_before;
+    int followed;
+    int saved_compare [THREADS];
+    bit ok;
+    logic [31:0] command;
+    logic [31:0] status_before;
+    logic [31:0] value;
+    for (int k = 0; k < THREADS; k++) saved_compare[k] = compare_slice[k];
+    dma_enable = 1'b0;
+    ready_forced = 1'b1;
+    background_runs = 0;
+    followed = 0;
+    for (int t = 0; t < THREADS; t++) begin
+      a = sweep_slice(t, 1'b0);
+      if (a < 0) fail($sformatf("case %s has no normal slice on thread %0d", case_name, t));
+      for (int k = 0; k < THREADS; k++) begin
+        background_slice[k] = k == t ? -1 : sweep_slice(k, 1'b1);
+        if (k != t) start_background(k);
+      end
+      for (int index = 0; index < 3; index++) register_write(thread_register(t, 4 * index), slice_param(t, a, index), 1'b1);
+      compare_slice[t] = a;
+      compare_index[t] = 0;
+
+      // idle
+      register_read(thread_register(t, STATUS), status_before, 1'b1);
+      if (status_before[2:0] != 3'(STATE_IDLE)) fail($sformatf("command rule: thread %0d not idle, STATUS %h", t, status_before));
+      for (int index = 0; index < UNDEFINED_COMMANDS; index++) begin
+        renew_background();
+        undefined_write(t, undefined_command(index), status_before);
+      end
+
+      for (int index = 0; index < UNDEFINED_COMMANDS; index++) begin
+        if (!followed_command(t, index)) continue;
+        command = undefined_command(index);
+        renew_background();
+        words_before = thread_words_seen[t];
+        followed++;
+
+        // idle, then a START
+        register_read(thread_register(t, STATUS), status_before, 1'b1);
+        undefined_write(t, command, status_before);
+        valid_command(t, 32'd1, command);
+        poll_state(t, a, epoch, STATE_DECODE, 400, ok);
+
+        // decoding, then an abort
+        register_read(thread_register(t, STATUS), status_before, 1'b1);
+        undefined_write(t, command, status_before);
+        valid_command(t, 32'd2, command);
+        poll_state(t, a, epoch, STATE_ABORT, 40, ok);
+        send_race_words(t, a, 0, data_words(t, a) - 1, stream_edge);
+        poll_state(t, a, epoch, STATE_IDLE, 40, ok);
+        if (thread_words_seen[t] != words_before)
+          fail($sformatf("command rule: %0d words of thread %0d after an abort before its first word was sent",
+                         thread_words_seen[t] - words_before, t));
+        register_read(ADDR_IRQ_STATUS, value, 1'b1);
+        if (value[t] || value[8 + t])
+          fail($sformatf("command rule: IRQ_STATUS %h after an abort of thread %0d", value, t));
+      end
+
+      // the slice decoded whole
+      renew_background();
+      half = data_words(t, a) / 2;
+      register_write(thread_register(t, COMMAND), 32'd1, 1'b1);
+      if (half > 0) send_race_words(t, a, 0, half - 1, stream_edge);
+      poll_state(t, a, epoch, STATE_DECODE, 400, ok);
+      read_stalled(t, status_before);
+      if (status_before[2:0] != 3'(STATE_DECODE))
+        fail($sformatf("command rule: thread %0d halfway through slice %0d with STATUS %h", t, a, status_before));
+      for (int index = 0; index < UNDEFINED_COMMANDS; index++) begin
+        renew_background();
+        undefined_write(t, undefined_command(index), status_before);
+      end
+      send_race_words(t, a, half, data_words(t, a) - 1, stream_edge);
+      while (compare_slice[t] <= a) @(posedge clk);
+      poll_state(t, a, epoch, STATE_IDLE, 40, ok);
+      check_done_bit(t, a);
+      for (int k = 0; k < THREADS; k++) if (k != t) finish_background(k);
+    end
+    for (int k = 0; k < THREADS; k++) compare_slice[k] = saved_compare[k];
+    ready_forced = 1'b0;
+    $display("command rule: %0d undefined values on each thread while idle and while decoding, %0d more followed by a START and an abort; %0d background slices decoded",
+             UNDEFINED_COMMANDS, followed, background_runs);
+  endtask
+
+  // undefined COMMAND writes at the first hclk edge after a fabric reset and after a core reset, and as
+  // the first core access once FABRIC_STAT shows the core ready
+  task automatic run_command_resets();
+    int t;
+    int a;
+    int id;
+    int status;
+    int saved_compare [THREADS];
+    bit ok;
+    longint release_edge;
+    longint edge_index;
+    logic [31:0] status_before;
+    logic [31:0] value;
+    t = random_range(0, THREADS - 1);
+    a = sweep_slice(t, 1'b0);
+    for (int k = 0; k < THREADS; k++) saved_compare[k] = compare_slice[k];
+    ready_forced = 1'b1;
+
+    // fabric reset while thread t waits in state 2 for its first word and the others decode
+    for (int k = 0; k < THREADS; k++) begin
+      background_slice[k] = k == t ? -1 : sweep_slice(k, 1'b1);
+      if (k != t) start_background(k);
+    end
+    for (int index = 0; index < 3; index++) register_write(thread_register(t, 4 * index), slice_param(t, a, index), 1'b1);
+    compare_slice[t] = a;
+    compare_index[t] = 0;
+    register_write(thread_register(t, COMMAND), 32'd1, 1'b1);
+    poll_state(t, a, epoch, STATE_DECODE, 400, ok);
+    register_read(thread_register(t, STATUS), status_before, 1'b1);
+    wait_quiet_bus();
+    #(random_range(50, 950) * hclk_period_ns / 1000.0);
+    hresetn = 1'b0;
+    #(random_range(20, 40) * hclk_period_ns);
+    ahb_tight = 1'b1;
+    ahb_post(1'b1, thread_register(t, COMMAND), 32'h0000_0006, 3'd2, 1'b1, id);
+    release_fabric_reset(release_edge);
+    ahb_collect(id, value, status);
+    ahb_tight = 1'b0;
+    edge_index = ahb_accept_edge[id] - release_edge;
+    note($sformatf("undefined COMMAND write at hclk edge %0d after the fabric reset answered %s", edge_index,
+                   status_name(status)));
+    if (edge_index != 1) fail("undefined COMMAND write not placed at the first hclk edge after the fabric reset");
+    if (status != ERROR)
+      fail($sformatf("undefined COMMAND write of 00000006 at hclk edge 1 after the fabric reset answered %s, ERROR specified",
+                     status_name(status)));
+    wait_core_ready(1'b1);
+    undefined_write(t, 32'h8000_0002, status_before);
+    send_race_words(t, a, 0, data_words(t, a) - 1, stream_edge);
+    while (compare_slice[t] <= a) @(posedge clk);
+    poll_state(t, a, epoch, STATE_IDLE, 40, ok);
+    check_done_bit(t, a);
+    for (int k = 0; k < THREADS; k++) if (k != t) finish_background(k);
+
+    // core reset with every thread idle
+    while (scripted_words.size() > 0 || s_axis_tvalid) @(posedge clk);
+    wait_quiet_bus();
+    #(random_range(50, 950) * period_ns / 1000.0);
+    rst_n = 1'b0;
+    repeat (random_range(2, 20)) @(posedge clk);
+    wait_quiet_bus();
+    #(random_range(50, 950) * period_ns / 1000.0);
+    ahb_gap = 0;
+    rst_n = 1'b1;
+    release_edge = hclk_edge;
+    ahb_post(1'b1, thread_register(t, COMMAND), 32'h0000_0007, 3'd2, 1'b1, id);
+    ahb_collect(id, value, status);
+    edge_index = ahb_accept_edge[id] - release_edge;
+    note($sformatf("undefined COMMAND write at hclk edge %0d after the core reset answered %s", edge_index,
+                   status_name(status)));
+    if (edge_index > 2) fail("undefined COMMAND write not placed in the first hclk cycle after the core reset");
+    if (status != ERROR)
+      fail($sformatf("undefined COMMAND write of 00000007 in the first hclk cycle after the core reset answered %s, ERROR specified",
+                     status_name(status)));
+    wait_core_ready(1'b1);
+    undefined_write(t, 32'hFFFF_FFFE, 32'(STATE_IDLE));
+    expect_register(ADDR_TABLE_VALID, '1, '0);
+
+    // table loaded again, then the slice decoded whole
+    load_table(1'b0);
+    compare_slice[t] = a;
+    compare_index[t] = 0;
+    send_race_words(t, a, 0, data_words(t, a) - 1, stream_edge);
+    for (int index = 0; index < 3; index++) register_write(thread_register(t, 4 * index), slice_param(t, a, index), 1'b1);
+    register_write(thread_register(t, COMMAND), 32'd1, 1'b1);
+    while (compare_slice[t] <= a) @(posedge clk);
+    poll_state(t, a, epoch, STATE_IDLE, 40, ok);
+    check_done_bit(t, a);
+    for (int k = 0; k < THREADS; k++) compare_slice[k] = saved_compare[k];
+    ready_forced = 1'b0;
+  endtask
+
+  // undefined COMMAND values written in states 1 to 5: both low-bit classes, with and without high bits
+  localparam int STATE_COMMANDS = 4;
+  localparam logic [31:0] STATE_COMMAND [STATE_COMMANDS] = '{32'h0000_0000, 32'h0000_0003, 32'h8000_0002, 32'hFFFF_FFFD};
+
+  // clk edge of every word of one thread
+  int timeline_thread = -1;
+  longint timeline [$];
+
+  always @(posedge clk)
+    if (rst_n && se_valid && se_ready && int'(se_data[63:61]) == timeline_thread) timeline.push_back(cycle);
+
+  task automatic undefined_only(int t, logic [31:0] command, int state);
+    int id;
+    int status;
+    logic [31:0] rdata;
+    ahb_post(1'b1, thread_register(t, COMMAND), command, 3'd2, 1'b1, id);
+    ahb_collect(id, rdata, status);
+    if (status != ERROR)
+      fail($sformatf("undefined COMMAND write of %h to thread %0d in state %0d answered %s, ERROR specified", command, t,
+                     state, status_name(status)));
+  endtask
+
+  task automatic next_word(int t);
+    int words;
+    words = thread_words_seen[t];
+    for (int waited = 0; thread_words_seen[t] == words; waited++) begin
+      if (waited == 2000) fail($sformatf("command states: no word of thread %0d for 2000 clk edges while it decodes", t));
+      @(posedge clk);
+    end
+  endtask
+
+  function automatic int error_slice(int t);
+    for (int s = 0; s < slice_count[t]; s++)
+      if (slice_flags(t, s) == 8'd1) return s;
+    return -1;
+  endfunction
+
+  // Slice a of thread t from its START back to idle: state 1, decoding from a full buffer, state 3
+  // until the slice-end record, which is held back, then an abort, state 4 and the record. With writes
+  // set, undefined values go to the thread in each of these states. State 1 lasts about 460 clk cycles,
+  // so its writes go between two STATUS reads only.
+  task automatic command_state_slice(int t, int a, bit writes, output logic [31:0] skip_status,
+                                     output logic [31:0] abort_status, output logic [31:0] idle_status);
+    bit ok;
+    logic [31:0] earlier;
+    logic [31:0] after;
+    logic [31:0] value;
+    scripted_word_t word;
+    for (int index = 0; index < 3; index++) register_write(thread_register(t, 4 * index), slice_param(t, a, index), 1'b1);
+    compare_slice[t] = a;
+    compare_index[t] = 0;
+    timeline.delete();
+    timeline_thread = t;
+
+    // the slice's words and a zero word after them, which covers the lookahead of the last bins
+    for (int index = 0; index <= data_words(t, a); index++) begin
+      word.thread = t;
+      word.due = stream_edge;
+      word.data = index < data_words(t, a) ? 32'(data_word(t, a, index)) : 32'd0;
+      word.keep = 4'b1111;
+      word.last = 1'b0;
+      scripted_words.push_back(word);
+    end
+    while (scripted_words.size() > 0 || s_axis_tvalid) @(posedge clk);
+    register_write(thread_register(t, COMMAND), 32'd1, 1'b1);
+
+    // context initialization
+    if (writes) begin
+      register_read(thread_register(t, STATUS), earlier, 1'b1);
+      for (int index = 0; index < STATE_COMMANDS; index++) undefined_only(t, STATE_COMMAND[index], STATE_INIT);
+      register_read(thread_register(t, STATUS), after, 1'b1);
+      if (earlier[2:0] != 3'(STATE_INIT) || after != earlier)
+        fail($sformatf("command states: thread %0d STATUS %h before and %h after the undefined writes, state 1 throughout needed",
+                       t, earlier, after));
+    end
+
+    // decoding, each write posted right after a word of the thread
+    next_word(t);
+    if (writes) begin
+      register_read(thread_register(t, STATUS), earlier, 1'b1);
+      for (int index = 0; index < STATE_COMMANDS; index++) begin
+        next_word(t);
+        undefined_only(t, STATE_COMMAND[index], STATE_DECODE);
+      end
+      next_word(t);
+      register_read(thread_register(t, STATUS), after, 1'b1);
+      if (earlier[2:0] != 3'(STATE_DECODE) || after[2:0] != 3'(STATE_DECODE) || compare_slice[t] > a)
+        fail($sformatf("command states: thread %0d STATUS %h before and %h after the undefined writes with %0d of %0d words out, decoding throughout needed",
+                       t, earlier, after, compare_index[t], expected_words(t, a)));
+    end
+
+    // state 3 until the record
+    while (compare_slice[t] <= a) @(posedge clk);
+    poll_state(t, a, epoch, STATE_SKIP, 40, ok);
+    register_read(thread_register(t, STATUS), skip_status, 1'b1);
+    if (writes)
+      for (int index = 0; index < STATE_COMMANDS; index++) undefined_write(t, STATE_COMMAND[index], skip_status);
+    register_read(ADDR_IRQ_STATUS, value, 1'b1);
+    if (value[t] || value[8 + t])
+      fail($sformatf("command states: IRQ_STATUS %h while thread %0d waits in state 3", value, t));
+
+    // abort, then state 4 until the record, where a second abort is ignored
+    register_write(thread_register(t, COMMAND), 32'd2, 1'b1);
+    register_read(thread_register(t, STATUS), abort_status, 1'b1);
+    if (abort_status[2:0] != 3'(STATE_ABORT))
+      fail($sformatf("command states: thread %0d STATUS %h after an abort in state 3", t, abort_status));
+    if (writes)
+      for (int index = 0; index < STATE_COMMANDS; index++) undefined_write(t, STATE_COMMAND[index], abort_status);
+    register_write(thread_register(t, COMMAND), 32'd2, 1'b1);
+    register_read(thread_register(t, STATUS), value, 1'b1);
+    if (value != abort_status)
+      fail($sformatf("command states: thread %0d STATUS %h after an abort in state 4, %h before", t, value, abort_status));
+    word.thread = t;
+    word.due = stream_edge;
+    word.data = 32'd0;
+    word.keep = 4'b1000;
+    word.last = 1'b1;
+    scripted_words.push_back(word);
+    poll_state(t, a, epoch, STATE_IDLE, 40, ok);
+    register_read(thread_register(t, STATUS), idle_status, 1'b1);
+    register_read(ADDR_IRQ_STATUS, value, 1'b1);
+    if (value[t] || value[8 + t])
+      fail($sformatf("command states: IRQ_STATUS %h after the abort of thread %0d", value, t));
+    timeline_thread = -1;
+  endtask
+
+  // slice e stops on an error and takes undefined values in state 5, a refused START and an abort
+  task automatic command_error_stop(int t, int e);
+    bit ok;
+    logic [31:0] status_value;
+    logic [31:0] after;
+    logic [31:0] value;
+    for (int index = 0; index < 3; index++) register_write(thread_register(t, 4 * index), slice_param(t, e, index), 1'b1);
+    compare_slice[t] = e;
+    compare_index[t] = 0;
+    send_race_words(t, e, 0, data_words(t, e) - 1, stream_edge);
+    register_write(thread_register(t, COMMAND), 32'd1, 1'b1);
+    while (compare_slice[t] <= e) @(posedge clk);
+    poll_state(t, e, epoch, STATE_ERROR, 40, ok);
+    register_read(thread_register(t, STATUS), status_value, 1'b1);
+    for (int index = 0; index < STATE_COMMANDS; index++) undefined_write(t, STATE_COMMAND[index], status_value);
+    refused_start(t, STATE_ERROR, after);
+    register_read(ADDR_IRQ_STATUS, value, 1'b1);
+    if ((value & (32'h0101 << t)) != 32'h0100 << t)
+      fail($sformatf("command states: IRQ_STATUS %h in the error stop of thread %0d", value, t));
+    register_write(thread_register(t, COMMAND), 32'd2, 1'b1);
+    poll_state(t, e, epoch, STATE_IDLE, 40, ok);
+    register_write(ADDR_IRQ_STATUS, 32'h0100 << t, 1'b1);
+  endtask
+
+  // Thread 1 runs its shortest normal slice twice, without and with undefined writes in states 1 to
+  // 4, with the other threads idle, so that its words come at the same clk edges counted from its
+  // first word. It then stops on an error with undefined writes in state 5, and decodes the slice
+  // once more.
+  task automatic run_command_states();
+    int t;
+    int a;
+    int e;
+    int span;
+    int saved_compare [THREADS];
+    bit ok;
+    longint reference [$];
+    logic [31:0] reference_status [3];
+    logic [31:0] trial_status [3];
+    t = 1;
+    a = sweep_slice(t, 1'b0);
+    e = error_slice(t);
+    if (a < 0 || e < 0) fail($sformatf("case %s lacks a normal slice or an error stop slice on thread %0d", case_name, t));
+    for (int k = 0; k < THREADS; k++) saved_compare[k] = compare_slice[k];
+    dma_enable = 1'b0;
+    ready_forced = 1'b1;
+
+    command_state_slice(t, a, 1'b0, reference_status[0], reference_status[1], reference_status[2]);
+    reference = timeline;
+    span = int'(reference[reference.size() - 1] - reference[0]);
+    if (span > SLOTS * slice_bins(t, a))
+      fail($sformatf("command states: %0d clk edges between the first and last word of thread %0d slice %0d for %0d bins, so not a bin in every slot",
+                     span, t, a, slice_bins(t, a)));
+    command_state_slice(t, a, 1'b1, trial_status[0], trial_status[1], trial_status[2]);
+    for (int index = 1; index < reference.size(); index++)
+      if (timeline[index] - timeline[0] != reference[index] - reference[0])
+        fail($sformatf("command states: word %0d of thread %0d slice %0d %0d clk edges after its first word with undefined writes, %0d without",
+                       index, t, a, timeline[index] - timeline[0], reference[index] - reference[0]));
+    for (int index = 0; index < 3; index++)
+      if (trial_status[index] != reference_status[index])
+        fail($sformatf("command states: thread %0d STATUS %h in state %0d with undefined writes, %h without", t,
+                       trial_status[index], reference_status[index][2:0], reference_status[index]));
+
+    command_error_stop(t, e);
+
+    for (int index = 0; index < 3; index++) register_write(thread_register(t, 4 * index), slice_param(t, a, index), 1'b1);
+    compare_slice[t] = a;
+    compare_index[t] = 0;
+    send_race_words(t, a, 0, data_words(t, a) - 1, stream_edge);
+    register_write(thread_register(t, COMMAND), 32'd1, 1'b1);
+    while (compare_slice[t] <= a) @(posedge clk);
+    poll_state(t, a, epoch, STATE_IDLE, 40, ok);
+    check_done_bit(t, a);
+    for (int k = 0; k < THREADS; k++) compare_slice[k] = saved_compare[k];
+    ready_forced = 1'b0;
+    $display("command states: thread %0d slice %0d, %0d words over %0d clk edges for %0d bins, the same with %0d undefined values in each of states 1 to 4; slice %0d, %0d in state 5",
+             t, a, reference.size(), span, slice_bins(t, a), STATE_COMMANDS, e, STATE_COMMANDS);
+  endtask
+
   // thread 0 is held idle while the DMA sends it one-word slices, each as early as the room rule allows,
   // and threads 1 to 3 decode; its flag must fall for the slice-end queue and stay low
   task automatic run_queue_phase();
@@ -3121,6 +3591,9 @@
           run_column_race();
           run_abort_race();
           run_abort_sweep();
+          run_command_rule();
+          run_command_states();
+          run_command_resets();
         end
       end
     endcase
