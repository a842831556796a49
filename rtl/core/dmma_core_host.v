module dmma_core_host (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        scan_en,

  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output reg  [31:0] ahb_hrdata,
  output wire        ahb_hresp,

  input  wire        core_reset_n_core,
  input  wire        acknowledge_core,
  input  wire [69:0] snapshot_core,

  output reg  [1:0]  ctrl,
  output reg         request,
  output reg         host_reset_n
);

  localparam [31:0] IDENTIFIER = 32'h444D4D41;

  // reset asserts through two registers and releases at once
  wire hresetn_copy;

  dmma_sync u_hresetn_copy (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (hresetn_copy)
  );

  wire reset_n = hresetn | hresetn_copy;

  always @(posedge hclk) begin
    host_reset_n <= reset_n;
  end

  // crossings from clk
  wire core_reset_n;
  wire acknowledge;

  dmma_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_reset_n_core),
    .q     (core_reset_n)
  );

  dmma_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge_core),
    .q     (acknowledge)
  );

  // snapshot request and shadow
  wire idle = ~reset_n | ~core_reset_n;
  wire shadow_load = request & acknowledge;

  reg [69:0] shadow;
  wire       clock_shadow;

  dmma_clock_gate u_gate_shadow (
    .clk         (hclk),
    .enable      (shadow_load | idle),
    .test_enable (scan_en),
    .gated_clk   (clock_shadow)
  );

  always @(posedge clock_shadow) begin
    if (idle) begin
      shadow <= 70'd0;
    end else begin
      shadow <= snapshot_core;
    end
  end

  always @(posedge hclk) begin
    if (idle) begin
      request <= 1'b0;
    end else if (!request && !acknowledge) begin
      request <= 1'b1;
    end else if (shadow_load) begin
      request <= 1'b0;
    end
  end

  // address phase
  wire       take = reset_n & ahb_hsel & ahb_hready & ahb_htrans[1];
  wire [9:0] word = ahb_haddr[11:2];
  reg        ctrl_write;

  always @(posedge hclk) begin
    if (!reset_n) begin
      ctrl_write <= 1'b0;
    end else begin
      ctrl_write <= take & ahb_hwrite & (ahb_hsize == 3'd2) & (word == 10'd1);
    end
  end

  // ctrl written in the data phase
  wire clock_ctrl;

  dmma_clock_gate u_gate_ctrl (
    .clk         (hclk),
    .enable      (ctrl_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (clock_ctrl)
  );

  always @(posedge clock_ctrl) begin
    if (!reset_n) begin
      ctrl <= 2'b01;
    end else begin
      ctrl <= ahb_hwdata[1:0];
    end
  end

  // read data registered at the address phase, ctrl forwarded from a write in its data phase
  wire [1:0]  ctrl_current = ctrl_write ? ahb_hwdata[1:0] : ctrl;
  wire [31:0] status = {21'd0, shadow[69:67], 5'd0, shadow[66:64]};
  reg  [31:0] read_value;

  always @(*) begin
    case (word)
      10'd0: read_value = IDENTIFIER;
      10'd1: read_value = {30'd0, ctrl_current};
      10'd2: read_value = status;
      10'd3: read_value = shadow[63:32];
      10'd4: read_value = shadow[31:0];
      default: read_value = 32'd0;
    endcase
  end

  wire clock_read;

  dmma_clock_gate u_gate_read (
    .clk         (hclk),
    .enable      ((take & ~ahb_hwrite) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (clock_read)
  );

  always @(posedge clock_read) begin
    if (!reset_n) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= read_value;
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
