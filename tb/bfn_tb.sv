`timescale 1ns/1ps

module bfn_tb;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_MBIST = 12'h00C;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h010;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h014;
  localparam logic [11:0] ADDR_MALFORMED_COUNT = 12'h018;
  localparam logic [11:0] ADDR_REFUSED_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_DRAIN_DROP_COUNT = 12'h020;
  localparam logic [11:0] ADDR_SCALING = 12'h040;
  localparam logic [11:0] ADDR_MAP = 12'h044;
  localparam logic [11:0] ADDR_LEVEL = 12'h080;
  localparam logic [11:0] ADDR_WEIGHT = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h4246_4E13;

  // case data sizes
  localparam int MAX_FRAMES = 16;
  localparam int MAX_TABLES = 8;
  localparam int MAX_CONFIGS = 16;
  localparam int MAX_JOBS = 80;
  localparam int CONFIG_WORDS = 18;
  localparam int MAX_SCOREBOARD = 192;

  // expected outcome of an access
  localparam int EXPECT_OK = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  // stream commands
  localparam int STREAM_GOOD = 0;
  localparam int STREAM_EARLY_TLAST = 1;
  localparam int STREAM_NO_TUSER = 2;
  localparam int STREAM_NO_TLAST = 3;
  localparam int STREAM_PARTIAL = 4;
  localparam int STREAM_TUSER_TLAST = 5;
  localparam int STREAM_IDLE = 6;
  localparam int STREAM_STEPPED = 7;
  localparam int STREAM_REST = 8;

  // receiver states of the bench's model
  localparam int RX_WAITING = 0;
  localparam int RX_FRAME = 1;
  localparam int RX_IGNORING = 2;
  localparam int RX_REFUSING = 3;

  // ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_ONE_IN_16 = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_CREDIT = 4;

  // scoreboard modes
  localparam int SB_STRICT = 0;
  localparam int SB_DROPS = 1;
  localparam int SB_CLOSED = 2;

  // Inputs change 1 ns after the edge that launches them, as from registers outside the block, so that no
  // input races a clock through the block's clock multiplexers in a simulation without delays.
  localparam real INPUT_DELAY_NS = 1.0;

  // clocks
  real clk_period_ns = 7.518;
  real pclk_half_ns = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  bit clk_enable = 1'b1;
  bit pclk_enable = 1'b1;
  bit scan_clk_enable = 1'b0;
  longint cycle = 0;
  longint pclk_count = 0;

  // design inputs
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [23:0] elem_tdata = '0;
  logic elem_tvalid = 1'b0;
  logic elem_tuser = 1'b0;
  logic elem_tlast = 1'b0;
  logic [7:0] beam_tready = '0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // values for the inputs after the next edge
  logic [23:0] next_elem_tdata = '0;
  logic next_elem_tvalid = 1'b0;
  logic next_elem_tuser = 1'b0;
  logic next_elem_tlast = 1'b0;
  logic [7:0] next_beam_tready = '0;
  logic [11:0] next_apb_paddr = '0;
  logic next_apb_psel = 1'b0;
  logic next_apb_penable = 1'b0;
  logic next_apb_pwrite = 1'b0;
  logic [31:0] next_apb_pwdata = '0;

  // design outputs
  logic [255:0] beam_tdata;
  logic [47:0] beam_tuser;
  logic [7:0] beam_tvalid;
  logic [7:0] beam_tlast;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  bfn dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .elem_tdata(elem_tdata),
    .elem_tvalid(elem_tvalid),
    .elem_tuser(elem_tuser),
    .elem_tlast(elem_tlast),
    .beam_tdata(beam_tdata),
    .beam_tuser(beam_tuser),
    .beam_tvalid(beam_tvalid),
    .beam_tlast(beam_tlast),
    .beam_tready(beam_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [31:0] counts [0:3];
  logic [23:0] samples [0:MAX_FRAMES*1024-1];
  logic [31:0] weights [0:MAX_TABLES*256-1];
  logic [31:0] configs [0:MAX_CONFIGS*CONFIG_WORDS-1];
  logic [31:0] jobs [0:MAX_JOBS*4-1];
  logic [31:0] beams [0:MAX_JOBS*512-1];
  int frame_total = 0;
  int table_total = 0;
  int config_total = 0;
  int job_total = 0;

  // run control
  string test_name = "";
  int errors = 0;
  real deadline_ns = 3.0e6;

  // register model
  logic [31:0] shadow_scaling = '0;
  logic [31:0] shadow_map = '0;
  logic [31:0] shadow_level [0:15];
  logic [31:0] macro_word [0:511];
  bit macro_known [0:511];
  bit active_macro = 1'b0;
  bit config_valid = 1'b0;
  bit commit_pending = 1'b0;
  bit pending_swap = 1'b0;
  int committed_config = -1;
  bit mbist_running = 1'b0;
  bit mbist_done = 1'b0;
  bit core_in_reset = 1'b1;
  bit core_release_window = 1'b0;
  // STATUS bits 12 to 8
  bit [4:0] sticky = '0;
  int model_frames = 0;
  int model_starts = 0;
  int model_malformed = 0;
  int model_refused = 0;
  int model_drops = 0;
  longint pending_change_cycle = -1000;

  // receiver model
  int rx_state = RX_WAITING;
  int rx_count = 0;
  int rx_frame = 0;
  int rx_config = -1;
  int rx_table = -1;
  logic [63:0] rx_zero_subchannels = '0;
  int frames_started = 0;
  int beats_driven = 0;
  longint rx_blind_through = 0;

  // stream driver
  typedef struct packed {
    int kind;
    int frame;
    int cut;
    int pause_at;
    int pause_length;
    int gap_percent;
    logic [63:0] zero_subchannels;
  } stream_command_t;
  stream_command_t stream_queue [$];
  bit stream_busy = 1'b0;
  bit stream_abort = 1'b0;
  int stream_steps = 0;

  // ready drivers
  int ready_mode [0:7];
  int ready_phase [0:7];
  int ready_percent = 100;
  int credit_slot [0:7];
  int credit_cap [0:7];
  int credits [0:7];
  int credits_idle [0:7];
  int burst_size [0:7];
  bit bursting [0:7];
  logic [31:0] sink_random = 32'h1;

  // scoreboard
  int sb_count = 0;
  int sb_job [0:MAX_SCOREBOARD-1];
  int sb_mode [0:MAX_SCOREBOARD-1];
  logic [63:0] sb_zero_subchannels [0:MAX_SCOREBOARD-1];
  longint sb_last_sample [0:MAX_SCOREBOARD-1];
  longint sb_done_cycle [0:MAX_SCOREBOARD-1];
  int sb_ports_done [0:MAX_SCOREBOARD-1];
  bit sb_delivered [0:MAX_SCOREBOARD*512-1];
  longint sb_load [0:MAX_SCOREBOARD*512-1];
  int sb_mode_next = SB_STRICT;
  int port_frame [0:7];
  int port_sub [0:7];
  longint worst_latency = 0;
  // a window of cycles in which one port is never ready, whatever its mode (run_sink_stop)
  int stop_port = 0;
  longint stop_from = -1;
  longint stop_to = -1;
  longint last_checked_load = -1;
  int transfers_seen = 0;

  // port monitor state
  bit monitor_valid [0:7];
  bit monitor_ready [0:7];
  logic [31:0] monitor_data [0:7];
  logic [5:0] monitor_user [0:7];
  bit monitor_last [0:7];
  longint monitor_fresh [0:7];

  // APB requests
  localparam int REQUEST_RAW = 0;
  localparam int REQUEST_WRITE = 1;
  localparam int REQUEST_READ = 2;
  bit apb_abort_on_reset = 1'b1;
  bit request_pending = 1'b0;
  int request_kind = REQUEST_RAW;
  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] reply_data = '0;
  bit reply_error = 1'b0;
  bit reply_aborted = 1'b0;
  bit reply_taken = 1'b0;
  int reply_waits = 0;

  // scan slots; the counter starts at 2 so that the first counted edge is slot 3
  int scan_slot = 2;
  bit scan_shift_cycle = 1'b0;
  bit scan_edge_shift = 1'b0;
  logic [3:0] scan_groups = '0;
  realtime scan_edge_ns = 0.0;
  bit slot_check = 1'b0;
  int shift_changes [0:3] = '{0, 0, 0, 0};
  int capture_changes [0:3] = '{0, 0, 0, 0};

  // reporting

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL [%0t] %s: %s", $time, test_name, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  task automatic finish_run();
    $display("run %s: %0d clk cycles, %0d transfers checked, %0d errors", test_name, cycle, transfers_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // clocks

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns))
      $display("clk period %0.3f ns", clk_period_ns);
    forever begin
      #(clk_period_ns / 2.0);
      clk = clk_enable ? ~clk : 1'b0;
    end
  end

  // In the runs that time STATUS accesses, six pclk half periods start again from a clk edge every eight clk
  // cycles. Periods are rounded to the picosecond, and at 6.667 ns a free-running pclk drifts against clk by
  // several cycles over such a run, which moves the cycle that a timed access reaches.
  bit pclk_locked = 1'b0;

  initial begin
    #4.321;
    forever begin
      if (pclk_locked) begin
        do
          @(posedge clk);
        while (cycle % 8 != 0);
        #1.0;
        for (int half = 0; half < 6; half++) begin
          pclk = pclk_enable ? ~pclk : 1'b0;
          if (half < 5)
            #(pclk_half_ns);
        end
      end else begin
        #(pclk_half_ns);
        pclk = pclk_enable ? ~pclk : 1'b0;
      end
    end
  end

  initial begin
    #1.7;
    forever begin
      #5.0;
      scan_clk = scan_clk_enable ? ~scan_clk : 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pclk_count <= pclk_count + 1;

  // input drive
  always @(posedge clk) begin
    #(INPUT_DELAY_NS);
    elem_tdata = next_elem_tdata;
    elem_tvalid = next_elem_tvalid;
    elem_tuser = next_elem_tuser;
    elem_tlast = next_elem_tlast;
    beam_tready = next_beam_tready;
  end

  always @(posedge pclk) begin
    #(INPUT_DELAY_NS);
    apb_paddr = next_apb_paddr;
    apb_psel = next_apb_psel;
    apb_penable = next_apb_penable;
    apb_pwrite = next_apb_pwrite;
    apb_pwdata = next_apb_pwdata;
  end

  // scan slot of every counted scan_clk edge, and the groups that clock on it
  always @(posedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      scan_slot = 2;
      scan_shift_cycle = 1'b0;
    end
    else begin
      scan_slot = (scan_slot + 1) % 4;
      scan_edge_ns = $realtime;
      scan_edge_shift = scan_shift_cycle;
      for (int g = 0; g < 4; g++)
        scan_groups[g] = scan_shift_cycle ? scan_slot == g : scan_slot == 2;
      if (scan_slot == 3)
        scan_shift_cycle = scan_en;
    end
  end

  // Every output comes from a register. In test mode an output may change only on an edge of its unit's
  // chain group: the APB bridge lies in group 3 and the drain, which holds the beam port registers, in
  // group 1. The check waits half a nanosecond so that the slot of the edge is known.
  task automatic check_group_edge(input realtime changed, input int group, input string outputs);
    string kind;
    #0.5;
    kind = scan_edge_shift ? "shift" : "capture";
    if (changed != scan_edge_ns || !scan_groups[group])
      fail($sformatf("%s changed at %0.1f ns, not on a group %0d edge (last edge %0.1f ns, slot %0d of a %s cycle)",
                     outputs, changed, group, scan_edge_ns, scan_slot, kind));
    else if (scan_edge_shift)
      shift_changes[group]++;
    else
      capture_changes[group]++;
  endtask

  // In the scan modes presetn acts directly, and the APB outputs are 0 from its fall (interface chapter, Resets),
  // so their change at the fall, with presetn already low, is no group edge's.
  always @(apb_pready or apb_pslverr or apb_prdata)
    if (slot_check && !(test_mode && presetn === 1'b0))
      fork
        check_group_edge($realtime, 3, "APB output");
      join_none

  always @(beam_tvalid or beam_tdata or beam_tuser or beam_tlast)
    if (slot_check)
      fork
        check_group_edge($realtime, 1, "beam port");
      join_none

  // watchdog

  initial begin
    #1;
    while ($realtime < deadline_ns)
      #1000;
    fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
    finish_run();
  end

  // case lookup

  function automatic int find_table(input bit macro);
    for (int t = 0; t < table_total; t++) begin
      bit same = 1'b1;
      for (int i = 0; i < 256; i++) begin
        if (!macro_known[macro * 256 + i] || macro_word[macro * 256 + i] !== weights[t * 256 + i]) begin
          same = 1'b0;
          break;
        end
      end
      if (same)
        return t;
    end
    return -1;
  endfunction

  function automatic int find_shadow_config();
    for (int c = 0; c < config_total; c++) begin
      bit same = (configs[c * CONFIG_WORDS] == (shadow_scaling & 32'hF)) && (configs[c * CONFIG_WORDS + 1] == shadow_map);
      for (int b = 0; b < 16; b++)
        if (configs[c * CONFIG_WORDS + 2 + b] != (shadow_level[b] & 32'hFFFF))
          same = 1'b0;
      if (same)
        return c;
    end
    return -1;
  endfunction

  function automatic int find_job(input int frame, input int weight_table, input int configuration);
    for (int j = 0; j < job_total; j++)
      if (jobs[4 * j] == frame && jobs[4 * j + 1] == weight_table && jobs[4 * j + 2] == configuration)
        return j;
    return -1;
  endfunction

  // register model

  function automatic bit pending_or_running();
    return commit_pending || mbist_running;
  endfunction

  function automatic bit pending_sensitive(input logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    return word == ADDR_COMMIT || word == ADDR_MBIST || word == ADDR_SCALING || word == ADDR_MAP || word >= ADDR_LEVEL;
  endfunction

  function automatic bit valid_address(input logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word <= ADDR_DRAIN_DROP_COUNT || word == ADDR_SCALING || word == ADDR_MAP)
      return 1'b1;
    if (word >= ADDR_LEVEL && word < ADDR_LEVEL + 64)
      return 1'b1;
    return word >= ADDR_WEIGHT && word < ADDR_WEIGHT + 1024;
  endfunction

  function automatic int expected_write_error(input logic [11:0] address, input logic [31:0] data);
    logic [11:0] word = {address[11:2], 2'b00};
    if (core_in_reset)
      return EXPECT_ERROR;
    if (core_release_window)
      return EXPECT_EITHER;
    if (!valid_address(address))
      return EXPECT_ERROR;
    if (word == ADDR_ID || word == ADDR_MBIST_FAIL || (word >= ADDR_FRAME_COUNT && word <= ADDR_DRAIN_DROP_COUNT))
      return EXPECT_ERROR;
    if (word == ADDR_SCALING || word == ADDR_MAP || (word >= ADDR_LEVEL && word < ADDR_LEVEL + 64) || word >= ADDR_WEIGHT)
      return pending_or_running() ? EXPECT_ERROR : EXPECT_OK;
    if (word == ADDR_COMMIT)
      return pending_or_running() ? EXPECT_ERROR : EXPECT_OK;
    if (word == ADDR_MBIST && data[0])
      return pending_or_running() ? EXPECT_ERROR : EXPECT_OK;
    return EXPECT_OK;
  endfunction

  function automatic int expected_read_error(input logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    if (core_in_reset)
      return EXPECT_ERROR;
    if (core_release_window)
      return EXPECT_EITHER;
    if (!valid_address(address))
      return EXPECT_ERROR;
    if (word >= ADDR_WEIGHT)
      return pending_or_running() ? EXPECT_ERROR : EXPECT_OK;
    return EXPECT_OK;
  endfunction

  // value a read returns; known is clear where the model cannot tell
  function automatic logic [31:0] expected_read_data(input logic [11:0] address, output bit known);
    logic [11:0] word = {address[11:2], 2'b00};
    int index;
    known = 1'b1;
    case (word)
      ADDR_ID: return ID_VALUE;
      ADDR_STATUS: return {19'b0, sticky, 5'b0, config_valid, active_macro, commit_pending};
      ADDR_COMMIT: return '0;
      ADDR_MBIST: return {29'b0, 1'b0, mbist_done, mbist_running};
      ADDR_MBIST_FAIL: return '0;
      ADDR_FRAME_COUNT: return model_frames & 32'hFFFF;
      ADDR_MALFORMED_COUNT: return model_malformed & 32'hFFFF;
      ADDR_REFUSED_COUNT: return model_refused & 32'hFFFF;
      ADDR_DRAIN_DROP_COUNT: return model_drops & 32'hFFFF;
      ADDR_SCALING: return shadow_scaling & 32'hF;
      ADDR_MAP: return shadow_map;
      default: ;
    endcase
    if (word >= ADDR_LEVEL && word < ADDR_LEVEL + 64)
      return shadow_level[4'((word - ADDR_LEVEL) >> 2)] & 32'hFFFF;
    index = (active_macro ? 0 : 256) + ((word - ADDR_WEIGHT) >> 2);
    known = macro_known[index];
    return macro_word[index];
  endfunction

  function automatic void clear_core_model();
    shadow_scaling = '0;
    shadow_map = '0;
    for (int b = 0; b < 16; b++)
      shadow_level[b] = '0;
    active_macro = 1'b0;
    config_valid = 1'b0;
    commit_pending = 1'b0;
    pending_swap = 1'b0;
    committed_config = -1;
    mbist_running = 1'b0;
    mbist_done = 1'b0;
    sticky = '0;
    model_frames = 0;
    model_starts = 0;
    model_malformed = 0;
    model_refused = 0;
    model_drops = 0;
    rx_state = RX_WAITING;
    rx_count = 0;
  endfunction

  function automatic void apply_commit();
    committed_config = find_shadow_config();
    if (pending_swap)
      active_macro = ~active_macro;
    config_valid = 1'b1;
    commit_pending = 1'b0;
    pending_swap = 1'b0;
    pending_change_cycle = cycle;
  endfunction

  // effect of an access that the design completed without error
  function automatic void apply_write(input logic [11:0] address, input logic [31:0] data);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word == ADDR_STATUS)
      sticky = sticky & ~data[12:8];
    else if (word == ADDR_COMMIT) begin
      commit_pending = 1'b1;
      pending_swap = data[0];
      pending_change_cycle = cycle;
      if (rx_state != RX_FRAME)
        apply_commit();
    end
    else if (word == ADDR_MBIST && data[0]) begin
      mbist_running = 1'b1;
      mbist_done = 1'b0;
      config_valid = 1'b0;
      for (int i = 0; i < 512; i++)
        macro_known[i] = 1'b0;

      // a frame cut short by the test is refused, and its remaining beats are ignored
      if (rx_state == RX_FRAME) begin
        model_refused++;
        sticky[3] = 1'b1;
        rx_state = RX_REFUSING;
      end
    end
    else if (word == ADDR_SCALING)
      shadow_scaling = data;
    else if (word == ADDR_MAP)
      shadow_map = data;
    else if (word >= ADDR_LEVEL && word < ADDR_LEVEL + 64)
      shadow_level[4'((word - ADDR_LEVEL) >> 2)] = data;
    else if (word >= ADDR_WEIGHT) begin
      macro_word[(active_macro ? 0 : 256) + ((word - ADDR_WEIGHT) >> 2)] = data;
      macro_known[(active_macro ? 0 : 256) + ((word - ADDR_WEIGHT) >> 2)] = 1'b1;
    end
  endfunction

  // receiver model, called for every beat that the driver puts on the stream

  function automatic void model_beat(input bit tuser, input bit tlast, input int frame,
                                     input logic [63:0] zero_subchannels);
    // a beat sampled before the design's reset has ended is lost
    if (cycle <= rx_blind_through)
      return;
    if (tuser) begin
      if (rx_state == RX_FRAME) begin
        model_malformed++;
        sticky[3] = 1'b1;
      end
      frames_started++;
      if (!config_valid || mbist_running) begin
        model_refused++;
        sticky[3] = 1'b1;
        rx_state = RX_REFUSING;
        return;
      end
      if (commit_pending)
        apply_commit();
      model_starts++;
      rx_state = RX_FRAME;
      rx_count = 0;
      rx_frame = frame;
      rx_zero_subchannels = zero_subchannels;
      rx_config = committed_config;
      rx_table = find_table(active_macro);
    end
    else if (rx_state == RX_WAITING) begin
      model_malformed++;
      sticky[3] = 1'b1;
      rx_state = RX_IGNORING;
      return;
    end
    else if (rx_state != RX_FRAME)
      return;
    else
      rx_count++;

    if (tlast && rx_count == 1023)
      accept_frame();
    else if (tlast || rx_count == 1023) begin
      model_malformed++;
      sticky[3] = 1'b1;
      rx_state = RX_WAITING;
    end
  endfunction

  function automatic void accept_frame();
    int job = find_job(rx_frame, rx_table, rx_config);
    rx_state = RX_WAITING;
    model_frames++;
    if (job < 0) begin
      errors++;
      $display("BENCH FAIL [%0t] %s: no expected data for frame %0d with weight table %0d and configuration %0d",
               $time, test_name, rx_frame, rx_table, rx_config);
      return;
    end
    if (sb_count >= MAX_SCOREBOARD) begin
      errors++;
      $display("BENCH FAIL [%0t] %s: scoreboard full", $time, test_name);
      return;
    end
    sb_job[sb_count] = job;
    sb_zero_subchannels[sb_count] = rx_zero_subchannels;
    sb_mode[sb_count] = sb_mode_next;
    sb_last_sample[sb_count] = cycle + 1;
    sb_done_cycle[sb_count] = -1;
    sb_ports_done[sb_count] = 0;
    for (int i = 0; i < 512; i++) begin
      sb_delivered[sb_count * 512 + i] = 1'b0;
      sb_load[sb_count * 512 + i] = -1;
    end
    sticky[2:0] = sticky[2:0] | jobs[4 * job + 3][2:0];
    sb_count++;
  endfunction

  // element stream driver

  // sub-channels marked zero carry zeros in place of the case frame's samples, and give zero beams
  task automatic drive_beat(input int frame, input int index, input bit tuser, input bit tlast,
                            input logic [63:0] zero_subchannels);
    next_elem_tvalid <= 1'b1;
    next_elem_tdata <= zero_subchannels[index / 16] ? '0 : samples[frame * 1024 + index];
    next_elem_tuser <= tuser;
    next_elem_tlast <= tlast;
    beats_driven++;
    model_beat(tuser, tlast, frame, zero_subchannels);
  endtask

  task automatic drive_idle();
    next_elem_tvalid <= 1'b0;
    next_elem_tuser <= 1'b0;
    next_elem_tlast <= 1'b0;
    next_elem_tdata <= 24'($urandom);
  endtask

  task automatic run_command(input stream_command_t command);
    int length = 1024;
    int start = 0;
    bit first = 1'b1;
    if (command.kind == STREAM_IDLE) begin
      for (int i = 0; i < command.cut; i++) begin
        if (!first)
          @(posedge clk);
        first = 1'b0;
        drive_idle();
      end
      return;
    end
    if (command.kind == STREAM_EARLY_TLAST || command.kind == STREAM_PARTIAL)
      length = command.cut;
    // a stepped frame with a cut ends early, with elem_tlast on beat cut - 1
    if (command.kind == STREAM_STEPPED && command.cut > 0)
      length = command.cut;
    if (command.kind == STREAM_TUSER_TLAST)
      length = 1;
    // the rest of a frame from beat cut on, its start sent otherwise
    if (command.kind == STREAM_REST)
      start = command.cut;
    for (int n = start; n < length; n++) begin
      bit tuser = (n == 0) && (command.kind != STREAM_NO_TUSER);
      bit tlast = (n == length - 1) && (command.kind == STREAM_GOOD || command.kind == STREAM_EARLY_TLAST
                                        || command.kind == STREAM_NO_TUSER || command.kind == STREAM_TUSER_TLAST
                                        || command.kind == STREAM_STEPPED || command.kind == STREAM_REST);
      if (n == command.pause_at) begin
        for (int i = 0; i < command.pause_length; i++) begin
          if (!first)
            @(posedge clk);
          first = 1'b0;
          drive_idle();
        end
      end
      if (command.gap_percent > 0) begin
        while (($urandom % 100) < command.gap_percent) begin
          if (!first)
            @(posedge clk);
          first = 1'b0;
          drive_idle();
        end
      end
      if (!first)
        @(posedge clk);
      first = 1'b0;

      // a stepped frame sends only the beats that the run has released
      while (command.kind == STREAM_STEPPED && stream_steps == 0 && !stream_abort) begin
        drive_idle();
        @(posedge clk);
      end
      if (stream_abort) begin
        drive_idle();
        return;
      end
      drive_beat(command.frame, n, tuser, tlast, command.zero_subchannels);
      if (command.kind == STREAM_STEPPED)
        stream_steps--;
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (stream_abort) begin
        stream_queue.delete();
        drive_idle();
      end
      else if (stream_queue.size() == 0) begin
        stream_busy = 1'b0;
        drive_idle();
      end
      else begin
        automatic stream_command_t command = stream_queue.pop_front();
        stream_busy = 1'b1;
        run_command(command);
      end
    end
  end

  task automatic send(input int kind, input int frame, input int cut = 0, input int pause_at = -1,
                      input int pause_length = 0, input int gap_percent = 0, input logic [63:0] zero_subchannels = '0);
    stream_command_t command;
    command.kind = kind;
    command.frame = frame;
    command.cut = cut;
    command.pause_at = pause_at;
    command.pause_length = pause_length;
    command.gap_percent = gap_percent;
    command.zero_subchannels = zero_subchannels;
    stream_busy = 1'b1;
    stream_queue.push_back(command);
  endtask

  task automatic wait_stream_idle();
    while (stream_busy || stream_queue.size() != 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_frames_started(input int count);
    while (frames_started < count)
      @(posedge clk);
  endtask

  // ready drivers

  // A credit sink earns one credit every 16 cycles in its own slot and holds at most credit_cap of them. It
  // waits until it holds burst_size credits, a new random number up to its cap for each burst, and is then ready
  // until it has spent them. A credit earned at the cap is lost, which happens only in a burst while the port
  // has nothing to take.
  always @(posedge clk) begin
    logic [7:0] ready;
    sink_random = sink_random ^ (sink_random << 13);
    sink_random = sink_random ^ (sink_random >> 17);
    sink_random = sink_random ^ (sink_random << 5);
    for (int p = 0; p < 8; p++) begin
      case (ready_mode[p])
        READY_ALWAYS: ready[p] = 1'b1;
        READY_NEVER: ready[p] = 1'b0;
        READY_ONE_IN_16: ready[p] = ((cycle + 1 + ready_phase[p]) % 16) == 0;
        READY_CREDIT: begin
          if (beam_tvalid[p] === 1'b1 && beam_tready[p] === 1'b1 && credits[p] > 0)
            credits[p]--;
          if (int'((cycle + 1) % 16) == credit_slot[p]) begin
            if (credits[p] < credit_cap[p])
              credits[p]++;
            else
              credits_idle[p]++;
          end
          if (!bursting[p] && credits[p] >= burst_size[p])
            bursting[p] = 1'b1;
          else if (bursting[p] && credits[p] == 0) begin
            bursting[p] = 1'b0;
            burst_size[p] = 1 + int'(sink_random[4 * p +: 4]) % credit_cap[p];
          end
          ready[p] = bursting[p];
        end
        default: ready[p] = ($urandom % 100) < ready_percent;
      endcase
    end
    if (cycle + 1 >= stop_from && cycle + 1 < stop_to)
      ready[stop_port] = 1'b0;
    next_beam_tready <= ready;
  end

  task automatic set_ready(input int mode);
    for (int p = 0; p < 8; p++) begin
      ready_mode[p] = mode;
      ready_phase[p] = 0;
    end
  endtask

  // one transfer in 16 cycles on each port, port p ready in the cycles whose count mod 16 is its slot
  function automatic int sink_slot(input int mix, input int port);
    case (mix)
      0: return 2 * port;
      1: return port < 4 ? 0 : 15;
      2: return 14 - 2 * port;
      default: return (6 * port + 3) % 16;
    endcase
  endfunction

  task automatic set_sink_slots(input int mix);
    for (int p = 0; p < 8; p++) begin
      ready_mode[p] = READY_ONE_IN_16;
      ready_phase[p] = (16 - sink_slot(mix, p)) % 16;
    end
  endtask

  // port monitors

  function automatic logic [31:0] expected_word(input int frame, input int subchannel, input int port);
    if (sb_zero_subchannels[frame][subchannel])
      return '0;
    return beams[sb_job[frame] * 512 + subchannel * 8 + port];
  endfunction

  function automatic void frame_port_done(input int frame, input longint when);
    sb_ports_done[frame]++;
    if (when > sb_done_cycle[frame])
      sb_done_cycle[frame] = when;
  endfunction

  // Transfers are produced one at a time, and every transfer of a sub-channel before the first of the next.
  // The order of the ports within a sub-channel is free.
  function automatic void check_production_order(input int frame);
    for (int k = 0; k < 64; k++) begin
      longint latest = last_checked_load;
      for (int p = 0; p < 8; p++) begin
        int i = frame * 512 + k * 8 + p;
        if (!sb_delivered[i])
          continue;
        if (sb_load[i] <= last_checked_load) begin
          errors++;
          $display("BENCH FAIL [%0t] %s: frame %0d sub-channel %0d port %0d loaded at cycle %0d, not after the sub-channel before it (cycle %0d)",
                   $time, test_name, frame, k, p, sb_load[i], last_checked_load);
          return;
        end
        for (int q = 0; q < p; q++)
          if (sb_delivered[i - p + q] && sb_load[i - p + q] == sb_load[i]) begin
            errors++;
            $display("BENCH FAIL [%0t] %s: frame %0d sub-channel %0d loaded ports %0d and %0d in the same cycle %0d",
                     $time, test_name, frame, k, q, p, sb_load[i]);
            return;
          end
        if (sb_load[i] > latest)
          latest = sb_load[i];
      end
      last_checked_load = latest;
    end
  endfunction

  function automatic void complete_frame(input int frame);
    longint latency = sb_done_cycle[frame] - sb_last_sample[frame];
    check_production_order(frame);
    if (latency > worst_latency)
      worst_latency = latency;
    if (sb_mode[frame] == SB_STRICT && latency > 2100) begin
      errors++;
      $display("BENCH FAIL [%0t] %s: frame %0d took %0d cycles from its last sample to its last transfer (limit 2,100)",
               $time, test_name, frame, latency);
    end
  endfunction

  function automatic void take_transfer(input int port, input logic [31:0] data, input int subchannel, input bit last,
                                        input longint fresh);
    int frame = port_frame[port];
    int found = -1;
    transfers_seen++;
    if (last !== (subchannel == 63)) begin
      errors++;
      $display("BENCH FAIL [%0t] %s: port %0d sub-channel %0d has tlast %0b", $time, test_name, port, subchannel, last);
    end
    if (frame >= sb_count) begin
      errors++;
      $display("BENCH FAIL [%0t] %s: port %0d transfer (sub-channel %0d, data %08h) with no frame expected",
               $time, test_name, port, subchannel, data);
      return;
    end
    if (sb_mode[frame] == SB_STRICT) begin
      if (subchannel != port_sub[port] || data !== expected_word(frame, port_sub[port], port)) begin
        errors++;
        $display("BENCH FAIL [%0t] %s: port %0d frame %0d: expected sub-channel %0d data %08h, got sub-channel %0d data %08h",
                 $time, test_name, port, frame, port_sub[port], expected_word(frame, port_sub[port], port), subchannel, data);
      end
      found = frame;
    end
    else begin
      // a dropped sub-channel leaves a gap: find the frame by its data
      for (int f = frame; f < sb_count && found < 0; f++) begin
        if ((f > frame || subchannel >= port_sub[port]) && data === expected_word(f, subchannel, port))
          found = f;
        if (sb_mode[f] == SB_STRICT)
          break;
      end
      if (found >= 0 && sb_mode[found] == SB_STRICT && subchannel != 0) begin
        errors++;
        $display("BENCH FAIL [%0t] %s: port %0d skipped into frame %0d at sub-channel %0d", $time, test_name, port, found, subchannel);
      end
      if (found < 0) begin
        errors++;
        $display("BENCH FAIL [%0t] %s: port %0d sub-channel %0d data %08h matches no frame in flight",
                 $time, test_name, port, subchannel, data);
        return;
      end
      while (port_frame[port] < found) begin
        frame_port_done(port_frame[port], cycle);
        if (sb_ports_done[port_frame[port]] == 8)
          complete_frame(port_frame[port]);
        port_frame[port]++;
      end
      port_sub[port] = subchannel;
    end
    sb_delivered[found * 512 + subchannel * 8 + port] = 1'b1;
    sb_load[found * 512 + subchannel * 8 + port] = fresh;
    port_sub[port]++;
    if (port_sub[port] == 64) begin
      port_sub[port] = 0;
      port_frame[port]++;
      frame_port_done(found, cycle);
      if (sb_ports_done[found] == 8)
        complete_frame(found);
    end
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      automatic bit valid = beam_tvalid[p];
      automatic bit ready = beam_tready[p];
      automatic logic [31:0] data = beam_tdata[32 * p +: 32];
      automatic logic [5:0] user = beam_tuser[6 * p +: 6];
      automatic bit last = beam_tlast[p];
      if (!rst_n || test_mode) begin
        monitor_valid[p] = 1'b0;
        monitor_ready[p] = 1'b0;
        continue;
      end

      // a transfer is held until taken
      if (monitor_valid[p] && !monitor_ready[p]) begin
        if (!valid)
          fail($sformatf("port %0d dropped tvalid without a handshake", p));
        else if (data !== monitor_data[p] || user !== monitor_user[p] || last !== monitor_last[p])
          fail($sformatf("port %0d changed its transfer while not taken", p));
      end
      if (valid && (!monitor_valid[p] || monitor_ready[p]))
        monitor_fresh[p] = cycle;
      if (valid && ready)
        take_transfer(p, data, int'(user), last, monitor_fresh[p]);
      monitor_valid[p] = valid;
      monitor_ready[p] = ready;
      monitor_data[p] = data;
      monitor_user[p] = user;
      monitor_last[p] = last;
    end
  end

  // Every clk cycle in functional mode: a beam port register changes only when it takes a new transfer, and
  // rst_n clears it. The reset of the start of a run has no falling edge, so only the ungated beam_tvalid is
  // judged in it: the gated data registers keep their start values until the first load.
  logic [255:0] port_tdata_before;
  logic [47:0] port_tuser_before;
  logic [7:0] port_tvalid_before;
  logic [7:0] port_tlast_before;
  logic [7:0] port_tready_before;
  bit port_known = 1'b0;
  bit port_after_test = 1'b0;
  bit port_reset_fell = 1'b0;
  bit port_reset_low = 1'b0;
  bit port_rst_n_before = 1'b1;

  always @(negedge rst_n)
    if ($realtime > 0.0) begin
      port_reset_fell = 1'b1;
      port_reset_low = 1'b1;
    end

  always @(posedge rst_n)
    port_reset_low = 1'b0;

  always @(posedge clk) begin
    bit cleared;
    bit held_low;
    bit fresh;
    cleared = port_reset_fell || (!rst_n && port_reset_low);
    held_low = !rst_n && !port_rst_n_before;
    port_reset_fell = 1'b0;
    port_rst_n_before = rst_n;
    if (test_mode) begin
      port_known = 1'b0;
      port_after_test = 1'b1;
    end
    else if (cleared || held_low) begin
      if (beam_tvalid !== '0)
        fail($sformatf("beam_tvalid %02h in rst_n", beam_tvalid));
      if (cleared && (beam_tdata !== '0 || beam_tuser !== '0 || beam_tlast !== '0))
        fail($sformatf("beam port registers not clear in rst_n: tlast %02h tuser %012h", beam_tlast, beam_tuser));
      port_known = 1'b1;
    end
    else if (port_known) begin
      for (int p = 0; p < 8; p++) begin
        fresh = beam_tvalid[p] && (!port_tvalid_before[p] || port_tready_before[p]);
        if (!fresh && (beam_tdata[32 * p +: 32] !== port_tdata_before[32 * p +: 32]
                       || beam_tuser[6 * p +: 6] !== port_tuser_before[6 * p +: 6]
                       || beam_tlast[p] !== port_tlast_before[p]))
          fail($sformatf("port %0d changed tdata, tuser or tlast without a new transfer (tvalid %0b, before %0b, tready %0b)",
                         p, beam_tvalid[p], port_tvalid_before[p], port_tready_before[p]));
      end
    end
    else if (port_after_test && rst_n)
      port_known = 1'b1;
    if (!test_mode)
      port_after_test = 1'b0;
    port_tdata_before = beam_tdata;
    port_tuser_before = beam_tuser;
    port_tvalid_before = beam_tvalid;
    port_tlast_before = beam_tlast;
    port_tready_before = beam_tready;
  end

  // Every pclk cycle in functional mode: PREADY is high for one cycle at the end of an access phase, PSLVERR
  // only with it, PRDATA changes only in an access, and presetn clears all three.
  logic [31:0] apb_prdata_before;
  bit apb_pready_before = 1'b0;
  bit apb_psel_before = 1'b0;
  bit apb_known = 1'b0;
  bit apb_after_test = 1'b0;
  bit apb_reset_fell = 1'b0;
  bit apb_presetn_before = 1'b1;

  always @(negedge presetn)
    if ($realtime > 0.0)
      apb_reset_fell = 1'b1;

  always @(posedge pclk) begin
    bit cleared;
    cleared = apb_reset_fell || (!presetn && !apb_presetn_before);
    apb_reset_fell = 1'b0;
    apb_presetn_before = presetn;
    if (test_mode) begin
      apb_known = 1'b0;
      apb_after_test = 1'b1;
    end
    else if (cleared) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)
        fail($sformatf("APB outputs not clear in presetn: PREADY %0b PSLVERR %0b PRDATA %08h", apb_pready, apb_pslverr,
                       apb_prdata));
      apb_known = 1'b1;
    end
    else if (apb_known) begin
      if (apb_pslverr !== 1'b0 && apb_pready !== 1'b1)
        fail("PSLVERR high without PREADY");
      if (apb_pready !== 1'b0 && !(apb_psel && apb_penable))
        fail("PREADY high outside an access phase");
      if (apb_pready !== 1'b0 && apb_pready_before)
        fail("PREADY high in two cycles in a row");
      if (!apb_psel_before && apb_prdata !== apb_prdata_before)
        fail($sformatf("PRDATA changed from %08h to %08h outside an access", apb_prdata_before, apb_prdata));
    end
    else if (apb_after_test && presetn)
      apb_known = 1'b1;
    if (!test_mode)
      apb_after_test = 1'b0;
    apb_prdata_before = apb_prdata;
    apb_pready_before = apb_pready === 1'b1;
    apb_psel_before = apb_psel;
  end

  // a reset in test mode is judged by the scan checks, and the state left by test mode is taken as it is
  always @(posedge test_mode or negedge test_mode) begin
    port_reset_fell = 1'b0;
    port_known = 1'b0;
    port_after_test = 1'b1;
    apb_reset_fell = 1'b0;
    apb_known = 1'b0;
    apb_after_test = 1'b1;
  end

  // every expected transfer delivered
  function automatic bit drained();
    for (int p = 0; p < 8; p++)
      if (port_frame[p] < sb_count)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_drained(input int limit_cycles = 6000);
    longint start = cycle;
    while (!drained()) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("frames not drained after %0d cycles (ports at frame %0d/%0d sub-channel %0d/%0d of %0d frames)",
                       limit_cycles, port_frame[0], port_frame[7], port_sub[0], port_sub[7], sb_count));
        return;
      end
    end
  endtask

  // Frames whose drain may drop sub-channels. A dropped sub-channel reaches the ports read before the drop,
  // whichever they are; the order of its transfers is judged when the frame completes.
  task automatic close_drop_frames(output int dropped);
    dropped = 0;
    for (int f = 0; f < sb_count; f++) begin
      if (sb_mode[f] != SB_DROPS)
        continue;
      for (int k = 0; k < 64; k++) begin
        int reached = 0;
        for (int p = 0; p < 8; p++)
          if (sb_delivered[f * 512 + k * 8 + p])
            reached++;
        if (reached < 8)
          dropped++;
      end
      sb_mode[f] = SB_CLOSED;
    end
    for (int p = 0; p < 8; p++) begin
      port_frame[p] = sb_count;
      port_sub[p] = 0;
    end
  endtask

  // Frames lost to a reset or a memory test. Each port delivered a prefix of its own sub-channels, which the
  // port monitor checks. Every read of a sub-channel comes before the first of the next, so no port is more
  // than one sub-channel behind another, or two when a reset clears the port registers.
  task automatic abandon_frames(input bit registers_lost);
    for (int f = 0; f < sb_count; f++) begin
      int reached [0:7];
      int produced = 0;
      int most = 0;
      bit complete = 1'b1;
      if (sb_mode[f] == SB_CLOSED)
        continue;
      for (int p = 0; p < 8; p++) begin
        reached[p] = port_frame[p] > f ? 64 : (port_frame[p] == f ? port_sub[p] : 0);
        if (reached[p] != 64)
          complete = 1'b0;
        if (reached[p] > most)
          most = reached[p];
        produced += reached[p];
      end
      sb_mode[f] = SB_CLOSED;
      if (complete)
        continue;
      for (int p = 0; p < 8; p++)
        if (reached[p] < most - (registers_lost ? 2 : 1))
          fail($sformatf("abandoned frame %0d: port %0d delivered %0d sub-channels, another port %0d", f, p, reached[p],
                         most));
      $display("frame %0d abandoned after %0d of its 512 transfers", f, produced);
    end
    for (int p = 0; p < 8; p++) begin
      port_frame[p] = sb_count;
      port_sub[p] = 0;
    end
  endtask

  // APB master

  task automatic apb_cycle(input bit write_access, input logic [11:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, output bit error, output bit aborted, output int waits);
    aborted = 1'b0;
    waits = 0;
    read_data = '0;
    error = 1'b0;
    @(posedge pclk);
    next_apb_psel <= 1'b1;
    next_apb_penable <= 1'b0;
    next_apb_pwrite <= write_access;
    next_apb_paddr <= address;
    next_apb_pwdata <= data;
    @(posedge pclk);
    next_apb_penable <= 1'b1;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn && apb_abort_on_reset) begin
        aborted = 1'b1;
        break;
      end
      if (!pclk)
        continue;
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 200 && presetn) begin
        fail($sformatf("APB %s of %03h not answered in 200 cycles", write_access ? "write" : "read", address));
        aborted = 1'b1;
        break;
      end
    end
    next_apb_psel <= 1'b0;
    next_apb_penable <= 1'b0;
  endtask

  task automatic check_outcome(input string what, input logic [11:0] address, input bit error, input int expected);
    if (expected == EXPECT_ERROR && !error)
      fail($sformatf("%s of %03h completed, PSLVERR expected", what, address));
    if (expected == EXPECT_OK && error)
      fail($sformatf("%s of %03h ended with PSLVERR", what, address));
  endtask

  // one process makes every access, so that its checks are compiled once
  task automatic serve_request();
    int expected;
    longint start = cycle;
    bit known;
    logic [31:0] expected_data;
    if (request_kind == REQUEST_WRITE)
      expected = expected_write_error(request_address, request_data);
    else
      expected = expected_read_error(request_address);
    apb_cycle(request_write, request_address, request_data, reply_data, reply_error, reply_aborted, reply_waits);
    reply_taken = !reply_error && !reply_aborted;
    if (reply_aborted || request_kind == REQUEST_RAW)
      return;
    if (request_kind == REQUEST_WRITE) begin
      if (pending_change_cycle >= start && expected != EXPECT_EITHER && pending_sensitive(request_address))
        fail($sformatf("bench schedule: write of %03h overlapped a commit taking effect", request_address));
      check_outcome("write", request_address, reply_error, expected);
      if (reply_taken)
        apply_write(request_address, request_data);
    end
    else begin
      check_outcome("read", request_address, reply_error, expected);
      expected_data = expected_read_data(request_address, known);
      if (!reply_error && expected == EXPECT_OK && known && reply_data !== expected_data)
        fail($sformatf("read of %03h returned %08h, expected %08h", request_address, reply_data, expected_data));
    end
  endtask

  initial begin
    forever begin
      wait (request_pending);
      serve_request();
      request_pending = 1'b0;
    end
  end

  task automatic apb_call(input int kind, input bit write_access, input logic [11:0] address, input logic [31:0] data);
    if (request_pending)
      fail("two APB accesses at once in the bench");
    request_kind = kind;
    request_write = write_access;
    request_address = address;
    request_data = data;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic apb_transfer(input bit write_access, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted, output int waits);
    apb_call(REQUEST_RAW, write_access, address, data);
    read_data = reply_data;
    error = reply_error;
    aborted = reply_aborted;
    waits = reply_waits;
  endtask

  // write through the register model; taken says whether the design took it
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output bit taken);
    apb_call(REQUEST_WRITE, 1'b1, address, data);
    taken = reply_taken;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    apb_call(REQUEST_WRITE, 1'b1, address, data);
  endtask

  // read checked against the register model
  task automatic read(input logic [11:0] address);
    apb_call(REQUEST_READ, 1'b0, address, '0);
  endtask

  task automatic raw_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    apb_call(REQUEST_RAW, 1'b0, address, '0);
    value = reply_data;
    error = reply_error;
  endtask

  task automatic load_table(input int weight_table, input int first = 0, input int count = 256);
    for (int i = first; i < first + count; i++)
      write(ADDR_WEIGHT + 12'(4 * i), weights[weight_table * 256 + i]);
  endtask

  task automatic write_config(input int configuration);
    write(ADDR_SCALING, configs[configuration * CONFIG_WORDS]);
    write(ADDR_MAP, configs[configuration * CONFIG_WORDS + 1]);
    for (int b = 0; b < 16; b++)
      write(ADDR_LEVEL + 12'(4 * b), configs[configuration * CONFIG_WORDS + 2 + b]);
  endtask

  task automatic commit(input bit swap);
    write(ADDR_COMMIT, {31'b0, swap});
  endtask

  // configuration for the next frame, written while the current one fills
  task automatic commit_during_frame(input int frame_start, input int configuration, input bit swap);
    wait_frames_started(frame_start);
    repeat (8) @(posedge clk);
    if (commit_pending)
      fail("commit still pending when the next configuration is written");
    read(ADDR_STATUS);
    write_config(configuration);
    commit(swap);
    if (frames_started != frame_start)
      fail($sformatf("bench schedule: commit for frame %0d finished after it started", frame_start));
  endtask

  // counters and status at a quiet point
  task automatic check_registers(input bit frame_count_either = 1'b0);
    logic [31:0] value;
    bit error;
    read(ADDR_STATUS);
    read(ADDR_MALFORMED_COUNT);
    read(ADDR_REFUSED_COUNT);
    read(ADDR_DRAIN_DROP_COUNT);
    read(ADDR_MBIST);
    if (!frame_count_either)
      read(ADDR_FRAME_COUNT);
    else begin
      // frames that started and then failed the frame check may count as accepted or not
      raw_read(ADDR_FRAME_COUNT, value, error);
      if (error || (value != (model_frames & 32'hFFFF) && value != (model_starts & 32'hFFFF)))
        fail($sformatf("FRAME_COUNT %0d, expected %0d complete or %0d started frames", value, model_frames, model_starts));
      else
        $display("FRAME_COUNT %0d counts %s frames", value, value == model_frames ? "complete" : "started");
    end
  endtask

  // resets

  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    core_in_reset = 1'b1;
    clear_core_model();
    repeat (4) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    core_in_reset = 1'b0;
    core_release_window = 1'b1;
    repeat (40) @(posedge pclk);
    core_release_window = 1'b0;
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    rx_blind_through = 64'h7FFF_FFFF_FFFF_FFFF;
    core_in_reset = 1'b1;
    stream_abort = 1'b1;
    clear_core_model();
  endtask

  // the core's reset ends at the third rising clk edge after rst_n rises
  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    rx_blind_through = cycle + 1;
    stream_abort = 1'b0;
    core_in_reset = 1'b0;
    core_release_window = 1'b1;
  endtask

  task automatic settle_core_release();
    repeat (40) @(posedge pclk);
    core_release_window = 1'b0;
  endtask

  // start of every functional run: weights and configuration committed with a swap
  task automatic start_up(input int weight_table, input int configuration);
    reset_both();
    read(ADDR_ID);
    read(ADDR_STATUS);
    load_table(weight_table);
    write_config(configuration);
    commit(1'b1);
    read(ADDR_STATUS);
  endtask

  // runs

  task automatic run_workload();
    longint first_ns;
    longint vector_total;
    deadline_ns = 1.0e6;
    start_up(0, 0);
    for (int f = 0; f < 8; f++)
      send(STREAM_GOOD, f);
    wait_frames_started(2);
    first_ns = longint'($realtime);
    wait_stream_idle();
    $display("FIGURE power_start_ns %0d", first_ns);
    $display("FIGURE power_end_ns %0d", longint'($realtime));
    wait_drained();
    check_registers();

    // steady state from the third frame on
    vector_total = sb_done_cycle[7] - sb_done_cycle[1];
    $display("FIGURE vector_cycles %0d", (vector_total + 6 * 64 - 1) / (6 * 64));
    $display("FIGURE latency_cycles %0d", worst_latency);
    for (int f = 0; f < 8; f++)
      $display("frame %0d: last transfer %0d cycles after its last sample", f, sb_done_cycle[f] - sb_last_sample[f]);
  endtask

  task automatic run_commits();
    deadline_ns = 1.2e6;
    set_ready(READY_RANDOM);
    ready_percent = 70;
    start_up(0, 1);
    load_table(1);
    for (int f = 0; f < 8; f++)
      send(STREAM_GOOD, f);
    for (int f = 1; f < 8; f++)
      commit_during_frame(f, f + 1, f == 2);
    wait_stream_idle();
    wait_drained();

    // the macro that was active before the swap is now the shadow
    if (active_macro != 1'b0)
      fail("bench model: weight_mem0 should be active after two swaps");
    for (int i = 0; i < 256; i += 17)
      read(ADDR_WEIGHT + 12'(4 * i));
    check_registers();
  endtask

  task automatic run_backpressure();
    int dropped;
    deadline_ns = 1.8e6;
    start_up(0, 1);

    // one transfer in 16 cycles on every port, with a new configuration on the first frames
    set_ready(READY_ONE_IN_16);
    for (int f = 0; f < 8; f++)
      send(STREAM_GOOD, f);
    for (int f = 1; f < 5; f++)
      commit_during_frame(f, f + 1, 1'b0);
    wait_stream_idle();
    wait_drained(4000);
    $display("FIGURE slow_sink_latency_cycles %0d", worst_latency);
    for (int f = 0; f < 8; f++)
      $display("frame %0d: last transfer %0d cycles after its last sample", f, sb_done_cycle[f] - sb_last_sample[f]);

    // at exactly the frame rate the drain must keep up, so the latency may not creep from frame to frame
    if (sb_done_cycle[7] - sb_last_sample[7] > sb_done_cycle[0] - sb_last_sample[0] + 16)
      fail($sformatf("the drain falls behind at one transfer in 16 cycles: latency grew from %0d to %0d cycles over 8 frames",
                     sb_done_cycle[0] - sb_last_sample[0], sb_done_cycle[7] - sb_last_sample[7]));
    check_registers();

    // port 3 stalls in mid-drain while frames keep coming; frames that end after it recovers lose nothing
    set_ready(READY_ALWAYS);
    sb_mode_next = SB_DROPS;
    for (int f = 0; f < 8; f++)
      send(STREAM_GOOD, (f + 5) % 8);
    wait_frames_started(10);
    while (port_frame[3] < 9 || port_sub[3] < 10)
      @(posedge clk);
    ready_mode[3] = READY_NEVER;
    repeat (1500) @(posedge clk);
    ready_mode[3] = READY_ALWAYS;
    sb_mode_next = SB_STRICT;
    wait_stream_idle();
    wait_drained();
    close_drop_frames(dropped);
    model_drops += dropped;
    if (dropped > 0)
      sticky[4:3] = 2'b11;
    $display("%0d sub-channels dropped while port 3 stalled", dropped);
    if (dropped == 0)
      fail("the stalled port caused no drop");
    check_registers();

    // sticky bit clears on a write of one
    write(ADDR_STATUS, 32'h0000_0800);
    read(ADDR_STATUS);
  endtask

  task automatic run_pending();
    deadline_ns = 1.2e6;
    start_up(0, 1);

    // register map
    read(ADDR_ID);
    read(ADDR_ID + 12'h2);
    read(ADDR_COMMIT);
    read(ADDR_MBIST);
    read(ADDR_MBIST_FAIL);
    for (int address = 'h24; address < 'h40; address += 4)
      read(12'(address));
    read(12'h048);
    read(12'h07C);
    read(12'h0C0);
    read(12'h3FC);
    write(ADDR_ID, 32'h1234_5678);
    write(ADDR_MBIST_FAIL, 32'hFFFF_FFFF);
    write(ADDR_FRAME_COUNT, 32'h1);
    write(ADDR_MALFORMED_COUNT, 32'h1);
    write(ADDR_REFUSED_COUNT, 32'h1);
    write(ADDR_DRAIN_DROP_COUNT, 32'h1);
    write(12'h0C4, 32'h1);
    write(12'h034, 32'h1);
    read(ADDR_ID);
    write(ADDR_SCALING, 32'hFFFF_FFF5);
    read(ADDR_SCALING);
    write(ADDR_MAP, 32'hFEDC_BA98);
    read(ADDR_MAP);
    write(ADDR_LEVEL + 12'h3C, 32'hABCD_1234);
    read(ADDR_LEVEL + 12'h3C);
    write(ADDR_WEIGHT + 12'h3FD, 32'h0102_0304);
    read(ADDR_WEIGHT + 12'h3FC);
    write(ADDR_WEIGHT + 12'h014, 32'h1357_9BDF);
    read(ADDR_WEIGHT + 12'h014);

    // Pairs of accesses whose word address and data differ in every bit that the register uses, and every
    // register read twice with the complement of its value on PWDATA, which a read ignores.
    for (int b = 0; b < 8; b++) begin
      write(ADDR_LEVEL + 12'(4 * b), {16'h0, {4{4'(b)}}});
      write(ADDR_LEVEL + 12'(4 * (15 - b)), {16'h0, ~{4{4'(b)}}});
    end
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < 2; i++) begin
        apb_call(REQUEST_READ, 1'b0, ADDR_LEVEL + 12'(4 * b), ~shadow_level[b]);
        apb_call(REQUEST_READ, 1'b0, ADDR_LEVEL + 12'(4 * (15 - b)), ~shadow_level[15 - b]);
      end
    for (int i = 0; i < 4; i++) begin
      logic [7:0] index;
      logic [31:0] word;
      index = {4{2'(i)}};
      word = {16{2'(i)}} ^ 32'h3C3C_C3C3;
      write(ADDR_WEIGHT + 12'(4 * index), word);
      write(ADDR_WEIGHT + 12'(4 * (8'hFF ^ index)), ~word);
      apb_call(REQUEST_READ, 1'b0, ADDR_WEIGHT + 12'(4 * index), ~word);
      apb_call(REQUEST_READ, 1'b0, ADDR_WEIGHT + 12'(4 * (8'hFF ^ index)), word);
      read(ADDR_WEIGHT + 12'(4 * index));
    end
    write(ADDR_MAP, 32'h0F0F_0F0F);
    write(ADDR_SCALING, 32'hFFFF_FFF0);
    apb_call(REQUEST_READ, 1'b0, ADDR_MAP, 32'hFFFF_FFFF);
    apb_call(REQUEST_READ, 1'b0, ADDR_SCALING, 32'hFFFF_FFFF);
    read(12'hFFC);
    read(ADDR_ID);
    read(ADDR_MAP);
    read(ADDR_SCALING);
    write(ADDR_MBIST, 32'h0000_0000);
    read(ADDR_MBIST);
    write(ADDR_STATUS, 32'hFFFF_FFFF);
    read(ADDR_STATUS);
    check_registers();

    // a commit held pending by a frame that pauses in its middle
    send(STREAM_GOOD, 0, 0, 500, 3500);
    send(STREAM_GOOD, 1);
    send(STREAM_GOOD, 2);
    wait_frames_started(1);
    write_config(2);
    while (beats_driven < 500)
      @(posedge clk);
    commit(1'b0);
    if (!commit_pending)
      fail("bench schedule: the commit did not stay pending");
    read(ADDR_STATUS);
    write(ADDR_WEIGHT + 12'h014, 32'h2468_ACE0);
    read(ADDR_WEIGHT + 12'h014);
    write(ADDR_LEVEL + 12'h8, 32'h0000_7777);
    write(ADDR_MAP, 32'h0123_4567);
    write(ADDR_SCALING, 32'h0000_000F);
    read(ADDR_SCALING);
    read(ADDR_MAP);
    read(ADDR_LEVEL + 12'h8);
    write(ADDR_COMMIT, 32'h1);
    write(ADDR_MBIST, 32'h1);
    read(ADDR_MBIST);
    read(ADDR_STATUS);
    if (frames_started != 1)
      fail("bench schedule: the pause ended before the accesses");
    wait_frames_started(2);
    repeat (20) @(posedge clk);
    read(ADDR_STATUS);
    read(ADDR_WEIGHT + 12'h014);
    wait_stream_idle();
    wait_drained();
    check_registers();
  endtask

  task automatic run_malformed();
    deadline_ns = 1.5e6;
    start_up(0, 1);
    load_table(1);

    // commit, malformed frame, good frame
    send(STREAM_GOOD, 0);
    send(STREAM_EARLY_TLAST, 1, 300);
    send(STREAM_GOOD, 2, 0, -1, 0, 10);
    commit_during_frame(1, 2, 1'b0);
    wait_frames_started(2);
    repeat (20) @(posedge clk);
    read(ADDR_STATUS);

    // each kind of malformed frame
    send(STREAM_NO_TUSER, 3);
    send(STREAM_GOOD, 4);
    send(STREAM_NO_TLAST, 5);
    send(STREAM_GOOD, 6);
    send(STREAM_PARTIAL, 7, 500);
    send(STREAM_GOOD, 0);
    send(STREAM_IDLE, 0, 40);
    send(STREAM_TUSER_TLAST, 2);
    send(STREAM_GOOD, 1);

    // a commit with a swap taken by the frame cut short by tuser
    commit_during_frame(6, 3, 1'b1);
    wait_stream_idle();
    wait_drained();
    if (model_malformed != 5)
      fail($sformatf("bench model counts %0d malformed frames, 5 sent", model_malformed));
    check_registers(1'b1);
    write(ADDR_STATUS, 32'h0000_0800);
    read(ADDR_STATUS);
  endtask

  task automatic run_presetn();
    logic [31:0] value;
    logic [31:0] level_before;
    bit error;
    bit aborted;
    int waits;
    deadline_ns = 1.2e6;
    set_ready(READY_RANDOM);
    ready_percent = 80;
    start_up(0, 1);
    for (int f = 0; f < 7; f++)
      send(STREAM_GOOD, f);

    // commit pending while presetn pulses, with a read in its access phase across the release
    wait_frames_started(2);
    repeat (8) @(posedge clk);
    write_config(2);
    commit(1'b0);
    if (!commit_pending)
      fail("bench schedule: the commit did not stay pending");
    @(negedge pclk);
    #3.3;
    presetn = 1'b0;
    apb_abort_on_reset = 1'b0;
    fork
      apb_transfer(1'b0, ADDR_MAP, '0, value, error, aborted, waits);
      begin
        repeat (6) begin
          @(posedge pclk);
          if (apb_pready !== 1'b0)
            fail("PREADY high while presetn is low");
        end
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    apb_abort_on_reset = 1'b1;
    if (error || value !== configs[2 * CONFIG_WORDS + 1])
      fail($sformatf("read across the presetn release: error %0b data %08h", error, value));
    read(ADDR_STATUS);
    if (frames_started != 2)
      fail("bench schedule: the commit was taken before the presetn checks ended");

    // a level write cut by presetn takes effect whole or not at all
    wait_frames_started(3);
    repeat (8) @(posedge clk);
    read(ADDR_STATUS);
    level_before = shadow_level[3];
    fork
      apb_transfer(1'b1, ADDR_LEVEL + 12'hC, 32'h0000_2345, value, error, aborted, waits);
      begin
        repeat (3) @(posedge pclk);
        #2.1;
        presetn = 1'b0;
        repeat (3) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    if (!aborted)
      fail("the bench did not abort the write at presetn");

    // a read whose setup phase is the first pclk cycle after the release
    @(posedge pclk);
    raw_read(ADDR_LEVEL + 12'hC, value, error);
    if (error || (value !== level_before && value !== 32'h0000_2345))
      fail($sformatf("LEVEL[3] after the cut write: error %0b data %08h", error, value));
    shadow_level[3] = value;

    // the core kept running on its committed configuration
    commit_during_frame(4, 3, 1'b0);
    commit_during_frame(5, 1, 1'b0);
    wait_stream_idle();
    wait_drained();
    check_registers();
  endtask

  task automatic run_rstn();
    logic [31:0] value;
    bit error;
    bit aborted;
    bit taken;
    int writes_taken;
    int waits;
    deadline_ns = 2.5e6;
    start_up(0, 1);
    load_table(1);

    // half of a new table written when rst_n falls in mid-traffic
    for (int f = 0; f < 8; f++)
      send(STREAM_GOOD, f);
    wait_frames_started(1);
    load_table(4, 0, 128);
    if (frames_started < 3 || !stream_busy)
      fail("bench schedule: the reset does not fall in mid-traffic");
    repeat (37) @(posedge clk);
    #1.3;
    assert_core_reset();
    @(posedge clk);
    #0.1;
    if (beam_tvalid !== 8'h00)
      fail("beam_tvalid still high during rst_n");

    // the bridge refuses accesses while the core is in reset
    repeat (5) @(posedge pclk);
    apb_transfer(1'b0, ADDR_STATUS, '0, value, error, aborted, waits);
    if (!error)
      fail("read during rst_n completed without PSLVERR");
    if (waits != 1)
      fail($sformatf("read refused during rst_n ended after %0d wait states, not one", waits));
    apb_transfer(1'b1, ADDR_MAP, 32'h1111_1111, value, error, aborted, waits);
    if (!error)
      fail("write during rst_n completed without PSLVERR");
    repeat (20) @(posedge clk);
    abandon_frames(1'b1);

    // elem_tuser in the first cycle after the release is seen and refused; an APB write at once
    release_core_reset();
    repeat (2)
      @(posedge clk);
    #0.1;
    send(STREAM_GOOD, 0);
    reg_write(ADDR_MAP, configs[3 * CONFIG_WORDS + 1], taken);
    $display("write in the first pclk cycle after rst_n %s", taken ? "taken" : "refused");
    settle_core_release();
    read(ADDR_MAP);
    wait_stream_idle();
    check_registers();

    // weight_mem0 is active and holds the half-written table, and accesses go to weight_mem1
    for (int i = 0; i < 256; i += 51)
      read(ADDR_WEIGHT + 12'(4 * i));
    send(STREAM_GOOD, 1);
    wait_stream_idle();
    write_config(2);
    commit(1'b0);
    send(STREAM_GOOD, 2);
    send(STREAM_GOOD, 3);
    wait_stream_idle();
    wait_drained();
    check_registers();

    // elem_tuser one cycle earlier is lost, and the frame counts as malformed at its next beat
    send(STREAM_GOOD, 4);
    wait_frames_started(frames_started + 1);
    repeat (100) @(posedge clk);
    assert_core_reset();
    repeat (5) @(posedge clk);
    abandon_frames(1'b1);
    release_core_reset();
    @(posedge clk);
    #0.1;
    send(STREAM_GOOD, 4);
    send(STREAM_GOOD, 5);
    settle_core_release();
    wait_stream_idle();
    check_registers();

    // a short rst_n pulse while a commit write is in flight
    write_config(2);
    fork
      apb_transfer(1'b1, ADDR_COMMIT, 32'h0, value, error, aborted, waits);
      begin
        repeat (3) @(posedge pclk);
        #1.1;
        assert_core_reset();
        #4.0;
        rst_n = 1'b1;
        rx_blind_through = cycle + 1;
        stream_abort = 1'b0;
        core_in_reset = 1'b0;
        core_release_window = 1'b1;
      end
    join
    if (!error)
      fail("commit write cut by rst_n completed without PSLVERR");
    settle_core_release();
    repeat (100) @(posedge clk);
    read(ADDR_STATUS);
    send(STREAM_GOOD, 7);
    wait_stream_idle();
    check_registers();

    // frames after the next commit are weighted by weight_mem0
    write_config(2);
    commit(1'b0);
    send(STREAM_GOOD, 4);
    wait_stream_idle();
    wait_drained();
    check_registers();

    // Writes across a short rst_n pulse, each to its own LEVEL register, so that a write refused with PSLVERR
    // can be told from one that was taken. The writes start one pclk cycle later on each pass.
    for (int offset = 0; offset < 4; offset++) begin
      assert_core_reset();
      writes_taken = 0;
      fork
        begin
          repeat (5) @(posedge clk);
          release_core_reset();
        end
        begin
          repeat (offset) @(posedge pclk);
          for (int b = 0; b < 16; b++) begin
            apb_transfer(1'b1, ADDR_LEVEL + 12'(4 * b), 32'h0000_1000 + 32'(16 * offset + b), value, error, aborted,
                         waits);
            if (!error) begin
              shadow_level[b] = 32'h0000_1000 + 32'(16 * offset + b);
              writes_taken++;
            end
          end
        end
      join
      $display("%0d of 16 writes taken across rst_n with %0d pclk cycles of delay", writes_taken, offset);
      settle_core_release();
      for (int b = 0; b < 16; b++)
        read(ADDR_LEVEL + 12'(4 * b));
    end
    check_registers();
  endtask

  // In the runs that time STATUS accesses pclk is 8/3 of clk, so every third pclk edge has the same phase to
  // clk, and a STATUS access set up a fixed number of pclk edges later reaches the registers a fixed number of
  // clk cycles after it. Each cycle of delay moves the release of the beats, and the event that follows them,
  // one clk cycle later. Reads and writes take the same path to the registers, so the write with the delay of
  // the read that meets the event meets it too.
  task automatic timed_status(input int delay, input int launch_edges, input int beats, input bit write_access,
                              input logic [31:0] bits, output logic [31:0] value);
    bit error;
    bit aborted;
    int waits;
    do
      @(posedge pclk);
    while (pclk_count % 3 != 0);
    fork
      begin
        repeat (launch_edges - 1)
          @(posedge pclk);
        @(negedge pclk);
        apb_transfer(write_access, ADDR_STATUS, bits, value, error, aborted, waits);
        if (error || aborted)
          fail($sformatf("timed STATUS %s ended with PSLVERR %0b, aborted %0b", write_access ? "write" : "read", error,
                         aborted));
      end
      begin
        repeat (delay)
          @(posedge clk);
        @(negedge clk);
        if (stream_steps != 0)
          fail("bench schedule: the beats released before are not sent yet");
        stream_steps = beats;
      end
    join
  endtask

  // Bits 9 and 10 are set by one butterfly or one levelled transfer of a frame that carries a single
  // sub-channel of a case frame. All but the frame's last beat are sent first, and the timed access releases
  // the last one. The event then follows after the transform, or after the transform and part of the drain.
  localparam logic [31:0] TRANSFORM_BIT = 32'h0000_0200;
  localparam logic [31:0] LEVEL_BIT = 32'h0000_0400;
  localparam int SATURATION_SWEEP_CYCLES = 64;

  // pclk edges from a reference edge to the setup phase of the timed access, which puts the event near the
  // middle of the span of release delays
  localparam int TRANSFORM_LAUNCH_EDGES = 400;
  localparam int LEVEL_LAUNCH_EDGES = 415;

  task automatic hold_last_beat(input int frame, input int subchannel);
    send(STREAM_STEPPED, frame, 0, -1, 0, 0, ~(64'b1 << subchannel));
    @(negedge clk);
    if (stream_steps != 0)
      fail("bench schedule: the beats released before are not sent yet");
    stream_steps = 1023;
    while (stream_steps != 0)
      @(posedge clk);

    // the frame before has left the transform and the drain
    wait_drained();
    repeat (20)
      @(posedge clk);
  endtask

  // the event has passed once the frame has drained
  task automatic clear_saturation_bit(input logic [31:0] bits);
    wait_stream_idle();
    wait_drained();
    read(ADDR_STATUS);
    write(ADDR_STATUS, bits);
    read(ADDR_STATUS);
  endtask

  // seen: the event came before the read reached the registers
  task automatic saturation_read(input int delay, input int launch_edges, input int frame, input int subchannel,
                                 input logic [31:0] bits, input string name, output bit seen);
    logic [31:0] value;
    logic [31:0] clear_value;
    bit known;
    hold_last_beat(frame, subchannel);
    clear_value = expected_read_data(ADDR_STATUS, known);
    timed_status(delay, launch_edges, 1, 1'b0, bits, value);
    seen = (value & bits) != '0;
    if (value !== clear_value && value !== (clear_value | bits))
      fail($sformatf("timed STATUS read with release delay %0d returned %08h, expected %08h before the %s or %08h after it",
                     delay, value, clear_value, name, clear_value | bits));
    if (seen)
      $display("release delay %0d: the timed read follows the %s", delay, name);
    else
      $display("release delay %0d: the timed read meets or precedes the %s", delay, name);
    clear_saturation_bit(bits);
  endtask

  task automatic saturation_write(input int delay, input int launch_edges, input int frame, input int subchannel,
                                  input logic [31:0] bits, input string name, input bit kept, input string when);
    logic [31:0] value;
    logic [31:0] expected;
    bit error;
    bit known;
    hold_last_beat(frame, subchannel);
    timed_status(delay, launch_edges, 1, 1'b1, bits, value);
    wait_stream_idle();
    wait_drained();
    if (kept)
      sticky = sticky | bits[12:8];
    else
      sticky = sticky & ~bits[12:8];
    expected = expected_read_data(ADDR_STATUS, known);
    raw_read(ADDR_STATUS, value, error);
    if (error || value !== expected)
      fail($sformatf("W1C write of the %s bit reaching the registers %s: STATUS %08h, expected %08h", name, when, value,
                     expected));
    $display("release delay %0d: W1C write %s leaves STATUS %08h", delay, when, value);
    clear_saturation_bit(bits);
  endtask

  // The timed read that meets the event is found by halving the span of delays. The write with that delay
  // meets it too and must leave the bit set, while the write one cycle after the event clears it.
  task automatic saturation_collision(input int launch_edges, input int frame, input int subchannel,
                                      input logic [31:0] bits, input string name);
    bit seen;
    int early = 0;
    int late = SATURATION_SWEEP_CYCLES - 1;
    int middle;
    saturation_read(early, launch_edges, frame, subchannel, bits, name, seen);
    if (!seen) begin
      fail($sformatf("the timed read precedes a %s released %0d cycles after its reference edge", name, early));
      return;
    end
    saturation_read(late, launch_edges, frame, subchannel, bits, name, seen);
    if (seen) begin
      fail($sformatf("the timed read follows a %s released %0d cycles after its reference edge", name, late));
      return;
    end
    while (late - early > 1) begin
      middle = (early + late) / 2;
      saturation_read(middle, launch_edges, frame, subchannel, bits, name, seen);
      if (seen)
        early = middle;
      else
        late = middle;
    end
    saturation_write(early, launch_edges, frame, subchannel, bits, name, 1'b0, "one cycle after the event");
    saturation_write(late, launch_edges, frame, subchannel, bits, name, 1'b1, "in the cycle of the event");
    saturation_write(late + 1, launch_edges, frame, subchannel, bits, name, 1'b1, "one cycle before the event");

    // the timing has not moved
    saturation_read(early, launch_edges, frame, subchannel, bits, name, seen);
    if (!seen)
      fail($sformatf("the timed read with release delay %0d no longer follows the %s", early, name));
    saturation_read(late, launch_edges, frame, subchannel, bits, name, seen);
    if (seen)
      fail($sformatf("the timed read with release delay %0d no longer meets the %s", late, name));
  endtask

  task automatic run_saturation();
    deadline_ns = 2.0e6;
    pclk_half_ns = clk_period_ns * 4.0 / 3.0;
    pclk_locked = 1'b1;
    start_up(6, 11);
    load_table(3);

    // coherent full-scale wave, scaled in every stage: no saturation
    send(STREAM_GOOD, 9);
    wait_stream_idle();
    wait_drained();
    check_registers();

    // the same wave unscaled saturates the transform
    write_config(9);
    commit(1'b0);
    send(STREAM_GOOD, 9);
    wait_stream_idle();
    wait_drained();
    check_registers();
    write(ADDR_STATUS, 32'h0000_0000);
    write(ADDR_STATUS, 32'h0000_0500);
    read(ADDR_STATUS);
    write(ADDR_STATUS, 32'h0000_0200);
    read(ADDR_STATUS);

    // a W1C write in the cycle of a transform saturation; sub-channel 63 saturates one butterfly of stage 3
    saturation_collision(TRANSFORM_LAUNCH_EDGES, 9, 63, TRANSFORM_BIT, "butterfly saturation");
    check_registers();

    // levels of 16 saturate the level stage
    write_config(10);
    commit(1'b0);
    send(STREAM_GOOD, 0);
    wait_stream_idle();
    wait_drained();
    check_registers();
    write(ADDR_STATUS, 32'h0000_0400);
    read(ADDR_STATUS);

    // the same for a level saturation; sub-channel 3 saturates on port 1 alone
    saturation_collision(LEVEL_LAUNCH_EDGES, 0, 3, LEVEL_BIT, "level saturation");
    check_registers();

    // extreme weights on extreme samples: the weighting itself cannot exceed 13 bits
    write_config(0);
    commit(1'b1);
    send(STREAM_GOOD, 8);
    wait_stream_idle();
    wait_drained();
    check_registers();
  endtask

  // poll until the memory test ends, which takes about 5,200 cycles once the datapath is empty
  task automatic finish_mbist(input longint start);
    logic [31:0] value;
    bit error;
    do begin
      repeat (200) @(posedge clk);
      raw_read(ADDR_MBIST, value, error);
      if (!error && value[0] && value[2:1] != 2'b00)
        fail($sformatf("MBIST reads %08h: DONE or FAIL while RUNNING", value));
    end while (!error && value[0] && cycle - start < 20000);
    $display("memory test ran for about %0d cycles", cycle - start);
    if (error || value[2:0] !== 3'b010)
      fail($sformatf("MBIST reads %08h after the test, expected DONE alone", value));
    mbist_running = 1'b0;
    mbist_done = 1'b1;
    read(ADDR_MBIST_FAIL);
  endtask

  task automatic run_mbist();
    longint start;
    deadline_ns = 2.0e6;
    start_up(0, 1);
    load_table(1);

    // the test starts while frame 1 drains, held by port 5, and frame 2 fills
    send(STREAM_GOOD, 0);
    send(STREAM_GOOD, 1);
    send(STREAM_PARTIAL, 2, 600);
    wait_stream_idle();
    while (port_frame[0] < 1 || port_sub[0] < 20)
      @(posedge clk);
    ready_mode[5] = READY_NEVER;
    repeat (30) @(posedge clk);
    write(ADDR_MBIST, 32'h1);
    start = cycle;
    if (!mbist_running)
      fail("memory test start refused");

    // the transfer held in port 5 stays there until taken
    repeat (200) @(posedge clk);
    if (beam_tvalid[5] !== 1'b1)
      fail("port 5 lost its transfer when the memory test started");
    ready_mode[5] = READY_ALWAYS;

    // accesses refused while it runs
    read(ADDR_MBIST);
    read(ADDR_STATUS);
    read(ADDR_WEIGHT + 12'h10);
    write(ADDR_WEIGHT + 12'h10, 32'h1111_2222);
    write(ADDR_LEVEL, 32'h0000_1000);
    write(ADDR_MAP, 32'h0);
    write(ADDR_SCALING, 32'h0);
    write(ADDR_COMMIT, 32'h0);
    write(ADDR_MBIST, 32'h1);
    send(STREAM_GOOD, 3);
    wait_stream_idle();
    read(ADDR_MBIST);

    finish_mbist(start);
    abandon_frames(1'b0);
    check_registers();

    // refused until the next commit, then checked again
    send(STREAM_GOOD, 4);
    wait_stream_idle();
    load_table(1);
    write_config(2);
    commit(1'b1);
    read(ADDR_STATUS);
    send(STREAM_GOOD, 5);
    send(STREAM_GOOD, 6);
    wait_stream_idle();
    wait_drained();
    check_registers();

    // twice more from a datapath with no traffic at all, the second test straight after the first
    for (int i = 0; i < 2; i++) begin
      write(ADDR_MBIST, 32'h1);
      start = cycle;
      if (!mbist_running)
        fail("memory test start refused with the datapath idle");
      read(ADDR_MBIST);
      read(ADDR_MBIST_FAIL);
      read(ADDR_STATUS);
      finish_mbist(start);
    end
    send(STREAM_GOOD, 7);
    wait_stream_idle();
    check_registers();
  endtask

  // inputs change once a 40 ns scan cycle, half a period after its slot 3 edge
  task automatic next_scan_cycle();
    do
      @(negedge scan_clk);
    while (scan_slot != 3);
  endtask

  // An APB access in test mode. The bridge clocks once in every scan cycle, in slot 2 or 3, so the access
  // moves one APB cycle a scan cycle. Pattern bit i gives scan_en for cycle i, cycling.
  task automatic scan_apb_access(input bit write_access, input logic [11:0] address, input logic [31:0] data,
                                 input logic [7:0] pattern, output bit completed);
    int i = 0;
    completed = 1'b0;
    next_scan_cycle();
    scan_en = pattern[0];
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write_access;
    apb_paddr = address;
    apb_pwdata = data;
    next_scan_cycle();
    scan_en = pattern[1];
    apb_penable = 1'b1;
    for (i = 2; i < 100 && !completed; i++) begin
      next_scan_cycle();
      scan_en = pattern[i % 8];
      completed = apb_pready === 1'b1;
    end
    next_scan_cycle();
    scan_en = pattern[i % 8];
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic run_scan();
    bit completed;
    int shift_cycles = 1536;
    deadline_ns = 1.0e6;
    set_ready(READY_ALWAYS);
    reset_both();
    read(ADDR_ID);

    // test mode with both resets asserted: no port may move
    clk_enable = 1'b0;
    pclk_enable = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_in_reset = 1'b1;
    #20;

    // scan_clk runs for a few edges with test_mode low, as in functional mode. The generator takes its held
    // state on those edges, and without them it starts the session from whatever state it had.
    scan_clk_enable = 1'b1;
    repeat (3)
      @(negedge scan_clk);
    scan_clk_enable = 1'b0;
    #20;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #20;
    scan_clk_enable = 1'b1;
    repeat (64) begin
      @(negedge scan_clk);
      scan_in = 16'($urandom);
      if (beam_tvalid !== 8'h00 || apb_pready !== 1'b0)
        fail($sformatf("beam_tvalid %02h apb_pready %0b in test mode under reset", beam_tvalid, apb_pready));
    end

    // shift random data; the window after the chains have filled is the shift power workload
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int i = 0; i < shift_cycles; i++) begin
      if (i == 1024)
        $display("FIGURE shift_start_ns %0d", longint'($realtime));
      repeat (4) @(negedge scan_clk);
      scan_in = 16'($urandom);
    end
    $display("FIGURE shift_end_ns %0d", longint'($realtime));

    // both resets again, acting directly in test mode, and capture cycles from here
    next_scan_cycle();
    scan_en = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4)
      next_scan_cycle();
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (40)
      next_scan_cycle();
    // From here every change of an APB or beam output is checked against the slot of its group. In shift
    // cycles the registers of a scan netlist take scan data, so only accesses in capture cycles must finish.
    slot_check = 1'b1;
    scan_apb_access(1'b0, ADDR_ID, '0, 8'h00, completed);
    if (!completed)
      fail("APB read in capture cycles not answered in 100 scan cycles");

    // commit and one frame; the macros are held disabled, so the transfers carry unknown data
    scan_apb_access(1'b1, ADDR_COMMIT, '0, 8'h00, completed);
    if (!completed)
      fail("APB write in capture cycles not answered in 100 scan cycles");
    for (int n = 0; n < 1024; n++) begin
      next_scan_cycle();
      elem_tvalid = 1'b1;
      elem_tdata = 24'($urandom);
      elem_tuser = n == 0;
      elem_tlast = n == 1023;
    end
    next_scan_cycle();
    elem_tvalid = 1'b0;
    elem_tuser = 1'b0;
    elem_tlast = 1'b0;
    for (int i = 0; i < 3000 && capture_changes[1] < 256; i++)
      next_scan_cycle();
    if (capture_changes[1] == 0)
      fail("no beam port changed after a frame in capture cycles");

    // the rest of the drain in mixed cycles, then accesses in shift cycles alone and mixed
    for (int i = 0; i < 256; i++) begin
      next_scan_cycle();
      scan_en = i[1] ^ i[3];
    end
    scan_apb_access(1'b0, ADDR_STATUS, '0, 8'hFF, completed);
    scan_apb_access(1'b0, ADDR_ID, '0, 8'b0110_0101, completed);
    scan_apb_access(1'b1, ADDR_SCALING, 32'h5, 8'b1001_1010, completed);
    scan_apb_access(1'b0, ADDR_SCALING, '0, 8'b0011_0110, completed);
    repeat (4)
      next_scan_cycle();
    slot_check = 1'b0;
    $display("in test mode the APB outputs changed on %0d shift and %0d capture edges, the beam ports on %0d and %0d",
             shift_changes[3], capture_changes[3], shift_changes[1], capture_changes[1]);

    // back to functional mode
    scan_clk_enable = 1'b0;
    scan_en = 1'b0;
    #20;
    test_mode = 1'b0;
    #20;
    clk_enable = 1'b1;
    pclk_enable = 1'b1;
    reset_both();
    read(ADDR_ID);
    check_registers();
  endtask

  // An APB access in capture cycles alone, with the inputs changed once a scan cycle as in scan_apb_access.
  // It ends in the scan cycle that follows PREADY.
  task automatic capture_access(input bit write_access, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] value, output bit error, output bit completed);
    int waits = 0;
    completed = 1'b0;
    value = '0;
    error = 1'b0;
    next_scan_cycle();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write_access;
    apb_paddr = address;
    apb_pwdata = data;
    next_scan_cycle();
    apb_penable = 1'b1;
    while (!completed && waits < 100) begin
      next_scan_cycle();
      waits++;
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        value = apb_prdata;
        error = apb_pslverr;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!completed)
      fail($sformatf("APB %s of %03h in capture cycles not answered in 100 scan cycles", write_access ? "write" : "read",
                     address));
  endtask

  task automatic capture_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit error;
    bit completed;
    capture_access(1'b0, address, '0, value, error, completed);
    if (completed && (error || value !== expected))
      fail($sformatf("%s: read of %03h in capture cycles gave %08h (PSLVERR %0b), expected %08h", what, address, value,
                     error, expected));
  endtask

  // rst_n low for 10 ns around a slot 0 edge, so that no group clocks while it is low
  task automatic capture_reset_pulse();
    next_scan_cycle();
    rst_n = 1'b0;
    @(negedge scan_clk);
    @(negedge scan_clk);
    rst_n = 1'b1;
  endtask

  bit second_pulse_done = 1'b0;

  // A frame whose sub-channels 4 to 7 are taken in capture cycles, between a start and a rest in functional
  // mode. The macros are held disabled in them, so the rows of those sub-channels keep what was there before.
  localparam logic [63:0] CAPTURE_SUBCHANNELS = 64'h0000_0000_0000_00F0;

  task automatic capture_gap_frame(input int frame);
    wait_drained();
    send(STREAM_PARTIAL, frame, 64, -1, 0, 0, CAPTURE_SUBCHANNELS);
    wait_stream_idle();
    repeat (20)
      @(posedge clk);

    // into capture cycles with every clock stopped and no reset, so the frame stays in the receiver
    clk_enable = 1'b0;
    pclk_enable = 1'b0;
    #20;
    scan_clk_enable = 1'b1;
    repeat (3)
      @(negedge scan_clk);
    scan_clk_enable = 1'b0;
    #20;
    test_mode = 1'b1;
    scan_en = 1'b0;
    #20;
    scan_clk_enable = 1'b1;
    for (int n = 64; n < 128; n++) begin
      next_scan_cycle();
      elem_tvalid = 1'b1;
      elem_tdata = samples[frame * 1024 + n];
      elem_tuser = 1'b0;
      elem_tlast = 1'b0;
      beats_driven++;
      model_beat(1'b0, 1'b0, frame, CAPTURE_SUBCHANNELS);
    end
    next_scan_cycle();
    elem_tvalid = 1'b0;
    repeat (20)
      next_scan_cycle();

    // back with the clocks stopped, and the rest of the frame in functional mode
    scan_clk_enable = 1'b0;
    #20;
    test_mode = 1'b0;
    #20;
    clk_enable = 1'b1;
    pclk_enable = 1'b1;
    send(STREAM_REST, frame, 128, -1, 0, 0, CAPTURE_SUBCHANNELS);
    wait_stream_idle();
  endtask

  // Access lengths in capture cycles (interface chapter, Test): a register access takes 17 scan cycles from its setup
  // cycle to its apb_pready cycle, both counted, and a weight access 21, one more when presetn fell and rose in
  // the scan cycle before the setup cycle.
  localparam int CAPTURE_REGISTER_CYCLES = 17;
  localparam int CAPTURE_WEIGHT_CYCLES = 21;

  // cycles is the number of the scan cycle under way, the setup cycle being 1: the slot 2 edge that ends it samples
  // the APB inputs set after its slot 3 edge, and the apb_pready seen there, which no edge changes before it.
  task automatic capture_timed_access(input bit write_access, input logic [11:0] address, input logic [31:0] data,
                                      input int expected_cycles, input string what);
    int cycles = 1;
    bit completed = 1'b0;
    next_scan_cycle();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write_access;
    apb_paddr = address;
    apb_pwdata = data;
    next_scan_cycle();
    cycles++;
    apb_penable = 1'b1;
    while (!completed && cycles <= 100) begin
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        if (apb_pslverr !== 1'b0)
          fail($sformatf("%s: APB %s of %03h in capture cycles ended with PSLVERR", what,
                         write_access ? "write" : "read", address));
        if (!write_access && address < ADDR_WEIGHT && apb_prdata !== data)
          fail($sformatf("%s: read of %03h in capture cycles gave %08h, expected %08h", what, address, apb_prdata,
                         data));
      end else begin
        next_scan_cycle();
        cycles++;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!completed)
      fail($sformatf("%s: APB %s of %03h in capture cycles not answered in 100 scan cycles", what,
                     write_access ? "write" : "read", address));
    else if (cycles != expected_cycles)
      fail($sformatf("%s: APB %s of %03h in capture cycles took %0d scan cycles, expected %0d", what,
                     write_access ? "write" : "read", address, cycles, expected_cycles));
  endtask

  // presetn low from the start of a scan cycle for one or two scan_clk periods, so that it rises before the
  // cycle's group edge and no access is under way
  task automatic capture_presetn_pulse(input int periods);
    next_scan_cycle();
    presetn = 1'b0;
    #1;
    if (apb_prdata !== '0 || apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
      fail($sformatf("APB outputs %08h, PREADY %b, PSLVERR %b 1 ns after presetn fell in capture cycles, expected 0",
                     apb_prdata, apb_pready, apb_pslverr));
    repeat (periods)
      @(negedge scan_clk);
    presetn = 1'b1;
  endtask

  task automatic capture_access_lengths();
    string what;
    capture_timed_access(1'b0, ADDR_ID, ID_VALUE, CAPTURE_REGISTER_CYCLES, "register read");
    capture_timed_access(1'b1, ADDR_SCALING, 32'h0000_0003, CAPTURE_REGISTER_CYCLES, "register write");
    capture_timed_access(1'b0, ADDR_SCALING, 32'h0000_0003, CAPTURE_REGISTER_CYCLES, "register read back");
    capture_timed_access(1'b0, ADDR_WEIGHT + 12'h010, '0, CAPTURE_WEIGHT_CYCLES, "weight read");
    // The setup cycle follows the pulse's cycle at once (one cycle more) or one cycle later (no change). The
    // pulse's cycle itself carries no access, since next_scan_cycle() starts the setup cycle at the next one.
    for (int periods = 1; periods <= 2; periods++) begin
      for (int gap = 0; gap <= 1; gap++) begin
        what = $sformatf("after presetn low for %0d scan_clk periods, setup %0d scan cycles later", periods, gap + 1);
        capture_presetn_pulse(periods);
        repeat (gap)
          next_scan_cycle();
        capture_timed_access(1'b0, ADDR_ID, ID_VALUE, CAPTURE_REGISTER_CYCLES + (gap == 0), {what, ", register read"});
        capture_presetn_pulse(periods);
        repeat (gap)
          next_scan_cycle();
        capture_timed_access(1'b1, ADDR_SCALING, 32'h0000_0005, CAPTURE_REGISTER_CYCLES + (gap == 0),
                             {what, ", register write"});
        capture_presetn_pulse(periods);
        repeat (gap)
          next_scan_cycle();
        capture_timed_access(1'b0, ADDR_WEIGHT + 12'h010, '0, CAPTURE_WEIGHT_CYCLES + (gap == 0),
                             {what, ", weight read"});
        capture_timed_access(1'b0, ADDR_SCALING, 32'h0000_0005, CAPTURE_REGISTER_CYCLES, {what, ", read back"});
      end
    end
  endtask

  task automatic run_capture();
    string taken_list = "";
    logic [31:0] value;
    logic [31:0] fail_map;
    logic [31:0] held_value;
    bit error;
    bit fail_map_error;
    bit completed;
    int taken;
    int reads;
    deadline_ns = 1.5e6;
    set_ready(READY_ALWAYS);
    reset_both();
    read(ADDR_ID);

    // into capture cycles with both resets asserted, as in the scan run
    clk_enable = 1'b0;
    pclk_enable = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_in_reset = 1'b1;
    #20;
    scan_clk_enable = 1'b1;
    repeat (3)
      @(negedge scan_clk);
    scan_clk_enable = 1'b0;
    #20;
    test_mode = 1'b1;
    scan_en = 1'b0;
    #20;
    scan_clk_enable = 1'b1;
    repeat (4)
      next_scan_cycle();
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (40)
      next_scan_cycle();
    slot_check = 1'b1;
    capture_expect(ADDR_ID, ID_VALUE, "after the resets in test mode");
    capture_access_lengths();

    // A second rst_n pulse at each scan cycle of the first accesses after a first one. Whatever access the
    // second pulse meets, SCALING reads its reset value once the core has left reset.
    for (int delay = 0; delay < 24; delay++) begin
      capture_reset_pulse();
      second_pulse_done = 1'b0;
      taken = 0;
      fork
        while (!second_pulse_done) begin
          capture_access(1'b1, ADDR_SCALING, 32'h0000_000F, value, error, completed);
          if (completed && !error)
            taken++;
        end
        begin
          repeat (delay)
            next_scan_cycle();
          capture_reset_pulse();
          second_pulse_done = 1'b1;
        end
      join
      taken_list = $sformatf("%s %0d", taken_list, taken);
      repeat (40)
        next_scan_cycle();
      capture_expect(ADDR_SCALING, 32'h0, $sformatf("SCALING written across a rst_n pulse %0d scan cycles after another",
                                                    delay));
    end
    $display("writes taken before the second rst_n pulse, by its delay:%s", taken_list);

    // The macros are held disabled in test mode, so a memory test in capture cycles reads neither pattern back
    // and fails every macro.
    capture_access(1'b1, ADDR_MBIST, 32'h1, value, error, completed);
    if (!completed || error)
      fail("memory test start in capture cycles refused");

    // the reads follow each other with no gap, so that one of them falls in the last cycles of the test
    reads = 0;
    do begin
      capture_access(1'b0, ADDR_MBIST, '0, value, error, completed);
      reads++;
      if (completed && !error && value[0] && value[2:1] != 2'b00)
        fail($sformatf("MBIST reads %08h in capture cycles: DONE or FAIL while RUNNING", value));
    end while (completed && !error && value[0] && reads < 1000);
    $display("memory test in capture cycles polled %0d times", reads);

    // No macro is read in this run before the test, so in a four-state simulation the read data of every
    // macro stays unknown. The compares in the bank ports and the weighting take an unknown mismatch for none,
    // and the test ends with DONE alone and MBIST_FAIL at 0, where any known read data fails every macro. This
    // check then fails, once, with those values.
    capture_access(1'b0, ADDR_MBIST_FAIL, '0, fail_map, fail_map_error, completed);
    if (error || value !== 32'h6 || fail_map_error || fail_map !== 32'h3FFF)
      fail($sformatf("memory test in capture cycles: MBIST %08h, MBIST_FAIL %08h, expected 00000006 (DONE and FAIL) and 00003fff",
                     value, fail_map));
    repeat (4)
      next_scan_cycle();
    slot_check = 1'b0;

    // back to functional mode with the clocks stopped and no reset, so the failed result stays
    scan_clk_enable = 1'b0;
    #20;
    test_mode = 1'b0;
    #20;
    clk_enable = 1'b1;
    pclk_enable = 1'b1;
    clear_core_model();
    core_in_reset = 1'b0;
    mbist_done = 1'b1;
    raw_read(ADDR_MBIST, held_value, error);
    if (error || held_value !== value)
      fail($sformatf("MBIST reads %08h in functional mode after the test in capture cycles, %08h in them", held_value,
                     value));
    raw_read(ADDR_MBIST_FAIL, held_value, error);
    if (error || held_value !== fail_map)
      fail($sformatf("MBIST_FAIL reads %08h in functional mode after the test in capture cycles, %08h in them",
                     held_value, fail_map));

    // a test with the macros enabled clears every fail flag of the one before
    write(ADDR_MBIST, 32'h1);
    if (!mbist_running)
      fail("memory test start refused after the test in capture cycles");
    finish_mbist(cycle);
    check_registers();

    // That test has left zeros in every macro, so the sub-channels taken in capture cycles give zero beams.
    // Three frames in a row fill each buffer once.
    load_table(0);
    write_config(0);
    commit(1'b1);
    for (int f = 0; f < 3; f++)
      capture_gap_frame(f);
    wait_drained();
    check_registers();

    reset_both();
    read(ADDR_ID);
    check_registers();
  endtask

  // Frame 0 drains with port 7 never ready, so the drain waits at its sub-channel 1. Frame 3 fills the same
  // buffer and is released 16 beats at a time, from the middle of one sub-channel to the middle of the next,
  // so each release after the first takes the fill into the sub-channel that the drain waits on, which is
  // dropped.
  localparam logic [31:0] DROP_BITS = 32'h0000_1800;

  // pclk edges from a reference edge to the setup phase of a timed access, and the span of release delays
  localparam int LAUNCH_EDGES = 24;
  localparam int SWEEP_CYCLES = 128;

  task automatic release_beats(input int count, input bit drop);
    @(negedge clk);
    if (stream_steps != 0)
      fail("bench schedule: the beats released before are not sent yet");
    stream_steps = count;
    repeat (64)
      @(posedge clk);
    if (drop) begin
      model_drops++;
      sticky[4:3] = 2'b11;
    end
  endtask

  task automatic clear_drop_bits();
    write(ADDR_STATUS, DROP_BITS);
    read(ADDR_STATUS);
  endtask

  task automatic timed_drop(input int delay, input bit write_access, output logic [31:0] value);
    timed_status(delay, LAUNCH_EDGES, 16, write_access, DROP_BITS, value);
    repeat (64)
      @(posedge clk);
    model_drops++;
    sticky[4:3] = 2'b11;
  endtask

  // seen: the drop came before the read reached the registers
  task automatic sweep_read(input int delay, output bit seen);
    logic [31:0] value;
    logic [31:0] clear_value;
    bit known;
    clear_value = expected_read_data(ADDR_STATUS, known);
    timed_drop(delay, 1'b0, value);
    seen = value[12];
    if (value !== clear_value && value !== (clear_value | DROP_BITS))
      fail($sformatf("timed STATUS read with release delay %0d returned %08h, expected %08h before the drop or %08h after it",
                     delay, value, clear_value, clear_value | DROP_BITS));
    if (seen)
      $display("release delay %0d: the timed read follows the drop", delay);
    else
      $display("release delay %0d: the timed read meets or precedes the drop", delay);
    read(ADDR_STATUS);
    read(ADDR_DRAIN_DROP_COUNT);
    clear_drop_bits();
  endtask

  task automatic sweep_write(input int delay, input bit kept, input string when);
    logic [31:0] value;
    logic [31:0] expected;
    bit error;
    bit known;
    timed_drop(delay, 1'b1, value);
    sticky[4:3] = {kept, kept};
    expected = expected_read_data(ADDR_STATUS, known);
    raw_read(ADDR_STATUS, value, error);
    if (error || value !== expected)
      fail($sformatf("W1C write of bits 12 and 11 reaching the registers %s: STATUS %08h, expected %08h", when, value,
                     expected));
    $display("release delay %0d: W1C write %s leaves STATUS %08h", delay, when, value);
    read(ADDR_DRAIN_DROP_COUNT);
    clear_drop_bits();
  endtask

  task automatic presetn_pulse();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4)
      @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic run_drain_status();
    logic [31:0] value;
    bit error;
    bit seen;
    int early;
    int late;
    int middle;
    int dropped;
    int refused;
    deadline_ns = 0.6e6;
    pclk_half_ns = clk_period_ns * 4.0 / 3.0;
    pclk_locked = 1'b1;
    ready_mode[7] = READY_NEVER;
    sb_mode_next = SB_DROPS;
    start_up(0, 1);
    for (int f = 0; f < 3; f++)
      send(STREAM_GOOD, f);
    send(STREAM_STEPPED, 3);
    while (beats_driven < 3 * 1024 || port_sub[6] < 2)
      @(posedge clk);
    repeat (20)
      @(posedge clk);

    // the first half of sub-channel 0 of frame 3 overwrites none that the drain still holds
    release_beats(8, 1'b0);
    read(ADDR_STATUS);
    read(ADDR_DRAIN_DROP_COUNT);

    // set by a drop together with FRAME_DROPPED, and counted
    release_beats(16, 1'b1);
    read(ADDR_STATUS);
    read(ADDR_DRAIN_DROP_COUNT);

    // cleared by a write of one to bit 12 alone
    write(ADDR_STATUS, 32'h0000_1000);
    read(ADDR_STATUS);

    // kept by a write that clears every other bit
    release_beats(16, 1'b1);
    read(ADDR_STATUS);
    write(ADDR_STATUS, 32'hFFFF_EFFF);
    read(ADDR_STATUS);
    clear_drop_bits();
    check_registers();

    // The timed read that meets the drop is found by halving the span of delays. The write with that delay
    // meets it too and must leave both bits set, while the write one cycle after the drop clears them.
    early = 0;
    late = SWEEP_CYCLES - 1;
    sweep_read(early, seen);
    if (!seen)
      fail($sformatf("the timed read precedes a drop released %0d cycles after its reference edge", early));
    else begin
      sweep_read(late, seen);
      if (seen)
        fail($sformatf("the timed read follows a drop released %0d cycles after its reference edge", late));
      else begin
        while (late - early > 1) begin
          middle = (early + late) / 2;
          sweep_read(middle, seen);
          if (seen)
            early = middle;
          else
            late = middle;
        end
        sweep_write(early, 1'b0, "one cycle after the drop");
        sweep_write(late, 1'b1, "in the cycle of the drop");
        sweep_write(late + 1, 1'b1, "one cycle before the drop");

        // the timing has not moved
        sweep_read(early, seen);
        if (!seen)
          fail($sformatf("the timed read with release delay %0d no longer follows the drop", early));
        sweep_read(late, seen);
        if (seen)
          fail($sformatf("the timed read with release delay %0d no longer meets the drop", late));
      end
    end

    // presetn alone keeps the bit, set or clear; the reads have their setup phase in the last cycle of the
    // reset and their access phase in the first cycle after it
    release_beats(16, 1'b1);
    read(ADDR_STATUS);
    presetn_pulse();
    read(ADDR_STATUS);
    clear_drop_bits();
    presetn_pulse();
    read(ADDR_STATUS);
    read(ADDR_DRAIN_DROP_COUNT);

    // rst_n while the rest of frame 3 drops one sub-channel after another
    @(negedge clk);
    stream_steps = 1024;
    repeat (40)
      @(posedge clk);
    sticky[4:3] = 2'b11;
    read(ADDR_STATUS);
    assert_core_reset();
    repeat (10)
      @(posedge clk);
    close_drop_frames(dropped);
    stream_steps = 0;

    // reads from the first pclk cycle after the reset ends, until one is taken
    release_core_reset();
    repeat (3)
      @(posedge clk);
    refused = 0;
    do begin
      raw_read(ADDR_STATUS, value, error);
      if (error)
        refused++;
    end while (error && refused < 10);
    if (error || value !== 32'h0)
      fail($sformatf("first STATUS read taken after rst_n: PSLVERR %0b data %08h, expected 00000000", error, value));
    $display("%0d STATUS reads refused before the first one taken after rst_n", refused);
    settle_core_release();
    check_registers();
  endtask

  // Back-to-back frames to the sinks as they are set. A dropped sub-channel is counted and not failed here,
  // so that a run can report its drops; worst is the latency of the worst frame, measured as in the workload.
  // The latency of the last frame may exceed that of the first by at most slack cycles.
  task automatic sink_frames(input int count, input int first_frame, input int slack, output longint worst,
                             output int dropped);
    int first = sb_count;
    sb_mode_next = SB_DROPS;
    worst_latency = 0;
    for (int f = 0; f < count; f++)
      send(STREAM_GOOD, (first_frame + f) % 8);
    wait_stream_idle();
    wait_drained(8000);
    close_drop_frames(dropped);
    model_drops += dropped;
    if (dropped > 0)
      sticky[4:3] = 2'b11;
    worst = worst_latency;
    for (int f = first; f < sb_count; f++)
      $display("frame %0d: last transfer %0d cycles after its last sample", f, sb_done_cycle[f] - sb_last_sample[f]);
    if (sb_count - first != count)
      fail($sformatf("only %0d of %0d frames accepted", sb_count - first, count));
    else if (sb_done_cycle[sb_count - 1] - sb_last_sample[sb_count - 1] > sb_done_cycle[first] - sb_last_sample[first] + slack)
      fail($sformatf("the drain falls behind: latency grew from %0d to %0d cycles over %0d frames",
                     sb_done_cycle[first] - sb_last_sample[first], sb_done_cycle[sb_count - 1] - sb_last_sample[sb_count - 1],
                     count));
  endtask

  // drain drops counted by the design, which must agree with the transfers that went missing
  task automatic read_drop_count(output int count);
    logic [31:0] value;
    bit error;
    raw_read(ADDR_DRAIN_DROP_COUNT, value, error);
    if (error)
      fail("DRAIN_DROP_COUNT read ended with PSLVERR");
    count = int'(value[15:0]);
    check_registers();
  endtask

  task automatic run_staggered();
    longint worst;
    longint mix_worst;
    int dropped;
    int missing = 0;
    deadline_ns = $realtime + 1.0e6;
    start_up(0, 1);

    // Port p at slot 2p, ports 0 to 3 at slot 0 and 4 to 7 at slot 15, port p at slot 14 - 2p, and port p at
    // slot 6p + 3. Ten frames each, so that a drain that falls behind reaches the drop point.
    worst = 0;
    for (int mix = 0; mix < 4; mix++) begin
      set_sink_slots(mix);
      sink_frames(10, 3 * mix, 16, mix_worst, dropped);
      $display("sink slots %0d %0d %0d %0d %0d %0d %0d %0d: worst latency %0d cycles, %0d sub-channels dropped",
               sink_slot(mix, 0), sink_slot(mix, 1), sink_slot(mix, 2), sink_slot(mix, 3), sink_slot(mix, 4),
               sink_slot(mix, 5), sink_slot(mix, 6), sink_slot(mix, 7), mix_worst, dropped);
      if (mix_worst > worst)
        worst = mix_worst;
      missing += dropped;
    end
    read_drop_count(dropped);
    $display("FIGURE staggered_sink_latency_cycles %0d", worst);
    $display("FIGURE staggered_sink_drops %0d", dropped);
    if (worst > 2100)
      fail($sformatf("staggered sinks: a frame took %0d cycles from its last sample to its last transfer (limit 2,100)",
                     worst));
    if (dropped != 0 || missing != 0)
      fail($sformatf("staggered sinks: DRAIN_DROP_COUNT %0d, %0d sub-channels missing at the ports", dropped, missing));
  endtask

  // Each sink earns a credit every 16 cycles in a random slot and takes its transfers in bursts of a random
  // number of credits up to its cap of one to four. Its rate is exactly the frame rate over the run, but it may
  // wait for up to three credits before it takes a frame's last transfer, so the rate does not hold within
  // each frame, and the latency is reported and not judged against 2,100. For the same reason a frame's
  // latency may exceed that of the first frame by up to three credits, 48 cycles, besides the 16 of a drain
  // that keeps up.
  task automatic run_random_sinks();
    longint worst;
    int dropped;
    int missing;
    int idle = 0;
    deadline_ns = $realtime + 1.0e6;
    start_up(0, 1);
    sink_random = $urandom | 32'h1;
    for (int p = 0; p < 8; p++) begin
      credit_slot[p] = int'($urandom % 16);
      credit_cap[p] = 1 + int'($urandom % 4);
      credits[p] = 0;
      credits_idle[p] = 0;
      burst_size[p] = 1 + int'($urandom % 4) % credit_cap[p];
      bursting[p] = 1'b0;
      $display("port %0d: credit slot %0d, at most %0d credits", p, credit_slot[p], credit_cap[p]);
    end
    for (int p = 0; p < 8; p++)
      ready_mode[p] = READY_CREDIT;
    sink_frames(12, 0, 64, worst, missing);
    for (int p = 0; p < 8; p++)
      idle += credits_idle[p];
    $display("%0d credits lost at the cap over %0d cycles", idle, cycle);
    read_drop_count(dropped);
    $display("FIGURE random_sink_latency_cycles %0d", worst);
    $display("FIGURE random_sink_drops %0d", dropped);
    if (dropped != 0 || missing != 0)
      fail($sformatf("random sinks: DRAIN_DROP_COUNT %0d, %0d sub-channels missing at the ports", dropped, missing));
  endtask

  // Sinks in random phases, as independent demodulators are: each port takes one transfer in 16 cycles and is
  // ready only in its slot, drawn at random for each of six mixes, with eight back-to-back frames a mix. Unlike
  // the credit sinks of run_random_sinks, a sink that finds no transfer in its slot loses the slot, so the drain
  // must keep one sub-channel in 16 cycles in any mix of phases: no frame may take more than 2,100 cycles from
  // its last sample to its last transfer, the latency may not creep from frame to frame, and nothing may be
  // dropped.
  task automatic run_random_phases();
    longint worst = 0;
    longint mix_worst;
    int slot [0:7];
    int dropped;
    int missing = 0;
    deadline_ns = $realtime + 1.0e6;
    start_up(0, 1);
    for (int mix = 0; mix < 6; mix++) begin
      for (int p = 0; p < 8; p++) begin
        slot[p] = int'($urandom % 16);
        ready_mode[p] = READY_ONE_IN_16;
        ready_phase[p] = (16 - slot[p]) % 16;
      end
      sink_frames(8, mix, 16, mix_worst, dropped);
      $display("random phases, sink slots %0d %0d %0d %0d %0d %0d %0d %0d: worst latency %0d cycles, %0d sub-channels dropped",
               slot[0], slot[1], slot[2], slot[3], slot[4], slot[5], slot[6], slot[7], mix_worst, dropped);
      if (mix_worst > worst)
        worst = mix_worst;
      missing += dropped;
    end
    read_drop_count(dropped);
    $display("random phases: worst latency %0d cycles, DRAIN_DROP_COUNT %0d", worst, dropped);
    if (worst > 2100)
      fail($sformatf("random phases: a frame took %0d cycles from its last sample to its last transfer (limit 2,100)",
                     worst));
    if (dropped != 0 || missing != 0)
      fail($sformatf("random phases: DRAIN_DROP_COUNT %0d, %0d sub-channels missing at the ports", dropped, missing));
  endtask

  // A sink that stops and resumes (design review, H1). Sinks take one transfer in 16 cycles and frames come back
  // to back. Port 3 is held not ready for 16 cycles in frame 2, which misses exactly one of its slots, and for 640
  // cycles in frame 5, which misses 40 more. Each missed slot delays port 3's later transfers by 16 cycles until the
  // element stream pauses, and the other ports' by no more. Port 3's last transfer of a frame came at most 15
  // cycles before the frame's last, so after k missed slots a frame's latency has grown by 16k - 15 to 16k cycles,
  // and by exactly 16k with the sinks in phase. Frames 2 to 4 (k = 1) and 5 to 8 (k = 41) are judged against
  // frame 1, and each against the first of its group, since no slot is missed between them. The delay stays
  // within the slack before a drop, so nothing may be dropped. Run once with the sinks in phase and once with
  // port p at slot 14 - 2p, where the drain of 2.0 falls behind.
  task automatic sink_stop_frames(input bit staggered, output int missing);
    int first;
    int slots;
    longint base;
    longint group_first;
    longint latency;
    longint most;
    longint least;
    string sinks;
    if (staggered) begin
      set_sink_slots(2);
      sinks = "port p at slot 14 - 2p";
    end else begin
      set_ready(READY_ONE_IN_16);
      sinks = "sinks in phase";
    end
    stop_port = 3;
    first = sb_count;
    sb_mode_next = SB_DROPS;
    for (int f = 0; f < 9; f++)
      send(STREAM_GOOD, f % 8);
    while (port_frame[3] < first + 2 || (port_frame[3] == first + 2 && port_sub[3] < 20))
      @(posedge clk);
    stop_from = cycle + 1;
    stop_to = stop_from + 16;
    while (port_frame[3] < first + 5 || (port_frame[3] == first + 5 && port_sub[3] < 30))
      @(posedge clk);
    stop_from = cycle + 1;
    stop_to = stop_from + 640;
    wait_stream_idle();
    wait_drained(8000);
    stop_from = -1;
    stop_to = -1;
    close_drop_frames(missing);
    model_drops += missing;
    if (missing > 0)
      sticky[4:3] = 2'b11;
    if (sb_count - first != 9) begin
      fail($sformatf("sink stop: only %0d of 9 frames accepted", sb_count - first));
      return;
    end
    base = sb_done_cycle[first + 1] - sb_last_sample[first + 1];
    group_first = base;
    for (int f = first; f < sb_count; f++) begin
      latency = sb_done_cycle[f] - sb_last_sample[f];
      slots = f - first >= 5 ? 41 : (f - first >= 2 ? 1 : 0);
      most = base + 16 * slots;
      least = staggered && slots > 0 ? most - 15 : most;
      if (f - first == 2 || f - first == 5)
        group_first = latency;
      $display("sink stop, %s: frame %0d, %0d slots missed before it: last transfer %0d cycles after its last sample, %0d to %0d expected",
               sinks, f - first, slots, latency, least, most);
      if (latency < least || latency > most)
        fail($sformatf("sink stop, %s: frame %0d took %0d cycles from its last sample to its last transfer, %0d to %0d expected after %0d missed slots (%0d before the stops)",
                       sinks, f - first, latency, least, most, slots, base));
      else if (latency != group_first)
        fail($sformatf("sink stop, %s: frame %0d took %0d cycles, the first frame after the same stop %0d",
                       sinks, f - first, latency, group_first));
    end
  endtask

  task automatic run_sink_stop();
    int dropped;
    int missing;
    int total = 0;
    deadline_ns = $realtime + 1.0e6;
    start_up(0, 1);
    sink_stop_frames(1'b0, missing);
    total += missing;
    sink_stop_frames(1'b1, missing);
    total += missing;
    read_drop_count(dropped);
    $display("sink stop: 41 slots missed twice, %0d sub-channels dropped, %0d missing at the ports", dropped, total);
    if (dropped != 0 || total != 0)
      fail($sformatf("sink stop: DRAIN_DROP_COUNT %0d, %0d sub-channels missing at the ports", dropped, total));
    check_registers();
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit error;
    raw_read(address, value, error);
    if (error || value !== expected)
      fail($sformatf("%s: read of %03h gave %08h (PSLVERR %0b), expected %08h", what, address, value, error, expected));
  endtask

  task automatic run_mbist_midframe();
    longint start;
    int first_beat;
    int first_frame;
    deadline_ns = $realtime + 1.5e6;
    start_up(0, 1);

    // Frames 0 and 1 complete, and the test starts after 500 samples of frame 2. The sinks take one transfer
    // in 16 cycles, port p at slot 14 - 2p, so frame 0 is cut in mid-drain with its ports at different points.
    set_sink_slots(2);
    first_beat = beats_driven;
    first_frame = sb_count;
    send(STREAM_GOOD, 0);
    send(STREAM_GOOD, 1);
    send(STREAM_GOOD, 2);
    while (beats_driven < first_beat + 2 * 1024 + 500)
      @(posedge clk);
    write(ADDR_MBIST, 32'h1);
    start = cycle;
    if (!mbist_running)
      fail("memory test start refused");
    if (beats_driven >= first_beat + 3 * 1024 || port_frame[0] != first_frame || port_sub[0] == 0)
      fail("bench schedule: the test did not start inside frame 2 with frame 0 in mid-drain");

    // the cut frame counts once, as refused, and the rest of its beats count nothing
    wait_stream_idle();
    expect_read(ADDR_FRAME_COUNT, 32'd2, "frames complete before the test");
    expect_read(ADDR_MALFORMED_COUNT, 32'd0, "frame cut by the test");
    expect_read(ADDR_REFUSED_COUNT, 32'd1, "frame cut by the test");
    expect_read(ADDR_STATUS, 32'h0000_0802, "frame cut by the test");
    expect_read(ADDR_MBIST, 32'h1, "test running");

    // a frame that starts while the test runs is refused as before
    send(STREAM_GOOD, 3);
    wait_stream_idle();
    expect_read(ADDR_REFUSED_COUNT, 32'd2, "frame started while the test runs");
    finish_mbist(start);
    abandon_frames(1'b0);
    check_registers();

    // refused until the next commit, then checked again
    write(ADDR_STATUS, 32'h0000_0800);
    read(ADDR_STATUS);
    send(STREAM_GOOD, 4);
    wait_stream_idle();
    read(ADDR_REFUSED_COUNT);
    read(ADDR_STATUS);
    set_ready(READY_ALWAYS);
    load_table(1);
    write_config(2);
    commit(1'b1);
    read(ADDR_STATUS);
    send(STREAM_GOOD, 5);
    send(STREAM_GOOD, 6);
    wait_stream_idle();
    wait_drained();
    check_registers();
    expect_read(ADDR_FRAME_COUNT, 32'd4, "frames after the recommit");

    mbist_start_sweep();
  endtask

  // The memory test is started by a write to MBIST set up a fixed number of pclk edges after a reference edge,
  // and one beat is released a chosen number of clk cycles after the same edge, as in timed_status.
  localparam int MBIST_LAUNCH_EDGES = 1;
  localparam int MBIST_SWEEP_CYCLES = 16;
  localparam int EITHER_OUTCOME = -1;

  task automatic timed_mbist_start(input int delay);
    do
      @(posedge pclk);
    while (pclk_count % 3 != 0);
    fork
      begin
        repeat (MBIST_LAUNCH_EDGES - 1)
          @(posedge pclk);
        @(negedge pclk);
        write(ADDR_MBIST, 32'h1);
        if (!mbist_running)
          fail($sformatf("timed memory test start with release delay %0d refused", delay));
      end
      begin
        repeat (delay)
          @(posedge clk);
        @(negedge clk);
        if (stream_steps != 0)
          fail("bench schedule: the beats released before are not sent yet");
        stream_steps = 1;
      end
    join
  endtask

  // One point of the sweep, from a reset and a commit. Frame 0 has 100 samples in when the timed beat is
  // released. With next_start that beat starts frame 1, else it is an early elem_tlast of frame 0. The counters
  // are read while the test runs, and every frame start must be in exactly one of them. With EITHER_OUTCOME the
  // early elem_tlast is taken (one malformed frame) or the test cuts frame 0 first (one refused frame), and
  // malformed tells which. The test runs to its end, because a reset while it runs switches the macros' BIST
  // pins in the middle of an access.
  task automatic mbist_start_point(input int delay, input bit next_start, input int want_malformed,
                                   input int want_refused, input string when, output int malformed);
    logic [31:0] frames;
    logic [31:0] malformed_value;
    logic [31:0] refused;
    logic [31:0] status;
    logic [31:0] test;
    bit [4:0] error;
    int first_start;
    int first_beat;
    int starts;
    bit counts_right;
    longint start;
    string what;
    string expected;
    reset_both();
    commit(1'b0);
    first_start = frames_started;
    first_beat = beats_driven;
    if (next_start) begin
      send(STREAM_PARTIAL, 0, 100);
      send(STREAM_STEPPED, 1);
    end
    else begin
      send(STREAM_STEPPED, 0, 101);
      @(negedge clk);
      stream_steps = 100;
    end
    while (beats_driven < first_beat + 100)
      @(posedge clk);
    repeat (4)
      @(posedge clk);
    timed_mbist_start(delay);
    start = cycle;
    repeat (8)
      @(posedge clk);
    if (beats_driven != first_beat + 101)
      fail($sformatf("bench schedule: %0d beats sent, 101 expected", beats_driven - first_beat));

    raw_read(ADDR_FRAME_COUNT, frames, error[0]);
    raw_read(ADDR_MALFORMED_COUNT, malformed_value, error[1]);
    raw_read(ADDR_REFUSED_COUNT, refused, error[2]);
    raw_read(ADDR_STATUS, status, error[3]);
    raw_read(ADDR_MBIST, test, error[4]);
    starts = frames_started - first_start;
    malformed = int'(malformed_value);
    what = next_start ? "frame start" : "early elem_tlast";
    if (when != "")
      what = {what, " ", when};
    if (want_malformed == EITHER_OUTCOME) begin
      counts_right = (malformed_value == 32'd1 && refused == 32'd0) || (malformed_value == 32'd0 && refused == 32'd1);
      expected = "0, 1, 0 or 0, 0, 1";
    end
    else begin
      counts_right = malformed_value == want_malformed && refused == want_refused;
      expected = $sformatf("0, %0d, %0d", want_malformed, want_refused);
    end
    $display("release delay %0d, %s: FRAME_COUNT %0d, MALFORMED_COUNT %0d, REFUSED_COUNT %0d, frame starts %0d", delay,
             what, frames, malformed_value, refused, starts);
    if (error != '0 || !counts_right || frames != 32'd0 || frames + malformed_value + refused != starts
        || status !== 32'h0000_0800 || test !== 32'h1)
      fail($sformatf({"memory test started with the %s (release delay %0d): FRAME_COUNT, MALFORMED_COUNT, REFUSED_COUNT ",
                      "%0d, %0d, %0d for %0d frame starts, STATUS %08h, MBIST %08h, PSLVERR %05b; expected %s, ",
                      "STATUS 00000800, MBIST 00000001"},
                     what, delay, frames, malformed_value, refused, starts, status, test, error, expected));

    stream_abort = 1'b1;
    repeat (3)
      @(posedge clk);
    stream_abort = 1'b0;
    stream_steps = 0;
    wait_stream_idle();
    finish_mbist(start);
  endtask

  // The cycle in which the test reaches the receiver is found by halving the span of release delays for an
  // early elem_tlast of the frame in progress: taken before the test starts, it counts one malformed frame,
  // while in the cycle of the start or later the test cuts the frame first. A frame start is then released
  // so that the receiver sees it before, in and after the cycle in which the test starts.
  task automatic mbist_start_sweep();
    int early = 0;
    int late = MBIST_SWEEP_CYCLES - 1;
    int middle;
    int malformed;
    deadline_ns = $realtime + 0.5e6;
    pclk_half_ns = clk_period_ns * 4.0 / 3.0;
    pclk_locked = 1'b1;
    mbist_start_point(early, 1'b0, EITHER_OUTCOME, 0, "", malformed);
    if (malformed != 1)
      fail($sformatf("an early elem_tlast released %0d cycles after the reference edge is not taken before the test",
                     early));
    mbist_start_point(late, 1'b0, EITHER_OUTCOME, 0, "", malformed);
    if (malformed != 0)
      fail($sformatf("an early elem_tlast released %0d cycles after the reference edge is taken before the test", late));
    while (late - early > 1) begin
      middle = (early + late) / 2;
      mbist_start_point(middle, 1'b0, EITHER_OUTCOME, 0, "", malformed);
      if (malformed == 1)
        early = middle;
      else
        late = middle;
    end
    $display("the test starts in the cycle in which a beat released %0d cycles after the reference edge reaches the receiver",
             late);

    // Before: the start cuts frame 0, and frame 1 is cut by the test or refused. Same cycle: the start cuts
    // frame 0 first and is refused. After: the test cuts frame 0, and the start is refused. The write that
    // starts the test clears CONFIG_VALID, which may refuse a start one cycle before the test, so a start
    // two cycles before is also sent, which the test then cuts.
    mbist_start_point(late - 2, 1'b1, 1, 1, "two cycles before the test starts", malformed);
    mbist_start_point(late - 1, 1'b1, 1, 1, "one cycle before the test starts", malformed);
    mbist_start_point(late, 1'b1, 1, 1, "in the cycle in which the test starts", malformed);
    mbist_start_point(late + 1, 1'b1, 0, 2, "one cycle after the test starts", malformed);

    // The test has not moved to a later cycle. An earlier one would have made the frame start in its cycle
    // come after it.
    mbist_start_point(late, 1'b0, 0, 1, "in the cycle in which the test starts", malformed);

    reset_both();
    check_registers();
  endtask

  // rst_n in the memory test and in traffic

  // a weight word that a write cut by rst_n may or may not have reached (an index of macro_word, or -1)
  int either_word = -1;
  logic [31:0] either_old = '0;
  logic [31:0] either_new = '0;

  // both weight sets as software sees them: the shadow set, then the other one after a commit with a swap
  task automatic read_back_weights();
    logic [31:0] value;
    bit error;
    int index;
    for (int set = 0; set < 2; set++) begin
      if (set == 1)
        commit(1'b1);
      for (int i = 0; i < 256; i++) begin
        index = (active_macro ? 0 : 256) + i;
        if (index == either_word) begin
          raw_read(ADDR_WEIGHT + 12'(4 * i), value, error);
          if (error || (value !== either_old && value !== either_new))
            fail($sformatf("weight_mem%0d word %0d after the cut write reads %08h (PSLVERR %0b), expected %08h or %08h",
                           index / 256, i, value, error, either_old, either_new));
          else
            $display("weight_mem%0d word %0d holds its %s value after the cut write", index / 256, i,
                     value === either_new ? "new" : "old");
          macro_word[index] = value;
        end
        else begin
          if (!macro_known[index])
            fail($sformatf("bench schedule: weight_mem%0d word %0d is not known", index / 256, i));
          read(ADDR_WEIGHT + 12'(4 * i));
        end
      end
    end
    either_word = -1;
  endtask

  // writes to consecutive words of the shadow set from a pclk edge in a fixed phase to clk, with rst_n falling
  // lead_ns before clk edge fall_edge (2 or later) after that pclk edge and held for 20 cycles. The writes stop
  // at the first refused one, and last and word give the last write issued.
  task automatic writes_across_reset(input int first, input int count, input int fall_edge, input real lead_ns,
                                     output int last, output logic [31:0] word);
    bit shadow = ~active_macro;
    logic [31:0] words [0:7];
    realtime started [0:7];
    bit error [0:7];
    int issued = 0;
    int taken = 0;
    realtime fall_ns = 0.0;
    longint fall;
    logic [31:0] value;
    bit aborted;
    int waits;
    int index;
    for (int n = 0; n < count; n++) begin
      index = shadow * 256 + first + n;
      do
        words[n] = $urandom;
      while (words[n] === macro_word[index] || words[n] === macro_word[index ^ 256]);
    end
    do
      @(posedge pclk);
    while (pclk_count % 3 != 0);
    fork
      begin
        @(negedge pclk);
        for (int n = 0; n < count; n++) begin
          started[n] = $realtime;
          apb_transfer(1'b1, ADDR_WEIGHT + 12'(4 * (first + n)), words[n], value, error[n], aborted, waits);
          issued++;
          if (error[n])
            break;
        end
      end
      begin
        repeat (fall_edge - 1)
          @(posedge clk);
        #(clk_period_ns - lead_ns);
        fall_ns = $realtime;
        assert_core_reset();
      end
    join
    fall = cycle;
    while (cycle < fall + 20)
      @(posedge clk);
    abandon_frames(1'b1);
    release_core_reset();
    settle_core_release();

    // a write refused after rst_n fell has no effect, and the one in flight may have reached the macro
    for (int n = 0; n < issued; n++) begin
      index = shadow * 256 + first + n;
      if (!error[n]) begin
        macro_word[index] = words[n];
        taken++;
      end
      else if (started[n] < fall_ns) begin
        either_word = index;
        either_old = macro_word[index];
        either_new = words[n];
      end
    end
    last = shadow * 256 + first + issued - 1;
    word = words[issued - 1];
    $display("rst_n %0.3f ns before clk edge %0d after the reference: %0d of %0d writes to weight_mem%0d from word %0d taken%s",
             lead_ns, fall_edge, taken, issued, shadow, first, either_word >= 0 ? ", one cut" : "");
  endtask

  // writes across rst_n in traffic, then both weight sets read back and a frame checked. Table 0 stays in the set
  // that was active before the reset. kept says whether the last write issued reached its macro.
  task automatic traffic_reset_point(input int first, input int count, input int fall_edge, input real lead_ns,
                                     output bit kept);
    int frame = frames_started % 8;
    int last;
    logic [31:0] word;
    send(STREAM_GOOD, frame);
    send(STREAM_GOOD, (frame + 1) % 8);
    wait_frames_started(frames_started + 1);
    repeat (100)
      @(posedge clk);
    writes_across_reset(first, count, fall_edge, lead_ns, last, word);
    read_back_weights();
    kept = macro_word[last] === word;
    if (find_table(active_macro) != 0)
      fail("bench schedule: weight table 0 is not active after the read-back");
    write_config(1);
    commit(1'b0);
    send(STREAM_GOOD, frame);
    wait_stream_idle();
    wait_drained();
    check_registers();
  endtask

  // rst_n at random points of the memory test and of traffic, and across weight writes
  task automatic run_rstn_macros();
    int delay;
    real phase_ns;
    real lead_ns;
    longint start;
    longint fall;
    int early = 2;
    int late = 32;
    int middle;
    bit kept;
    deadline_ns = $realtime + 4.0e6;
    start_up(0, 1);

    // memory test, one delay from each quarter of 100 to 5,000 cycles and one phase from each quarter of the cycle
    for (int point = 0; point < 4; point++) begin
      delay = 100 + 1225 * point + int'($urandom % 1225);
      phase_ns = clk_period_ns * (real'(point) + 0.05 + 0.9 * real'($urandom % 1000) / 1000.0) / 4.0;
      write(ADDR_MBIST, 32'h1);
      start = cycle;
      if (!mbist_running)
        fail("memory test start refused");
      repeat (delay)
        @(posedge clk);
      $display("rst_n %0d cycles into the memory test, %0.3f ns after a clk edge", cycle - start, phase_ns);
      #(phase_ns);
      assert_core_reset();
      fall = cycle;
      while (cycle < fall + 20)
        @(posedge clk);
      abandon_frames(1'b1);
      release_core_reset();
      settle_core_release();
      read(ADDR_MBIST);
      load_table(0);
      write_config(1);
      commit(1'b1);
      send(STREAM_GOOD, point);
      wait_stream_idle();
      wait_drained();
      check_registers();
    end

    // traffic with table 0 active in weight_mem1, table 5 in the shadow set and pclk locked to clk
    load_table(5);
    pclk_half_ns = clk_period_ns * 4.0 / 3.0;
    pclk_locked = 1'b1;

    // six writes with rst_n at a random edge and phase among them
    for (int point = 0; point < 3; point++) begin
      lead_ns = 0.01 + (clk_period_ns - 0.02) * real'($urandom % 1000) / 1000.0;
      traffic_reset_point(int'($urandom % 250), 6, 2 + int'($urandom % 140), lead_ns, kept);
    end

    // one write with rst_n 300 ps before an edge, halving the span to the first edge at which the write is kept
    traffic_reset_point(int'($urandom % 256), 1, early, 0.3, kept);
    if (kept)
      fail($sformatf("a weight write is taken with rst_n before clk edge %0d after its reference edge", early));
    traffic_reset_point(int'($urandom % 256), 1, late, 0.3, kept);
    if (!kept)
      fail($sformatf("a weight write is not taken with rst_n before clk edge %0d after its reference edge", late));
    while (late - early > 1) begin
      middle = (early + late) / 2;
      traffic_reset_point(int'($urandom % 256), 1, middle, 0.3, kept);
      if (kept)
        late = middle;
      else
        early = middle;
    end
    $display("a weight write is taken with rst_n before clk edge %0d after its reference edge and later", late);

    // the macro samples the write at one of these edges, so rst_n falls a few hundred ps before it once
    for (int edge_number = late - 1; edge_number <= late + 3; edge_number++) begin
      lead_ns = 0.1 + 0.4 * real'($urandom % 1000) / 1000.0;
      traffic_reset_point(int'($urandom % 256), 1, edge_number, lead_ns, kept);
    end
    check_registers();
  endtask

  // main

  initial begin
    automatic int seed = 1;
    for (int b = 0; b < 16; b++)
      shadow_level[b] = '0;
    for (int i = 0; i < 512; i++) begin
      macro_word[i] = '0;
      macro_known[i] = 1'b0;
    end
    for (int p = 0; p < 8; p++) begin
      ready_mode[p] = READY_ALWAYS;
      ready_phase[p] = 0;
      port_frame[p] = 0;
      port_sub[p] = 0;
      monitor_valid[p] = 1'b0;
      monitor_ready[p] = 1'b0;
      monitor_data[p] = '0;
      monitor_user[p] = '0;
      monitor_last[p] = 1'b0;
      monitor_fresh[p] = 0;
    end
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end

    $readmemh("tests/cases/counts.hex", counts);
    $readmemh("tests/cases/samples.hex", samples);
    $readmemh("tests/cases/weights.hex", weights);
    $readmemh("tests/cases/configs.hex", configs);
    $readmemh("tests/cases/jobs.hex", jobs);
    $readmemh("tests/cases/beams.hex", beams);
    frame_total = counts[0];
    table_total = counts[1];
    config_total = counts[2];
    job_total = counts[3];
    if (frame_total == 0 || job_total == 0 || job_total > MAX_JOBS) begin
      fail("case data missing from tests/cases");
      finish_run();
    end

    case (test_name)
      "workload": run_workload();
      "commits": run_commits();
      // The sign-off bench takes twelve runs, so the sink and memory test runs of release 2.1 follow runs
      // of the same kind.
      "backpressure": begin
        run_backpressure();
        run_staggered();
        run_random_sinks();
        run_random_phases();
        run_sink_stop();
      end
      "pending": run_pending();
      "malformed": run_malformed();
      "presetn": run_presetn();
      "rstn": run_rstn();
      // outside the sign-off bench, run by make test-reset-macro-pins
      "rstn_macros": run_rstn_macros();
      "saturation": run_saturation();
      "mbist": begin
        run_mbist();
        run_mbist_midframe();
      end
      "scan": run_scan();
      "capture": run_capture();
      "drain_status": run_drain_status();
      "staggered": run_staggered();
      "random_sinks": run_random_sinks();
      "sink_stop": run_sink_stop();
      "random_phases": run_random_phases();
      "mbist_midframe": run_mbist_midframe();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    if (!drained())
      fail("transfers still expected at the end of the run");
    finish_run();
  end

endmodule
