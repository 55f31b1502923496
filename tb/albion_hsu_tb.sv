`timescale 1ns/1ps

module albion_hsu_tb;

  // SIZES
  localparam int LINK_LINES = 65536;
  localparam int CONTENT_LINES = 65536;
  localparam int SEED_LINES = 16384;
  localparam int REG_LINES = 1024;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_RESETS = 256;
  localparam int EVENT_WORDS = 432;
  localparam int LANES = hsu_pkg::LANES;
  localparam int ROW_BEATS = 96 / LANES;
  localparam int EVENT_BEATS = 36 * ROW_BEATS;
  int latency_bound = 22;  // +latency_bound=N tightens it, to see the check fail
  localparam int HOLD_EDGES = 41;
  localparam real CFG_PERIOD = 10.0;
  localparam real CFG_FIRST_EDGE = 3.3;
  localparam real ACCESS_TIMEOUT = 10000.0;

  // register program operations
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_NEAR = 3;
  localparam int OP_CORE_TRIAL = 4;
  localparam int OP_CFG_READ = 5;
  localparam int OP_CFG_HELD = 6;
  localparam int OP_WAIT = 7;
  localparam int OP_LANES = 8;
  localparam int OP_CLEAR = 9;
  localparam int OP_CFG_CLEAR = 10;
  localparam int OP_CFG_TURN = 11;
  localparam int OP_CFG_SHORT = 12;
  localparam int OP_CFG_EARLY = 13;

  // counter clears
  localparam int CLEAR_EITHER = 4;        // raised after a core reset, either access edge
  localparam int CFG_RESET_FIRST = 0;
  localparam int CFG_RESET_LOST = 1;
  localparam int ACCESS_DELAY = 5;        // core edges after the second cfg edge that samples reg_req
  localparam int RESET_ACCESS = 45;       // access of a request pending across a core reset, from edge a
  localparam real SETUP_WINDOW = 0.1;     // ns after a cfg edge in which a core edge may miss the request

  // expected stream items
  localparam int ITEM_END = 0;
  localparam int ITEM_EVENT = 1;
  localparam int ITEM_BEAT = 2;
  localparam int ITEM_MARKER = 3;
  localparam int ITEM_RESTART = 4;

  // CLOCKS, RESETS AND PORTS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] link_valid = '0;
  logic [3:0] link_first = '0;
  logic [3:0] link_tag = '0;           // word 431 of a processed event, bench side only
  logic [127:0] link_data [4];
  int run_index [4];                   // content line of each link's word in a run
  logic [1:0] seed_valid;
  logic [57:0] seed_data;
  logic seed_last;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  albion_hsu dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .link0_valid (link_valid[0]),
    .link0_first (link_first[0]),
    .link0_data  (link_data[0]),
    .link1_valid (link_valid[1]),
    .link1_first (link_first[1]),
    .link1_data  (link_data[1]),
    .link2_valid (link_valid[2]),
    .link2_first (link_first[2]),
    .link2_data  (link_data[2]),
    .link3_valid (link_valid[3]),
    .link3_first (link_first[3]),
    .link3_data  (link_data[3]),
    .seed_valid  (seed_valid),
    .seed_data   (seed_data),
    .seed_last   (seed_last),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CASE FILES
  string test_name;
  string case_folder = "tests/cases";
  logic [127:0] link_program [LINK_LINES];
  logic [127:0] content [CONTENT_LINES];
  logic [127:0] expected [SEED_LINES];
  logic [255:0] reg_program [REG_LINES];

  // STATE
  int core_edge = 0;
  int cfg_edge = 0;
  int period_ps = 889;
  int errors = 0;
  bit verbose = 1'b0;
  bit finished = 1'b0;
  bit link_done = 1'b0;
  bit reg_done = 1'b0;
  int watchdog_edge = 1 << 30;
  int end_param = 0;

  // core reset history, in the order the resets were asserted
  int core_resets = 0;
  real core_assert_time [MAX_RESETS];
  real core_end_time [MAX_RESETS];
  int core_assert_edge = 1;
  int core_release_edge = -100;
  bit core_in_reset = 1'b1;
  bit core_started = 1'b0;

  // configuration reset tracking
  int cfg_release_edge = -100;
  bit cfg_window = 1'b1;

  // processed events, by the order of their read
  int events_known = 0;
  int header_item [MAX_EVENTS];
  int header_r0 [MAX_EVENTS];
  int header_d [MAX_EVENTS];
  bit header_first [MAX_EVENTS];
  int tag_count [4] = '{0, 0, 0, 0};
  int tags_seen [MAX_EVENTS];
  int last_word_edge [MAX_EVENTS];
  int read_start [MAX_EVENTS];
  bit read_start_known [MAX_EVENTS];
  int need [MAX_EVENTS];               // 0 either table, 1 old, 2 new
  int last_edge [MAX_EVENTS];
  int finish_step [MAX_EVENTS];
  int previous_end = -1;

  // expected stream position
  int item = 0;
  int beat_old = 0;
  int beat_new = 0;
  bit match_old = 1'b0;
  bit match_new = 1'b0;
  int max_latency = 0;
  int records_seen = 0;
  int events_seen = 0;
  int markers_seen = 0;
  int restarts_seen = 0;

  // register port
  real ack_rise_time = 0.0;
  int post_offsets_hit [41];
  int holds_checked = 0;
  int near_kinds [3] = '{0, 0, 0};
  int clears_checked = 0;
  int clear_outcomes [2] = '{0, 0};      // reads that allow two values, by the value read
  int abandoned_outcomes [2] = '{0, 0};  // abandoned requests read back unchanged, written
  real watch_from = 0.0;                 // reg_ack must stay low at the edges in this window
  real watch_until = 0.0;

  // short core resets
  int drain_edge = -10;                  // first edge that samples the reset, with two records an edge

  // HELPERS
  function automatic real core_time(input int edge_number);
    return (period_ps - period_ps / 2 + (edge_number - 1) * period_ps) / 1000.0;
  endfunction

  function automatic real cfg_time(input int index);
    return CFG_FIRST_EDGE + (index - 1) * CFG_PERIOD;
  endfunction

  function automatic int cfg_after(input real time_ns);
    int index;
    index = int'($floor((time_ns - CFG_FIRST_EDGE) / CFG_PERIOD)) + 1;
    if (index < 1) index = 1;
    while (cfg_time(index) <= time_ns) index++;
    return index;
  endfunction

  task automatic error(input string message);
    if (finished) return;
    errors++;
    $display("%0t ERROR %s", $realtime, message);
    if (errors >= 10 && !verbose) finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("max seed latency %0d edges, %0d records, %0d events, %0d markers, %0d restarts",
             max_latency, records_seen, events_seen, markers_seen, restarts_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_time(input real target);
    if ($realtime < target) #(target - $realtime);
  endtask

  function automatic int item_size(input int index);
    logic [127:0] line;
    line = expected[index];
    if (line[127:124] == ITEM_EVENT) return 1 + int'(line[55:40]) + (line[122] ? int'(line[39:24]) : 0);
    return 1;
  endfunction

  // LOAD
  task automatic load_file(input string kind, output bit ok);
    string path;
    int handle;
    path = {case_folder, "/", test_name, "_", kind, ".hex"};
    handle = $fopen(path, "r");
    ok = handle != 0;
    if (!ok) begin
      error({"missing case file ", path});
      return;
    end
    $fclose(handle);
    case (kind)
      "links": $readmemh(path, link_program);
      "content": $readmemh(path, content);
      "seeds": $readmemh(path, expected);
      default: $readmemh(path, reg_program);
    endcase
  endtask

  task automatic scan_expected();
    int index;
    int count;
    index = 0;
    while (expected[index][127:124] != ITEM_END) begin
      if (expected[index][127:124] > ITEM_RESTART || index >= SEED_LINES - 1) begin
        error($sformatf("expected stream line %0d unreadable", index));
        return;
      end
      if (expected[index][127:124] == ITEM_EVENT) begin
        count = int'(expected[index][119:104]);
        if (count != events_known || count >= MAX_EVENTS) begin
          error($sformatf("expected stream event %0d out of order", count));
          return;
        end
        header_item[count] = index;
        header_r0[count] = int'(expected[index][103:72]);
        header_d[count] = int'(expected[index][71:56]);
        header_first[count] = expected[index][121];
        events_known++;
      end
      index += item_size(index);
    end
    index = 0;
    while (reg_program[index][255:248] != OP_END) begin
      if (reg_program[index][255:248] > OP_CFG_EARLY || index >= REG_LINES - 1) begin
        error($sformatf("register program line %0d unreadable", index));
        return;
      end
      index++;
    end
    watchdog_edge = int'(reg_program[index][127:96]);
    end_param = int'(reg_program[index][15:0]);
  endtask

  // CLOCKS
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(CFG_FIRST_EDGE);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // CORE EDGE MONITOR
  // Inputs read here are the ones the design samples at this edge, and outputs are the ones
  // loaded at the previous edge.
  bit reset_previous = 1'b0;

  always @(posedge core_clk) begin
    int loaded;
    core_edge = core_edge + 1;
    loaded = core_edge - 1;

    if (!core_rst_n && reset_previous) begin
      core_assert_edge = core_edge;
      core_in_reset = 1'b1;
    end
    if (core_rst_n && !reset_previous) begin
      core_release_edge = core_edge;
      core_in_reset = 1'b0;
      core_end_time[core_resets - 1] = core_time(core_edge + 1);
    end
    reset_previous = core_rst_n;

    for (int link = 0; link < 4; link++) begin
      if (link_valid[link] && link_tag[link]) begin
        note_last_word(tag_count[link], core_edge);
        tag_count[link]++;
      end
    end

    if (!finished) check_seed_port(loaded);
    if (!finished && (loaded == drain_edge || loaded == drain_edge + 1) && seed_valid != 2'b11)
      error($sformatf("core reset sampled from edge %0d: seed_valid %b at edge %0d, not two records",
                      drain_edge, seed_valid, loaded));

    if (core_edge > watchdog_edge) begin
      error($sformatf("watchdog at core edge %0d", core_edge));
      finish_run();
    end
  end

  always @(negedge core_rst_n) begin
    if (core_resets < MAX_RESETS) begin
      core_assert_time[core_resets] = $realtime;
      core_end_time[core_resets] = 0.0;
      core_resets++;
    end
  end

  // READ SCHEDULE
  // Store word k is read in beat k, or at six lanes three words in every four beats.
  function automatic int read_beat(input int word);
    if (LANES == 6) return 4 * (word / 3) + word % 3;
    return word;
  endfunction

  task automatic note_last_word(input int index, input int edge_number);
    int start;
    if (index >= events_known) begin
      error($sformatf("tagged word beyond the %0d expected events", events_known));
      return;
    end
    if (edge_number > last_word_edge[index]) last_word_edge[index] = edge_number;
    tags_seen[index]++;
    if (tags_seen[index] < 4) return;
    start = last_word_edge[index] + 4 + 1;
    if (!header_first[index] && previous_end + 1 > start) start = previous_end + 1;
    read_start[index] = start + header_d[index];
    read_start_known[index] = 1'b1;
    previous_end = read_start[index] + EVENT_BEATS - 1;
    if (read_start[index] != header_r0[index])
      error($sformatf("event %0d: read start %0d from the link timing, the case expects %0d",
                      index, read_start[index], header_r0[index]));
  endtask

  function automatic int event_read_start(input int index);
    return read_start_known[index] ? read_start[index] : header_r0[index];
  endfunction

  // SEED PORT
  task automatic check_seed_port(input int loaded);
    if (!core_started) begin
      if (core_release_edge > 0 && loaded == core_release_edge + 2) begin
        core_started = 1'b1;
        check_restart(loaded);
      end
      return;
    end
    if (core_release_edge > core_assert_edge && loaded == core_release_edge + 2) begin
      check_restart(loaded);
      return;
    end
    if (seed_valid == 2'b10) begin
      error($sformatf("restart code at edge %0d outside the first edge after a core reset", loaded));
      return;
    end
    // the port may still show records for two edges after the reset input falls
    if (loaded >= core_assert_edge + 3 && (core_in_reset || loaded <= core_release_edge + 1)) begin
      if (seed_valid != 2'b00 || seed_last)
        error($sformatf("seed port active at edge %0d during a core reset", loaded));
      return;
    end
    if (seed_valid != 2'b00 || seed_last) take_beat(loaded);
  endtask

  task automatic check_restart(input int loaded);
    if (seed_valid != 2'b10 || seed_last || seed_data != '0)
      error($sformatf("edge %0d: restart marker missing after the core reset (valid %b last %b data %h)",
                      loaded, seed_valid, seed_last, seed_data));
    restarts_seen++;
    // everything still expected before this restart must be optional
    while (expected[item][127:124] != ITEM_RESTART) begin
      if (expected[item][127:124] == ITEM_END) begin
        error("core reset that the case does not expect");
        return;
      end
      if (!expected[item][123])
        error($sformatf("stream item %0d (%s) missing before the core reset at edge %0d", item,
                        expected[item][127:124] == ITEM_EVENT ? "event" : "marker", loaded));
      item += item_size(item);
      beat_old = 0;
      beat_new = 0;
    end
    item++;
    start_item();
  endtask

  task automatic start_item();
    beat_old = 0;
    beat_new = 0;
    match_old = 1'b1;
    match_new = expected[item][127:124] == ITEM_EVENT && expected[item][122];
  endtask

  function automatic bit beat_equal(input logic [127:0] line, input logic [1:0] valid,
                                    input logic [57:0] data, input logic last);
    if (line[127:124] != ITEM_BEAT || line[65:64] != valid || line[66] != last) return 1'b0;
    if (valid[0] && line[28:0] != data[28:0]) return 1'b0;
    if (valid[1] && line[57:29] != data[57:29]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string record_text(input logic [28:0] record);
    return $sformatf("(%0d,%0d,%0d)", record[5:0], record[12:6], record[28:13]);
  endfunction

  function automatic string beat_text(input logic [1:0] valid, input logic [57:0] data, input logic last);
    string text;
    text = "";
    if (valid[0]) text = {text, record_text(data[28:0])};
    if (valid[1]) text = {text, " ", record_text(data[57:29])};
    if (last) text = {text, " last"};
    if (text == "") text = "nothing";
    return text;
  endfunction

  task automatic take_beat(input int loaded);
    logic [127:0] header;
    int index;
    int n_old;
    int n_new;
    bit equal_old;
    bit equal_new;
    bit done_old;
    bit done_new;
    header = expected[item];
    if (seed_valid == 2'b10 || (seed_valid == 2'b00 && !seed_last)) return;
    if (verbose) $display("edge %0d: seed port %s", loaded, beat_text(seed_valid, seed_data, seed_last));
    if (header[127:124] == ITEM_MARKER) begin
      if (seed_valid != 2'b00 || !seed_last)
        error($sformatf("edge %0d: expected a dropped-event marker, got %s", loaded,
                        beat_text(seed_valid, seed_data, seed_last)));
      markers_seen++;
      item++;
      start_item();
      return;
    end
    if (header[127:124] != ITEM_EVENT) begin
      error($sformatf("edge %0d: unexpected seed output %s", loaded, beat_text(seed_valid, seed_data, seed_last)));
      return;
    end
    index = int'(header[119:104]);
    n_old = int'(header[55:40]);
    n_new = int'(header[39:24]);
    equal_old = match_old && beat_old < n_old &&
                beat_equal(expected[item + 1 + beat_old], seed_valid, seed_data, seed_last);
    equal_new = match_new && beat_new < n_new &&
                beat_equal(expected[item + 1 + n_old + beat_new], seed_valid, seed_data, seed_last);
    if (!equal_old && !equal_new) begin
      error($sformatf("edge %0d, event %0d beat %0d: got %s, expected %s", loaded, index, beat_old,
                      beat_text(seed_valid, seed_data, seed_last),
                      beat_old < n_old ? beat_text(expected[item + 1 + beat_old][65:64],
                                                   expected[item + 1 + beat_old][57:0],
                                                   expected[item + 1 + beat_old][66]) : "end of event"));
      // keep comparing beat by beat against the first alternative
      equal_old = 1'b1;
      equal_new = 1'b0;
    end
    match_old = equal_old;
    match_new = equal_new;
    beat_old++;
    beat_new++;

    // latency of each record against the read of the last word it depends on
    for (int slot = 0; slot < 2; slot++) begin
      if (seed_valid[slot]) begin
        int row;
        int phi;
        int word;
        int latency;
        row = int'(seed_data[29 * slot +: 6]);
        phi = int'(seed_data[29 * slot + 6 +: 7]);
        word = 12 * (row + 2 > 35 ? 35 : row + 2) + (phi + 7 > 95 ? 95 : phi + 7) / 8;
        latency = loaded - (event_read_start(index) + read_beat(word));
        if (latency > max_latency) max_latency = latency;
        if (latency > latency_bound || latency < 1)
          error($sformatf("event %0d: record (%0d,%0d) left %0d edges after the read of word %0d",
                          index, row, phi, latency, word));
        records_seen++;
      end
    end

    if (!seed_last) return;
    done_old = match_old && beat_old == n_old;
    done_new = match_new && beat_new == n_new;
    if (!done_old && !done_new && (match_old || match_new))
      error($sformatf("edge %0d: event %0d ended after %0d of %0d beats", loaded, index, beat_old, n_old));
    if (need[index] == 1 && !done_old && done_new)
      error($sformatf("event %0d used a table write whose request came after its read start", index));
    if (need[index] == 2 && !done_new && done_old)
      error($sformatf("event %0d missed a table write acknowledged before its read start", index));
    if (loaded > event_read_start(index) + EVENT_BEATS - 1 + latency_bound)
      error($sformatf("event %0d: seed_last at edge %0d, later than %0d edges after its last beat",
                      index, loaded, latency_bound));
    last_edge[index] = loaded;
    finish_step[index] = done_new && !done_old ? int'(header[11:0]) : int'(header[23:12]);
    events_seen++;
    item += item_size(item);
    start_item();
  endtask

  // LINK DRIVER
  task automatic drive_idle();
    for (int link = 0; link < 4; link++) begin
      link_valid[link] = 1'b0;
      link_first[link] = (core_edge + link) % 7 == 3;   // flags count only on valid words
      link_tag[link] = 1'b0;
      link_data[link] = {4{core_edge[7:0] ^ 8'h5a, 24'h0}};
    end
  endtask

  // Next edge of a run line: each link that sent a word sends the next word of its content.
  task automatic drive_next();
    for (int link = 0; link < 4; link++) begin
      if (link_valid[link]) begin
        run_index[link]++;
        link_first[link] = 1'b0;
        link_tag[link] = 1'b0;
        link_data[link] = content[run_index[link]];
      end
    end
  endtask

  task automatic drive_words(input logic [127:0] line);
    for (int link = 0; link < 4; link++) begin
      logic [23:0] field;
      int index;
      field = line[24 * link +: 24];
      if (field[23]) begin
        index = (int'(field[20:9]) * 4 + link) * EVENT_WORDS + int'(field[8:0]);
        run_index[link] = index;
        link_valid[link] = 1'b1;
        link_first[link] = field[22];
        link_tag[link] = field[21];
        link_data[link] = content[index];
      end else begin
        link_valid[link] = 1'b0;
        link_first[link] = 1'b0;
        link_tag[link] = 1'b0;
        link_data[link] = '0;
      end
    end
  endtask

  // A reset line may move the input by up to half a period after the falling clock edge, which
  // changes the pulse length but not the edges that sample it.
  task automatic drive_core_reset(input logic level, input logic [127:0] line);
    int delay_ps;
    real delay;
    delay_ps = int'(line[31:0]);
    delay = delay_ps / 1000.0;
    if (line[32]) drain_edge = core_edge + 1;
    if (delay == 0.0) begin
      core_rst_n = level;
      return;
    end
    fork
      begin
        #(delay);
        core_rst_n = level;
      end
    join_none
  endtask

  task automatic run_links();
    int pc;
    int idle;
    int run;
    logic [127:0] line;
    pc = 0;
    idle = 0;
    run = 0;
    forever begin
      // set the inputs that edge core_edge + 1 samples
      if (idle > 0) begin
        drive_idle();
        idle--;
      end else if (run > 0) begin
        drive_next();
        run--;
      end else begin
        line = link_program[pc];
        pc++;
        case (int'(line[127:120]))
          0: begin
            drive_idle();
            link_done = 1'b1;
            return;
          end
          1: drive_words(line);
          5: begin
            drive_words(line);
            run = int'(line[119:96]) - 1;
          end
          2: begin
            drive_idle();
            idle = int'(line[31:0]) - 1;
          end
          3: begin
            drive_core_reset(1'b0, line);
            continue;
          end
          4: begin
            drive_core_reset(1'b1, line);
            continue;
          end
          default: begin
            error($sformatf("link program line %0d unreadable", pc - 1));
            return;
          end
        endcase
      end
      @(negedge core_clk);
    end
  endtask

  // CONFIGURATION RESET MONITOR
  bit cfg_reset_previous = 1'b0;
  int cfg_assert_edge = 1;

  always @(posedge cfg_clk) begin
    int loaded;
    cfg_edge = cfg_edge + 1;
    loaded = cfg_edge - 1;
    if (!cfg_rst_n && cfg_reset_previous) cfg_assert_edge = cfg_edge;
    if (cfg_rst_n && !cfg_reset_previous) cfg_release_edge = cfg_edge;
    cfg_reset_previous = cfg_rst_n;
    if (cfg_assert_edge > 1 && loaded >= cfg_assert_edge + 2 &&
        (cfg_release_edge < cfg_assert_edge || loaded <= cfg_release_edge + 1) && reg_ack)
      error($sformatf("reg_ack high at configuration edge %0d during a configuration reset", loaded));
    if ($realtime > watch_from && $realtime <= watch_until && reg_ack)
      error($sformatf("reg_ack high at configuration edge %0d for a request abandoned by a configuration reset",
                      cfg_edge));
  end

  // REGISTER PORT PROTOCOL
  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (!cfg_window && !reg_req) error("reg_ack rose with no request");
  end

  always @(negedge reg_ack) begin
    if (!cfg_window && reg_req) error("reg_ack fell while the request was still high");
  end

  // REGISTER ACCESSES
  task automatic raise(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output real raised);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    raised = $realtime;
  endtask

  task automatic wait_ack(input real raised, output real acked, output logic [31:0] rdata, output bit ok);
    ok = 1'b0;
    while (!reg_ack) begin
      @(negedge cfg_clk);
      if ($realtime - raised > ACCESS_TIMEOUT) begin
        error($sformatf("no reg_ack for the request to %h raised at %0t", reg_addr, raised));
        return;
      end
    end
    acked = ack_rise_time;
    if (cfg_clk) @(negedge cfg_clk);
    rdata = reg_rdata;
    ok = 1'b1;
  endtask

  task automatic drop_request();
    real dropped;
    reg_req = 1'b0;
    dropped = $realtime;
    while (reg_ack) begin
      @(negedge cfg_clk);
      if ($realtime - dropped > ACCESS_TIMEOUT) begin
        error("reg_ack stays high after the request fell");
        return;
      end
    end
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output real raised, output real acked, output logic [31:0] rdata, output bit ok);
    raise(write, addr, wdata, raised);
    wait_ack(raised, acked, rdata, ok);
    if (ok) drop_request();
  endtask

  // Classify an access against a core reset that overlaps it: 0 none, 1 done before it,
  // 2 done after it, 3 acknowledged while the reset should have held it back.
  function automatic int reset_overlap(input real raised, input real acked);
    real window;
    window = 2.0 * CFG_PERIOD + 4.0 * period_ps / 1000.0;
    for (int index = core_resets - 1; index >= 1; index--) begin
      real asserted;
      real ended;
      asserted = core_assert_time[index];
      ended = core_end_time[index];
      if (asserted >= acked) continue;
      if (ended != 0.0 && ended <= raised) break;
      if (asserted > raised && acked <= asserted + window) return 1;
      if (ended != 0.0 && acked > ended) return 2;
      return 3;
    end
    return 0;
  endfunction

  task automatic check_value(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) error($sformatf("%s: read %h, expected %h", what, got, want));
  endtask

  task automatic check_either(input string what, input logic [31:0] got, input logic [31:0] first,
                              input logic [31:0] second);
    if (got === first) begin
      clear_outcomes[0]++;
      $display("%s reads %0d, the first of the two allowed values", what, got);
    end else if (got === second) begin
      clear_outcomes[1]++;
      $display("%s reads %0d, the second of the two allowed values", what, got);
    end else begin
      error($sformatf("%s: read %h, expected %h or %h", what, got, first, second));
    end
  endtask

  task automatic wait_trigger(input logic [255:0] op);
    int trigger;
    int cfg_index;
    real target;
    trigger = int'(op[127:96]);
    cfg_index = int'(op[95:64]);
    if (trigger > 0) begin
      target = core_time(trigger) + 0.1;
      // keep clear of a configuration edge, where the sampled value would be a race
      if (cfg_time(cfg_after(target - 0.2)) < target + 0.1) target = target + 0.2;
      wait_time(target);
    end
    if (cfg_index > 0) wait_time(cfg_time(cfg_index) - CFG_PERIOD / 2.0);
    else if (!op[243]) @(negedge cfg_clk);
  endtask

  task automatic plain_access(input logic [255:0] op);
    int kind;
    logic [15:0] addr;
    logic [31:0] rdata;
    logic [31:0] want;
    real raised;
    real acked;
    bit ok;
    int overlap;
    kind = int'(op[255:248]);
    addr = op[239:224];
    wait_trigger(op);
    access(kind == OP_WRITE, addr, op[223:192], raised, acked, rdata, ok);
    if (!ok) return;
    overlap = reset_overlap(raised, acked);
    if (overlap == 3) error($sformatf("access to %h acknowledged during a core reset", addr));
    want = overlap == 2 ? op[159:128] : op[191:160];
    if (op[240] && op[245]) check_either($sformatf("register %h", addr), rdata, op[191:160], op[159:128]);
    else if (op[240]) check_value($sformatf("register %h", addr), rdata, want);
    if (int'(op[63:32]) > 0 && acked >= core_time(int'(op[63:32])))
      error($sformatf("access to %h acknowledged after core edge %0d, later than the case allows",
                      addr, int'(op[63:32])));
    if (kind == OP_LANES) begin
      $display("FIGURE lanes %0d", rdata);
      if (rdata != LANES) error($sformatf("CONFIG reads %0d, the design is built with %0d lanes", rdata, LANES));
    end
  endtask

  task automatic near_write(input logic [255:0] op);
    int index;
    int r0;
    int offset;
    logic [31:0] rdata;
    real raised;
    real acked;
    real sampled;
    bit ok;
    index = int'(op[31:16]);
    wait_trigger(op);
    r0 = event_read_start(index);
    access(1'b1, op[239:224], op[223:192], raised, acked, rdata, ok);
    if (!ok) return;
    check_value($sformatf("table write %h", op[239:224]), rdata, op[191:160]);
    sampled = cfg_time(cfg_after(raised));
    if (acked < core_time(r0)) need[index] = 2;
    else if (raised > core_time(r0)) need[index] = 1;
    near_kinds[need[index]]++;
    if (verbose)
      $display("table write %h for event %0d: raised %0t, acknowledged %0t, read start at %0t (planned offset %0d)",
               op[239:224], index, raised, acked, core_time(r0), $signed(op[15:0]));
    if (raised > core_time(r0)) begin
      offset = int'($floor((sampled - core_time(r0)) / (period_ps / 1000.0)));
      if (offset >= 0 && offset <= 40) post_offsets_hit[offset]++;
      // Such a request reaches the core inside the hold, so it is carried out at R_0 + 41 and its
      // acknowledge needs two configuration edges after that to cross back.
      if (sampled <= core_time(r0 + 36)) begin
        holds_checked++;
        if (acked < cfg_time(cfg_after(core_time(r0 + HOLD_EDGES))) + CFG_PERIOD)
          error($sformatf("event %0d: write sampled %0d edges after the read start acknowledged too early for the hold",
                          index, offset));
      end
    end
  endtask

  task automatic pulse_core_reset(input int delay, input int length);
    repeat (delay) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic core_trial(input logic [255:0] op);
    bit write;
    logic [15:0] addr;
    logic [31:0] rdata;
    real raised;
    real acked;
    bit ok;
    int overlap;
    write = op[242];
    addr = op[239:224];
    wait_trigger(op);
    @(negedge core_clk);
    raise(write, addr, op[223:192], raised);
    fork
      pulse_core_reset(int'(op[15:0]), op[31:16] == '0 ? 40 : int'(op[31:16]));
    join_none
    wait_ack(raised, acked, rdata, ok);
    if (!ok) return;
    drop_request();
    wait fork;
    while (core_edge < core_release_edge + 4) @(negedge core_clk);
    overlap = reset_overlap(raised, acked);
    if (verbose)
      $display("core reset trial, %s delay %0d length %0d: raised %0t, acknowledged %0t, class %0d",
               write ? "write" : "read", op[15:0], op[31:16], raised, acked, overlap);
    if (overlap == 3) begin
      error($sformatf("trial delay %0d: access to %h acknowledged during the core reset", op[15:0], addr));
      return;
    end
    if (write) begin
      check_value($sformatf("trial delay %0d write", op[15:0]), rdata, op[159:128]);
      access(1'b0, addr, '0, raised, acked, rdata, ok);
      if (ok) check_value($sformatf("trial delay %0d read back (%s)", op[15:0],
                                    overlap == 2 ? "write after the reset" : "write before the reset"),
                          rdata, overlap == 2 ? op[159:128] : op[191:160]);
    end else begin
      check_value($sformatf("trial delay %0d read (%s)", op[15:0], overlap == 2 ? "after" : "before"),
                  rdata, overlap == 2 ? op[159:128] : op[191:160]);
    end
  endtask

  task automatic cfg_reset_pulse(input int cycles);
    // the controller is reset too and drops its request
    cfg_window = 1'b1;
    cfg_rst_n = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic after_cfg_reset(input logic [15:0] addr, input logic [31:0] want, input string what);
    logic [31:0] rdata;
    real raised;
    real acked;
    bit ok;
    // raise in time for edge a + 2
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_window = 1'b0;
    access(1'b0, addr, '0, raised, acked, rdata, ok);
    if (ok) check_value(what, rdata, want);
  endtask

  task automatic cfg_read(input logic [255:0] op);
    real raised;
    wait_trigger(op);
    raise(1'b0, op[239:224], '0, raised);
    repeat (int'(op[15:0])) @(negedge cfg_clk);
    reg_req = 1'b0;
    cfg_reset_pulse(3);
    after_cfg_reset(op[239:224], op[191:160], "first read after a configuration reset");
  endtask

  task automatic cfg_held(input logic [255:0] op);
    int first;
    int chosen;
    int cfg_index;
    real start;
    real raised;
    first = int'(op[31:16]);
    chosen = -1;
    wait_trigger(op);
    for (int index = first; index < first + int'(op[15:0]) && index < events_known; index++) begin
      start = core_time(event_read_start(index));
      if ($realtime > start - 1.0) continue;
      cfg_index = cfg_after(start + 1.5);
      if (cfg_time(cfg_index) - start <= 6.5) begin
        chosen = index;
        break;
      end
    end
    if (chosen < 0) begin
      error("no event read start with a usable configuration clock phase");
      return;
    end
    wait_time(start + 0.3);
    raise(1'b1, op[239:224], op[223:192], raised);
    wait_time(cfg_time(cfg_index) - 1.0);
    cfg_window = 1'b1;
    cfg_rst_n = 1'b0;

    // The port takes a request only with reg_req still high in the edge after the first that samples
    // it, so the request stays up past that edge for the core to hold the write.
    wait_time(cfg_time(cfg_index + 1) + 1.0);
    reg_req = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    $display("held write at event %0d read start %0d, configuration reset before edge %0d", chosen,
             event_read_start(chosen), cfg_index);
    after_cfg_reset(op[239:224], op[191:160], "held write cancelled by the configuration reset");
  endtask

  // COUNTER CLEARS
  function automatic int first_core_after(input real time_ns);
    int edge_number;
    edge_number = int'($floor((time_ns - core_time(1)) / (period_ps / 1000.0))) + 1;
    if (edge_number < 1) edge_number = 1;
    while (core_time(edge_number) <= time_ns) edge_number++;
    return edge_number;
  endfunction

  // The access comes at the fifth core edge after the second configuration edge that samples the
  // request. A core edge just after that configuration edge may miss it, so such a phase is refused.
  function automatic int normal_access(input real raised, output bit clear_phase);
    real second;
    int next_edge;
    second = cfg_time(cfg_after(raised)) + CFG_PERIOD;
    next_edge = first_core_after(second);
    clear_phase = core_time(next_edge) - second >= SETUP_WINDOW;
    return next_edge + ACCESS_DELAY - 1;
  endfunction

  // Pending across a core reset or repeated after it, then held back by a read start
  function automatic int rule_access(input int access_edge, input int reset_class);
    if (core_release_edge > core_assert_edge && core_assert_edge + 2 <= access_edge &&
        access_edge < core_release_edge + RESET_ACCESS)
      access_edge = core_release_edge + RESET_ACCESS;
    else if (reset_class == 2)
      access_edge = core_release_edge + RESET_ACCESS;
    for (int index = 0; index < events_known; index++) begin
      int r0;
      r0 = event_read_start(index);
      if (r0 <= access_edge && access_edge < r0 + HOLD_EDGES) access_edge = r0 + HOLD_EDGES;
    end
    return access_edge;
  endfunction

  task automatic check_on_time(input int cfg_index, input logic [15:0] addr);
    if ($realtime > cfg_time(cfg_index) - CFG_PERIOD / 2.0)
      error($sformatf("request to %h planned for configuration edge %0d raised late, at %0t", addr, cfg_index,
                      $realtime));
  endtask

  task automatic check_access(input logic [255:0] op, input real raised, input real acked, input int reset_class,
                              input bit either);
    int access_edge;
    int planned;
    bit clear_phase;
    planned = int'(op[63:32]);
    access_edge = normal_access(raised, clear_phase);
    if (!clear_phase)
      error($sformatf("clear of %h raised at %0t reaches the core in the synchronizer setup window", op[239:224],
                      raised));
    if (!either) access_edge = rule_access(access_edge, reset_class);
    clears_checked++;
    if (verbose)
      $display("clear of %h raised at %0t, acknowledged at %0t, access at core edge %0d, reset class %0d",
               op[239:224], raised, acked, access_edge, reset_class);
    if (access_edge != planned)
      error($sformatf("clear of %h: the interface note puts the access at core edge %0d, the case at %0d",
                      op[239:224], access_edge, planned));
  endtask

  task automatic counter_clear(input logic [255:0] op);
    logic [15:0] addr;
    logic [31:0] rdata;
    real raised;
    real acked;
    bit ok;
    int reset_class;
    addr = op[239:224];
    check_on_time(int'(op[95:64]), addr);
    wait_trigger(op);
    access(1'b1, addr, op[223:192], raised, acked, rdata, ok);
    if (!ok) return;
    check_value($sformatf("clear of %h", addr), rdata, op[191:160]);
    reset_class = reset_overlap(raised, acked);
    if (reset_class != int'(op[1:0]))
      error($sformatf("clear of %h raised at %0t, acknowledged at %0t: reset class %0d, the case plans %0d", addr,
                      raised, acked, reset_class, op[1:0]));
    check_access(op, raised, acked, reset_class, op[2]);
  endtask

  // Either the clear is the first access after a configuration reset, or the reset comes while
  // the clear is in flight and the counter may or may not have been cleared.
  task automatic cfg_clear(input logic [255:0] op);
    logic [15:0] addr;
    logic [31:0] rdata;
    real raised;
    real acked;
    real released;
    bit ok;
    int mode;
    int delay;
    int cfg_index;
    addr = op[239:224];
    mode = int'(op[15:8]);
    delay = int'(op[7:0]);
    cfg_index = int'(op[95:64]);
    check_on_time(cfg_index, addr);
    wait_trigger(op);
    if (mode == CFG_RESET_FIRST) begin
      cfg_window = 1'b1;
      cfg_rst_n = 1'b0;
      wait_time(cfg_time(cfg_index + 3) - CFG_PERIOD / 2.0);
      cfg_rst_n = 1'b1;
      wait_time(cfg_time(cfg_index + 5) - CFG_PERIOD / 2.0);
      cfg_window = 1'b0;
      access(1'b1, addr, op[223:192], raised, acked, rdata, ok);
      if (!ok) return;
      check_value($sformatf("clear of %h after a configuration reset", addr), rdata, '0);
      check_access(op, raised, acked, reset_overlap(raised, acked), 1'b0);
      return;
    end
    raise(1'b1, addr, op[223:192], raised);
    wait_time(cfg_time(cfg_index + delay) - CFG_PERIOD / 2.0);
    if (reg_ack || ack_rise_time > raised) begin
      error($sformatf("clear of %h acknowledged before the configuration reset %0d edges after it", addr, delay));
      return;
    end
    cfg_window = 1'b1;
    reg_req = 1'b0;
    cfg_rst_n = 1'b0;
    wait_time(cfg_time(cfg_index + delay + 3) - CFG_PERIOD / 2.0);
    cfg_rst_n = 1'b1;
    released = $realtime;
    wait_time(cfg_time(cfg_index + delay + 5) - CFG_PERIOD / 2.0);
    if (reg_ack || ack_rise_time > raised)
      error($sformatf("reg_ack rose for the clear of %h abandoned by the configuration reset", addr));
    cfg_window = 1'b0;
    access(1'b0, addr, '0, raised, acked, rdata, ok);
    if (ok) check_either($sformatf("%h after a clear lost to a configuration reset %0d edges after it", addr, delay),
                         rdata, op[191:160], op[159:128]);
  endtask

  // ABANDONED REQUESTS
  // The controller is reset with the block, so it lowers reg_req as the reset input falls. The trial
  // then reads back the abandoned request's address, which must hold the old value or the written one.
  task automatic abandoned_read(input logic [255:0] op, input string what);
    logic [31:0] rdata;
    real raised;
    real acked;
    bit ok;
    access(1'b0, op[239:224], '0, raised, acked, rdata, ok);
    if (!ok) return;
    if (rdata === op[191:160]) abandoned_outcomes[0]++;
    else if (rdata === op[159:128]) abandoned_outcomes[1]++;
    else error($sformatf("%s: %h reads %h, expected %h or %h", what, op[239:224], rdata, op[191:160], op[159:128]));
  endtask

  function automatic real tenths_to_ns(input logic [7:0] tenths);
    return tenths / 10.0;
  endfunction

  // Reset in the cycle after edge e0, the first that samples the request. The bus turns to another
  // address and data as reg_req falls, and must not be taken as a request.
  task automatic cfg_turn(input logic [255:0] op);
    int first;
    real fall;
    real rise;
    real raised;
    string what;
    first = int'(op[95:64]);
    check_on_time(first, op[239:224]);
    wait_trigger(op);
    raise(op[242], op[239:224], op[223:192], raised);
    fall = cfg_time(first) + tenths_to_ns(op[7:0]);
    rise = fall + CFG_PERIOD + tenths_to_ns(op[15:8]);
    what = $sformatf("%s of %h abandoned %0.1f ns after edge e0, reset for %0.1f ns", op[242] ? "write" : "read",
                     op[239:224], fall - cfg_time(first), rise - fall);
    wait_time(fall);
    watch_from = fall;
    watch_until = cfg_time(cfg_after(rise) + 2) + 1.0;
    cfg_window = 1'b1;
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b1;
    reg_addr = op[31:16];
    reg_wdata = op[63:32];
    wait_time(rise);
    cfg_rst_n = 1'b1;

    // read back from edge a + 2
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_window = 1'b0;
    if (verbose) $display("%s", what);
    abandoned_read(op, what);
  endtask

  // Write A, first sampled at edge e0, and the fall of a reset tenths of ns after e0 + 4 as op gives them
  task automatic raise_write_a(input logic [255:0] op, output int first, output real fall, output real raised);
    first = int'(op[95:64]);
    check_on_time(first, op[239:224]);
    wait_trigger(op);
    raise(1'b1, op[239:224], op[223:192], raised);
    fall = cfg_time(first + 4) + tenths_to_ns(op[7:0]);
  endtask

  // The reset falls and the controller lowers reg_req; reg_ack must then be low at every edge up to watch_end.
  task automatic abandon_write_a(input real fall, input real watch_end);
    wait_time(fall);
    watch_from = fall;
    watch_until = watch_end;
    cfg_window = 1'b1;
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
  endtask

  // Reset from between edges e0 + 4 and e0 + 5 to before e0 + 6, which is then edge a, so write A is
  // abandoned just before its acknowledge. The controller samples reg_ack low at edge a and raises
  // write B, whose acknowledge must come from its own access, first sampled at a + 2.
  task automatic cfg_short(input logic [255:0] op);
    int first;
    int edge_a;
    real fall;
    real rise;
    real raised;
    real acked;
    logic [31:0] rdata;
    bit ok;
    string what;
    raise_write_a(op, first, fall, raised);
    rise = fall + CFG_PERIOD + tenths_to_ns(op[15:8]);
    edge_a = cfg_after(rise);
    what = $sformatf("write A to %h abandoned %0.1f ns after edge e0 + 4, reset for %0.1f ns", op[239:224],
                     fall - cfg_time(first + 4), rise - fall);
    if (edge_a != first + 6) begin
      error($sformatf("%s: edge a is e0 + %0d, the case plans e0 + 6", what, edge_a - first));
      return;
    end
    abandon_write_a(fall, cfg_time(edge_a + 8) + 1.0);
    wait_time(rise);
    cfg_rst_n = 1'b1;

    wait_time(cfg_time(edge_a) + CFG_PERIOD / 2.0);
    cfg_window = 1'b0;
    if (verbose) $display("%s", what);
    access(1'b1, op[31:16], op[63:32], raised, acked, rdata, ok);
    if (!ok) return;
    if (acked < cfg_time(edge_a + 8) - 1.0)
      error($sformatf("%s: write B to %h acknowledged at %0t, before its own access", what, op[31:16], acked));
    check_value($sformatf("%s: write B to %h", what, op[31:16]), rdata, op[63:32]);
    abandoned_read(op, what);
  endtask

  // Reset falling between edges e0 + 4 and e0 + 5, two periods long or more, so write A is abandoned
  // before its acknowledge, which was due after e0 + 6. The controller raises write B 0.3 to 3 ns
  // after e0 + 5, with the reset input still low, and samples reg_ack at every edge. B's acknowledge
  // must come from its own access, taken after the reset.
  task automatic cfg_early(input logic [255:0] op);
    int first;
    int release_edge;
    real fall;
    real rise;
    real raised;
    real acked;
    logic [31:0] rdata;
    logic [31:0] data;
    bit ok;
    string what;
    raise_write_a(op, first, fall, raised);
    rise = fall + op[15:8] / 2.0;
    release_edge = cfg_after(rise);
    data = {16'h0000, op[47:32]};
    what = $sformatf("write A to %h abandoned %0.1f ns after edge e0 + 4, reset for %0.1f ns, write B raised %0.1f ns after e0 + 5",
                     op[239:224], fall - cfg_time(first + 4), rise - fall, op[63:48] / 10.0);
    if (fall >= cfg_time(first + 5) || rise <= cfg_time(first + 6)) begin
      error($sformatf("%s: the reset misses the cycle before e0 + 5 or ends before e0 + 6", what));
      return;
    end
    abandon_write_a(fall, cfg_time(release_edge + 8) + 1.0);
    fork
      begin
        wait_time(rise);
        cfg_rst_n = 1'b1;
        wait_time(cfg_time(release_edge) + CFG_PERIOD / 2.0);
        cfg_window = 1'b0;
      end
    join_none
    wait_time(cfg_time(first + 5) + op[63:48] / 10.0);
    if (verbose) $display("%s", what);
    raise(1'b1, op[31:16], data, raised);
    wait_ack(raised, acked, rdata, ok);
    if (!ok) return;
    if (acked < cfg_time(release_edge + 8) - 1.0)
      error($sformatf("%s: write B to %h acknowledged at %0t, before its own access", what, op[31:16], acked));
    check_value($sformatf("%s: write B to %h", what, op[31:16]), rdata, data);
    drop_request();
    if ($realtime < cfg_time(release_edge) + CFG_PERIOD / 2.0) wait_time(cfg_time(release_edge) + CFG_PERIOD / 2.0);
    abandoned_read(op, what);
  endtask

  task automatic run_registers();
    int pc;
    logic [255:0] op;
    // first request sampled at edge a + 2 of the configuration reset
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_window = 1'b0;
    pc = 0;
    forever begin
      op = reg_program[pc];
      pc++;
      case (int'(op[255:248]))
        OP_END: begin
          reg_done = 1'b1;
          return;
        end
        OP_WRITE, OP_READ, OP_LANES: plain_access(op);
        OP_NEAR: near_write(op);
        OP_CORE_TRIAL: core_trial(op);
        OP_CFG_READ: cfg_read(op);
        OP_CFG_HELD: cfg_held(op);
        OP_WAIT: wait_trigger(op);
        OP_CLEAR: counter_clear(op);
        OP_CFG_CLEAR: cfg_clear(op);
        OP_CFG_TURN: cfg_turn(op);
        OP_CFG_SHORT: cfg_short(op);
        OP_CFG_EARLY: cfg_early(op);
        default: begin
          error($sformatf("register program line %0d unreadable", pc - 1));
          return;
        end
      endcase
    end
  endtask

  // MAIN
  initial begin
    bit ok;
    bit all_ok;
    for (int link = 0; link < 4; link++) link_data[link] = '0;
    for (int index = 0; index < MAX_EVENTS; index++) begin
      tags_seen[index] = 0;
      last_word_edge[index] = 0;
      read_start[index] = 0;
      read_start_known[index] = 1'b0;
      need[index] = 0;
      last_edge[index] = 0;
      finish_step[index] = 0;
    end
    for (int index = 0; index < 41; index++) post_offsets_hit[index] = 0;
    core_assert_time[0] = 0.0;
    core_end_time[0] = 0.0;
    core_resets = 1;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("latency_bound=%d", latency_bound));
    if (LANES != 6 && LANES != 8) error($sformatf("no read schedule for %0d lanes", LANES));
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    all_ok = 1'b1;
    load_file("links", ok);
    all_ok &= ok;
    load_file("content", ok);
    all_ok &= ok;
    load_file("seeds", ok);
    all_ok &= ok;
    load_file("regs", ok);
    all_ok &= ok;
    if (all_ok) scan_expected();
    if (!all_ok || errors > 0) begin
      finish_run();
    end else begin
      start_item();
      $display("test %s: %0d processed events expected", test_name, events_known);
      fork
        run_links();
        run_registers();
      join_none
      wait (link_done && reg_done);
      while (expected[item][127:124] != ITEM_END && core_edge < watchdog_edge) @(negedge core_clk);
      repeat (300) @(negedge core_clk);
      if (expected[item][127:124] != ITEM_END)
        error($sformatf("seed stream stopped at item %0d of the case", item));
      report_figures();
      finish_run();
    end
  end

  task automatic report_figures();
    int hit;
    int event_cycles;
    if (end_param[0] && events_known >= 2) begin
      event_cycles = (last_edge[events_known - 1] - finish_step[events_known - 1] - last_edge[0] + finish_step[0]
                      + (events_known - 1) / 2) / (events_known - 1);
      $display("FIGURE event_cycles %0d", event_cycles);
      if (event_cycles != EVENT_BEATS)
        error($sformatf("events back to back take %0d edges each, the read schedule gives %0d",
                        event_cycles, EVENT_BEATS));
    end
    hit = 0;
    for (int index = 0; index < 41; index++) if (post_offsets_hit[index] > 0) hit++;
    if (clears_checked > 0 || clear_outcomes[0] + clear_outcomes[1] > 0)
      $display("counter clears: %0d access edges checked, %0d reads of the first allowed value, %0d of the second",
               clears_checked, clear_outcomes[0], clear_outcomes[1]);
    if (abandoned_outcomes[0] + abandoned_outcomes[1] > 0)
      $display("requests abandoned by a configuration reset: %0d read back unchanged, %0d written",
               abandoned_outcomes[0], abandoned_outcomes[1]);
    if (near_kinds[0] + near_kinds[1] + near_kinds[2] > 0)
      $display("table writes near a read start: %0d after it, %0d acknowledged before it, %0d either; %0d of the 41 offsets, %0d hold checks",
               near_kinds[1], near_kinds[2], near_kinds[0], hit, holds_checked);
  endtask

endmodule
