// Ouarzazate-SGC testbench
`timescale 1ns/1ps

module sgc_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_FRAME_SIZE = 12'h008;
  localparam logic [11:0] REG_OFFSET = 12'h010;
  localparam logic [11:0] REG_ROLL = 12'h014;
  localparam logic [11:0] REG_ZOOM = 12'h018;
  localparam logic [11:0] REG_KEYSTONE = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h024;
  localparam logic [11:0] REG_FIT_OFFSET = 12'h028;
  localparam logic [11:0] REG_FIT_ROLL = 12'h02C;
  localparam logic [11:0] REG_FIT_ZOOM = 12'h030;
  localparam logic [11:0] REG_FIT_KEYSTONE = 12'h034;
  localparam logic [11:0] REG_MATCH = 12'h200;

  localparam logic [31:0] ID_VALUE = 32'h53474351;
  localparam logic [31:0] CTRL_RESET = 32'h00000203;
  localparam logic [31:0] CTRL_FIELDS = 32'h00000737;
  localparam logic [31:0] FRAME_SIZE_RESET = 32'h04380780;
  localparam logic [31:0] CTRL_HOLD = 32'h00000200;
  localparam logic [31:0] CTRL_RUN_FIXED = 32'h00000101;
  localparam logic [31:0] CTRL_HOLD_FIXED = 32'h00000100;

  // Timing rules
  localparam int SYNC_STAGES = 2;
  localparam int OUT_LATENCY = 16;
  localparam int OUT_LINE_DELAY = 17;
  localparam int EXPECT_LINE = 24;
  localparam int LIST_LINES = 16;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int MAX_PAIRS = 1 << 19;

  // Sources of the video input
  localparam int SOURCE_CASE = 0;
  localparam int SOURCE_PATTERN = 1;

  // Clocks
  real core_period_ns = 11.111;
  logic core_clk = 0;
  logic ahb_clk = 0;
  logic fs_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 11.111;
    #2.1;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #10 ahb_clk = ~ahb_clk;
  end

  initial begin
    #1.3;
    forever #4 fs_clk = ~fs_clk;
  end

  // Rising edges of core_clk so far; stable when read at a falling edge
  longint core_cycle = 0;
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  longint ahb_cycle = 0;
  always @(posedge ahb_clk)
    ahb_cycle <= ahb_cycle + 1;

  // Ports
  // Resets start high so that their first assertion is an edge for every flip-flop
  logic         core_rst_n = 1;
  logic         ahb_rst_n = 1;
  logic         fs_rst_n = 1;
  logic         test_mode = 0;
  logic         vid_in_valid = 0;
  logic         vid_in_sof = 0;
  logic         vid_in_sol = 0;
  logic [39:0]  vid_in_pair = '0;
  logic [19:0]  vid_in_luma = '0;
  wire          vid_out_valid;
  wire          vid_out_sof;
  wire          vid_out_sol;
  wire  [39:0]  vid_out_pair;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          fs_in_valid;
  wire  [143:0] fs_in_data;
  wire          fs_out_valid;
  wire  [143:0] fs_out_data;
  wire  [17:0]  scan_out;

  // The block is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  sgc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .fs_clk        (fs_clk),
    .fs_rst_n      (fs_rst_n),
    .vid_in_valid  (vid_in_valid),
    .vid_in_sof    (vid_in_sof),
    .vid_in_sol    (vid_in_sol),
    .vid_in_pair   (vid_in_pair),
    .vid_in_luma   (vid_in_luma),
    .vid_out_valid (vid_out_valid),
    .vid_out_sof   (vid_out_sof),
    .vid_out_sol   (vid_out_sol),
    .vid_out_pair  (vid_out_pair),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .fs_in_valid   (fs_in_valid),
    .fs_in_data    (fs_in_data),
    .fs_out_valid  (fs_out_valid),
    .fs_out_data   (fs_out_data),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (18'd0),
    .scan_out      (scan_out)
  );

  // Frame-store traffic and protocol rules
  logic [1:0] relay_mode = 2'd1;
  logic       armed = 0;
  logic       done = 0;

  sgc_tb_relay #(.SYNC_STAGES(SYNC_STAGES)) relay (
    .fs_clk       (fs_clk),
    .fs_rst_n     (fs_rst_n),
    .mode         (relay_mode),
    .armed        (armed),
    .done         (done),
    .fs_in_valid  (fs_in_valid),
    .fs_in_data   (fs_in_data),
    .fs_out_valid (fs_out_valid),
    .fs_out_data  (fs_out_data)
  );

  sgc_tb_rules #(.OUT_LATENCY(OUT_LATENCY), .AHB_WAIT_LIMIT(AHB_WAIT_LIMIT)) rules (
    .armed         (armed),
    .done          (done),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .vid_in_sol    (vid_in_sol),
    .vid_out_valid (vid_out_valid),
    .vid_out_sof   (vid_out_sof),
    .vid_out_sol   (vid_out_sol),
    .vid_out_pair  (vid_out_pair),
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // Reporting
  string test_name;
  string case_root = "tests/cases";
  int errors = 0;
  int checks = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 40)
      $display("%t ERROR %s", $realtime, text);
  endtask

  task automatic check(bit condition, string text);
    checks++;
    if (!condition)
      fail(text);
  endtask

  task automatic finish_run();
    int total;
    done = 1;
    total = errors + relay.errors + rules.errors;
    $display("%t %s: %0d checks, %0d relay words, %0d bench errors, %0d relay errors, %0d rule errors",
             $realtime, test_name, checks, relay.words_out, errors, relay.errors, rules.errors);
    if (total == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Stop a run that hangs
  real watchdog_ns = 1.0e6;
  initial begin
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
        finish_run();
      end
    end
  end

  // Reset state of each domain as its logic sees it
  int core_released = 0;
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_released <= 0;
    else if (core_released < 1000)
      core_released <= core_released + 1;

  // AHB-Lite master

  typedef struct {
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [31:0] rdata;
    bit          error;
    bit          error_lead;
    longint      error_cycle;
    bit          aborted;
    int          waits;
  } transfer_t;

  transfer_t transfers[$];
  bit ahb_busy = 0;

  function automatic transfer_t make_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                                              logic [2:0] size = 3'b010);
    transfer_t t;
    t.select = 1;
    t.trans = 2'b10;
    t.write = write;
    t.address = address;
    t.wdata = wdata;
    t.size = size;
    t.rdata = '0;
    t.error = 0;
    t.error_lead = 0;
    t.error_cycle = 0;
    t.aborted = 0;
    t.waits = 0;
    return t;
  endfunction

  task automatic ahb_idle_bus();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
  endtask

  // Run the queued transfers back to back, address phase of one beside the data phase of the previous one.
  // Inputs change at the falling edge and responses are sampled there, half a cycle from the block's edge.
  task automatic ahb_run();
    int issue = 0;
    int data = -1;
    int waits = 0;
    bit ready;
    bit response;
    bit error_first = 0;
    longint sampled_cycle;
    logic [31:0] rdata;

    while (ahb_busy)
      @(negedge ahb_clk);
    ahb_busy = 1;
    @(posedge ahb_clk);
    @(negedge ahb_clk);
    forever begin
      if (issue < transfers.size()) begin
        ahb_hsel = transfers[issue].select;
        ahb_htrans = transfers[issue].trans;
        ahb_haddr = transfers[issue].address;
        ahb_hwrite = transfers[issue].write;
        ahb_hsize = transfers[issue].size;
      end else begin
        ahb_idle_bus();
      end
      if (data >= 0 && transfers[data].write)
        ahb_hwdata = transfers[data].wdata;
      if (issue >= transfers.size() && data < 0)
        break;
      ready = ahb_hreadyout;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      sampled_cycle = ahb_cycle;
      @(negedge ahb_clk);

      // A reset of the AHB side resets the master too
      if (!ahb_rst_n) begin
        for (int i = (data >= 0 ? data : issue); i < transfers.size(); i++)
          transfers[i].aborted = 1;
        ahb_idle_bus();
        break;
      end

      if (ready) begin
        if (data >= 0) begin
          transfers[data].rdata = rdata;
          transfers[data].error = response;
          transfers[data].error_lead = response && error_first;
        end
        if (issue < transfers.size()) begin
          data = issue;
          issue++;
        end else begin
          data = -1;
        end
        waits = 0;
        error_first = 0;
      end else begin
        if (data >= 0)
          transfers[data].waits++;

        // Note the first cycle of an ERROR response
        error_first = response;
        if (data >= 0 && response)
          transfers[data].error_cycle = sampled_cycle;
        waits++;
        if (waits > 4 * AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB transfer to %h hangs with ahb_hreadyout low",
                         transfers[data >= 0 ? data : issue].address));
          finish_run();
        end
      end
    end
    ahb_busy = 0;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, output bit error,
                           input logic [2:0] size = 3'b010);
    while (ahb_busy)
      @(negedge ahb_clk);
    transfers.delete();
    transfers.push_back(make_transfer(1, address, data, size));
    ahb_run();
    error = transfers[0].error || transfers[0].aborted;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output bit error,
                          input logic [2:0] size = 3'b010);
    while (ahb_busy)
      @(negedge ahb_clk);
    transfers.delete();
    transfers.push_back(make_transfer(0, address, '0, size));
    ahb_run();
    data = transfers[0].rdata;
    error = transfers[0].error || transfers[0].aborted;
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    bit error;
    ahb_write(address, data, error);
    check(!error, $sformatf("write %h <= %h: expected OKAY, got ERROR", address, data));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                             string what = "");
    bit error;
    logic [31:0] data;
    ahb_read(address, data, error);
    check(!error, $sformatf("read %h%s: expected OKAY, got ERROR", address, what));
    check((data & mask) == (expected & mask),
          $sformatf("read %h%s: expected %h (mask %h), got %h", address, what, expected, mask, data));
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_read(address, data, error);
    check(!error, $sformatf("read %h: expected OKAY, got ERROR", address));
  endtask

  task automatic write_error(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'b010);
    bit error;
    ahb_write(address, data, error, size);
    check(error, $sformatf("write %h size %0d: expected ERROR, got OKAY", address, size));
  endtask

  task automatic read_error(logic [11:0] address, logic [2:0] size = 3'b010);
    bit error;
    logic [31:0] data;
    ahb_read(address, data, error, size);
    check(error, $sformatf("read %h size %0d: expected ERROR, got OKAY with %h", address, size, data));
  endtask

  task automatic write_parameters(logic [15:0] t, logic [15:0] r, logic [15:0] z, logic [15:0] k);
    write_ok(REG_OFFSET, {16'h0, t});
    write_ok(REG_ROLL, {16'h0, r});
    write_ok(REG_ZOOM, {16'h0, z});
    write_ok(REG_KEYSTONE, {16'h0, k});
  endtask

  task automatic read_parameters(logic [15:0] t, logic [15:0] r, logic [15:0] z, logic [15:0] k,
                                 string what);
    read_expect(REG_OFFSET, {{16{t[15]}}, t}, '1, what);
    read_expect(REG_ROLL, {{16{r[15]}}, r}, '1, what);
    read_expect(REG_ZOOM, {{16{z[15]}}, z}, '1, what);
    read_expect(REG_KEYSTONE, {{16{k[15]}}, k}, '1, what);
  endtask

  // Test cases from the reference model

  typedef struct {
    int          frame;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
  } register_item_t;

  // Events at the vid_in_sol of an input line
  localparam int EVENT_WRITE = 0;
  localparam int EVENT_CORE_RESET = 1;
  localparam int EVENT_AHB_RESET = 2;

  typedef struct {
    int          kind;
    int          frame;
    int          line;
    logic [11:0] address;
    logic [31:0] data;
  } line_event_t;

  string           case_name;
  int              raster_w = 192;
  int              raster_h = 48;
  int              line_period = 288;
  int              vblank_lines = 17;
  int              case_frames = 0;
  register_item_t  case_writes[$];
  line_event_t     line_events[$];
  register_item_t  case_expects[$];
  register_item_t  list_expects[$];
  int              true_zoom[int];
  int              video_frames[$];
  int              video_base[int];
  logic [39:0]     stim_pair [MAX_PAIRS];
  logic [19:0]     stim_luma [MAX_PAIRS];
  logic [39:0]     expect_video [MAX_PAIRS];

  // Count the data lines of a hex file, or -1 when it can't be opened
  function automatic int hex_entries(string path);
    int fd;
    int count = 0;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while ($fgets(line, fd) > 0) begin
      string word;
      if ($sscanf(line, "%s", word) == 1 && word.substr(0, 1) != "//")
        count++;
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic load_hex(string name, int expected, output bit ok);
    string path = {case_root, "/", case_name, "/", name};
    int count = hex_entries(path);
    ok = 0;
    if (count < 0 && expected == 0)
      ok = 1;
    else if (count < 0)
      fail($sformatf("case %s: %s is missing", case_name, path));
    else if (count != expected)
      fail($sformatf("case %s: %s holds %0d entries, expected %0d", case_name, name, count, expected));
    else if (expected > MAX_PAIRS)
      fail($sformatf("case %s: %s too large for the bench (%0d entries)", case_name, name, count));
    else
      ok = 1;
  endtask

  // Take the true zoom of a frame from its comment, as in "# frame 2: ... (true T 320 R 3146 Z 12583 K 0)"
  function automatic void read_true_zoom(string line);
    int frame;
    int t;
    int r;
    int z;
    int k;
    if ($sscanf(line, "# frame %d:", frame) != 1)
      return;
    for (int i = 0; i + 6 <= line.len(); i++)
      if (line.substr(i, i + 5) == "(true ") begin
        if ($sscanf(line.substr(i, line.len() - 1), "(true T %d R %d Z %d K %d)", t, r, z, k) == 4)
          true_zoom[frame] = z;
        return;
      end
  endfunction

  // Read case.txt and the hex files of one case
  task automatic load_case(string name, output bit ok);
    string path;
    string line;
    string keyword;
    int fd;
    int fields;
    int line_number = 0;
    int frame;
    int input_line;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    bit found_raster = 0;
    bit ok_pair;
    bit ok_luma;
    bit ok_video;
    int pairs_per_frame;

    ok = 0;
    case_name = name;
    case_writes.delete();
    line_events.delete();
    case_expects.delete();
    list_expects.delete();
    true_zoom.delete();
    video_frames.delete();
    video_base.delete();
    path = {case_root, "/", name, "/case.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: %s is missing", name, path));
      return;
    end

    while ($fgets(line, fd) > 0) begin
      line_number++;
      if ($sscanf(line, "%s", keyword) != 1)
        continue;
      if (keyword.substr(0, 0) == "#") begin
        read_true_zoom(line);
        continue;
      end
      if (keyword == "raster") begin
        fields = $sscanf(line, "%s %d %d %d %d %d", keyword, raster_w, raster_h, line_period, vblank_lines,
                         case_frames);
        found_raster = (fields == 6);
      end else if (keyword == "write") begin
        fields = $sscanf(line, "%s %d %h %h", keyword, frame, address, data);
        if (fields == 4)
          case_writes.push_back('{frame, address[11:0], data, '1});
      end else if (keyword == "write_line") begin
        fields = $sscanf(line, "%s %d %d %h %h", keyword, frame, input_line, address, data);
        if (fields == 5)
          line_events.push_back('{EVENT_WRITE, frame, input_line, address[11:0], data});
      end else if (keyword == "reset_core" || keyword == "reset_ahb") begin
        fields = $sscanf(line, "%s %d %d", keyword, frame, input_line);
        if (fields == 3)
          line_events.push_back('{keyword == "reset_core" ? EVENT_CORE_RESET : EVENT_AHB_RESET, frame, input_line,
                                  '0, '0});
      end else if (keyword == "expect") begin
        fields = $sscanf(line, "%s %d %h %h %h", keyword, frame, address, data, mask);
        if (fields == 5)
          case_expects.push_back('{frame, address[11:0], data, mask});
      end else if (keyword == "expect_list") begin
        fields = $sscanf(line, "%s %d %h %h %h", keyword, frame, address, data, mask);
        if (fields == 5)
          list_expects.push_back('{frame, address[11:0], data, mask});
      end else if (keyword == "check_video") begin
        fields = $sscanf(line, "%s %d", keyword, frame);
        if (fields == 2)
          video_frames.push_back(frame);
      end else begin
        fields = -1;
      end
      if (fields != (keyword == "raster" ? 6 : keyword == "write" ? 4 : keyword == "write_line" ? 5 :
                     keyword.substr(0, 5) == "reset_" ? 3 : keyword.substr(0, 5) == "expect" ? 5 : 2)) begin
        fail($sformatf("case %s: case.txt line %0d not understood: %s", name, line_number, line));
        $fclose(fd);
        return;
      end
    end
    $fclose(fd);

    if (!found_raster || raster_w <= 0 || raster_h <= 0 || case_frames < 0) begin
      fail($sformatf("case %s: no valid raster line", name));
      return;
    end

    pairs_per_frame = raster_h * raster_w / 2;
    foreach (video_frames[i])
      video_base[video_frames[i]] = i * pairs_per_frame;
    load_hex("stim_pair.hex", case_frames * pairs_per_frame, ok_pair);
    load_hex("stim_luma.hex", case_frames * pairs_per_frame, ok_luma);
    load_hex("expect_video.hex", video_frames.size() * pairs_per_frame, ok_video);
    if (!(ok_pair && ok_luma && ok_video))
      return;
    if (case_frames > 0) begin
      $readmemh({case_root, "/", name, "/stim_pair.hex"}, stim_pair, 0, case_frames * pairs_per_frame - 1);
      $readmemh({case_root, "/", name, "/stim_luma.hex"}, stim_luma, 0, case_frames * pairs_per_frame - 1);
    end
    if (video_frames.size() > 0)
      $readmemh({case_root, "/", name, "/expect_video.hex"}, expect_video, 0,
                video_frames.size() * pairs_per_frame - 1);
    $display("%t case %s: %0d x %0d, line period %0d, %0d blanking lines, %0d frames, %0d writes, %0d line events, %0d expects, %0d match-list expects, %0d video frames",
             $realtime, name, raster_w, raster_h, line_period, vblank_lines, case_frames, case_writes.size(),
             line_events.size(), case_expects.size(), list_expects.size(), video_frames.size());
    ok = 1;
  endtask

  // Video input driver

  int video_source = SOURCE_PATTERN;
  int vid_frame = -1;
  int vid_line = -1;
  bit video_running = 0;
  event line_started;
  int drive_last = 0;
  int drive_frame = 0;
  int drive_line = 0;
  int drive_clock = 0;

  // Frames whose last blanking line is cut short, by clocks from their vid_in_sof to the next one
  int frame_length [int];
  int frame_clock = 0;

  function automatic logic [63:0] mix(logic [63:0] x);
    x = x ^ (x >> 31);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 29);
    x = x * 64'h94D049BB133111EB;
    return x ^ (x >> 32);
  endfunction

  function automatic logic [39:0] pattern_pair(int frame, int line, int pair);
    return mix({16'h5347, 16'(frame), 16'(line), 16'(pair)})[39:0];
  endfunction

  function automatic logic [19:0] pattern_luma(int frame, int line, int pair);
    return mix({16'h4c55, 16'(frame), 16'(line), 16'(pair)})[19:0];
  endfunction

  // Drive the video input at the falling edge, one line period after another.
  // After the last frame, blanking lines go on until its last output line has left.
  always @(negedge core_clk) begin
    bit active;
    int index;
    if (video_running) begin
      active = drive_line < raster_h && drive_frame <= drive_last;
      if (drive_clock == 0) begin
        vid_frame = drive_frame;
        vid_line = drive_line;
        -> line_started;
      end
      vid_in_sol = (drive_clock == 0);
      vid_in_sof = (drive_clock == 0) && active && drive_line == 0;
      if (active && drive_clock < raster_w / 2) begin
        vid_in_valid = 1;
        if (video_source == SOURCE_CASE) begin
          index = ((case_frames > 0 ? drive_frame % case_frames : drive_frame) * raster_h + drive_line)
                  * (raster_w / 2) + drive_clock;
          vid_in_pair = stim_pair[index];
          vid_in_luma = stim_luma[index];
        end else begin
          vid_in_pair = pattern_pair(drive_frame, drive_line, drive_clock);
          vid_in_luma = pattern_luma(drive_frame, drive_line, drive_clock);
        end
      end else if (video_source == SOURCE_PATTERN) begin
        // pattern runs put data on the bus between pairs, which the block must ignore
        vid_in_valid = 0;
        vid_in_pair = pattern_pair(-1 - drive_frame, drive_line, drive_clock);
        vid_in_luma = pattern_luma(-1 - drive_frame, drive_line, drive_clock);
      end else begin
        vid_in_valid = 0;
        vid_in_pair = '0;
        vid_in_luma = '0;
      end

      drive_clock++;
      frame_clock++;
      if (drive_frame < drive_last && frame_length.exists(drive_frame)
          && frame_clock == frame_length[drive_frame]) begin
        drive_clock = 0;
        drive_line = 0;
        drive_frame++;
        frame_clock = 0;
      end else if (drive_clock == line_period) begin
        drive_clock = 0;
        drive_line++;
        if (drive_frame < drive_last && drive_line == raster_h + vblank_lines) begin
          drive_frame++;
          drive_line = 0;
          frame_clock = 0;
        end else if (drive_frame == drive_last && drive_line >= raster_h + vblank_lines
                     && drive_line >= raster_h + OUT_LINE_DELAY + 2) begin
          video_running = 0;
          -> line_started;
        end
      end
    end else begin
      vid_in_sol = 0;
      vid_in_sof = 0;
      vid_in_valid = 0;
      vid_in_pair = '0;
      vid_in_luma = '0;
    end
  end

  // Drive whole frames and wait until the last one has left
  task automatic drive_frames(int first, int count);
    @(posedge core_clk);
    vid_frame = -1;
    vid_line = -1;
    drive_frame = first;
    drive_last = first + count - 1;
    drive_line = 0;
    drive_clock = 0;
    frame_clock = 0;
    video_running = 1;
    while (video_running)
      @(line_started);
    @(negedge core_clk);
  endtask

  task automatic wait_video(int frame, int line);
    while (!(vid_frame == frame && vid_line == line))
      @(line_started);
  endtask

  // Return at the falling edge of core_clk that follows rising edge number cycle
  task automatic wait_core_cycle(longint cycle);
    while (core_cycle < cycle)
      @(negedge core_clk);
  endtask

  // Return at rising edge number cycle of core_clk
  task automatic wait_core_edge(longint cycle);
    wait_core_cycle(cycle - 1);
    @(posedge core_clk);
  endtask

  // Video output checker

  localparam int CHECK_NONE = 0;
  localparam int CHECK_CASE = 1;
  localparam int CHECK_PATTERN = 2;

  typedef struct {
    longint cycle;
    int     frame;
    int     line;
  } out_line_t;

  int        check_mode = CHECK_NONE;
  int        pattern_shift [int];
  out_line_t out_due[$];
  longint    in_lines = 0;
  bit        locked = 0;
  longint    sof_line [2];
  int        sof_frame [2];
  bit        line_open = 0;
  out_line_t line_now;
  int        line_pairs = 0;
  longint    line_last = 0;
  longint    rate_pairs = 0;
  longint    rate_clocks = 0;
  int        lines_out = 0;
  int        pairs_checked [int];
  int        mismatches = 0;

  // Pairs in each line of the last output frame, for runs in which the frame size changes
  bit size_varies = 0;
  int size_line_pairs [$];

  always @(negedge core_clk)
    if (core_rst_n && vid_out_valid) begin
      if (vid_out_sof)
        size_line_pairs.delete();
      if (vid_out_sol)
        size_line_pairs.push_back(0);
      if (size_line_pairs.size() > 0)
        size_line_pairs[$]++;
    end

  task automatic clear_video_state();
    out_due.delete();
    locked = 0;
    line_open = 0;
    line_pairs = 0;
    pairs_checked.delete();
  endtask

  function automatic logic [39:0] expected_pair(int frame, int line, int pair, output bit known);
    int row;
    known = 0;
    if (check_mode == CHECK_CASE && video_base.exists(frame)) begin
      known = 1;
      return expect_video[video_base[frame] + line * (raster_w / 2) + pair];
    end
    if (check_mode == CHECK_PATTERN && pattern_shift.exists(frame)) begin
      known = 1;
      row = line + pattern_shift[frame];
      row = row < 0 ? 0 : row > raster_h - 1 ? raster_h - 1 : row;
      return pattern_pair(frame, row, pair);
    end
    return '0;
  endfunction

  // Name the components of a pair that differ
  function automatic string pair_difference(logic [39:0] expected, logic [39:0] got);
    string names [4] = '{"Y0", "Y1", "Cb", "Cr"};
    string text = "";
    for (int i = 0; i < 4; i++)
      if (expected[10*i +: 10] !== got[10*i +: 10])
        text = {text, text == "" ? "" : ", ", $sformatf("%s %0d not %0d", names[i], got[10*i +: 10],
                                                        expected[10*i +: 10])};
    return text;
  endfunction

  task automatic close_line(string why);
    if (line_pairs != raster_w / 2)
      fail($sformatf("output frame %0d line %0d: %0d pairs, expected %0d (%s)", line_now.frame, line_now.line,
                     line_pairs, raster_w / 2, why));
    rate_pairs += line_pairs;
    rate_clocks += line_last - line_now.cycle + 1;
    lines_out++;
    line_open = 0;
  endtask

  // Input side, at the edge where the block samples it: when each output line is due
  always @(posedge core_clk) begin
    if (!(core_rst_n && core_released >= SYNC_STAGES) || size_varies) begin
      out_due.delete();
      locked = 0;
    end else if (vid_in_sol) begin
      in_lines++;
      if (vid_in_sof) begin
        // A frame cut short leaves only the output lines that started before the next vid_in_sof
        sof_line[1] = locked && !frame_length.exists(sof_frame[0]) ? sof_line[0] : -1000000;
        sof_frame[1] = sof_frame[0];
        sof_line[0] = in_lines;
        sof_frame[0] = vid_frame;
        locked = 1;
      end
      if (locked)
        for (int i = 1; i >= 0; i--) begin
          longint n;
          n = in_lines - sof_line[i];
          if (n >= OUT_LINE_DELAY && n < OUT_LINE_DELAY + raster_h)
            out_due.push_back('{core_cycle + OUT_LATENCY, sof_frame[i], int'(n - OUT_LINE_DELAY)});
        end
    end
  end

  // Output side, half a cycle after the block's edge
  always @(negedge core_clk) begin
    bit known;
    logic [39:0] expected;

    if (armed && core_rst_n && !done && !size_varies) begin
      while (out_due.size() > 0 && out_due[0].cycle < core_cycle) begin
        fail($sformatf("output frame %0d line %0d: no vid_out_sol at cycle %0d", out_due[0].frame,
                       out_due[0].line, out_due[0].cycle));
        void'(out_due.pop_front());
      end
      if (vid_out_sol) begin
        if (line_open)
          close_line("cut by the next vid_out_sol");
        if (out_due.size() > 0 && out_due[0].cycle == core_cycle) begin
          line_now = out_due.pop_front();
          line_now.cycle = core_cycle;
          line_open = 1;
          line_pairs = 0;
          if (vid_out_sof != (line_now.line == 0))
            fail($sformatf("output frame %0d line %0d: vid_out_sof is %b", line_now.frame, line_now.line,
                           vid_out_sof));
        end else begin
          fail($sformatf("vid_out_sol at cycle %0d where no output line starts", core_cycle));
        end
      end else if (out_due.size() > 0 && out_due[0].cycle == core_cycle) begin
        fail($sformatf("output frame %0d line %0d: no vid_out_sol at cycle %0d", out_due[0].frame,
                       out_due[0].line, core_cycle));
        void'(out_due.pop_front());
      end

      if (vid_out_valid) begin
        if (!line_open) begin
          fail($sformatf("vid_out_valid at cycle %0d outside an output line", core_cycle));
        end else begin
          expected = expected_pair(line_now.frame, line_now.line, line_pairs, known);
          if (known) begin
            if (!pairs_checked.exists(line_now.frame))
              pairs_checked[line_now.frame] = 0;
            pairs_checked[line_now.frame]++;
            if (vid_out_pair !== expected) begin
              mismatches++;
              if (mismatches <= 10)
                fail($sformatf("output frame %0d line %0d pair %0d: expected %h, got %h (%s)", line_now.frame,
                               line_now.line, line_pairs, expected, vid_out_pair,
                               pair_difference(expected, vid_out_pair)));
              else
                errors++;
            end
          end
          line_pairs++;
          line_last = core_cycle;
          if (line_pairs == raster_w / 2)
            close_line("complete");
        end
      end
    end else begin
      line_open = 0;
    end
  end

  // Every frame named for a bit-exact check was seen whole
  task automatic check_video_complete();
    int expected = raster_h * raster_w / 2;
    foreach (video_frames[i]) begin
      int frame = video_frames[i];
      int seen = pairs_checked.exists(frame) ? pairs_checked[frame] : 0;
      check(seen == expected, $sformatf("case %s output frame %0d: %0d pairs compared, expected %0d", case_name,
                                        frame, seen, expected));
    end
  endtask

  // Resets and set-up

  // Assert each reset just after a falling edge of its clock, as every other input changes
  task automatic reset_all();
    @(negedge fs_clk);
    #1;
    fs_rst_n = 0;
    @(negedge core_clk);
    #1;
    core_rst_n = 0;
    @(negedge ahb_clk);
    #1;
    ahb_rst_n = 0;
    repeat (4) @(posedge ahb_clk);

    // Judge the outputs only once the reset has acted
    armed = 1;
    @(negedge fs_clk);
    #1;
    fs_rst_n = 1;
    @(negedge core_clk);
    #1;
    core_rst_n = 1;
    @(negedge ahb_clk);
    #1;
    ahb_rst_n = 1;
    repeat (SYNC_STAGES + 1) @(posedge ahb_clk);
  endtask

  task automatic set_raster(int width, int height, int period, int blanking);
    raster_w = width;
    raster_h = height;
    line_period = period;
    vblank_lines = blanking;
  endtask

  function automatic logic [31:0] frame_size_word();
    return {5'd0, 11'(raster_h), 5'd0, 11'(raster_w)};
  endfunction

  function automatic real frame_ns();
    return (raster_h + vblank_lines) * line_period * core_period_ns;
  endfunction

  task automatic extend_watchdog(real ns);
    watchdog_ns = $realtime + ns;
  endtask

  // Case runner

  typedef struct {
    int frame;
    logic [31:0] status;
    logic [31:0] frame_count;
    logic [31:0] zoom;
    logic [31:0] fit_zoom;
  } frame_report_t;

  frame_report_t reports[$];
  bit report_frames = 0;

  task automatic apply_writes(int frame);
    foreach (case_writes[i])
      if (case_writes[i].frame == frame)
        write_ok(case_writes[i].address, case_writes[i].data);
  endtask

  task automatic read_expects(int frame);
    foreach (case_expects[i])
      if (case_expects[i].frame == frame)
        read_expect(case_expects[i].address, case_expects[i].data, case_expects[i].mask,
                    $sformatf(" (case %s, frame %0d)", case_name, frame));
  endtask

  // Hold the core or AHB reset from just after the vid_in_sol of a line to just after the next one
  task automatic pulse_line_reset(bit ahb_side, int frame, int line);
    if (ahb_side) @(negedge ahb_clk);
    else @(negedge core_clk);
    #1;
    if (ahb_side) ahb_rst_n = 0;
    else core_rst_n = 0;
    wait_video(frame, line + 1);
    if (ahb_side) @(negedge ahb_clk);
    else @(negedge core_clk);
    #1;
    if (ahb_side) ahb_rst_n = 1;
    else core_rst_n = 1;
    $display("%t case %s frame %0d: %s reset from input line %0d to %0d", $realtime, case_name, frame,
             ahb_side ? "AHB" : "core", line, line + 1);
  endtask

  // Issue each timed event of a frame at the vid_in_sol of its line. A write must end within that line, and a
  // reset is held from just after that vid_in_sol to just after the next one.
  task automatic apply_line_events(int frame);
    foreach (line_events[i])
      if (line_events[i].frame == frame) begin
        line_event_t event_item = line_events[i];
        check(vid_frame == frame && vid_line < event_item.line,
              $sformatf("case %s: register traffic of frame %0d ran to input line %0d, past the event at line %0d",
                        case_name, frame, vid_line, event_item.line));
        if (vid_frame == frame && vid_line < event_item.line)
          wait_video(frame, event_item.line);
        case (event_item.kind)
          EVENT_WRITE: begin
            write_ok(event_item.address, event_item.data);
            $display("%t case %s frame %0d: wrote %h <= %h at input line %0d", $realtime, case_name, frame,
                     event_item.address, event_item.data, event_item.line);
            check(vid_frame == frame && vid_line == event_item.line,
                  $sformatf("case %s: write of %h at line %0d of frame %0d ended in line %0d of frame %0d",
                            case_name, event_item.address, event_item.line, frame, vid_line, vid_frame));
          end
          default:
            pulse_line_reset(event_item.kind == EVENT_AHB_RESET, frame, event_item.line);
        endcase
      end
  endtask

  task automatic read_list_expects(int frame);
    foreach (list_expects[i])
      if (list_expects[i].frame == frame)
        read_expect(list_expects[i].address, list_expects[i].data, list_expects[i].mask,
                    $sformatf(" (case %s, match list of frame %0d)", case_name, frame));
  endtask

  task automatic report_frame(int frame);
    frame_report_t report;
    report.frame = frame;
    read_value(REG_STATUS, report.status);
    read_value(REG_FRAME_COUNT, report.frame_count);
    read_value(REG_ZOOM, report.zoom);
    read_value(REG_FIT_ZOOM, report.fit_zoom);
    reports.push_back(report);
    $display("%t frame %0d: %0d features (%0d valid), searches %s, fit deadline %s, fit %s; FRAME_COUNT %0d, PARAM_ZOOM %0d, FIT_ZOOM %0d after it",
             $realtime, frame - 1, report.status[23:16], report.status[15:8],
             report.status[4] ? "overran" : "completed", report.status[2] ? "missed" : "met",
             report.status[0] ? "applied" : report.status[1] ? "rejected" : report.status[3] ? "skipped" : "none",
             report.frame_count[15:0], $signed(report.zoom), $signed(report.fit_zoom));
  endtask

  // Register traffic of each frame: the previous frame's match list from the vid_in_sof until the generator frame
  // start clears it, then from input line 24 the previous frame's results and the writes for the next frame
  task automatic case_registers();
    for (int frame = 0; frame < case_frames; frame++) begin
      if (frame > 0 && list_expects.size() > 0) begin
        wait_video(frame, 0);
        read_list_expects(frame - 1);
        check(vid_frame == frame && vid_line < LIST_LINES,
              $sformatf("case %s: match-list reads of frame %0d ran to input line %0d", case_name, frame - 1,
                        vid_line));
      end
      wait_video(frame, EXPECT_LINE);
      if (frame > 0)
        read_expects(frame - 1);
      if (report_frames && frame > 0)
        report_frame(frame);
      apply_writes(frame + 1);
      $display("%t case %s frame %0d: registers done at input line %0d", $realtime, case_name, frame, vid_line);
      check(vid_frame == frame && vid_line < raster_h + vblank_lines - 1,
            $sformatf("case %s: register traffic of frame %0d ran past the frame", case_name, frame));
      apply_line_events(frame);
    end
  endtask

  task automatic run_case(string name);
    bit ok;
    load_case(name, ok);
    if (!ok)
      return;
    lines_out = 0;
    mismatches = 0;
    extend_watchdog((case_frames + 2) * frame_ns() * 1.5 + 100000.0);
    reset_all();
    clear_video_state();
    check_mode = CHECK_CASE;
    video_source = SOURCE_CASE;
    write_ok(REG_FRAME_SIZE, frame_size_word());
    apply_writes(0);
    fork
      drive_frames(0, case_frames);
      case_registers();
    join
    check_video_complete();
    $display("%t case %s done: %0d output lines, %0d mismatching pairs", $realtime, name, lines_out, mismatches);
  endtask

  // Runs

  // Sustained load through a zoom ramp
  task automatic test_workload();
    int zoom_sign;
    int features = 0;
    void'($value$plusargs("features=%d", features));
    report_frames = 1;
    run_case("workload");
    if (reports.size() == 0) begin
      fail("workload: no frame was reported");
      return;
    end

    // Searches, fit deadlines and features of every reported frame, 8 for each of 4 to 12 engines
    if (features == 0)
      features = reports[0].status[23:16];
    check(features % 8 == 0 && features >= 32 && features <= 64,
          $sformatf("%0d features, not 8 for each of 4 to 12 engines", features));
    foreach (reports[i]) begin
      check(reports[i].status[4] == 0, $sformatf("frame %0d: STATUS.SEARCH_OVERRUN set", reports[i].frame - 1));
      check(reports[i].status[2] == 0, $sformatf("frame %0d: STATUS.FIT_LATE set", reports[i].frame - 1));
      check(reports[i].status[23:16] == features, $sformatf("frame %0d: %0d features, expected %0d",
                                                             reports[i].frame - 1, reports[i].status[23:16], features));
      check(reports[i].frame_count[15:0] == reports[i].frame + 1,
            $sformatf("frame %0d: FRAME_COUNT %0d", reports[i].frame, reports[i].frame_count[15:0]));
    end

    // PARAM_ZOOM lags the true zoom of its frame and never passes it
    check(true_zoom.exists(0) && true_zoom.exists(case_frames - 1), "workload: no true zoom in the case comments");
    if (true_zoom.exists(0) && true_zoom.exists(case_frames - 1)) begin
      zoom_sign = true_zoom[case_frames - 1] >= true_zoom[0] ? 1 : -1;
      foreach (reports[i])
        if (true_zoom.exists(reports[i].frame)) begin
          $display("%t frame %0d: true zoom %0d, PARAM_ZOOM %0d, lag %0d", $realtime, reports[i].frame,
                   true_zoom[reports[i].frame], $signed(reports[i].zoom),
                   true_zoom[reports[i].frame] - $signed(reports[i].zoom));
          check(zoom_sign * (true_zoom[reports[i].frame] - $signed(reports[i].zoom)) >= 0,
                $sformatf("frame %0d: PARAM_ZOOM %0d overshoots the true zoom %0d", reports[i].frame,
                          $signed(reports[i].zoom), true_zoom[reports[i].frame]));
        end
    end

    $display("FIGURE pair_rate_pct %0d", rate_clocks > 0 ? rate_pairs * 100 / rate_clocks : 0);
    check(rate_clocks > 0 && rate_pairs == rate_clocks,
          $sformatf("pair rate %0d pairs in %0d clocks of output lines", rate_pairs, rate_clocks));
  endtask

  // Video and registers without the matcher and estimator
  task automatic test_hold();
    run_case("hold");
  endtask

  // Registers live, no video
  task automatic test_idle();
    bit ok;
    load_case("idle", ok);
    if (!ok)
      return;
    extend_watchdog(300000.0);
    reset_all();
    clear_video_state();
    check_mode = CHECK_NONE;
    apply_writes(0);
    for (int round = 0; round < 40; round++) begin
      read_expect(REG_ID, ID_VALUE);
      read_expect(REG_CTRL, CTRL_RESET, '1);
      read_expect(REG_FRAME_SIZE, frame_size_word());
      read_expect(REG_STATUS, 0);
      read_expect(REG_FRAME_COUNT, 0);
      write_ok(REG_ROLL, 32'(round * 3));
      read_expect(REG_ROLL, 0, '1, " (no generator frame start without video)");
      repeat (40) @(posedge ahb_clk);
    end
    idle_test_mode();
  endtask

  // Registers in test mode, where each reset comes straight from its port
  task automatic idle_test_mode();
    @(negedge ahb_clk);
    #1;
    test_mode = 1;
    $display("%t test mode on", $realtime);

    // Write and read back both kinds of register
    read_expect(REG_ID, ID_VALUE, '1, " in test mode");
    write_ok(REG_CTRL, 32'h00000311);
    read_expect(REG_CTRL, 32'h00000311, '1, " in test mode");
    write_ok(REG_FRAME_SIZE, 32'h00180060);
    read_expect(REG_FRAME_SIZE, 32'h00180060, '1, " in test mode");
    read_expect(REG_STATUS, 0, '1, " in test mode");
    read_expect(REG_FRAME_COUNT, 0, '1, " in test mode");

    // Reset the AHB side from its port
    @(negedge ahb_clk);
    #1;
    ahb_rst_n = 0;
    repeat (3) @(posedge ahb_clk);
    @(negedge ahb_clk);
    #1;
    ahb_rst_n = 1;
    $display("%t AHB reset in test mode ended", $realtime);

    // Read the reset values and the core again
    read_expect(REG_CTRL, CTRL_RESET, '1, " after an AHB reset in test mode");
    read_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, '1, " after an AHB reset in test mode");
    read_expect(REG_ID, ID_VALUE, '1, " after an AHB reset in test mode");
    read_expect(REG_FRAME_COUNT, 0, '1, " after an AHB reset in test mode");
    write_ok(REG_CTRL, CTRL_HOLD);
    read_expect(REG_CTRL, CTRL_HOLD, '1, " after an AHB reset in test mode");

    @(negedge ahb_clk);
    #1;
    test_mode = 0;
    $display("%t test mode off", $realtime);
    read_expect(REG_CTRL, CTRL_HOLD, '1, " after test mode");
    read_expect(REG_ID, ID_VALUE, '1, " after test mode");
  endtask

  // Pattern video with a known vertical shift per frame
  task automatic start_pattern(int frames);
    set_raster(192, 48, 288, 17);
    video_source = SOURCE_PATTERN;
    check_mode = CHECK_PATTERN;
    pattern_shift.delete();
    extend_watchdog((frames + 2) * frame_ns() * 1.5 + 100000.0);
  endtask

  task automatic setup_hold(logic [15:0] offset);
    write_ok(REG_FRAME_SIZE, frame_size_word());
    write_ok(REG_CTRL, CTRL_HOLD);
    write_parameters(offset, 0, 0, 0);
  endtask

  // Core reset alone
  task automatic test_reset_core();
    bit error;
    logic [31:0] data;
    longint sof_cycle;

    start_pattern(5);
    reset_all();
    clear_video_state();
    setup_hold(16'h0000);
    for (int frame = 0; frame < 5; frame++)
      pattern_shift[frame] = frame < 2 ? 0 : 1;

    fork
      drive_frames(0, 5);
      begin
        // Assert the reset while frame 1 is leaving
        wait_video(1, 30);
        repeat (40) @(negedge core_clk);
        #1;
        core_rst_n = 0;
        $display("%t core reset asserted", $realtime);
        repeat (4) @(posedge ahb_clk);

        // Accesses that need the core fail, the others work
        read_error(REG_STATUS);
        read_error(REG_FRAME_COUNT);
        read_error(REG_OFFSET);
        write_error(REG_ROLL, 32'h1234);
        write_error(REG_CTRL, 32'h201);
        write_error(REG_FRAME_SIZE, 32'h00300060);
        read_expect(REG_CTRL, CTRL_HOLD, '1, " during core reset");
        read_expect(REG_FRAME_SIZE, frame_size_word(), '1, " during core reset");
        read_expect(REG_ID, ID_VALUE, '1, " during core reset");

        // End the reset so that the sof of frame 2 comes in the first cycle after it
        wait_video(1, raster_h + vblank_lines - 1);
        sof_cycle = core_cycle + line_period;
        wait_core_cycle(sof_cycle - SYNC_STAGES);
        #1;
        core_rst_n = 1;
        wait_core_edge(sof_cycle);
        $display("%t core reset ends, vid_in_sof of frame 2 in the next cycle", $realtime);

        // An access that needs the core, in the first AHB cycle after the end
        ahb_read(REG_STATUS, data, error);
        $display("%t first STATUS read after the core reset: %s, %0d wait cycles", $realtime,
                 error ? "ERROR" : "OKAY", transfers[0].waits);
        check(!error, "STATUS read in the first cycle after the core reset ended got ERROR");
        check(data == 0, $sformatf("STATUS after the core reset: expected 0, got %h", data));
        read_expect(REG_FRAME_COUNT, 1, '1, " after the core reset");
        read_parameters(0, 0, 0, 0, " after the core reset");

        // One write sends the whole written set, without the roll refused during the reset
        write_ok(REG_OFFSET, 32'h0100);
        wait_video(2, EXPECT_LINE);
        read_parameters(16'h0100, 0, 0, 0, " in frame 2");
        read_expect(REG_FRAME_COUNT, 1, '1, " in frame 2");

        // A second reset whose end comes one cycle after the sof of frame 4, which is ignored
        wait_video(3, raster_h + 12);
        @(negedge core_clk);
        #1;
        core_rst_n = 0;
        wait_video(3, raster_h + vblank_lines - 1);
        sof_cycle = core_cycle + line_period;
        wait_core_cycle(sof_cycle - SYNC_STAGES + 1);
        #1;
        core_rst_n = 1;
        wait_video(4, EXPECT_LINE);
        read_expect(REG_FRAME_COUNT, 0, '1, " after a vid_in_sof during the core reset");
      end
    join
    check(lines_out >= 2 * raster_h + 30, $sformatf("only %0d output lines", lines_out));
  endtask

  // An AHB reset whose port falls in the core clock that samples the first vid_in_sof after a core reset. The
  // core side sees the AHB reset two core_clk edges later, so that frame is taken with the kept set and leaves
  // whole. The AHB reset lasts past the frame's generator frame start, so the reset values that it resends
  // apply only from the next frame, and the hold set is written again before that frame.
  task automatic ahb_reset_at_first_sof();
    longint sof_cycle;
    int lines_before;
    start_pattern(3);
    reset_all();
    clear_video_state();
    setup_hold(16'h0000);
    for (int frame = 0; frame < 3; frame++)
      pattern_shift[frame] = 0;

    fork
      drive_frames(0, 3);
      begin
        wait_video(0, raster_h + 4);
        @(negedge core_clk);
        #1;
        core_rst_n = 0;

        // End the core reset so that the vid_in_sof of frame 1 comes in the first cycle after it
        wait_video(0, raster_h + vblank_lines - 1);
        sof_cycle = core_cycle + line_period;
        wait_core_cycle(sof_cycle - SYNC_STAGES);
        #1;
        core_rst_n = 1;

        // The AHB reset falls with vid_in_sof, half a core clock before the edge that samples it
        wait_core_cycle(sof_cycle);
        #1;
        ahb_rst_n = 0;
        lines_before = lines_out;
        $display("%t AHB reset falls in the core clock of the first vid_in_sof after a core reset", $realtime);

        wait_video(1, 20);
        end_ahb_reset();
      end
    join
    $display("%t %0d output lines after the AHB reset", $realtime, lines_out - lines_before);
    check(lines_out - lines_before == 2 * raster_h,
          $sformatf("%0d output lines after an AHB reset at the first vid_in_sof after a core reset, expected %0d",
                    lines_out - lines_before, 2 * raster_h));
  endtask

  // Core resets across FRAME_SIZE writes. Each write changes the width and the height, and the core reset is
  // asserted a swept number of core clocks after the write's address phase, which spans the handshake. The reset
  // ends so that the next vid_in_sof comes in the first cycle after it, and that frame is made with the set that
  // the core kept, old or new but never a mixture. An AHB reset from that vid_in_sof to line 20 keeps the control
  // resend away until the frame's generator frame start, so the output shows the kept set, and the hold set is
  // written again after it. The blanking is 20 lines so that the previous frame's output has ended before the
  // reset. A write that ends with OKAY was carried out before the reset, and one that ends with ERROR was not.
  localparam int CUT_CLOCKS = 30;

  // Write a register and assert the core reset offset core clocks after the write's address phase
  task automatic write_cut_by_core_reset(logic [11:0] address, logic [31:0] data, int offset, output bit error);
    fork
      ahb_write(address, data, error);
      begin
        do
          @(posedge ahb_clk);
        while (!(ahb_hsel && ahb_htrans[1] && ahb_hready));
        repeat (offset) @(negedge core_clk);
        #1;
        core_rst_n = 0;
      end
    join
  endtask

  function automatic bit taken_size(logic [31:0] size_word);
    foreach (size_line_pairs[i])
      if (size_line_pairs[i] != size_word[10:0] / 2)
        return 0;
    return size_line_pairs.size() == size_word[26:16];
  endfunction

  task automatic core_reset_at_control_load();
    logic [31:0] old_size;
    logic [31:0] new_size = {5'd0, 11'd40, 5'd0, 11'd160};
    bit error [CUT_CLOCKS];
    int refused = 0;
    start_pattern(CUT_CLOCKS + 1);
    set_raster(192, 48, 288, 20);
    extend_watchdog((CUT_CLOCKS + 3) * frame_ns() * 1.5 + 100000.0);
    old_size = frame_size_word();
    reset_all();
    clear_video_state();
    setup_hold(16'h0000);
    check_mode = CHECK_NONE;
    size_varies = 1;

    fork
      drive_frames(0, CUT_CLOCKS + 1);
      for (int offset = 0; offset <= CUT_CLOCKS; offset++) begin
        longint sof_cycle;
        wait_video(offset, raster_h + vblank_lines - 1);
        sof_cycle = core_cycle + line_period;

        // Judge the frame after the previous reset
        if (offset > 0) begin
          bit kept_old = taken_size(old_size);
          bit kept_new = taken_size(new_size);
          $display("%t core reset %0d core clocks into a FRAME_SIZE write: %s, next frame %0d lines of %0d pairs (%s)",
                   $realtime, offset - 1, error[offset - 1] ? "ERROR" : "OKAY", size_line_pairs.size(),
                   size_line_pairs.size() > 0 ? size_line_pairs[0] : 0,
                   kept_new ? "new set" : kept_old ? "old set" : "neither set whole");
          check(kept_old || kept_new,
                $sformatf("core reset %0d core clocks into a FRAME_SIZE write: the next frame has neither size whole",
                          offset - 1));
          check(error[offset - 1] || kept_new,
                $sformatf("core reset %0d core clocks into a FRAME_SIZE write that ended with OKAY: the old size",
                          offset - 1));
          check(!error[offset - 1] || kept_old,
                $sformatf("core reset %0d core clocks into a FRAME_SIZE write that ended with ERROR: the new size",
                          offset - 1));
          if (error[offset - 1])
            refused++;
        end
        if (offset == CUT_CLOCKS)
          break;

        // Write the new size and assert the core reset offset core clocks after the address phase
        write_cut_by_core_reset(REG_FRAME_SIZE, new_size, offset, error[offset]);

        // End the reset so that the next vid_in_sof comes in the first cycle after it, with the AHB reset
        wait_core_cycle(sof_cycle - SYNC_STAGES);
        #1;
        core_rst_n = 1;
        wait_core_cycle(sof_cycle);
        #1;
        ahb_rst_n = 0;
        wait_video(offset + 1, 20);
        end_ahb_reset();
      end
    join
    size_varies = 0;
    $display("%t %0d of %0d FRAME_SIZE writes cut by a core reset ended with ERROR", $realtime, refused, CUT_CLOCKS);
  endtask

  // Core resets across CTRL writes that set RUN from hold (0x100 to 0x101), swept as the FRAME_SIZE writes are.
  // CTRL reads back the new value after OKAY and the old one after ERROR. The frame taken in the first cycle after
  // the reset stays in hold after a write that ended with ERROR and runs after one that ended with OKAY. MATCH[0]
  // tells them apart at input line 44, as in the reset_ahb run. No AHB reset is needed here, because RUN acts at the
  // vid_in_sof, before the control resend can reach the core. The sweep spans the handshake in 16 core clocks.
  localparam int RUN_CUT_CLOCKS = 16;

  task automatic core_reset_at_run_write();
    bit error [RUN_CUT_CLOCKS];
    int refused = 0;
    int lines_before;
    start_pattern(RUN_CUT_CLOCKS + 1);
    set_raster(192, 48, 288, 20);
    extend_watchdog((RUN_CUT_CLOCKS + 3) * frame_ns() * 1.5 + 100000.0);
    reset_all();
    clear_video_state();
    setup_hold(16'h0000);
    write_ok(REG_CTRL, CTRL_HOLD_FIXED);
    for (int frame = 0; frame <= RUN_CUT_CLOCKS; frame++)
      pattern_shift[frame] = 0;
    lines_before = lines_out;

    fork
      drive_frames(0, RUN_CUT_CLOCKS + 1);
      for (int offset = 0; offset <= RUN_CUT_CLOCKS; offset++) begin
        longint sof_cycle;

        // Judge the frame after the previous reset, then return to hold
        if (offset > 0) begin
          logic [31:0] high;
          bit run;
          wait_video(offset, 44);
          read_expect(REG_FRAME_COUNT, 1, '1, $sformatf(" in frame %0d, the first after a core reset", offset));
          read_frame_run(offset, run, high);
          $display("%t core reset %0d core clocks into a CTRL write that sets RUN: %s, next frame %s, MATCH[0] high word %h",
                   $realtime, offset - 1, error[offset - 1] ? "ERROR" : "OKAY", run ? "runs" : "in hold", high);
          check(run != error[offset - 1],
                $sformatf("core reset %0d core clocks into a CTRL write that ended with %s: the next frame %s",
                          offset - 1, error[offset - 1] ? "ERROR" : "OKAY", run ? "runs" : "is in hold"));
          if (error[offset - 1])
            refused++;
          write_ok(REG_CTRL, CTRL_HOLD_FIXED);
        end
        if (offset == RUN_CUT_CLOCKS)
          break;

        // Write RUN and assert the core reset offset core clocks after the address phase
        wait_video(offset, raster_h + vblank_lines - 1);
        sof_cycle = core_cycle + line_period;
        write_cut_by_core_reset(REG_CTRL, CTRL_RUN_FIXED, offset, error[offset]);
        read_expect(REG_CTRL, error[offset] ? CTRL_HOLD_FIXED : CTRL_RUN_FIXED, '1,
                    $sformatf(" after a CTRL write cut by a core reset %0d core clocks in", offset));

        // End the reset so that the next vid_in_sof comes in the first cycle after it
        wait_core_cycle(sof_cycle - SYNC_STAGES);
        #1;
        core_rst_n = 1;
      end
    join
    $display("%t %0d of %0d CTRL writes cut by a core reset ended with ERROR", $realtime, refused, RUN_CUT_CLOCKS);
    check(lines_out - lines_before == (RUN_CUT_CLOCKS + 1) * raster_h,
          $sformatf("%0d output lines, expected %0d", lines_out - lines_before, (RUN_CUT_CLOCKS + 1) * raster_h));
  endtask

  // Writes taken while the core is in reset. Each follows a write that ended with OKAY, so the crossing still holds
  // that served request and its tag when the new write comes. The new write's address phase comes 0 to 15 AHB cycles
  // after core_rst_n falls, too late for the core side to carry it out before its reset, so it must end with the
  // two-cycle ERROR and change nothing. CTRL and FRAME_SIZE read the served value after the reset, and the
  // parameters read 0 there, since the reset clears the core's set.
  localparam int LATE_WRITE_CYCLES = 16;

  // Assert core_rst_n just before a rising edge of ahb_clk and take a write offset cycles after that edge
  task automatic write_after_core_reset(logic [11:0] address, logic [31:0] data, int offset, output bit error,
                                        output longint error_delay);
    real start;
    longint reset_cycle;
    int edges = 0;
    @(negedge ahb_clk);
    start = $realtime;
    fork
      begin
        repeat (offset) @(negedge ahb_clk);
        ahb_write(address, data, error);
      end
      begin
        // Fall at the last core_clk falling edge that comes before the rising edge of cycle 0, 30 ns after the start.
        // This puts the address phase of offset 0 as close after the fall as the input timing allows.
        @(posedge ahb_clk);
        @(negedge core_clk);
        if ($realtime + core_period_ns + 1.5 < start + 30.0)
          @(negedge core_clk);
        #1;
        core_rst_n = 0;
        reset_cycle = ahb_cycle;

        // Count the rising edges of ahb_clk up to the address phase
        forever begin
          @(posedge ahb_clk);
          if (ahb_hsel && ahb_htrans[1])
            break;
          edges++;
        end
        check(edges == offset, $sformatf("write %h: address phase %0d AHB cycles after core_rst_n fell, expected %0d",
                                         address, edges, offset));
      end
    join
    error_delay = transfers[0].error_cycle - reset_cycle;
  endtask

  task automatic core_reset_before_writes();
    logic [11:0] addresses [6] = '{REG_CTRL, REG_FRAME_SIZE, REG_OFFSET, REG_ROLL, REG_ZOOM, REG_KEYSTONE};
    string names [6] = '{"CTRL", "FRAME_SIZE", "PARAM_OFFSET", "PARAM_ROLL", "PARAM_ZOOM", "PARAM_KEYSTONE"};
    logic [31:0] served [6];
    logic [31:0] refused [6];
    start_pattern(1);
    reset_all();
    clear_video_state();
    setup_hold(16'h0000);
    check_mode = CHECK_NONE;

    // Served and refused values of each register, the parameters also differing by register and offset
    served[0] = CTRL_HOLD;
    refused[0] = CTRL_HOLD | 32'h1;
    served[1] = frame_size_word();
    refused[1] = {5'd0, 11'd40, 5'd0, 11'd160};

    foreach (addresses[kind]) begin
      int refused_count = 0;
      for (int offset = 0; offset < LATE_WRITE_CYCLES; offset++) begin
        bit error;
        longint error_delay;
        string what = $sformatf(" after a %s write %0d AHB cycles into a core reset", names[kind], offset);
        if (kind >= 2) begin
          served[kind] = 32'h0040 + 32'(kind << 8) + 32'(offset);
          refused[kind] = served[kind] + 32'h0400;
        end

        // Write the served value, then the refused one after core_rst_n falls
        write_ok(addresses[kind], served[kind]);
        write_after_core_reset(addresses[kind], refused[kind], offset, error, error_delay);
        $display("%t %s write %h %0d AHB cycles after core_rst_n fell: %s after %0d waits", $realtime, names[kind],
                 refused[kind], offset, error ? "ERROR" : "OKAY", transfers[0].waits);
        check(error, $sformatf("%s write %h %0d AHB cycles after core_rst_n fell, following a served write of %h: %s",
                               names[kind], refused[kind], offset, served[kind], "expected ERROR, got OKAY"));
        check(!error || error_delay >= 4,
              $sformatf("%s write %0d AHB cycles after core_rst_n fell: ERROR %0d cycles after the fall", names[kind],
                        offset, error_delay));

        // End the reset and read the register back
        @(negedge core_clk);
        #1;
        core_rst_n = 1;
        repeat (SYNC_STAGES) @(posedge core_clk);
        if (kind < 2)
          read_expect(addresses[kind], served[kind], '1, what);
        else
          read_parameters(0, 0, 0, 0, what);
        if (error)
          refused_count++;
      end
      $display("%t %s: %0d of %0d writes taken after core_rst_n fell ended with ERROR", $realtime, names[kind],
               refused_count, LATE_WRITE_CYCLES);
    end

    // One write sends the whole written set, which holds the last served values and none of the refused ones
    write_ok(REG_OFFSET, 32'h0010);
    fork
      drive_frames(0, 1);
      begin
        wait_video(0, EXPECT_LINE);
        read_parameters(16'h0010, served[3][15:0], served[4][15:0], served[5][15:0],
                        " after the writes refused in a core reset");
      end
    join
  endtask

  // Writes cut by an AHB reset. The crossing data are held through the reset, so the core takes the whole
  // new set or keeps the whole old one, and once the AHB side has seen the acknowledge the new set is taken.
  localparam logic [31:0] CTRL_RUN_ONLY = 32'h00000201;

  int          write_waits = 1 << 30;
  logic [15:0] trial_t [4] = '{16'h0030, 16'h0038, 16'h0040, 16'h0048};
  logic [15:0] trial_r [4] = '{16'h0240, 16'h0241, 16'h0242, 16'h0243};
  logic [15:0] trial_z [4] = '{16'hFD80, 16'hFD7F, 16'hFD7E, 16'hFD7D};
  logic [15:0] trial_k_old [4] = '{16'h0123, 16'h0124, 16'h0125, 16'h0126};
  logic [15:0] trial_k_new [4] = '{16'hFE5D, 16'hFE5C, 16'hFE5B, 16'hFE5A};
  int          trial_offset [4];

  // Start a write and assert ahb_rst_n once the write has waited offset cycles for the core
  task automatic cut_write(logic [11:0] address, logic [31:0] data, int offset, string what);
    transfers.delete();
    transfers.push_back(make_transfer(1, address, data));
    fork
      ahb_run();
      begin
        @(posedge ahb_clk);
        @(negedge ahb_clk);
        while (transfers[0].waits < offset && ahb_busy) begin
          @(negedge ahb_clk);
          #1;
        end
        check(ahb_busy && transfers[0].waits == offset,
              $sformatf("%s: the write had ended before the AHB reset (%0d waits)", what, transfers[0].waits));
        ahb_rst_n = 0;
      end
    join
    $display("%t AHB reset %0d cycles into the wait of %s", $realtime, offset, what);
  endtask

  // End the AHB reset and write the hold set again from the first cycle after it, before a frame event
  task automatic end_ahb_reset();
    @(negedge ahb_clk);
    #1;
    ahb_rst_n = 1;
    @(posedge ahb_clk);
    transfers.delete();
    transfers.push_back(make_transfer(1, REG_CTRL, CTRL_HOLD));
    transfers.push_back(make_transfer(1, REG_FRAME_SIZE, frame_size_word()));
    transfers.push_back(make_transfer(0, REG_CTRL, 0));
    ahb_run();
    foreach (transfers[i])
      check(!transfers[i].error && !transfers[i].aborted, $sformatf("transfer %0d after the AHB reset: ERROR", i));
    check(transfers[2].rdata == CTRL_HOLD, $sformatf("CTRL rewritten after the AHB reset: %h", transfers[2].rdata));
  endtask

  // Write a parameter set whole, then cut the write of a new keystone
  task automatic parameter_cut(int trial, int offset);
    logic [31:0] data;
    logic [11:0] addresses [4] = '{REG_KEYSTONE, REG_OFFSET, REG_ROLL, REG_ZOOM};
    logic [15:0] values [4] = '{trial_k_old[trial], trial_t[trial], trial_r[trial], trial_z[trial]};
    foreach (addresses[i]) begin
      write_ok(addresses[i], {16'h0, values[i]});
      if (transfers[0].waits < write_waits)
        write_waits = transfers[0].waits;
    end

    // A read leaves other data in the crossing before the cut write
    read_value(REG_STATUS, data);
    trial_offset[trial] = offset;
    cut_write(REG_KEYSTONE, {16'h0, trial_k_new[trial]}, offset, $sformatf("PARAM_KEYSTONE write %0d", trial));
    repeat (4) @(posedge ahb_clk);
    end_ahb_reset();
  endtask

  // After the next generator frame start the core holds the old or the new set, never a mixture
  task automatic parameter_check(int trial, int frame);
    logic [31:0] t;
    logic [31:0] r;
    logic [31:0] z;
    logic [31:0] k;
    bit taken;
    string outcome;
    bit acknowledged = trial_offset[trial] >= write_waits - 2;
    string what = $sformatf(" after keystone write %0d, cut %0d cycles into its wait", trial, trial_offset[trial]);
    wait_video(frame, EXPECT_LINE);
    read_value(REG_OFFSET, t);
    read_value(REG_ROLL, r);
    read_value(REG_ZOOM, z);
    read_value(REG_KEYSTONE, k);
    taken = k == {{16{trial_k_new[trial][15]}}, trial_k_new[trial]};
    outcome = taken ? "took" : "did not take";
    $display("%t frame %0d: the core %s the cut keystone write %0d (offset %0d of %0d waits): T %h R %h Z %h K %h",
             $realtime, frame, outcome, trial, trial_offset[trial], write_waits, t, r, z, k);
    check(t == {{16{trial_t[trial][15]}}, trial_t[trial]} && r == {{16{trial_r[trial][15]}}, trial_r[trial]}
          && z == {{16{trial_z[trial][15]}}, trial_z[trial]}
          && (taken || k == {{16{trial_k_old[trial][15]}}, trial_k_old[trial]}),
          $sformatf("parameters%s: T %h R %h Z %h K %h, neither the old set (%h %h %h %h) nor the new one (K %h)", what,
                    t, r, z, k, trial_t[trial], trial_r[trial], trial_z[trial], trial_k_old[trial],
                    trial_k_new[trial]));
    check(taken || !acknowledged, $sformatf("parameters%s: the acknowledged set was not taken", what));
  endtask

  // Tell a run frame from a hold frame by MATCH[0], which reads 0 in hold and holds band 0, stripe 0 in a run
  task automatic read_frame_run(int frame, output bit run, output logic [31:0] high);
    read_value(REG_MATCH + 12'h004, high);
    run = high != 0;
    check(!run || (high[30:24] == 0 && high[11:0] == 12'(2 * 4 + 4 - raster_h / 2)),
          $sformatf("frame %0d: MATCH[0] high word %h is neither 0 (hold) nor band 0, stripe 0 at y %0d (run)", frame,
                    high, 2 * 4 + 4 - raster_h / 2));
  endtask

  // Cut a CTRL write that sets RUN late in a frame and hold the AHB reset past the next frame's events
  task automatic control_cut(int offset, int frame);
    wait_video(frame, raster_h + vblank_lines - 2);
    cut_write(REG_CTRL, CTRL_RUN_ONLY, offset, "a CTRL write");
    wait_video(frame + 1, 20);
    end_ahb_reset();
  endtask

  // The frame whose vid_in_sof came during the AHB reset was started and counted, and it ran with the new CTRL
  // (MATCH[0] holds band 0, stripe 0) or stayed in hold with the old one (MATCH[0] reads 0)
  task automatic control_check(int offset, int frame);
    logic [31:0] high;
    bit run;
    string mode;
    wait_video(frame, 44);
    read_expect(REG_FRAME_COUNT, frame + 1, '1, $sformatf(" in frame %0d, whose vid_in_sof came during an AHB reset",
                                                          frame));
    read_frame_run(frame, run, high);
    mode = run ? "run" : "hold";
    $display("%t frame %0d: %s after the CTRL write cut %0d cycles into its wait, MATCH[0] high word %h", $realtime,
             frame, mode, offset, high);
    check(run || offset < write_waits - 2,
          $sformatf("frame %0d: the CTRL write acknowledged before the AHB reset (offset %0d) did not set RUN",
                    frame, offset));
  endtask

  // Search end meeting the next frame start

  // search_done of a run frame with zero parameters comes in this clock, counted from the frame's registered
  // vid_in_sof, on the 192 x 48 raster at 288 clocks with four engines and one pass (the specification's
  // search queue table). CTRL.UPDATE stays 0, so the parameters and with them the queue stay the same.
  localparam int SEARCH_DONE_CLOCK = 15773;
  localparam int SWEEP = 4;

  // Check the outcome of a frame whose next vid_in_sof came offset clocks after its search_done clock.
  // A vid_in_sof up to that clock finds the estimator waiting, so the frame is partial. A later one with
  // RUN = 0 abandons the fit before its count is final (clock 1,697). With RUN = 1 the fit runs on, and
  // the generator frame start 16 lines later finds it running, since a fit takes 6,635 clocks.
  task automatic check_cut_outcome(int frame, int offset, bit run_next);
    logic [31:0] status;
    bit late = run_next && offset > 0;
    read_value(REG_STATUS, status);
    $display("%t frame %0d: next vid_in_sof %0d clocks after search_done, RUN %0d: STATUS %h", $realtime, frame,
             offset, run_next, status);
    if (late)
      check(status[3:0] == 4'b0100 && status[15:8] != 0,
            $sformatf("frame %0d, next vid_in_sof %0d clocks after search_done with RUN 1: STATUS %h, %s", frame,
                      offset, status, "expected FIT_LATE with its VALID_MATCHES"));
    else
      check(status[3:0] == 4'b1000 && status[15:8] == 0,
            $sformatf("frame %0d, next vid_in_sof %0d clocks after search_done with RUN %0d: STATUS %h, %s", frame,
                      offset, run_next, status, "expected FIT_SKIPPED with VALID_MATCHES 0"));
  endtask

  // Cut run frames so that the next vid_in_sof comes a few clocks either side of their search_done, first with
  // RUN staying 1, then with RUN cleared in line 2 of the cut frame. The textured video of the hold_to_run
  // case repeats, and only the timing of the output is checked.
  task automatic test_search_done_at_frame_start();
    bit ok;
    int trials = 2 * SWEEP + 1;
    int first_hold = trials + 2;
    int frames = first_hold + 2 * trials;
    logic [31:0] status;

    load_case("hold_to_run", ok);
    if (!ok)
      return;
    case_name = "search_done_at_frame_start";
    frame_length.delete();
    for (int i = 0; i < trials; i++) begin
      frame_length[i] = SEARCH_DONE_CLOCK + i - SWEEP;
      frame_length[first_hold + 2 * i] = SEARCH_DONE_CLOCK + i - SWEEP;
    end
    extend_watchdog((frames + 2) * frame_ns() * 1.5 + 100000.0);
    reset_all();
    clear_video_state();
    check_mode = CHECK_NONE;
    video_source = SOURCE_CASE;
    write_ok(REG_FRAME_SIZE, frame_size_word());
    write_ok(REG_CTRL, CTRL_RUN_FIXED);

    fork
      drive_frames(0, frames);
      begin
        // RUN stays 1
        for (int frame = 1; frame < trials; frame++) begin
          wait_video(frame, EXPECT_LINE);
          check_cut_outcome(frame - 1, frame_length[frame - 1] - SEARCH_DONE_CLOCK, 1);
        end

        // Whole blanking after the last cut frame, whose own outcome the next frame reports
        wait_video(trials, EXPECT_LINE);
        check_cut_outcome(trials - 1, frame_length[trials - 1] - SEARCH_DONE_CLOCK, 1);
        wait_video(trials + 1, EXPECT_LINE);
        read_value(REG_STATUS, status);
        $display("%t frame %0d: whole blanking: STATUS %h", $realtime, trials, status);
        check(status[3:2] == 0 && status[15:8] != 0,
              $sformatf("frame %0d with its whole blanking: STATUS %h, expected a fit that ended", trials, status));

        // RUN cleared in line 2 of each cut frame and set again in the hold frame after it
        for (int i = 0; i < trials; i++) begin
          int frame = first_hold + 2 * i;
          wait_video(frame, 2);
          write_ok(REG_CTRL, CTRL_HOLD_FIXED);
          wait_video(frame + 1, EXPECT_LINE);
          check_cut_outcome(frame, frame_length[frame] - SEARCH_DONE_CLOCK, 0);
          write_ok(REG_CTRL, CTRL_RUN_FIXED);
        end
      end
    join
    frame_length.delete();
  endtask

  // AHB reset alone
  task automatic test_reset_ahb();
    bit stop = 0;
    start_pattern(8);
    reset_all();
    clear_video_state();
    setup_hold(16'h0100);
    for (int frame = 0; frame < 4; frame++)
      pattern_shift[frame] = frame < 3 ? 1 : 0;

    fork
      drive_frames(0, 8);
      begin
        wait_video(1, 20);
        fork
          // Background register traffic, cut by the reset
          while (ahb_rst_n) begin
            bit error;
            logic [31:0] data;
            ahb_read(REG_OFFSET, data, error);
            if (ahb_rst_n)
              check(!error && data == 32'h0100, $sformatf("PARAM_OFFSET before the AHB reset: %h", data));
          end
          begin
            repeat (37) @(posedge ahb_clk);
            @(negedge ahb_clk);
            #1;
            ahb_rst_n = 0;
            $display("%t AHB reset asserted", $realtime);
          end
        join
        repeat (6) @(posedge ahb_clk);
        @(negedge ahb_clk);
        #1;
        ahb_rst_n = 1;
        @(posedge ahb_clk);

        // Accesses from the first cycle after the end: reset values, then the hold set again
        transfers.delete();
        transfers.push_back(make_transfer(0, REG_CTRL, 0));
        transfers.push_back(make_transfer(0, REG_FRAME_SIZE, 0));
        transfers.push_back(make_transfer(1, REG_CTRL, CTRL_HOLD));
        transfers.push_back(make_transfer(1, REG_FRAME_SIZE, frame_size_word()));
        transfers.push_back(make_transfer(0, REG_OFFSET, 0));
        transfers.push_back(make_transfer(0, REG_CTRL, 0));
        ahb_run();
        $display("%t first access after the AHB reset waited %0d cycles", $realtime, transfers[0].waits);
        check(transfers[0].waits > 0, "the first access after the AHB reset did not wait for the control resend");
        foreach (transfers[i])
          check(!transfers[i].error && !transfers[i].aborted,
                $sformatf("transfer %0d after the AHB reset: ERROR", i));
        check(transfers[0].rdata == CTRL_RESET,
              $sformatf("CTRL after the AHB reset: %h", transfers[0].rdata));
        check(transfers[1].rdata == FRAME_SIZE_RESET, $sformatf("FRAME_SIZE after the AHB reset: %h",
                                                                 transfers[1].rdata));
        check(transfers[4].rdata == 32'h0100, $sformatf("PARAM_OFFSET after the AHB reset: %h",
                                                          transfers[4].rdata));
        check(transfers[5].rdata == CTRL_HOLD, $sformatf("CTRL rewritten: %h",
                                                                          transfers[5].rdata));

        // The written set is zero after the reset, so one write returns the offset to zero
        wait_video(2, EXPECT_LINE);
        read_parameters(16'h0100, 0, 0, 0, " in frame 2");
        write_ok(REG_ROLL, 0);
        wait_video(3, EXPECT_LINE);
        read_parameters(0, 0, 0, 0, " in frame 3");

        // Parameter and CTRL writes cut by an AHB reset at several points of their wait
        parameter_cut(0, 1);
        control_cut(2, 3);
        parameter_check(0, 4);
        parameter_cut(1, 3);
        control_check(2, 4);
        control_cut(write_waits - 2, 4);
        parameter_check(1, 5);
        parameter_cut(2, write_waits / 2);
        control_check(write_waits - 2, 5);
        parameter_check(2, 6);
        parameter_cut(3, write_waits - 2);
        parameter_check(3, 7);
      end
    join
    check(lines_out == 8 * raster_h, $sformatf("%0d output lines, expected %0d", lines_out, 8 * raster_h));
  endtask

  // Frame-store resets whose port falls at 16 phases of fs_clk, 0.25 ns to 7.75 ns after a rising edge in steps
  // of 0.5 ns, and is held 1 to 4 cycles. Each falls after an edge that took a word, so that the word is in the
  // relay when the reset comes and must still leave.
  localparam real FS_PERIOD_NS = 8.0;
  localparam int FS_PHASES = 16;

  task automatic fs_reset_sweep();
    longint with_word = 0;
    for (int phase = 0; phase < FS_PHASES; phase++) begin
      real delay_ns = (phase + 0.5) * FS_PERIOD_NS / FS_PHASES;
      int held = 1 + phase % 4;
      longint falls_before = relay.falls_with_word;
      longint taken_before = relay.taken_in_reset;
      longint dropped_before = relay.dropped_in_reset;
      bit word_at_fall;

      // Wait for a word offered to the next edge
      repeat (30) @(negedge fs_clk);
      #1;
      for (int i = 0; i < 32 && !fs_in_valid; i++) begin
        @(negedge fs_clk);
        #1;
      end

      // Assert the reset at the phase's delay after that edge
      @(posedge fs_clk);
      #(delay_ns);
      fs_rst_n = 0;
      #(held * FS_PERIOD_NS);
      fs_rst_n = 1;
      repeat (SYNC_STAGES + 4) @(negedge fs_clk);
      #1;

      word_at_fall = relay.falls_with_word > falls_before;
      if (word_at_fall)
        with_word++;
      $display("%t frame-store reset %0d: falls %0.2f ns after an fs_clk edge, held %0.0f ns, %s, %0d words taken after the fall, %0d dropped",
               $realtime, phase, delay_ns, held * FS_PERIOD_NS, word_at_fall ? "word in the relay" : "relay empty",
               relay.taken_in_reset - taken_before, relay.dropped_in_reset - dropped_before);
    end
    $display("%t %0d of %0d frame-store resets found a word in the relay", $realtime, with_word, FS_PHASES);
    check(with_word > FS_PHASES / 2, $sformatf("only %0d of %0d frame-store resets found a word in the relay",
                                               with_word, FS_PHASES));
  endtask

  // Frame-store reset alone
  task automatic test_reset_fs();
    start_pattern(2);
    relay_mode = 2'd2;
    reset_all();
    clear_video_state();
    setup_hold(16'h0000);
    pattern_shift[0] = 0;
    pattern_shift[1] = 0;

    fork
      drive_frames(0, 2);
      begin
        for (int pulse = 0; pulse < 4; pulse++) begin
          wait_video(pulse / 2, 20 + 20 * (pulse % 2));
          @(negedge fs_clk);
          #1;
          fs_rst_n = 0;
          repeat (1 + 4 * pulse) @(negedge fs_clk);
          #1;
          fs_rst_n = 1;
          $display("%t frame-store reset pulse %0d ended", $realtime, pulse);
        end
        fs_reset_sweep();
      end
      begin
        while (video_running || vid_frame < 0) begin
          read_expect(REG_ID, ID_VALUE);
          read_expect(REG_FRAME_SIZE, frame_size_word());
          repeat (20) @(posedge ahb_clk);
        end
      end
    join
    check(relay.dropped_in_reset > 0, "no word was offered during a frame-store reset");
    check(lines_out == 2 * raster_h, $sformatf("%0d output lines, expected %0d", lines_out, 2 * raster_h));
  endtask

  // Core reset while a FRAME_COUNT read waits offset cycles for the core (-1: with its address phase).
  // The read ends with the two-cycle ERROR once the AHB side has seen the reset for four cycles, and after
  // the reset the control set goes to the core again before a read that needs the core is served.
  task automatic core_reset_during_access(int offset, int plain_waits);
    longint reset_cycle;
    logic [31:0] ctrl;
    logic [31:0] frame_size;
    bit served;
    string what = offset < 0 ? "with its address phase" : $sformatf("%0d cycles into its wait", offset);

    read_value(REG_CTRL, ctrl);
    read_value(REG_FRAME_SIZE, frame_size);
    transfers.delete();
    transfers.push_back(make_transfer(0, REG_FRAME_COUNT, 0));
    fork
      ahb_run();
      begin
        @(posedge ahb_clk);
        @(negedge ahb_clk);
        while (offset >= 0 && transfers[0].waits < offset && ahb_busy) begin
          @(negedge ahb_clk);
          #1;
        end
        #1;
        check(ahb_busy && transfers[0].waits == (offset < 0 ? 0 : offset),
              $sformatf("core reset %s: the read was no longer waiting (%0d waits)", what, transfers[0].waits));
        core_rst_n = 0;
        reset_cycle = ahb_cycle;
      end
    join
    $display("%t core reset %s: %s after %0d waits, first ERROR cycle %0d cycles after the reset", $realtime,
             what, transfers[0].error ? "ERROR" : "OKAY", transfers[0].waits, transfers[0].error_cycle - reset_cycle);
    // The core side sees the reset two core_clk edges after the port falls, so a read whose handshake the core
    // side has ended by then is served as usual
    served = !transfers[0].error && offset >= plain_waits - 4 && transfers[0].waits == plain_waits;
    check(transfers[0].error || served,
          $sformatf("a read waiting for the core at a core reset %s ended with OKAY after %0d waits", what,
                    transfers[0].waits));
    check(!transfers[0].error || transfers[0].error_lead,
          $sformatf("core reset %s: the ERROR response did not take two cycles", what));
    check(!transfers[0].error || transfers[0].error_cycle - reset_cycle >= 4,
          $sformatf("core reset %s: ERROR %0d cycles after the reset, before the AHB side saw it for four cycles",
                    what, transfers[0].error_cycle - reset_cycle));

    // During the reset, accesses that need the core fail and the others are served at once
    read_error(REG_STATUS);
    read_expect(REG_CTRL, ctrl, '1, " during the core reset");
    check(transfers[0].waits == 0, $sformatf("CTRL read during the core reset waited %0d cycles", transfers[0].waits));

    // End the reset, then read from the first AHB cycle after its synchronized release
    @(negedge core_clk);
    #1;
    core_rst_n = 1;
    repeat (SYNC_STAGES) @(posedge core_clk);
    transfers.delete();
    transfers.push_back(make_transfer(0, REG_FRAME_COUNT, 0));
    transfers.push_back(make_transfer(0, REG_CTRL, 0));
    transfers.push_back(make_transfer(0, REG_FRAME_SIZE, 0));
    transfers.push_back(make_transfer(0, REG_STATUS, 0));
    ahb_run();
    $display("%t first read after the core reset waited %0d cycles", $realtime, transfers[0].waits);
    foreach (transfers[i])
      check(!transfers[i].error, $sformatf("read %0d after the core reset (%s): ERROR", i, what));
    check(transfers[0].waits >= plain_waits + 2 * SYNC_STAGES,
          $sformatf("first read after the core reset (%s) waited %0d cycles, %s (%0d for a read alone)", what,
                    transfers[0].waits, "too few for the control resend and its own handshake", plain_waits));
    check(transfers[0].rdata == 0, $sformatf("FRAME_COUNT after the core reset: %h", transfers[0].rdata));
    check(transfers[1].rdata == ctrl, $sformatf("CTRL after the core reset: %h, expected %h", transfers[1].rdata,
                                                 ctrl));
    check(transfers[2].rdata == frame_size, $sformatf("FRAME_SIZE after the core reset: %h, expected %h",
                                                       transfers[2].rdata, frame_size));
    check(transfers[3].rdata == 0, $sformatf("STATUS after the core reset: %h", transfers[3].rdata));
  endtask

  // AHB access order, error responses and the frame-store relay
  task automatic test_access();
    bit error;
    int plain_waits;
    logic [31:0] data;
    logic [11:0] unused [5] = '{12'h00C, 12'h038, 12'h1FC, 12'h400, 12'hFFC};
    logic [11:0] read_only [4] = '{REG_ID, REG_STATUS, REG_FRAME_COUNT, REG_FIT_ZOOM};
    relay_mode = 2'd2;
    start_pattern(2);
    reset_all();
    clear_video_state();

    // Reset values
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_CTRL, CTRL_RESET, '1);
    read_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET);
    read_parameters(0, 0, 0, 0, " after reset");
    for (logic [11:0] address = REG_STATUS; address <= REG_FIT_KEYSTONE; address += 4)
      read_expect(address, 0, '1, " after reset");

    // Unused offsets read zero and ignore writes; reads on the AHB side take no wait state
    foreach (unused[i]) begin
      logic [11:0] address = unused[i];
      write_ok(address, 32'hFFFFFFFF);
      check(transfers[0].waits == 0, $sformatf("write of unused offset %h waited %0d cycles", address,
                                                transfers[0].waits));
      read_expect(address, 0, '1, " (unused)");
      check(transfers[0].waits == 0, $sformatf("read of unused offset %h waited %0d cycles", address,
                                                transfers[0].waits));
    end
    foreach (read_only[i]) begin
      ahb_write(read_only[i], 32'h0, error);
      check(!error && transfers[0].waits == 0, $sformatf("write of read-only %h: error %b, %0d waits", read_only[i],
                                                          error, transfers[0].waits));
    end
    read_expect(REG_ID, ID_VALUE, '1, " after a write");
    check(transfers[0].waits == 0, "ID read waited");
    read_expect(REG_STATUS, 0, '1, " after a write");
    read_expect(REG_FRAME_COUNT, 0, '1, " after a write");

    // Low address bits are ignored
    write_ok(REG_CTRL | 12'h3, 32'h00000312);
    read_expect(REG_CTRL | 12'h1, 32'h00000312, '1, " with haddr[1:0] set");

    // Idle, busy and unselected cycles change nothing, and SEQ counts as NONSEQ
    transfers.delete();
    transfers.push_back(make_transfer(1, REG_CTRL, 32'h00000001));
    transfers.push_back(make_transfer(1, REG_CTRL, 32'h00000001));
    transfers.push_back(make_transfer(1, REG_FRAME_SIZE, 32'h00000000));
    transfers.push_back(make_transfer(0, REG_CTRL, 0));
    transfers[0].trans = 2'b00;
    transfers[1].trans = 2'b01;
    transfers[2].select = 0;
    transfers[3].trans = 2'b11;
    ahb_run();
    for (int i = 0; i < 3; i++)
      check(!transfers[i].error && transfers[i].waits == 0,
            $sformatf("idle, busy or unselected cycle %0d: %0d waits, error %b", i, transfers[i].waits,
                      transfers[i].error));
    check(!transfers[3].error && transfers[3].rdata == 32'h312,
          $sformatf("SEQ read of CTRL: %h", transfers[3].rdata));
    read_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, '1, " after an unselected write");

    // Back-to-back writes and reads of one register
    transfers.delete();
    transfers.push_back(make_transfer(1, REG_CTRL, 32'h00000122));
    transfers.push_back(make_transfer(1, REG_CTRL, 32'h00000431));
    transfers.push_back(make_transfer(0, REG_CTRL, 0));
    transfers.push_back(make_transfer(1, REG_CTRL, 32'h00000203));
    transfers.push_back(make_transfer(0, REG_CTRL, 0));
    transfers.push_back(make_transfer(0, REG_CTRL, 0));
    ahb_run();
    foreach (transfers[i])
      check(!transfers[i].error, $sformatf("back-to-back transfer %0d: ERROR", i));
    check(transfers[2].rdata == 32'h431, $sformatf("CTRL after two writes: %h", transfers[2].rdata));
    check(transfers[4].rdata == 32'h203, $sformatf("CTRL after a third write: %h", transfers[4].rdata));
    check(transfers[5].rdata == 32'h203, $sformatf("CTRL read twice: %h", transfers[5].rdata));
    check(transfers[1].waits > 0, "a CTRL write behind another did not wait for the core");

    // Bits that no field names read 0
    write_ok(REG_CTRL, 32'hFFFFFFFF);
    read_expect(REG_CTRL, CTRL_FIELDS, '1, " with every bit written");
    write_ok(REG_CTRL, CTRL_RESET);

    // Back-to-back accesses to different registers
    transfers.delete();
    transfers.push_back(make_transfer(1, REG_FRAME_SIZE, 32'h00300060));
    transfers.push_back(make_transfer(0, REG_CTRL, 0));
    transfers.push_back(make_transfer(1, REG_CTRL, 32'h00000202));
    transfers.push_back(make_transfer(0, REG_FRAME_SIZE, 0));
    transfers.push_back(make_transfer(1, REG_FRAME_SIZE, 32'hFFFFFFFF));
    transfers.push_back(make_transfer(0, REG_FRAME_SIZE, 0));
    transfers.push_back(make_transfer(0, REG_ID, 0));
    transfers.push_back(make_transfer(0, REG_STATUS, 0));
    transfers.push_back(make_transfer(1, REG_FRAME_SIZE, frame_size_word()));
    transfers.push_back(make_transfer(0, REG_CTRL, 0));
    ahb_run();
    foreach (transfers[i])
      check(!transfers[i].error, $sformatf("mixed transfer %0d: ERROR", i));
    check(transfers[1].rdata == 32'h203, $sformatf("CTRL: %h", transfers[1].rdata));
    check(transfers[3].rdata == 32'h00300060, $sformatf("FRAME_SIZE: %h", transfers[3].rdata));
    check(transfers[5].rdata == 32'h07FF07FF, $sformatf("FRAME_SIZE with every bit written: %h", transfers[5].rdata));
    check(transfers[6].rdata == ID_VALUE, $sformatf("ID: %h", transfers[6].rdata));
    check(transfers[7].rdata == 0, $sformatf("STATUS: %h", transfers[7].rdata));
    check(transfers[9].rdata == 32'h202, $sformatf("CTRL: %h", transfers[9].rdata));

    // Sizes other than a word get the two-cycle ERROR and change nothing
    write_error(REG_CTRL, 32'h00000001, 3'b000);
    write_error(REG_CTRL, 32'h00000001, 3'b001);
    write_error(REG_FRAME_SIZE, 32'h0, 3'b011);
    write_error(REG_OFFSET, 32'h0100, 3'b001);
    read_error(REG_ID, 3'b000);
    read_error(REG_STATUS, 3'b001);
    read_expect(REG_CTRL, 32'h202, '1, " after refused writes");
    read_expect(REG_FRAME_SIZE, frame_size_word(), '1, " after refused writes");

    // The match list reads 0 after a reset and in hold
    read_expect(REG_MATCH, 0, '1, " (MATCH[0] low word)");
    read_expect(REG_MATCH + 12'h1FC, 0, '1, " (MATCH[63] high word)");

    // A core reset while an access waits for the core, from its address phase to late in its handshake
    read_expect(REG_FRAME_COUNT, 0, '1, " before the core resets");
    plain_waits = transfers[0].waits;
    $display("%t a FRAME_COUNT read waits %0d cycles", $realtime, plain_waits);
    core_reset_during_access(-1, plain_waits);
    core_reset_during_access(2, plain_waits);
    core_reset_during_access(plain_waits / 2, plain_waits);
    core_reset_during_access(plain_waits - 3, plain_waits);

    // Parameter writes saturate, and the last set before the generator frame start wins
    transfers.delete();
    transfers.push_back(make_transfer(1, REG_OFFSET, 32'hABCD0100));
    transfers.push_back(make_transfer(1, REG_OFFSET, 32'h00007FFF));
    transfers.push_back(make_transfer(1, REG_ROLL, 32'h00012345));
    transfers.push_back(make_transfer(1, REG_ZOOM, 32'h00008000));
    transfers.push_back(make_transfer(1, REG_KEYSTONE, 32'hFFFF8001));
    transfers.push_back(make_transfer(0, REG_OFFSET, 0));
    ahb_run();
    foreach (transfers[i])
      check(!transfers[i].error, $sformatf("parameter transfer %0d: ERROR", i));
    check(transfers[5].rdata == 0, $sformatf("PARAM_OFFSET changed before a generator frame start: %h",
                                              transfers[5].rdata));
    fork
      drive_frames(0, 2);
      begin
        wait_video(0, EXPECT_LINE);
        read_parameters(16'h0FFF, 16'h2345, 16'h8000, 16'h8001, " after saturating writes");
        write_parameters(16'h8000, 0, 0, 0);
        wait_video(1, EXPECT_LINE);
        read_parameters(16'hEC00, 0, 0, 0, " after a saturating write");
        write_parameters(0, 0, 0, 0);
      end
    join
    check(relay.words_out > 1000, $sformatf("only %0d relay words", relay.words_out));
  endtask

  // Run selection

  string single_case;

  initial begin
    $timeformat(-9, 1, " ns", 14);
    if ($value$plusargs("case=%s", single_case))
      test_name = single_case;
    else if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("cases=%s", case_root));
    $display("%t run %s, core clock %0.3f ns", $realtime, test_name, core_period_ns);

    // Replay one case alone, or run the named test
    if (single_case != "")
      run_case(single_case);
    else
      case (test_name)
        "workload": test_workload();
        "hold": test_hold();
        "idle": test_idle();
        "reset_core": begin
          test_reset_core();
          ahb_reset_at_first_sof();
          core_reset_at_control_load();
          core_reset_at_run_write();
          core_reset_before_writes();
        end
        "reset_ahb": test_reset_ahb();
        "reset_fs": test_reset_fs();
        "access": test_access();
        "bank_conflict": run_case("bank_conflict");
        "geometry": begin
          run_case("bank_conflict");
          run_case("keystone");
          run_case("limits");
          run_case("limits_wide");
          run_case("line_zero");
          run_case("narrow");
          run_case("short_line");
        end
        "search": begin
          run_case("parallax_one_pass");
          run_case("parallax_3_passes");
          run_case("column_offsets");
          run_case("window_edges");
          run_case("keystone_fitted");
          run_case("acquire_identity");
          run_case("acquire_written_start");
          run_case("offset_beyond_reach");
          run_case("offset_limit");
          run_case("negative_products");
          run_case("search_overrun");
          run_case("selection_bound");
          run_case("wide_queue");
          run_case("tall_bands");
          run_case("wide_roll");
        end
        "hold_to_run": begin
          run_case("hold_to_run");
          run_case("write_meets_fit");
          test_search_done_at_frame_start();
        end
        "degenerate": begin
          run_case("fade_to_black");
          run_case("one_band_texture");
        end
        "keystone_lock": run_case("keystone_lock");
        default: fail($sformatf("unknown run %s", test_name));
      endcase
    repeat (10) @(posedge ahb_clk);
    finish_run();
  end

endmodule
