`timescale 1ns / 1ps

module cabac_tb;

  localparam int THREADS = 4;
  localparam int SLOTS = 4;
  localparam int THREAD_WORDS = 1 << 18;
  localparam int MAX_SLICES = 2048;
  localparam int AHB_IDS = 4096;
  localparam logic [63:0] EMPTY_WORD = '1;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_FABRIC_STAT = 16'h0004;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0100;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0104;
  localparam logic [15:0] ADDR_TABLE_VALID = 16'h0108;
  localparam logic [15:0] ADDR_TABLE = 16'h1000;
  localparam int PARAM0 = 0;
  localparam int PARAM1 = 4;
  localparam int PARAM2 = 8;
  localparam int COMMAND = 12;
  localparam int STATUS = 16;
  localparam logic [31:0] ID_VALUE = 32'h4341_4201;
  localparam logic [31:0] IRQ_BITS = 32'h0001_0F0F;
  localparam logic [31:0] PARAM0_BITS = 32'h003F_FFFF;
  localparam logic [31:0] PARAM1_BITS = 32'h0000_3FFF;
  localparam logic [31:0] PARAM2_BITS = 32'h3FFF_00FF;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam int STATE_IDLE = 0;
  localparam int STATE_INIT = 1;
  localparam int STATE_DECODE = 2;
  localparam int STATE_SKIP = 3;
  localparam int STATE_ABORT = 4;
  localparam int STATE_ERROR = 5;

  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_DONE = 1;
  localparam int OUTCOME_ERROR = 2;
  localparam int OUTCOME_STALLED = 3;

  localparam int KIND_DATA = 0;
  localparam int KIND_CLOSING = 1;
  localparam int KIND_BAD_TID = 2;
  localparam int KIND_SCRIPTED = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEARLY = 1;
  localparam int READY_RANDOM = 2;

  localparam real DMA_DRIVE_NS = 0.5;

  localparam int ABORT_RACE_TRIALS = 10;
  localparam int ABORT_RACE_FIRST_EDGE = -4;

  // abort sweep of a decoding thread, in clk edges after the START; context initialization takes 463
  // cycles, so the first window holds the first bins of the slice and the second lies about 150 bins in
  localparam int SWEEP_WINDOWS = 2;
  localparam int SWEEP_GROUPS = 4;
  localparam int SWEEP_WIDTH = 14;
  localparam int SWEEP_FIRST [SWEEP_WINDOWS] = '{461, 1061};
  // request edges nearer than this to a clk edge are not used, so that no two edges tie
  localparam real SWEEP_MARGIN_NS = 0.3;

  // first hclk edge after the rise of each reset input at which a core register answers OKAY
  localparam int CORE_RESET_FIRST_OKAY_EARLIEST = 6;
  localparam int CORE_RESET_FIRST_OKAY_LATEST = 8;
  localparam int FABRIC_RESET_FIRST_OKAY_EARLIEST = 10;
  localparam int FABRIC_RESET_FIRST_OKAY_LATEST = 10;

  // stream buffer of a thread and the margin of its room flag
  localparam int BUFFER_WORDS = 512;
  localparam int QUEUE_RECORDS = 4;
  localparam int ROOM_WORDS = 17;
  localparam int ROOM_RECORDS = 2;

  // directed checks on one slice of a thread
  localparam int ACTION_START_IN_INIT = 1;
  localparam int ACTION_START_IN_DECODE = 2;
  localparam int ACTION_START_IN_SKIP = 4;
  localparam int ACTION_ABORT_QUEUED = 8;
  localparam int ACTION_ABORT_AFTER_END = 16;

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
  logic se_ready = 1'b0;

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

  // single slave, so the bus ready is the slave's own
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

  string test_name = "i_small";
  string case_name = "i_small";
  string case_folder = "tests/cases";
  real period_ns = 8.333;
  real hclk_period_ns = 13.333;
  int unsigned seed = 1;
  bit irq_mode = 1'b0;
  bit whole_slice_order = 1'b0;
  bit respect_queue = 1'b0;
  bit hold_last = 1'b0;
  bit bound_errors = 1'b0;
  int ready_mode = READY_RANDOM;
  int burst_gap_percent = 30;
  int ahb_gap_percent = 30;
  logic [31:0] irq_enable_value = '0;

  // run state

  bit failed = 1'b0;
  bit checks_on = 1'b0;
  longint cycle = 0;
  longint progress_cycle = 0;
  longint cycle_limit = 0;
  longint stall_limit = 40000;
  int epoch = 0;
  int threads_done = 0;
  int total_words_seen = 0;
  longint total_bins = 0;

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

  function automatic bit chance(int percent);
    return int'(random32() % 32'd100) < percent;
  endfunction

  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0.3f ns] %s", $realtime, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic note(string message);
    if (!failed) $display("[%0.3f ns] %s", $realtime, message);
  endtask

  // a miss that fails the run only at its end, so that the checks after it still run
  string deferred_fault = "";
  int deferred_count = 0;

  task automatic fail_at_end(string message);
    if (deferred_count == 0) deferred_fault = $sformatf("[%0.3f ns] %s", $realtime, message);
    deferred_count++;
  endtask

  function automatic string status_name(int status);
    case (status)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      default: return "no answer (fabric reset)";
    endcase
  endfunction

  function automatic logic [15:0] thread_register(int t, int offset);
    return 16'(32'h0200 + 32 * t + offset);
  endfunction

  function automatic logic [15:0] table_address(int row, int half);
    return 16'(32'h1000 + 8 * row + 4 * half);
  endfunction

  function automatic bit fabric_address(logic [15:0] address);
    return address < 16'h0100;
  endfunction

  // case files

  logic [63:0] case_words [THREADS * THREAD_WORDS];
  logic [63:0] table_words [512];
  int slice_count [THREADS];
  int slice_base [THREADS][MAX_SLICES];
  int most_slices = 0;
  int race_slice [THREADS];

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

  function automatic bit slice_flag(int t, int s, int index);
    logic [7:0] flags;
    flags = slice_flags(t, s);
    return flags[index];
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

  // a slice may be sent with extra cabac_zero_words after its data, so that it outgrows the buffer
  int zero_tail [THREADS][MAX_SLICES];
  int slice_action [THREADS][MAX_SLICES];

  function automatic int stream_length(int t, int s);
    return data_words(t, s) + zero_tail[t][s];
  endfunction

  function automatic logic [31:0] stream_word(int t, int s, int index);
    return index < data_words(t, s) ? 32'(data_word(t, s, index)) : 32'd0;
  endfunction

  // the zero bytes after the last data byte must make whole cabac_zero_words, so the last word of a
  // tail keeps three bytes when the data ends in an odd number of padding bytes
  function automatic logic [3:0] stream_keep(int t, int s);
    logic [3:0] keep;
    keep = slice_last_keep(t, s);
    if (zero_tail[t][s] == 0) return keep;
    return (keep == 4'b1000 || keep == 4'b1110) ? 4'b1110 : 4'b1111;
  endfunction

  // copies of one slice put ahead of the slices of a thread
  task automatic insert_copies(int t, int source, int copies);
    int base;
    int last;
    base = slice_base[t][source];
    last = race_slice[t] >= 0 ? slice_count[t] : slice_count[t] - 1;
    for (int s = last; s >= 0; s--) slice_base[t][s + copies] = slice_base[t][s];
    for (int s = 0; s < copies; s++) slice_base[t][s] = base;
    slice_count[t] += copies;
    if (race_slice[t] >= 0) race_slice[t] += copies;
    if (slice_count[t] > most_slices) most_slices = slice_count[t];
    total_bins += copies * longint'(slice_bins(t, 0));
  endtask

  task automatic load_case();
    string path;
    int position;
    logic [63:0] header;
    logic [63:0] word;

    for (int row = 0; row < 512; row++) table_words[row] = EMPTY_WORD;
    path = {case_folder, "/", case_name, "/table.hex"};
    $readmemh(path, table_words);
    if (table_words[0] === EMPTY_WORD || table_words[511] !== 64'd0) begin
      fail($sformatf("%s is missing, short or has nonzero rows above 459", path));
      return;
    end

    total_bins = 0;
    for (int t = 0; t < THREADS; t++) begin
      for (int index = 0; index < THREAD_WORDS; index++) case_words[t * THREAD_WORDS + index] = EMPTY_WORD;
      path = $sformatf("%s/%s/thread%0d.hex", case_folder, case_name, t);
      $readmemh(path, case_words, t * THREAD_WORDS);

      position = 0;
      slice_count[t] = 0;
      forever begin
        header = thread_word(t, position);
        if (header === 64'd0) break;
        if (header[63:56] !== 8'h5A || slice_count[t] == MAX_SLICES) begin
          fail($sformatf("%s: no slice record or terminator at line %0d", path, position + 1));
          return;
        end
        slice_base[t][slice_count[t]] = position;
        position += 3 + int'(header[47:32]) + int'(header[31:8]);
        if (position >= THREAD_WORDS) begin
          fail($sformatf("%s: slice %0d runs past the end of the file", path, slice_count[t]));
          return;
        end
        slice_count[t]++;
      end

      for (int s = 0; s < slice_count[t]; s++) begin
        if (data_words(t, s) == 0) begin
          fail($sformatf("%s: slice %0d has no data words", path, s));
          return;
        end
        for (int index = 0; index < data_words(t, s); index++) begin
          word = data_word(t, s, index);
          if (word[63:32] !== 32'd0) begin
            fail($sformatf("%s: slice %0d data word %0d is not a stream word", path, s, index));
            return;
          end
        end
        for (int index = 0; index < expected_words(t, s); index++) begin
          word = expected_word(t, s, index);
          if (word === EMPTY_WORD || word[63:61] !== 3'(t)) begin
            fail($sformatf("%s: slice %0d expected word %0d names thread %0d", path, s, index, word[63:61]));
            return;
          end
        end
        if (slice_flag(t, s, 0)) begin
          word = expected_word(t, s, expected_words(t, s) - 1);
          if (expected_words(t, s) == 0 || word[60:56] != 5'd30) begin
            fail($sformatf("%s: slice %0d expects an error stop but its last word is not one", path, s));
            return;
          end
        end
        total_bins += longint'(slice_bins(t, s));
      end
      for (int s = 0; s < MAX_SLICES; s++) begin
        zero_tail[t][s] = 0;
        slice_action[t][s] = 0;
      end
      race_slice[t] = -1;
      if (slice_count[t] > 0 && slice_flag(t, slice_count[t] - 1, 3)) begin
        slice_count[t]--;
        race_slice[t] = slice_count[t];
        total_bins -= longint'(slice_bins(t, slice_count[t]));
      end
      for (int s = 0; s < slice_count[t]; s++)
        if (slice_flag(t, s, 3)) begin
          fail($sformatf("%s: race slice %0d is not the last slice of its thread", path, s));
          return;
        end
      if (slice_count[t] > most_slices) most_slices = slice_count[t];
    end
  endtask

  // clocks

  task automatic start_clocks(real hclk_phase_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(hclk_phase_ns);
        forever #(hclk_period_ns / 2.0) hclk = ~hclk;
      end
    join_none
  endtask

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hclk_edge <= hclk_edge + 1;

  // edge times, to plan a stream word against an AHB transfer
  realtime clk_rise_time = 0.0;
  realtime clk_period_seen = 0.0;
  realtime hclk_rise_time = 0.0;
  realtime hclk_period_seen = 0.0;

  always @(posedge hclk) begin
    hclk_period_seen = $realtime - hclk_rise_time;
    hclk_rise_time = $realtime;
  end

  // watchdog

  always @(posedge clk) begin
    if (checks_on && !failed) begin
      if (cycle - progress_cycle > stall_limit)
        fail($sformatf("watchdog: no word, stream transfer or register write for %0d cycles", stall_limit));
      if (cycle > cycle_limit)
        fail($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
    end
  end

  // AHB-Lite master

  typedef struct packed {
    logic [11:0] id;
    logic write;
    logic [2:0] size;
    logic [15:0] address;
    logic [31:0] wdata;
  } ahb_request_t;

  ahb_request_t ahb_normal_queue [$];
  ahb_request_t ahb_urgent_queue [$];
  ahb_request_t ahb_address_request;
  ahb_request_t ahb_data_request;
  bit ahb_address_busy = 1'b0;
  bit ahb_data_busy = 1'b0;
  bit ahb_hold = 1'b0;
  bit ahb_tight = 1'b0;
  int ahb_next_id = 0;
  int ahb_gap = 0;
  int ahb_wait_cycles = 0;
  int ahb_edges_after_reset = 0;
  longint hclk_edge = 0;
  longint ahb_accept_edge [AHB_IDS];
  bit ahb_error_first = 1'b0;
  bit ahb_done [AHB_IDS];
  bit ahb_accepted [AHB_IDS];
  int ahb_status_result [AHB_IDS];
  logic [31:0] ahb_rdata_result [AHB_IDS];
  longint ahb_issue_cycle [AHB_IDS];
  realtime ahb_accept_time [AHB_IDS];
  realtime ahb_done_time [AHB_IDS];

  task automatic ahb_post(logic write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size,
                          bit urgent, output int id);
    ahb_request_t request;
    id = ahb_next_id;
    ahb_next_id = (ahb_next_id + 1) % AHB_IDS;
    ahb_done[id] = 1'b0;
    ahb_accepted[id] = 1'b0;
    request.id = 12'(id);
    request.write = write;
    request.size = size;
    request.address = address;
    request.wdata = wdata;
    if (urgent) ahb_urgent_queue.push_back(request);
    else ahb_normal_queue.push_back(request);
  endtask

  task automatic ahb_collect(int id, output logic [31:0] rdata, output int status);
    while (!ahb_done[id]) @(posedge hclk);
    rdata = ahb_rdata_result[id];
    status = ahb_status_result[id];
  endtask

  task automatic ahb_transfer(logic write, logic [15:0] address, logic [31:0] wdata, bit urgent,
                              output logic [31:0] rdata, output int status);
    int id;
    ahb_post(write, address, wdata, 3'd2, urgent, id);
    ahb_collect(id, rdata, status);
  endtask

  task automatic ahb_finish(ahb_request_t request, int status, logic [31:0] rdata);
    int id;
    id = int'(request.id);
    ahb_status_result[id] = status;
    ahb_rdata_result[id] = rdata;
    ahb_done_time[id] = $realtime;
    ahb_done[id] = 1'b1;
    if (request.write || request.address >= ADDR_TABLE) progress_cycle = cycle;
  endtask

  task automatic ahb_flush_normal();
    ahb_request_t request;
    while (ahb_normal_queue.size() > 0) begin
      request = ahb_normal_queue.pop_front();
      ahb_finish(request, ABORTED, '0);
    end
  endtask

  task automatic ahb_drive_idle();
    ahb_htrans <= 2'b00;
    ahb_hsel <= chance(50);
    ahb_haddr <= 16'(random32());
    ahb_hwrite <= chance(50);
    ahb_hsize <= 3'd2;
  endtask

  task automatic ahb_drive_request(ahb_request_t request);
    ahb_htrans <= 2'b10;
    ahb_hsel <= 1'b1;
    ahb_haddr <= request.address;
    ahb_hwrite <= request.write;
    ahb_hsize <= request.size;
    ahb_issue_cycle[int'(request.id)] = cycle;
    ahb_address_request = request;
    ahb_address_busy = 1'b1;
    ahb_gap = !ahb_tight && chance(ahb_gap_percent) ? random_range(1, 3) : 0;
  endtask

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      if (ahb_address_busy) ahb_finish(ahb_address_request, ABORTED, '0);
      if (ahb_data_busy) ahb_finish(ahb_data_request, ABORTED, '0);
      ahb_address_busy = 1'b0;
      ahb_data_busy = 1'b0;
      ahb_error_first = 1'b0;
      ahb_gap = 0;
      ahb_edges_after_reset = 0;
      ahb_htrans <= 2'b00;
      ahb_hsel <= 1'b0;
      ahb_hwrite <= 1'b0;
      if (checks_on && hclk && ahb_irq !== 1'b0) fail("ahb_irq not low during the fabric reset");
    end else begin
      ahb_edges_after_reset++;

      // response checks
      if (checks_on && ahb_edges_after_reset > 1) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
          fail("ahb_hreadyout, ahb_hresp or ahb_irq is unknown");
        if (!ahb_hreadyout && !ahb_data_busy)
          fail("ahb_hreadyout low outside a data phase");
        if (ahb_hresp && !ahb_data_busy)
          fail("ahb_hresp high outside a data phase");
        if (ahb_error_first && !(ahb_hresp && ahb_hreadyout))
          fail("ERROR response not completed in its second cycle");
        if (!ahb_error_first && ahb_hresp && ahb_hreadyout)
          fail("ERROR response without its first cycle");
        if (ahb_data_busy && !ahb_hreadyout && ahb_wait_cycles == 0 && !ahb_hresp
            && fabric_address(ahb_data_request.address) && ahb_data_request.size == 3'd2
            && ahb_data_request.address[1:0] == 2'b00)
          fail($sformatf("wait state on fabric register %h", ahb_data_request.address));
        if (!irq_mode && ahb_irq)
          fail("ahb_irq high with every interrupt disabled");
      end
      ahb_error_first = ahb_hresp && !ahb_hreadyout;

      // data phase
      if (ahb_data_busy) begin
        if (ahb_hreadyout) begin
          if (!ahb_data_request.write && !ahb_hresp && $isunknown(ahb_hrdata))
            fail($sformatf("read of %h returned unknown bits", ahb_data_request.address));
          ahb_finish(ahb_data_request, ahb_hresp ? ERROR : OKAY, ahb_hrdata);
          ahb_data_busy = 1'b0;
        end else begin
          ahb_wait_cycles++;
          if (ahb_wait_cycles > 6000)
            fail($sformatf("access to %h not answered in 6000 hclk cycles", ahb_data_request.address));
        end
      end

      // address phase
      if (ahb_hreadyout) begin
        if (ahb_address_busy) begin
          ahb_data_request = ahb_address_request;
          ahb_data_busy = 1'b1;
          ahb_address_busy = 1'b0;
          ahb_wait_cycles = 0;
          ahb_accept_time[int'(ahb_data_request.id)] = $realtime;
          ahb_accept_edge[int'(ahb_data_request.id)] = hclk_edge + 1;
          ahb_accepted[int'(ahb_data_request.id)] = 1'b1;
          ahb_hwdata <= ahb_data_request.write ? ahb_data_request.wdata : random32();
        end
        if (ahb_gap > 0) begin
          ahb_gap--;
          ahb_drive_idle();
        end else if (ahb_urgent_queue.size() > 0) begin
          ahb_drive_request(ahb_urgent_queue.pop_front());
        end else if (!ahb_hold && ahb_normal_queue.size() > 0) begin
          ahb_drive_request(ahb_normal_queue.pop_front());
        end else begin
          ahb_drive_idle();
        end
      end
    end
  end

  // firmware accesses

  task automatic register_write(logic [15:0] address, logic [31:0] value, bit urgent = 1'b0);
    logic [31:0] rdata;
    int status;
    ahb_transfer(1'b1, address, value, urgent, rdata, status);
    if (status != OKAY) fail($sformatf("write of %h to %h answered %s", value, address, status_name(status)));
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] value, input bit urgent = 1'b0);
    int status;
    ahb_transfer(1'b0, address, '0, urgent, value, status);
    if (status != OKAY) fail($sformatf("read of %h answered %s", address, status_name(status)));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  task automatic expect_error(logic write, logic [15:0] address, logic [2:0] size);
    int id;
    int status;
    logic [31:0] rdata;
    ahb_post(write, address, random32(), size, 1'b0, id);
    ahb_collect(id, rdata, status);
    if (status != ERROR)
      fail($sformatf("%s of %h with size %0d answered %s, expected ERROR", write ? "write" : "read",
                     address, size, status_name(status)));
  endtask

  // a START that must be refused; STATUS is read after it, and in a state that the thread leaves only
  // by a command it must be unchanged
  task automatic refused_start(int t, int state, output logic [31:0] after);
    int id;
    int status;
    logic [31:0] rdata;
    ahb_post(1'b1, thread_register(t, COMMAND), 32'd1, 3'd2, 1'b1, id);
    ahb_collect(id, rdata, status);
    if (status != ERROR)
      fail($sformatf("START of thread %0d in state %0d answered %s, ERROR specified", t, state, status_name(status)));
    register_read(thread_register(t, STATUS), after, 1'b1);
    if ((state == STATE_IDLE || state == STATE_ERROR) && int'(after[2:0]) != state)
      fail($sformatf("thread %0d in state %0d after a START refused in state %0d", t, after[2:0], state));
  endtask

  // slice control accesses, which return ok = 0 once a core reset has begun a new epoch

  task automatic thread_write(int my_epoch, logic [15:0] address, logic [31:0] value, output bit ok);
    logic [31:0] rdata;
    int status;
    ahb_transfer(1'b1, address, value, 1'b0, rdata, status);
    ok = epoch == my_epoch;
    if (ok && status != OKAY) fail($sformatf("write of %h to %h answered %s", value, address, status_name(status)));
  endtask

  task automatic thread_read(int my_epoch, logic [15:0] address, output logic [31:0] value, output bit ok);
    int status;
    ahb_transfer(1'b0, address, '0, 1'b0, value, status);
    ok = epoch == my_epoch;
    if (ok && status != OKAY) fail($sformatf("read of %h answered %s", address, status_name(status)));
  endtask

  task automatic wait_core_ready(bit urgent);
    logic [31:0] value;
    for (int poll = 0; poll < 400; poll++) begin
      register_read(ADDR_FABRIC_STAT, value, urgent);
      if (value[0]) return;
      repeat (2) @(posedge hclk);
    end
    fail("FABRIC_STAT never showed the core ready");
  endtask

  // slice-data stream

  int compare_slice [THREADS];
  int compare_index [THREADS];
  int thread_words_seen [THREADS];
  longint last_word_cycle [THREADS];
  int dma_slice [THREADS];
  int dma_word [THREADS];
  longint burst_end_edge [THREADS];
  int burst_start_thread = -1;
  bit closing_wanted [THREADS];
  bit closing_blocked [THREADS];
  int tlast_accepted [THREADS];
  int slices_finished [THREADS];
  int started_slices [THREADS];
  bit dma_enable = 1'b0;
  int eager_thread = -1;
  bit eager_only = 1'b0;
  bit restart_word = 1'b0;
  longint restart_edge = 0;
  bit restart_presented = 1'b0;
  longint core_release_cycle = 0;
  bit bad_tid_wanted = 1'b0;
  int bad_tid_sent = 0;
  int flood_thread = -1;
  int flooded_thread = -1;
  int flood_left = 0;
  int flood_words = 0;
  int flood_stall_cycles = 0;
  longint stream_edge = 0;
  int burst_thread = -1;
  int burst_left = 0;
  bit burst_rule_kept = 1'b0;
  int dma_gap = 0;
  int turn = 0;
  int feed_thread = 0;
  int feed_slice = 0;
  int word_thread = 0;
  bit stream_free = 1'b0;
  int word_kind = KIND_DATA;
  bit word_rule_kept = 1'b0;
  bit word_tlast = 1'b0;
  bit stall_excused = 1'b0;
  longint room_wait_cycles = 0;
  int held_words = 0;
  longint stream_words = 0;
  int hold_slice [THREADS];

  typedef struct {
    longint due;
    int thread;
    logic [31:0] data;
    logic [3:0] keep;
    bit last;
  } scripted_word_t;

  scripted_word_t scripted_words [$];

  function automatic int pending_ends(int t);
    return tlast_accepted[t] - slices_finished[t];
  endfunction

  function automatic bit slice_words_complete(int t, int s);
    return compare_slice[t] > s;
  endfunction

  // room flag of one idle thread, from the words and records that it took since its buffer and queue
  // were last empty; the flag of a cycle counts what was accepted up to the edge before the one that
  // began the cycle
  int model_thread = -1;
  bit model_primed = 1'b0;
  int model_words = 0;
  int model_records = 0;
  int model_words_before = 0;
  int model_records_before = 0;
  int model_low_cycles = 0;
  int model_high_cycles = 0;

  task automatic start_room_model(int t);
    model_thread = t;
    model_primed = 1'b0;
    model_words = 0;
    model_records = 0;
    model_low_cycles = 0;
    model_high_cycles = 0;
  endtask

  task automatic check_room_model();
    bit expected;
    if (model_thread < 0) return;
    if (model_primed) begin
      expected = BUFFER_WORDS - model_words_before >= ROOM_WORDS && QUEUE_RECORDS - model_records_before >= ROOM_RECORDS;
      if (s_axis_room[model_thread] !== expected)
        fail($sformatf("s_axis_room[%0d] is %b with %0d words and %0d slice ends taken by the idle thread two edges before, %b specified",
                       model_thread, s_axis_room[model_thread], model_words_before, model_records_before, expected));
      if (expected) begin
        model_high_cycles++;
        model_low_cycles = 0;
      end else begin
        model_low_cycles++;
      end
    end
    model_words_before = model_words;
    model_records_before = model_records;
    model_primed = 1'b1;
  endtask

  task automatic dma_reset();
    for (int t = 0; t < THREADS; t++) begin
      dma_slice[t] = 0;
      dma_word[t] = 0;
      burst_end_edge[t] = -10;
      closing_wanted[t] = 1'b0;
      closing_blocked[t] = 1'b0;
      tlast_accepted[t] = 0;
      slices_finished[t] = 0;
      started_slices[t] = 0;
      hold_slice[t] = hold_last && chance(60) ? 0 : -1;
    end
    burst_thread = -1;
    burst_left = 0;
    dma_gap = 0;
    turn = 0;
    feed_thread = 0;
    feed_slice = 0;
  endtask

  // words of the burst that may start now, or 0 when the thread cannot start one; a flag sampled at the
  // edge belongs to the cycle before, and counts every word of the thread only two edges after its last
  // burst ended
  function automatic int burst_room(int t, bit follow_rule);
    int s;
    int left;
    bit last_blocked;
    last_blocked = 1'b0;
    if (closing_blocked[t] || dma_slice[t] >= slice_count[t]) return 0;
    if (follow_rule && (!s_axis_room[t] || (eager_thread < 0 && stream_edge < burst_end_edge[t] + 2))) return 0;
    s = dma_slice[t];
    left = stream_length(t, s) - dma_word[t];
    if (!slice_flag(t, s, 1)) begin
      if (respect_queue && pending_ends(t) >= 4) last_blocked = 1'b1;
      if (hold_last && hold_slice[t] == s && (left > 1 || !last_word_released(t, s))) last_blocked = 1'b1;
    end
    return last_blocked ? left - 1 : left;
  endfunction

  // the held last word goes once the thread has started the slice and gone quiet
  function automatic bit last_word_released(int t, int s);
    return started_slices[t] > s && cycle - last_word_cycle[t] > 100;
  endfunction

  task automatic present_word(int t);
    int s;
    int index;
    bit last;
    bit tlast;
    s = dma_slice[t];
    index = dma_word[t];
    last = index == stream_length(t, s) - 1;
    tlast = last && !slice_flag(t, s, 1);
    s_axis_tdata <= stream_word(t, s, index);
    s_axis_tkeep <= tlast ? stream_keep(t, s) : 4'b1111;
    s_axis_tid <= 3'(t);
    s_axis_tlast <= tlast;
    s_axis_tvalid <= 1'b1;
    word_thread = t;
    word_kind = KIND_DATA;
    word_tlast = tlast;
    word_rule_kept = burst_rule_kept;
  endtask

  task automatic present_special(int t, int kind);
    s_axis_tdata <= kind == KIND_CLOSING ? 32'd0 : random32();
    s_axis_tkeep <= kind == KIND_CLOSING ? 4'b1000 : 4'b1111;
    s_axis_tid <= 3'(t);
    s_axis_tlast <= kind == KIND_CLOSING ? 1'b1 : 1'(chance(50));
    s_axis_tvalid <= 1'b1;
    word_thread = t;
    word_kind = kind;
    word_tlast = kind == KIND_CLOSING;
    word_rule_kept = 1'b1;
  endtask

  task automatic present_scripted(scripted_word_t word);
    s_axis_tdata <= word.data;
    s_axis_tkeep <= word.keep;
    s_axis_tid <= 3'(word.thread);
    s_axis_tlast <= word.last;
    s_axis_tvalid <= 1'b1;
    word_thread = word.thread;
    word_kind = KIND_SCRIPTED;
    word_tlast = word.last;
    word_rule_kept = 1'b1;
  endtask

  // one sample of the flag allows one burst, so every burst under the rule must start in a cycle whose
  // own flag is high; that flag is checked at the edge that ends the cycle
  task automatic begin_burst(int t, int available, bit follow_rule);
    burst_start_thread = t;
    burst_thread = t;
    if (t == eager_thread) burst_left = available < 16 ? available : 16;
    else burst_left = random_range(1, available < 16 ? available : 16);
    burst_rule_kept = follow_rule;
  endtask

  task automatic choose_burst();
    int t;
    int available;
    if (scripted_words.size() > 0 && stream_edge >= scripted_words[0].due) begin
      present_scripted(scripted_words.pop_front());
      return;
    end
    if (bad_tid_wanted) begin
      bad_tid_wanted = 1'b0;
      bad_tid_sent++;
      present_special(random_range(4, 7), KIND_BAD_TID);
      return;
    end
    for (int k = 0; k < THREADS; k++) begin
      if (closing_wanted[k] && closing_blocked[k] && s_axis_room[k] && stream_edge >= burst_end_edge[k] + 2) begin
        burst_thread = k;
        burst_left = 1;
        present_special(k, KIND_CLOSING);
        return;
      end
    end
    if (!dma_enable) return;
    if (restart_word) begin
      restart_word = 1'b0;
      restart_presented = 1'b1;
      burst_thread = 0;
      burst_left = 1;
      burst_rule_kept = 1'b0;
      present_word(0);
      return;
    end
    if (flood_thread >= 0) begin
      t = flood_thread;
      available = burst_room(t, 1'b0);
      if (flood_left > 0 && available > 0) begin
        burst_thread = t;
        burst_left = available < flood_left ? available : flood_left;
        flood_left -= burst_left;
        burst_rule_kept = 1'b0;
        present_word(t);
        return;
      end
      flood_thread = -1;
    end
    if (eager_thread >= 0) begin
      available = burst_room(eager_thread, 1'b1);
      if (available > 0) begin
        begin_burst(eager_thread, available, 1'b1);
        present_word(eager_thread);
        return;
      end
      if (eager_only) return;
    end
    if (dma_gap > 0) begin
      dma_gap--;
      return;
    end
    for (int k = 0; k < THREADS; k++)
      if (!closing_blocked[k] && dma_slice[k] < slice_count[k] && !s_axis_room[k]) begin
        room_wait_cycles++;
        break;
      end
    if (whole_slice_order) begin
      while (feed_slice < most_slices) begin
        if (feed_slice < slice_count[feed_thread] && dma_slice[feed_thread] <= feed_slice) break;
        feed_thread = (feed_thread + 1) % THREADS;
        if (feed_thread == 0) feed_slice++;
      end
      t = feed_thread;
      if (feed_slice < slice_count[t]) begin
        available = burst_room(t, 1'b1);
        if (available > 0) begin
          begin_burst(t, available, 1'b1);
          present_word(t);
        end
      end
      return;
    end
    for (int k = 0; k < THREADS; k++) begin
      t = (turn + k) % THREADS;
      available = burst_room(t, 1'b1);
      if (available > 0) begin
        turn = (t + 1) % THREADS;
        begin_burst(t, available, 1'b1);
        present_word(t);
        return;
      end
    end
  endtask

  task automatic stream_accept();
    int t;
    int s;
    t = word_thread;
    progress_cycle = cycle;
    if (restart_presented) begin
      restart_presented = 1'b0;
      restart_edge = cycle + 1 - core_release_cycle;
    end

    // a word taken against the rule may hold up the word after it
    if (!word_rule_kept) stall_excused = 1'b1;
    if (t == model_thread && word_kind != KIND_BAD_TID) begin
      model_words++;
      if (word_tlast) model_records++;
    end

    if (word_kind == KIND_DATA) begin
      s = dma_slice[t];
      if (hold_last && hold_slice[t] == s && word_tlast) held_words++;
      dma_word[t]++;
      if (dma_word[t] == stream_length(t, s)) begin
        if (slice_flag(t, s, 1)) closing_blocked[t] = 1'b1;
        dma_slice[t]++;
        dma_word[t] = 0;
        if (hold_last && chance(60)) hold_slice[t] = s + 1;
      end
      if (flood_thread == t) flood_words++;
      stream_words++;
    end else if (word_kind == KIND_CLOSING) begin
      closing_wanted[t] = 1'b0;
      closing_blocked[t] = 1'b0;
    end else if (word_kind == KIND_SCRIPTED) begin
      if (word_tlast) tlast_accepted[t]++;
      return;
    end
    if (word_kind != KIND_BAD_TID) begin
      if (word_tlast) tlast_accepted[t]++;
      burst_left--;
      if (burst_left <= 0) begin
        burst_end_edge[t] = stream_edge;
        burst_thread = -1;
        dma_gap = t != eager_thread && chance(burst_gap_percent) ? random_range(1, chance(10) ? 80 : 6) : 0;
      end
    end
  endtask

  task automatic stream_check_wait();
    if (flood_thread >= 0 && !word_rule_kept) flood_stall_cycles++;
    if (word_rule_kept && !stall_excused)
      fail($sformatf("s_axis_tready low for a word of thread %0d sent under the room rule (%0d slice ends not yet seen done)",
                     word_thread, word_kind == KIND_BAD_TID ? 0 : pending_ends(word_thread)));
  endtask

  always @(posedge clk) begin
    stream_edge++;
    clk_period_seen = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
      burst_thread = -1;
      burst_left = 0;
      burst_start_thread = -1;
    end else begin
      if (checks_on && $isunknown({s_axis_tready, s_axis_room}))
        fail("s_axis_tready or s_axis_room is unknown");
      if (s_axis_tready) stall_excused = 1'b0;
      if (burst_start_thread >= 0 && !s_axis_room[burst_start_thread])
        fail($sformatf("DMA model: burst of thread %0d started in a cycle with s_axis_room[%0d] low", burst_start_thread,
                       burst_start_thread));
      burst_start_thread = -1;
      check_room_model();
      stream_free = !s_axis_tvalid || s_axis_tready;
      if (s_axis_tvalid && s_axis_tready) stream_accept();
      else if (s_axis_tvalid && checks_on) stream_check_wait();

      // in the directed phases the next word is driven after the edge, so that a burst can start on the
      // room flag of its own first cycle; elsewhere the DMA drives at the edge, which keeps the runs short
      if (eager_thread >= 0) #(DMA_DRIVE_NS);
      if (stream_free && rst_n) begin
        s_axis_tvalid <= 1'b0;
        if (burst_thread >= 0 && burst_left > 0) begin
          if (burst_thread == eager_thread || !chance(10)) present_word(burst_thread);
        end else begin
          choose_burst();
        end
      end
    end
  end

  // syntax element link

  int ready_phase_left = 0;
  int ready_percent = 100;
  bit ready_forced = 1'b0;
  // the output FIFO phase holds se_ready low for READY_STALL_LOW cycles of every READY_STALL_PERIOD
  localparam int READY_STALL_PERIOD = 53;
  localparam int READY_STALL_LOW = 40;
  bit ready_stalls = 1'b0;
  bit ready_low = 1'b0;
  logic [63:0] held_data = '0;
  bit held_valid = 1'b0;

  task automatic compare_reset();
    for (int t = 0; t < THREADS; t++) begin
      compare_slice[t] = 0;
      compare_index[t] = 0;
      thread_words_seen[t] = 0;
      last_word_cycle[t] = 0;
      skip_empty_slices(t);
    end
  endtask

  task automatic skip_empty_slices(int t);
    while (compare_slice[t] < slice_count[t] && expected_words(t, compare_slice[t]) == 0) compare_slice[t]++;
  endtask

  task automatic take_word(logic [63:0] word);
    int t;
    int s;
    logic [63:0] expected;
    t = int'(word[63:61]);
    progress_cycle = cycle;
    if (t >= THREADS) fail($sformatf("word %h names thread %0d", word, t));
    s = compare_slice[t];
    if (s >= slice_count[t])
      fail($sformatf("case %s thread %0d: word %0d (%h) after the last expected word", case_name, t,
                     thread_words_seen[t], word));
    if (s >= started_slices[t])
      fail($sformatf("case %s thread %0d: word %0d (%h) before slice %0d was started", case_name, t,
                     thread_words_seen[t], word, s));
    expected = expected_word(t, s, compare_index[t]);
    if (word !== expected)
      fail($sformatf("case %s thread %0d slice %0d word %0d (word %0d of the thread): got %h, expected %h",
                     case_name, t, s, compare_index[t], thread_words_seen[t], word, expected));
    compare_index[t]++;
    thread_words_seen[t]++;
    total_words_seen++;
    last_word_cycle[t] = cycle;
    if (compare_index[t] == expected_words(t, s)) begin
      compare_slice[t]++;
      compare_index[t] = 0;
      skip_empty_slices(t);
    end
  endtask

  always @(posedge clk) begin
    if (checks_on && !rst_n && (se_valid !== 1'b0 || s_axis_tready !== 1'b0 || s_axis_room !== '0))
      fail("se_valid, s_axis_tready or s_axis_room not low during core reset");
    if (checks_on && rst_n) begin
      if ($isunknown(se_valid) || (se_valid && $isunknown(se_data)))
        fail("se_valid or se_data is unknown");
      if (held_valid && !se_valid) fail("se_valid fell before the word was taken");
      if (held_valid && se_data !== held_data)
        fail($sformatf("se_data changed from %h to %h before the word was taken", held_data, se_data));
      if (se_valid && se_ready) take_word(se_data);
    end
    held_valid = rst_n && se_valid && !se_ready;
    held_data = se_data;

    if (ready_low) begin
      se_ready <= 1'b0;
    end else if (ready_stalls) begin
      se_ready <= (cycle % READY_STALL_PERIOD) >= READY_STALL_LOW;
    end else if (ready_forced || ready_mode == READY_ALWAYS) begin
      se_ready <= 1'b1;
    end else if (ready_mode == READY_NEARLY) begin
      se_ready <= !chance(2);
    end else begin
      if (ready_phase_left == 0) begin
        ready_phase_left = random_range(8, 300);
        case (random_range(0, 5))
          0: ready_percent = 0;
          1: ready_percent = 20;
          2: ready_percent = 50;
          3: ready_percent = 90;
          default: ready_percent = 100;
        endcase
      end
      ready_phase_left--;
      se_ready <= chance(ready_percent);
    end
  end

  // interrupts

  int done_events [THREADS];
  int error_events [THREADS];
  longint done_event_cycle [THREADS];
  int bad_tid_events = 0;
  bit fabric_reset_window = 1'b0;

  task automatic irq_handler();
    logic [31:0] value;
    logic [31:0] bits;
    logic [31:0] unused;
    int status;
    int empty_reads;
    longint read_cycle;
    empty_reads = 0;
    forever begin
      // ahb_irq holds its power-up value until the first reset, so it is read only from then on
      wait (irq_mode && checks_on && hresetn && ahb_irq === 1'b1);
      ahb_transfer(1'b0, ADDR_IRQ_STATUS, '0, 1'b0, value, status);
      read_cycle = cycle;
      if (status == OKAY) begin
        bits = value & irq_enable_value;
        if (bits != 0) begin
          empty_reads = 0;
          ahb_transfer(1'b1, ADDR_IRQ_STATUS, bits, 1'b0, unused, status);
          if (status == ERROR && !fabric_reset_window) fail("IRQ_STATUS clear answered ERROR");
          if (status == OKAY) begin
            for (int t = 0; t < THREADS; t++) begin
              if (bits[t]) begin
                done_events[t]++;
                done_event_cycle[t] = read_cycle;
              end
              if (bits[8 + t]) error_events[t]++;
            end
            if (bits[16]) bad_tid_events++;
          end
        end else begin
          empty_reads++;
          if (empty_reads > 40) fail($sformatf("ahb_irq high while IRQ_STATUS reads %h", value));
        end
      end else if (status == ERROR && !fabric_reset_window) begin
        fail("IRQ_STATUS read answered ERROR");
      end
      repeat (4) @(posedge hclk);
    end
  endtask

  // slice control

  longint progress_slots_cycles [THREADS];
  longint measured_bins [THREADS];
  longint first_start_cycle = -1;
  longint last_done_cycle = 0;
  int engine_generation = 0;
  bit start_held [THREADS];
  bit fabric_hook_armed = 1'b0;
  bit fabric_hook_request = 1'b0;
  bit fabric_hook_done = 1'b0;
  int fabric_hook_thread = 1;
  longint fabric_hook_start_cycle = 0;

  task automatic write_params(int t, int s, int my_epoch, output bit ok);
    thread_write(my_epoch, thread_register(t, PARAM0), slice_param(t, s, 0), ok);
    if (!ok) return;
    thread_write(my_epoch, thread_register(t, PARAM1), slice_param(t, s, 1), ok);
    if (!ok) return;
    thread_write(my_epoch, thread_register(t, PARAM2), slice_param(t, s, 2), ok);
  endtask

  task automatic start_slice(int t, int my_epoch, output longint start_cycle, output bit ok);
    int id;
    int status;
    logic [31:0] rdata;
    ahb_post(1'b1, thread_register(t, COMMAND), 32'd1, 3'd2, 1'b0, id);
    ahb_collect(id, rdata, status);
    start_cycle = ahb_issue_cycle[id];
    ok = epoch == my_epoch;
    if (ok && status != OKAY) fail($sformatf("start of thread %0d answered %s", t, status_name(status)));
  endtask

  task automatic read_state(int t, int my_epoch, output logic [31:0] value, output bit ok);
    thread_read(my_epoch, thread_register(t, STATUS), value, ok);
  endtask

  task automatic poll_state(int t, int s, int my_epoch, int wanted, int polls, output bit ok);
    logic [31:0] value;
    for (int poll = 0; poll < polls; poll++) begin
      read_state(t, my_epoch, value, ok);
      if (!ok) return;
      if (int'(value[2:0]) == wanted) return;
      repeat (random_range(2, 12)) @(posedge hclk);
    end
    fail($sformatf("thread %0d slice %0d: STATUS %h, waited for state %0d", t, s, value, wanted));
  endtask

  task automatic wait_outcome(int t, int s, int my_epoch, output int outcome, output longint outcome_cycle);
    logic [7:0] flags;
    logic [31:0] value;
    logic [31:0] pending;
    bit stall_test;
    bit ok;
    int idle_polls;
    flags = slice_flags(t, s);
    stall_test = flags[2] && !flags[0];
    outcome = OUTCOME_NONE;
    outcome_cycle = 0;

    if (irq_mode) begin
      while (!(done_events[t] != 0 || error_events[t] != 0 || epoch != my_epoch
               || (stall_test && slice_words_complete(t, s))))
        @(posedge hclk);
      if (epoch != my_epoch) return;
      if (done_events[t] > 1 || error_events[t] > 1 || (done_events[t] != 0 && error_events[t] != 0))
        fail($sformatf("thread %0d slice %0d: more than one status bit for one slice", t, s));
      if (done_events[t] != 0) begin
        done_events[t] = 0;
        outcome = OUTCOME_DONE;
        outcome_cycle = done_event_cycle[t];
      end else if (error_events[t] != 0) begin
        error_events[t] = 0;
        outcome = OUTCOME_ERROR;
        outcome_cycle = cycle;
      end else begin
        outcome = OUTCOME_STALLED;
      end
      return;
    end

    idle_polls = 0;
    forever begin
      if (stall_test && slice_words_complete(t, s)) begin
        outcome = OUTCOME_STALLED;
        return;
      end
      repeat (random_range(6, 40)) @(posedge hclk);
      if (epoch != my_epoch) return;
      read_state(t, my_epoch, value, ok);
      if (!ok) return;
      if (value[2:0] == 3'(STATE_IDLE) || value[2:0] == 3'(STATE_ERROR)) begin
        thread_read(my_epoch, ADDR_IRQ_STATUS, pending, ok);
        if (!ok) return;
        if (value[2:0] == 3'(STATE_IDLE) && pending[t]) begin
          outcome_cycle = cycle;
          thread_write(my_epoch, ADDR_IRQ_STATUS, 32'(1) << t, ok);
          if (!ok) return;
          outcome = OUTCOME_DONE;
          return;
        end
        if (value[2:0] == 3'(STATE_ERROR) && pending[8 + t]) begin
          outcome_cycle = cycle;
          thread_write(my_epoch, ADDR_IRQ_STATUS, 32'(1) << (8 + t), ok);
          if (!ok) return;
          outcome = OUTCOME_ERROR;
          return;
        end
        idle_polls++;
        if (idle_polls > 8)
          fail($sformatf("thread %0d slice %0d: STATUS %h and IRQ_STATUS %h, no status bit for the slice",
                         t, s, value, pending));
      end
    end
  endtask

  task automatic check_no_status_bits(int t, int s, int my_epoch, bit done_allowed, output bit ok);
    logic [31:0] pending;
    ok = 1'b1;
    if (irq_mode) begin
      repeat (40) @(posedge hclk);
      if (error_events[t] != 0 || (done_events[t] != 0 && !done_allowed))
        fail($sformatf("thread %0d slice %0d: status bit set by an abort", t, s));
      done_events[t] = 0;
      return;
    end
    thread_read(my_epoch, ADDR_IRQ_STATUS, pending, ok);
    if (!ok) return;
    if (pending[8 + t] || (pending[t] && !done_allowed))
      fail($sformatf("thread %0d slice %0d: IRQ_STATUS %h after an abort", t, s, pending));
    if (pending[t]) thread_write(my_epoch, ADDR_IRQ_STATUS, 32'(1) << t, ok);
  endtask

  task automatic abort_slice(int t, int s, int my_epoch, output bit ok);
    bit no_tlast;
    no_tlast = slice_flag(t, s, 1);
    thread_write(my_epoch, thread_register(t, COMMAND), 32'd2, ok);
    if (!ok) return;
    if (no_tlast || zero_tail[t][s] > 0) begin
      poll_state(t, s, my_epoch, STATE_ABORT, 60, ok);
      if (!ok) return;
      closing_wanted[t] = no_tlast;
    end
    poll_state(t, s, my_epoch, STATE_IDLE, 2000, ok);
    if (!ok) return;
    if (zero_tail[t][s] > 0 && dma_slice[t] <= s)
      fail($sformatf("thread %0d idle after the abort of slice %0d before the slice's last word was sent", t, s));
    check_no_status_bits(t, s, my_epoch, slice_flag(t, s, 2) && !no_tlast && !slice_flag(t, s, 0), ok);
  endtask

  task automatic finish_slice(int t, int s, int my_epoch, int outcome, longint start_cycle, longint outcome_cycle,
                              output bit ok);
    logic [7:0] flags;
    logic [31:0] value;
    logic [63:0] last_word;
    logic [31:0] after;
    int words_before;
    flags = slice_flags(t, s);
    ok = 1'b1;
    case (outcome)
      OUTCOME_DONE: begin
        if (flags[0] || flags[1])
          fail($sformatf("case %s thread %0d slice %0d: slice done, expected %s", case_name, t, s,
                         flags[0] ? "an error stop" : "a stall on a slice sent without tlast"));
        while (!slice_words_complete(t, s) && epoch == my_epoch) @(posedge clk);
        if (epoch != my_epoch) begin
          ok = 1'b0;
          return;
        end
        if (zero_tail[t][s] > 0 && dma_slice[t] <= s)
          fail($sformatf("thread %0d slice %0d done before the last word of its cabac_zero_words was sent", t, s));
        slices_finished[t]++;
        progress_slots_cycles[t] += outcome_cycle - start_cycle;
        measured_bins[t] += longint'(slice_bins(t, s));
        if (first_start_cycle < 0 || start_cycle < first_start_cycle) first_start_cycle = start_cycle;
        if (outcome_cycle > last_done_cycle) last_done_cycle = outcome_cycle;
        if (irq_mode) begin
          read_state(t, my_epoch, value, ok);
          if (ok && value[2:0] != 3'(STATE_IDLE))
            fail($sformatf("thread %0d slice %0d: STATUS %h after slice done", t, s, value));
        end
      end
      OUTCOME_ERROR: begin
        if (!flags[0]) begin
          read_state(t, my_epoch, value, ok);
          fail($sformatf("case %s thread %0d slice %0d: error stop with STATUS %h, none expected", case_name,
                         t, s, value));
        end
        while (!slice_words_complete(t, s) && epoch == my_epoch) @(posedge clk);
        if (epoch != my_epoch) begin
          ok = 1'b0;
          return;
        end
        last_word = expected_word(t, s, expected_words(t, s) - 1);
        read_state(t, my_epoch, value, ok);
        if (!ok) return;
        if (value[2:0] != 3'(STATE_ERROR) || value[7:4] != last_word[3:0] || value[29:16] != last_word[45:32])
          fail($sformatf("thread %0d slice %0d: STATUS %h after the error stop word %h", t, s, value, last_word));
        if (bound_errors && outcome_cycle - start_cycle > 16 * longint'(slice_bins(t, s)) + 8000)
          fail($sformatf("thread %0d slice %0d: error stop after %0d cycles, more than 16 per bin plus 8000",
                         t, s, outcome_cycle - start_cycle));
        refused_start(t, STATE_ERROR, after);
        if (after != value) fail($sformatf("thread %0d: STATUS %h after a START refused in state 5, %h before", t, after, value));
        if (zero_tail[t][s] > 0) begin
          if (dma_slice[t] != s || 2 * dma_word[t] >= stream_length(t, s))
            fail($sformatf("thread %0d slice %0d: abort planned while most of the slice is unsent, but %0d of %0d words are sent",
                           t, s, dma_slice[t] == s ? dma_word[t] : stream_length(t, s), stream_length(t, s)));
          note($sformatf("thread %0d slice %0d: error stop, abort with %0d of %0d words sent", t, s, dma_word[t],
                         stream_length(t, s)));
        end
        abort_slice(t, s, my_epoch, ok);
        if (!ok) return;
        slices_finished[t]++;
      end
      default: begin
        if (flags[1]) begin
          words_before = thread_words_seen[t];
          repeat (200) @(posedge clk);
          if (thread_words_seen[t] != words_before)
            fail($sformatf("thread %0d slice %0d: words after the end of a slice sent without tlast", t, s));
          read_state(t, my_epoch, value, ok);
          if (!ok) return;
          if (value[2:0] != 3'(STATE_DECODE))
            fail($sformatf("thread %0d slice %0d: STATUS %h while waiting for data", t, s, value));
        end
        abort_slice(t, s, my_epoch, ok);
        if (!ok) return;
        slices_finished[t]++;
      end
    endcase
  endtask

  // a START in state 1, 2 or 3 of slice s must be refused; STATUS reads the same state before and after
  // it, so the START fell in that state
  task automatic start_while_busy(int t, int s, int state);
    logic [31:0] earlier;
    logic [31:0] after;
    if (state == STATE_SKIP) while (!slice_words_complete(t, s)) @(posedge clk);
    for (int poll = 0; poll < 400; poll++) begin
      register_read(thread_register(t, STATUS), earlier, 1'b1);
      if (int'(earlier[2:0]) == state) break;
      if (state == STATE_INIT || int'(earlier[2:0]) == STATE_IDLE || int'(earlier[2:0]) > state)
        fail($sformatf("thread %0d slice %0d: STATUS %h, state %0d wanted for a START", t, s, earlier, state));
    end
    if (state == STATE_SKIP && dma_slice[t] > s)
      fail($sformatf("thread %0d slice %0d: last word sent before the START in state 3", t, s));
    refused_start(t, state, after);
    if (int'(after[2:0]) != state)
      fail($sformatf("thread %0d slice %0d: STATUS %h after a START refused in state %0d, so the START was not known to fall in that state",
                     t, s, after, state));
    if (state == STATE_DECODE && compare_slice[t] > s)
      fail($sformatf("thread %0d slice %0d: all words out before the START in state 2", t, s));
    note($sformatf("thread %0d slice %0d: START refused in state %0d", t, s, state));
  endtask

  // an abort of an idle thread, with the next slice of the thread whole in its buffer or right after the
  // slice done bit, must change nothing
  task automatic abort_idle(int t, int s, int my_epoch, bit queued);
    logic [31:0] value;
    bit ok;
    while (queued && dma_slice[t] <= s + 1 && epoch == my_epoch) @(posedge hclk);
    thread_write(my_epoch, thread_register(t, COMMAND), 32'd2, ok);
    if (!ok) return;
    read_state(t, my_epoch, value, ok);
    if (ok && value[2:0] != 3'(STATE_IDLE))
      fail($sformatf("thread %0d: STATUS %h after an abort of the idle thread", t, value));
    check_no_status_bits(t, s, my_epoch, 1'b0, ok);
    if (queued) note($sformatf("thread %0d: abort after slice %0d ignored, next slice whole in the buffer", t, s));
    else note($sformatf("thread %0d: abort right after the done bit of slice %0d ignored", t, s));
  endtask

  task automatic thread_control(int t);
    int my_epoch;
    bit ok;
    bit params_ready;
    int outcome;
    longint start_cycle;
    longint outcome_cycle;
    my_epoch = epoch;
    params_ready = 1'b0;
    for (int s = 0; s < slice_count[t]; s++) begin
      if (!params_ready) begin
        write_params(t, s, my_epoch, ok);
        if (!ok) return;
      end
      while (start_held[t] && epoch == my_epoch) @(posedge hclk);
      started_slices[t] = s + 1;
      if (fabric_hook_armed && t == fabric_hook_thread) begin
        fabric_hook_armed = 1'b0;
        fabric_hook_request = 1'b1;
        while (!fabric_hook_done) @(posedge hclk);
        start_cycle = fabric_hook_start_cycle;
        ok = epoch == my_epoch;
      end else begin
        start_slice(t, my_epoch, start_cycle, ok);
      end
      if (!ok) return;
      if (slice_action[t][s] & ACTION_START_IN_INIT) start_while_busy(t, s, STATE_INIT);
      if (test_name == "b_small" && s == 0) refused_start_keeps_params(t, s, my_epoch);
      params_ready = 1'b0;
      if (s + 1 < slice_count[t]) begin
        write_params(t, s + 1, my_epoch, ok);
        if (!ok) return;
        params_ready = 1'b1;
      end
      if (slice_action[t][s] & ACTION_START_IN_DECODE) start_while_busy(t, s, STATE_DECODE);
      if (slice_action[t][s] & ACTION_START_IN_SKIP) start_while_busy(t, s, STATE_SKIP);
      wait_outcome(t, s, my_epoch, outcome, outcome_cycle);
      if (epoch != my_epoch) return;
      finish_slice(t, s, my_epoch, outcome, start_cycle, outcome_cycle, ok);
      if (!ok) return;
      if (slice_action[t][s] & (ACTION_ABORT_QUEUED | ACTION_ABORT_AFTER_END))
        abort_idle(t, s, my_epoch, (slice_action[t][s] & ACTION_ABORT_QUEUED) != 0);
    end
    if (epoch == my_epoch) threads_done++;
  endtask

  // one worker per thread runs that thread's slices each time the engine starts
  task automatic thread_worker(int t);
    int generation;
    generation = 0;
    forever begin
      while (engine_generation == generation) @(posedge hclk);
      generation = engine_generation;
      thread_control(t);
    end
  endtask

  task automatic start_engine();
    threads_done = 0;
    for (int t = 0; t < THREADS; t++) begin
      done_events[t] = 0;
      error_events[t] = 0;
      progress_slots_cycles[t] = 0;
      measured_bins[t] = 0;
    end
    dma_enable = 1'b1;
    engine_generation++;
  endtask

  task automatic wait_engine();
    int my_epoch;
    my_epoch = epoch;
    while (threads_done != THREADS && epoch == my_epoch) @(posedge clk);
  endtask

  // register set-up

  task automatic load_table(bit verify_all);
    int ids [1024];
    int status;
    int row;
    logic [31:0] rdata;
    logic [31:0] low;
    logic [31:0] high;
    for (int index = 0; index < 1024; index++) begin
      row = index / 2;
      ahb_post(1'b1, table_address(row, index % 2), (index % 2) != 0 ? table_words[row][63:32] : table_words[row][31:0],
               3'd2, 1'b0, ids[index]);
    end
    for (int index = 0; index < 1024; index++) begin
      ahb_collect(ids[index], rdata, status);
      if (status != OKAY) fail($sformatf("table write %0d answered %s", index, status_name(status)));
    end
    for (int index = 0; index < (verify_all ? 512 : 12); index++) begin
      row = verify_all ? index : (index < 2 ? index * 459 : random_range(0, 511));
      register_read(table_address(row, 0), low);
      register_read(table_address(row, 1), high);
      if ({high, low} !== table_words[row])
        fail($sformatf("table row %0d reads %h, written %h", row, {high, low}, table_words[row]));
    end
    register_write(ADDR_TABLE_VALID, 32'd1);
  endtask

  task automatic verify_table(int rows);
    int row;
    logic [31:0] low;
    logic [31:0] high;
    for (int index = 0; index < rows; index++) begin
      row = index < 2 ? index * 459 : random_range(0, 459);
      register_read(table_address(row, 0), low);
      register_read(table_address(row, 1), high);
      if ({high, low} !== table_words[row])
        fail($sformatf("table row %0d reads %h, written %h", row, {high, low}, table_words[row]));
    end
  endtask

  // core register reads after a reset until one answers OKAY, with one read always queued behind the one
  // in its address phase, so that every ERROR is followed by a read at once; reads before the earliest
  // edge of the specified range must answer ERROR, and reads from its latest edge on OKAY
  task automatic read_until_okay(longint release_edge, bit fabric, bit drive_now, output int first_edge,
                                 output int first_okay, output int last_error, output logic [31:0] value);
    int ids [$];
    int id;
    int index;
    int edge_index;
    int earliest;
    int latest;
    string kind;
    kind = fabric ? "fabric" : "core";
    earliest = fabric ? FABRIC_RESET_FIRST_OKAY_EARLIEST : CORE_RESET_FIRST_OKAY_EARLIEST;
    latest = fabric ? FABRIC_RESET_FIRST_OKAY_LATEST : CORE_RESET_FIRST_OKAY_LATEST;
    ahb_tight = 1'b1;
    for (int queued = 0; queued < 2; queued++) begin
      ahb_post(1'b0, ADDR_IRQ_ENABLE, '0, 3'd2, 1'b1, id);
      ids.push_back(id);
      if (queued == 0 && drive_now) ahb_drive_request(ahb_urgent_queue.pop_front());
    end
    first_okay = -1;
    last_error = 0;
    index = 0;
    while (index < ids.size()) begin
      id = ids[index];
      wait (ahb_accepted[id]);
      if (first_okay < 0) begin
        ahb_post(1'b0, ADDR_IRQ_ENABLE, '0, 3'd2, 1'b1, id);
        ids.push_back(id);
        id = ids[index];
      end
      while (!ahb_done[id]) @(posedge hclk);
      edge_index = int'(ahb_accept_edge[id] - release_edge);
      if (index == 0) first_edge = edge_index;
      if (ahb_status_result[id] == OKAY) begin
        if (first_okay < 0) begin
          first_okay = edge_index;
          value = ahb_rdata_result[id];
        end
        if (edge_index < earliest)
          fail_at_end($sformatf("core register read at hclk edge %0d after the %s reset answered OKAY, ERROR specified before edge %0d",
                                edge_index, kind, earliest));
      end else begin
        if (first_okay >= 0)
          fail($sformatf("core register read at hclk edge %0d after the %s reset answered %s after an OKAY at edge %0d",
                         edge_index, kind, status_name(ahb_status_result[id]), first_okay));
        last_error = edge_index;
        if (edge_index >= latest)
          fail_at_end($sformatf("core register read at hclk edge %0d after the %s reset answered %s, OKAY specified from edge %0d",
                                edge_index, kind, status_name(ahb_status_result[id]), latest));
      end
      index++;
      if (index > 40) fail($sformatf("core registers never answered OKAY after the %s reset", kind));
    end
    ahb_tight = 1'b0;
  endtask

  task automatic probe_core_ready(longint release_edge, bit fabric, bit check_value, logic [31:0] expected);
    int first_edge;
    int first_okay;
    int last_error;
    logic [31:0] value;
    read_until_okay(release_edge, fabric, 1'b0, first_edge, first_okay, last_error, value);
    if (check_value && (value & IRQ_BITS) != expected)
      fail($sformatf("IRQ_ENABLE reads %h after the reset, %h written before", value, expected));
    if (fabric) note($sformatf("core register reads after the fabric reset: last ERROR at hclk edge %0d, first OKAY at edge %0d",
                               last_error, first_okay));
    else note($sformatf("core register reads after the core reset: last ERROR at hclk edge %0d, first OKAY at edge %0d",
                        last_error, first_okay));
  endtask

  task automatic check_registers();
    logic [31:0] value;
    logic [31:0] scratch;
    logic [15:0] missing [22] = '{16'h000C, 16'h0010, 16'h0080, 16'h00FC, 16'h010C, 16'h0110, 16'h0180,
                                  16'h01FC, 16'h0214, 16'h0218, 16'h021C, 16'h0274, 16'h0280, 16'h02FC,
                                  16'h0300, 16'h0400, 16'h0800, 16'h0FFC, 16'h2000, 16'h4000, 16'h8000,
                                  16'hFFFC};
    logic [15:0] unaligned [5] = '{16'h0001, 16'h0002, 16'h0009, 16'h0106, 16'h1003};

    expect_register(ADDR_ID, '1, ID_VALUE);
    expect_register(ADDR_FABRIC_STAT, 32'h1, 32'h1);
    expect_register(ADDR_IRQ_STATUS, IRQ_BITS, '0);

    // no start before the table is marked loaded
    expect_register(ADDR_TABLE_VALID, '1, '0);
    for (int t = 0; t < THREADS; t++) refused_start(t, STATE_IDLE, value);
    register_write(ADDR_TABLE_VALID, '1);
    expect_register(ADDR_TABLE_VALID, '1, 32'h1);
    register_write(ADDR_TABLE_VALID, 32'hFFFF_FFFE);
    expect_register(ADDR_TABLE_VALID, '1, '0);
    refused_start(random_range(0, THREADS - 1), STATE_IDLE, value);

    // registers
    scratch = random32();
    register_write(ADDR_SCRATCH, scratch);
    expect_register(ADDR_SCRATCH, '1, scratch);
    register_write(ADDR_IRQ_ENABLE, '1);
    expect_register(ADDR_IRQ_ENABLE, IRQ_BITS, IRQ_BITS);
    register_write(ADDR_IRQ_ENABLE, '0);
    expect_register(ADDR_IRQ_ENABLE, IRQ_BITS, '0);
    for (int t = 0; t < THREADS; t++) begin
      value = random32();
      register_write(thread_register(t, PARAM0), value);
      expect_register(thread_register(t, PARAM0), PARAM0_BITS, value);
      value = random32();
      register_write(thread_register(t, PARAM1), value);
      expect_register(thread_register(t, PARAM1), PARAM1_BITS, value);
      value = random32();
      register_write(thread_register(t, PARAM2), value);
      expect_register(thread_register(t, PARAM2), PARAM2_BITS, value);
      expect_register(thread_register(t, COMMAND), '1, '0);
      expect_register(thread_register(t, STATUS), 32'h7, 32'(STATE_IDLE));
    end
    register_write(table_address(470, 0), 32'h1234_5678);
    register_write(table_address(470, 1), 32'h9ABC_DEF0);
    expect_register(table_address(470, 0), '1, 32'h1234_5678);
    expect_register(table_address(470, 1), '1, 32'h9ABC_DEF0);

    // illegal accesses change nothing
    foreach (missing[index]) begin
      expect_error(1'b0, missing[index], 3'd2);
      expect_error(1'b1, missing[index], 3'd2);
    end
    foreach (unaligned[index]) begin
      expect_error(1'b0, unaligned[index], 3'd2);
      expect_error(1'b1, unaligned[index], 3'd2);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(1'b1, ADDR_SCRATCH, 3'(size));
      expect_error(1'b0, ADDR_SCRATCH, 3'(size));
      expect_error(1'b1, ADDR_IRQ_ENABLE, 3'(size));
      expect_error(1'b1, table_address(470, 0), 3'(size));
    end
    expect_register(ADDR_SCRATCH, '1, scratch);
    expect_register(ADDR_IRQ_ENABLE, IRQ_BITS, '0);
    expect_register(table_address(470, 0), '1, 32'h1234_5678);
    expect_register(ADDR_ID, '1, ID_VALUE);
    register_write(table_address(470, 0), '0);
    register_write(table_address(470, 1), '0);
  endtask

  task automatic enable_interrupts();
    irq_enable_value = irq_mode ? IRQ_BITS : '0;
    register_write(ADDR_IRQ_ENABLE, irq_enable_value);
  endtask

  // resets

  // hresetn rises 0.5 to 2 ns after an hclk edge, as the fabric releases it; a transfer already queued is
  // driven at once, so that its address phase is taken at the first edge after the release
  task automatic release_fabric_reset(output longint release_edge);
    @(posedge hclk);
    #(random_range(500, 2000) / 1000.0);
    hresetn = 1'b1;
    release_edge = hclk_edge;
    if (ahb_urgent_queue.size() > 0) ahb_drive_request(ahb_urgent_queue.pop_front());
  endtask

  task automatic power_on_reset();
    real fabric_release;
    real core_release;
    longint release_edge;
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #1.0;
    checks_on = 1'b1;
    fabric_release = 40.0 + random_range(0, 40000) / 1000.0;
    core_release = 40.0 + random_range(0, 80000) / 1000.0;
    fork
      begin
        #(fabric_release);
        release_fabric_reset(release_edge);
      end
      begin
        #(core_release);
        rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_quiet_bus();
    while (ahb_address_busy || ahb_data_busy) @(posedge hclk);
  endtask

  // rst_n alone in mid-traffic, then a stream word, a free link and a register write in the first cycle after
  task automatic run_reset_core();
    logic [31:0] scratch;
    logic [31:0] value;
    logic [31:0] marker;
    int id;
    int status;
    int trigger;
    longint release_edge;
    longint edge_index;

    scratch = random32();
    register_write(ADDR_SCRATCH, scratch);
    enable_interrupts();
    load_table(1'b0);
    start_engine();
    trigger = random_range(20, 60);
    while (total_words_seen < trigger && threads_done != THREADS) @(posedge clk);
    if (threads_done == THREADS) fail("case finished before the core reset point");
    #(random_range(50, 950) * period_ns / 1000.0);
    note($sformatf("core reset in mid-traffic after %0d words", total_words_seen));
    epoch++;
    dma_enable = 1'b0;
    ahb_flush_normal();
    rst_n = 1'b0;

    // fabric side stays up, core side answers ERROR
    repeat (2) @(posedge hclk);
    wait_quiet_bus();
    expect_register(ADDR_ID, '1, ID_VALUE);
    expect_register(ADDR_FABRIC_STAT, 32'h1, 32'h0);
    expect_register(ADDR_SCRATCH, '1, scratch);
    expect_error(1'b0, thread_register(0, STATUS), 3'd2);
    expect_error(1'b1, ADDR_IRQ_ENABLE, 3'd2);
    expect_error(1'b0, ADDR_TABLE, 3'd2);
    expect_error(1'b1, thread_register(2, COMMAND), 3'd2);
    repeat (random_range(2, 20)) @(posedge clk);

    dma_reset();
    compare_reset();
    restart_word = 1'b1;
    restart_edge = 0;
    dma_enable = 1'b1;
    ready_forced = 1'b1;
    marker = 32'h0000_1A5 + random_range(0, 255);
    wait_quiet_bus();
    #(random_range(50, 950) * period_ns / 1000.0);
    ahb_gap = 0;
    rst_n = 1'b1;
    core_release_cycle = cycle;
    release_edge = hclk_edge;
    ahb_post(1'b1, thread_register(3, PARAM1), marker, 3'd2, 1'b1, id);
    ahb_collect(id, value, status);
    edge_index = ahb_accept_edge[id] - release_edge;
    note($sformatf("register write at hclk edge %0d after the core reset answered %s", edge_index, status_name(status)));
    if (edge_index > 2) fail("register write not placed in the first hclk cycle after the core reset");
    if (status != ERROR) fail("register write answered OKAY before the core left reset");
    probe_core_ready(release_edge, 1'b0, 1'b0, '0);
    wait_core_ready(1'b1);
    register_read(thread_register(3, PARAM1), value, 1'b1);
    if ((value & PARAM1_BITS) == marker) fail("write answered ERROR after the core reset but took effect");
    while (restart_edge == 0) @(posedge clk);
    note($sformatf("first stream word taken at clk edge %0d after the core reset", restart_edge));
    if (restart_edge != 4) fail($sformatf("first stream word taken at clk edge %0d after the core reset, 4 specified",
                                          restart_edge));
    ready_forced = 1'b0;

    // table marked unloaded, so a start is refused
    expect_register(ADDR_TABLE_VALID, '1, '0);
    register_write(thread_register(0, PARAM0), slice_param(0, 0, 0));
    register_write(thread_register(0, PARAM1), slice_param(0, 0, 1));
    register_write(thread_register(0, PARAM2), slice_param(0, 0, 2));
    refused_start(0, STATE_IDLE, value);
    repeat (40) @(posedge hclk);
    expect_register(thread_register(0, STATUS), 32'h7, 32'(STATE_IDLE));
    if (thread_words_seen[0] != 0) fail("thread 0 sent words after a start refused for an unloaded table");

    // the simulated table keeps its contents through the reset, yet firmware loads it again
    verify_table(12);
    load_table(1'b0);

    // decoding again from the start of the case
    enable_interrupts();
    start_engine();
    wait_engine();
  endtask

  task automatic fabric_reset_start(int t);
    int id;
    int status;
    logic [31:0] value;
    logic [31:0] pattern;
    bit others_busy;
    int words_before;
    int write_id;
    int words_during;
    longint release_edge;
    longint write_edge;
    longint edge_index;

    while (total_words_seen < 20 && threads_done != THREADS - 1) @(posedge clk);
    ahb_hold = 1'b1;
    wait_quiet_bus();
    register_write(ADDR_SCRATCH, 32'h5EED_F00D, 1'b1);

    // start the thread, then a table write that must wait behind its context initialization
    ahb_post(1'b1, thread_register(t, COMMAND), 32'd1, 3'd2, 1'b1, id);
    ahb_collect(id, value, status);
    fabric_hook_start_cycle = ahb_issue_cycle[id];
    if (status != OKAY) fail($sformatf("start of thread %0d answered %s", t, status_name(status)));
    pattern = 32'hA5C3_5A3C;
    ahb_post(1'b1, table_address(500, 0), pattern, 3'd2, 1'b1, id);
    wait (ahb_accepted[id]);
    repeat (20) @(posedge hclk);
    if (ahb_done[id]) fail("table write did not wait behind context initialization");

    others_busy = 1'b0;
    for (int other = 0; other < THREADS; other++)
      if (other != t && started_slices[other] > compare_slice[other] && compare_slice[other] < slice_count[other])
        others_busy = 1'b1;
    ready_forced = 1'b1;
    fabric_reset_window = 1'b1;
    words_before = total_words_seen;
    #(random_range(50, 950) * hclk_period_ns / 1000.0);
    note("fabric reset while a table write waits");
    hresetn = 1'b0;
    #(random_range(40, 70) * hclk_period_ns);
    if (!ahb_done[id] || ahb_status_result[id] != ABORTED) fail("table write not cut off by the fabric reset");

    // a SCRATCH write at edge 1 and an ID read at edge 2 are both served
    ahb_tight = 1'b1;
    ahb_post(1'b1, ADDR_SCRATCH, 32'h5EED_0002, 3'd2, 1'b1, write_id);
    ahb_post(1'b0, ADDR_ID, '0, 3'd2, 1'b1, id);
    release_fabric_reset(release_edge);
    words_during = total_words_seen - words_before;
    ahb_collect(write_id, value, status);
    if (status != OKAY) fail($sformatf("SCRATCH write after the fabric reset answered %s", status_name(status)));
    ahb_collect(id, value, status);
    write_edge = ahb_accept_edge[write_id] - release_edge;
    edge_index = ahb_accept_edge[id] - release_edge;
    note($sformatf("after the fabric reset: SCRATCH write at hclk edge %0d, ID read at edge %0d", write_edge, edge_index));
    if (write_edge != 1 || edge_index != 2) fail("SCRATCH write and ID read not placed at hclk edges 1 and 2");
    if (status != OKAY || value != ID_VALUE)
      fail($sformatf("ID read at hclk edge %0d after the fabric reset answered %s with %h", edge_index, status_name(status),
                     value));
    ahb_tight = 1'b0;
    probe_core_ready(release_edge, 1'b1, 1'b1, irq_enable_value);
    if (others_busy && words_during == 0)
      fail("no syntax element word during the fabric reset while other threads were decoding");
    note($sformatf("%0d words during the fabric reset", words_during));
    ready_forced = 1'b0;

    wait_core_ready(1'b1);
    fabric_reset_window = 1'b0;
    register_read(ADDR_SCRATCH, value, 1'b1);
    if (value != 32'h5EED_0002) fail($sformatf("SCRATCH reads %h after the fabric reset and a write at edge 1", value));
    register_read(table_address(500, 0), value, 1'b1);
    if (value != 0 && value != pattern)
      fail($sformatf("table row 500 reads %h after a write cut off by the fabric reset", value));
    note($sformatf("table write cut off by the fabric reset was %s", value == pattern ? "done" : "dropped"));
    register_read(table_address(500, 1), value, 1'b1);
    if (value != 0) fail($sformatf("table row 500 upper word reads %h", value));
    register_write(table_address(500, 0), '0, 1'b1);
    ahb_hold = 1'b0;
    fabric_hook_done = 1'b1;
  endtask

  // short core reset pulses across the crossing of START writes, or of table writes whose effect outlives
  // the reset
  task automatic run_reset_pulse(bit table_writes);
    int id;
    int status;
    int t;
    int row;
    bit table_trial;
    real offset;
    real width;
    realtime pulse_time;
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] rdata;
    logic [31:0] row_value [460:511];
    bit early;
    int error_count;
    int late_okay_count;
    int done_on_error_count;

    enable_interrupts();
    load_table(1'b0);
    error_count = 0;
    done_on_error_count = 0;
    late_okay_count = 0;
    for (int index = 460; index < 512; index++) row_value[index] = '0;
    table_trial = table_writes;
    for (int trial = 0; trial < 80; trial++) begin
      t = trial % THREADS;
      row = 460 + trial % 52;
      offset = 0.25 + (trial % 10) * hclk_period_ns / 10.0 + (trial / 10) * hclk_period_ns;
      width = 1.0 + ((trial * 7) % 10);
      pattern = random32();
      wait_quiet_bus();
      if (table_trial) ahb_post(1'b1, table_address(row, 0), pattern, 3'd2, 1'b1, id);
      else ahb_post(1'b1, thread_register(t, COMMAND), 32'd1, 3'd2, 1'b1, id);
      wait (ahb_accepted[id]);
      #(offset);
      pulse_time = $realtime;
      rst_n = 1'b0;
      #(width);
      rst_n = 1'b1;
      ahb_collect(id, rdata, status);
      wait_core_ready(1'b1);

      // every pulse clears TABLE_VALID; the flag is set again without a reload, because the simulated
      // table keeps its contents and 1,024 writes per trial would make the run far too long
      register_read(ADDR_TABLE_VALID, value, 1'b1);
      if (value != 0) fail($sformatf("TABLE_VALID reads %h after a core reset pulse", value));
      register_write(ADDR_TABLE_VALID, 32'h1, 1'b1);

      // write data is on the bus one hclk cycle after the address and needs two clk edges to reach the
      // core, so a pulse before that comes ahead of any answer
      early = pulse_time < ahb_accept_time[id] + hclk_period_ns + 2.0 * period_ns;
      if (status == ABORTED) fail("write got no answer");
      if (status != OKAY && ahb_done_time[id] <= pulse_time) fail("write before the reset pulse answered ERROR");
      if (status != ERROR && early)
        fail($sformatf("%s taken at %0.3f ns answered OKAY at %0.3f ns after a %0.1f ns reset pulse at %0.3f ns",
                       table_trial ? "table write" : "START", ahb_accept_time[id], ahb_done_time[id], width,
                       pulse_time));
      if (status == ERROR) error_count++;
      else if (ahb_done_time[id] > pulse_time) late_okay_count++;

      if (table_trial) begin
        register_read(table_address(row, 0), value, 1'b1);
        if (status == OKAY && value != pattern)
          fail($sformatf("table write answered OKAY around a %0.1f ns reset pulse at %0.2f ns but row %0d reads %h",
                         width, offset, row, value));
        // a table write answered ERROR may have been done before the reset, and the table keeps it
        if (status == ERROR && value != row_value[row] && value != pattern)
          fail($sformatf("table write taken at %0.3f ns answered ERROR around a %0.1f ns reset pulse at %0.3f ns left row %0d at %h",
                         ahb_accept_time[id], width, pulse_time, row, value));
        if (status == ERROR && value == pattern && value != row_value[row]) done_on_error_count++;
        row_value[row] = value;
      end else begin
        register_read(thread_register(t, STATUS), value, 1'b1);
        if (value[2:0] != 3'(STATE_IDLE))
          fail($sformatf("thread %0d in state %0d after a %0.1f ns reset pulse at %0.2f ns during its START", t,
                         value[2:0], width, offset));
      end
    end
    $display("reset pulse sweep: 80 %s writes, %0d answered ERROR (%0d of them done), %0d OKAY after the pulse",
             table_writes ? "table" : "START", error_count, done_on_error_count, late_okay_count);

    // a sweep whose writes all answer alike did not cross the answer, as when a START meets an unloaded table
    if (error_count == 0 || error_count == 80)
      fail($sformatf("reset pulse sweep: %0d of 80 writes answered ERROR, so the pulses never crossed the answer", error_count));

    // the simulated table survives every pulse
    verify_table(12);
    if (table_writes) return;

    // firmware loads the table again after the core resets, then the whole case is decoded with short
    // fabric resets across the first start of thread 1
    load_table(1'b0);
    dma_reset();
    compare_reset();
    fabric_hook_armed = 1'b1;
    start_engine();
    while (!fabric_hook_request) @(posedge hclk);
    run_fabric_pulses(fabric_hook_thread);
    wait_engine();
  endtask

  // short fabric resets across PARAM writes and then START writes of thread t, while the other threads
  // decode; each write must be done once or not at all, and the first core answer after the reset
  // must be that of the next access
  localparam int FABRIC_PARAM_TRIALS = 36;
  localparam int FABRIC_START_TRIALS = 30;

  task automatic run_fabric_pulses(int t);
    int id;
    int status;
    int index;
    int other;
    int words_before;
    int abandoned;
    int performed;
    bit start_trial;
    bit started;
    bit others_busy;
    string access;
    real offset;
    longint release_edge;
    logic [31:0] bits [3];
    logic [31:0] known [3];
    logic [31:0] pattern;
    logic [31:0] value;
    logic [31:0] rdata;
    bits = '{PARAM0_BITS, PARAM1_BITS, PARAM2_BITS};

    while (total_words_seen < 20 && threads_done != THREADS - 1) @(posedge clk);
    ahb_hold = 1'b1;
    wait_quiet_bus();
    others_busy = 1'b0;
    for (int busy = 0; busy < THREADS; busy++)
      if (busy != t && started_slices[busy] > compare_slice[busy] && compare_slice[busy] < slice_count[busy])
        others_busy = 1'b1;
    words_before = total_words_seen;
    for (int field = 0; field < 3; field++) known[field] = slice_param(t, 0, field) & bits[field];
    ready_forced = 1'b1;
    ahb_tight = 1'b1;
    abandoned = 0;
    performed = 0;
    started = 1'b0;
    for (int trial = 0; trial < FABRIC_PARAM_TRIALS + FABRIC_START_TRIALS && !started; trial++) begin
      start_trial = trial >= FABRIC_PARAM_TRIALS;
      access = start_trial ? "START" : "PARAM write";
      if (trial == FABRIC_PARAM_TRIALS) begin
        for (int field = 0; field < 3; field++) begin
          register_write(thread_register(t, 4 * field), slice_param(t, 0, field), 1'b1);
          known[field] = slice_param(t, 0, field) & bits[field];
        end
      end

      // the pulse falls from 0.25 ns to 12 hclk periods after the address phase, a third of a period apart
      index = start_trial ? trial - FABRIC_PARAM_TRIALS : trial % 3;
      offset = 0.25 + (start_trial ? index : trial) * hclk_period_ns / 3.0;
      if (start_trial) begin
        ahb_post(1'b1, thread_register(t, COMMAND), 32'd1, 3'd2, 1'b1, id);
      end else begin
        pattern = random32() & bits[index];
        if (pattern == known[index]) pattern = ~known[index] & bits[index];
        ahb_post(1'b1, thread_register(t, 4 * index), pattern, 3'd2, 1'b1, id);
      end
      wait (ahb_accepted[id]);
      #(offset);
      hresetn = 1'b0;
      repeat (random_range(0, 2)) @(posedge hclk);
      release_fabric_reset(release_edge);
      ahb_collect(id, rdata, status);
      if (status == ERROR)
        fail($sformatf("%s of thread %0d taken before a fabric reset answered ERROR", access, t));
      if (status == ABORTED && !start_trial) abandoned++;
      wait_core_ready(1'b1);

      // a register with a known value is read first, so a stale answer would show
      other = start_trial ? 0 : (index + 1) % 3;
      register_read(thread_register(t, 4 * other), value, 1'b1);
      if ((value & bits[other]) != known[other])
        fail($sformatf("first core read after a fabric reset %0.2f ns into a %s returned %h, PARAM%0d holds %h", offset,
                       access, value, other, known[other]));
      if (start_trial) begin
        register_read(thread_register(t, STATUS), value, 1'b1);
        started = value[2:0] != 3'(STATE_IDLE);
        if (!started && status == OKAY)
          fail($sformatf("START of thread %0d answered OKAY before a fabric reset but not done", t));
        if (started) begin
          fabric_hook_start_cycle = ahb_issue_cycle[id];
          note($sformatf("fabric reset %0.2f ns after the address phase of START: %s, START done", offset,
                         status_name(status)));
        end
      end else begin
        register_read(thread_register(t, 4 * index), value, 1'b1);
        value = value & bits[index];
        if (value != known[index] && value != pattern)
          fail($sformatf("PARAM%0d reads %h after a fabric reset %0.2f ns into its write of %h, held %h before", index, value,
                         offset, pattern, known[index]));
        if (status == OKAY && value != pattern)
          fail($sformatf("PARAM%0d write answered OKAY before a fabric reset but not done", index));
        if (value == pattern) performed++;
        known[index] = value;
      end
    end
    if (!started) fail($sformatf("no START of thread %0d done in %0d trials across fabric resets", t, FABRIC_START_TRIALS));
    if (others_busy && total_words_seen == words_before)
      fail("no syntax element word during the fabric resets while other threads were decoding");
    $display("fabric reset sweep: %0d PARAM writes (%0d abandoned by the reset, %0d done), then START writes until one was done; %0d words meanwhile",
             FABRIC_PARAM_TRIALS, abandoned, performed, total_words_seen - words_before);
    ready_forced = 1'b0;
    ahb_tight = 1'b0;
    ahb_hold = 1'b0;
    fabric_hook_done = 1'b1;
  endtask

  // core register reads on every second hclk edge after a reset of one domain, from edge 1 or edge 2 on,
  // until one answers OKAY; each release point is run once with each start edge, so the pair gives the
  // first OKAY edge and the last ERROR edge exactly
  task automatic reset_edge_trial(bit fabric, int point, int first_edge, output int first_okay, output int last_error);
    int edge_seen;
    real offset;
    longint release_edge;
    logic [31:0] value;

    // rst_n rises anywhere in the hclk period, hresetn 0.5 to 2 ns after an hclk edge, and the hclk edge
    // count modulo five sets the clk phase, since 8 clk periods last about 5 hclk periods
    offset = fabric ? 0.5 + (point % 12) * 1.5 / 11.0 : 0.05 + (point % 12) * hclk_period_ns / 12.0;
    wait_quiet_bus();
    ahb_tight = 1'b1;
    do begin
      @(posedge hclk);
      #1.0;
    end while (hclk_edge % 5 != point % 5);
    if (fabric) hresetn = 1'b0;
    else rst_n = 1'b0;
    #(3 * hclk_period_ns + offset - 1.0);
    if (fabric) hresetn = 1'b1;
    else rst_n = 1'b1;
    release_edge = hclk_edge;
    read_until_okay(release_edge, fabric, first_edge == 1, edge_seen, first_okay, last_error, value);
    if (edge_seen != first_edge)
      fail($sformatf("first read after a reset of kind %0d placed at hclk edge %0d, wanted edge %0d", fabric, edge_seen,
                     first_edge));
    wait_core_ready(1'b1);
  endtask

  task automatic run_reset_edges();
    int first_okay [2];
    int last_error [2];
    int okay_low [2];
    int okay_high [2];
    int error_low [2];
    int error_high [2];
    int first;
    int last;
    for (int fabric = 0; fabric < 2; fabric++) begin
      okay_low[fabric] = 1000;
      okay_high[fabric] = 0;
      error_low[fabric] = 1000;
      error_high[fabric] = 0;
    end
    for (int point = 0; point < 60; point++)
      for (int fabric = 0; fabric < 2; fabric++) begin
        for (int parity = 0; parity < 2; parity++)
          reset_edge_trial(1'(fabric), point, 1 + parity, first_okay[parity], last_error[parity]);
        first = first_okay[0] < first_okay[1] ? first_okay[0] : first_okay[1];
        last = last_error[0] > last_error[1] ? last_error[0] : last_error[1];
        if (last != first - 1)
          note($sformatf("reset point %0d of kind %0d: first OKAY at edge %0d or %0d, last ERROR at edge %0d or %0d", point, fabric,
                         first_okay[0], first_okay[1], last_error[0], last_error[1]));
        if (first < okay_low[fabric]) okay_low[fabric] = first;
        if (first > okay_high[fabric]) okay_high[fabric] = first;
        if (last < error_low[fabric]) error_low[fabric] = last;
        if (last > error_high[fabric]) error_high[fabric] = last;
      end
    $display("reset edge sweep, core reset: 60 release points, first OKAY at hclk edge %0d to %0d, last ERROR at edge %0d to %0d",
             okay_low[0], okay_high[0], error_low[0], error_high[0]);
    $display("reset edge sweep, fabric reset: 60 release points, first OKAY at hclk edge %0d to %0d, last ERROR at edge %0d to %0d",
             okay_low[1], okay_high[1], error_low[1], error_high[1]);
  endtask

  // thread 2 starts a one-byte slice, whose initialization overruns, while thread 0 starts a good slice;
  // the first words of both are sent at a swept distance, so that the error stop of thread 2 falls on
  // every cycle around the start of thread 0
  task automatic run_column_race();
    int first;
    int second;
    int polls;
    longint base;
    bit ok;
    logic [31:0] value;
    logic [63:0] last_word;
    scripted_word_t word;
    if (race_slice[0] < 0 || race_slice[2] < 0) begin
      fail($sformatf("case %s has no race slices on threads 0 and 2", case_name));
      return;
    end
    first = race_slice[0];
    second = race_slice[2];
    dma_enable = 1'b0;
    last_word = expected_word(2, second, expected_words(2, second) - 1);
    for (int trial = 0; trial < 24; trial++) begin
      for (int index = 0; index < 3; index++) begin
        register_write(thread_register(0, 4 * index), slice_param(0, first, index));
        register_write(thread_register(2, 4 * index), slice_param(2, second, index));
      end
      slice_count[0] = first + 1;
      slice_count[2] = second + 1;
      compare_slice[0] = first;
      compare_slice[2] = second;
      compare_index[0] = 0;
      compare_index[2] = 0;
      started_slices[0] = first + 1;
      started_slices[2] = second + 1;
      register_write(thread_register(2, COMMAND), 32'd1);
      register_write(thread_register(0, COMMAND), 32'd1);
      poll_state(2, second, epoch, STATE_DECODE, 400, ok);
      poll_state(0, first, epoch, STATE_DECODE, 400, ok);

      // thread 0 from 12 edges before to 11 edges after the word of thread 2, its other words later
      base = stream_edge + 16;
      word.thread = 2;
      word.due = base;
      word.data = 32'(data_word(2, second, 0));
      word.keep = slice_last_keep(2, second);
      word.last = 1'b1;
      if (trial >= 12) scripted_words.push_back(word);
      word.thread = 0;
      word.due = base + trial - 12;
      word.data = 32'(data_word(0, first, 0));
      word.keep = 4'b1111;
      word.last = 1'b0;
      scripted_words.push_back(word);
      if (trial < 12) begin
        word.thread = 2;
        word.due = base;
        word.data = 32'(data_word(2, second, 0));
        word.keep = slice_last_keep(2, second);
        word.last = 1'b1;
        scripted_words.push_back(word);
      end
      for (int index = 1; index < data_words(0, first); index++) begin
        word.thread = 0;
        word.due = base + 40 + 3 * index;
        word.data = 32'(data_word(0, first, index));
        word.last = index == data_words(0, first) - 1;
        word.keep = word.last ? slice_last_keep(0, first) : 4'b1111;
        scripted_words.push_back(word);
      end

      // error stop on thread 2, then its abort
      poll_state(2, second, epoch, STATE_ERROR, 400, ok);
      while (compare_slice[2] <= second) @(posedge clk);
      register_read(thread_register(2, STATUS), value);
      if (value[7:4] != last_word[3:0] || value[29:16] != last_word[45:32])
        fail($sformatf("race trial %0d: thread 2 STATUS %h after the error stop word %h", trial, value, last_word));
      register_write(thread_register(2, COMMAND), 32'd2);
      poll_state(2, second, epoch, STATE_IDLE, 400, ok);

      // thread 0 decodes its whole slice
      polls = 0;
      forever begin
        register_read(thread_register(0, STATUS), value);
        if (value[2:0] == 3'(STATE_IDLE)) break;
        polls++;
        if (polls > 2000)
          fail($sformatf("race trial %0d: thread 0 in STATE %h, slice %0d word %0d not reached", trial, value,
                         compare_slice[0], compare_index[0]));
        repeat (random_range(4, 12)) @(posedge hclk);
      end
      while (compare_slice[0] <= first) @(posedge clk);
      register_read(ADDR_IRQ_STATUS, value);
      if ((value & 32'h0F0F) != 32'h0401)
        fail($sformatf("race trial %0d: IRQ_STATUS %h, wanted the done bit of thread 0 and the error bit of thread 2",
                       trial, value));
      register_write(ADDR_IRQ_STATUS, 32'h0000_0401);
      slices_finished[0]++;
      slices_finished[2]++;
    end
    slice_count[0] = first;
    slice_count[2] = second;
    $display("column race: 24 trials, thread 0 started from 12 clk edges before to 11 after the error stop of thread 2");
  endtask

  task automatic send_race_words(int t, int s, int first, int last, longint due);
    scripted_word_t word;
    for (int index = first; index <= last; index++) begin
      word.thread = t;
      word.due = due;
      word.data = 32'(data_word(t, s, index));
      word.last = index == data_words(t, s) - 1;
      word.keep = word.last ? slice_last_keep(t, s) : 4'b1111;
      scripted_words.push_back(word);
    end
  endtask

  // threads 1 and 3 (errors) or 0 and 2 (b_small) decode a slice that ends in cabac_zero_words up to its
  // held last word and wait in state 3; an abort is then written, and the last word is sent at a clk edge that each trial moves on
  // by one, counted from the first clk edge after the hclk edge that follows the abort's address phase
  task automatic run_abort_race(int first_thread = 1);
    int s;
    int last;
    int id;
    int status;
    int done_trials;
    int tlast_before;
    bit ok;
    logic [31:0] value;
    longint reference_edge;
    longint due;
    realtime accept_time;
    for (int t = first_thread; t < THREADS; t += 2) begin
      if (race_slice[t] < 0) begin
        fail($sformatf("case %s has no abort race slice on thread %0d", case_name, t));
        return;
      end
      s = race_slice[t];
      last = data_words(t, s) - 1;
      for (int index = 0; index < 3; index++) register_write(thread_register(t, 4 * index), slice_param(t, s, index));
      slice_count[t] = s + 1;
      started_slices[t] = s + 1;
      done_trials = 0;
      for (int trial = 0; trial < ABORT_RACE_TRIALS; trial++) begin
        // decoded up to the slice end, record still missing
        compare_slice[t] = s;
        compare_index[t] = 0;
        send_race_words(t, s, 0, last - 1, stream_edge);
        register_write(thread_register(t, COMMAND), 32'd1);
        while (compare_slice[t] <= s) @(posedge clk);
        poll_state(t, s, epoch, STATE_SKIP, 40, ok);

        // abort against the last word; on a quiet bus the address phase is driven at the next hclk edge
        // and taken at the one after
        wait_quiet_bus();
        ahb_gap = 0;
        @(posedge hclk);
        #1.0;
        accept_time = hclk_rise_time + 2.0 * hclk_period_seen;
        reference_edge = stream_edge + 1;
        while (clk_rise_time + real'(reference_edge - stream_edge) * clk_period_seen <= accept_time + hclk_period_seen)
          reference_edge++;
        due = reference_edge + ABORT_RACE_FIRST_EDGE + trial;
        if (due <= stream_edge) fail($sformatf("abort race trial %0d: clk edge %0d already passed", trial, due));
        tlast_before = tlast_accepted[t];
        send_race_words(t, s, last, last, due);
        ahb_post(1'b1, thread_register(t, COMMAND), 32'd2, 3'd2, 1'b1, id);
        ahb_collect(id, value, status);
        if (status != OKAY) fail($sformatf("abort of thread %0d answered %s", t, status_name(status)));
        if (ahb_accept_time[id] < accept_time - 0.01 || ahb_accept_time[id] > accept_time + 0.01)
          fail($sformatf("abort race trial %0d: abort taken at %0.3f ns, planned for %0.3f ns", trial,
                         ahb_accept_time[id], accept_time));
        while (tlast_accepted[t] == tlast_before) @(posedge clk);

        // idle once the record is in, with a done bit only if the record came first
        poll_state(t, s, epoch, STATE_IDLE, 20, ok);
        slices_finished[t]++;
        register_read(ADDR_IRQ_STATUS, value);
        if (value[8 + t])
          fail($sformatf("abort race trial %0d: IRQ_STATUS %h, error bit of thread %0d set", trial, value, t));
        if (value[t]) begin
          done_trials++;
          register_write(ADDR_IRQ_STATUS, 32'(1) << t);
        end

        // the same slice again, whole
        compare_slice[t] = s;
        compare_index[t] = 0;
        send_race_words(t, s, 0, last, stream_edge);
        register_write(thread_register(t, COMMAND), 32'd1);
        while (compare_slice[t] <= s) @(posedge clk);
        poll_state(t, s, epoch, STATE_IDLE, 40, ok);
        slices_finished[t]++;
        register_read(ADDR_IRQ_STATUS, value);
        if ((value & 32'h0F0F) != 32'(1) << t)
          fail($sformatf("abort race trial %0d: IRQ_STATUS %h after the repeated slice of thread %0d", trial, value, t));
        register_write(ADDR_IRQ_STATUS, 32'(1) << t);
      end

      // the sweep must cross the abort
      if (done_trials == 0 || done_trials == ABORT_RACE_TRIALS)
        fail($sformatf("abort race on thread %0d: %0d of %0d trials set the done bit, so the last word never came on both sides of the abort",
                       t, done_trials, ABORT_RACE_TRIALS));
      $display("abort race on thread %0d: last word sent from clk edge %0d to %0d, done bit in %0d of %0d trials",
               t, ABORT_RACE_FIRST_EDGE, ABORT_RACE_FIRST_EDGE + ABORT_RACE_TRIALS - 1, done_trials, ABORT_RACE_TRIALS);
      slice_count[t] = s;
    end
  endtask

  // Directed phases added after the review draws of release 1.1 (mutant record, "Survivors of the
  // review draws"). Each one checks a rule of the Interface document that the traffic above leaves out.

  // The crossing takes a core access over from hclk to clk by a request and acknowledge handshake, so it
  // must work at any ratio of the two asynchronous clocks, not only at 75 and 120 MHz: at the end of
  // i_small, PARAM0 to PARAM2 of every thread are written and read back with hclk slowed to each of
  // these periods, which move the core half's capture of an access into other hclk cycles.
  localparam int RATIO_PERIODS = 2;
  localparam real RATIO_PERIOD_NS [RATIO_PERIODS] = '{20.0, 31.0};
  localparam int RATIO_ROUNDS = 3;

  // the directed phases that follow a run's traffic, before its end checks
  task automatic run_directed_phases();
    // the DMA model sends nothing more of its own; the phases script their words
    dma_enable = 1'b0;
    if (test_name == "i_small") run_ratio_phase();
    if (test_name == "b_small") begin
      run_full_output_phase();
      run_abort_race(0);
    end
  endtask

  // The output FIFO holds eight words, and a bin is issued only while four entries are free, so it fills
  // up only when the last bins in flight all send a word. At the end of b_small every thread decodes its
  // slice of skipped macroblocks again, in which every bin sends a word: se_ready stays low until all four
  // threads decode, and then is low for 40 cycles of every 53, so the FIFO waits full many times, with its
  // write position at each entry in turn. Every word must still come out as it went in.
  task automatic run_full_output_phase();
    int s [THREADS];
    int saved_compare [THREADS];
    bit ok;
    logic [31:0] value;
    for (int t = 0; t < THREADS; t++) begin
      s[t] = -1;
      for (int k = 0; k < slice_count[t] && s[t] < 0; k++)
        if (slice_flags(t, k) == 8'd0 && expected_words(t, k) == slice_bins(t, k)) s[t] = k;
      if (s[t] < 0) fail($sformatf("case %s has no slice on thread %0d in which every bin sends a word", case_name, t));
      saved_compare[t] = compare_slice[t];
    end
    register_write(ADDR_IRQ_ENABLE, '0);
    ready_low = 1'b1;
    for (int t = 0; t < THREADS; t++) begin
      compare_slice[t] = s[t];
      compare_index[t] = 0;
      for (int index = 0; index < 3; index++) register_write(thread_register(t, 4 * index), slice_param(t, s[t], index));
      send_race_words(t, s[t], 0, data_words(t, s[t]) - 1, stream_edge);
    end
    while (scripted_words.size() > 0 || s_axis_tvalid) @(posedge clk);
    for (int t = 0; t < THREADS; t++) register_write(thread_register(t, COMMAND), 32'd1);
    for (int t = 0; t < THREADS; t++) poll_state(t, s[t], epoch, STATE_DECODE, 400, ok);
    ready_stalls = 1'b1;
    ready_low = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      while (compare_slice[t] <= s[t]) @(posedge clk);
      poll_state(t, s[t], epoch, STATE_IDLE, 40, ok);
    end
    ready_stalls = 1'b0;
    register_read(ADDR_IRQ_STATUS, value);
    if ((value & 32'h0F0F) != 32'h000F)
      fail($sformatf("output FIFO phase: IRQ_STATUS %h after one slice of every thread", value));
    register_write(ADDR_IRQ_STATUS, 32'h000F);
    register_write(ADDR_IRQ_ENABLE, irq_enable_value);
    for (int t = 0; t < THREADS; t++) compare_slice[t] = saved_compare[t];
    $display("output FIFO phase: slices %0d, %0d, %0d and %0d again, se_ready low until all decode, then 40 cycles in 53",
             s[0], s[1], s[2], s[3]);
  endtask

  task automatic run_ratio_phase();
    logic [31:0] value [THREADS][3];
    logic [31:0] mask [3] = '{PARAM0_BITS, PARAM1_BITS, PARAM2_BITS};
    real saved_period;
    int accesses;
    saved_period = hclk_period_ns;
    accesses = 0;
    for (int p = 0; p < RATIO_PERIODS; p++) begin
      wait_quiet_bus();
      hclk_period_ns = RATIO_PERIOD_NS[p];
      repeat (3) @(posedge hclk);
      for (int round = 0; round < RATIO_ROUNDS; round++) begin
        for (int t = 0; t < THREADS; t++)
          for (int index = 0; index < 3; index++) begin
            value[t][index] = random32();
            register_write(thread_register(t, 4 * index), value[t][index]);
            accesses++;
          end
        for (int t = 0; t < THREADS; t++)
          for (int index = 0; index < 3; index++) begin
            expect_register(thread_register(t, 4 * index), mask[index], value[t][index]);
            accesses++;
          end
      end
      expect_register(ADDR_ID, '1, ID_VALUE);
      expect_register(ADDR_FABRIC_STAT, 32'h1, 32'h1);
    end
    wait_quiet_bus();
    hclk_period_ns = saved_period;
    repeat (3) @(posedge hclk);
    $display("clock ratios: %0d core register accesses with hclk at %0.1f and %0.1f ns", accesses,
             RATIO_PERIOD_NS[0], RATIO_PERIOD_NS[1]);
  endtask

  // A START is copied into the thread only when it is taken (Interface document, PARAM0 to PARAM2 may be
  // written at any time, and a START in another state changes nothing). While slice s of thread t decodes,
  // its parameter registers take the values of a slice of another type, QP, width and size, and a START
  // must be refused and copy none of them, so the slice goes on as it began. The thread's own control
  // then writes the parameters of its next slice as usual.
  task automatic refused_start_keeps_params(int t, int s, int my_epoch);
    logic [31:0] param0;
    logic [31:0] param2;
    logic [31:0] value;
    int state;
    bit ok;
    param0 = slice_param(t, s, 0);
    param2 = slice_param(t, s, 2);
    state = STATE_IDLE;
    for (int poll = 0; poll < 400 && state != STATE_DECODE; poll++) begin
      read_state(t, my_epoch, value, ok);
      if (!ok) return;
      state = int'(value[2:0]);
      if (state != STATE_INIT && state != STATE_DECODE)
        fail($sformatf("thread %0d slice %0d: STATUS %h before it was seen decoding", t, s, value));
    end
    if (state != STATE_DECODE) fail($sformatf("thread %0d slice %0d never seen decoding", t, s));
    // another slice type, QP 51 - QP, other reference counts and transform flags; width 1 and a
    // picture of one macroblock
    thread_write(my_epoch, thread_register(t, PARAM0),
                 {10'd0, ~param0[21:20], ~param0[19:10], 6'(51 - int'(param0[9:4])), ~param0[3:2],
                  2'((int'(param0[1:0]) + 1) % 3)}, ok);
    if (!ok) return;
    thread_write(my_epoch, thread_register(t, PARAM1), ~slice_param(t, s, 1) & PARAM1_BITS, ok);
    if (!ok) return;
    thread_write(my_epoch, thread_register(t, PARAM2), {2'd0, 14'd1, 8'd0, 8'(param2[7:0] == 8'd1 ? 2 : 1)}, ok);
    if (!ok) return;
    refused_start(t, STATE_DECODE, value);
    if (epoch != my_epoch) return;
    if (compare_slice[t] > s)
      fail($sformatf("thread %0d slice %0d: all words out before the START with other parameters", t, s));
    note($sformatf("thread %0d slice %0d: START refused in state %0d with the parameters of another slice", t, s,
                   value[2:0]));
  endtask

  // after an hclk edge: the first clk edge after the request edge of a write posted now (the hclk edge
  // after its address phase), and the distance from the request edge to the nearer clk edge
  task automatic plan_request(output longint request_clk, output real margin);
    realtime request_time;
    realtime next_time;
    longint ahead;
    request_time = hclk_rise_time + 3.0 * hclk_period_seen;
    ahead = 1;
    while (clk_rise_time + real'(ahead) * clk_period_seen <= request_time) ahead++;
    next_time = clk_rise_time + real'(ahead) * clk_period_seen;
    request_clk = stream_edge + ahead;
    margin = next_time - request_time;
    if (request_time - (next_time - clk_period_seen) < margin) margin = request_time - (next_time - clk_period_seen);
  endtask

  task automatic post_planned(logic [15:0] address, logic [31:0] value, output int status);
    int id;
    realtime planned;
    logic [31:0] rdata;
    planned = hclk_rise_time + 2.0 * hclk_period_seen;
    ahb_gap = 0;
    ahb_post(1'b1, address, value, 3'd2, 1'b1, id);
    ahb_collect(id, rdata, status);
    if (ahb_accept_time[id] < planned - 0.01 || ahb_accept_time[id] > planned + 0.01)
      fail($sformatf("write of %h to %h taken at %0.3f ns, planned for %0.3f ns", value, address, ahb_accept_time[id],
                     planned));
  endtask

  // longest or shortest slice of a thread without an error stop, a missing tlast or a race
  function automatic int sweep_slice(int t, bit longest);
    int chosen;
    chosen = -1;
    for (int s = 0; s < slice_count[t]; s++)
      if (slice_flags(t, s) == 8'd0 && (chosen < 0 || (longest ? slice_bins(t, s) > slice_bins(t, chosen)
                                                                : slice_bins(t, s) < slice_bins(t, chosen))))
        chosen = s;
    return chosen;
  endfunction

  function automatic string progress_name(bit started, int words);
    if (!started) return "not started";
    return $sformatf("started, %0d words", words);
  endfunction

  bit sweep_tried [SWEEP_WINDOWS][SWEEP_GROUPS][SWEEP_WIDTH];
  bit sweep_started [SWEEP_WINDOWS][SWEEP_GROUPS][SWEEP_WIDTH];
  int sweep_words [SWEEP_WINDOWS][SWEEP_GROUPS][SWEEP_WIDTH];
  int sweep_mb [SWEEP_WINDOWS][SWEEP_GROUPS][SWEEP_WIDTH];
  int background_slice [THREADS];
  int sweep_spares;
  int background_runs;

  task automatic start_background(int t);
    int s;
    bit ok;
    s = background_slice[t];
    compare_slice[t] = s;
    compare_index[t] = 0;
    for (int index = 0; index < 3; index++) register_write(thread_register(t, 4 * index), slice_param(t, s, index));
    send_race_words(t, s, 0, data_words(t, s) - 1, stream_edge);
    register_write(thread_register(t, COMMAND), 32'd1);
    poll_state(t, s, epoch, STATE_DECODE, 400, ok);
    background_runs++;
  endtask

  task automatic finish_background(int t);
    int s;
    bit ok;
    logic [31:0] value;
    s = background_slice[t];
    while (compare_slice[t] <= s) @(posedge clk);
    poll_state(t, s, epoch, STATE_IDLE, 40, ok);
    register_read(ADDR_IRQ_STATUS, value);
    if (!value[t] || value[8 + t])
      fail($sformatf("abort sweep: IRQ_STATUS %h after slice %0d of thread %0d", value, s, t));
    register_write(ADDR_IRQ_STATUS, 32'(1) << t);
  endtask

  task automatic sweep_next_slice(int t, int b);
    bit ok;
    logic [31:0] value;
    for (int index = 0; index < 3; index++) register_write(thread_register(t, 4 * index), slice_param(t, b, index));
    compare_slice[t] = b;
    compare_index[t] = 0;
    send_race_words(t, b, 0, data_words(t, b) - 1, stream_edge);
    register_write(thread_register(t, COMMAND), 32'd1);
    while (compare_slice[t] <= b) @(posedge clk);
    poll_state(t, b, epoch, STATE_IDLE, 40, ok);
    register_read(ADDR_IRQ_STATUS, value);
    if (!value[t] || value[8 + t])
      fail($sformatf("abort sweep: IRQ_STATUS %h after slice %0d of thread %0d", value, b, t));
    register_write(ADDR_IRQ_STATUS, 32'(1) << t);
  endtask

  // The START and the abort are both placed so that the first clk edge after their request edge is
  // known, on an idle crossing, so the abort reaches the thread exactly as many cycles after the START
  // as these edges lie apart. The START's edge modulo four fixes the thread's slot against it.
  task automatic abort_trial(int window, int group, int t, int a, int b);
    longint start_clk;
    longint abort_clk;
    real margin;
    int offset;
    int status;
    int words_before;
    int words_stopped;
    int first_mb;
    bit ok;
    logic [31:0] param;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] value;

    for (int k = 0; k < THREADS; k++)
      if (background_slice[k] >= 0 && compare_slice[k] > background_slice[k]) begin
        finish_background(k);
        start_background(k);
      end

    // slice a buffered but for its last word
    param = slice_param(t, a, 1);
    first_mb = int'(param[13:0]);
    for (int index = 0; index < 3; index++) register_write(thread_register(t, 4 * index), slice_param(t, a, index));
    compare_slice[t] = a;
    compare_index[t] = 0;
    send_race_words(t, a, 0, data_words(t, a) - 2, stream_edge);
    while (scripted_words.size() > 0 || s_axis_tvalid) @(posedge clk);
    register_read(thread_register(t, STATUS), status_before);
    if (status_before[2:0] != 3'(STATE_IDLE) || int'(status_before[29:16]) == first_mb)
      fail($sformatf("abort sweep: STATUS %h of thread %0d before the START, idle away from macroblock %0d needed",
                     status_before, t, first_mb));

    // start and abort
    repeat (8) @(posedge hclk);
    wait_quiet_bus();
    do begin
      @(posedge hclk);
      #1.0;
      plan_request(start_clk, margin);
    end while (margin < SWEEP_MARGIN_NS || start_clk % SWEEP_GROUPS != group);
    post_planned(thread_register(t, COMMAND), 32'd1, status);
    if (status != OKAY) fail($sformatf("abort sweep: START of thread %0d answered %s", t, status_name(status)));
    words_before = thread_words_seen[t];
    offset = -1;
    forever begin
      @(posedge hclk);
      #1.0;
      plan_request(abort_clk, margin);
      if (abort_clk - start_clk >= SWEEP_FIRST[window] + SWEEP_WIDTH) break;
      if (abort_clk - start_clk >= SWEEP_FIRST[window] && margin >= SWEEP_MARGIN_NS
          && !sweep_tried[window][group][abort_clk - start_clk - SWEEP_FIRST[window]]) begin
        offset = int'(abort_clk - start_clk) - SWEEP_FIRST[window];
        break;
      end
    end
    post_planned(thread_register(t, COMMAND), 32'd2, status);
    if (status != OKAY) fail($sformatf("abort sweep: abort of thread %0d answered %s", t, status_name(status)));

    // state 4 until the last word, then idle
    poll_state(t, a, epoch, STATE_ABORT, 40, ok);
    words_stopped = thread_words_seen[t] - words_before;
    send_race_words(t, a, data_words(t, a) - 1, data_words(t, a) - 1, stream_edge);
    poll_state(t, a, epoch, STATE_IDLE, 40, ok);
    register_read(thread_register(t, STATUS), status_after);
    if (thread_words_seen[t] - words_before != words_stopped)
      fail($sformatf("abort sweep: %0d words of thread %0d after it showed state 4",
                     thread_words_seen[t] - words_before - words_stopped, t));
    register_read(ADDR_IRQ_STATUS, value);
    if (value[t] || value[8 + t]) fail($sformatf("abort sweep: IRQ_STATUS %h after an abort of thread %0d", value, t));
    if (status_after[29:16] != status_before[29:16] && int'(status_after[29:16]) < first_mb)
      fail($sformatf("abort sweep: STATUS %h after the abort of a slice that starts at macroblock %0d", status_after,
                     first_mb));
    if (status_after[29:16] == status_before[29:16] && words_stopped > 0)
      fail($sformatf("abort sweep: %0d words sent, but CurrMbAddr still %0d", words_stopped, status_before[29:16]));
    if (offset >= 0) begin
      sweep_tried[window][group][offset] = 1'b1;
      sweep_started[window][group][offset] = status_after[29:16] != status_before[29:16];
      sweep_words[window][group][offset] = words_stopped;
      sweep_mb[window][group][offset] = int'(status_after[29:16]);
    end else begin
      sweep_spares++;
    end

    sweep_next_slice(t, b);
  endtask

  // thread 0 is aborted across the first bins of its longest slice in every slot group and across its
  // middle in one, while threads 1 to 3 decode their longest slices
  task automatic run_abort_sweep();
    int t;
    int a;
    int b;
    int trials;
    int first_started;
    int earlier;
    int saved_compare [THREADS];
    string started_line;
    string words_line;
    string window_name;
    t = 0;
    a = sweep_slice(t, 1'b1);
    b = sweep_slice(t, 1'b0);
    if (a < 0 || b < 0 || a == b) fail($sformatf("case %s has no two normal slices on thread %0d", case_name, t));
    for (int k = 0; k < THREADS; k++) begin
      saved_compare[k] = compare_slice[k];
      background_slice[k] = k == t ? -1 : sweep_slice(k, 1'b1);
      if (k != t && background_slice[k] < 0) fail($sformatf("case %s has no normal slice on thread %0d", case_name, k));
    end
    for (int window = 0; window < SWEEP_WINDOWS; window++)
      for (int group = 0; group < SWEEP_GROUPS; group++)
        for (int offset = 0; offset < SWEEP_WIDTH; offset++) sweep_tried[window][group][offset] = 1'b0;
    sweep_spares = 0;
    background_runs = 0;
    dma_enable = 1'b0;
    ready_forced = 1'b1;
    for (int k = 0; k < THREADS; k++) if (k != t) start_background(k);
    sweep_next_slice(t, b);

    for (int window = 0; window < SWEEP_WINDOWS; window++)
      for (int group = 0; group < (window == 0 ? SWEEP_GROUPS : 1); group++) begin
        trials = 0;
        for (int offset = 0; offset < SWEEP_WIDTH; offset++)
          while (!sweep_tried[window][group][offset] && trials < 4 * SWEEP_WIDTH) begin
            abort_trial(window, group, t, a, b);
            trials++;
          end
      end
    for (int k = 0; k < THREADS; k++) if (k != t) finish_background(k);
    for (int k = 0; k < THREADS; k++) compare_slice[k] = saved_compare[k];
    ready_forced = 1'b0;

    // a later abort never leaves the slice less far on
    for (int window = 0; window < SWEEP_WINDOWS; window++)
      for (int group = 0; group < (window == 0 ? SWEEP_GROUPS : 1); group++) begin
        first_started = -1;
        started_line = "";
        words_line = "";
        for (int offset = 0; offset < SWEEP_WIDTH; offset++) begin
          if (!sweep_tried[window][group][offset]) begin
            fail($sformatf("abort sweep: no abort placed %0d clk edges after a START in slot group %0d in %0d trials",
                           SWEEP_FIRST[window] + offset, group, 4 * SWEEP_WIDTH));
            return;
          end
          if (first_started < 0 && sweep_started[window][group][offset]) first_started = offset;
          started_line = {started_line, $sformatf("%0d", sweep_started[window][group][offset])};
          words_line = {words_line, $sformatf(" %0d", sweep_words[window][group][offset])};
          if (offset > 0) begin
            earlier = offset - 1;
            if (sweep_started[window][group][earlier] > sweep_started[window][group][offset]
                || sweep_words[window][group][earlier] > sweep_words[window][group][offset]
                || (sweep_started[window][group][earlier]
                    && sweep_mb[window][group][earlier] > sweep_mb[window][group][offset]))
              fail_at_end($sformatf("abort sweep, slot group %0d: slice %0d of thread %0d %s (CurrMbAddr %0d) after the abort %0d clk edges after the START, but %s (CurrMbAddr %0d) after the abort one edge later",
                                    group, a, t,
                                    progress_name(sweep_started[window][group][earlier], sweep_words[window][group][earlier]),
                                    sweep_mb[window][group][earlier], SWEEP_FIRST[window] + earlier,
                                    progress_name(sweep_started[window][group][offset], sweep_words[window][group][offset]),
                                    sweep_mb[window][group][offset]));
          end
        end
        if (window == 0 && first_started <= 0)
          fail($sformatf("abort sweep, slot group %0d: slice started %s, so the sweep missed its start", group,
                         started_line));
        if (window != 0 && first_started != 0)
          fail($sformatf("abort sweep, slot group %0d: slice started %s in the middle window", group, started_line));
        if (window == 0) window_name = "first bins";
        else window_name = "middle";
        $display("abort sweep, %s, slot group %0d: aborts %0d to %0d clk edges after the START, slice started %s, words%s",
                 window_name, group, SWEEP_FIRST[window], SWEEP_FIRST[window] + SWEEP_WIDTH - 1, started_line,
                 words_line);
      end
    $display("abort sweep: %0d more trials whose abort found no free offset, %0d background slices decoded",
             sweep_spares, background_runs);
  endtask

  // thread 0 is held idle while the DMA sends it one-word slices, each as early as the room rule allows,
  // and threads 1 to 3 decode; its flag must fall for the slice-end queue and stay low
  task automatic run_queue_phase();
    int words_before;
    start_held[0] = 1'b1;
    eager_thread = 0;
    start_room_model(0);
    start_engine();
    while (model_low_cycles < 2000) @(posedge clk);
    words_before = thread_words_seen[0];
    if (model_high_cycles == 0) fail("s_axis_room[0] never high for the idle thread");
    if (thread_words_seen[1] + thread_words_seen[2] + thread_words_seen[3] == 0)
      fail("threads 1 to 3 sent no word while thread 0 was held");
    $display("slice-end queue: idle thread 0 took %0d one-word slices, then its room flag stayed low for %0d cycles while threads 1 to 3 sent %0d words",
             model_records, model_low_cycles, thread_words_seen[1] + thread_words_seen[2] + thread_words_seen[3]);
    model_thread = -1;
    eager_thread = -1;
    start_held[0] = 1'b0;
  endtask

  // thread 0 is held idle while the DMA sends it bursts of 16 words, each in the first cycle that the
  // room rule allows, until its flag stays low; the buffer must then hold all but at most 16 of its words
  task automatic run_burst_phase();
    start_held[0] = 1'b1;
    eager_thread = 0;
    eager_only = 1'b1;
    start_room_model(0);
    start_engine();
    while (model_low_cycles < 64) @(posedge clk);
    if (model_words < BUFFER_WORDS - 16)
      fail($sformatf("room flag of the idle thread 0 stayed low with %0d words in its buffer", model_words));
    $display("room rule: idle thread 0 took %0d words in bursts of 16, each in the first cycle the rule allows",
             model_words);
    model_thread = -1;
    eager_only = 1'b0;
    eager_thread = -1;
    start_held[0] = 1'b0;
  endtask

  // the thread with the most data is sent without regard to its room flag, to fill its buffer
  task automatic start_flood();
    int most;
    int words;
    most = 0;
    for (int t = 0; t < THREADS; t++) begin
      words = 0;
      for (int s = 0; s < slice_count[t]; s++) words += data_words(t, s);
      if (words > most) begin
        most = words;
        flood_thread = t;
        flooded_thread = t;
      end
    end
    flood_left = most;
  endtask

  // end of run

  task automatic final_checks();
    logic [31:0] value;
    run_directed_phases();
    repeat (200) @(posedge clk);
    for (int t = 0; t < THREADS; t++) begin
      if (test_name != "reset_table" && compare_slice[t] < slice_count[t])
        fail($sformatf("thread %0d: slice %0d word %0d never arrived", t, compare_slice[t], compare_index[t]));
      expect_register(thread_register(t, STATUS), 32'h7, 32'(STATE_IDLE));
    end
    if (irq_mode) begin
      repeat (40) @(posedge hclk);
      if (bad_tid_sent > 0 && bad_tid_events == 0) fail("BAD_TID never raised an interrupt");
      for (int t = 0; t < THREADS; t++)
        if (done_events[t] != 0 || error_events[t] != 0) fail($sformatf("thread %0d: status bit after its last slice", t));
    end else begin
      register_read(ADDR_IRQ_STATUS, value);
      if ((value & 32'h0F0F) != 0) fail($sformatf("IRQ_STATUS %h after the last slice", value));
      if (value[16] != (bad_tid_sent > 0)) fail($sformatf("BAD_TID is %0d after %0d bad words", value[16], bad_tid_sent));
      if (value[16]) begin
        register_write(ADDR_IRQ_STATUS, 32'h0001_0000);
        expect_register(ADDR_IRQ_STATUS, IRQ_BITS, '0);
      end
    end
  endtask

  task automatic report_throughput(string prefix);
    longint bin_total;
    longint in_progress;
    longint window;
    bin_total = 0;
    in_progress = 0;
    for (int t = 0; t < THREADS; t++) begin
      $display("thread %0d: %0d slices, %0d bins, %0d cycles in progress, %0d words", t, slice_count[t],
               measured_bins[t], progress_slots_cycles[t], thread_words_seen[t]);
      bin_total += measured_bins[t];
      in_progress += progress_slots_cycles[t];
    end
    window = last_done_cycle - first_start_cycle;
    $display("stream: %0d words, %0d cycles in which a thread with data to send had its room flag low",
             stream_words, room_wait_cycles);
    if (in_progress == 0 || window <= 0) fail("no slice finished, so no throughput");
    $display("FIGURE %sbin_slots_per_mille %0d", prefix, bin_total * 1000 * SLOTS / in_progress);
    $display("FIGURE %sbins_per_kcycle %0d", prefix, bin_total * 1000 / window);
  endtask

  // main sequence

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
      for (int index = 0; index < test_name.len(); index++) seed = seed * 31 + 32'(test_name[index]);
    end
    random_state = random_state ^ {32'(seed), ~32'(seed)};
    repeat (8) void'(random32());

    case (test_name)
      "workload": begin
        case_name = "workload";
        irq_mode = 1'b1;
        respect_queue = 1'b1;
        ready_mode = READY_NEARLY;
        burst_gap_percent = 10;
      end
      "unequal": begin
        case_name = "workload";
        irq_mode = 1'b1;
        whole_slice_order = 1'b1;
        ready_mode = READY_NEARLY;
        burst_gap_percent = 10;
      end
      "i_small": case_name = "i_small";
      "p_small": begin
        case_name = "p_small";
        irq_mode = 1'b1;
      end
      "b_small": case_name = "b_small";
      "multislice": begin
        case_name = "multislice";
        irq_mode = 1'b1;
        hold_last = 1'b1;
      end
      "skip_runs": begin
        case_name = "skip_runs";
        irq_mode = 1'b1;
        respect_queue = 1'b1;
        ready_mode = READY_ALWAYS;
        burst_gap_percent = 10;
      end
      "errors": begin
        case_name = "errors";
        bound_errors = 1'b1;
      end
      "reset_core": case_name = "p_small";
      "reset_fabric": begin
        case_name = "b_small";
        irq_mode = 1'b1;
        fabric_hook_armed = 1'b1;
      end
      "reset_pulse": case_name = "i_small";
      "reset_table": case_name = "i_small";
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, case %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, case_name, seed, period_ns,
             hclk_period_ns);

    load_case();
    for (int t = 0; t < THREADS; t++) start_held[t] = 1'b0;
    if (test_name == "errors") begin
      // six one-word copies of slice 4 ahead of thread 0, cabac_zero_words beyond the buffer after an
      // error stop and after a normal end, and STARTs and aborts in every state that refuses or ignores them
      insert_copies(0, 4, 6);
      slice_action[0][6] = ACTION_START_IN_DECODE;
      slice_action[0][8] = ACTION_ABORT_QUEUED;
      slice_action[0][9] = ACTION_ABORT_AFTER_END;
      zero_tail[1][1] = 1200;
      zero_tail[2][3] = 1500;
      slice_action[2][3] = ACTION_START_IN_SKIP;
      slice_action[3][0] = ACTION_START_IN_INIT;
    end
    cycle_limit = 400000 + 30 * total_bins;
    dma_reset();
    compare_reset();
    start_clocks(random_range(0, 13000) / 1000.0);
    fork
      irq_handler();
      thread_worker(0);
      thread_worker(1);
      thread_worker(2);
      thread_worker(3);
    join_none
    power_on_reset();
    expect_register(ADDR_ID, '1, ID_VALUE);
    wait_core_ready(1'b0);

    case (test_name)
      "reset_core": run_reset_core();
      "reset_pulse": run_reset_pulse(1'b0);
      "reset_table": begin
        run_reset_pulse(1'b1);
        run_reset_edges();
      end
      default: begin
        if (test_name == "i_small") check_registers();
        enable_interrupts();
        load_table(test_name == "i_small");
        if (test_name == "p_small") start_flood();
        if (test_name == "errors") run_queue_phase();
        else if (test_name == "multislice") run_burst_phase();
        else start_engine();
        if (test_name == "reset_fabric") begin
          while (!fabric_hook_request) @(posedge hclk);
          fabric_reset_start(fabric_hook_thread);
        end
        if (test_name == "i_small" || test_name == "p_small") begin
          while (total_words_seen < 10 && threads_done != THREADS) @(posedge clk);
          bad_tid_wanted = 1'b1;
        end
        wait_engine();
        if (test_name == "errors") begin
          run_column_race();
          run_abort_race();
          run_abort_sweep();
        end
      end
    endcase

    final_checks();
    if (test_name == "p_small")
      $display("room rule broken on purpose for thread %0d: %0d words, s_axis_tready low for %0d cycles",
               flooded_thread, flood_words, flood_stall_cycles);
    if (test_name == "multislice")
      $display("%0d tlast words held back until their thread had started the slice and gone quiet", held_words);
    if (test_name == "workload") report_throughput("");
    else if (test_name == "unequal") report_throughput("unequal_");
    else if (test_name == "skip_runs") report_throughput("skip_runs_");
    $display("FIGURE cycles %0d", cycle);
    if (deferred_count > 0) fail($sformatf("%0d checks missed, the first %s", deferred_count, deferred_fault));

    // a fault in this process ends the run at the end of the time step, not at once
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
