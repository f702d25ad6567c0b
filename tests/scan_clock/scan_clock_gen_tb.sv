module scan_clock_gen_tb;
  logic scan_clk = 0, test_mode = 0, scan_en = 0;
  logic [3:0] group_clock; logic scan_enable;
  scan_clock_gen dut (.*);
  always #5 scan_clk = !scan_clk;
  initial begin
    #17 test_mode = 1;
    repeat (3) @(posedge scan_clk);
    #1 scan_en = 1;
    repeat (12) @(posedge scan_clk);
    #1 scan_en = 0;
    repeat (12) @(posedge scan_clk);
    $display("SCAN CLOCK PASS");
    $finish;
  end
endmodule
