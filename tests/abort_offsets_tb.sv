`timescale 1ns / 1ps

module abort_offsets_tb;

  localparam int THREADS = 4;
  localparam int THREAD_WORDS = 1 << 18;
  localparam int MAX_SLICES = 2048;
  localparam int AHB_IDS = 4096;
  localparam logic [63:0] EMPTY_WORD = '1;

  localparam logic [15:0] ADDR_FABRIC_STAT = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0100;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0104;
  localparam logic [15:0] ADDR_TABLE_VALID = 16'h0108;
  localparam int COMMAND = 12;
  localparam int STATUS = 16;

  localparam int OKAY = 0;
  localparam int ERROR = 1;

  localparam int STATE_IDLE = 0;
  localparam int STATE_DECODE = 2;
  localparam int STATE_ABORT = 4;

  // the windows of the main testbench's abort sweep, in clk edges after the START
  localparam int WINDOWS = 2;
  localparam int GROUPS = 4;
  localparam int WIDTH = 14;
  localparam int WINDOW_FIRST [WINDOWS] = '{461, 1061};
  localparam int WINDOW_GROUPS [WINDOWS] = '{4, 1};
  localparam int MARGIN_PS = 300;

  // 13.333 ns in whole picoseconds
  localparam int HCLK_HIGH_PS = 6667;
  localparam int HCLK_LOW_PS = 6666;
  localparam int HCLK_PERIOD_PS = HCLK_HIGH_PS + HCLK_LOW_PS;

  // design under test

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic [31:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tkeep = '0;
  logic [2:0] s_axis_tid = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [THREADS-1:0] s_axis_room;

  logic [63:0] se_data;
  logic se_valid;
  logic se_ready = 1'b1;

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;
  logic [7:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // run settings

  string case_name = "errors";
  string case_folder = "tests/cases";
  real period_ns = 8.333;
  int unsigned seed = 1;
  // moves every START off its planned phase, so that the placement check can be seen to fail
  int phase_error_ps = 0;
  string aborted_text = "0";
  int aborted_thread = 0;

  bit checks_on = 1'b0;
  bit failed = 1'b0;
  longint progress_cycle = 0;
  longint stall_limit = 40000;
  longint cycle_limit = 2000000;

  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  string trial_name = "";

  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      if (trial_name != "") message = {trial_name, ": ", message};
      $display("[%0.3f ns] %s", $realtime, message);
      $display("ABORT OFFSETS FAIL");
      $fatal(1, "%s", message);
    end
  endtask

  // misses that fail the run at its end, so that every offset is still tried and reported
  string late_faults [$];

  task automatic fail_at_end(string message);
    late_faults.push_back($sformatf("[%0.3f ns] %s", $realtime, message));
    $display("[%0.3f ns] miss: %s", $realtime, message);
  endtask

  function automatic logic [15:0] thread_register(int t, int offset);
    return 16'(32'h0200 + 32 * t + offset);
  endfunction

  // case files

  logic [63:0] case_words [THREADS * THREAD_WORDS];
  logic [63:0] table_words [512];
  int slice_count [THREADS];
  int slice_base [THREADS][MAX_SLICES];

  function automatic logic [63:0] thread_word(int t, int index);
    return case_words[t * THREAD_WORDS + index];
  endfunction

  function automatic logic [63:0] slice_header(int t, int s);
    return thread_word(t, slice_base[t][s]);
  endfunction

  function automatic int data_words(int t, int s);
    logic [63:0] header;
    header = slice_header(t, s);
    return int'(header[47:32]);
  endfunction

  function automatic int expected_words(int t, int s);
    logic [63:0] header;
    header = slice_header(t, s);
    return int'(header[31:8]);
  endfunction

  function automatic logic [7:0] slice_flags(int t, int s);
    logic [63:0] header;
    header = slice_header(t, s);
    return header[7:0];
  endfunction

  function automatic logic [31:0] slice_param(int t, int s, int index);
    logic [63:0] first;
    logic [63:0] second;
    first = thread_word(t, slice_base[t][s] + 1);
    second = thread_word(t, slice_base[t][s] + 2);
    case (index)
      0: return first[63:32];
      1: return first[31:0];
      default: return second[63:32];
    endcase
  endfunction

  function automatic int slice_bins(int t, int s);
    logic [63:0] second;
    second = thread_word(t, slice_base[t][s] + 2);
    return int'(second[31:8]);
  endfunction

  function automatic logic [3:0] slice_last_keep(int t, int s);
    logic [63:0] second;
    second = thread_word(t, slice_base[t][s] + 2);
    return second[3:0];
  endfunction

  function automatic logic [63:0] data_word(int t, int s, int index);
    return thread_word(t, slice_base[t][s] + 3 + index);
  endfunction

  function automatic logic [63:0] expected_word(int t, int s, int index);
    return thread_word(t, slice_base[t][s] + 3 + data_words(t, s) + index);
  endfunction

  task automatic load_case();
    string path;
    int position;
    logic [63:0] header;
    logic [63:0] word;

    for (int row = 0; row < 512; row++) table_words[row] = EMPTY_WORD;
    path = {case_folder, "/", case_name, "/table.hex"};
    $readmemh(path, table_words);
    if (table_words[0] === EMPTY_WORD || table_words[511] !== 64'd0)
      fail($sformatf("%s is missing, short or has nonzero rows above 459", path));

    for (int t = 0; t < THREADS; t++) begin
      for (int index = 0; index < THREAD_WORDS; index++) case_words[t * THREAD_WORDS + index] = EMPTY_WORD;
      path = $sformatf("%s/%s/thread%0d.hex", case_folder, case_name, t);
      $readmemh(path, case_words, t * THREAD_WORDS);
      position = 0;
      slice_count[t] = 0;
      forever begin
        header = thread_word(t, position);
        if (header === 64'd0) break;
        if (header[63:56] !== 8'h5A || slice_count[t] == MAX_SLICES)
          fail($sformatf("%s: no slice record or terminator at line %0d", path, position + 1));
        slice_base[t][slice_count[t]] = position;
        position += 3 + int'(header[47:32]) + int'(header[31:8]);
        if (position >= THREAD_WORDS) fail($sformatf("%s: slice %0d runs past the end of the file", path, slice_count[t]));
        slice_count[t]++;
      end
      for (int s = 0; s < slice_count[t]; s++) begin
        if (data_words(t, s) == 0) fail($sformatf("%s: slice %0d has no data words", path, s));
        for (int index = 0; index < data_words(t, s); index++) begin
          word = data_word(t, s, index);
          if (word[63:32] !== 32'd0) fail($sformatf("%s: slice %0d data word %0d is not a stream word", path, s, index));
        end
        for (int index = 0; index < expected_words(t, s); index++) begin
          word = expected_word(t, s, index);
          if (word === EMPTY_WORD || word[63:61] !== 3'(t))
            fail($sformatf("%s: slice %0d expected word %0d names thread %0d", path, s, index, word[63:61]));
        end
      end
    end
  endtask

  // longest or shortest slice of a thread that ends normally and is sent whole with tlast
  function automatic int normal_slice(int t, bit longest);
    int chosen;
    chosen = -1;
    for (int s = 0; s < slice_count[t]; s++)
      if (slice_flags(t, s) == 8'd0 && (chosen < 0 || (longest ? slice_bins(t, s) > slice_bins(t, chosen)
                                                              : slice_bins(t, s) < slice_bins(t, chosen))))
        chosen = s;
    return chosen;
  endfunction

  // clocks

  // both clocks run on whole picoseconds, so that every clk edge lies on a known grid
  int clk_period_ps = 0;
  int clk_high_ps = 0;
  int hclk_stretch_ps = 0;
  longint clk_edge = 0;
  longint clk_first_ps = 0;
  longint hclk_edge = 0;
  longint hclk_rise_ps = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint clk_time_ps(longint number);
    return clk_first_ps + (number - 1) * longint'(clk_period_ps);
  endfunction

  // the first clk edge after a time, and the distance from that time to the nearer clk edge
  task automatic clk_edge_after(longint time_ps, output longint number, output longint margin_ps);
    longint previous;
    previous = (time_ps - clk_first_ps) / longint'(clk_period_ps) + 1;
    number = previous + 1;
    margin_ps = time_ps - clk_time_ps(previous);
    if (clk_time_ps(number) - time_ps < margin_ps) margin_ps = clk_time_ps(number) - time_ps;
  endtask

  task automatic start_clocks(int hclk_phase_ps);
    fork
      forever begin
        #((clk_period_ps - clk_high_ps) / 1000.0);
        clk = 1'b1;
        #(clk_high_ps / 1000.0);
        clk = 1'b0;
      end
      begin
        #(hclk_phase_ps / 1000.0);
        forever begin
          int low_ps;
          hclk = 1'b1;
          #(HCLK_HIGH_PS / 1000.0);
          hclk = 1'b0;
          // a stretch planned during the high phase lengthens this low phase once
          low_ps = HCLK_LOW_PS + hclk_stretch_ps;
          hclk_stretch_ps = 0;
          #(low_ps / 1000.0);
        end
      end
    join_none
  endtask

  // taken edges of the aborted thread's START and abort at the thread, from the register block's strobes
  longint start_taken_edge = -1;
  longint abort_taken_edge = -1;

  always @(posedge clk) begin
    clk_edge++;
    if (clk_edge == 1) clk_first_ps = now_ps();
    else if (now_ps() != clk_time_ps(clk_edge)) fail($sformatf("clk edge %0d off its grid", clk_edge));
`ifndef FLAT_NETLIST
    if (dut.thread_start[aborted_thread] === 1'b1) start_taken_edge = clk_edge;
    if (dut.thread_abort[aborted_thread] === 1'b1) abort_taken_edge = clk_edge;
`endif
  end

`ifdef FLAT_NETLIST
  // A flat netlist keeps no strobe nets but the state registers under their escaped names. A START is taken at
  // the clk edge at which the aborted thread's state goes from 0 to 1, an abort at the edge at which it goes from
  // 1, 2, 3 or 5 to 4, the edges of the register block's strobes; sampled at the falling edge, after the flops.
  function automatic logic [2:0] flat_thread_state(int t);
    case (t)
      0: return {dut.\u_core.thread[0].u_state.state[2] , dut.\u_core.thread[0].u_state.state[1] ,
                 dut.\u_core.thread[0].u_state.state[0] };
      1: return {dut.\u_core.thread[1].u_state.state[2] , dut.\u_core.thread[1].u_state.state[1] ,
                 dut.\u_core.thread[1].u_state.state[0] };
      2: return {dut.\u_core.thread[2].u_state.state[2] , dut.\u_core.thread[2].u_state.state[1] ,
                 dut.\u_core.thread[2].u_state.state[0] };
      default: return {dut.\u_core.thread[3].u_state.state[2] , dut.\u_core.thread[3].u_state.state[1] ,
                       dut.\u_core.thread[3].u_state.state[0] };
    endcase
  endfunction

  logic [2:0] flat_state_before = 3'd0;

  always @(negedge clk) begin
    logic [2:0] state_now;
    state_now = flat_thread_state(aborted_thread);
    if (flat_state_before == 3'd0 && state_now == 3'd1) start_taken_edge = clk_edge;
    if (flat_state_before inside {3'd1, 3'd2, 3'd3, 3'd5} && state_now == 3'd4) abort_taken_edge = clk_edge;
    flat_state_before = state_now;
  end
`endif

  always @(posedge hclk) begin
    hclk_edge++;
    hclk_rise_ps = now_ps();
  end

  // watchdog

  always @(posedge clk) begin
    if (checks_on) begin
      if (clk_edge - progress_cycle > stall_limit)
        fail($sformatf("watchdog: no word, stream transfer or register access for %0d cycles", stall_limit));
      if (clk_edge > cycle_limit) fail($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
    end
  end

  // AHB-Lite master

  typedef struct packed {
    logic [11:0] id;
    logic write;
    logic [15:0] address;
    logic [31:0] wdata;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t address_request;
  ahb_request_t data_request;
  bit address_busy = 1'b0;
  bit data_busy = 1'b0;
  bit error_first = 1'b0;
  int data_wait = 0;
  int ahb_next_id = 0;
  int edges_after_reset = 0;
  bit ahb_done [AHB_IDS];
  int ahb_status [AHB_IDS];
  logic [31:0] ahb_rdata [AHB_IDS];
  longint ahb_request_ps [AHB_IDS];

  task automatic ahb_post(logic write, logic [15:0] address, logic [31:0] wdata, output int id);
    ahb_request_t request;
    id = ahb_next_id;
    ahb_next_id = (ahb_next_id + 1) % AHB_IDS;
    ahb_done[id] = 1'b0;
    request.id = 12'(id);
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_collect(int id, output logic [31:0] rdata, output int status);
    while (!ahb_done[id]) @(posedge hclk);
    rdata = ahb_rdata[id];
    status = ahb_status[id];
  endtask

  task automatic ahb_drive_idle();
    ahb_htrans <= 2'b00;
    ahb_hsel <= random32() % 2 == 0;
    ahb_haddr <= 16'(random32());
    ahb_hwrite <= random32() % 2 == 0;
    ahb_hsize <= 3'd2;
  endtask

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      address_busy = 1'b0;
      data_busy = 1'b0;
      error_first = 1'b0;
      edges_after_reset = 0;
      ahb_htrans <= 2'b00;
      ahb_hsel <= 1'b0;
      ahb_hwrite <= 1'b0;
    end else begin
      edges_after_reset++;
      if (checks_on && edges_after_reset > 1) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) fail("ahb_hreadyout, ahb_hresp or ahb_irq is unknown");
        if (!ahb_hreadyout && !data_busy) fail("ahb_hreadyout low outside a data phase");
        if (ahb_hresp && !data_busy) fail("ahb_hresp high outside a data phase");
        if (error_first && !(ahb_hresp && ahb_hreadyout)) fail("ERROR response not completed in its second cycle");
        if (ahb_irq) fail("ahb_irq high with every interrupt disabled");
      end
      error_first = ahb_hresp && !ahb_hreadyout;

      // data phase; its first edge is the request edge, at which the crossing takes a core access
      if (data_busy) begin
        if (data_wait == 0) ahb_request_ps[int'(data_request.id)] = now_ps();
        if (ahb_hreadyout) begin
          if (!data_request.write && !ahb_hresp && $isunknown(ahb_hrdata))
            fail($sformatf("read of %h returned unknown bits", data_request.address));
          ahb_status[int'(data_request.id)] = ahb_hresp ? ERROR : OKAY;
          ahb_rdata[int'(data_request.id)] = ahb_hrdata;
          ahb_done[int'(data_request.id)] = 1'b1;
          data_busy = 1'b0;
          progress_cycle = clk_edge;
        end else begin
          data_wait++;
          if (data_wait > 6000) fail($sformatf("access to %h not answered in 6000 hclk cycles", data_request.address));
        end
      end

      // address phase
      if (ahb_hreadyout) begin
        if (address_busy) begin
          data_request = address_request;
          data_busy = 1'b1;
          address_busy = 1'b0;
          data_wait = 0;
          ahb_hwdata <= data_request.write ? data_request.wdata : random32();
        end
        if (ahb_queue.size() > 0) begin
          address_request = ahb_queue.pop_front();
          address_busy = 1'b1;
          ahb_htrans <= 2'b10;
          ahb_hsel <= 1'b1;
          ahb_haddr <= address_request.address;
          ahb_hwrite <= address_request.write;
          ahb_hsize <= 3'd2;
        end else begin
          ahb_drive_idle();
        end
      end
    end
  end

  task automatic register_write(logic [15:0] address, logic [31:0] value);
    int id;
    int status;
    logic [31:0] rdata;
    ahb_post(1'b1, address, value, id);
    ahb_collect(id, rdata, status);
    if (status != OKAY) fail($sformatf("write of %h to %h answered ERROR", value, address));
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] value);
    int id;
    int status;
    ahb_post(1'b0, address, '0, id);
    ahb_collect(id, value, status);
    if (status != OKAY) fail($sformatf("read of %h answered ERROR", address));
  endtask

  task automatic wait_quiet_bus();
    while (address_busy || data_busy || ahb_queue.size() > 0) @(posedge hclk);
  endtask

  task automatic poll_state(int t, int wanted, int polls, output logic [31:0] value);
    for (int poll = 0; poll < polls; poll++) begin
      register_read(thread_register(t, STATUS), value);
      if (int'(value[2:0]) == wanted) return;
      repeat (random_range(2, 12)) @(posedge hclk);
    end
    fail($sformatf("thread %0d: STATUS %h, waited for state %0d", t, value, wanted));
  endtask

  // slice-data stream

  typedef struct {
    int thread;
    logic [31:0] data;
    logic [3:0] keep;
    bit last;
  } stream_word_t;

  stream_word_t stream_queue [$];
  stream_word_t stream_current;

  task automatic send_words(int t, int s, int first, int last);
    stream_word_t word;
    for (int index = first; index <= last; index++) begin
      word.thread = t;
      word.data = 32'(data_word(t, s, index));
      word.last = index == data_words(t, s) - 1;
      word.keep = word.last ? slice_last_keep(t, s) : 4'b1111;
      stream_queue.push_back(word);
    end
  endtask

  task automatic wait_stream_empty();
    while (stream_queue.size() > 0 || s_axis_tvalid) @(posedge clk);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      if (checks_on && $isunknown({s_axis_tready, s_axis_room})) fail("s_axis_tready or s_axis_room is unknown");
      if (s_axis_tvalid && s_axis_tready) progress_cycle = clk_edge;
      if (!s_axis_tvalid || s_axis_tready) begin
        if (stream_queue.size() > 0) begin
          stream_current = stream_queue.pop_front();
          s_axis_tdata <= stream_current.data;
          s_axis_tkeep <= stream_current.keep;
          s_axis_tid <= 3'(stream_current.thread);
          s_axis_tlast <= stream_current.last;
          s_axis_tvalid <= 1'b1;
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // syntax element link, with se_ready held high so that a decoding thread issues in each of its slots

  int compare_slice [THREADS];
  int compare_index [THREADS];
  int words_seen [THREADS];

  function automatic bit slice_complete(int t);
    return compare_slice[t] >= 0 && compare_index[t] == expected_words(t, compare_slice[t]);
  endfunction

  task automatic expect_slice(int t, int s);
    compare_slice[t] = s;
    compare_index[t] = 0;
  endtask

  task automatic take_word(logic [63:0] word);
    int t;
    int s;
    logic [63:0] expected;
    t = int'(word[63:61]);
    progress_cycle = clk_edge;
    if (t >= THREADS) fail($sformatf("word %h names thread %0d", word, t));
    s = compare_slice[t];
    if (s < 0) fail($sformatf("thread %0d: word %h with no slice started", t, word));
    if (compare_index[t] >= expected_words(t, s))
      fail($sformatf("thread %0d slice %0d: word %h after the last expected word", t, s, word));
    expected = expected_word(t, s, compare_index[t]);
    if (word !== expected)
      fail($sformatf("case %s thread %0d slice %0d word %0d: got %h, expected %h", case_name, t, s, compare_index[t],
                     word, expected));
    compare_index[t]++;
    words_seen[t]++;
  endtask

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      if ($isunknown(se_valid) || (se_valid && $isunknown(se_data))) fail("se_valid or se_data is unknown");
      if (se_valid && se_ready) take_word(se_data);
    end
  end

  // slice control

  int background_slice [THREADS];
  int background_runs = 0;

  task automatic check_done_bit(int t, int s);
    logic [31:0] value;
    register_read(ADDR_IRQ_STATUS, value);
    if (!value[t] || value[8 + t]) fail($sformatf("IRQ_STATUS %h after slice %0d of thread %0d", value, s, t));
    register_write(ADDR_IRQ_STATUS, 32'(1) << t);
  endtask

  // a whole slice, decoded and compared, ending in state 0 with its done bit
  task automatic start_slice(int t, int s);
    for (int index = 0; index < 3; index++) register_write(thread_register(t, 4 * index), slice_param(t, s, index));
    expect_slice(t, s);
    send_words(t, s, 0, data_words(t, s) - 1);
    register_write(thread_register(t, COMMAND), 32'd1);
  endtask

  task automatic finish_slice(int t, int s);
    logic [31:0] value;
    while (!slice_complete(t)) @(posedge clk);
    poll_state(t, STATE_IDLE, 40, value);
    check_done_bit(t, s);
  endtask

  task automatic start_background(int t);
    logic [31:0] value;
    start_slice(t, background_slice[t]);
    poll_state(t, STATE_DECODE, 400, value);
    background_runs++;
  endtask

  // trial results, by window, slot group and offset

  bit placed [WINDOWS][GROUPS][WIDTH];
  bit started [WINDOWS][GROUPS][WIDTH];
  int stopped_words [WINDOWS][GROUPS][WIDTH];
  int stopped_mb [WINDOWS][GROUPS][WIDTH];
  int trials = 0;
  int largest_stretch_ps = 0;
  int smallest_margin_ps = 1000000;
  int crossing_latency = -1;

  // the START's request edge is put lead_ps ahead of a clk edge of the slot group by lengthening one low phase
  // of hclk, and the abort follows by the whole number of hclk periods nearest to the offset; both request
  // edges then lie at least (P - H / 2) / 2 from a clk edge, 0.42 ns at 7.5 ns
  task automatic abort_trial(int window, int group, int index, int a, int b);
    int t;
    int offset;
    int status;
    int start_id;
    int abort_id;
    int words_before;
    int words_stopped;
    int first_mb;
    int extra_periods;
    int stretch_ps;
    longint periods;
    longint lead_ps;
    longint base_ps;
    longint candidate_edge;
    longint candidate_ps;
    longint planned_edge;
    longint post_edge;
    longint start_request_edge;
    longint abort_request_edge;
    longint start_margin_ps;
    longint abort_margin_ps;
    bit trial_placed;
    string outcome;
    logic [31:0] param;
    logic [31:0] rdata;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] value;

    t = aborted_thread;
    offset = WINDOW_FIRST[window] + index;
    trials++;
    trial_name = $sformatf("offset %0d, %s window, slot group %0d", offset, window == 0 ? "first" : "middle", group);

    for (int k = 0; k < THREADS; k++)
      if (background_slice[k] >= 0 && slice_complete(k)) begin
        finish_slice(k, background_slice[k]);
        start_background(k);
      end

    // slice a buffered but for its last word
    param = slice_param(t, a, 1);
    first_mb = int'(param[13:0]);
    for (int k = 0; k < 3; k++) register_write(thread_register(t, 4 * k), slice_param(t, a, k));
    expect_slice(t, a);
    send_words(t, a, 0, data_words(t, a) - 2);
    wait_stream_empty();
    register_read(thread_register(t, STATUS), status_before);
    if (status_before[2:0] != 3'(STATE_IDLE) || int'(status_before[29:16]) == first_mb)
      fail($sformatf("STATUS %h of thread %0d before the START, idle away from macroblock %0d needed", status_before, t,
                     first_mb));

    // plan on an idle bus and crossing
    wait_quiet_bus();
    repeat (8) @(posedge hclk);
    #1.0;
    periods = (longint'(offset) * clk_period_ps + HCLK_PERIOD_PS / 2) / HCLK_PERIOD_PS;
    lead_ps = (longint'(clk_period_ps) + periods * HCLK_PERIOD_PS - longint'(offset) * clk_period_ps) / 2;
    stretch_ps = -1;
    for (int k = 0; k < 9; k++) begin
      base_ps = hclk_rise_ps + longint'(4 + k) * HCLK_PERIOD_PS;
      candidate_edge = (base_ps + lead_ps - clk_first_ps + clk_period_ps - 1) / clk_period_ps + 1;
      // thread t owns the rotation slot t edges after thread 0's, so its groups are moved by t to keep each
      // group at the same distance from the aborted thread's own slot
      while (candidate_edge % GROUPS != (group + t) % GROUPS) candidate_edge++;
      candidate_ps = clk_time_ps(candidate_edge) - lead_ps - base_ps;
      if (stretch_ps < 0 || candidate_ps < stretch_ps) begin
        stretch_ps = int'(candidate_ps);
        extra_periods = k;
        planned_edge = candidate_edge;
      end
    end
    if (stretch_ps > largest_stretch_ps) largest_stretch_ps = stretch_ps;
    hclk_stretch_ps = stretch_ps + phase_error_ps;

    // START and abort
    repeat (1 + extra_periods) @(posedge hclk);
    #1.0;
    post_edge = hclk_edge;
    start_taken_edge = -1;
    abort_taken_edge = -1;
    ahb_post(1'b1, thread_register(t, COMMAND), 32'd1, start_id);
    ahb_collect(start_id, rdata, status);
    if (status != OKAY) fail($sformatf("START of thread %0d answered ERROR", t));
    words_before = words_seen[t];
    #1.0;
    if (hclk_edge >= post_edge + periods) fail($sformatf("START answered too late to post the abort %0d hclk edges after it", periods));
    while (hclk_edge < post_edge + periods) begin
      @(posedge hclk);
      #1.0;
    end
    ahb_post(1'b1, thread_register(t, COMMAND), 32'd2, abort_id);
    ahb_collect(abort_id, rdata, status);
    if (status != OKAY) fail($sformatf("abort of thread %0d answered ERROR", t));

    // state 4 until the last word, then idle
    poll_state(t, STATE_ABORT, 40, value);
    words_stopped = words_seen[t] - words_before;
    send_words(t, a, data_words(t, a) - 1, data_words(t, a) - 1);
    poll_state(t, STATE_IDLE, 40, value);
    register_read(thread_register(t, STATUS), status_after);
    if (words_seen[t] - words_before != words_stopped)
      fail($sformatf("%0d words of thread %0d after it showed state 4", words_seen[t] - words_before - words_stopped, t));
    register_read(ADDR_IRQ_STATUS, value);
    if (value[t] || value[8 + t]) fail($sformatf("IRQ_STATUS %h after an abort of thread %0d", value, t));
    if (status_after[29:16] != status_before[29:16] && int'(status_after[29:16]) < first_mb)
      fail($sformatf("STATUS %h after the abort of a slice that starts at macroblock %0d", status_after, first_mb));
    if (status_after[29:16] == status_before[29:16] && words_stopped > 0)
      fail($sformatf("%0d words sent, but CurrMbAddr still %0d", words_stopped, status_before[29:16]));

    // placement, from the request edges seen by the bus and the edges at which the thread took both commands
    clk_edge_after(ahb_request_ps[start_id], start_request_edge, start_margin_ps);
    clk_edge_after(ahb_request_ps[abort_id], abort_request_edge, abort_margin_ps);
    if (crossing_latency < 0 && start_taken_edge > 0) crossing_latency = int'(start_taken_edge - start_request_edge);
    trial_placed = start_request_edge == planned_edge && abort_request_edge - start_request_edge == offset
                   && start_margin_ps >= MARGIN_PS && abort_margin_ps >= MARGIN_PS
                   && start_taken_edge - start_request_edge == crossing_latency
                   && abort_taken_edge - abort_request_edge == crossing_latency;
    if (start_margin_ps < smallest_margin_ps) smallest_margin_ps = int'(start_margin_ps);
    if (abort_margin_ps < smallest_margin_ps) smallest_margin_ps = int'(abort_margin_ps);
    started[window][group][index] = status_after[29:16] != status_before[29:16];
    stopped_words[window][group][index] = words_stopped;
    stopped_mb[window][group][index] = int'(status_after[29:16]);
    placed[window][group][index] = trial_placed;
    outcome = started[window][group][index] ? $sformatf("started, %0d words", words_stopped) : "not started";
    $display("offset %0d, %s window, slot group %0d: START at clk edge %0d (%0.3f ns margin), abort at %0d (%0.3f ns), taken %0d edges apart, hclk low phase %0.3f ns longer, %s; slice %s, CurrMbAddr %0d",
             offset, window == 0 ? "first" : "middle", group, start_request_edge, start_margin_ps / 1000.0,
             abort_request_edge, abort_margin_ps / 1000.0, abort_taken_edge - start_taken_edge,
             (stretch_ps + phase_error_ps) / 1000.0, trial_placed ? "placed" : "NOT PLACED", outcome,
             status_after[29:16]);

    // the next slice decodes whole
    start_slice(t, b);
    finish_slice(t, b);
    trial_name = "";
  endtask

  task automatic report_window(int window, int group, int a);
    int first_started;
    string started_line;
    string words_line;
    first_started = -1;
    started_line = "";
    words_line = "";
    for (int index = 0; index < WIDTH; index++) begin
      if (!placed[window][group][index])
        fail_at_end($sformatf("no abort placed %0d clk edges after a START in slot group %0d", WINDOW_FIRST[window] + index,
                              group));
      if (first_started < 0 && started[window][group][index]) first_started = index;
      started_line = {started_line, $sformatf("%0d", started[window][group][index])};
      words_line = {words_line, $sformatf(" %0d", stopped_words[window][group][index])};
      if (index > 0 && (started[window][group][index - 1] > started[window][group][index]
                        || stopped_words[window][group][index - 1] > stopped_words[window][group][index]
                        || (started[window][group][index - 1]
                            && stopped_mb[window][group][index - 1] > stopped_mb[window][group][index])))
        fail_at_end($sformatf("slot group %0d: slice %0d less far on after the abort %0d clk edges after the START than after the one an edge earlier",
                              group, a, WINDOW_FIRST[window] + index));
    end
    if (window == 0 && first_started <= 0)
      fail_at_end($sformatf("slot group %0d: slice started %s, so the first window missed its start", group, started_line));
    if (window != 0 && first_started != 0)
      fail_at_end($sformatf("slot group %0d: slice started %s in the middle window", group, started_line));
    $display("abort offsets, %s, slot group %0d: aborts %0d to %0d clk edges after the START, slice started %s, words%s",
             window == 0 ? "first bins" : "middle", group, WINDOW_FIRST[window], WINDOW_FIRST[window] + WIDTH - 1,
             started_line, words_line);
  endtask

  // main sequence

  initial begin
    int a;
    int b;
    int placed_count;
    logic [31:0] value;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("phase_error_ps=%d", phase_error_ps));
    void'($value$plusargs("aborted_thread=%s", aborted_text));
    random_state = random_state ^ {32'(seed), ~32'(seed)};
    repeat (8) void'(random32());
    clk_period_ps = int'(period_ns * 1000.0);
    clk_high_ps = (clk_period_ps + 1) / 2;
    if (clk_period_ps < 2000) fail($sformatf("clk period %0d ps", clk_period_ps));
    aborted_thread = aborted_text.atoi();
    if (aborted_text != $sformatf("%0d", aborted_thread) || aborted_thread < 0 || aborted_thread >= THREADS)
      fail($sformatf("+aborted_thread=%s, a thread from 0 to %0d needed", aborted_text, THREADS - 1));
    // thread 0's header stays as it was, so that its runs compare line for line with earlier logs
    $display("abort offsets: case %s, seed %0d, clk %0.3f ns, hclk %0.3f ns%s", case_name, seed, clk_period_ps / 1000.0,
             HCLK_PERIOD_PS / 1000.0, aborted_thread == 0 ? "" : $sformatf(", thread %0d aborted", aborted_thread));

    load_case();
    a = normal_slice(aborted_thread, 1'b1);
    b = normal_slice(aborted_thread, 1'b0);
    if (a < 0 || b < 0 || a == b || data_words(aborted_thread, a) < 2)
      fail($sformatf("case %s has no two normal slices on thread %0d", case_name, aborted_thread));
    for (int t = 0; t < THREADS; t++) begin
      compare_slice[t] = -1;
      compare_index[t] = 0;
      words_seen[t] = 0;
      background_slice[t] = t == aborted_thread ? -1 : normal_slice(t, 1'b1);
      if (t != aborted_thread && background_slice[t] < 0)
        fail($sformatf("case %s has no normal slice on thread %0d", case_name, t));
    end

    // resets
    start_clocks(random_range(0, HCLK_PERIOD_PS - 1));
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #1.0;
    fork
      begin
        #(40.0 + random_range(0, 40000) / 1000.0);
        @(posedge hclk);
        #(random_range(500, 2000) / 1000.0);
        hresetn = 1'b1;
      end
      begin
        #(40.0 + random_range(0, 80000) / 1000.0);
        rst_n = 1'b1;
      end
    join
    checks_on = 1'b1;
    progress_cycle = clk_edge;
    for (int poll = 0; poll < 400; poll++) begin
      register_read(ADDR_FABRIC_STAT, value);
      if (value[0]) break;
      repeat (2) @(posedge hclk);
    end
    if (!value[0]) fail("FABRIC_STAT never showed the core ready");

    // table and interrupts
    register_write(ADDR_IRQ_ENABLE, 32'd0);
    for (int row = 0; row < 512; row++) begin
      register_write(16'(32'h1000 + 8 * row), table_words[row][31:0]);
      register_write(16'(32'h1004 + 8 * row), table_words[row][63:32]);
    end
    register_write(ADDR_TABLE_VALID, 32'd1);

    // background threads, then one whole slice of the aborted thread
    for (int t = 0; t < THREADS; t++) if (t != aborted_thread) start_background(t);
    start_slice(aborted_thread, b);
    finish_slice(aborted_thread, b);

    for (int window = 0; window < WINDOWS; window++)
      for (int group = 0; group < WINDOW_GROUPS[window]; group++)
        for (int index = 0; index < WIDTH; index++) abort_trial(window, group, index, a, b);

    for (int t = 0; t < THREADS; t++) if (t != aborted_thread) finish_slice(t, background_slice[t]);
    for (int t = 0; t < THREADS; t++) begin
      register_read(thread_register(t, STATUS), value);
      if (value[2:0] != 3'(STATE_IDLE)) fail($sformatf("thread %0d in state %0d at the end", t, value[2:0]));
    end
    register_read(ADDR_IRQ_STATUS, value);
    if ((value & 32'h0001_0F0F) != 0) fail($sformatf("IRQ_STATUS %h at the end", value));

    placed_count = 0;
    for (int window = 0; window < WINDOWS; window++)
      for (int group = 0; group < WINDOW_GROUPS[window]; group++) begin
        report_window(window, group, a);
        for (int index = 0; index < WIDTH; index++) placed_count += placed[window][group][index];
      end
    $display("abort offsets: %0d of %0d offsets placed in %0d trials, crossing latency %0d clk edges, request edges at least %0.3f ns from a clk edge, hclk low phases at most %0.3f ns longer, %0d background slices decoded",
             placed_count, WIDTH * (WINDOW_GROUPS[0] + WINDOW_GROUPS[1]), trials, crossing_latency,
             smallest_margin_ps / 1000.0, (largest_stretch_ps + phase_error_ps) / 1000.0, background_runs);
    if (late_faults.size() > 0) begin
      foreach (late_faults[index]) $error("%s", late_faults[index]);
      $display("ABORT OFFSETS FAIL");
      $fatal(1, "%0d checks missed", late_faults.size());
    end
    $display("ABORT OFFSETS PASS");
    $finish;
  end

endmodule
