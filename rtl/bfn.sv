module bfn #(
  parameter int BUTTERFLY_UNITS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [23:0]  elem_tdata,
  input  logic         elem_tvalid,
  input  logic         elem_tuser,
  input  logic         elem_tlast,

  output logic [255:0] beam_tdata,
  output logic [47:0]  beam_tuser,
  output logic [7:0]   beam_tvalid,
  output logic [7:0]   beam_tlast,
  input  logic [7:0]   beam_tready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chain group of every unit. The split gives the four groups 1,639 to
  // 1,648 registers each at synthesis with two butterfly units, and the APB
  // bridge's registers join group 3 through their own multiplexer. Release 3.0
  // moved the receiver, buffer control, memory test and test bus, since its
  // masks and map copy grew group 1 by 64.
  localparam logic [1:0] CONFIG_GROUP = 2'd0;
  localparam logic [1:0] BUFFER_CTRL_GROUP = 2'd3;
  localparam logic [1:0] DRAIN_GROUP = 2'd1;
  localparam logic [1:0] ELEM_RX_GROUP = 2'd3;
  localparam logic [1:0] ENGINE_GROUP = 2'd1;
  localparam logic [1:0] WEIGHT_GROUP = 2'd2;
  localparam logic [1:0] CORE_RESET_GROUP = 2'd3;
  localparam logic [1:0] MBIST_GROUP = 2'd1;
  localparam logic [1:0] TEST_BUS_GROUP = 2'd2;
  localparam logic [1:0][1:0] BUTTERFLY_GROUP = {2'd2, 2'd3};
  localparam logic [11:0][1:0] BANK_GROUP = {
    2'd3, 2'd3, 2'd3, 2'd3,
    2'd3, 2'd3, 2'd3, 2'd2,
    2'd2, 2'd2, 2'd1, 2'd1
  };



  // the flow stitches the chains, so scan_in and scan_out join no logic here
  assign scan_out = '0;

  // scan clocks and clock selection
  logic [3:0] group_clock;
  logic       scan_enable;
  logic [3:0] core_clock;
  logic       apb_clock;

  scan_clock_gen u_scan_clock_gen (
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .group_clock (group_clock),
    .scan_enable (scan_enable)
  );

  clock_mux clock_mux_core_0 (
    .functional_clock (clk),
    .test_clock       (group_clock[0]),
    .select           (test_mode),
    .clock            (core_clock[0])
  );

  clock_mux clock_mux_core_1 (
    .functional_clock (clk),
    .test_clock       (group_clock[1]),
    .select           (test_mode),
    .clock            (core_clock[1])
  );

  clock_mux clock_mux_core_2 (
    .functional_clock (clk),
    .test_clock       (group_clock[2]),
    .select           (test_mode),
    .clock            (core_clock[2])
  );

  clock_mux clock_mux_core_3 (
    .functional_clock (clk),
    .test_clock       (group_clock[3]),
    .select           (test_mode),
    .clock            (core_clock[3])
  );

  clock_mux clock_mux_apb_3 (
    .functional_clock (pclk),
    .test_clock       (group_clock[3]),
    .select           (test_mode),
    .clock            (apb_clock)
  );

  // resets
  // port_reset_n clears the beam port registers from the fall of rst_n, and
  // core_reset_n, which changes only at clk edges, every other core register.
  // The macro pin registers take sync_reset_n synchronously.
  logic port_reset_n;
  logic core_reset_n;
  logic sync_reset_n;
  logic sync_reset_late_n;
  logic apb_reset_n;

  core_reset_sync u_core_reset_sync (
    .clock             (core_clock[CORE_RESET_GROUP]),
    .reset_n           (rst_n),
    .test_mode         (test_mode),
    .port_reset_n      (port_reset_n),
    .core_reset_n      (core_reset_n),
    .sync_reset_n      (sync_reset_n),
    .sync_reset_late_n (sync_reset_late_n)
  );

  reset_sync u_apb_reset_sync (
    .clock       (apb_clock),
    .reset_n     (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_n)
  );

  // APB bridge and configuration
  logic        request;
  logic [9:0]  request_address;
  logic [31:0] request_write_data;
  logic        request_write;
  logic        acknowledge;
  logic [31:0] acknowledge_read_data;
  logic        acknowledge_error;
  logic        core_reset_flag;
  logic        core_reset_flag_ack;

  apb_bridge u_apb_bridge (
    .pclk                (apb_clock),
    .presetn             (apb_reset_n),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .request             (request),
    .address             (request_address),
    .write_data          (request_write_data),
    .write               (request_write),
    .acknowledge         (acknowledge),
    .read_data           (acknowledge_read_data),
    .error               (acknowledge_error),
    .core_reset_flag     (core_reset_flag),
    .core_reset_flag_ack (core_reset_flag_ack)
  );

  logic              frame_start;
  logic              frame_complete;
  logic              frame_malformed;
  logic              frame_refused;
  logic              receiver_idle;
  logic              subchannel_dropped;
  logic [BUTTERFLY_UNITS-1:0] butterfly_saturated;
  logic              level_saturated;
  logic              config_valid;
  logic              active_weights;
  logic [1:0]        fill_tag;
  logic [3:0][3:0]   tag_scaling;
  logic [3:0][31:0]  tag_map;
  logic [3:0][255:0] tag_level;
  logic              weight_request;
  logic              weight_write;
  logic [7:0]        weight_address;
  logic [31:0]       weight_write_data;
  logic              weight_done;
  logic [31:0]       weight_read_data;
  logic              mbist_start;
  logic              mbist_running;
  logic              mbist_done;
  logic              mbist_fail;
  logic [13:0]       mbist_fail_map;

  config_regs u_config_regs (
    .clock               (core_clock[CONFIG_GROUP]),
    .reset_n             (core_reset_n),
    .scan_enable         (scan_enable),
    .request             (request),
    .address             (request_address),
    .write_data          (request_write_data),
    .write               (request_write),
    .acknowledge         (acknowledge),
    .read_data           (acknowledge_read_data),
    .error               (acknowledge_error),
    .core_reset_flag     (core_reset_flag),
    .core_reset_flag_ack (core_reset_flag_ack),
    .frame_start         (frame_start),
    .frame_complete      (frame_complete),
    .receiver_idle       (receiver_idle),
    .frame_malformed     (frame_malformed),
    .frame_refused       (frame_refused),
    .subchannel_dropped  (subchannel_dropped),
    .transform_saturated (|butterfly_saturated),
    .level_saturated     (level_saturated),
    .config_valid        (config_valid),
    .commit_pending      (),
    .active_weights      (active_weights),
    .fill_tag            (fill_tag),
    .tag_scaling         (tag_scaling),
    .tag_map             (tag_map),
    .tag_level           (tag_level),
    .weight_request      (weight_request),
    .weight_write        (weight_write),
    .weight_address      (weight_address),
    .weight_write_data   (weight_write_data),
    .weight_done         (weight_done),
    .weight_read_data    (weight_read_data),
    .mbist_start         (mbist_start),
    .mbist_running       (mbist_running),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .mbist_fail_map      (mbist_fail_map)
  );

  // memory test
  logic        datapath_idle;
  logic        bist_enable;
  logic        bist_port_b;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic        bist_write_ones;
  logic        bist_compare;
  logic        bist_expected_ones;
  logic        bist_clear;
  logic [13:0] bist_fail;

  mbist_ctrl u_mbist_ctrl (
    .clock           (core_clock[MBIST_GROUP]),
    .reset_n         (core_reset_n),
    .test_enable     (scan_enable),
    .start           (mbist_start),
    .datapath_idle   (datapath_idle),
    .running         (mbist_running),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .fail_map        (mbist_fail_map),
    .bist_enable     (bist_enable),
    .bist_port_b     (bist_port_b),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_ones (bist_write_ones),
    .bist_compare    (bist_compare),
    .bist_expected_ones (bist_expected_ones),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  // Every macro returns read data three cycles after the test issues the read.
  // The compare and expected data are delayed two cycles here once for all
  // fourteen macros, and the last cycle in every bank port.
  logic [1:0]       bist_check_pipe;
  logic [1:0]       bist_port_b_pipe;
  logic [1:0]       bist_expected_pipe;

  always_ff @(posedge core_clock[MBIST_GROUP] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bist_check_pipe <= '0;
      bist_port_b_pipe <= '0;
      bist_expected_pipe <= '0;
    end else begin
      bist_check_pipe <= {bist_check_pipe[0], bist_compare};
      bist_port_b_pipe <= {bist_port_b_pipe[0], bist_port_b};
      bist_expected_pipe <= {bist_expected_pipe[0], bist_expected_ones};
    end
  end

  // Each macro column takes a registered copy of the test bus, which drives the
  // test pins of its macros alone. That copy is the one stage between the
  // controller and the macros, which the three-cycle read latency above counts on.
  typedef struct packed {
    logic       enable;
    logic       a_access;
    logic       b_access;
    logic       write;
    logic       read;
    logic [7:0] address;
    logic       write_ones;
  } test_bus_t;

  test_bus_t test_request;
  test_bus_t west_test;
  test_bus_t east_test;

  assign test_request = '{
    enable:     bist_enable,
    a_access:   !bist_port_b && (bist_read || bist_write),
    b_access:   bist_port_b && (bist_read || bist_write),
    write:      bist_write,
    read:       bist_read,
    address:    bist_address,
    write_ones: bist_write_ones
  };

  // The test bus changes only while the test is enabled, and takes the enable's
  // fall one cycle later, so its copies are clocked only then, and in reset.
  // The copies drive macro pins, so sync_reset_n resets them synchronously. It
  // clears the accesses at once and the enable one edge later, with
  // sync_reset_late_n, so that BIST_EN keeps an idle cycle before it falls.
  logic west_east_clock;
  logic weight_test_clock;
  logic test_bus_reset;

  assign test_bus_reset = !sync_reset_n || !sync_reset_late_n;

  clock_gate u_test_bus_gate (
    .clock       (core_clock[TEST_BUS_GROUP]),
    .enable      (bist_enable || west_test.enable || test_bus_reset),
    .test_enable (scan_enable),
    .gated_clock (west_east_clock)
  );

  always_ff @(posedge west_east_clock) begin
    if (!sync_reset_late_n) begin
      west_test <= '0;
      east_test <= '0;
    end else if (!sync_reset_n) begin
      west_test <= '{enable: west_test.enable, default: '0};
      east_test <= '{enable: east_test.enable, default: '0};
    end else begin
      west_test <= test_request;
      east_test <= test_request;
    end
  end

  // weight macros: single port, tested on the port A pass
  logic       weight_test_enable;
  logic       weight_test_access;
  logic       weight_test_write;
  logic       weight_test_read;
  logic [7:0] weight_test_address;
  logic       weight_test_write_ones;

  clock_gate u_weight_test_gate (
    .clock       (core_clock[WEIGHT_GROUP]),
    .enable      (bist_enable || weight_test_enable || test_bus_reset),
    .test_enable (scan_enable),
    .gated_clock (weight_test_clock)
  );

  always_ff @(posedge weight_test_clock) begin
    if (!sync_reset_late_n) begin
      weight_test_enable <= 1'b0;
      weight_test_access <= 1'b0;
      weight_test_write <= 1'b0;
      weight_test_read <= 1'b0;
      weight_test_address <= '0;
      weight_test_write_ones <= 1'b0;
    end else if (!sync_reset_n) begin
      weight_test_access <= 1'b0;
      weight_test_write <= 1'b0;
      weight_test_read <= 1'b0;
      weight_test_address <= '0;
      weight_test_write_ones <= 1'b0;
    end else begin
      weight_test_enable <= test_request.enable;
      weight_test_access <= test_request.a_access;
      weight_test_write <= test_request.write;
      weight_test_read <= test_request.read;
      weight_test_address <= test_request.address;
      weight_test_write_ones <= test_request.write_ones;
    end
  end

  // element receiver and weighting
  logic        sample_valid;
  logic [23:0] sample_data;
  logic [3:0]  sample_element;
  logic [5:0]  sample_subchannel;
  logic        sample_last;
  logic        fill_active;
  logic [10:0] fill_count;
  logic [1:0]  fill_buffer;

  elem_rx u_elem_rx (
    .clock             (core_clock[ELEM_RX_GROUP]),
    .reset_n           (core_reset_n),
    .elem_tdata        (elem_tdata),
    .elem_tvalid       (elem_tvalid),
    .elem_tuser        (elem_tuser),
    .elem_tlast        (elem_tlast),
    .config_valid      (config_valid),
    .mbist_running     (mbist_running),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .sample_element    (sample_element),
    .sample_subchannel (sample_subchannel),
    .sample_last       (sample_last),
    .frame_start       (frame_start),
    .frame_complete    (frame_complete),
    .frame_malformed   (frame_malformed),
    .frame_refused     (frame_refused),
    .receiver_idle     (receiver_idle),
    .fill_active       (fill_active),
    .fill_count        (fill_count)
  );

  logic             weight_busy;
  logic             fill_valid;
  logic [1:0]       fill_write_buffer;
  logic [1:0]       fill_bank;
  logic [7:0]       fill_address;
  logic [31:0]      fill_data;
  logic             fill_last;
  logic [1:0]       weight_macro_enable;
  logic [1:0]       weight_macro_write;
  logic [1:0]       weight_macro_read;
  logic [1:0][7:0]  weight_macro_address;
  logic [31:0]      weight_macro_write_data;
  logic [1:0][31:0] weight_macro_read_data;

  weight_unit u_weight_unit (
    .clock              (core_clock[WEIGHT_GROUP]),
    .reset_n            (core_reset_n),
    .sync_reset_n       (sync_reset_n),
    .test_enable        (scan_enable),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .sample_element     (sample_element),
    .sample_subchannel  (sample_subchannel),
    .sample_last        (sample_last),
    .sample_buffer      (fill_buffer),
    .active_weights     (active_weights),
    .weight_request     (weight_request),
    .weight_write       (weight_write),
    .weight_address     (weight_address),
    .weight_write_data  (weight_write_data),
    .weight_done        (weight_done),
    .weight_read_data   (weight_read_data),
    .fill_valid         (fill_valid),
    .fill_buffer        (fill_write_buffer),
    .fill_bank          (fill_bank),
    .fill_address       (fill_address),
    .fill_data          (fill_data),
    .fill_last          (fill_last),
    .busy               (weight_busy),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_check         (bist_check_pipe[1]),
    .bist_check_port_b  (bist_port_b_pipe[1]),
    .bist_expected_ones (bist_expected_pipe[1]),
    .bist_fail          (bist_fail[1:0]),
    .macro_enable       (weight_macro_enable),
    .macro_write        (weight_macro_write),
    .macro_read         (weight_macro_read),
    .macro_address      (weight_macro_address),
    .macro_write_data   (weight_macro_write_data),
    .macro_read_data    (weight_macro_read_data)
  );

  sram_1p weight_mem0 (
    .clock           (core_clock[WEIGHT_GROUP]),
    .disable_access  (test_mode),
    .enable          (weight_macro_enable[0]),
    .write           (weight_macro_write[0]),
    .read            (weight_macro_read[0]),
    .address         (weight_macro_address[0]),
    .write_data      (weight_macro_write_data),
    .read_data       (weight_macro_read_data[0]),
    .bist_enable     (weight_test_enable),
    .bist_access     (weight_test_access),
    .bist_write      (weight_test_write),
    .bist_read       (weight_test_read),
    .bist_address    (weight_test_address),
    .bist_write_ones (weight_test_write_ones)
  );

  sram_1p weight_mem1 (
    .clock           (core_clock[WEIGHT_GROUP]),
    .disable_access  (test_mode),
    .enable          (weight_macro_enable[1]),
    .write           (weight_macro_write[1]),
    .read            (weight_macro_read[1]),
    .address         (weight_macro_address[1]),
    .write_data      (weight_macro_write_data),
    .read_data       (weight_macro_read_data[1]),
    .bist_enable     (weight_test_enable),
    .bist_access     (weight_test_access),
    .bist_write      (weight_test_write),
    .bist_read       (weight_test_read),
    .bist_address    (weight_test_address),
    .bist_write_ones (weight_test_write_ones)
  );

  // frame schedule
  logic       engine_ready;
  logic       engine_start;
  logic [1:0] engine_buffer;
  logic [3:0] engine_scaling;
  logic [31:0] engine_map;
  logic       engine_done;
  logic [1:0] engine_done_buffer;
  logic       drain_ready;
  logic       drain_start;
  logic [1:0] drain_buffer;
  logic [1:0] drain_tag;

  buffer_ctrl u_buffer_ctrl (
    .clock              (core_clock[BUFFER_CTRL_GROUP]),
    .reset_n            (core_reset_n),
    .flush              (mbist_running),
    .frame_complete     (frame_complete),
    .fill_tag           (fill_tag),
    .fill_buffer        (fill_buffer),
    .fill_done          (fill_last),
    .fill_done_buffer   (fill_write_buffer),
    .tag_scaling        (tag_scaling),
    .tag_map            (tag_map),
    .engine_ready       (engine_ready),
    .engine_start       (engine_start),
    .engine_buffer      (engine_buffer),
    .engine_scaling     (engine_scaling),
    .engine_map         (engine_map),
    .engine_done        (engine_done),
    .engine_done_buffer (engine_done_buffer),
    .drain_ready        (drain_ready),
    .drain_start        (drain_start),
    .drain_buffer       (drain_buffer),
    .drain_tag          (drain_tag)
  );

  // transform
  logic                                engine_busy;
  logic                                engine_read_valid;
  logic [1:0]                          engine_read_buffer;
  logic [3:0]                          engine_read_enable;
  logic [3:0][7:0]                     engine_read_address;
  logic                                engine_write_valid;
  logic [1:0]                          engine_write_buffer;
  logic [3:0]                          engine_write_enable;
  logic [3:0][7:0]                     engine_write_address;
  logic [3:0][31:0]                    engine_write_data;
  logic [11:0][31:0]                   bank_read_data;
  logic [BUTTERFLY_UNITS-1:0]          butterfly_valid;
  logic [BUTTERFLY_UNITS-1:0][31:0]    butterfly_first;
  logic [BUTTERFLY_UNITS-1:0][31:0]    butterfly_second;
  logic [BUTTERFLY_UNITS-1:0][2:0]     butterfly_twiddle;
  logic [BUTTERFLY_UNITS-1:0]          butterfly_scale;
  logic [BUTTERFLY_UNITS-1:0][31:0]    butterfly_first_result;
  logic [BUTTERFLY_UNITS-1:0][31:0]    butterfly_second_result;

  fft_engine #(
    .BUTTERFLY_UNITS (BUTTERFLY_UNITS)
  ) u_fft_engine (
    .clock                   (core_clock[ENGINE_GROUP]),
    .reset_n                 (core_reset_n),
    .flush                   (mbist_running),
    .start                   (engine_start),
    .start_buffer            (engine_buffer),
    .start_scaling           (engine_scaling),
    .start_map               (engine_map),
    .ready                   (engine_ready),
    .busy                    (engine_busy),
    .read_valid              (engine_read_valid),
    .read_buffer             (engine_read_buffer),
    .read_enable             (engine_read_enable),
    .read_address            (engine_read_address),
    .bank_read_data          (bank_read_data),
    .butterfly_valid         (butterfly_valid),
    .butterfly_first         (butterfly_first),
    .butterfly_second        (butterfly_second),
    .butterfly_twiddle       (butterfly_twiddle),
    .butterfly_scale         (butterfly_scale),
    .butterfly_first_result  (butterfly_first_result),
    .butterfly_second_result (butterfly_second_result),
    .write_valid             (engine_write_valid),
    .write_buffer            (engine_write_buffer),
    .write_enable            (engine_write_enable),
    .write_address           (engine_write_address),
    .write_data              (engine_write_data),
    .frame_done              (engine_done),
    .frame_done_buffer       (engine_done_buffer)
  );

  for (genvar u = 0; u < BUTTERFLY_UNITS; u++) begin : gen_butterfly
    butterfly u_butterfly (
      .clock         (core_clock[BUTTERFLY_GROUP[u]]),
      .reset_n       (core_reset_n),
      .valid         (butterfly_valid[u]),
      .first_word    (butterfly_first[u]),
      .second_word   (butterfly_second[u]),
      .twiddle_index (butterfly_twiddle[u]),
      .scale         (butterfly_scale[u]),
      .first_result  (butterfly_first_result[u]),
      .second_result (butterfly_second_result[u]),
      .saturated     (butterfly_saturated[u])
    );
  end

  // drain
  logic       drain_busy;
  logic       drain_read_valid;
  logic [1:0] drain_read_buffer;
  logic [1:0] drain_read_bank;
  logic [7:0] drain_read_address;

  drain_unit u_drain_unit (
    .clock              (core_clock[DRAIN_GROUP]),
    .reset_n            (core_reset_n),
    .port_reset_n       (port_reset_n),
    .test_enable        (scan_enable),
    .flush              (mbist_running),
    .start              (drain_start),
    .start_buffer       (drain_buffer),
    .start_tag          (drain_tag),
    .ready              (drain_ready),
    .busy               (drain_busy),
    .tag_map            (tag_map),
    .tag_level          (tag_level),
    .fill_active        (fill_active),
    .fill_buffer        (fill_buffer),
    .fill_count         (fill_count),
    .frame_complete     (frame_complete),
    .read_valid         (drain_read_valid),
    .read_buffer        (drain_read_buffer),
    .read_bank          (drain_read_bank),
    .read_address       (drain_read_address),
    .bank_read_data     (bank_read_data),
    .beam_tdata         (beam_tdata),
    .beam_tuser         (beam_tuser),
    .beam_tvalid        (beam_tvalid),
    .beam_tlast         (beam_tlast),
    .beam_tready        (beam_tready),
    .subchannel_dropped (subchannel_dropped),
    .saturated          (level_saturated)
  );

  assign datapath_idle = !weight_busy && !engine_busy && !drain_busy;

  // bank ports and frame buffers
  logic [11:0]       bank_macro_a_enable;
  logic [11:0]       bank_macro_a_read;
  logic [11:0][7:0]  bank_macro_a_address;
  logic [11:0]       bank_macro_b_enable;
  logic [11:0]       bank_macro_b_write;
  logic [11:0][7:0]  bank_macro_b_address;
  logic [11:0][31:0] bank_macro_write_data;
  logic [11:0][31:0] bank_macro_a_read_data;
  logic [11:0][31:0] bank_macro_b_read_data;

  for (genvar i = 0; i < 12; i++) begin : gen_bank_port
    bank_port #(
      .BUFFER (2'(i / 4)),
      .BANK   (2'(i % 4))
    ) u_bank_port (
      .clock                (core_clock[BANK_GROUP[i]]),
      .reset_n              (core_reset_n),
      .sync_reset_n         (sync_reset_n),
      .test_enable          (scan_enable),
      .engine_read_valid    (engine_read_valid),
      .engine_read_buffer   (engine_read_buffer),
      .engine_read_enable   (engine_read_enable),
      .engine_read_address  (engine_read_address),
      .drain_read_valid     (drain_read_valid),
      .drain_read_buffer    (drain_read_buffer),
      .drain_read_bank      (drain_read_bank),
      .drain_read_address   (drain_read_address),
      .fill_valid           (fill_valid),
      .fill_buffer          (fill_write_buffer),
      .fill_bank            (fill_bank),
      .fill_address         (fill_address),
      .fill_data            (fill_data),
      .engine_write_valid   (engine_write_valid),
      .engine_write_buffer  (engine_write_buffer),
      .engine_write_enable  (engine_write_enable),
      .engine_write_address (engine_write_address),
      .engine_write_data    (engine_write_data),
      .read_data            (bank_read_data[i]),
      .bist_clear           (bist_clear),
      .bist_check           (bist_check_pipe[1]),
      .bist_check_port_b    (bist_port_b_pipe[1]),
      .bist_expected_ones   (bist_expected_pipe[1]),
      .bist_fail            (bist_fail[2 + i]),
      .macro_a_enable       (bank_macro_a_enable[i]),
      .macro_a_read         (bank_macro_a_read[i]),
      .macro_a_address      (bank_macro_a_address[i]),
      .macro_b_enable       (bank_macro_b_enable[i]),
      .macro_b_write        (bank_macro_b_write[i]),
      .macro_b_address      (bank_macro_b_address[i]),
      .macro_write_data     (bank_macro_write_data[i]),
      .macro_a_read_data    (bank_macro_a_read_data[i]),
      .macro_b_read_data    (bank_macro_b_read_data[i])
    );
  end

  sram_2p buffer0_bank0 (
    .clock           (core_clock[BANK_GROUP[0]]),
    .disable_access  (test_mode),
    .a_enable        (bank_macro_a_enable[0]),
    .a_read          (bank_macro_a_read[0]),
    .a_address       (bank_macro_a_address[0]),
    .b_enable        (bank_macro_b_enable[0]),
    .b_write         (bank_macro_b_write[0]),
    .b_address       (bank_macro_b_address[0]),
    .write_data      (bank_macro_write_data[0]),
    .a_read_data     (bank_macro_a_read_data[0]),
    .b_read_data     (bank_macro_b_read_data[0]),
    .bist_enable     (west_test.enable),
    .bist_a_access   (west_test.a_access),
    .bist_b_access   (west_test.b_access),
    .bist_write      (west_test.write),
    .bist_read       (west_test.read),
    .bist_address    (west_test.address),
    .bist_write_ones (west_test.write_ones)
  );

  sram_2p buffer0_bank1 (
    .clock           (core_clock[BANK_GROUP[1]]),
    .disable_access  (test_mode),
    .a_enable        (bank_macro_a_enable[1]),
    .a_read          (bank_macro_a_read[1]),
    .a_address       (bank_macro_a_address[1]),
    .b_enable        (bank_macro_b_enable[1]),
    .b_write         (bank_macro_b_write[1]),
    .b_address       (bank_macro_b_address[1]),
    .write_data      (bank_macro_write_data[1]),
    .a_read_data     (bank_macro_a_read_data[1]),
    .b_read_data     (bank_macro_b_read_data[1]),
    .bist_enable     (west_test.enable),
    .bist_a_access   (west_test.a_access),
    .bist_b_access   (west_test.b_access),
    .bist_write      (west_test.write),
    .bist_read       (west_test.read),
    .bist_address    (west_test.address),
    .bist_write_ones (west_test.write_ones)
  );

  sram_2p buffer0_bank2 (
    .clock           (core_clock[BANK_GROUP[2]]),
    .disable_access  (test_mode),
    .a_enable        (bank_macro_a_enable[2]),
    .a_read          (bank_macro_a_read[2]),
    .a_address       (bank_macro_a_address[2]),
    .b_enable        (bank_macro_b_enable[2]),
    .b_write         (bank_macro_b_write[2]),
    .b_address       (bank_macro_b_address[2]),
    .write_data      (bank_macro_write_data[2]),
    .a_read_data     (bank_macro_a_read_data[2]),
    .b_read_data     (bank_macro_b_read_data[2]),
    .bist_enable     (east_test.enable),
    .bist_a_access   (east_test.a_access),
    .bist_b_access   (east_test.b_access),
    .bist_write      (east_test.write),
    .bist_read       (east_test.read),
    .bist_address    (east_test.address),
    .bist_write_ones (east_test.write_ones)
  );

  sram_2p buffer0_bank3 (
    .clock           (core_clock[BANK_GROUP[3]]),
    .disable_access  (test_mode),
    .a_enable        (bank_macro_a_enable[3]),
    .a_read          (bank_macro_a_read[3]),
    .a_address       (bank_macro_a_address[3]),
    .b_enable        (bank_macro_b_enable[3]),
    .b_write         (bank_macro_b_write[3]),
    .b_address       (bank_macro_b_address[3]),
    .write_data      (bank_macro_write_data[3]),
    .a_read_data     (bank_macro_a_read_data[3]),
    .b_read_data     (bank_macro_b_read_data[3]),
    .bist_enable     (east_test.enable),
    .bist_a_access   (east_test.a_access),
    .bist_b_access   (east_test.b_access),
    .bist_write      (east_test.write),
    .bist_read       (east_test.read),
    .bist_address    (east_test.address),
    .bist_write_ones (east_test.write_ones)
  );

  sram_2p buffer1_bank0 (
    .clock           (core_clock[BANK_GROUP[4]]),
    .disable_access  (test_mode),
    .a_enable        (bank_macro_a_enable[4]),
    .a_read          (bank_macro_a_read[4]),
    .a_address       (bank_macro_a_address[4]),
    .b_enable        (bank_macro_b_enable[4]),
    .b_write         (bank_macro_b_write[4]),
    .b_address       (bank_macro_b_address[4]),
    .write_data      (bank_macro_write_data[4]),
    .a_read_data     (bank_macro_a_read_data[4]),
    .b_read_data     (bank_macro_b_read_data[4]),
    .bist_enable     (west_test.enable),
    .bist_a_access   (west_test.a_access),
    .bist_b_access   (west_test.b_access),
    .bist_write      (west_test.write),
    .bist_read       (west_test.read),
    .bist_address    (west_test.address),
    .bist_write_ones (west_test.write_ones)
  );

  sram_2p buffer1_bank1 (
    .clock           (core_clock[BANK_GROUP[5]]),
    .disable_access  (test_mode),
    .a_enable        (bank_macro_a_enable[5]),
    .a_read          (bank_macro_a_read[5]),
    .a_address       (bank_macro_a_address[5]),
    .b_enable        (bank_macro_b_enable[5]),
    .b_write         (bank_macro_b_write[5]),
    .b_address       (bank_macro_b_address[5]),
    .write_data      (bank_macro_write_data[5]),
    .a_read_data     (bank_macro_a_read_data[5]),
    .b_read_data     (bank_macro_b_read_data[5]),
    .bist_enable     (west_test.enable),
    .bist_a_access   (west_test.a_access),
    .bist_b_access   (west_test.b_access),
    .bist_write      (west_test.write),
    .bist_read       (west_test.read),
    .bist_address    (west_test.address),
    .bist_write_ones (west_test.write_ones)
  );

  sram_2p buffer1_bank2 (
    .clock           (core_clock[BANK_GROUP[6]]),
    .disable_access  (test_mode),
    .a_enable        (bank_macro_a_enable[6]),
    .a_read          (bank_macro_a_read[6]),
    .a_address       (bank_macro_a_address[6]),
    .b_enable        (bank_macro_b_enable[6]),
    .b_write         (bank_macro_b_write[6]),
    .b_address       (bank_macro_b_address[6]),
    .write_data      (bank_macro_write_data[6]),
    .a_read_data     (bank_macro_a_read_data[6]),
    .b_read_data     (bank_macro_b_read_data[6]),
    .bist_enable     (east_test.enable),
    .bist_a_access   (east_test.a_access),
    .bist_b_access   (east_test.b_access),
    .bist_write      (east_test.write),
    .bist_read       (east_test.read),
    .bist_address    (east_test.address),
    .bist_write_ones (east_test.write_ones)
  );

  sram_2p buffer1_bank3 (
    .clock           (core_clock[BANK_GROUP[7]]),
    .disable_access  (test_mode),
    .a_enable        (bank_macro_a_enable[7]),
    .a_read          (bank_macro_a_read[7]),
    .a_address       (bank_macro_a_address[7]),
    .b_enable        (bank_macro_b_enable[7]),
    .b_write         (bank_macro_b_write[7]),
    .b_address       (bank_macro_b_address[7]),
    .write_data      (bank_macro_write_data[7]),
    .a_read_data     (bank_macro_a_read_data[7]),
    .b_read_data     (bank_macro_b_read_data[7]),
    .bist_enable     (east_test.enable),
    .bist_a_access   (east_test.a_access),
    .bist_b_access   (east_test.b_access),
    .bist_write      (east_test.write),
    .bist_read       (east_test.read),
    .bist_address    (east_test.address),
    .bist_write_ones (east_test.write_ones)
  );

  sram_2p buffer2_bank0 (
    .clock           (core_clock[BANK_GROUP[8]]),
    .disable_access  (test_mode),
    .a_enable        (bank_macro_a_enable[8]),
    .a_read          (bank_macro_a_read[8]),
    .a_address       (bank_macro_a_address[8]),
    .b_enable        (bank_macro_b_enable[8]),
    .b_write         (bank_macro_b_write[8]),
    .b_address       (bank_macro_b_address[8]),
    .write_data      (bank_macro_write_data[8]),
    .a_read_data     (bank_macro_a_read_data[8]),
    .b_read_data     (bank_macro_b_read_data[8]),
    .bist_enable     (west_test.enable),
    .bist_a_access   (west_test.a_access),
    .bist_b_access   (west_test.b_access),
    .bist_write      (west_test.write),
    .bist_read       (west_test.read),
    .bist_address    (west_test.address),
    .bist_write_ones (west_test.write_ones)
  );

  sram_2p buffer2_bank1 (
    .clock           (core_clock[BANK_GROUP[9]]),
    .disable_access  (test_mode),
    .a_enable        (bank_macro_a_enable[9]),
    .a_read          (bank_macro_a_read[9]),
    .a_address       (bank_macro_a_address[9]),
    .b_enable        (bank_macro_b_enable[9]),
    .b_write         (bank_macro_b_write[9]),
    .b_address       (bank_macro_b_address[9]),
    .write_data      (bank_macro_write_data[9]),
    .a_read_data     (bank_macro_a_read_data[9]),
    .b_read_data     (bank_macro_b_read_data[9]),
    .bist_enable     (west_test.enable),
    .bist_a_access   (west_test.a_access),
    .bist_b_access   (west_test.b_access),
    .bist_write      (west_test.write),
    .bist_read       (west_test.read),
    .bist_address    (west_test.address),
    .bist_write_ones (west_test.write_ones)
  );

  sram_2p buffer2_bank2 (
    .clock           (core_clock[BANK_GROUP[10]]),
    .disable_access  (test_mode),
    .a_enable        (bank_macro_a_enable[10]),
    .a_read          (bank_macro_a_read[10]),
    .a_address       (bank_macro_a_address[10]),
    .b_enable        (bank_macro_b_enable[10]),
    .b_write         (bank_macro_b_write[10]),
    .b_address       (bank_macro_b_address[10]),
    .write_data      (bank_macro_write_data[10]),
    .a_read_data     (bank_macro_a_read_data[10]),
    .b_read_data     (bank_macro_b_read_data[10]),
    .bist_enable     (east_test.enable),
    .bist_a_access   (east_test.a_access),
    .bist_b_access   (east_test.b_access),
    .bist_write      (east_test.write),
    .bist_read       (east_test.read),
    .bist_address    (east_test.address),
    .bist_write_ones (east_test.write_ones)
  );

  sram_2p buffer2_bank3 (
    .clock           (core_clock[BANK_GROUP[11]]),
    .disable_access  (test_mode),
    .a_enable        (bank_macro_a_enable[11]),
    .a_read          (bank_macro_a_read[11]),
    .a_address       (bank_macro_a_address[11]),
    .b_enable        (bank_macro_b_enable[11]),
    .b_write         (bank_macro_b_write[11]),
    .b_address       (bank_macro_b_address[11]),
    .write_data      (bank_macro_write_data[11]),
    .a_read_data     (bank_macro_a_read_data[11]),
    .b_read_data     (bank_macro_b_read_data[11]),
    .bist_enable     (east_test.enable),
    .bist_a_access   (east_test.a_access),
    .bist_b_access   (east_test.b_access),
    .bist_write      (east_test.write),
    .bist_read       (east_test.read),
    .bist_address    (east_test.address),
    .bist_write_ones (east_test.write_ones)
  );

endmodule
