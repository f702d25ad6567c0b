`timescale 1ns/1ps

// Writes a line for every change of the block's outputs and one for every change of its inputs but the clocks,
// so that two designs can be compared port by port and cycle by cycle under the same bench run.
module port_trace;

  integer file;
  string path;

  initial begin
    if (!$value$plusargs("trace=%s", path)) begin
      path = "ports.trace";
    end
    file = $fopen(path, "w");
  end

  always @(bfn_tb.dut.beam_tdata or bfn_tb.dut.beam_tuser or bfn_tb.dut.beam_tvalid or bfn_tb.dut.beam_tlast
           or bfn_tb.dut.apb_prdata or bfn_tb.dut.apb_pready or bfn_tb.dut.apb_pslverr or bfn_tb.dut.scan_out) begin
    $fwrite(file, "%0t out %h %h %h %h %h %b %b %h\n", $time,
            bfn_tb.dut.beam_tdata, bfn_tb.dut.beam_tuser, bfn_tb.dut.beam_tvalid, bfn_tb.dut.beam_tlast,
            bfn_tb.dut.apb_prdata, bfn_tb.dut.apb_pready, bfn_tb.dut.apb_pslverr, bfn_tb.dut.scan_out);
  end

  // inputs apart from the clocks
  always @(bfn_tb.dut.rst_n or bfn_tb.dut.presetn or bfn_tb.dut.elem_tdata or bfn_tb.dut.elem_tvalid
           or bfn_tb.dut.elem_tuser or bfn_tb.dut.elem_tlast or bfn_tb.dut.beam_tready or bfn_tb.dut.apb_paddr
           or bfn_tb.dut.apb_psel or bfn_tb.dut.apb_penable or bfn_tb.dut.apb_pwrite or bfn_tb.dut.apb_pwdata
           or bfn_tb.dut.test_mode or bfn_tb.dut.scan_en or bfn_tb.dut.scan_in) begin
    $fwrite(file, "%0t in %b %b %h %b %b %b %h %h %b %b %b %h %b %b %h\n", $time,
            bfn_tb.dut.rst_n, bfn_tb.dut.presetn, bfn_tb.dut.elem_tdata, bfn_tb.dut.elem_tvalid,
            bfn_tb.dut.elem_tuser, bfn_tb.dut.elem_tlast, bfn_tb.dut.beam_tready, bfn_tb.dut.apb_paddr,
            bfn_tb.dut.apb_psel, bfn_tb.dut.apb_penable, bfn_tb.dut.apb_pwrite, bfn_tb.dut.apb_pwdata,
            bfn_tb.dut.test_mode, bfn_tb.dut.scan_en, bfn_tb.dut.scan_in);
  end

  final begin
    $fclose(file);
  end

endmodule
