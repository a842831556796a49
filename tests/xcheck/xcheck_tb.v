`timescale 1ns / 1ps

module xcheck_tb;

  reg clk;
  reg rst_n;
  reg cmd_valid;
  wire cmd_ready;
  reg [63:0] cmd_data;
  reg ld_valid;
  wire ld_ready;
  reg [255:0] ld_data;
  wire res_valid;
  reg res_ready;
  wire [255:0] res_data;
  reg hclk;
  reg hresetn;
  reg ahb_hsel;
  reg [11:0] ahb_haddr;
  reg [1:0] ahb_htrans;
  reg ahb_hwrite;
  reg [2:0] ahb_hsize;
  reg [31:0] ahb_hwdata;
  reg ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  reg scan_en;
  reg [39:0] scan_in;
  wire [39:0] scan_out;

  dmma_core dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_data       (ld_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // one flag per control output, set by any X or Z after reset has acted
  reg checking;
  reg bad_cmd_ready;
  reg bad_ld_ready;
  reg bad_res_valid;
  reg bad_hreadyout;
  reg bad_hresp;
  integer passed;
  integer failed;
  integer beat;

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.35;
    forever #1.25 hclk = ~hclk;
  end

  always @(negedge clk) begin
    if (checking) begin
      if (^cmd_ready === 1'bx) bad_cmd_ready = 1'b1;
      if (^ld_ready === 1'bx) bad_ld_ready = 1'b1;
      if (^res_valid === 1'bx) bad_res_valid = 1'b1;
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      if (^ahb_hreadyout === 1'bx) bad_hreadyout = 1'b1;
      if (^ahb_hresp === 1'bx) bad_hresp = 1'b1;
    end
  end

  task report;
    input bad;
    input [8*16-1:0] name;
    begin
      if (bad) begin
        failed = failed + 1;
        $display("FAIL %0s is X or Z after reset", name);
      end else begin
        passed = passed + 1;
      end
    end
  endtask

  initial begin
    checking = 1'b0;
    bad_cmd_ready = 1'b0;
    bad_ld_ready = 1'b0;
    bad_res_valid = 1'b0;
    bad_hreadyout = 1'b0;
    bad_hresp = 1'b0;
    passed = 0;
    failed = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = 64'd0;
    ld_valid = 1'b0;
    ld_data = 256'd0;
    res_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'd0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    scan_in = 40'd0;

    // judge from the fourth edge of each clock in reset
    repeat (4) @(posedge hclk);
    checking = 1'b1;
    #30;
    rst_n = 1'b1;
    @(posedge hclk);
    #0.6;
    hresetn = 1'b1;
    repeat (10) @(posedge clk);

    // an unknown opcode and a LOAD_C with its beats
    #0.3;
    cmd_valid = 1'b1;
    cmd_data = 64'h0000_0000_0000_0009;
    @(posedge clk);
    while (cmd_ready !== 1'b1) @(posedge clk);
    #0.3;
    cmd_data = 64'h0000_0000_0000_0013;
    @(posedge clk);
    while (cmd_ready !== 1'b1) @(posedge clk);
    #0.3;
    cmd_valid = 1'b0;
    for (beat = 0; beat < 8; beat = beat + 1) begin
      ld_valid = 1'b1;
      ld_data = {8{beat[31:0] ^ 32'h3FF0_0000}};
      @(posedge clk);
      while (ld_ready !== 1'b1) @(posedge clk);
      #0.3;
    end
    ld_valid = 1'b0;

    // read STATUS
    @(posedge hclk);
    #0.6;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h008;
    ahb_htrans = 2'b10;
    @(posedge hclk);
    #0.6;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (100) @(posedge clk);

    summary;
  end

  // a handshake that never completes counts as one more failure
  initial begin
    #20000;
    $display("FAIL time-out");
    failed = 1;
    summary;
  end

  task summary;
    begin
      report(bad_cmd_ready, "cmd_ready");
      report(bad_ld_ready, "ld_ready");
      report(bad_res_valid, "res_valid");
      report(bad_hreadyout, "ahb_hreadyout");
      report(bad_hresp, "ahb_hresp");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  endtask

endmodule
