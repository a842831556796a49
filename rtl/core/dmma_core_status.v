module dmma_core_status (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire [1:0]  ctrl_host,
  input  wire        host_reset_n_host,
  input  wire        request_host,

  output wire        enable,

  input  wire        command_accepted,
  input  wire        step_done,
  input  wire        error_opcode,
  input  wire        error_load,
  input  wire        error_mma,
  input  wire        busy,

  output reg         acknowledge,
  output reg  [69:0] snapshot
);

  // crossings from hclk
  wire [1:0] ctrl;
  wire       request;
  wire       host_reset_n;

  dmma_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b01)
  ) u_ctrl_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ctrl_host),
    .q     (ctrl)
  );

  dmma_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_host),
    .q     (request)
  );

  dmma_sync u_host_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (host_reset_n_host),
    .q     (host_reset_n)
  );

  wire clear_error = ctrl[1];

  assign enable = ctrl[0];

  // sticky causes and counters
  reg [2:0]  causes;
  reg [31:0] steps;
  reg [31:0] commands;

  always @(posedge clk) begin
    if (!reset_n) begin
      causes <= 3'd0;
      steps <= 32'd0;
      commands <= 32'd0;
    end else begin
      if (clear_error) begin
        causes <= 3'd0;
      end else begin
        causes <= causes | {error_mma, error_load, error_opcode};
      end

      if (step_done) begin
        steps <= steps + 32'd1;
      end

      if (command_accepted) begin
        commands <= commands + 32'd1;
      end
    end
  end

  // snapshot held while acknowledge is high
  wire take = reset_n & host_reset_n & request & ~acknowledge;
  wire clock_snapshot;

  dmma_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clock_snapshot)
  );

  always @(posedge clock_snapshot) begin
    snapshot <= {causes, enable, busy, causes != 3'd0, steps, commands};
  end

  always @(posedge clk) begin
    if (!reset_n || !host_reset_n) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
