module dmma_core_compute (
  input  wire       clk,
  input  wire       reset_n,
  input  wire       scan_en,

  input  wire       mma_dispatch,
  input  wire       mma_bank,
  input  wire [1:0] mma_b_slot,
  input  wire [3:0] mma_c_slot,
  input  wire       mma_init,
  input  wire       mma_drain,
  input  wire [3:0] mma_index,
  output wire       mma_full,

  input  wire       load_dispatch,
  input  wire [1:0] load_kind,
  input  wire       load_discard,
  input  wire       a_done,
  input  wire       bc_done,

  input  wire       head_valid,
  input  wire [1:0] head_kind,
  input  wire [3:0] head_target,
  input  wire [3:0] head_mma_index,
  output wire       head_region_clear,

  input  wire       row_write_valid,
  input  wire [7:0] row_write_address,
  output wire       row_valid,
  output wire       row_write,
  output wire [7:0] row_address,
  output wire       row_kind,
  output wire [1:0] row_row,

  output reg        a_read_valid,
  output reg        a_read_bank,
  output reg  [7:0] a_read_address,
  output reg        a_read_init,
  output reg        a_read_drain,
  output reg        a_read_pop,

  input  wire       drain_idle,
  output wire       drain_start,
  output wire       step_done,
  output wire       busy
);

  `include "dmma_config.vh"

  // compute queue
  reg        queue_valid_0;
  reg        queue_valid_1;
  reg [12:0] queue_0;
  reg [12:0] queue_1;
  reg [2:0]  queue_a_pending_0;
  reg [2:0]  queue_a_pending_1;
  reg [2:0]  queue_bc_pending_0;
  reg [2:0]  queue_bc_pending_1;
  reg        queue_write_pointer;
  reg        queue_read_pointer;
  reg [2:0]  a_outstanding;
  reg [2:0]  bc_outstanding;

  wire [12:0] queue_in = {mma_bank, mma_b_slot, mma_c_slot, mma_init, mma_drain, mma_index};
  wire        clock_queue_0;
  wire        clock_queue_1;

  dmma_clock_gate u_gate_queue_0 (
    .clk         (clk),
    .enable      (mma_dispatch & ~queue_write_pointer),
    .test_enable (scan_en),
    .gated_clk   (clock_queue_0)
  );

  dmma_clock_gate u_gate_queue_1 (
    .clk         (clk),
    .enable      (mma_dispatch & queue_write_pointer),
    .test_enable (scan_en),
    .gated_clk   (clock_queue_1)
  );

  always @(posedge clock_queue_0) begin
    queue_0 <= queue_in;
  end

  always @(posedge clock_queue_1) begin
    queue_1 <= queue_in;
  end

  assign mma_full = queue_write_pointer ? queue_valid_1 : queue_valid_0;

  wire [8:0]  queue_head = queue_read_pointer ? queue_1[12:4] : queue_0[12:4];
  wire        queue_head_valid = queue_read_pointer ? queue_valid_1 : queue_valid_0;
  wire [2:0]  queue_head_a_pending = queue_read_pointer ? queue_a_pending_1 : queue_a_pending_0;
  wire [2:0]  queue_head_bc_pending = queue_read_pointer ? queue_bc_pending_1 : queue_bc_pending_0;

  // an mma waits for every earlier load
  wire queue_head_ready = queue_head_valid & (queue_head_a_pending == 3'd0) & (queue_head_bc_pending == 3'd0);

  wire       load_class_a = (load_kind == 2'd1) & ~load_discard;
  wire [2:0] a_pending_in = a_outstanding - {2'd0, a_done};
  wire [2:0] bc_pending_in = bc_outstanding - {2'd0, bc_done};

  // fetch stage reads c and b
  reg       fetch_valid;
  reg       fetch_issued;
  reg       fetch_bank;
  reg [1:0] fetch_b_slot;
  reg [3:0] fetch_c_slot;
  reg       fetch_init;
  reg       fetch_drain;
  reg [2:0] fetch_c_count;
  reg [6:0] fetch_b_count;

  wire fetch_c_done = ~fetch_init | (fetch_c_count == 3'd4);
  wire fetch_b_done = (fetch_b_count == 7'd64);
  wire fetch_release = fetch_valid & fetch_issued & fetch_b_done;
  wire fetch_load = queue_head_ready & (~fetch_valid | fetch_release);

  wire clock_fetch;

  dmma_clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (fetch_load),
    .test_enable (scan_en),
    .gated_clk   (clock_fetch)
  );

  always @(posedge clock_fetch) begin
    fetch_bank <= queue_head[8];
    fetch_b_slot <= queue_head[7:6];
    fetch_c_slot <= queue_head[5:2];
    fetch_init <= queue_head[1];
    fetch_drain <= queue_head[0];
  end

  // issue stage walks the a bank
  reg       issue_valid;
  reg       issue_bank;
  reg       issue_init;
  reg       issue_drain;
  reg [7:0] issue_address;
  reg [4:0] b_ahead;
  reg [4:0] b_occupancy;
  reg [3:0] pop_delay;

  wire [5:0] issue_k = issue_address[7:2];
  wire [1:0] issue_row = issue_address[1:0];
  wire       issue_drain_element = issue_drain & (issue_k == 6'd63);

  // rows 1 to 3 of a k never wait
  wire issue_gate = (issue_row != 2'd0) | ((b_ahead != 5'd0) & (~issue_drain_element | drain_idle));
  wire issue = issue_valid & issue_gate;
  wire issue_last = issue & (issue_address == 8'd255);
  wire issue_take = fetch_valid & ~fetch_issued & fetch_c_done & (~issue_valid | issue_last);

  wire clock_issue;

  dmma_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (issue_take),
    .test_enable (scan_en),
    .gated_clk   (clock_issue)
  );

  always @(posedge clock_issue) begin
    issue_bank <= fetch_bank;
    issue_init <= fetch_init;
    issue_drain <= fetch_drain;
  end

  wire clock_element;

  dmma_clock_gate u_gate_element (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (clock_element)
  );

  always @(posedge clock_element) begin
    a_read_bank <= issue_bank;
    a_read_address <= issue_address;
    a_read_init <= issue_init & (issue_k == 6'd0);
    a_read_drain <= issue_drain_element;
    a_read_pop <= (issue_row == 2'd3);
  end

  assign drain_start = issue & issue_drain_element & (issue_row == 2'd0);
  assign step_done = issue_last;

  // c of the next step lands after the init elements of this one
  wire c_window = ~issue_valid | (issue_address >= 8'd16);
  wire c_want = fetch_valid & fetch_init & (fetch_c_count != 3'd4) & c_window;
  wire b_want = fetch_valid & ~fetch_b_done & ({27'd0, b_occupancy} < BQ_DEPTH);

  // c of the queue head is read early in the step before it, which leaves the step boundary to b
  reg  [2:0] ahead_c_count;
  wire       ahead_c_want = queue_head_ready & queue_head[1] & (ahead_c_count != 3'd4) & fetch_valid & fetch_issued & ~fetch_b_done & (issue_address >= 8'd16);
  // a row write never waits, which lets the load path set ld_ready a cycle ahead. row writes come
  // at most every other cycle and delay a read by one cycle at most.
  wire c_read = c_want & ~row_write_valid;
  wire b_read = b_want & ~row_write_valid & ~c_want;
  wire ahead_c_read = ahead_c_want & ~row_write_valid & ~c_want & ~b_want;

  reg [7:0] read_address;

  always @(*) begin
    if (row_write_valid) begin
      read_address = row_write_address;
    end else if (c_read) begin
      read_address = {2'b11, fetch_c_slot, fetch_c_count[1:0]};
    end else if (b_read) begin
      read_address = {fetch_b_slot, fetch_b_count[5:0]};
    end else begin
      read_address = {2'b11, queue_head[5:2], ahead_c_count[1:0]};
    end
  end

  assign row_valid = row_write_valid | c_read | b_read | ahead_c_read;
  assign row_write = row_write_valid;
  assign row_kind = c_read | ahead_c_read;
  assign row_row = c_read ? fetch_c_count[1:0] : ahead_c_count[1:0];
  assign row_address = read_address;

  // interlock of the head load
  wire queue_earlier_0 = queue_valid_0 & ((queue_0[3:0] - head_mma_index) >= 4'd8);
  wire queue_earlier_1 = queue_valid_1 & ((queue_1[3:0] - head_mma_index) >= 4'd8);

  wire a_conflict = (queue_earlier_0 & (queue_0[12] == head_target[0]))
                  | (queue_earlier_1 & (queue_1[12] == head_target[0]))
                  | (fetch_valid & (fetch_bank == head_target[0]))
                  | (issue_valid & (issue_bank == head_target[0]));

  wire b_conflict = (queue_earlier_0 & (queue_0[11:10] == head_target[1:0]))
                  | (queue_earlier_1 & (queue_1[11:10] == head_target[1:0]))
                  | (fetch_valid & ~fetch_b_done & (fetch_b_slot == head_target[1:0]));

  wire c_conflict = (queue_earlier_0 & queue_0[5] & (queue_0[9:6] == head_target))
                  | (queue_earlier_1 & queue_1[5] & (queue_1[9:6] == head_target))
                  | (fetch_valid & ~fetch_c_done & (fetch_c_slot == head_target));

  reg conflict;

  always @(*) begin
    case (head_kind)
      2'd1: conflict = a_conflict;
      2'd2: conflict = b_conflict;
      default: conflict = c_conflict;
    endcase
  end

  assign head_region_clear = head_valid & ~conflict;

  // results land in tile 7 seventeen edges after the last element leaves
  reg [4:0] tail;

  assign busy = queue_valid_0 | queue_valid_1 | fetch_valid | issue_valid | a_read_valid | (tail != 5'd0);

  // b queue credit. tiles 2m and 2m+1 share a spine stage, and tile 7 gets each push four edges
  // earlier against its pops than tile 0 does. pops are counted five edges late to cover it.
  wire k_start = issue & (issue_row == 2'd0);

  always @(posedge clk) begin
    if (!reset_n) begin
      queue_valid_0 <= 1'b0;
      queue_valid_1 <= 1'b0;
      queue_a_pending_0 <= 3'd0;
      queue_a_pending_1 <= 3'd0;
      queue_bc_pending_0 <= 3'd0;
      queue_bc_pending_1 <= 3'd0;
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      a_outstanding <= 3'd0;
      bc_outstanding <= 3'd0;
      fetch_valid <= 1'b0;
      fetch_issued <= 1'b0;
      fetch_c_count <= 3'd0;
      fetch_b_count <= 7'd0;
      ahead_c_count <= 3'd0;
      issue_valid <= 1'b0;
      issue_address <= 8'd0;
      a_read_valid <= 1'b0;
      b_ahead <= 5'd0;
      b_occupancy <= 5'd0;
      pop_delay <= 4'd0;
      tail <= 5'd0;
    end else begin
      a_outstanding <= a_outstanding + {2'd0, load_dispatch & load_class_a} - {2'd0, a_done};
      bc_outstanding <= bc_outstanding + {2'd0, load_dispatch & ~load_class_a} - {2'd0, bc_done};

      if (mma_dispatch) begin
        queue_write_pointer <= ~queue_write_pointer;
      end

      if (fetch_load) begin
        queue_read_pointer <= ~queue_read_pointer;
      end

      if (mma_dispatch & ~queue_write_pointer) begin
        queue_valid_0 <= 1'b1;
        queue_a_pending_0 <= a_pending_in;
        queue_bc_pending_0 <= bc_pending_in;
      end else begin
        if (fetch_load & ~queue_read_pointer) begin
          queue_valid_0 <= 1'b0;
        end

        if (a_done & (queue_a_pending_0 != 3'd0)) begin
          queue_a_pending_0 <= queue_a_pending_0 - 3'd1;
        end

        if (bc_done & (queue_bc_pending_0 != 3'd0)) begin
          queue_bc_pending_0 <= queue_bc_pending_0 - 3'd1;
        end
      end

      if (mma_dispatch & queue_write_pointer) begin
        queue_valid_1 <= 1'b1;
        queue_a_pending_1 <= a_pending_in;
        queue_bc_pending_1 <= bc_pending_in;
      end else begin
        if (fetch_load & queue_read_pointer) begin
          queue_valid_1 <= 1'b0;
        end

        if (a_done & (queue_a_pending_1 != 3'd0)) begin
          queue_a_pending_1 <= queue_a_pending_1 - 3'd1;
        end

        if (bc_done & (queue_bc_pending_1 != 3'd0)) begin
          queue_bc_pending_1 <= queue_bc_pending_1 - 3'd1;
        end
      end

      if (fetch_load) begin
        fetch_valid <= 1'b1;
        fetch_issued <= 1'b0;
        fetch_c_count <= ahead_c_count;
        fetch_b_count <= 7'd0;
      end else begin
        if (fetch_release) begin
          fetch_valid <= 1'b0;
        end

        if (issue_take) begin
          fetch_issued <= 1'b1;
        end

        if (c_read) begin
          fetch_c_count <= fetch_c_count + 3'd1;
        end

        if (b_read) begin
          fetch_b_count <= fetch_b_count + 7'd1;
        end
      end

      if (fetch_load) begin
        ahead_c_count <= 3'd0;
      end else if (ahead_c_read) begin
        ahead_c_count <= ahead_c_count + 3'd1;
      end

      if (issue_take) begin
        issue_valid <= 1'b1;
        issue_address <= 8'd0;
      end else if (issue) begin
        issue_valid <= ~issue_last;
        issue_address <= issue_address + 8'd1;
      end

      a_read_valid <= issue;

      if (a_read_valid) begin
        tail <= 5'd20;
      end else if (tail != 5'd0) begin
        tail <= tail - 5'd1;
      end

      b_ahead <= b_ahead + {4'd0, b_read} - {4'd0, k_start};
      pop_delay <= {pop_delay[2:0], a_read_valid & a_read_pop};
      b_occupancy <= b_occupancy + {4'd0, b_read} - {4'd0, pop_delay[3]};
    end
  end

endmodule
