module gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // script operations, written by tests/gating/gen_gating.py
  localparam int OP_HEADER = 1;
  localparam int OP_COMMAND = 2;
  localparam int OP_IDLE = 3;
  localparam int OP_GAP = 4;
  localparam int OP_RESET = 5;
  localparam int OP_CTRL = 6;
  localparam int OP_BLOCKED = 7;
  localparam int OP_ACCEPT = 8;
  localparam int OP_RESULT_MODE = 9;
  localparam int OP_HOLD_SPAN = 10;
  localparam int OP_END = 15;

  localparam int RESET_CORE = 1;
  localparam int RESET_BUS = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_HOLD = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_BEAT_GAP = 3;
  localparam int READY_RANDOM = 4;
  localparam int READY_STALL = 5;

  localparam int COMMAND_PRESENT = 1;

  localparam int SCRIPT_DEPTH = 512;
  localparam int LOAD_DEPTH = 8192;
  localparam int RESULT_DEPTH = 2048;

  // the core clock must stop once the core has been idle for IDLE_EDGES
  localparam int IDLE_EDGES = 32;
  localparam int QUIET_EDGES = 32;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_STEPS = 12'h00C;
  localparam logic [11:0] ADDR_COMMANDS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h444D4D41;
  localparam logic [31:0] STATUS_DEFINED = 32'h0000_0707;

  localparam real CLK_PERIOD = 1.25;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.35;

  // ports
  logic clk;
  logic rst_n;
  logic cmd_valid;
  wire cmd_ready;
  logic [63:0] cmd_data;
  logic ld_valid;
  wire ld_ready;
  logic [255:0] ld_data;
  wire res_valid;
  logic res_ready;
  wire [255:0] res_data;
  logic hclk;
  logic hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic scan_en;
  logic [39:0] scan_in;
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

  // case files
  logic [255:0] script_mem [0:SCRIPT_DEPTH-1];
  logic [255:0] load_mem [0:LOAD_DEPTH-1];
  logic [255:0] result_mem [0:RESULT_DEPTH-1];
  string case_name;
  string case_folder;
  int script_count;
  int load_count;
  int result_count;
  int watchdog_us;

  // counts of what was checked
  bit failed = 0;
  bit trace = 0;
  int beats_checked = 0;
  int reads_checked = 0;
  int port_samples = 0;
  int reset_samples = 0;
  int blocked_samples = 0;
  int busy_reads = 0;
  int quiet_windows = 0;
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  // clk side
  longint clk_edges = 0;
  bit checks_on = 0;
  bit cmd_pending = 0;
  logic [63:0] cmd_word = 0;
  int cmd_beats = 0;
  int cmd_results = 0;
  bit ld_presented = 0;
  int load_allowed = 0;
  int load_index = 0;
  int load_owed = 0;
  int result_index = 0;
  int results_owed = 0;
  real owed_since = -1.0;
  real last_activity = 0.0;
  real last_progress = 0.0;
  int commands_accepted = 0;
  int ready_mode = READY_ALWAYS;
  int ready_gap = 0;
  int ready_wait = 0;
  bit ready_phase = 0;
  int ready_span = 0;
  int stall_taken = 0;
  int stall_phase = 0;
  bit disable_check = 0;
  bit previous_stalled = 0;
  logic [255:0] previous_data = 0;
  logic s_cmd_ready = 0;
  logic s_ld_ready = 0;
  logic s_res_valid = 0;
  logic [255:0] s_res_data = 0;

  // reset state
  longint core_fall_edge = 0;
  longint core_rise_edge = -1;
  bit core_in_reset = 1;

  // tile clock
  longint tile_edges = 0;

  always @(posedge dut.u_tile_0.clk) begin
    tile_edges++;
  end

  // SRAM clock edges since the core reset was asserted, RTL only
  int ram_edges [10];
  int reset_ram_checks = 0;
