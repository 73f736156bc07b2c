`timescale 1ns / 1ps

// The netlists written by Yosys keep the generate names as escaped identifiers, so DRAW_NETLIST
// selects those paths.
`ifdef DRAW_NETLIST
  `define THREAD0 dut.u_core.\thread[0].u_state
  `define THREAD1 dut.u_core.\thread[1].u_state
  `define THREAD2 dut.u_core.\thread[2].u_state
  `define THREAD3 dut.u_core.\thread[3].u_state
`else
  `define THREAD0 dut.u_core.thread[0].u_state
  `define THREAD1 dut.u_core.thread[1].u_state
  `define THREAD2 dut.u_core.thread[2].u_state
  `define THREAD3 dut.u_core.thread[3].u_state
`endif

module discard_drop_tb;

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
  localparam int STATE_SKIP = 3;
  localparam int STATE_ABORT = 4;
  localparam int STATE_ERROR = 5;

  // slices of every thread in the case
  localparam int WHOLE_SLICE = 0;
  localparam int ERROR_SLICE = 1;
  localparam int PADDED_SLICE = 2;

  // stops, by the way the thread got to a dropping state
  localparam int STOP_ERROR = 0;
  localparam int STOP_SKIP = 1;
  localparam int STOP_ABORT = 2;
  localparam int STOPS = 3;
  localparam int MAX_UNREAD = 16;

  localparam int RACE_DELAYS = 24;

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

  string case_name = "discard_drop";
  string case_folder = "tests/grade133_cases";
  real period_ns = 7.5;
  int unsigned seed = 1;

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
      $display("DISCARD DROP FAIL");
      $fatal(1, "%s", message);
    end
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
      if (slice_count[t] != 3 || slice_flags(t, WHOLE_SLICE) != 8'd0 || slice_flags(t, ERROR_SLICE) != 8'd1
          || slice_flags(t, PADDED_SLICE) != 8'd0 || data_words(t, ERROR_SLICE) < 24 || data_words(t, PADDED_SLICE) < 24)
        fail($sformatf("%s: a whole slice, an error slice and a padded slice of 24 words or more needed", path));
    end
  endtask

  // clocks

  // both clocks run on whole picoseconds, so that every clk edge lies on a known grid
  int clk_period_ps = 0;
  int clk_high_ps = 0;
  longint clk_edge = 0;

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
          hclk = 1'b1;
          #(HCLK_HIGH_PS / 1000.0);
          hclk = 1'b0;
          #(HCLK_LOW_PS / 1000.0);
        end
      end
    join_none
  endtask

  always @(posedge clk) clk_edge++;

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

      // data phase
      if (data_busy) begin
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

  task automatic poll_state(int t, int wanted, int polls, output logic [31:0] value);
    for (int poll = 0; poll < polls; poll++) begin
      register_read(thread_register(t, STATUS), value);
      if (int'(value[2:0]) == wanted) return;
      repeat (random_range(2, 12)) @(posedge hclk);
    end
    fail($sformatf("thread %0d: STATUS %h, waited for state %0d", t, value, wanted));
  endtask

  // STATUS holds the state in bits 2:0 and the error code in bits 7:4
  task automatic check_status(int t, int wanted_state, int wanted_code);
    logic [31:0] value;
    register_read(thread_register(t, STATUS), value);
    if (int'(value[2:0]) != wanted_state || int'(value[7:4]) != wanted_code)
      fail($sformatf("thread %0d: STATUS %h, state %0d with error code %0d expected", t, value, wanted_state,
                     wanted_code));
  endtask

  // IRQ_STATUS holds the done bits in 3:0 and the error bits in 11:8; the expected bits are cleared
  task automatic check_interrupts(logic [31:0] wanted);
    logic [31:0] value;
    register_read(ADDR_IRQ_STATUS, value);
    if ((value & 32'h0001_0F0F) != wanted) fail($sformatf("IRQ_STATUS %h, %h expected", value, wanted));
    if (wanted != 0) register_write(ADDR_IRQ_STATUS, wanted);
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

  // the buffers never come near full here, so every word is taken at once and every thread has room
  bit ports_up = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      if (checks_on && $isunknown({s_axis_tready, s_axis_room})) fail("s_axis_tready or s_axis_room is unknown");
      if (checks_on && s_axis_tready && s_axis_room == '1) ports_up = 1'b1;
      if (ports_up && (!s_axis_tready || s_axis_room != '1))
        fail($sformatf("s_axis_tready %b, s_axis_room %b with at most a few words in any buffer", s_axis_tready,
                       s_axis_room));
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

  // syntax element link; a stopped slice must have given a prefix of its expected words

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

  // buffer pointers and state of every thread

  wire [2:0] thread_state_now [THREADS];
  wire [9:0] write_count [THREADS];
  wire [9:0] read_count [THREADS];
  wire       record_valid [THREADS];

  assign thread_state_now[0] = `THREAD0.state;
  assign thread_state_now[1] = `THREAD1.state;
  assign thread_state_now[2] = `THREAD2.state;
  assign thread_state_now[3] = `THREAD3.state;
  assign write_count[0] = `THREAD0.write_count;
  assign write_count[1] = `THREAD1.write_count;
  assign write_count[2] = `THREAD2.write_count;
  assign write_count[3] = `THREAD3.write_count;
  assign read_count[0] = `THREAD0.read_count;
  assign read_count[1] = `THREAD1.read_count;
  assign read_count[2] = `THREAD2.read_count;
  assign read_count[3] = `THREAD3.read_count;
  assign record_valid[0] = `THREAD0.record_valid;
  assign record_valid[1] = `THREAD1.record_valid;
  assign record_valid[2] = `THREAD2.record_valid;
  assign record_valid[3] = `THREAD3.record_valid;

  function automatic int unread(int t);
    return int'(10'(write_count[t] - read_count[t]));
  endfunction

  // drop rule

  // In the skip and abort states with no slice-end record queued, a thread sets its read pointer to the
  // write pointer at every edge, so a word written at one edge is gone at the next. Sampled at the falling
  // edges, the read pointer must therefore equal the write pointer of the sample before whenever both
  // samples find the thread stopped without a record. The first stopped sample is the entry, whose unread
  // words are kept for the trials.

  bit stopped_before [THREADS];
  logic [9:0] write_before [THREADS];
  longint entry_edge [THREADS];
  int entry_state [THREADS];
  int entry_unread [THREADS];
  logic [9:0] entry_read [THREADS];
  bit entry_held [THREADS];
  longint write_edge [THREADS];
  longint drop_checks = 0;

  always @(negedge clk) begin
    bit stopped;
    if (checks_on && rst_n) begin
      for (int t = 0; t < THREADS; t++) begin
        if ($isunknown({thread_state_now[t], write_count[t], read_count[t], record_valid[t]}))
          fail($sformatf("thread %0d: state, pointers or record flag unknown", t));
        stopped = (thread_state_now[t] == 3'(STATE_SKIP) || thread_state_now[t] == 3'(STATE_ABORT)) && !record_valid[t];
        if (stopped && stopped_before[t]) begin
          drop_checks++;
          if (read_count[t] != write_before[t])
            fail($sformatf("thread %0d in state %0d with no slice-end record: %0d unread words one cycle after write pointer %0d (read pointer %0d, %0d edges after the stop)",
                           t, thread_state_now[t], int'(10'(write_before[t] - read_count[t])), write_before[t],
                           read_count[t], clk_edge - entry_edge[t]));
          if (clk_edge == entry_edge[t] + 1) entry_held[t] = 1'b1;
        end
        if (stopped && !stopped_before[t]) begin
          entry_edge[t] = clk_edge;
          entry_state[t] = int'(thread_state_now[t]);
          entry_unread[t] = unread(t);
          entry_read[t] = read_count[t];
          entry_held[t] = 1'b0;
        end
        if (write_count[t] != write_before[t]) write_edge[t] = clk_edge;
        stopped_before[t] = stopped;
        write_before[t] = write_count[t];
      end
    end
  end

  // trials

  int planned [STOPS][MAX_UNREAD + 1];
  int reached [STOPS][MAX_UNREAD + 1];
  // stops with 8 unread words, by thread and bit 3 of the read pointer
  int reached_eight [THREADS][STOPS][2];
  int race_trials = 0;
  int race_flight [THREADS];
  int race_reached [-4:4];
  string stop_names [STOPS] = '{"error then abort", "slice end", "abort while decoding"};

  task automatic clear_entry(int t);
    entry_edge[t] = -1;
    entry_held[t] = 1'b0;
  endtask

  task automatic count_stop(int t, int stop, int target, int wanted_state);
    planned[stop][target]++;
    if (entry_edge[t] < 0 || !entry_held[t] || entry_state[t] != wanted_state) begin
      $display("thread %0d, %s, %0d unread words planned: no stop in state %0d seen", t, stop_names[stop], target,
               wanted_state);
      return;
    end
    $display("thread %0d, %s: %0d unread words at the stop (%0d planned), read pointer %0d", t, stop_names[stop],
             entry_unread[t], target, entry_read[t]);
    if (entry_unread[t] != target) return;
    reached[stop][target]++;
    if (target == 8) reached_eight[t][stop][entry_read[t][3]]++;
  endtask

  // words are sent one at a time, each once the thread has read the one before, until the thread
  // reaches the wanted state or leaves a word unread for patience cycles
  task automatic feed_until(int t, int s, int wanted_state, int limit, int patience, output int sent);
    int waited;
    sent = 0;
    while (int'(thread_state_now[t]) != wanted_state) begin
      if (sent == limit) fail($sformatf("thread %0d: state %0d not reached after %0d words", t, wanted_state, sent));
      send_words(t, s, sent, sent);
      sent++;
      wait_stream_empty();
      // the word passes the input register before it counts as written
      repeat (2) @(posedge clk);
      waited = 0;
      while (unread(t) != 0 && int'(thread_state_now[t]) != wanted_state) begin
        if (waited == patience) return;
        @(posedge clk);
        waited++;
      end
    end
  endtask

  task automatic top_up(int t, int s, int target, inout int sent);
    int missing;
    missing = target - unread(t);
    if (missing > 0) begin
      if (sent + missing >= data_words(t, s))
        fail($sformatf("thread %0d slice %0d: too short for %0d more words", t, s, missing));
      send_words(t, s, sent, sent + missing - 1);
      sent += missing;
      wait_stream_empty();
      repeat (4) @(posedge clk);
    end
  endtask

  task automatic setup_slice(int t, int s);
    for (int index = 0; index < 3; index++) register_write(thread_register(t, 4 * index), slice_param(t, s, index));
    expect_slice(t, s);
  endtask

  task automatic whole_slice(int t, int s);
    logic [31:0] value;
    trial_name = $sformatf("thread %0d, whole slice %0d", t, s);
    setup_slice(t, s);
    send_words(t, s, 0, data_words(t, s) - 1);
    register_write(thread_register(t, COMMAND), 32'd1);
    while (!slice_complete(t)) @(posedge clk);
    poll_state(t, STATE_IDLE, 40, value);
    check_status(t, STATE_IDLE, 0);
    check_interrupts(32'(1) << t);
    trial_name = "";
  endtask

  // after the abort the thread drops what is left of the slice up to its last word, then goes idle
  // without a done or error bit and without further words
  task automatic abort_and_finish(int t, int s, int sent, int code);
    logic [31:0] value;
    int words_stopped;
    register_write(thread_register(t, COMMAND), 32'd2);
    poll_state(t, STATE_ABORT, 40, value);
    se_ready = 1'b1;
    repeat (60) @(posedge clk);
    check_status(t, STATE_ABORT, code);
    words_stopped = words_seen[t];
    send_words(t, s, sent, data_words(t, s) - 1);
    poll_state(t, STATE_IDLE, 100, value);
    check_status(t, STATE_IDLE, code);
    if (words_seen[t] != words_stopped)
      fail($sformatf("%0d words of thread %0d after it showed state %0d", words_seen[t] - words_stopped, t, STATE_ABORT));
    check_interrupts(0);
  endtask

  // error stop on a macroblock address beyond the picture, then exactly target unread words, then abort;
  // the words are fed one at a time, or the first ahead words are sent before the START
  task automatic error_trial(int t, int target, int ahead);
    logic [31:0] value;
    int sent;
    int waited;
    trial_name = $sformatf("thread %0d, error stop with %0d unread words", t, target);
    setup_slice(t, ERROR_SLICE);
    if (ahead > 0) begin
      send_words(t, ERROR_SLICE, 0, ahead - 1);
      wait_stream_empty();
    end
    register_write(thread_register(t, COMMAND), 32'd1);
    if (ahead > 0) begin
      sent = ahead;
      waited = 0;
      while (int'(thread_state_now[t]) != STATE_ERROR && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
    end else begin
      poll_state(t, STATE_DECODE, 100, value);
      feed_until(t, ERROR_SLICE, STATE_ERROR, data_words(t, ERROR_SLICE) - 12, 20000, sent);
    end
    if (int'(thread_state_now[t]) != STATE_ERROR) fail("no error stop");
    waited = 0;
    while (!slice_complete(t) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!slice_complete(t)) fail($sformatf("%0d of %0d words by the error stop", compare_index[t],
                                           expected_words(t, ERROR_SLICE)));
    check_status(t, STATE_ERROR, 2);
    check_interrupts(32'(1) << (8 + t));
    top_up(t, ERROR_SLICE, target, sent);
    clear_entry(t);
    abort_and_finish(t, ERROR_SLICE, sent, 2);
    count_stop(t, STOP_ERROR, target, STATE_ABORT);
    trial_name = "";
  endtask

  // a normal slice whose words beyond the first ahead are held back until the thread has decoded its end
  task automatic skip_trial(int t, int ahead, int target);
    logic [31:0] value;
    trial_name = $sformatf("thread %0d, slice end with %0d words ahead", t, ahead);
    setup_slice(t, PADDED_SLICE);
    send_words(t, PADDED_SLICE, 0, ahead - 1);
    wait_stream_empty();
    clear_entry(t);
    register_write(thread_register(t, COMMAND), 32'd1);
    while (!slice_complete(t)) @(posedge clk);
    repeat (100) @(posedge clk);
    check_status(t, STATE_SKIP, 0);
    check_interrupts(0);
    if (target >= 0) count_stop(t, STOP_SKIP, target, STATE_SKIP);
    send_words(t, PADDED_SLICE, ahead, data_words(t, PADDED_SLICE) - 1);
    poll_state(t, STATE_IDLE, 100, value);
    check_status(t, STATE_IDLE, 0);
    check_interrupts(32'(1) << t);
    trial_name = "";
  endtask

  // with se_ready low the decoder stalls on a full output queue, so the thread stops reading and the
  // buffer can be topped up before the abort
  task automatic stall_trial(int t, int target);
    logic [31:0] value;
    int sent;
    trial_name = $sformatf("thread %0d, abort while decoding with %0d unread words", t, target);
    se_ready = 1'b0;
    setup_slice(t, PADDED_SLICE);
    register_write(thread_register(t, COMMAND), 32'd1);
    poll_state(t, STATE_DECODE, 100, value);
    feed_until(t, PADDED_SLICE, -1, data_words(t, PADDED_SLICE) - 12, 400, sent);
    if (int'(thread_state_now[t]) != STATE_DECODE || unread(t) == 0)
      fail($sformatf("thread in state %0d with %0d unread words after %0d words, stalled decoding expected",
                     thread_state_now[t], unread(t), sent));
    top_up(t, PADDED_SLICE, target, sent);
    clear_entry(t);
    abort_and_finish(t, PADDED_SLICE, sent, 0);
    count_stop(t, STOP_ABORT, target, STATE_ABORT);
    trial_name = "";
  endtask

  // abort of a thread that waits for words, with one word sent delay clk edges after the abort is posted
  task automatic race_trial(int t, int delay);
    logic [31:0] value;
    int id;
    int words_stopped;
    int distance;
    trial_name = $sformatf("thread %0d, abort with a word %0d edges behind", t, delay);
    setup_slice(t, PADDED_SLICE);
    send_words(t, PADDED_SLICE, 0, 3);
    wait_stream_empty();
    register_write(thread_register(t, COMMAND), 32'd1);
    while (!(int'(thread_state_now[t]) == STATE_DECODE && unread(t) == 0 && compare_index[t] > 0)) @(posedge clk);
    repeat (300) @(posedge clk);
    if (int'(thread_state_now[t]) != STATE_DECODE || unread(t) != 0) fail("thread not waiting for words");
    clear_entry(t);
    ahb_post(1'b1, thread_register(t, COMMAND), 32'd2, id);
    repeat (delay) @(posedge clk);
    send_words(t, PADDED_SLICE, 4, 4);
    poll_state(t, STATE_ABORT, 40, value);
    repeat (60) @(posedge clk);
    if (entry_edge[t] < 0 || !entry_held[t]) fail("no stop seen");
    distance = int'(write_edge[t] - entry_edge[t]);
    race_trials++;
    if (distance >= -4 && distance <= 4) race_reached[distance]++;
    if (distance >= -1 && distance <= 1) race_flight[t]++;
    words_stopped = words_seen[t];
    send_words(t, PADDED_SLICE, 5, data_words(t, PADDED_SLICE) - 1);
    poll_state(t, STATE_IDLE, 100, value);
    check_status(t, STATE_IDLE, 0);
    if (words_seen[t] != words_stopped)
      fail($sformatf("%0d words of thread %0d after it showed state %0d", words_seen[t] - words_stopped, t, STATE_ABORT));
    check_interrupts(0);
    trial_name = "";
  endtask

  task automatic thread_trials(int t);
    int base;
    int ahead;
    int targets [6] = '{0, 1, 7, 8, 8, 9};

    whole_slice(t, WHOLE_SLICE);

    // fed words stop the thread with one word unread, so the trial with none sends the words read by the
    // error stop ahead
    base = int'(read_count[t]);
    for (int index = 1; index < 6; index++) begin
      error_trial(t, targets[index], 0);
      if (index == 1) ahead = int'(10'(entry_read[t] - 10'(base)));
    end
    $display("thread %0d: %0d of %0d words read by the error stop", t, ahead, data_words(t, ERROR_SLICE));
    error_trial(t, 0, ahead);

    // the words read by the slice end, from a first run with all but the last word sent ahead
    base = int'(read_count[t]);
    skip_trial(t, data_words(t, PADDED_SLICE) - 1, -1);
    if (entry_edge[t] < 0) fail($sformatf("thread %0d: no slice end seen", t));
    ahead = int'(10'(entry_read[t] - 10'(base)));
    $display("thread %0d: %0d of %0d words read by the slice end", t, ahead, data_words(t, PADDED_SLICE));
    foreach (targets[index]) skip_trial(t, ahead + targets[index], targets[index]);

    for (int index = 1; index < 6; index++) stall_trial(t, targets[index]);

    for (int delay = 0; delay < RACE_DELAYS; delay++) race_trial(t, delay);

    whole_slice(t, WHOLE_SLICE);
  endtask

  // main sequence

  initial begin
    logic [31:0] value;
    int misses;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_folder));
    random_state = random_state ^ {32'(seed), ~32'(seed)};
    repeat (8) void'(random32());
    clk_period_ps = int'(period_ns * 1000.0);
    clk_high_ps = (clk_period_ps + 1) / 2;
    if (clk_period_ps < 2000) fail($sformatf("clk period %0d ps", clk_period_ps));
    $display("discard drop: case %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", case_name, seed, clk_period_ps / 1000.0,
             HCLK_PERIOD_PS / 1000.0);

    load_case();
    for (int t = 0; t < THREADS; t++) begin
      compare_slice[t] = -1;
      compare_index[t] = 0;
      words_seen[t] = 0;
      stopped_before[t] = 1'b0;
      write_before[t] = '0;
      write_edge[t] = -1;
      race_flight[t] = 0;
      clear_entry(t);
    end

    // resets
    start_clocks(random_range(0, HCLK_PERIOD_PS - 1));
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #50.0;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    #30.0;
    rst_n = 1'b1;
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
    for (int row = 0; row < 460; row++) begin
      register_write(16'(32'h1000 + 8 * row), table_words[row][31:0]);
      register_write(16'(32'h1004 + 8 * row), table_words[row][63:32]);
    end
    register_write(ADDR_TABLE_VALID, 32'd1);

    for (int t = 0; t < THREADS; t++) thread_trials(t);

    for (int t = 0; t < THREADS; t++) check_status(t, STATE_IDLE, 0);
    check_interrupts(0);

    // coverage
    misses = 0;
    for (int stop = 0; stop < STOPS; stop++) begin
      for (int target = 0; target <= MAX_UNREAD; target++) begin
        if (planned[stop][target] == 0) continue;
        $display("discard drop: %s with %0d unread words, %0d of %0d trials reached", stop_names[stop], target,
                 reached[stop][target], planned[stop][target]);
        if (reached[stop][target] != planned[stop][target]) misses++;
      end
      for (int t = 0; t < THREADS; t++) begin
        $display("discard drop: %s with 8 unread words, thread %0d, read pointer bit 3 clear %0d, set %0d",
                 stop_names[stop], t, reached_eight[t][stop][0], reached_eight[t][stop][1]);
        if (reached_eight[t][stop][0] == 0 || reached_eight[t][stop][1] == 0) misses++;
      end
    end
    $display("discard drop: aborts with a word in flight, written within an edge of the stop in %0d %0d %0d %0d trials of threads 0 to 3, %0d trials in all (distances -4 to 4: %0d %0d %0d %0d %0d %0d %0d %0d %0d)",
             race_flight[0], race_flight[1], race_flight[2], race_flight[3], race_trials, race_reached[-4], race_reached[-3], race_reached[-2], race_reached[-1],
             race_reached[0], race_reached[1], race_reached[2], race_reached[3], race_reached[4]);
    for (int t = 0; t < THREADS; t++) if (race_flight[t] == 0) misses++;
    $display("discard drop: %0d stopped cycles checked", drop_checks);
    if (misses > 0) fail($sformatf("%0d planned conditions not reached", misses));
    $display("DISCARD DROP PASS");
    $finish;
  end

endmodule
