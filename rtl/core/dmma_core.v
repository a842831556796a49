module dmma_core (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         cmd_valid,
  output wire         cmd_ready,
  input  wire [63:0]  cmd_data,

  input  wire         ld_valid,
  output wire         ld_ready,
  input  wire [255:0] ld_data,

  output wire         res_valid,
  input  wire         res_ready,
  output wire [255:0] res_data,

  input  wire         hclk,
  input  wire         hresetn,
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hresp,

  input  wire         scan_en,
  input  wire [39:0]  scan_in,
  output wire [39:0]  scan_out
);

  // core reset, one edge earlier at the port registers
  wire port_reset_n;
  reg  reset_n;

  dmma_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (port_reset_n)
  );

  always @(posedge clk) begin
    reset_n <= port_reset_n;
  end

  // core clock
  wire command_busy;
  wire load_busy;
  wire compute_busy;
  wire drain_busy;
  wire gather_busy;
  wire row_busy;
  wire core_busy = command_busy | load_busy | compute_busy | drain_busy | gather_busy | row_busy;

  // drain slots still cross the eight tile pass registers after the drain unit goes idle, and the
  // slice read registers trail the spine by two edges, so the gate stays open for eight more edges.
  // the same count keeps it open after reset.
  localparam [3:0] HOLD_EDGES = 4'd8;

  // the synchronized reset and the two edges after its release
  reg  [1:0] reset_tail;
  wire       reset_window = ~port_reset_n | ~reset_n | ~reset_tail[1];

  always @(posedge clk) begin
    reset_tail <= {reset_tail[0], reset_n};
  end

  reg  [3:0] hold;
  wire       core_clock_wanted = ~port_reset_n | ~reset_n | core_busy | (hold != 4'd0);
  wire       clock_core;

  always @(posedge clk) begin
    if (!reset_n || core_busy) begin
      hold <= HOLD_EDGES;
    end else if (hold != 4'd0) begin
      hold <= hold - 4'd1;
    end
  end

  // The gate sits at the clock root, where an enable from the far units came 600 ps late at SS, so
  // the enable is registered beside it. A command taken at this edge opens the next one, as the
  // FIFO count would have done.
  reg  core_clock_request;
  wire core_clock_enable = core_clock_request | ~port_reset_n;

  always @(posedge clk) begin
    core_clock_request <= core_clock_wanted | (cmd_valid & cmd_ready);
  end

  dmma_clock_gate u_gate_core (
    .clk         (clk),
    .enable      (core_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clock_core)
  );

  // host side
  wire [1:0]  ctrl_host;
  wire        request_host;
  wire        host_reset_n_host;
  wire        acknowledge;
  wire [69:0] snapshot;

  dmma_core_host u_host (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .core_reset_n_core (reset_n),
    .acknowledge_core  (acknowledge),
    .snapshot_core     (snapshot),
    .ctrl              (ctrl_host),
    .request           (request_host),
    .host_reset_n      (host_reset_n_host)
  );

  // status and counters
  wire enable;
  wire command_accepted;
  wire step_done;
  wire error_opcode;
  wire error_load;
  wire error_mma;

  dmma_core_status u_status (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .ctrl_host         (ctrl_host),
    .host_reset_n_host (host_reset_n_host),
    .request_host      (request_host),
    .enable            (enable),
    .command_accepted  (command_accepted),
    .step_done         (step_done),
    .error_opcode      (error_opcode),
    .error_load        (error_load),
    .error_mma         (error_mma),
    .busy              (core_busy),
    .acknowledge       (acknowledge),
    .snapshot          (snapshot)
  );

  // command port and dispatch
  wire       load_dispatch;
  wire [1:0] load_kind;
  wire [3:0] load_target;
  wire       load_discard;
  wire [3:0] load_mma_index;
  wire       load_full;
  wire       mma_dispatch;
  wire       mma_bank;
  wire [1:0] mma_b_slot;
  wire [3:0] mma_c_slot;
  wire       mma_init;
  wire       mma_drain;
  wire [3:0] mma_index;
  wire       mma_full;

  dmma_core_command u_command (
    .clk              (clk),
    .clock_core       (clock_core),
    .reset_n          (reset_n),
    .port_reset_n     (port_reset_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .load_dispatch    (load_dispatch),
    .load_kind        (load_kind),
    .load_target      (load_target),
    .load_discard     (load_discard),
    .load_mma_index   (load_mma_index),
    .load_full        (load_full),
    .mma_dispatch     (mma_dispatch),
    .mma_bank         (mma_bank),
    .mma_b_slot       (mma_b_slot),
    .mma_c_slot       (mma_c_slot),
    .mma_init         (mma_init),
    .mma_drain        (mma_drain),
    .mma_index        (mma_index),
    .mma_full         (mma_full),
    .command_accepted (command_accepted),
    .error_opcode     (error_opcode),
    .error_load       (error_load),
    .error_mma        (error_mma),
    .busy             (command_busy)
  );

  // load path
  wire         head_valid;
  wire [1:0]   head_kind;
  wire [3:0]   head_target;
  wire [3:0]   head_mma_index;
  wire         head_region_clear;
  wire         a_write_valid;
  wire         a_write_bank;
  wire [7:0]   a_write_address;
  wire [63:0]  a_write_data;
  wire         row_write_valid;
  wire [7:0]   row_write_address;
  wire [511:0] row_write_data;
  wire         a_done;
  wire         bc_done;

  dmma_core_load u_load (
    .clk               (clock_core),
    .reset_n           (reset_n),
    .port_reset_n      (port_reset_n),
    .scan_en           (scan_en),
    .load_dispatch     (load_dispatch),
    .load_kind         (load_kind),
    .load_target       (load_target),
    .load_discard      (load_discard),
    .load_mma_index    (load_mma_index),
    .load_full         (load_full),
    .head_valid        (head_valid),
    .head_kind         (head_kind),
    .head_target       (head_target),
    .head_mma_index    (head_mma_index),
    .head_region_clear (head_region_clear),
    .ld_valid          (ld_valid),
    .ld_ready          (ld_ready),
    .ld_data           (ld_data),
    .a_write_valid     (a_write_valid),
    .a_write_bank      (a_write_bank),
    .a_write_address   (a_write_address),
    .a_write_data      (a_write_data),
    .row_write_valid   (row_write_valid),
    .row_write_address (row_write_address),
    .row_write_data    (row_write_data),
    .a_done            (a_done),
    .bc_done           (bc_done),
    .busy              (load_busy)
  );

  // compute engine
  wire       row_valid;
  wire       row_write;
  wire [7:0] row_address;
  wire       row_kind;
  wire [1:0] row_row;
  wire       a_read_valid;
  wire       a_read_bank;
  wire [7:0] a_read_address;
  wire       a_read_init;
  wire       a_read_drain;
  wire       a_read_pop;
  wire       drain_idle;
  wire       drain_start;

  dmma_core_compute u_compute (
    .clk               (clock_core),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .mma_dispatch      (mma_dispatch),
    .mma_bank          (mma_bank),
    .mma_b_slot        (mma_b_slot),
    .mma_c_slot        (mma_c_slot),
    .mma_init          (mma_init),
    .mma_drain         (mma_drain),
    .mma_index         (mma_index),
    .mma_full          (mma_full),
    .load_dispatch     (load_dispatch),
    .load_kind         (load_kind),
    .load_discard      (load_discard),
    .a_done            (a_done),
    .bc_done           (bc_done),
    .head_valid        (head_valid),
    .head_kind         (head_kind),
    .head_target       (head_target),
    .head_mma_index    (head_mma_index),
    .head_region_clear (head_region_clear),
    .row_write_valid   (row_write_valid),
    .row_write_address (row_write_address),
    .row_valid         (row_valid),
    .row_write         (row_write),
    .row_address       (row_address),
    .row_kind          (row_kind),
    .row_row           (row_row),
    .a_read_valid      (a_read_valid),
    .a_read_bank       (a_read_bank),
    .a_read_address    (a_read_address),
    .a_read_init       (a_read_init),
    .a_read_drain      (a_read_drain),
    .a_read_pop        (a_read_pop),
    .drain_idle        (drain_idle),
    .drain_start       (drain_start),
    .step_done         (step_done),
    .busy              (compute_busy)
  );

  // a banks and a feeder
  wire        bank_a0_enable;
  wire        bank_a0_write;
  wire [7:0]  bank_a0_address;
  wire [63:0] bank_a0_write_data;
  wire [63:0] bank_a0_read_data;
  wire        bank_a1_enable;
  wire        bank_a1_write;
  wire [7:0]  bank_a1_address;
  wire [63:0] bank_a1_write_data;
  wire [63:0] bank_a1_read_data;
  wire        element_valid;
  wire [1:0]  element_row;
  wire        element_init;
  wire        element_drain;
  wire        element_pop;
  wire [63:0] element_data;

  dmma_core_a_feeder u_a_feeder (
    .clk               (clock_core),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .a_read_valid      (a_read_valid),
    .a_read_bank       (a_read_bank),
    .a_read_address    (a_read_address),
    .a_read_init       (a_read_init),
    .a_read_drain      (a_read_drain),
    .a_read_pop        (a_read_pop),
    .write_valid       (a_write_valid),
    .write_bank        (a_write_bank),
    .write_address     (a_write_address),
    .write_data        (a_write_data),
    .bank_0_enable     (bank_a0_enable),
    .bank_0_write      (bank_a0_write),
    .bank_0_address    (bank_a0_address),
    .bank_0_write_data (bank_a0_write_data),
    .bank_0_read_data  (bank_a0_read_data),
    .bank_1_enable     (bank_a1_enable),
    .bank_1_write      (bank_a1_write),
    .bank_1_address    (bank_a1_address),
    .bank_1_write_data (bank_a1_write_data),
    .bank_1_read_data  (bank_a1_read_data),
    .element_valid     (element_valid),
    .element_row       (element_row),
    .element_init      (element_init),
    .element_drain     (element_drain),
    .element_pop       (element_pop),
    .element_data      (element_data)
  );

  dmma_sram u_bank_a0 (
    .clk          (clock_core),
    .scan_en      (scan_en),
    .reset_window (reset_window),
    .enable       (bank_a0_enable),
    .write        (bank_a0_write),
    .address      (bank_a0_address),
    .write_data   (bank_a0_write_data),
    .read_data    (bank_a0_read_data)
  );

  dmma_sram u_bank_a1 (
    .clk          (clock_core),
    .scan_en      (scan_en),
    .reset_window (reset_window),
    .enable       (bank_a1_enable),
    .write        (bank_a1_write),
    .address      (bank_a1_address),
    .write_data   (bank_a1_write_data),
    .read_data    (bank_a1_read_data)
  );

  // row spine, one stage per two slices
  wire         spine_0_valid;
  wire         spine_0_write;
  wire [7:0]   spine_0_address;
  wire         spine_0_kind;
  wire [1:0]   spine_0_row;
  wire [511:0] spine_0_data;
  wire         spine_1_valid;
  wire         spine_1_write;
  wire [7:0]   spine_1_address;
  wire         spine_1_kind;
  wire [1:0]   spine_1_row;
  wire [383:0] spine_1_data;
  wire         spine_2_valid;
  wire         spine_2_write;
  wire [7:0]   spine_2_address;
  wire         spine_2_kind;
  wire [1:0]   spine_2_row;
  wire [255:0] spine_2_data;
  wire         spine_3_valid;
  wire         spine_3_write;
  wire [7:0]   spine_3_address;
  wire         spine_3_kind;
  wire [1:0]   spine_3_row;
  wire [127:0] spine_3_data;

  dmma_core_spine_stage #(
    .WORDS (8)
  ) u_spine_0 (
    .clk         (clock_core),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (row_valid),
    .in_write    (row_write),
    .in_address  (row_address),
    .in_kind     (row_kind),
    .in_row      (row_row),
    .in_data     (row_write_data),
    .out_valid   (spine_0_valid),
    .out_write   (spine_0_write),
    .out_address (spine_0_address),
    .out_kind    (spine_0_kind),
    .out_row     (spine_0_row),
    .out_data    (spine_0_data)
  );

  dmma_core_spine_stage #(
    .WORDS (6)
  ) u_spine_1 (
    .clk         (clock_core),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (spine_0_valid),
    .in_write    (spine_0_write),
    .in_address  (spine_0_address),
    .in_kind     (spine_0_kind),
    .in_row      (spine_0_row),
    .in_data     (spine_0_data[511:128]),
    .out_valid   (spine_1_valid),
    .out_write   (spine_1_write),
    .out_address (spine_1_address),
    .out_kind    (spine_1_kind),
    .out_row     (spine_1_row),
    .out_data    (spine_1_data)
  );

  dmma_core_spine_stage #(
    .WORDS (4)
  ) u_spine_2 (
    .clk         (clock_core),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (spine_1_valid),
    .in_write    (spine_1_write),
    .in_address  (spine_1_address),
    .in_kind     (spine_1_kind),
    .in_row      (spine_1_row),
    .in_data     (spine_1_data[383:128]),
    .out_valid   (spine_2_valid),
    .out_write   (spine_2_write),
    .out_address (spine_2_address),
    .out_kind    (spine_2_kind),
    .out_row     (spine_2_row),
    .out_data    (spine_2_data)
  );

  dmma_core_spine_stage #(
    .WORDS (2)
  ) u_spine_3 (
    .clk         (clock_core),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (spine_2_valid),
    .in_write    (spine_2_write),
    .in_address  (spine_2_address),
    .in_kind     (spine_2_kind),
    .in_row      (spine_2_row),
    .in_data     (spine_2_data[255:128]),
    .out_valid   (spine_3_valid),
    .out_write   (spine_3_write),
    .out_address (spine_3_address),
    .out_kind    (spine_3_kind),
    .out_row     (spine_3_row),
    .out_data    (spine_3_data)
  );

  assign row_busy = spine_0_valid | spine_1_valid | spine_2_valid | spine_3_valid;

  // slices and b/c banks
  wire        bank_bc0_enable;
  wire        bank_bc0_write;
  wire [7:0]  bank_bc0_address;
  wire [63:0] bank_bc0_write_data;
  wire [63:0] bank_bc0_read_data;
  wire        feeder_0_valid;
  wire        feeder_0_kind;
  wire [1:0]  feeder_0_row;
  wire [63:0] feeder_0_data;
  wire        bank_bc1_enable;
  wire        bank_bc1_write;
  wire [7:0]  bank_bc1_address;
  wire [63:0] bank_bc1_write_data;
  wire [63:0] bank_bc1_read_data;
  wire        feeder_1_valid;
  wire        feeder_1_kind;
  wire [1:0]  feeder_1_row;
  wire [63:0] feeder_1_data;
  wire        bank_bc2_enable;
  wire        bank_bc2_write;
  wire [7:0]  bank_bc2_address;
  wire [63:0] bank_bc2_write_data;
  wire [63:0] bank_bc2_read_data;
  wire        feeder_2_valid;
  wire        feeder_2_kind;
  wire [1:0]  feeder_2_row;
  wire [63:0] feeder_2_data;
  wire        bank_bc3_enable;
  wire        bank_bc3_write;
  wire [7:0]  bank_bc3_address;
  wire [63:0] bank_bc3_write_data;
  wire [63:0] bank_bc3_read_data;
  wire        feeder_3_valid;
  wire        feeder_3_kind;
  wire [1:0]  feeder_3_row;
  wire [63:0] feeder_3_data;
  wire        bank_bc4_enable;
  wire        bank_bc4_write;
  wire [7:0]  bank_bc4_address;
  wire [63:0] bank_bc4_write_data;
  wire [63:0] bank_bc4_read_data;
  wire        feeder_4_valid;
  wire        feeder_4_kind;
  wire [1:0]  feeder_4_row;
  wire [63:0] feeder_4_data;
  wire        bank_bc5_enable;
  wire        bank_bc5_write;
  wire [7:0]  bank_bc5_address;
  wire [63:0] bank_bc5_write_data;
  wire [63:0] bank_bc5_read_data;
  wire        feeder_5_valid;
  wire        feeder_5_kind;
  wire [1:0]  feeder_5_row;
  wire [63:0] feeder_5_data;
  wire        bank_bc6_enable;
  wire        bank_bc6_write;
  wire [7:0]  bank_bc6_address;
  wire [63:0] bank_bc6_write_data;
  wire [63:0] bank_bc6_read_data;
  wire        feeder_6_valid;
  wire        feeder_6_kind;
  wire [1:0]  feeder_6_row;
  wire [63:0] feeder_6_data;
  wire        bank_bc7_enable;
  wire        bank_bc7_write;
  wire [7:0]  bank_bc7_address;
  wire [63:0] bank_bc7_write_data;
  wire [63:0] bank_bc7_read_data;
  wire        feeder_7_valid;
  wire        feeder_7_kind;
  wire [1:0]  feeder_7_row;
  wire [63:0] feeder_7_data;

  dmma_core_slice u_slice_0 (
    .clk             (clock_core),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .op_valid        (spine_0_valid),
    .op_write        (spine_0_write),
    .op_address      (spine_0_address),
    .op_kind         (spine_0_kind),
    .op_row          (spine_0_row),
    .op_data         (spine_0_data[63:0]),
    .bank_enable     (bank_bc0_enable),
    .bank_write      (bank_bc0_write),
    .bank_address    (bank_bc0_address),
    .bank_write_data (bank_bc0_write_data),
    .bank_read_data  (bank_bc0_read_data),
    .fd_valid        (feeder_0_valid),
    .fd_kind         (feeder_0_kind),
    .fd_row          (feeder_0_row),
    .fd_data         (feeder_0_data)
  );

  dmma_sram u_bank_bc0 (
    .clk          (clock_core),
    .scan_en      (scan_en),
    .reset_window (reset_window),
    .enable       (bank_bc0_enable),
    .write        (bank_bc0_write),
    .address      (bank_bc0_address),
    .write_data   (bank_bc0_write_data),
    .read_data    (bank_bc0_read_data)
  );

  dmma_core_slice u_slice_1 (
    .clk             (clock_core),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .op_valid        (spine_0_valid),
    .op_write        (spine_0_write),
    .op_address      (spine_0_address),
    .op_kind         (spine_0_kind),
    .op_row          (spine_0_row),
    .op_data         (spine_0_data[127:64]),
    .bank_enable     (bank_bc1_enable),
    .bank_write      (bank_bc1_write),
    .bank_address    (bank_bc1_address),
    .bank_write_data (bank_bc1_write_data),
    .bank_read_data  (bank_bc1_read_data),
    .fd_valid        (feeder_1_valid),
    .fd_kind         (feeder_1_kind),
    .fd_row          (feeder_1_row),
    .fd_data         (feeder_1_data)
  );

  dmma_sram u_bank_bc1 (
    .clk          (clock_core),
    .scan_en      (scan_en),
    .reset_window (reset_window),
    .enable       (bank_bc1_enable),
    .write        (bank_bc1_write),
    .address      (bank_bc1_address),
    .write_data   (bank_bc1_write_data),
    .read_data    (bank_bc1_read_data)
  );

  dmma_core_slice u_slice_2 (
    .clk             (clock_core),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .op_valid        (spine_1_valid),
    .op_write        (spine_1_write),
    .op_address      (spine_1_address),
    .op_kind         (spine_1_kind),
    .op_row          (spine_1_row),
    .op_data         (spine_1_data[63:0]),
    .bank_enable     (bank_bc2_enable),
    .bank_write      (bank_bc2_write),
    .bank_address    (bank_bc2_address),
    .bank_write_data (bank_bc2_write_data),
    .bank_read_data  (bank_bc2_read_data),
    .fd_valid        (feeder_2_valid),
    .fd_kind         (feeder_2_kind),
    .fd_row          (feeder_2_row),
    .fd_data         (feeder_2_data)
  );

  dmma_sram u_bank_bc2 (
    .clk          (clock_core),
    .scan_en      (scan_en),
    .reset_window (reset_window),
    .enable       (bank_bc2_enable),
    .write        (bank_bc2_write),
    .address      (bank_bc2_address),
    .write_data   (bank_bc2_write_data),
    .read_data    (bank_bc2_read_data)
  );

  dmma_core_slice u_slice_3 (
    .clk             (clock_core),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .op_valid        (spine_1_valid),
    .op_write        (spine_1_write),
    .op_address      (spine_1_address),
    .op_kind         (spine_1_kind),
    .op_row          (spine_1_row),
    .op_data         (spine_1_data[127:64]),
    .bank_enable     (bank_bc3_enable),
    .bank_write      (bank_bc3_write),
    .bank_address    (bank_bc3_address),
    .bank_write_data (bank_bc3_write_data),
    .bank_read_data  (bank_bc3_read_data),
    .fd_valid        (feeder_3_valid),
    .fd_kind         (feeder_3_kind),
    .fd_row          (feeder_3_row),
    .fd_data         (feeder_3_data)
  );

  dmma_sram u_bank_bc3 (
    .clk          (clock_core),
    .scan_en      (scan_en),
    .reset_window (reset_window),
    .enable       (bank_bc3_enable),
    .write        (bank_bc3_write),
    .address      (bank_bc3_address),
    .write_data   (bank_bc3_write_data),
    .read_data    (bank_bc3_read_data)
  );

  dmma_core_slice u_slice_4 (
    .clk             (clock_core),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .op_valid        (spine_2_valid),
    .op_write        (spine_2_write),
    .op_address      (spine_2_address),
    .op_kind         (spine_2_kind),
    .op_row          (spine_2_row),
    .op_data         (spine_2_data[63:0]),
    .bank_enable     (bank_bc4_enable),
    .bank_write      (bank_bc4_write),
    .bank_address    (bank_bc4_address),
    .bank_write_data (bank_bc4_write_data),
    .bank_read_data  (bank_bc4_read_data),
    .fd_valid        (feeder_4_valid),
    .fd_kind         (feeder_4_kind),
    .fd_row          (feeder_4_row),
    .fd_data         (feeder_4_data)
  );

  dmma_sram u_bank_bc4 (
    .clk          (clock_core),
    .scan_en      (scan_en),
    .reset_window (reset_window),
    .enable       (bank_bc4_enable),
    .write        (bank_bc4_write),
    .address      (bank_bc4_address),
    .write_data   (bank_bc4_write_data),
    .read_data    (bank_bc4_read_data)
  );

  dmma_core_slice u_slice_5 (
    .clk             (clock_core),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .op_valid        (spine_2_valid),
    .op_write        (spine_2_write),
    .op_address      (spine_2_address),
    .op_kind         (spine_2_kind),
    .op_row          (spine_2_row),
    .op_data         (spine_2_data[127:64]),
    .bank_enable     (bank_bc5_enable),
    .bank_write      (bank_bc5_write),
    .bank_address    (bank_bc5_address),
    .bank_write_data (bank_bc5_write_data),
    .bank_read_data  (bank_bc5_read_data),
    .fd_valid        (feeder_5_valid),
    .fd_kind         (feeder_5_kind),
    .fd_row          (feeder_5_row),
    .fd_data         (feeder_5_data)
  );

  dmma_sram u_bank_bc5 (
    .clk          (clock_core),
    .scan_en      (scan_en),
    .reset_window (reset_window),
    .enable       (bank_bc5_enable),
    .write        (bank_bc5_write),
    .address      (bank_bc5_address),
    .write_data   (bank_bc5_write_data),
    .read_data    (bank_bc5_read_data)
  );

  dmma_core_slice u_slice_6 (
    .clk             (clock_core),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .op_valid        (spine_3_valid),
    .op_write        (spine_3_write),
    .op_address      (spine_3_address),
    .op_kind         (spine_3_kind),
    .op_row          (spine_3_row),
    .op_data         (spine_3_data[63:0]),
    .bank_enable     (bank_bc6_enable),
    .bank_write      (bank_bc6_write),
    .bank_address    (bank_bc6_address),
    .bank_write_data (bank_bc6_write_data),
    .bank_read_data  (bank_bc6_read_data),
    .fd_valid        (feeder_6_valid),
    .fd_kind         (feeder_6_kind),
    .fd_row          (feeder_6_row),
    .fd_data         (feeder_6_data)
  );

  dmma_sram u_bank_bc6 (
    .clk          (clock_core),
    .scan_en      (scan_en),
    .reset_window (reset_window),
    .enable       (bank_bc6_enable),
    .write        (bank_bc6_write),
    .address      (bank_bc6_address),
    .write_data   (bank_bc6_write_data),
    .read_data    (bank_bc6_read_data)
  );

  dmma_core_slice u_slice_7 (
    .clk             (clock_core),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .op_valid        (spine_3_valid),
    .op_write        (spine_3_write),
    .op_address      (spine_3_address),
    .op_kind         (spine_3_kind),
    .op_row          (spine_3_row),
    .op_data         (spine_3_data[127:64]),
    .bank_enable     (bank_bc7_enable),
    .bank_write      (bank_bc7_write),
    .bank_address    (bank_bc7_address),
    .bank_write_data (bank_bc7_write_data),
    .bank_read_data  (bank_bc7_read_data),
    .fd_valid        (feeder_7_valid),
    .fd_kind         (feeder_7_kind),
    .fd_row          (feeder_7_row),
    .fd_data         (feeder_7_data)
  );

  dmma_sram u_bank_bc7 (
    .clk          (clock_core),
    .scan_en      (scan_en),
    .reset_window (reset_window),
    .enable       (bank_bc7_enable),
    .write        (bank_bc7_write),
    .address      (bank_bc7_address),
    .write_data   (bank_bc7_write_data),
    .read_data    (bank_bc7_read_data)
  );

  // drain slots into tile 0
  wire       slot_valid;
  wire       slot_open;
  wire [2:0] slot_tag;
  wire       result_pop;

  dmma_core_drain u_drain (
    .clk         (clock_core),
    .reset_n     (reset_n),
    .drain_start (drain_start),
    .result_pop  (result_pop),
    .drain_idle  (drain_idle),
    .dr_valid    (slot_valid),
    .dr_open     (slot_open),
    .dr_tag      (slot_tag),
    .busy        (drain_busy)
  );

  // tile row
  wire        a_0_valid;
  wire [1:0]  a_0_row;
  wire        a_0_init;
  wire        a_0_drain;
  wire        a_0_pop;
  wire [63:0] a_0_data;
  wire        dr_0_valid;
  wire        dr_0_open;
  wire [2:0]  dr_0_tag;
  wire [63:0] dr_0_data;
  wire        a_1_valid;
  wire [1:0]  a_1_row;
  wire        a_1_init;
  wire        a_1_drain;
  wire        a_1_pop;
  wire [63:0] a_1_data;
  wire        dr_1_valid;
  wire        dr_1_open;
  wire [2:0]  dr_1_tag;
  wire [63:0] dr_1_data;
  wire        a_2_valid;
  wire [1:0]  a_2_row;
  wire        a_2_init;
  wire        a_2_drain;
  wire        a_2_pop;
  wire [63:0] a_2_data;
  wire        dr_2_valid;
  wire        dr_2_open;
  wire [2:0]  dr_2_tag;
  wire [63:0] dr_2_data;
  wire        a_3_valid;
  wire [1:0]  a_3_row;
  wire        a_3_init;
  wire        a_3_drain;
  wire        a_3_pop;
  wire [63:0] a_3_data;
  wire        dr_3_valid;
  wire        dr_3_open;
  wire [2:0]  dr_3_tag;
  wire [63:0] dr_3_data;
  wire        a_4_valid;
  wire [1:0]  a_4_row;
  wire        a_4_init;
  wire        a_4_drain;
  wire        a_4_pop;
  wire [63:0] a_4_data;
  wire        dr_4_valid;
  wire        dr_4_open;
  wire [2:0]  dr_4_tag;
  wire [63:0] dr_4_data;
  wire        a_5_valid;
  wire [1:0]  a_5_row;
  wire        a_5_init;
  wire        a_5_drain;
  wire        a_5_pop;
  wire [63:0] a_5_data;
  wire        dr_5_valid;
  wire        dr_5_open;
  wire [2:0]  dr_5_tag;
  wire [63:0] dr_5_data;
  wire        a_6_valid;
  wire [1:0]  a_6_row;
  wire        a_6_init;
  wire        a_6_drain;
  wire        a_6_pop;
  wire [63:0] a_6_data;
  wire        dr_6_valid;
  wire        dr_6_open;
  wire [2:0]  dr_6_tag;
  wire [63:0] dr_6_data;
  wire        a_7_valid;
  wire [1:0]  a_7_row;
  wire        a_7_init;
  wire        a_7_drain;
  wire        a_7_pop;
  wire [63:0] a_7_data;
  wire        dr_7_valid;
  wire        dr_7_open;
  wire [2:0]  dr_7_tag;
  wire [63:0] dr_7_data;

  dmma_tile u_tile_0 (
    .clk          (clock_core),
    .rst_n        (port_reset_n),
    .a_in_valid   (element_valid),
    .a_in_row     (element_row),
    .a_in_init    (element_init),
    .a_in_drain   (element_drain),
    .a_in_pop     (element_pop),
    .a_in_data    (element_data),
    .a_out_valid  (a_0_valid),
    .a_out_row    (a_0_row),
    .a_out_init   (a_0_init),
    .a_out_drain  (a_0_drain),
    .a_out_pop    (a_0_pop),
    .a_out_data   (a_0_data),
    .dr_in_valid  (slot_valid),
    .dr_in_open   (slot_open),
    .dr_in_tag    (slot_tag),
    .dr_in_data   (64'd0),
    .dr_out_valid (dr_0_valid),
    .dr_out_open  (dr_0_open),
    .dr_out_tag   (dr_0_tag),
    .dr_out_data  (dr_0_data),
    .fd_valid     (feeder_0_valid),
    .fd_kind      (feeder_0_kind),
    .fd_row       (feeder_0_row),
    .fd_data      (feeder_0_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  dmma_tile u_tile_1 (
    .clk          (clock_core),
    .rst_n        (port_reset_n),
    .a_in_valid   (a_0_valid),
    .a_in_row     (a_0_row),
    .a_in_init    (a_0_init),
    .a_in_drain   (a_0_drain),
    .a_in_pop     (a_0_pop),
    .a_in_data    (a_0_data),
    .a_out_valid  (a_1_valid),
    .a_out_row    (a_1_row),
    .a_out_init   (a_1_init),
    .a_out_drain  (a_1_drain),
    .a_out_pop    (a_1_pop),
    .a_out_data   (a_1_data),
    .dr_in_valid  (dr_0_valid),
    .dr_in_open   (dr_0_open),
    .dr_in_tag    (dr_0_tag),
    .dr_in_data   (dr_0_data),
    .dr_out_valid (dr_1_valid),
    .dr_out_open  (dr_1_open),
    .dr_out_tag   (dr_1_tag),
    .dr_out_data  (dr_1_data),
    .fd_valid     (feeder_1_valid),
    .fd_kind      (feeder_1_kind),
    .fd_row       (feeder_1_row),
    .fd_data      (feeder_1_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  dmma_tile u_tile_2 (
    .clk          (clock_core),
    .rst_n        (port_reset_n),
    .a_in_valid   (a_1_valid),
    .a_in_row     (a_1_row),
    .a_in_init    (a_1_init),
    .a_in_drain   (a_1_drain),
    .a_in_pop     (a_1_pop),
    .a_in_data    (a_1_data),
    .a_out_valid  (a_2_valid),
    .a_out_row    (a_2_row),
    .a_out_init   (a_2_init),
    .a_out_drain  (a_2_drain),
    .a_out_pop    (a_2_pop),
    .a_out_data   (a_2_data),
    .dr_in_valid  (dr_1_valid),
    .dr_in_open   (dr_1_open),
    .dr_in_tag    (dr_1_tag),
    .dr_in_data   (dr_1_data),
    .dr_out_valid (dr_2_valid),
    .dr_out_open  (dr_2_open),
    .dr_out_tag   (dr_2_tag),
    .dr_out_data  (dr_2_data),
    .fd_valid     (feeder_2_valid),
    .fd_kind      (feeder_2_kind),
    .fd_row       (feeder_2_row),
    .fd_data      (feeder_2_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  dmma_tile u_tile_3 (
    .clk          (clock_core),
    .rst_n        (port_reset_n),
    .a_in_valid   (a_2_valid),
    .a_in_row     (a_2_row),
    .a_in_init    (a_2_init),
    .a_in_drain   (a_2_drain),
    .a_in_pop     (a_2_pop),
    .a_in_data    (a_2_data),
    .a_out_valid  (a_3_valid),
    .a_out_row    (a_3_row),
    .a_out_init   (a_3_init),
    .a_out_drain  (a_3_drain),
    .a_out_pop    (a_3_pop),
    .a_out_data   (a_3_data),
    .dr_in_valid  (dr_2_valid),
    .dr_in_open   (dr_2_open),
    .dr_in_tag    (dr_2_tag),
    .dr_in_data   (dr_2_data),
    .dr_out_valid (dr_3_valid),
    .dr_out_open  (dr_3_open),
    .dr_out_tag   (dr_3_tag),
    .dr_out_data  (dr_3_data),
    .fd_valid     (feeder_3_valid),
    .fd_kind      (feeder_3_kind),
    .fd_row       (feeder_3_row),
    .fd_data      (feeder_3_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  dmma_tile u_tile_4 (
    .clk          (clock_core),
    .rst_n        (port_reset_n),
    .a_in_valid   (a_3_valid),
    .a_in_row     (a_3_row),
    .a_in_init    (a_3_init),
    .a_in_drain   (a_3_drain),
    .a_in_pop     (a_3_pop),
    .a_in_data    (a_3_data),
    .a_out_valid  (a_4_valid),
    .a_out_row    (a_4_row),
    .a_out_init   (a_4_init),
    .a_out_drain  (a_4_drain),
    .a_out_pop    (a_4_pop),
    .a_out_data   (a_4_data),
    .dr_in_valid  (dr_3_valid),
    .dr_in_open   (dr_3_open),
    .dr_in_tag    (dr_3_tag),
    .dr_in_data   (dr_3_data),
    .dr_out_valid (dr_4_valid),
    .dr_out_open  (dr_4_open),
    .dr_out_tag   (dr_4_tag),
    .dr_out_data  (dr_4_data),
    .fd_valid     (feeder_4_valid),
    .fd_kind      (feeder_4_kind),
    .fd_row       (feeder_4_row),
    .fd_data      (feeder_4_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  dmma_tile u_tile_5 (
    .clk          (clock_core),
    .rst_n        (port_reset_n),
    .a_in_valid   (a_4_valid),
    .a_in_row     (a_4_row),
    .a_in_init    (a_4_init),
    .a_in_drain   (a_4_drain),
    .a_in_pop     (a_4_pop),
    .a_in_data    (a_4_data),
    .a_out_valid  (a_5_valid),
    .a_out_row    (a_5_row),
    .a_out_init   (a_5_init),
    .a_out_drain  (a_5_drain),
    .a_out_pop    (a_5_pop),
    .a_out_data   (a_5_data),
    .dr_in_valid  (dr_4_valid),
    .dr_in_open   (dr_4_open),
    .dr_in_tag    (dr_4_tag),
    .dr_in_data   (dr_4_data),
    .dr_out_valid (dr_5_valid),
    .dr_out_open  (dr_5_open),
    .dr_out_tag   (dr_5_tag),
    .dr_out_data  (dr_5_data),
    .fd_valid     (feeder_5_valid),
    .fd_kind      (feeder_5_kind),
    .fd_row       (feeder_5_row),
    .fd_data      (feeder_5_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20])
  );

  dmma_tile u_tile_6 (
    .clk          (clock_core),
    .rst_n        (port_reset_n),
    .a_in_valid   (a_5_valid),
    .a_in_row     (a_5_row),
    .a_in_init    (a_5_init),
    .a_in_drain   (a_5_drain),
    .a_in_pop     (a_5_pop),
    .a_in_data    (a_5_data),
    .a_out_valid  (a_6_valid),
    .a_out_row    (a_6_row),
    .a_out_init   (a_6_init),
    .a_out_drain  (a_6_drain),
    .a_out_pop    (a_6_pop),
    .a_out_data   (a_6_data),
    .dr_in_valid  (dr_5_valid),
    .dr_in_open   (dr_5_open),
    .dr_in_tag    (dr_5_tag),
    .dr_in_data   (dr_5_data),
    .dr_out_valid (dr_6_valid),
    .dr_out_open  (dr_6_open),
    .dr_out_tag   (dr_6_tag),
    .dr_out_data  (dr_6_data),
    .fd_valid     (feeder_6_valid),
    .fd_kind      (feeder_6_kind),
    .fd_row       (feeder_6_row),
    .fd_data      (feeder_6_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24])
  );

  dmma_tile u_tile_7 (
    .clk          (clock_core),
    .rst_n        (port_reset_n),
    .a_in_valid   (a_6_valid),
    .a_in_row     (a_6_row),
    .a_in_init    (a_6_init),
    .a_in_drain   (a_6_drain),
    .a_in_pop     (a_6_pop),
    .a_in_data    (a_6_data),
    .a_out_valid  (a_7_valid),
    .a_out_row    (a_7_row),
    .a_out_init   (a_7_init),
    .a_out_drain  (a_7_drain),
    .a_out_pop    (a_7_pop),
    .a_out_data   (a_7_data),
    .dr_in_valid  (dr_6_valid),
    .dr_in_open   (dr_6_open),
    .dr_in_tag    (dr_6_tag),
    .dr_in_data   (dr_6_data),
    .dr_out_valid (dr_7_valid),
    .dr_out_open  (dr_7_open),
    .dr_out_tag   (dr_7_tag),
    .dr_out_data  (dr_7_data),
    .fd_valid     (feeder_7_valid),
    .fd_kind      (feeder_7_kind),
    .fd_row       (feeder_7_row),
    .fd_data      (feeder_7_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28])
  );

  // chains of the top are stitched after placement
  assign scan_out[39:32] = 8'd0;

  // gather and result port
  dmma_core_gather u_gather (
    .clk          (clock_core),
    .reset_n      (reset_n),
    .port_reset_n (port_reset_n),
    .scan_en      (scan_en),
    .dr_out_valid (dr_7_valid),
    .dr_out_open  (dr_7_open),
    .dr_out_data  (dr_7_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .result_pop   (result_pop),
    .busy         (gather_busy)
  );

endmodule
