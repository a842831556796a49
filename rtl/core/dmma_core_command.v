module dmma_core_command (
  input  wire        clk,
  input  wire        clock_core,
  input  wire        reset_n,
  input  wire        port_reset_n,
  input  wire        scan_en,
  input  wire        enable,

  input  wire        cmd_valid,
  output reg         cmd_ready,
  input  wire [63:0] cmd_data,

  output wire        load_dispatch,
  output wire [1:0]  load_kind,
  output wire [3:0]  load_target,
  output wire        load_discard,
  output wire [3:0]  load_mma_index,
  input  wire        load_full,

  output wire        mma_dispatch,
  output wire        mma_bank,
  output wire [1:0]  mma_b_slot,
  output wire [3:0]  mma_c_slot,
  output wire        mma_init,
  output wire        mma_drain,
  output wire [3:0]  mma_index,
  input  wire        mma_full,

  output reg         command_accepted,
  output wire        error_opcode,
  output wire        error_load,
  output wire        error_mma,
  output wire        busy
);

  // reserved descriptor bits are not stored
  wire [17:0] command = cmd_data[17:0];

  reg  [17:0] entry_0;
  reg  [17:0] entry_1;
  reg  [17:0] entry_2;
  reg  [17:0] entry_3;
  reg  [1:0]  write_pointer;
  reg  [1:0]  read_pointer;
  reg  [2:0]  count;
  reg  [3:0]  next_mma_index;

  wire push = cmd_valid & cmd_ready;

  // fifo entries written from the port
  wire clock_entry_0;
  wire clock_entry_1;
  wire clock_entry_2;
  wire clock_entry_3;

  dmma_clock_gate u_gate_entry_0 (
    .clk         (clk),
    .enable      (push & (write_pointer == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (clock_entry_0)
  );

  dmma_clock_gate u_gate_entry_1 (
    .clk         (clk),
    .enable      (push & (write_pointer == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (clock_entry_1)
  );

  dmma_clock_gate u_gate_entry_2 (
    .clk         (clk),
    .enable      (push & (write_pointer == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (clock_entry_2)
  );

  dmma_clock_gate u_gate_entry_3 (
    .clk         (clk),
    .enable      (push & (write_pointer == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (clock_entry_3)
  );

  always @(posedge clock_entry_0) begin
    entry_0 <= command;
  end

  always @(posedge clock_entry_1) begin
    entry_1 <= command;
  end

  always @(posedge clock_entry_2) begin
    entry_2 <= command;
  end

  always @(posedge clock_entry_3) begin
    entry_3 <= command;
  end

  // head decode
  reg [17:0] head;

  always @(*) begin
    case (read_pointer)
      2'd0: head = entry_0;
      2'd1: head = entry_1;
      2'd2: head = entry_2;
      default: head = entry_3;
    endcase
  end

  wire       head_valid = (count != 3'd0);
  wire [3:0] opcode = head[3:0];
  wire [3:0] target = head[7:4];
  wire [3:0] b_slot = head[11:8];

  wire is_load_a = (opcode == 4'd1);
  wire is_load_b = (opcode == 4'd2);
  wire is_load_c = (opcode == 4'd3);
  wire is_load = is_load_a | is_load_b | is_load_c;
  wire is_mma = (opcode == 4'd4);
  wire is_unknown = ~is_load & ~is_mma;

  wire load_in_range = (is_load_a & (target <= 4'd1)) | (is_load_b & (target <= 4'd2)) | is_load_c;
  wire mma_in_range = (target <= 4'd1) & (b_slot <= 4'd2);

  // dispatch in order
  wire dispatch_load = head_valid & is_load & ~load_full;
  wire dispatch_mma = head_valid & is_mma & mma_in_range & ~mma_full;
  wire drop = head_valid & (is_unknown | (is_mma & ~mma_in_range));
  wire pop = dispatch_load | dispatch_mma | drop;

  assign load_dispatch = dispatch_load;
  assign load_kind = opcode[1:0];
  assign load_target = target;
  assign load_discard = ~load_in_range;
  assign load_mma_index = next_mma_index;

  assign mma_dispatch = dispatch_mma;
  assign mma_bank = target[0];
  assign mma_b_slot = b_slot[1:0];
  assign mma_c_slot = head[15:12];
  assign mma_init = head[16];
  assign mma_drain = head[17];
  assign mma_index = next_mma_index;

  assign error_opcode = head_valid & is_unknown;
  assign error_load = dispatch_load & ~load_in_range;
  assign error_mma = head_valid & is_mma & ~mma_in_range;
  assign busy = head_valid;

  // pointers and ready
  wire [2:0] count_after_pop = count - {2'd0, pop};
  wire       room_next = cmd_valid & cmd_ready ? (count_after_pop <= 3'd2) : (count_after_pop <= 3'd3);

  // the write side runs on clk, so a command is taken while the core clock is stopped
  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      count <= 3'd0;
      command_accepted <= 1'b0;
    end else begin
      // counted a cycle late, to keep the port path short
      command_accepted <= push;

      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end

      count <= count_after_pop + {2'd0, push};
    end
  end

  // read side
  always @(posedge clock_core) begin
    if (!reset_n) begin
      read_pointer <= 2'd0;
      next_mma_index <= 4'd0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end

      if (dispatch_mma) begin
        next_mma_index <= next_mma_index + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!port_reset_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= enable & room_next;
    end
  end

endmodule