`ifndef GATING_NETLIST
  always @(posedge dut.u_bank_a0.u_ram.clk) ram_edges[0]++;
  always @(posedge dut.u_bank_a1.u_ram.clk) ram_edges[1]++;
  always @(posedge dut.u_bank_bc0.u_ram.clk) ram_edges[2]++;
  always @(posedge dut.u_bank_bc1.u_ram.clk) ram_edges[3]++;
  always @(posedge dut.u_bank_bc2.u_ram.clk) ram_edges[4]++;
  always @(posedge dut.u_bank_bc3.u_ram.clk) ram_edges[5]++;
  always @(posedge dut.u_bank_bc4.u_ram.clk) ram_edges[6]++;
  always @(posedge dut.u_bank_bc5.u_ram.clk) ram_edges[7]++;
  always @(posedge dut.u_bank_bc6.u_ram.clk) ram_edges[8]++;
  always @(posedge dut.u_bank_bc7.u_ram.clk) ram_edges[9]++;
`endif

  // hclk side
  bit bus_busy = 0;
  bit bus_checks_on = 0;

  // reporting

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("GATING FAIL %s: %s (at %0.3f ns)", case_name, reason, $realtime);
    end
    $fatal(1, "%s", reason);
  endfunction

  function automatic void note(string text);
    if (trace) begin
      $display("%0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int index = 0; index < 8; index++) begin
      value[32*index +: 32] = random32();
    end
    return value;
  endfunction

  function automatic int op_of(logic [255:0] entry);
    return int'(entry[255:224]);
  endfunction

  function automatic logic [31:0] arg(logic [255:0] entry, int index);
    return entry[223 - 32*index -: 32];
  endfunction

  // clocks

  initial begin
    clk = 0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 0;
    #(HCLK_OFFSET);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // clk side: transfers at the edge, drive at a quarter period, sample at three quarters

  initial begin
    forever begin
      @(posedge clk);
      clk_edges++;
      clock_edge();
      #(CLK_PERIOD * 0.25);
      clock_drive();
      #(CLK_PERIOD * 0.5);
      clock_sample();
    end
  end

  task automatic clock_edge();
    bit command_fire = cmd_valid && s_cmd_ready === 1'b1;
    bit load_fire = ld_valid && s_ld_ready === 1'b1;
    bit result_fire = s_res_valid === 1'b1 && res_ready;

    if (!checks_on) begin
      return;
    end

    if (command_fire) begin
      note($sformatf("command %h accepted", cmd_data));
      if (!cmd_pending) begin
        fail("command transfer with no command presented");
      end
      if (disable_check) begin
        fail("command accepted while CTRL.ENABLE is 0");
      end
      cmd_pending = 0;
      commands_accepted++;
      load_owed += cmd_beats;
      if (results_owed == 0 && cmd_results > 0) begin
        owed_since = $realtime;
      end
      results_owed += cmd_results;
      last_activity = $realtime;
      last_progress = $realtime;
    end

    if (load_fire) begin
      if (load_owed <= 0) begin
        fail("load beat taken with no LOAD waiting for beats");
      end
      load_owed--;
      load_index++;
      ld_presented = 0;
      last_activity = $realtime;
      last_progress = $realtime;
    end

    if (result_fire) begin
      if (results_owed <= 0 || result_index >= result_count) begin
        fail($sformatf("result beat %h with none owed", s_res_data));
      end
      if (s_res_data !== result_mem[result_index]) begin
        for (int word = 0; word < 4; word++) begin
          if (s_res_data[64*word +: 64] !== result_mem[result_index][64*word +: 64]) begin
            fail($sformatf("result beat %0d (beat %0d of its step) word %0d: expected %h, seen %h", result_index,
                           result_index % 8, word, result_mem[result_index][64*word +: 64],
                           s_res_data[64*word +: 64]));
          end
        end
      end
      beats_checked++;
      result_index++;
      results_owed--;
      owed_since = results_owed > 0 ? $realtime : -1.0;
      last_activity = $realtime;
      last_progress = $realtime;
      if (ready_mode == READY_BEAT_GAP) begin
        ready_wait = ready_gap;
      end
      if (ready_mode == READY_STALL && stall_phase == 0) begin
        stall_taken++;
        if (stall_taken == ready_gap) begin
          stall_phase = 1;
          ready_wait = ready_span;
          note($sformatf("res_ready low after beat %0d", result_index));
        end
      end
    end
  endtask

  task automatic clock_drive();
    // a command is held until taken
    cmd_valid = cmd_pending;
    cmd_data = cmd_pending ? cmd_word : {random32(), random32()};

    // load beats of every LOAD presented so far, in order
    if (!ld_presented && load_index < load_allowed) begin
      ld_presented = 1;
      ld_data = load_mem[load_index];
    end
    ld_valid = ld_presented;
    if (!ld_presented) begin
      ld_data = random256();
    end

    case (ready_mode)
      READY_ALWAYS: res_ready = 1;
      READY_HOLD: res_ready = 0;
      READY_TOGGLE: begin
        ready_phase = !ready_phase;
        res_ready = ready_phase;
      end
      READY_BEAT_GAP: begin
        res_ready = ready_wait == 0;
        if (ready_wait > 0) begin
          ready_wait--;
        end
      end
      READY_STALL: begin
        if (stall_phase == 1 && ready_wait == 0) begin
          stall_release();
          stall_phase = 2;
        end
        res_ready = stall_phase != 1;
        if (stall_phase == 1) begin
          ready_wait--;
        end
      end
      default: begin
        // runs of either level from one to ready_gap cycles
        if (ready_wait == 0) begin
          ready_phase = !ready_phase;
          ready_wait = 1 + int'(random32() % ready_gap);
        end
        ready_wait--;
        res_ready = ready_phase;
      end
    endcase
    if (!checks_on) begin
      res_ready = 0;
    end
  endtask

  // The drain must be waiting for credit at its last group when res_ready returns, or the case does
  // not test the hold after it. Only the RTL has the drain's registers.
  task automatic stall_release();
`ifndef GATING_NETLIST
    if (dut.u_drain.job_valid !== 1'b1 || dut.u_drain.slot !== 5'd28 || dut.u_drain.credit !== 3'd0) begin
      fail($sformatf("drain not stalled at its last group when res_ready returns: job %b slot %0d credit %0d",
                     dut.u_drain.job_valid, dut.u_drain.slot, dut.u_drain.credit));
    end
`endif
    note("res_ready high again");
  endtask

  task automatic clock_sample();
    bit in_reset = rst_n === 1'b0 && clk_edges - core_fall_edge >= 3;
    bit leaving = rst_n === 1'b1 && core_rise_edge >= 0 && clk_edges - core_rise_edge < 2;

    s_cmd_ready = cmd_ready;
    s_ld_ready = ld_ready;
    s_res_valid = res_valid;
    s_res_data = res_data;
    if (!checks_on) begin
      return;
    end
    port_samples++;
    if ((^{s_cmd_ready, s_ld_ready, s_res_valid}) === 1'bx) begin
      fail($sformatf("unknown port output: cmd_ready %b ld_ready %b res_valid %b", cmd_ready, ld_ready, res_valid));
    end
    if (in_reset || leaving) begin
      reset_samples++;
      if (cmd_ready || ld_ready || res_valid) begin
        fail($sformatf("ports not idle in reset: cmd_ready %b ld_ready %b res_valid %b", cmd_ready, ld_ready,
                       res_valid));
      end
    end
    if (res_valid && results_owed <= 0) begin
      fail("res_valid with no result beat owed");
    end
    if (res_valid && (^res_data) === 1'bx) begin
      fail("res_data unknown while res_valid is high");
    end
    if (ld_ready && load_owed <= 0) begin
      fail("ld_ready with no LOAD waiting for beats");
    end
    if (disable_check) begin
      blocked_samples++;
      if (cmd_ready) begin
        fail("cmd_ready high while CTRL.ENABLE is 0");
      end
    end
    if (previous_stalled && (res_valid !== 1'b1 || res_data !== previous_data)) begin
      fail("result beat changed or dropped before it was taken");
    end
    previous_stalled = res_valid === 1'b1 && !res_ready;
    previous_data = res_data;
  endtask

  // hclk side: a master of single transfers, and the slave's response checked at every edge

  initial begin
    forever begin
      @(posedge hclk);
      #(HCLK_PERIOD * 0.75);
      if (bus_checks_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  task automatic bus_idle();
    ahb_hsel = random32() % 2 == 0;
    ahb_haddr = 12'(random32());
    ahb_htrans = 2'b00;
    ahb_hwrite = random32() % 2 == 0;
    ahb_hsize = 3'(random32());
  endtask

  task automatic bus_lock();
    while (bus_busy) begin
      @(posedge hclk);
    end
    bus_busy = 1;
  endtask

  // called early in an hclk cycle: the address phase is sampled at the next edge
  task automatic bus_transfer(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] value);
    ahb_hsel = 1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #(HCLK_PERIOD * 0.25);
    bus_idle();
    ahb_hwdata = write ? data : random32();
    #(HCLK_PERIOD * 0.5);
    value = ahb_hrdata;
    @(posedge hclk);
    #(HCLK_PERIOD * 0.25);
    ahb_hwdata = random32();
    note($sformatf("%s %h = %h", write ? "write" : "read", addr, write ? data : value));
  endtask

  task automatic bus_access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] value);
    bus_lock();
    @(posedge hclk);
    #(HCLK_PERIOD * 0.25);
    bus_transfer(write, addr, data, value);
    bus_busy = 0;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] value;
    bus_access(1, addr, data, value);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] value);
    bus_access(0, addr, 0, value);
    if ((^value) === 1'bx) begin
      fail($sformatf("read of %h returned %h", addr, value));
    end
    if (addr == ADDR_STATUS) begin
      if ((value & ~STATUS_DEFINED) != 0) begin
        fail($sformatf("STATUS reserved bits set: %h", value));
      end
      if (value[0] != (value[10:8] != 0)) begin
        fail($sformatf("STATUS.ERROR disagrees with its causes: %h", value));
      end
    end
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    ahb_read(addr, value);
    reads_checked++;
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  // resets at the minimum length, the longer of 8 clk and 6 hclk cycles

  function automatic real minimum_reset();
    return 8.0 * CLK_PERIOD > 6.0 * HCLK_PERIOD ? 8.0 * CLK_PERIOD : 6.0 * HCLK_PERIOD;
  endfunction

  task automatic core_fall();
    rst_n = 0;
    core_fall_edge = clk_edges;
    foreach (ram_edges[bank]) begin
      ram_edges[bank] = 0;
    end
    core_in_reset = 1;
    previous_stalled = 0;
    note("rst_n low");
  endtask

  // the release comes at a fifth of a clk period, so a command presented with it is taken at the
  // first edge after the reset ends
  task automatic core_rise();
    if (results_owed != 0 || load_owed != 0 || cmd_pending) begin
      fail("core reset with traffic in flight");
    end
`ifndef GATING_NETLIST
    foreach (ram_edges[bank]) begin
      if (ram_edges[bank] == 0) begin
        fail($sformatf("SRAM %0d saw no clock edge in the core reset", bank));
      end
    end
    reset_ram_checks++;
`endif
    rst_n = 1;
    core_rise_edge = clk_edges;
    core_in_reset = 0;
    last_activity = $realtime;
    note("rst_n high");
  endtask

  task automatic to_clk_release_point();
    @(posedge clk);
    #(CLK_PERIOD * 0.2);
  endtask

  // STATUS and COMMANDS read in the first hclk cycle after rst_n rises: 0 until the first snapshot,
  // never an error or a count from before
  task automatic first_core_read();
    logic [31:0] value;
    bus_lock();
    bus_transfer(0, ADDR_STATUS, 0, value);
    if ((^value) === 1'bx || value[10:8] != 0 || value[0] || (value & ~STATUS_DEFINED) != 0) begin
      fail($sformatf("STATUS reads %h in the first cycle after rst_n", value));
    end
    reads_checked++;
    bus_transfer(0, ADDR_COMMANDS, 0, value);
    if ((^value) === 1'bx || value > 1) begin
      fail($sformatf("COMMANDS reads %h in the first cycle after rst_n", value));
    end
    reads_checked++;
    bus_busy = 0;
  endtask

  // accesses with their address phase in the first hclk cycle after hresetn rises
  task automatic first_bus_access(bit write, logic [31:0] data, logic [31:0] ctrl_after);
    logic [31:0] value;
    if (write) begin
      bus_transfer(1, ADDR_CTRL, data, value);
    end
    bus_transfer(0, ADDR_CTRL, 0, value);
    reads_checked++;
    if (value !== ctrl_after) begin
      fail($sformatf("CTRL reads %h after hresetn, expected %h", value, ctrl_after));
    end
    bus_transfer(0, ADDR_ID, 0, value);
    reads_checked++;
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h after hresetn", value));
    end
  endtask

  task automatic reset_event(logic [255:0] entry);
    int kind = arg(entry, 0);
    bit write = arg(entry, 1);
    logic [31:0] data = arg(entry, 2);
    logic [31:0] ctrl_after = arg(entry, 3);

    // a command held at the port by ENABLE 0 stays there across hresetn
    wait_ports(kind & RESET_CORE);
    if (kind == RESET_CORE) begin
      to_clk_release_point();
      core_fall();
      #(minimum_reset());
      core_rise();
      fork
        first_core_read();
      join_none
      return;
    end

    // hresetn falls and rises at a fifth of an hclk period, so it is released synchronously and
    // an address phase driven with the release lies in the first cycle after it
    bus_lock();
    @(posedge hclk);
    #(HCLK_PERIOD * 0.2);
    hresetn = 0;
    if (kind & RESET_CORE) begin
      core_fall();
    end
    note("hresetn low");
    #(minimum_reset());
    hresetn = 1;
    note("hresetn high");
    last_activity = $realtime;
    fork
      begin
        first_bus_access(write, data, ctrl_after);
        bus_busy = 0;
      end
    join_none
    if (kind & RESET_CORE) begin
      to_clk_release_point();
      core_rise();
    end
    #0;
  endtask

  // waits

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ports(bit with_command = 1);
    while (load_index < load_allowed || results_owed > 0 || (with_command && cmd_pending)) begin
      @(posedge clk);
      if ($realtime - last_progress > 20000.0) begin
        fail($sformatf("no progress for 20 us: %0d of %0d load beats, %0d result beats owed, %0d command waiting",
                       load_index, load_allowed, results_owed, cmd_pending));
      end
    end
  endtask

  // after the last transfer a snapshot older than 16 hclk cycles is fresh
  task automatic wait_snapshot();
    real ready = last_activity + 16.0 * HCLK_PERIOD + 8.0 * CLK_PERIOD;
    if (ready > $realtime) begin
      #(ready - $realtime);
    end
  endtask

  // script operations

  task automatic command_op(logic [255:0] entry);
    while (cmd_pending) begin
      @(posedge clk);
    end
    cmd_word = entry[63:0];
    cmd_beats = arg(entry, 0);
    cmd_results = arg(entry, 1);
    load_allowed += cmd_beats;
    cmd_pending = 1;
    last_progress = $realtime;
    if (arg(entry, 2) == COMMAND_PRESENT) begin
      return;
    end
    while (cmd_pending) begin
      @(posedge clk);
      if ($realtime - last_progress > 20000.0) begin
        fail($sformatf("command %h not taken in 20 us", cmd_word));
      end
    end
  endtask

  task automatic idle_op(logic [255:0] entry);
    logic [31:0] status = arg(entry, 0);
    logic [31:0] value;
    int polls = 0;
    longint idle_edge;

    wait_ports();
    wait_snapshot();
    if (arg(entry, 4) == 0) begin
      forever begin
        ahb_read(ADDR_STATUS, value);
        if (!value[1]) begin
          break;
        end
        polls++;
        if (polls > 200) begin
          fail("STATUS.BUSY stayed set with nothing owed");
        end
        repeat (8) @(posedge hclk);
      end
    end
    ahb_expect(ADDR_STATUS, status, "STATUS");
    idle_edge = clk_edges;
    ahb_expect(ADDR_STEPS, arg(entry, 1), "STEPS");
    ahb_expect(ADDR_COMMANDS, arg(entry, 2), "COMMANDS");
    ahb_expect(ADDR_CTRL, arg(entry, 3), "CTRL");
    ahb_expect(ADDR_ID, ID_VALUE, "ID");
    note($sformatf("idle: STATUS %h after %0d polls", status, polls));
    if (status[1]) begin
      fail("idle entry with BUSY expected");
    end
    quiet_check(idle_edge);
  endtask

  // no edge on the tile clock pin once the core has been idle since the read of BUSY 0
  task automatic quiet_check(longint idle_edge);
    longint start;
    while (clk_edges - idle_edge < IDLE_EDGES) begin
      @(posedge clk);
    end
    start = tile_edges;
    wait_cycles(QUIET_EDGES);
    if (cmd_pending || load_index < load_allowed || results_owed > 0) begin
      fail("traffic during the idle window");
    end
    if (tile_edges != start) begin
      fail($sformatf("%0d edges on u_tile_0.clk in the %0d cycles after %0d idle cycles", tile_edges - start,
                     QUIET_EDGES, IDLE_EDGES));
    end
    quiet_windows++;
  endtask

  task automatic ctrl_op(logic [255:0] entry);
    ahb_write(ADDR_CTRL, arg(entry, 0));
    last_activity = $realtime;
  endtask

  // the command presented must stay waiting with cmd_ready low throughout
  task automatic blocked_op(logic [255:0] entry);
    if (!cmd_pending) begin
      fail("no command waits at the port");
    end
    wait_cycles(6);
    disable_check = 1;
    wait_cycles(arg(entry, 0));
    disable_check = 0;
    if (!cmd_pending) begin
      fail("command taken while CTRL.ENABLE is 0");
    end
  endtask

  task automatic accept_op(logic [255:0] entry);
    int cycles = 0;
    while (cmd_pending) begin
      @(posedge clk);
      cycles++;
      if (cycles > arg(entry, 0)) begin
        fail($sformatf("command not taken within %0d cycles after ENABLE returned", arg(entry, 0)));
      end
    end
  endtask

  task automatic result_mode_op(logic [255:0] entry);
    ready_mode = arg(entry, 0);
    ready_gap = arg(entry, 1);
    ready_span = arg(entry, 2);
    ready_wait = 0;
    stall_taken = 0;
    stall_phase = 0;
    if (ready_mode == READY_RANDOM && ready_gap == 0) begin
      fail("random result mode without a run length");
    end
    if (ready_mode == READY_STALL && (ready_gap == 0 || ready_span == 0)) begin
      fail("stall result mode without its beats and length");
    end
    note($sformatf("result mode %0d", ready_mode));
  endtask

  // res_ready stays low until STEPS shows the last step issued and long after, with STATUS.BUSY
  // required at every read whose snapshot must postdate the owed beats
  task automatic hold_span_op(logic [255:0] entry);
    int steps = arg(entry, 0);
    int after = arg(entry, 1);
    int limit = arg(entry, 2);
    longint start = clk_edges;
    longint reached = -1;
    logic [31:0] value;
    logic [31:0] seen = 0;
    real addr_time;

    if (ready_mode != READY_HOLD) begin
      fail("hold span without a hold");
    end
    while (reached < 0 ? clk_edges - start < limit : clk_edges - reached < after) begin
      addr_time = $realtime + HCLK_PERIOD;
      ahb_read(ADDR_STATUS, value);
      if (owed_since >= 0.0 && owed_since < addr_time - 16.0 * HCLK_PERIOD - 2.0 * CLK_PERIOD) begin
        busy_reads++;
        reads_checked++;
        if (!value[1]) begin
          fail($sformatf("STATUS.BUSY is 0 with %0d result beats waiting: %h", results_owed, value));
        end
      end
      ahb_read(ADDR_STEPS, value);
      seen = value;
      if (reached < 0 && value >= steps) begin
        reached = clk_edges;
        note($sformatf("STEPS %0d after %0d cycles of the hold", value, clk_edges - start));
      end
      last_progress = $realtime;
    end
    if (reached < 0) begin
      $display("hold: STEPS stayed at %0d, below %0d, for %0d cycles with res_ready low", seen, steps, limit);
    end else begin
      $display("hold: STEPS reached %0d after %0d cycles, res_ready low %0d cycles longer", steps, reached - start,
               clk_edges - reached);
    end
  endtask

  task automatic run_script();
    logic [255:0] entry;
    for (int pc = 1; pc < script_count; pc++) begin
      entry = script_mem[pc];
      last_progress = $realtime;
      case (op_of(entry))
        OP_COMMAND: command_op(entry);
        OP_IDLE: idle_op(entry);
        OP_GAP: wait_cycles(arg(entry, 0));
        OP_RESET: reset_event(entry);
        OP_CTRL: ctrl_op(entry);
        OP_BLOCKED: blocked_op(entry);
        OP_ACCEPT: accept_op(entry);
        OP_RESULT_MODE: result_mode_op(entry);
        OP_HOLD_SPAN: hold_span_op(entry);
        OP_END: return;
        default: fail($sformatf("unknown script entry %0d at %0d", op_of(entry), pc));
      endcase
    end
    fail("script without its end entry");
  endtask

  // main

  initial begin
    rst_n = 0;
    hresetn = 0;
    cmd_valid = 0;
    cmd_data = 0;
    ld_valid = 0;
    ld_data = 0;
    res_ready = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 0;
    ahb_hready = 1;
    scan_en = 0;
    scan_in = 0;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "r13_resets";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "build/gating/cases";
    end
    if (case_name != "r13_resets" && case_name != "r14_crossings" && case_name != "r15_drain" && case_name != "mixed") begin
      fail("unknown case");
    end

    for (int index = 0; index < SCRIPT_DEPTH; index++) begin
      script_mem[index] = 'x;
    end
    $readmemh({case_folder, "/", case_name, ".script.hex"}, script_mem);
    $readmemh({case_folder, "/", case_name, ".load.hex"}, load_mem);
    $readmemh({case_folder, "/", case_name, ".result.hex"}, result_mem);
    if (op_of(script_mem[0]) != OP_HEADER) begin
      fail("no script header");
    end
    script_count = arg(script_mem[0], 0);
    load_count = arg(script_mem[0], 1);
    result_count = arg(script_mem[0], 2);
    watchdog_us = arg(script_mem[0], 3);
    if (script_count > SCRIPT_DEPTH || load_count > LOAD_DEPTH || result_count > RESULT_DEPTH) begin
      fail("case larger than the bench memories");
    end
    if (op_of(script_mem[script_count - 1]) != OP_END) begin
      fail("script does not end with its end entry");
    end
    $display("case %s: %0d entries, %0d load beats, %0d result beats", case_name, script_count, load_count,
             result_count);

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0d us", watchdog_us));
      end
    join_none

    // both resets from power-up, with the clocks running; outputs are checked once rst_n has acted.
    // The tiles' own assertions wait for the reset, which reaches their registers a few edges later.
    $assertoff;
    bus_idle();
    repeat (3) @(posedge clk);
    #(CLK_PERIOD * 0.8);
    checks_on = 1;
    repeat (8) @(posedge clk);
    $asserton;
    repeat (32) @(posedge clk);
    @(posedge hclk);
    #(HCLK_PERIOD * 0.2);
    hresetn = 1;
    bus_checks_on = 1;
    to_clk_release_point();
    core_rise();
    repeat (10) @(posedge clk);

    run_script();

    wait_ports();
    if (result_index != result_count || load_index != load_count) begin
      fail($sformatf("%0d of %0d result beats and %0d of %0d load beats", result_index, result_count, load_index,
                     load_count));
    end
    if (beats_checked == 0 || reads_checked == 0 || port_samples == 0 || quiet_windows == 0) begin
      fail("nothing checked");
    end
    $display("case %s: %0d result beats, %0d register reads (%0d with BUSY owed), %0d port samples (%0d in reset, %0d disabled), %0d idle windows, %0d resets with SRAM edges, %0d clk cycles",
             case_name, beats_checked, reads_checked, busy_reads, port_samples, reset_samples, blocked_samples,
             quiet_windows, reset_ram_checks, clk_edges);
    $display("GATING PASS %s", case_name);
    $finish;
  end

endmodule
