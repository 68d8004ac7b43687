`timescale 1ns / 1ps

module reg_tb;

  localparam real         CORE_PERIOD    = 7.09;
  localparam real         CTRL_PERIOD    = 20.0;
  localparam real         CORE_RESET_MIN = 28.4;
  localparam real         CTRL_RESET_MIN = 80.0;
  localparam int          ACCESS_TIMEOUT = 400;    // ctrl_clk cycles
  localparam real         DRIVE_DELAY    = 1.0;    // master drives this long after a ctrl_clk edge
  localparam logic [31:0] ID_VALUE       = 32'h4148_0001;

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL    = 16'h0004;
  localparam logic [15:0] ADDR_STATUS     = 16'h0008;
  localparam logic [15:0] ADDR_KEY_STAGE  = 16'h0010;
  localparam logic [15:0] ADDR_KEY_COMMIT = 16'h0040;
  localparam logic [15:0] ADDR_COUNTERS   = 16'h0100;

  typedef enum int {
    EVENTS_DIRECTED,
    EVENTS_RANDOM,
    EVENTS_EVERY_CYCLE
  } event_mode_t;

  typedef enum int {
    RESET_NONE,
    RESET_CTRL,
    RESET_CORE,
    RESET_BOTH
  } reset_kind_t;

  // CLOCKS AND RESET PINS
  logic core_clk   = 1'b0;
  logic ctrl_clk   = 1'b0;
  logic core_pin_n = 1'b0;
  logic ctrl_pin_n = 1'b0;
  logic core_rst_n;
  logic ctrl_rst_n;

  initial begin
    #($urandom_range(7089) * 0.001);
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    #($urandom_range(19999) * 0.001);
    forever #(CTRL_PERIOD / 2.0) ctrl_clk = !ctrl_clk;
  end

  ah_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  ah_reset_sync u_ctrl_reset (
    .clk       (ctrl_clk),
    .rst_n_in  (ctrl_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (ctrl_rst_n)
  );

  // DEVICE UNDER TEST
  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         core_req;
  logic [2:0]   core_op;
  logic [7:0]   core_sa;
  logic [383:0] core_keys;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic         core_in_reset;
  logic         key_commit_valid;
  logic         key_commit_ready;
  logic [7:0]   key_commit_sa;
  logic [383:0] key_commit_keys;
  logic         event_rx     = 1'b0;
  logic         event_tx     = 1'b0;
  logic [3:0]   event_status = '0;

  ah_reg_port u_port (
    .clk           (ctrl_clk),
    .rst_n         (ctrl_rst_n),
    .scan_en       (1'b0),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_req      (core_req),
    .core_op       (core_op),
    .core_sa       (core_sa),
    .core_keys     (core_keys),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_in_reset (core_in_reset)
  );

  ah_reg_cdc u_cdc (
    .ctrl_clk           (ctrl_clk),
    .ctrl_req           (core_req),
    .ctrl_op            (core_op),
    .ctrl_sa            (core_sa),
    .ctrl_keys          (core_keys),
    .ctrl_ack           (core_ack),
    .ctrl_rdata         (core_rdata),
    .ctrl_core_in_reset (core_in_reset),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .key_commit_valid   (key_commit_valid),
    .key_commit_ready   (key_commit_ready),
    .key_commit_sa      (key_commit_sa),
    .key_commit_keys    (key_commit_keys),
    .event_rx           (event_rx),
    .event_tx           (event_tx),
    .event_status       (event_status)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns ERROR: %s", $realtime, message);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void check_equal(string what, logic [31:0] actual, logic [31:0] expected);
    if (actual !== expected) begin
      fail($sformatf("%s: read 0x%08x, expected 0x%08x", what, actual, expected));
    end
  endfunction

  // KEY STORE RESPONDER
  // Ready is low while the core is in reset and otherwise stalls now and then, rarely for long.
  // A commit cut by a register-port reset before its write may still be written once later.
  logic         ready_draw = 1'b1;
  int           ready_low_cycles = 0;
  logic         commit_expected = 1'b0;
  logic [7:0]   commit_sa;
  logic [383:0] commit_keys;
  logic         late_commit = 1'b0;
  logic [7:0]   late_sa;
  logic [383:0] late_keys;
  int           commit_writes;
  logic         commit_saw_core_reset;
  logic [383:0] key_store [256];
  int           double_commits = 0;

  assign key_commit_ready = core_rst_n && ready_draw;

  always @(posedge core_clk) begin
    if (key_commit_valid && key_commit_ready) begin
      if (commit_expected && key_commit_sa === commit_sa && key_commit_keys === commit_keys) begin
        commit_writes++;
      end else if (late_commit && key_commit_sa === late_sa && key_commit_keys === late_keys) begin
        late_commit = 1'b0;
      end else if (!commit_expected) begin
        fail("key store written without a pending commit");
      end else begin
        fail($sformatf("commit wrote SA %0d with keys %h, expected SA %0d with keys %h",
                       key_commit_sa, key_commit_keys, commit_sa, commit_keys));
      end
      key_store[key_commit_sa] = key_commit_keys;
    end
    if (!core_rst_n && commit_expected) begin
      commit_saw_core_reset = 1'b1;
    end
    if (ready_low_cycles > 0) begin
      ready_low_cycles--;
    end else if ($urandom_range(299) == 0) begin
      ready_low_cycles = $urandom_range(40, 10);
    end else if ($urandom_range(3) == 0) begin
      ready_low_cycles = $urandom_range(3, 1);
    end
    ready_draw <= ready_low_cycles == 0;
  end

  // PACKET EVENTS AND COUNTER MODEL
  event_mode_t event_mode = EVENTS_RANDOM;
  int          directed_rx = 0;
  int          directed_status [$];
  logic [31:0] model_count [1:5];
  int          read_index = 0;      // counter of the read in progress, 0 for none
  int          served_reads = 0;
  logic [31:0] served_value;
  logic        staged_rx = 1'b0;
  logic        staged_tx = 1'b0;
  logic [3:0]  staged_status = '0;

  always @(posedge core_clk) begin
    // The core loads its read register at this edge, so it must see the count before this edge's events.
    if (u_cdc.read_load) begin
      if (read_index == 0) begin
        fail("counter read served without a read in progress");
      end else begin
        served_value = model_count[read_index];
        served_reads++;
      end
    end

    // The counters take each event one cycle after it, through a register stage.
    if (!core_rst_n) begin
      for (int index = 1; index <= 5; index++) begin
        model_count[index] = '0;
      end
      staged_rx = 1'b0;
      staged_tx = 1'b0;
    end else begin
      if (staged_rx) begin
        model_count[1]++;
      end
      if (staged_tx) begin
        model_count[2]++;
        if (staged_status == 4'd2) begin
          model_count[3]++;
        end
        if (staged_status == 4'd3 || staged_status == 4'd4) begin
          model_count[4]++;
        end
        if (staged_status == 4'd5) begin
          model_count[5]++;
        end
      end
      staged_rx     = event_rx;
      staged_tx     = event_tx;
      staged_status = event_status;
    end

    case (event_mode)
      EVENTS_DIRECTED: begin
        event_rx <= directed_rx > 0;
        if (directed_rx > 0) begin
          directed_rx--;
        end
        event_tx <= directed_status.size() > 0;
        event_status <= directed_status.size() > 0 ? directed_status.pop_front() : 4'd0;
      end
      EVENTS_RANDOM: begin
        event_rx     <= $urandom_range(3) == 0;
        event_tx     <= $urandom_range(3) == 0;
        event_status <= 4'($urandom_range(7));
      end
      default: begin
        event_rx     <= 1'b1;
        event_tx     <= 1'b1;
        event_status <= 4'($urandom_range(5, 2));
      end
    endcase
  end

  // PROTOCOL MONITORS
  // Unknown values are found by reduction, because Icarus takes $isunknown as true in a condition.
  logic         monitors_on = 1'b0;
  logic         ctrl_reset_sampled = 1'b1;
  logic         core_reset_sampled = 1'b1;
  logic         ack_previous = 1'b0;
  logic         core_req_previous = 1'b0;
  logic         core_ack_previous = 1'b0;
  logic [394:0] request_previous;
  logic         commit_valid_previous = 1'b0;
  logic         commit_ready_previous = 1'b0;
  logic [391:0] commit_previous;
  realtime      core_reset_changed_at = 0.0;

  always @(posedge ctrl_clk) begin
    ctrl_reset_sampled <= !ctrl_rst_n;
  end

  always @(posedge core_clk) begin
    core_reset_sampled <= !core_rst_n;
  end

  always @(core_rst_n) begin
    core_reset_changed_at = $realtime;
  end

  always @(negedge ctrl_clk) begin
    if (monitors_on) begin
      if ((^{reg_ack, reg_rdata, core_req, core_ack, core_in_reset}) === 1'bx) begin
        fail("unknown value on a register-port output or the handshake");
      end
      if (reg_ack && ack_previous) begin
        fail("reg_ack high for two cycles");
      end
      if (reg_ack && !reg_req) begin
        fail("reg_ack without a request");
      end
      if (reg_ack && ctrl_reset_sampled) begin
        fail("reg_ack during the register-port reset");
      end
      if (!reg_ack && reg_rdata !== '0) begin
        fail("reg_rdata not zero outside the ack cycle");
      end
      if (core_req && !core_req_previous && core_ack_previous) begin
        fail("core request raised while the acknowledge was high");
      end
      if (core_req && core_req_previous && {core_op, core_sa, core_keys} !== request_previous) begin
        fail("core request fields changed while the request was high");
      end
    end
    ack_previous      = reg_ack;
    core_req_previous = core_req;
    core_ack_previous = core_ack;
    request_previous  = {core_op, core_sa, core_keys};
  end

  always @(negedge core_clk) begin
    if (monitors_on) begin
      if ((^{key_commit_valid, u_cdc.ack_q}) === 1'bx) begin
        fail("unknown value on the key commit or the core acknowledge");
      end
      if (commit_valid_previous && !commit_ready_previous && !core_reset_sampled) begin
        if (!key_commit_valid) begin
          fail("key commit withdrawn before it was taken");
        end else if ({key_commit_sa, key_commit_keys} !== commit_previous) begin
          fail("key commit changed while it waited");
        end
      end
      if (key_commit_valid && core_reset_sampled) begin
        fail("key commit offered during the core reset");
      end
    end
    commit_valid_previous = key_commit_valid;
    commit_ready_previous = key_commit_ready;
    commit_previous       = {key_commit_sa, key_commit_keys};
  end

  // READ DATA STABILITY
  // The port takes core_rdata at a ctrl_clk edge, and the core must not change it within a
  // core cycle of that edge.
  realtime rdata_changed_at = -1.0e9;
  realtime rdata_taken_at   = -1.0e9;

  always @(core_rdata) begin
    rdata_changed_at = $realtime;
    if (monitors_on && rdata_changed_at - rdata_taken_at < CORE_PERIOD) begin
      fail("core_rdata changed just after the port took it");
    end
  end

  always @(posedge ctrl_clk) begin
    if (ctrl_rst_n && int'(u_port.state_q) == 2 && core_ack) begin
      rdata_taken_at = $realtime;
      if (monitors_on && rdata_taken_at - rdata_changed_at < CORE_PERIOD) begin
        fail("port took core_rdata just after it changed");
      end
    end
  end

  // ACKNOWLEDGE ORDER
  // The acknowledge that completes an access must have been raised by the core after the
  // port raised its latest request, not left over from a request that was withdrawn.
  realtime request_raised_at  = 0.0;
  realtime core_ack_raised_at = 0.0;

  always @(posedge core_req) begin
    request_raised_at = $realtime;
  end

  always @(posedge u_cdc.ack_q) begin
    core_ack_raised_at = $realtime;
  end

  always @(posedge ctrl_clk) begin
    if (monitors_on && ctrl_rst_n && int'(u_port.state_q) == 2 && core_ack && core_ack_raised_at < request_raised_at) begin
      fail("port took an acknowledge raised before its request");
    end
  end

  // HANDSHAKE COVERAGE
  int checks_abandoned = 0;
  int commits_unacknowledged = 0;
  int requests_withdrawn = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && int'(u_cdc.state_q) == 1 && !u_cdc.request) begin
      checks_abandoned++;
    end
    if (core_rst_n && key_commit_valid && key_commit_ready && !(u_cdc.request && !u_cdc.armed_q)) begin
      commits_unacknowledged++;
    end
  end

  always @(posedge ctrl_clk) begin
    if (ctrl_rst_n && int'(u_port.state_q) == 2 && !core_ack && core_in_reset) begin
      requests_withdrawn++;
    end
  end

  // REGISTER MASTER
  logic [31:0] stage_model [12];
  int          accesses = 0;
  int          cut_accesses = 0;
  int          core_latency_min = 1000;
  int          core_latency_max = 0;

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      for (int word = 0; word < 12; word++) begin
        stage_model[word] = '0;
      end
    end
  end

  function automatic logic [383:0] staged_keys();
    logic [383:0] keys;
    for (int word = 0; word < 12; word++) begin
      keys[383 - 32*word -: 32] = stage_model[word];
    end
    return keys;
  endfunction

  function automatic int counter_of(logic [15:0] addr);
    if (addr[15:2] >= ADDR_COUNTERS[15:2] && addr[15:2] <= ADDR_COUNTERS[15:2] + 4) begin
      return int'(addr[15:2] - ADDR_COUNTERS[15:2]) + 1;
    end
    return 0;
  endfunction

  function automatic logic is_stage(logic [15:0] addr);
    return addr[15:2] >= ADDR_KEY_STAGE[15:2] && addr[15:2] < ADDR_KEY_COMMIT[15:2];
  endfunction

  function automatic logic is_commit(logic [15:0] addr);
    return addr[15:2] == ADDR_KEY_COMMIT[15:2];
  endfunction

  // Starts DRIVE_DELAY after a ctrl_clk edge and returns DRIVE_DELAY after the edge that ends the
  // ack cycle, so that accesses can follow back to back.
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic done, output logic [31:0] rdata);
    int  cycles = 0;
    int  counter = write ? 0 : counter_of(addr);
    logic core_access = write ? is_commit(addr) : counter != 0;

    commit_expected = write && is_commit(addr);
    if (commit_expected) begin
      commit_sa             = wdata[7:0];
      commit_keys           = staged_keys();
      commit_writes         = 0;
      commit_saw_core_reset = 1'b0;
    end
    read_index   = counter;
    served_reads = 0;

    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    accesses++;

    done  = 1'b0;
    rdata = '0;
    forever begin
      @(negedge ctrl_clk);
      if (reg_ack) begin
        done  = 1'b1;
        rdata = reg_rdata;
        break;
      end
      if (!ctrl_rst_n) begin
        break;
      end
      cycles++;
      if (cycles > ACCESS_TIMEOUT) begin
        fail($sformatf("access to 0x%04x got no reg_ack", addr));
        break;
      end
    end

    // OUTCOME
    if (!done) begin
      cut_accesses++;
      if (commit_expected && commit_writes > (commit_saw_core_reset ? 2 : 1)) begin
        fail($sformatf("cut commit written %0d times", commit_writes));
      end
      if (commit_expected && commit_writes == 0) begin
        late_commit = 1'b1;
        late_sa     = commit_sa;
        late_keys   = commit_keys;
      end
    end else if (!core_access) begin
      if (cycles != 2) begin
        fail($sformatf("local access to 0x%04x answered after %0d cycles", addr, cycles));
      end
      if (write && is_stage(addr)) begin
        stage_model[addr[5:2] - 4] = wdata;
      end
    end else begin
      core_latency_min = cycles < core_latency_min ? cycles : core_latency_min;
      core_latency_max = cycles > core_latency_max ? cycles : core_latency_max;
      if (commit_expected) begin
        if (commit_writes == 0) begin
          fail("commit acknowledged before the key store was written");
        end else if (commit_writes > 2 || (commit_writes == 2 && !commit_saw_core_reset)) begin
          fail($sformatf("commit written %0d times", commit_writes));
        end
        double_commits += commit_writes == 2 ? 1 : 0;
      end else if (served_reads == 0) begin
        fail("counter read acknowledged without being served");
      end else begin
        check_equal($sformatf("counter 0x%04x", addr), rdata, served_value);
      end
    end

    if (done && write) begin
      check_equal("read data of a write", rdata, '0);
    end

    @(posedge ctrl_clk);
    #(DRIVE_DELAY);
    reg_req = 1'b0;
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic        done;
    logic [31:0] rdata;
    access(1'b0, addr, '0, done, rdata);
    if (!done) begin
      fail($sformatf("read of 0x%04x cut", addr));
    end
    check_equal($sformatf("register 0x%04x", addr), rdata, expected);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic        done;
    logic [31:0] rdata;
    access(1'b1, addr, wdata, done, rdata);
    if (!done) begin
      fail($sformatf("write of 0x%04x cut", addr));
    end
  endtask

  task automatic check_staging();
    for (int word = 0; word < 12; word++) begin
      read_expect(ADDR_KEY_STAGE + 16'(4 * word), stage_model[word]);
    end
  endtask

  task automatic fill_staging();
    for (int word = 0; word < 12; word++) begin
      write(ADDR_KEY_STAGE + 16'(4 * word), $urandom);
    end
  endtask

  task automatic commit(input logic [7:0] sa);
    write(ADDR_KEY_COMMIT, {$urandom_range(16'hffff), 8'h00, sa});
    if (key_store[sa] !== staged_keys()) begin
      fail($sformatf("key store SA %0d does not hold the staged keys", sa));
    end
  endtask

  // Reads a counter with the events stopped, so the exact count is known.
  task automatic read_counter_exact(input int counter, input logic [31:0] expected);
    logic        done;
    logic [31:0] rdata;
    access(1'b0, ADDR_COUNTERS + 16'(4 * (counter - 1)), '0, done, rdata);
    check_equal($sformatf("counter %0d", counter), rdata, expected);
  endtask

  task automatic wait_ctrl_cycles(input int cycles);
    repeat (cycles) @(posedge ctrl_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic pulse_ctrl_reset(input real delay, input real length);
    #(delay);
    ctrl_pin_n = 1'b0;
    #(length);
    ctrl_pin_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input real delay, input real length);
    #(delay);
    core_pin_n = 1'b0;
    #(length);
    core_pin_n = 1'b1;
  endtask

  function automatic real reset_length(input real minimum);
    return $urandom_range(3) == 0 ? minimum : minimum + $urandom_range(60000) * 0.001;
  endfunction

  // Back to idle after a reset: both resets over and the master on a ctrl_clk edge.
  task automatic settle();
    while (!ctrl_rst_n || !core_rst_n || !ctrl_pin_n || !core_pin_n) begin
      @(posedge ctrl_clk);
    end
    @(posedge ctrl_clk);
    #(DRIVE_DELAY);
  endtask

  // One access of a random kind with resets that start the given times after the access.
  task automatic access_with_reset(input reset_kind_t kind, input real ctrl_delay, input real core_delay,
                                   input real ctrl_length, input real core_length);
    logic        write_access;
    logic [15:0] addr;
    logic [31:0] wdata = $urandom;
    logic        done;
    logic [31:0] rdata;
    int          choice = $urandom_range(9);

    if (choice < 5) begin
      write_access = 1'b1;
      addr         = ADDR_KEY_COMMIT;
      wdata[7:0]   = 8'($urandom);
    end else if (choice < 9) begin
      write_access = 1'b0;
      addr         = ADDR_COUNTERS + 16'(4 * $urandom_range(4));
    end else begin
      write_access = 1'b1;
      addr         = ADDR_KEY_STAGE + 16'(4 * $urandom_range(11));
    end

    fork
      access(write_access, addr, wdata, done, rdata);
      if (kind == RESET_CTRL || kind == RESET_BOTH) begin
        pulse_ctrl_reset(ctrl_delay, ctrl_length);
      end
      if (kind == RESET_CORE || kind == RESET_BOTH) begin
        pulse_core_reset(core_delay, core_length);
      end
    join
  endtask

  task automatic random_reset(input reset_kind_t kind, input real delay);
    real other_delay = delay + ($urandom_range(1) == 0 ? -1.0 : 1.0) * $urandom_range(60000) * 0.001;

    other_delay = other_delay < 0.0 ? 0.0 : other_delay;
    access_with_reset(kind, delay, kind == RESET_BOTH ? other_delay : delay,
                      reset_length(CTRL_RESET_MIN), reset_length(CORE_RESET_MIN));
  endtask

  // An access in the first cycle after each reset ends.
  task automatic access_after_reset();
    logic        done;
    logic [31:0] rdata;
    int          counter = $urandom_range(5, 1);

    if (!ctrl_rst_n || !ctrl_pin_n) begin
      @(posedge ctrl_rst_n);
      #(DRIVE_DELAY);
      if ($urandom_range(1) == 0) begin
        access(1'b0, ADDR_KEY_STAGE + 16'(4 * $urandom_range(11)), '0, done, rdata);
        check_equal("key staging after the register-port reset", rdata, '0);
      end else begin
        access(1'b0, ADDR_COUNTERS + 16'(4 * (counter - 1)), '0, done, rdata);
      end
      if (!done) begin
        fail("access in the first cycle after the register-port reset cut");
      end
    end
    if (!core_rst_n || !core_pin_n) begin
      @(posedge core_rst_n);
      @(posedge ctrl_clk);
      #(DRIVE_DELAY);
      access(1'b0, ADDR_COUNTERS + 16'(4 * (counter - 1)), '0, done, rdata);
      if (!done) begin
        fail("counter read in the first cycle after the core reset cut");
      end
    end
  endtask

  // TEST SEQUENCE
  initial begin
    int          random_accesses;
    int          kind_count [4];
    logic [15:0] unmapped [9];

    random_accesses = 2000;
    kind_count      = '{0, 0, 0, 0};
    unmapped        = '{16'h000c, 16'h0044, 16'h00fc, 16'h0114, 16'h0118, 16'h0200, 16'h4010, 16'h8040, 16'hfffc};
    void'($value$plusargs("accesses=%d", random_accesses));
    for (int sa = 0; sa < 256; sa++) begin
      key_store[sa] = '0;
    end
    for (int index = 1; index <= 5; index++) begin
      model_count[index] = '0;
    end

    // POWER-UP RESET
    #200;
    core_pin_n = 1'b1;
    ctrl_pin_n = 1'b1;
    settle();
    monitors_on = 1'b1;

    // LOCAL REGISTERS
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_ID + 16'd3, ID_VALUE);
    read_expect(ADDR_CONTROL, '0);
    write(ADDR_CONTROL, 32'hffff_ffff);
    read_expect(ADDR_CONTROL, '0);
    read_expect(ADDR_STATUS, '0);
    write(ADDR_STATUS, 32'hffff_ffff);
    read_expect(ADDR_STATUS, '0);
    read_expect(ADDR_KEY_COMMIT, '0);
    if (commit_writes != 0) begin
      fail("reading KEY_COMMIT wrote the key store");
    end
    check_staging();
    fill_staging();
    check_staging();
    write(ADDR_KEY_STAGE + 16'd22, 32'h0123_4567);
    check_staging();
    foreach (unmapped[index]) begin
      write(unmapped[index], 32'hdead_beef);
      read_expect(unmapped[index], '0);
    end
    check_staging();

    // STATUS FOLLOWS THE CORE RESET
    core_pin_n = 1'b0;
    wait_ctrl_cycles(6);
    read_expect(ADDR_STATUS, 32'd1);
    core_pin_n = 1'b1;
    wait_ctrl_cycles(6);
    read_expect(ADDR_STATUS, 32'd0);

    // KEY COMMITS
    for (int round = 0; round < 8; round++) begin
      fill_staging();
      commit(8'($urandom));
    end
    commit(8'd0);
    commit(8'd255);

    // EXACT COUNTS
    event_mode = EVENTS_DIRECTED;
    pulse_core_reset(0.0, CORE_RESET_MIN);
    settle();
    directed_rx = 7;
    directed_status = '{4'd0, 4'd1, 4'd2, 4'd2, 4'd3, 4'd4, 4'd5, 4'd5, 4'd5, 4'd9};
    wait_ctrl_cycles(10);
    read_counter_exact(1, 32'd7);
    read_counter_exact(2, 32'd10);
    read_counter_exact(3, 32'd2);
    read_counter_exact(4, 32'd2);
    read_counter_exact(5, 32'd3);
    write(ADDR_COUNTERS, 32'h1234_5678);
    read_counter_exact(1, 32'd7);

    // WRAP AT 2^32
    @(posedge core_clk);
    force u_cdc.rx_packets_q = 32'hffff_fffe;
    @(posedge core_clk);
    release u_cdc.rx_packets_q;
    model_count[1] = 32'hffff_fffe;
    directed_rx = 3;
    wait_ctrl_cycles(4);
    read_counter_exact(1, 32'd1);

    // EVENTS IN THE SERVING CYCLE
    event_mode = EVENTS_EVERY_CYCLE;
    for (int round = 0; round < 50; round++) begin
      logic        done;
      logic [31:0] rdata;
      access(1'b0, ADDR_COUNTERS + 16'(4 * (round % 5)), '0, done, rdata);
    end

    // EACH RESET ACROSS A WHOLE HANDSHAKE
    event_mode = EVENTS_RANDOM;
    for (real delay = 0.0; delay < 240.0; delay += 1.37) begin
      for (int kind = RESET_CTRL; kind <= RESET_BOTH; kind++) begin
        if ($urandom_range(1) == 0) begin
          fill_staging();
        end
        random_reset(reset_kind_t'(kind), delay);
        access_after_reset();
        settle();
        kind_count[kind]++;
      end
    end
    check_staging();

    // SHORTEST CORE RESET AROUND THE CORE REQUEST
    // The port raises the request 39 ns after the access starts, and a core reset that ends
    // just as the request arrives is the hardest case for the withdrawal.
    for (real delay = 0.0; delay < 60.0; delay += 0.13) begin
      access_with_reset(RESET_CORE, 0.0, delay, 0.0, CORE_RESET_MIN);
      settle();
      kind_count[RESET_CORE]++;
    end

    // REGISTER-PORT RESET DURING A STALLED COMMIT
    for (int round = 0; round < 20; round++) begin
      logic        done;
      logic [31:0] rdata;

      fill_staging();
      ready_low_cycles = $urandom_range(300, 100);
      fork
        access(1'b1, ADDR_KEY_COMMIT, 32'($urandom_range(255)), done, rdata);
        begin
          @(posedge key_commit_valid);
          #($urandom_range(20000) * 0.001);
          pulse_ctrl_reset(0.0, CTRL_RESET_MIN);
        end
      join
      if (done) begin
        fail("stalled commit acknowledged through a register-port reset");
      end
      @(posedge ctrl_rst_n);
      #(DRIVE_DELAY);
      fill_staging();
      commit(8'($urandom));
      kind_count[RESET_CTRL]++;
    end

    // RANDOM TRAFFIC WITH RESETS
    for (int round = 0; round < random_accesses; round++) begin
      int          choice;
      reset_kind_t kind;
      logic        done;
      logic [31:0] rdata;
      logic [15:0] addr;

      choice = $urandom_range(99);
      kind   = reset_kind_t'($urandom_range(3, 1));
      addr   = 16'($urandom_range(16'h0120)) & 16'hfffc;
      if (choice < 20) begin
        random_reset(kind, $urandom_range(250000) * 0.001);
        kind_count[kind]++;
        if ($urandom_range(1) == 0) begin
          access_after_reset();
        end
        settle();
        if (kind != RESET_CORE) begin
          check_staging();
        end
      end else if (choice < 40) begin
        write(ADDR_KEY_STAGE + 16'(4 * $urandom_range(11)), $urandom);
      end else if (choice < 50) begin
        commit(8'($urandom));
      end else if (choice < 70) begin
        access(1'b0, ADDR_COUNTERS + 16'(4 * $urandom_range(4)), '0, done, rdata);
      end else if (choice < 90) begin
        access(1'b0, addr, '0, done, rdata);
        // STATUS may still show a core reset that ended in the last four cycles.
        if (!is_stage(addr) && counter_of(addr) == 0) begin
          check_equal($sformatf("register 0x%04x", addr), rdata,
                      addr == ADDR_ID     ? ID_VALUE :
                      addr == ADDR_STATUS ? {31'd0, rdata[0] && $realtime - core_reset_changed_at < 4 * CTRL_PERIOD} : '0);
        end else if (is_stage(addr)) begin
          check_equal($sformatf("register 0x%04x", addr), rdata, stage_model[addr[5:2] - 4]);
        end
      end else begin
        write(addr, $urandom);
      end
      if ($urandom_range(3) == 0) begin
        wait_ctrl_cycles($urandom_range(3));
      end
    end
    check_staging();

    // SUMMARY
    $display("accesses %0d, cut by a reset %0d, commits written twice %0d", accesses, cut_accesses, double_commits);
    $display("resets: register port %0d, core %0d, both %0d", kind_count[RESET_CTRL], kind_count[RESET_CORE], kind_count[RESET_BOTH]);
    $display("captures dropped in the check %0d, commits written without acknowledge %0d, requests withdrawn %0d",
             checks_abandoned, commits_unacknowledged, requests_withdrawn);
    $display("core access latency %0d to %0d ctrl_clk cycles", core_latency_min, core_latency_max);
    if (errors != 0) begin
      $fatal(1, "reg_tb FAILED with %0d errors", errors);
    end
    $display("reg_tb PASSED");
    $finish;
  end

endmodule
