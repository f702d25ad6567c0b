`timescale 1ns/1ps

module xcheck_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_MAP = 12'h044;
  localparam logic [11:0] ADDR_LEVEL = 12'h080;
  localparam logic [11:0] ADDR_WEIGHT = 12'h400;
  // the ID of the design under test, 0x4246_4E12 for releases 1.2 and 2.0 unless +id= gives another
  logic [31:0] id_value = 32'h4246_4E12;
  initial void'($value$plusargs("id=%h", id_value));
  localparam real CLK_PERIOD_NS = 7.518;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam int FRAME_SAMPLES = 1024;
  localparam int TRANSFERS_PER_FRAME = 64 * 8;
  localparam int REPORT_LIMIT = 10;

  // design inputs
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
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
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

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

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  int errors = 0;

  task automatic fail(input string message);
    if (errors < REPORT_LIMIT)
      $display("ERROR: %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  // A domain is checked from the end of its first reset, the second rising edge of its clock after the release.
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  longint core_cycles_checked = 0;
  longint apb_cycles_checked = 0;
  longint transfers = 0;

  initial begin
    @(posedge rst_n);
    repeat (2) @(posedge clk);
    core_checked = 1'b1;
  end

  initial begin
    @(posedge presetn);
    repeat (2) @(posedge pclk);
    apb_checked = 1'b1;
  end

  // control outputs, sampled in the middle of each cycle
  always @(negedge clk) begin
    if (core_checked) begin
      core_cycles_checked++;
      if ($isunknown(beam_tvalid))
        fail($sformatf("beam_tvalid is %b", beam_tvalid));
      if ($isunknown(beam_tlast))
        fail($sformatf("beam_tlast is %b", beam_tlast));
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_cycles_checked++;
      if ($isunknown(apb_pready))
        fail($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr))
        fail($sformatf("apb_pslverr is %b", apb_pslverr));
    end
  end

  always @(posedge clk) begin
    transfers += $countones(beam_tvalid & beam_tready);
    beam_tready <= 8'($urandom) | 8'($urandom);
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB %s of %03h not answered in 200 cycles", write ? "write" : "read", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_transfer(1'b1, address, data, ignored, error);
    if (error !== 1'b0)
      fail($sformatf("write of %03h ended with PSLVERR %b", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %03h ended with PSLVERR %b", address, error));
  endtask

  // one frame of random samples, cut short after the given number of samples
  task automatic send_frame(input int samples);
    for (int n = 0; n < samples; n++) begin
      @(posedge clk);
      elem_tvalid <= 1'b1;
      elem_tdata <= 24'($urandom);
      elem_tuser <= n == 0;
      elem_tlast <= n == FRAME_SAMPLES - 1;
    end
    @(posedge clk);
    elem_tvalid <= 1'b0;
    elem_tuser <= 1'b0;
    elem_tlast <= 1'b0;
  endtask

  task automatic configure();
    logic [31:0] data;
    apb_write(ADDR_MAP, 32'h7654_3210);
    for (int b = 0; b < 16; b++)
      apb_write(ADDR_LEVEL + 12'(4 * b), 32'd4096);
    for (int i = 0; i < 256; i++)
      apb_write(ADDR_WEIGHT + 12'(4 * i), $urandom & 32'h3FFF_3FFF);
    apb_write(ADDR_COMMIT, 32'h1);
    repeat (100) begin
      apb_read(ADDR_STATUS, data);
      if (data[2:0] === 3'b110)
        break;
    end
    if (data[2:0] !== 3'b110)
      fail($sformatf("STATUS %b after the commit", data[2:0]));
  endtask

  initial begin
    logic [31:0] data;
    int seed;
    longint wanted;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    // both resets, released apart
    #(10 * PCLK_PERIOD_NS);
    rst_n = 1'b1;
    #(3 * PCLK_PERIOD_NS);
    presetn = 1'b1;
    repeat (20) @(posedge pclk);

    apb_read(ADDR_ID, data);
    if (data !== id_value)
      fail($sformatf("ID reads %h", data));
    configure();

    // two frames back to back, drained
    send_frame(FRAME_SAMPLES);
    send_frame(FRAME_SAMPLES);
    wanted = 2 * TRANSFERS_PER_FRAME;
    fork
      wait (transfers >= wanted);
      repeat (20_000) @(posedge clk);
    join_any
    disable fork;
    if (transfers < wanted)
      fail($sformatf("%0d beam transfers of %0d", transfers, wanted));

    // rst_n alone in the middle of a frame and of its drain
    fork
      send_frame(FRAME_SAMPLES);
      begin
        repeat (FRAME_SAMPLES / 2) @(posedge clk);
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (200) @(posedge clk);

    // presetn alone, then an access and a new configuration
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (20) @(posedge pclk);
    configure();
    send_frame(FRAME_SAMPLES);
    repeat (3000) @(posedge clk);

    $display("checked %0d core cycles and %0d APB cycles, %0d beam transfers", core_cycles_checked,
             apb_cycles_checked, transfers);
    if (errors == 0) begin
      $display("X CHECK PASS: no control output unknown after reset");
      $finish;
    end
    $display("X CHECK FAIL: %0d errors", errors);
    $fatal(1);
  end

  // watchdog
  initial begin
    #5ms;
    $display("X CHECK FAIL: watchdog");
    $fatal(1);
  end

endmodule
