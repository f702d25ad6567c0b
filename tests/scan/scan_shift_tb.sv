`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam real SCAN_PERIOD_NS = 10.0;

  // design inputs
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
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
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;

  // design outputs
  logic [255:0] beam_tdata;
  logic [47:0] beam_tuser;
  logic [7:0] beam_tvalid;
  logic [7:0] beam_tlast;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [CHAINS-1:0] scan_out;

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

  // chains of the scan description
  int chain_count = 0;
  int chain_number[CHAINS];
  int chain_group[CHAINS];
  int chain_input[CHAINS];
  int chain_output[CHAINS];
  int chain_length[CHAINS];
  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  task automatic read_description(input string path);
    int file;
    string line;
    int number;
    int group;
    int input_bit;
    int output_bit;
    int length;
    bit input_used[CHAINS];
    bit output_used[CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open scan description %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d group %d scan_in scan_in[%d] scan_out scan_out[%d] length %d",
                  number, group, input_bit, output_bit, length) != 5)
        continue;
      if (chain_count == CHAINS) begin
        fail($sformatf("more than %0d chains described", CHAINS));
        break;
      end
      if (input_bit < 0 || input_bit >= CHAINS || input_used[input_bit])
        fail($sformatf("chain %0d: scan_in[%0d] missing or used twice", number, input_bit));
      if (output_bit < 0 || output_bit >= CHAINS || output_used[output_bit])
        fail($sformatf("chain %0d: scan_out[%0d] missing or used twice", number, output_bit));
      if (group < 0 || group >= GROUPS)
        fail($sformatf("chain %0d: no group %0d", number, group));
      if (length < 1)
        fail($sformatf("chain %0d: length %0d", number, length));
      if (errors > 0)
        break;
      input_used[input_bit] = 1'b1;
      output_used[output_bit] = 1'b1;
      chain_number[chain_count] = number;
      chain_group[chain_count] = group;
      chain_input[chain_count] = input_bit;
      chain_output[chain_count] = output_bit;
      chain_length[chain_count] = length;
      chain_count++;
    end
    $fclose(file);
    if (errors == 0 && chain_count != CHAINS)
      fail($sformatf("%0d chains described in %s, %0d scan ports", chain_count, path, CHAINS));
  endtask

  // shift data and what the chain outputs showed, one bit a shift
  bit shift_data[CHAINS][];
  logic shift_seen[CHAINS][];

  // Strobes a group's scan outputs and drives its scan inputs in the low phase before the group's edge.
  task automatic strobe_and_drive(input int group, input int shift);
    for (int i = 0; i < chain_count; i++) begin
      if (chain_group[i] != group)
        continue;
      shift_seen[i][shift] = scan_out[chain_output[i]];
      scan_in[chain_input[i]] = shift_data[i][shift];
    end
  endtask

  // Scan inputs are unknown outside their group's edge, so a group that clocks on another edge takes X.
  task automatic release_inputs(input int group);
    for (int i = 0; i < chain_count; i++) begin
      if (chain_group[i] == group)
        scan_in[chain_input[i]] = 1'bx;
    end
  endtask

  initial begin
    string path;
    int seed;
    int max_length;
    int shifts;
    int edges;
    int mismatches;
    int first_mismatch;
    int failed_chains;

    if (!$value$plusargs("scan_chains=%s", path))
      fail("no +scan_chains=FILE given");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (errors == 0)
      read_description(path);
    if (errors > 0) begin
      $display("SCAN SHIFT FAIL: scan description not usable");
      $fatal(1);
    end

    // a full load of random data, then as many shifts again to unload it
    max_length = 0;
    for (int i = 0; i < chain_count; i++)
      max_length = chain_length[i] > max_length ? chain_length[i] : max_length;
    shifts = 2 * max_length;
    process::self().srandom(seed);
    for (int i = 0; i < chain_count; i++) begin
      shift_data[i] = new[shifts];
      shift_seen[i] = new[shifts];
      for (int k = 0; k < shifts; k++)
        shift_data[i][k] = $urandom_range(1);
    end

    // test mode with scan_clk stopped, then the counted edges
    // Counted edge 1 samples scan_en, and group g shifts on edges 2 + g + 4k.
    scan_in = 'x;
    #(10 * SCAN_PERIOD_NS);
    test_mode = 1'b1;
    #(SCAN_PERIOD_NS);
    edges = 1 + GROUPS * shifts;
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      if (edge_number >= 2)
        strobe_and_drive((edge_number - 2) % GROUPS, (edge_number - 2) / GROUPS);
      #(SCAN_PERIOD_NS / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 10);
      if (edge_number >= 2)
        release_inputs((edge_number - 2) % GROUPS);
      #(SCAN_PERIOD_NS * 4 / 10);
      scan_clk = 1'b0;
    end

    // bit k of a chain of length L must leave it at shift k + L
    failed_chains = 0;
    for (int i = 0; i < chain_count; i++) begin
      mismatches = 0;
      first_mismatch = -1;
      for (int k = chain_length[i]; k < shifts; k++) begin
        if (shift_seen[i][k] !== shift_data[i][k - chain_length[i]]) begin
          if (mismatches == 0)
            first_mismatch = k;
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("chain %0d group %0d length %0d: %0d bits out after %0d shifts each, pass", chain_number[i],
                 chain_group[i], chain_length[i], shifts - chain_length[i], chain_length[i]);
      end else begin
        fail($sformatf("chain %0d group %0d length %0d: %0d of %0d bits wrong, first at shift %0d (sent %b, seen %b)",
                       chain_number[i], chain_group[i], chain_length[i], mismatches, shifts - chain_length[i],
                       first_mismatch, shift_data[i][first_mismatch - chain_length[i]], shift_seen[i][first_mismatch]));
        failed_chains++;
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts, lengths checked exactly", chain_count, shifts);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d of %0d chains wrong", failed_chains, chain_count);
    $fatal(1);
  end

  // watchdog
  initial begin
    #(200_000 * SCAN_PERIOD_NS);
    $display("SCAN SHIFT FAIL: watchdog");
    $fatal(1);
  end

endmodule
