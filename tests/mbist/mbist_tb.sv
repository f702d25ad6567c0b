`timescale 1ns/1ps

module mbist_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_MBIST = 12'h00C;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h010;
  // the ID of the design under test, 0x4246_4E12 for releases 1.2 and 2.0 unless +id= gives another
  logic [31:0] id_value = 32'h4246_4E12;
  initial void'($value$plusargs("id=%h", id_value));
  localparam real CLK_PERIOD_NS = 7.518;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam int DONE_LIMIT_CYCLES = 20_000;

  // The read-data bit that a faulty macro holds at 0.
  localparam int FAULT_BIT = 13;

  // design inputs
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [23:0] elem_tdata = '0;
  logic elem_tvalid = 1'b0;
  logic elem_tuser = 1'b0;
  logic elem_tlast = 1'b0;
  logic [7:0] beam_tready = '1;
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

  longint cycle = 0;
  always @(posedge clk)
    cycle++;

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  // MBIST_FAIL bit of a macro: weight_mem0, weight_mem1, then buffer b bank n at 2 + 4b + n
  function automatic string macro_name(input int index);
    if (index < 2)
      return $sformatf("weight_mem%0d", index);
    return $sformatf("buffer%0d_bank%0d", (index - 2) / 4, (index - 2) % 4);
  endfunction

  function automatic int macro_bit(input string name);
    for (int i = 0; i < 14; i++) begin
      if (name == macro_name(i))
        return i;
    end
    return -1;
  endfunction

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
      if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready is %b", apb_pready));
        break;
      end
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

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %03h ended with PSLVERR %b", address, error));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_transfer(1'b1, address, data, ignored, error);
    if (error !== 1'b0)
      fail($sformatf("write of %03h ended with PSLVERR %b", address, error));
  endtask

  // stuck read-data bit in the macro that +fault= names
  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault)) begin
      $display("fault: %s read data bit %0d held at 0", fault, FAULT_BIT);
      case (fault)
`include "macro_faults.svh"
        default: fail($sformatf("no macro %s in the netlist", fault));
      endcase
    end
  end

  initial begin
    string expected_names;
    string name;
    logic [13:0] expected_map;
    logic [31:0] data;
    logic [31:0] fail_map;
    longint start_cycle;
    bit seen_running;
    int position;

    // expected fail map from +expect_fail=NAME[,NAME]
    expected_map = '0;
    if ($value$plusargs("expect_fail=%s", expected_names)) begin
      position = 0;
      for (int i = 0; i <= expected_names.len(); i++) begin
        if (i == expected_names.len() || expected_names[i] == ",") begin
          name = expected_names.substr(position, i - 1);
          if (macro_bit(name) < 0)
            fail($sformatf("no macro %s in the fail map", name));
          else
            expected_map[macro_bit(name)] = 1'b1;
          position = i + 1;
        end
      end
    end

    // both resets, released apart
    #(10 * PCLK_PERIOD_NS);
    rst_n = 1'b1;
    #(3 * PCLK_PERIOD_NS);
    presetn = 1'b1;
    repeat (20) @(posedge pclk);

    apb_read(ADDR_ID, data);
    if (data !== id_value)
      fail($sformatf("ID reads %h", data));
    apb_read(ADDR_MBIST, data);
    if (data[2:0] !== 3'b000)
      fail($sformatf("MBIST reads %b before the test", data[2:0]));

    // start and wait for DONE
    apb_write(ADDR_MBIST, 32'h1);
    start_cycle = cycle;
    seen_running = 1'b0;
    forever begin
      apb_read(ADDR_MBIST, data);
      if ($isunknown(data[2:0])) begin
        fail($sformatf("MBIST reads %b", data[2:0]));
        break;
      end
      seen_running |= data[0];
      if (data[1])
        break;
      if (cycle - start_cycle > DONE_LIMIT_CYCLES) begin
        fail($sformatf("DONE not set %0d core cycles after the start", DONE_LIMIT_CYCLES));
        break;
      end
    end
    apb_read(ADDR_MBIST_FAIL, fail_map);
    $display("memory test: MBIST %b (FAIL DONE RUNNING), MBIST_FAIL %h, done within %0d core cycles",
             data[2:0], fail_map, cycle - start_cycle);

    if (!seen_running)
      fail("RUNNING was never seen");
    if (data[0] !== 1'b0)
      fail("RUNNING still set with DONE");
    if (data[2] !== (expected_map != '0))
      fail($sformatf("FAIL is %b, expected %b", data[2], expected_map != '0));
    if (fail_map !== {18'b0, expected_map})
      fail($sformatf("MBIST_FAIL is %h, expected %h", fail_map, {18'b0, expected_map}));
    for (int i = 0; i < 14; i++) begin
      if (fail_map[i] === 1'b1)
        $display("MBIST_FAIL bit %0d set: %s", i, macro_name(i));
    end

    if (errors == 0) begin
      $display("MBIST PASS: MBIST_FAIL %h as expected", fail_map);
      $finish;
    end
    $display("MBIST FAIL: %0d errors", errors);
    $fatal(1);
  end

  // watchdog
  initial begin
    #(2 * DONE_LIMIT_CYCLES * CLK_PERIOD_NS + 100_000);
    $display("MBIST FAIL: watchdog");
    $fatal(1);
  end

endmodule
