module dmma_core_load (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         port_reset_n,
  input  wire         scan_en,

  input  wire         load_dispatch,
  input  wire [1:0]   load_kind,
  input  wire [3:0]   load_target,
  input  wire         load_discard,
  input  wire [3:0]   load_mma_index,
  output wire         load_full,

  output wire         head_valid,
  output wire [1:0]   head_kind,
  output wire [3:0]   head_target,
  output wire [3:0]   head_mma_index,
  input  wire         head_region_clear,

  input  wire         ld_valid,
  output reg          ld_ready,
  input  wire [255:0] ld_data,

  output wire         a_write_valid,
  output wire         a_write_bank,
  output wire [7:0]   a_write_address,
  output reg  [63:0]  a_write_data,

  output wire         row_write_valid,
  output wire [7:0]   row_write_address,
  output wire [511:0] row_write_data,

  output wire         a_done,
  output wire         bc_done,
  output wire         busy
);

  // load queue
  reg  [10:0] queue_0;
  reg  [10:0] queue_1;
  reg         queue_write_pointer;
  reg         queue_read_pointer;
  reg  [1:0]  queue_count;

  wire [10:0] queue_in = {load_kind, load_target, load_discard, load_mma_index};
  wire        clock_queue_0;
  wire        clock_queue_1;

  dmma_clock_gate u_gate_queue_0 (
    .clk         (clk),
    .enable      (load_dispatch & ~queue_write_pointer),
    .test_enable (scan_en),
    .gated_clk   (clock_queue_0)
  );

  dmma_clock_gate u_gate_queue_1 (
    .clk         (clk),
    .enable      (load_dispatch & queue_write_pointer),
    .test_enable (scan_en),
    .gated_clk   (clock_queue_1)
  );

  always @(posedge clock_queue_0) begin
    queue_0 <= queue_in;
  end

  always @(posedge clock_queue_1) begin
    queue_1 <= queue_in;
  end

  wire [10:0] head = queue_read_pointer ? queue_1 : queue_0;
  wire        head_discard = head[4];

  assign load_full = (queue_count == 2'd2);
  assign head_valid = (queue_count != 2'd0);
  assign head_kind = head[10:9];
  assign head_target = head[8:5];
  assign head_mma_index = head[3:0];

  // tag of the next beat
  reg  [6:0] beat;
  reg        load_clear;

  wire       head_a = (head_kind == 2'd1);
  wire       head_b = (head_kind == 2'd2);
  wire [6:0] last_beat = head_a ? 7'd63 : (head_b ? 7'd127 : 7'd7);

  wire       arrive = ld_valid & ld_ready;
  wire       arrive_a = head_a & ~head_discard;
  wire       arrive_last = (beat == last_beat);
  wire [7:0] arrive_address = head_a ? {beat[5:0], 2'b00} : (head_b ? {head_target[1:0], beat[6:1]} : {2'b11, head_target, beat[2:1]});

  // input register
  reg         input_valid;
  reg         input_a;
  reg         input_discard;
  reg         input_half;
  reg         input_bank;
  reg         input_last;
  reg [7:0]   input_address;
  reg [255:0] input_data;

  wire clock_input;

  dmma_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (clock_input)
  );

  always @(posedge clock_input) begin
    input_a <= arrive_a;
    input_discard <= head_discard;
    input_half <= beat[0];
    input_bank <= head_target[0];
    input_last <= arrive_last;
    input_address <= arrive_address;
    input_data <= ld_data;
  end

  // serializer register
  reg         hold_valid;
  reg         hold_a;
  reg         hold_bank;
  reg         hold_last;
  reg [1:0]   hold_word;
  reg [5:0]   hold_column;
  reg [255:0] hold_data;

  wire input_bc = ~input_a & ~input_discard;
  wire input_pair = input_valid & input_bc & input_half;
  wire hold_done = (hold_a & (hold_word == 2'd3)) | (~hold_a & input_pair);
  wire hold_free = ~hold_valid | hold_done;
  wire input_to_hold = input_valid & (input_a | (input_bc & ~input_half)) & hold_free;
  wire input_leave = input_valid & (input_discard | input_pair | input_to_hold);

  wire clock_hold;

  dmma_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (input_to_hold),
    .test_enable (scan_en),
    .gated_clk   (clock_hold)
  );

  always @(posedge clock_hold) begin
    hold_a <= input_a;
    hold_bank <= input_bank;
    hold_last <= input_last;
    hold_column <= input_address[7:2];
    hold_data <= input_data;
  end

  // a bank write, one word per cycle
  assign a_write_valid = hold_valid & hold_a;
  assign a_write_bank = hold_bank;
  assign a_write_address = {hold_column, hold_word};

  always @(*) begin
    case (hold_word)
      2'd0: a_write_data = hold_data[63:0];
      2'd1: a_write_data = hold_data[127:64];
      2'd2: a_write_data = hold_data[191:128];
      default: a_write_data = hold_data[255:192];
    endcase
  end

  // b and c beats pair into one row write
  assign row_write_valid = input_pair;
  assign row_write_address = input_address;
  assign row_write_data = {input_data, hold_data};

  assign a_done = hold_valid & hold_a & (hold_word == 2'd3) & hold_last;
  assign bc_done = input_valid & input_last & (input_discard | input_pair);
  assign busy = head_valid | input_valid | hold_valid;

  // state after this edge, to set ld_ready
  wire       next_input_valid = arrive | (input_valid & ~input_leave);
  wire       next_input_discard = arrive ? head_discard : input_discard;
  wire       next_input_a = arrive ? arrive_a : input_a;
  wire       next_input_half = arrive ? beat[0] : input_half;
  wire       next_hold_valid = input_to_hold | (hold_valid & ~hold_done);
  wire       next_hold_a = input_to_hold ? input_a : hold_a;
  wire [1:0] next_hold_word = input_to_hold ? 2'd0 : (hold_word + {1'b0, hold_valid & hold_a});
  wire       next_hold_free = ~next_hold_valid | (next_hold_a & (next_hold_word == 2'd3));
  wire       next_input_leaves = next_input_discard | (~next_input_a & next_input_half) | next_hold_free;
  wire       room = ~next_input_valid | next_input_leaves;
  wire       pop = arrive & arrive_last;

  always @(posedge clk) begin
    if (!reset_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= 2'd0;
      beat <= 7'd0;
      load_clear <= 1'b0;
      input_valid <= 1'b0;
      hold_valid <= 1'b0;
      hold_word <= 2'd0;
    end else begin
      if (load_dispatch) begin
        queue_write_pointer <= ~queue_write_pointer;
      end

      if (pop) begin
        queue_read_pointer <= ~queue_read_pointer;
      end

      queue_count <= queue_count + {1'b0, load_dispatch} - {1'b0, pop};

      if (pop) begin
        beat <= 7'd0;
      end else if (arrive) begin
        beat <= beat + 7'd1;
      end

      load_clear <= head_valid & (head_discard | head_region_clear) & ~pop;

      input_valid <= next_input_valid;
      hold_valid <= next_hold_valid;
      hold_word <= next_hold_word;
    end
  end

  always @(posedge clk) begin
    if (!port_reset_n) begin
      ld_ready <= 1'b0;
    end else begin
      ld_ready <= head_valid & load_clear & ~pop & room;
    end
  end

endmodule
