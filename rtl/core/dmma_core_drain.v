module dmma_core_drain (
  input  wire       clk,
  input  wire       reset_n,

  input  wire       drain_start,
  input  wire       result_pop,
  output wire       drain_idle,

  output reg        dr_valid,
  output wire       dr_open,
  output reg  [2:0] dr_tag,
  output wire       busy
);

  // slot 0 reaches tile 0 at e+9 after a row 0 element captured at e, one edge of margin
  localparam [3:0] SLOT_DELAY = 4'd10;

  reg       job_valid;
  reg [3:0] job_wait;
  reg [4:0] slot;
  reg [2:0] credit;

  wire group_start = (slot[1:0] == 2'd0);
  wire send = job_valid & (job_wait == 4'd0) & (~group_start | (credit != 3'd0));
  wire reserve = send & group_start;

  assign drain_idle = ~job_valid;
  assign dr_open = dr_valid;
  assign busy = job_valid | dr_valid;

  always @(posedge clk) begin
    if (!reset_n) begin
      job_valid <= 1'b0;
      job_wait <= 4'd0;
      slot <= 5'd0;
      credit <= 3'd4;
      dr_valid <= 1'b0;
      dr_tag <= 3'd0;
    end else begin
      if (drain_start) begin
        job_valid <= 1'b1;
        job_wait <= SLOT_DELAY;
        slot <= 5'd0;
      end else begin
        if (job_wait != 4'd0) begin
          job_wait <= job_wait - 4'd1;
        end

        if (send) begin
          slot <= slot + 5'd1;
        end

        if (send & (slot == 5'd31)) begin
          job_valid <= 1'b0;
        end
      end

      credit <= credit - {2'd0, reserve} + {2'd0, result_pop};
      dr_valid <= send;
      dr_tag <= slot[4:2];
    end
  end

endmodule
