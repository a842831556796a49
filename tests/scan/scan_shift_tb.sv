`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer PATTERN = 96;
  localparam integer CHAINS = `SCAN_WIDTH;

  reg clk = 1'b0;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

`ifdef HCLK
  `DESIGN dut (
    .clk      (clk),
    .hclk     (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `DESIGN dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  integer length [0:CHAINS-1];
  reg tested [0:CHAINS-1];
  reg [4095:0] stimulus [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer cycles;
  integer chain;
  integer value;
  integer file;
  integer cycle;
  integer passed;
  integer failed;
  reg expected;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      tested[chain] = 1'b0;
      errors[chain] = 0;
      length[chain] = 0;
    end
    file = $fopen(`CHAIN_FILE, "r");
    if (file == 0) begin
      $display("no chain file");
      $fatal(1);
    end
    cycles = 0;
    while ($fscanf(file, "%d %d\n", chain, value) == 2) begin
      tested[chain] = 1'b1;
      length[chain] = value;
      if (value + PATTERN > cycles) begin
        cycles = value + PATTERN;
      end
    end
    $fclose(file);

    // walking one, walking zero, then random bits; each chain is offset by its index
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (cycle = 0; cycle < 4096; cycle = cycle + 1) begin
        if (cycle < 16) begin
          stimulus[chain][cycle] = (cycle + chain) % 16 == 0;
        end else if (cycle < 32) begin
          stimulus[chain][cycle] = (cycle + chain) % 16 != 0;
        end else begin
          stimulus[chain][cycle] = $urandom % 2;
        end
      end
    end

    // scan_in moves at the falling edge; the output of edge k - 1 is compared there with the bit
    // driven length cycles before, inverted once a flop
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (tested[chain] && length[chain] > 0 && cycle >= length[chain]) begin
          expected = stimulus[chain][cycle - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain] = errors[chain] + 1;
          end
        end
        scan_in[chain] = stimulus[chain][cycle];
      end
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (tested[chain] && length[chain] == 0 && scan_out[chain] !== stimulus[chain][cycle]) begin
          if (errors[chain] == 0) begin
            $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], stimulus[chain][cycle]);
          end
          errors[chain] = errors[chain] + 1;
        end
      end
    end

    passed = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (tested[chain]) begin
        $display("chain %0d length %0d %s", chain, length[chain], errors[chain] ? "FAIL" : "pass");
        if (errors[chain]) begin
          failed = failed + 1;
        end else begin
          passed = passed + 1;
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
