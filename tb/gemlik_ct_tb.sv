// Self-checking top-level testbench of Gemlik-CT
`timescale 1ns / 1ps

module gemlik_ct_tb;
  import gct_tb_pkg::*;

  // Run limits
  localparam int CMD_MAX = 1 << 17;
  localparam int KEYS_MAX = 4096;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int READY_LOW_LIMIT = 2000;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_SLACK = 16;
  localparam int ERROR_AT_ONCE_WAITS = 2;
  localparam real APB_SKEW = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.7;

  // Clocks and resets
  real period_ns = 1.12;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Ingress, alarms, APB and scan
  logic in0_valid = 1'b0;
  logic in1_valid = 1'b0;
  logic [159:0] in0_data = '0;
  logic [159:0] in1_data = '0;
  wire in0_ready;
  wire in1_ready;
  wire alarm_valid;
  wire [63:0] alarm_data;
  logic alarm_ready = 1'b1;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  gemlik_ct dut (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(in0_valid),
    .in0_ready(in0_ready),
    .in0_data(in0_data),
    .in1_valid(in1_valid),
    .in1_ready(in1_ready),
    .in1_data(in1_data),
    .alarm_valid(alarm_valid),
    .alarm_ready(alarm_ready),
    .alarm_data(alarm_data),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  string context_name = "";
  int errors = 0;
  longint cycle = 0;
  real watchdog_ns = 1.0e6;
  logic run_started = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR [%s%s] t=%0.3f ns cycle %0d: %s", test_name,
               choose(context_name == "", "", {" ", context_name}), $realtime, cycle, message);
    else if (errors == 41)
      $display("ERROR [%s] further errors not shown", test_name);
  endfunction

  // A ternary of string literals pads the shorter one, so text is chosen here
  function automatic string choose(input logic condition, input string yes, input string no);
    if (condition) return yes;
    return no;
  endfunction

  function automatic void note(input string message);
    $display("[%s] %s", test_name, message);
  endfunction

  // Own generators, so that a reseeded $urandom never changes the traffic
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] noise_state = 64'hD1B5_4A32_D192_ED03;
  logic [63:0] alarm_rng_state = 64'h8CB9_2BA7_2F3D_8DD7;
  logic [63:0] other_rng_state = 64'hA076_1D64_78BD_642F;

  function automatic logic [63:0] xorshift(input logic [63:0] value);
    logic [63:0] next;
    next = value;
    next ^= next << 13;
    next ^= next >> 7;
    next ^= next << 17;
    return next;
  endfunction

  function automatic logic [63:0] rand64();
    rng_state = xorshift(rng_state);
    return rng_state;
  endfunction

  function automatic int unsigned rand_below(input int unsigned limit);
    return int'(rand64() % 64'(limit));
  endfunction

  function automatic logic [127:0] rand_key();
    logic [63:0] first, second;
    do begin
      first = rand64();
      second = rand64();
    end while (first == second);
    if (first > second) {first, second} = {second, first};
    return {first[63:16], second[63:16], first[15:0], second[15:0]};
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.12;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk has an odd phase against clk, and the periods share no short multiple
  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Reset tracking
  logic core_reset_acted = 1'b0;
  logic apb_reset_acted = 1'b0;
  logic rst_low_at_edge = 1'b1;
  int rst_low_edges = 0;
  int presetn_low_edges = 0;
  int core_reset_falls = 0;
  longint core_release_cycle = 0;
  longint ready_rise_cycle [2] = '{0, 0};
  real ready_rise_time = 0.0;
  logic ready_seen [2] = '{1'b0, 1'b0};
  int clear_cycles_seen = 0;
  logic ready_must_hold = 1'b0;
  int ready_falls [2] = '{0, 0};

  real apb_release_time = 0.0;

  always @(negedge rst_n) core_reset_falls++;
  always @(posedge presetn) apb_release_time = $realtime;

  // Ingress lanes
  logic [159:0] lane0_queue[$];
  logic [159:0] lane1_queue[$];
  longint accepted [2] = '{0, 0};
  longint accepted_total = 0;
  longint last_accept_cycle = 0;
  logic log_accepts = 1'b0;
  logic [159:0] accept_log_record[$];
  int accept_log_lane[$];
  longint accept_log_cycle[$];

  function automatic int lane_pending();
    return lane0_queue.size() + lane1_queue.size();
  endfunction

  function automatic void push_record(input int lane, input logic [159:0] record);
    if (lane == 0) lane0_queue.push_back(record);
    else lane1_queue.push_back(record);
  endfunction

  function automatic void flush_lanes();
    lane0_queue.delete();
    lane1_queue.delete();
  endfunction

  // Hooks for tests that react to an accepted record
  logic watch_on = 1'b0;
  logic [159:0] watch_record = '0;
  logic [159:0] watch_close = '0;
  logic burst_close_enable = 1'b0;
  logic [127:0] burst_close_keys[$];
  logic burst_close_from_low[$];
  logic taken_watch_on = 1'b0;
  logic [159:0] taken_watch_record = '0;
  longint taken_watch_cycle = -1;

  function automatic void record_accepted(input int lane, input logic [159:0] record);
    accepted[lane]++;
    accepted_total++;
    last_accept_cycle = cycle;
    if (log_accepts) begin
      accept_log_record.push_back(record);
      accept_log_lane.push_back(lane);
      accept_log_cycle.push_back(cycle);
    end
    if (watch_on && record == watch_record) begin
      push_record(1 - lane, watch_close);
      watch_on = 1'b0;
    end
    if (taken_watch_on && record == taken_watch_record) begin
      taken_watch_cycle = cycle;
      taken_watch_on = 1'b0;
    end
    if (burst_close_enable && lane == 0 && record[159:144] == TYPE_SYN) begin
      hashes_t h = hash_record(record);
      burst_close_keys.push_back(h.key);
      burst_close_from_low.push_back(!h.sender_low);
    end
  endfunction

  // Transfers at the rising edge
  always @(posedge clk) begin
    if (in0_valid && in0_ready === 1'b1 && lane0_queue.size() != 0)
      record_accepted(0, lane0_queue.pop_front());
    if (in1_valid && in1_ready === 1'b1 && lane1_queue.size() != 0)
      record_accepted(1, lane1_queue.pop_front());
  end

  // The lanes change a quarter cycle after the falling edge, away from the edge the design samples on and
  // after every producer of that falling edge has run. Idle data carries noise, so that a design that
  // looks at data without valid shows it.
  always @(negedge clk) begin
    logic [63:0] noise;
    logic [1:0] offer;
    #(period_ns / 4.0);
    noise_state = xorshift(noise_state);
    noise = noise_state;
    offer = {lane1_queue.size() != 0, lane0_queue.size() != 0};
    in0_valid = offer[0];
    in1_valid = offer[1];
    in0_data = offer[0] ? lane0_queue[0] : {noise[31:0], noise, noise};
    in1_data = offer[1] ? lane1_queue[0] : {noise, noise[31:0], noise};
  end

  // Alarm output
  logic alarm_ready_level = 1'b1;
  logic alarm_toggle = 1'b0;
  logic [63:0] alarm_log[$];
  int alarm_matched = 0;

  always @(negedge clk) begin
    logic [63:0] draw;
    alarm_rng_state = xorshift(alarm_rng_state);
    draw = alarm_rng_state;
    if (alarm_toggle) alarm_ready = draw[1:0] != 2'd0;
    else alarm_ready = alarm_ready_level;
  end

  always @(posedge clk) begin
    if (core_reset_acted && rst_n && rst_low_at_edge == 1'b0 && alarm_valid === 1'b1 && alarm_ready) begin
      alarm_log.push_back(alarm_data);
    end
  end

  // Core-side monitors
  logic alarm_held = 1'b0;
  logic [63:0] alarm_held_data = '0;
  int alarm_held_falls = 0;
  int ready_low_run [2] = '{0, 0};

  always @(posedge clk) begin
    logic [1:0] ready_now;
    ready_now = {in1_ready, in0_ready};

    // A reset held from time zero has no falling edge, so outputs are judged from the third low edge on
    rst_low_edges = rst_n ? 0 : rst_low_edges + 1;
    if (rst_low_edges >= 3) core_reset_acted <= 1'b1;

    // No unknown control outputs once reset has acted
    if (core_reset_acted && $isunknown({in0_ready, in1_ready, alarm_valid}))
      fail($sformatf("unknown control output: in0_ready=%b in1_ready=%b alarm_valid=%b",
                     in0_ready, in1_ready, alarm_valid));

    // Outputs held low in reset
    if (rst_low_edges >= 3 && (in0_ready !== 1'b0 || in1_ready !== 1'b0 || alarm_valid !== 1'b0))
      fail($sformatf("rst_n low but in0_ready=%b in1_ready=%b alarm_valid=%b", in0_ready, in1_ready,
                     alarm_valid));

    // Clear pass after release
    if (rst_n && !rst_low_at_edge && core_reset_acted) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (!ready_seen[lane] && ready_now[lane] === 1'b1) begin
          int waited;
          waited = int'(cycle - core_release_cycle);
          ready_seen[lane] = 1'b1;
          ready_rise_cycle[lane] = cycle;
          if (lane == 0) begin
            ready_rise_time = $realtime;
            clear_cycles_seen = waited;
          end
          if (waited < CLEAR_CYCLES)
            fail($sformatf("in%0d_ready high %0d cycles after rst_n rose, inside the %0d-cycle clear pass",
                           lane, waited, CLEAR_CYCLES));
          if (waited > CLEAR_CYCLES + CLEAR_SLACK)
            fail($sformatf("in%0d_ready high only %0d cycles after rst_n rose", lane, waited));
        end
      end
      if (!ready_seen[0] && alarm_valid === 1'b1)
        fail("alarm_valid high during the clear pass");
    end

    // Ready never low for ever, and never low at all where the test requires it
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_n && !rst_low_at_edge && core_reset_acted && ready_now[lane] !== 1'b1) begin
        ready_low_run[lane]++;
        if (ready_low_run[lane] == READY_LOW_LIMIT)
          fail($sformatf("in%0d_ready low for %0d cycles", lane, READY_LOW_LIMIT));
        if (ready_seen[lane] && ready_must_hold) begin
          ready_falls[lane]++;
          if (ready_falls[lane] <= 3)
            fail($sformatf("in%0d_ready fell at the rated load", lane));
        end
      end else begin
        ready_low_run[lane] = 0;
      end
    end

    // Alarm handshake: valid and data held until taken
    if (alarm_held && rst_n && alarm_held_falls == core_reset_falls) begin
      if (alarm_valid !== 1'b1)
        fail($sformatf("alarm_valid dropped before the transfer of %016h", alarm_held_data));
      else if (alarm_data !== alarm_held_data)
        fail($sformatf("alarm_data changed from %016h to %016h before the transfer", alarm_held_data,
                       alarm_data));
    end
    alarm_held <= core_reset_acted && rst_n && alarm_valid === 1'b1 && !alarm_ready;
    alarm_held_data <= alarm_data;
    alarm_held_falls <= core_reset_falls;

    if (rst_n && rst_low_at_edge) begin
      core_release_cycle = cycle;
      ready_seen = '{1'b0, 1'b0};
    end
    rst_low_at_edge <= !rst_n;
  end

  // APB-side monitors
  always @(posedge pclk) begin
    presetn_low_edges = presetn ? 0 : presetn_low_edges + 1;
    if (presetn_low_edges >= 3) apb_reset_acted <= 1'b1;
    if (apb_reset_acted && $isunknown({pready, pslverr}))
      fail($sformatf("unknown APB response: pready=%b pslverr=%b", pready, pslverr));
    if (presetn_low_edges >= 3 && (pready !== 1'b0 || pslverr !== 1'b0))
      fail($sformatf("presetn low but pready=%b pslverr=%b", pready, pslverr));
  end

  // Watchdog
  initial begin
    wait (run_started);
    #(watchdog_ns);
    $display("ERROR [%s] watchdog: run still going after %0.0f ns", test_name, watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------------------------------------
  // APB master

  typedef struct {
    logic done;
    logic aborted;
    logic error;
    logic [31:0] rdata;
    int waits;
    real start_time;
    real end_time;
  } apb_result_t;

  logic apb_busy = 1'b0;
  logic apb_abort = 1'b0;
  logic stats_written = 1'b0;

  function automatic logic is_stat(input logic [11:0] addr);
    return addr[11:2] >= STAT_EVENTS[11:2] && addr[11:2] <= STAT_ALARM_DROPS[11:2];
  endfunction

  // One process drives the bus, so that the access sequence exists once in the built model
  logic apb_request = 1'b0;
  logic apb_request_write = 1'b0;
  logic [11:0] apb_request_addr = '0;
  logic [31:0] apb_request_data = '0;
  logic apb_response_ready = 1'b0;
  apb_result_t apb_response;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output apb_result_t result);
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_data = wdata;
    apb_response_ready = 1'b0;
    apb_request = 1'b1;
    wait (apb_response_ready);
    result = apb_response;
    apb_request = 1'b0;
    apb_busy = 1'b0;
  endtask

  initial begin
    apb_result_t result;
    logic write;
    logic [11:0] addr;
    forever begin
      wait (apb_request && !apb_response_ready);
      write = apb_request_write;
      addr = apb_request_addr;
      result.done = 1'b0;
      result.aborted = 1'b0;
      result.error = 1'b0;
      result.rdata = '0;
      result.waits = 0;
      apb_abort = 1'b0;

      // Setup phase in the first pclk cycle with presetn high
      do @(posedge pclk); while (!presetn);
      #(APB_SKEW);
      result.start_time = $realtime;
      if (presetn) begin
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = addr;
        pwdata = apb_request_data;
        @(posedge pclk);
        #(APB_SKEW);
        if (!apb_abort) penable = 1'b1;

        // Access phase and wait states
        while (!apb_abort) begin
          @(posedge pclk);
          if (apb_abort) break;
          if (pready === 1'b1) begin
            result.done = 1'b1;
            result.error = pslverr;
            result.rdata = prdata;
            break;
          end
          result.waits++;
          if (result.waits == APB_WAIT_LIMIT) begin
            fail($sformatf("APB %s of %s: no pready in %0d cycles", choose(write, "write", "read"), reg_name(addr),
                           APB_WAIT_LIMIT));
            break;
          end
        end
      end else begin
        apb_abort = 1'b1;
      end
      result.aborted = apb_abort;
      result.end_time = $realtime;
      #(APB_SKEW);
      psel = 1'b0;
      penable = 1'b0;

      if (result.done) begin
        if (result.waits == 0)
          fail($sformatf("APB %s of %s finished without a wait state", choose(write, "write", "read"), reg_name(addr)));
        if ($isunknown(result.error))
          fail($sformatf("APB %s of %s: pslverr unknown", choose(write, "write", "read"), reg_name(addr)));
        if (!write && !result.error && $isunknown(result.rdata))
          fail($sformatf("APB read of %s: prdata unknown (%h)", reg_name(addr), result.rdata));
        if (write && !result.error && is_stat(addr)) stats_written = 1'b1;
      end
      apb_response = result;
      apb_response_ready = 1'b1;
    end
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic expect_error = 1'b0);
    apb_result_t result;
    apb_access(1'b1, addr, data, result);
    if (!result.done)
      fail($sformatf("write %s = %08h did not complete", reg_name(addr), data));
    else if (result.error !== expect_error)
      fail($sformatf("write %s = %08h: pslverr %b, expected %b", reg_name(addr), data, result.error, expect_error));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic expect_error = 1'b0);
    apb_result_t result;
    apb_access(1'b0, addr, 32'h0, result);
    data = result.rdata;
    if (!result.done)
      fail($sformatf("read %s did not complete", reg_name(addr)));
    else if (result.error !== expect_error)
      fail($sformatf("read %s: pslverr %b, expected %b", reg_name(addr), result.error, expect_error));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string where = "");
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s%s reads %08h (%0d), expected %08h (%0d)", choose(where == "", "", {where, ": "}),
                     reg_name(addr), value, value, expected, expected));
  endtask

  task automatic counter_read(input logic [9:0] source, output logic [31:0] success, output logic [31:0] failure);
    reg_write(REG_CNT_SOURCE, 32'(source));
    reg_read(REG_CNT_SUCCESS, success);
    reg_read(REG_CNT_FAILURE, failure);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Common steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_lanes_empty(input int limit, input string what);
    int waited = 0;
    while (lane_pending() != 0 || in0_valid || in1_valid) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: %0d records still queued after %0d cycles", what, lane_pending(), limit));
        return;
      end
    end
  endtask

  // Lanes empty and the pipeline and counters given time to finish
  task automatic settle(input int cycles = 200);
    wait_lanes_empty(200000, "settle");
    wait_cycles(cycles);
  endtask

  task automatic wait_core_ready(input string what);
    int waited = 0;
    while (!(rst_n && ready_seen[0] && in0_ready === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited == 20000) begin
        fail($sformatf("%s: in0_ready not high 20000 cycles after reset", what));
        return;
      end
    end
  endtask

  // rst_n low for a whole number of clk periods, from a point inside a cycle
  task automatic core_reset_pulse(input int cycles, input real phase = 0.3);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 1'b0;
    #(period_ns * cycles);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles = 4);
    core_reset_pulse(cycles);
    flush_lanes();
    stats_written = 1'b0;
    wait_core_ready("core reset");
  endtask

  // The master shares presetn, so it drops the bus as soon as presetn falls
  task automatic apb_reset_assert();
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    if (apb_busy) apb_abort = 1'b1;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(PCLK_PHASE + 6.0 * PCLK_PERIOD + 2.1);
    presetn = 1'b1;
    #(period_ns * 3.3);
    rst_n = 1'b1;
    wait_core_ready("power-on reset");
    note($sformatf("out of reset, clear pass %0d cycles", clear_cycles_seen));
  endtask

  // Every SYN gives at most one outcome; the outcome counts are read before SYN_NEW
  task automatic check_outcomes(input string where);
    logic [31:0] success, failure, timeout, syn_new;
    if (stats_written) begin
      note($sformatf("%s: outcome check skipped, statistics were cleared by a write", where));
      return;
    end
    reg_read(STAT_SUCCESS, success);
    reg_read(STAT_FAILURE, failure);
    reg_read(STAT_TIMEOUT, timeout);
    reg_read(STAT_SYN_NEW, syn_new);
    if (64'(success) + 64'(failure) + 64'(timeout) > 64'(syn_new))
      fail($sformatf("%s: SUCCESS %0d + FAILURE %0d + TIMEOUT %0d exceeds SYN_NEW %0d", where, success, failure,
                     timeout, syn_new));
  endtask

  // An alarm record agrees with the rule it was raised under (counts below 2**21)
  function automatic void check_alarm_rule(input logic [63:0] alarm, input logic [31:0] fail_min,
                                           input logic [7:0] ratio, input logic [4:0] rearm, input string where);
    longint success = longint'(alarm[41:21]);
    longint failure = longint'(alarm[20:0]);
    if (success >= 64'h1F_FFFF || failure >= 64'h1F_FFFF) return;
    if (failure < longint'(fail_min) || 256 * failure < longint'(ratio) * (success + failure) ||
        ((failure - longint'(fail_min)) % (longint'(1) << rearm)) != 0)
      fail($sformatf("%s: alarm %016h (source %0d, success %0d, failure %0d) breaks the rule FAIL_MIN %0d RATIO %0d REARM %0d",
                     where, alarm, alarm[63:54], success, failure, fail_min, ratio, rearm));
  endfunction

  // Collected alarms must all be out and counted by STAT_ALARMS
  task automatic check_alarm_count(input string where, input int expected_drops = -1);
    logic [31:0] queued, drops;
    int waited = 0;
    while (alarm_valid === 1'b1 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (stats_written) return;
    reg_read(STAT_ALARMS, queued);
    reg_read(STAT_ALARM_DROPS, drops);
    if (queued != 32'(alarm_log.size()))
      fail($sformatf("%s: STAT_ALARMS %0d but %0d alarm records came out", where, queued, alarm_log.size()));
    if (expected_drops >= 0 && drops != 32'(expected_drops))
      fail($sformatf("%s: STAT_ALARM_DROPS %0d, expected %0d", where, drops, expected_drops));
  endtask

  task automatic check_reset_registers(input string where);
    reg_expect(REG_ID, ID_VALUE, where);
    reg_expect(REG_STATUS, 32'h1, where);
    for (int i = 0; i < CONFIG_COUNT; i++) reg_expect(CONFIG_ADDR[i], CONFIG_RESET[i], where);
    for (int i = 0; i < STAT_COUNT; i++) reg_expect(STAT_EVENTS + 12'(4 * i), 32'h0, where);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Case replay

  logic [255:0] cmd [0:CMD_MAX-1];

  function automatic string alarm_fields(input logic [63:0] alarm);
    /*verilator no_inline_task*/
    return $sformatf("%016h (source %0d, now %0d, success %0d, failure %0d)", alarm, alarm[63:54], alarm[53:42],
                     alarm[41:21], alarm[20:0]);
  endfunction

  task automatic run_case(input string name);
    string path;
    int count;
    path = {"tests/cases/", name, ".hex"};
    context_name = name;
    count = -1;
    for (int i = 0; i < CMD_MAX; i++) cmd[i] = '0;
    $readmemh(path, cmd);
    for (int i = 0; i < CMD_MAX; i++) begin
      if (cmd[i][255:248] == OP_END) begin
        count = i;
        break;
      end
    end
    if (count < 0) begin
      fail($sformatf("case file %s is missing or has no END command", path));
      context_name = "";
      return;
    end
    note($sformatf("case %s: %0d commands", name, count));

    alarm_log.delete();
    alarm_matched = 0;
    alarm_toggle = 1'b0;
    alarm_ready_level = 1'b1;
    wait_core_ready({"case ", name});

    for (int index = 0; index <= count; index++) begin
      logic [255:0] command;
      apb_result_t result;
      string where;
      command = cmd[index];
      where = $sformatf("case %s command %0d", name, index);
      case (command[255:248])
        OP_RECORD: begin
          push_record(int'(command[240]), command[159:0]);
          if (!command[244]) wait_lanes_empty(200000, {where, " RECORD"});
        end
        OP_IDLE: wait_cycles(int'(command[31:0]));
        OP_APB_WRITE: begin
          apb_access(1'b1, command[43:32], command[31:0], result);
          if (!result.done)
            fail($sformatf("%s: APB write %s = %08h did not complete", where, reg_name(command[43:32]),
                           command[31:0]));
          else if (result.error !== command[47])
            fail($sformatf("%s: APB write %s = %08h, pslverr %b, expected %b", where, reg_name(command[43:32]),
                           command[31:0], result.error, command[47]));
        end
        OP_APB_READ: begin
          apb_access(1'b0, command[43:32], 32'h0, result);
          if (!result.done)
            fail($sformatf("%s: APB read %s did not complete", where, reg_name(command[43:32])));
          else if (result.error !== command[47])
            fail($sformatf("%s: APB read %s, pslverr %b, expected %b", where, reg_name(command[43:32]),
                           result.error, command[47]));
          else if (!command[47] && !command[46] && result.rdata !== command[31:0])
            fail($sformatf("%s: APB read %s = %08h (%0d), expected %08h (%0d)", where, reg_name(command[43:32]),
                           result.rdata, result.rdata, command[31:0], command[31:0]));
        end
        OP_ALARM: begin
          int limit;
          int waited;
          limit = (command[95:64] == 0) ? 2000 : int'(command[95:64]);
          waited = 0;
          while (alarm_log.size() <= alarm_matched && waited < limit) begin
            @(posedge clk);
            waited++;
          end
          if (alarm_log.size() <= alarm_matched)
            fail($sformatf("%s: no alarm within %0d cycles, expected %s", where, limit, alarm_fields(command[63:0])));
          else begin
            if (alarm_log[alarm_matched] !== command[63:0])
              fail($sformatf("%s: alarm %0d is %s, expected %s", where, alarm_matched,
                             alarm_fields(alarm_log[alarm_matched]), alarm_fields(command[63:0])));
            alarm_matched++;
          end
        end
        OP_NO_ALARM: begin
          for (int i = alarm_matched; i < alarm_log.size(); i++)
            fail($sformatf("%s: unexpected alarm %0d: %s", where, i, alarm_fields(alarm_log[i])));
          alarm_matched = alarm_log.size();
        end
        OP_ALARM_READY: alarm_ready_level = command[0];
        OP_SYNC: wait_lanes_empty(200000, {where, " SYNC"});
        OP_END: ;
        default: fail($sformatf("%s: unknown opcode %02h", where, command[255:248]));
      endcase
    end

    wait_lanes_empty(200000, {"case ", name, " end"});
    if (alarm_log.size() > alarm_matched)
      note($sformatf("case %s: %0d alarm records left unchecked by the case", name, alarm_log.size() - alarm_matched));
    alarm_ready_level = 1'b1;
    context_name = "";
  endtask


  // ---------------------------------------------------------------------------------------------
  // Shared traffic helpers

  typedef struct packed {
    logic [127:0] key;
    logic from_low;
    logic [9:0] source;
  } flow_t;

  function automatic flow_t new_flow();
    flow_t flow;
    flow.key = rand_key();
    flow.from_low = rand64() % 2 == 1;
    flow.source = key_source(flow.key, flow.from_low);
    return flow;
  endfunction

  function automatic logic [159:0] flow_record(input flow_t flow, input logic [15:0] kind, input logic from_initiator,
                                               input logic [15:0] ts);
    return make_record(kind, flow.key, from_initiator ? flow.from_low : !flow.from_low, ts);
  endfunction

  // Records pushed one every paced_interval cycles
  logic [159:0] paced_records[$];
  int paced_lanes[$];
  int paced_interval = 3;
  int paced_phase = 0;

  always @(negedge clk) begin
    if (paced_records.size() != 0) begin
      if (paced_phase == 0) push_record(paced_lanes.pop_front(), paced_records.pop_front());
      paced_phase = (paced_phase + 1) % paced_interval;
    end else begin
      paced_phase = 0;
    end
  end

  function automatic void pace_record(input int lane, input logic [159:0] record);
    paced_lanes.push_back(lane);
    paced_records.push_back(record);
  endfunction

  task automatic wait_paced(input string what);
    int waited = 0;
    while (paced_records.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited == 1000000) begin
        fail($sformatf("%s: paced records never went out", what));
        return;
      end
    end
    wait_lanes_empty(100000, what);
  endtask

  // In-flight access started in the background
  apb_result_t background_result;
  logic background_done = 1'b0;

  task automatic background_access(input logic write, input logic [11:0] addr, input logic [31:0] data);
    background_done = 1'b0;
    fork
      begin
        apb_result_t result;
        apb_access(write, addr, data, result);
        background_result = result;
        background_done = 1'b1;
      end
    join_none
    while (psel !== 1'b1) @(posedge pclk or posedge psel);
  endtask

  task automatic wait_background(input string what);
    int waited = 0;
    while (!background_done) begin
      @(posedge pclk);
      waited++;
      if (waited == APB_WAIT_LIMIT + 10) begin
        fail($sformatf("%s: the access in flight never ended", what));
        return;
      end
    end
  endtask

  // After rst_n, accesses end with pslverr until READY is back and then as usual
  task automatic poll_after_core_reset(input real reset_time, input string where);
    apb_result_t results[$];
    apb_result_t result;
    int ok_run = 0;
    int guard = 0;
    logic seen_ok = 1'b0;
    while (ok_run < 3 && guard < 200) begin
      apb_access(1'b0, REG_ID, 32'h0, result);
      results.push_back(result);
      guard++;
      if (result.done && !result.error) ok_run++;
      else ok_run = 0;
    end
    if (ok_run < 3) fail($sformatf("%s: accesses still fail %0d accesses after the reset", where, guard));
    wait_core_ready(where);
    note($sformatf("%s: %0d accesses ended with pslverr, READY back %0.1f ns after the reset", where,
                   results.size() - 3, ready_rise_time - reset_time));
    foreach (results[i]) begin
      result = results[i];
      if (!result.done) begin
        fail($sformatf("%s: access %0d after the reset did not complete", where, i));
        continue;
      end
      if (!result.error && result.rdata !== ID_VALUE)
        fail($sformatf("%s: access %0d after the reset read ID as %08h", where, i, result.rdata));
      if (result.error && seen_ok)
        fail($sformatf("%s: access %0d ended with pslverr after an access had succeeded", where, i));
      if (!result.error) seen_ok = 1'b1;
      // The bridge's own synchronizers need a few pclk cycles after presetn as well
      if (result.start_time > reset_time + 5.0 * PCLK_PERIOD && result.start_time > apb_release_time + 5.0 * PCLK_PERIOD &&
          result.end_time < ready_rise_time - 5.0 * PCLK_PERIOD) begin
        if (!result.error)
          fail($sformatf("%s: access %0d at %0.1f ns, while the core was clearing, ended without pslverr", where, i,
                         result.start_time));
        else if (result.waits > ERROR_AT_ONCE_WAITS)
          fail($sformatf("%s: access %0d while the core was clearing took %0d wait states before pslverr", where, i,
                         result.waits));
      end
      if (result.start_time > ready_rise_time + 5.0 * PCLK_PERIOD && result.error)
        fail($sformatf("%s: access %0d at %0.1f ns, after READY was back at %0.1f ns, ended with pslverr", where, i,
                       result.start_time, ready_rise_time));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Core reset run

  flow_t core_flows[$];

  task automatic check_address_map();
    logic [11:0] unused[] = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h03C, 12'h04C, 12'h050, 12'h07C, 12'h0C0,
                              12'h100, 12'h400, 12'h800, 12'hFFC};
    logic [9:0] sources[3] = '{10'h2A5, 10'h2A7, 10'h2A4};
    logic [31:0] value;
    context_name = "address map";
    foreach (unused[i]) begin
      reg_read(unused[i], value, 1'b1);
      reg_write(unused[i], 32'hFFFF_FFFF, 1'b1);
    end
    for (int i = 0; i < CONFIG_COUNT; i++) reg_expect(CONFIG_ADDR[i], CONFIG_RESET[i], "after writes to unused addresses");
    for (int i = 0; i < STAT_COUNT; i++) reg_expect(STAT_EVENTS + 12'(4 * i), 32'h0, "after writes to unused addresses");

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "after a write");
    reg_expect(REG_STATUS, 32'h1, "after a write");

    // Byte address bits 1:0 are ignored
    reg_expect(REG_ID | 12'h3, ID_VALUE, "read at 0x003");
    reg_write(REG_TIMEOUT | 12'h2, 32'd77);
    reg_expect(REG_TIMEOUT, 32'd77, "written at 0x012");

    // Writable bits only
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      reg_write(CONFIG_ADDR[i], 32'hFFFF_FFFF);
      reg_expect(CONFIG_ADDR[i], CONFIG_MASK[i], "all ones written");
      reg_write(CONFIG_ADDR[i], 32'hA5A5_5A5A);
      reg_expect(CONFIG_ADDR[i], 32'hA5A5_5A5A & CONFIG_MASK[i], "A5A55A5A written");
      reg_write(CONFIG_ADDR[i], CONFIG_RESET[i]);
    end

    // Indirect counter access, two sources that share a word and one in the other macro
    reg_write(REG_CNT_SOURCE, 32'h2A5);
    reg_write(REG_CNT_SUCCESS, 32'h1234_5678);
    reg_write(REG_CNT_FAILURE, 32'h9ABC_DEF0);
    reg_write(REG_CNT_SOURCE, 32'h2A7);
    reg_write(REG_CNT_SUCCESS, 32'h1);
    reg_write(REG_CNT_FAILURE, 32'h2);
    reg_write(REG_CNT_SOURCE, 32'h2A4);
    reg_write(REG_CNT_SUCCESS, 32'h3);
    reg_write(REG_CNT_FAILURE, 32'h4);
    reg_write(REG_CNT_SOURCE, 32'h2A5);
    reg_expect(REG_CNT_SUCCESS, 32'h1234_5678, "source 0x2A5");
    reg_expect(REG_CNT_FAILURE, 32'h9ABC_DEF0, "source 0x2A5");
    reg_write(REG_CNT_SOURCE, 32'h2A7);
    reg_expect(REG_CNT_SUCCESS, 32'h1, "source 0x2A7");
    reg_expect(REG_CNT_FAILURE, 32'h2, "source 0x2A7");
    reg_write(REG_CNT_SOURCE, 32'h2A4);
    reg_expect(REG_CNT_SUCCESS, 32'h3, "source 0x2A4");
    reg_expect(REG_CNT_FAILURE, 32'h4, "source 0x2A4");
    foreach (sources[i]) begin
      reg_write(REG_CNT_SOURCE, 32'(sources[i]));
      reg_write(REG_CNT_SUCCESS, 32'h0);
      reg_write(REG_CNT_FAILURE, 32'h0);
      reg_expect(REG_CNT_SUCCESS, 32'h0, "cleared");
      reg_expect(REG_CNT_FAILURE, 32'h0, "cleared");
    end
    reg_write(REG_CNT_SOURCE, 32'h0);
  endtask

  // Distinct flows with timeouts off, so every statistic and count is known
  task automatic exact_traffic(input int count);
    int expected_success[int];
    int expected_failure[int];
    longint events = 0;
    longint other = 0;
    longint refresh = 0;
    longint success = 0;
    longint failure = 0;
    longint unmatched = 0;
    logic [15:0] ts = 16'h0010;
    logic [15:0] other_types[6] = '{16'h0000, 16'h0005, 16'hFFFF, 16'h0800, 16'h8001, 16'h0100};
    context_name = "exact traffic";
    core_flows.delete();
    for (int j = 0; j < count; j++) core_flows.push_back(new_flow());

    // SYNs on both lanes at full ingress
    foreach (core_flows[j]) begin
      push_record(j % 2, flow_record(core_flows[j], TYPE_SYN, 1'b1, ts));
      events++;
    end
    wait_lanes_empty(100000, "SYNs");

    // Closes from the right and the wrong side, refreshes and other types
    foreach (core_flows[j]) begin
      int source = int'(core_flows[j].source);
      case (j % 4)
        0: begin
          push_record(j % 2, flow_record(core_flows[j], TYPE_SYN_ACK, 1'b0, ts));
          success++;
          expected_success[source] = expected_success.exists(source) ? expected_success[source] + 1 : 1;
        end
        1: begin
          push_record(j % 2, flow_record(core_flows[j], TYPE_RST, 1'b0, ts));
          failure++;
          expected_failure[source] = expected_failure.exists(source) ? expected_failure[source] + 1 : 1;
        end
        2: begin
          push_record(j % 2, flow_record(core_flows[j], TYPE_ICMP, 1'b1, ts));
          failure++;
          expected_failure[source] = expected_failure.exists(source) ? expected_failure[source] + 1 : 1;
        end
        default: begin
          push_record(j % 2, flow_record(core_flows[j], TYPE_SYN, 1'b1, ts));
          push_record((j + 1) % 2, flow_record(core_flows[j], TYPE_SYN_ACK, 1'b1, ts));
          push_record(j % 2, flow_record(core_flows[j], TYPE_RST, 1'b1, ts));
          push_record((j + 1) % 2, flow_record(core_flows[j], TYPE_ICMP, 1'b0, ts));
          refresh++;
          unmatched += 3;
          events += 3;
        end
      endcase
      events++;
    end
    foreach (other_types[i]) begin
      push_record(i % 2, flow_record(core_flows[i], other_types[i], 1'b1, ts));
      other++;
      events++;
    end
    settle(300);

    reg_expect(STAT_EVENTS, 32'(events));
    reg_expect(STAT_OTHER, 32'(other));
    reg_expect(STAT_SYN_NEW, 32'(count));
    reg_expect(STAT_SYN_REFRESH, 32'(refresh));
    reg_expect(STAT_SUCCESS, 32'(success));
    reg_expect(STAT_FAILURE, 32'(failure));
    reg_expect(STAT_TIMEOUT, 32'h0);
    reg_expect(STAT_UNMATCHED, 32'(unmatched));
    reg_expect(STAT_OVERFLOW, 32'h0);
    foreach (core_flows[j]) begin
      int source = int'(core_flows[j].source);
      logic [31:0] got_success, got_failure;
      counter_read(core_flows[j].source, got_success, got_failure);
      if (got_success != 32'(expected_success.exists(source) ? expected_success[source] : 0) ||
          got_failure != 32'(expected_failure.exists(source) ? expected_failure[source] : 0))
        fail($sformatf("source %0d counts success %0d failure %0d, expected %0d and %0d", source, got_success,
                       got_failure, expected_success.exists(source) ? expected_success[source] : 0,
                       expected_failure.exists(source) ? expected_failure[source] : 0));
    end
    foreach (alarm_log[i]) check_alarm_rule(alarm_log[i], 32'd2, 8'd128, 5'd0, "exact traffic");
    check_alarm_count("exact traffic", 0);
    check_outcomes("exact traffic");

    // Statistics clear on a write of any value
    reg_write(STAT_UNMATCHED, 32'h1234);
    reg_expect(STAT_UNMATCHED, 32'h0, "after a write");
    reg_expect(STAT_EVENTS, 32'(events), "after a write to STAT_UNMATCHED");
  endtask

  task automatic test_reset_core();
    apb_result_t result;
    flow_t first_flow [2];
    logic [15:0] ts = 16'h0020;
    real reset_time;
    int normal_waits;
    logic [31:0] success, failure;
    int pending_count;

    context_name = "power-on";
    check_reset_registers("after power-on reset");
    check_address_map();

    reg_write(REG_TIMEOUT, 32'd0);
    reg_write(REG_FAIL_MIN, 32'd2);
    reg_write(REG_REARM, 32'd0);
    exact_traffic(96);

    // rst_n alone for its minimum length in mid-traffic
    context_name = "rst_n in traffic";
    reg_write(REG_EPOCH, 32'd321);
    reg_write(REG_FAIL_MIN, 32'd9);
    reg_write(REG_RATIO, 32'd200);
    reg_write(REG_REARM, 32'd7);
    reg_write(REG_CNT_SOURCE, 32'h155);
    reg_write(REG_CNT_SUCCESS, 32'd5);
    for (int i = 0; i < 600; i++)
      push_record(i % 2, make_record((i % 5 == 0) ? TYPE_OTHER : TYPE_SYN, rand_key(), 1'(i / 2), ts));
    wait_cycles(150);
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    flush_lanes();
    stats_written = 1'b0;
    alarm_log.delete();
    first_flow[0] = new_flow();
    first_flow[1] = new_flow();
    push_record(0, flow_record(first_flow[0], TYPE_SYN, 1'b1, ts));
    push_record(1, flow_record(first_flow[1], TYPE_SYN, 1'b1, ts));
    accept_log_record.delete();
    accept_log_lane.delete();
    accept_log_cycle.delete();
    log_accepts = 1'b1;
    #(period_ns * 4.0);
    rst_n = 1'b1;
    wait_core_ready("rst_n in traffic");
    wait_lanes_empty(1000, "first records");
    log_accepts = 1'b0;
    note($sformatf("clear pass after the mid-traffic reset: %0d cycles", clear_cycles_seen));

    // Each lane takes its waiting record in the first cycle that in*_ready is high
    for (int lane = 0; lane < 2; lane++) begin
      int found = -1;
      foreach (accept_log_lane[i]) if (found < 0 && accept_log_lane[i] == lane) found = i;
      if (found < 0) fail($sformatf("lane %0d took no record after the reset", lane));
      else if (accept_log_cycle[found] != ready_rise_cycle[lane])
        fail($sformatf("lane %0d took its first record in cycle %0d, in%0d_ready rose for cycle %0d", lane,
                       accept_log_cycle[found], lane, ready_rise_cycle[lane]));
    end
    settle(200);

    // Reset values, with the two records just taken
    context_name = "after rst_n";
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h1);
    for (int i = 0; i < CONFIG_COUNT; i++) reg_expect(CONFIG_ADDR[i], CONFIG_RESET[i], "after rst_n");
    for (int i = 0; i < STAT_COUNT; i++)
      reg_expect(STAT_EVENTS + 12'(4 * i), (i == 0 || i == 2) ? 32'd2 : 32'd0, "after rst_n");
    counter_read(10'h155, success, failure);
    if (success != 0 || failure != 0) fail($sformatf("source 0x155 counts %0d and %0d after rst_n", success, failure));
    foreach (core_flows[j]) begin
      counter_read(core_flows[j].source, success, failure);
      if (success != 0 || failure != 0)
        fail($sformatf("source %0d counts %0d and %0d after rst_n", core_flows[j].source, success, failure));
    end

    // The table is empty: closes of flows left open before the reset match nothing
    pending_count = 0;
    foreach (core_flows[j]) begin
      push_record(j % 2, flow_record(core_flows[j], TYPE_SYN_ACK, 1'b0, ts));
      pending_count++;
    end
    push_record(1, flow_record(first_flow[0], TYPE_SYN_ACK, 1'b0, ts));
    push_record(0, flow_record(first_flow[1], TYPE_SYN_ACK, 1'b0, ts));
    settle(200);
    reg_expect(STAT_UNMATCHED, 32'(pending_count), "closes of flows opened before rst_n");
    reg_expect(STAT_SUCCESS, 32'd2, "closes of the first records after rst_n");
    check_alarm_count("after rst_n", 0);

    // rst_n alone at each cycle of a write and of a counter read
    reg_write(REG_FAIL_MIN, 32'd16);
    apb_access(1'b1, REG_FAIL_MIN, 32'd16, result);
    normal_waits = result.waits;
    note($sformatf("a write takes %0d wait states", normal_waits));
    for (int pos = 0; pos <= normal_waits + 2; pos++) begin
      for (int kind = 0; kind < 2; kind++) begin
        string where = $sformatf("rst_n in %s, pclk cycle %0d", choose(kind == 0, "a write", "a counter read"), pos);
        context_name = where;
        if (kind == 0) begin
          reg_write(REG_FAIL_MIN, 32'h100 + 32'(pos));
          background_access(1'b1, REG_FAIL_MIN, 32'hABC0 + 32'(pos));
        end else begin
          reg_write(REG_CNT_SOURCE, 32'h0AB);
          reg_write(REG_CNT_FAILURE, 32'd77);
          background_access(1'b0, REG_CNT_FAILURE, 32'h0);
        end
        repeat (pos) @(posedge pclk);
        #(3.1);
        reset_time = $realtime;
        rst_n = 1'b0;
        flush_lanes();
        stats_written = 1'b0;
        #(period_ns * 4.0);
        rst_n = 1'b1;
        wait_background(where);
        if (!background_result.done)
          fail("the access in flight at rst_n got no response");
        else if (kind == 1 && !background_result.error && background_result.rdata != 32'd77)
          fail($sformatf("counter read in flight at rst_n ended without error but read %0d, not 77",
                         background_result.rdata));
        poll_after_core_reset(reset_time, where);
        if (kind == 0) begin
          reg_expect(REG_FAIL_MIN, 32'd16, "after rst_n in a write");
        end else begin
          counter_read(10'h0AB, success, failure);
          if (failure != 0) fail($sformatf("source 0xAB failure count %0d after rst_n", failure));
        end
      end
    end

    // Accesses while rst_n is held low end with pslverr at once and have no effect
    context_name = "access in reset";
    @(posedge clk);
    #(period_ns * 0.3);
    reset_time = $realtime;
    rst_n = 1'b0;
    flush_lanes();
    stats_written = 1'b0;
    repeat (6) @(posedge pclk);
    for (int i = 0; i < 3; i++) begin
      apb_access(i != 1, (i == 0) ? REG_TIMEOUT : (i == 1) ? REG_ID : STAT_EVENTS, 32'd5, result);
      if (!result.done || !result.error || result.waits > ERROR_AT_ONCE_WAITS)
        fail($sformatf("access %0d in reset: done %b pslverr %b after %0d wait states", i, result.done, result.error,
                       result.waits));
    end
    while ($realtime < reset_time + 300.0 * period_ns) @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 1'b1;
    poll_after_core_reset(reset_time, "after a long rst_n");
    reg_expect(REG_TIMEOUT, 32'd1000, "written in reset");
    context_name = "";
  endtask

  // ---------------------------------------------------------------------------------------------
  // APB reset run

  logic [31:0] shadow [CONFIG_COUNT];
  longint other_sent = 0;
  logic other_traffic = 1'b0;

  always @(negedge clk) begin
    if (other_traffic && cycle % 7 == 0) begin
      logic [63:0] noise;
      noise_state = xorshift(noise_state);
    noise = noise_state;
      push_record(int'(cycle % 2), make_record(TYPE_OTHER, {2{noise}}, 1'b1, 16'h0));
      other_sent++;
    end
  end

  task automatic write_shadow(input int index, input logic [31:0] value);
    shadow[index] = value & CONFIG_MASK[index];
    reg_write(CONFIG_ADDR[index], value);
  endtask

  task automatic check_shadow(input string where);
    for (int i = 0; i < CONFIG_COUNT; i++) reg_expect(CONFIG_ADDR[i], shadow[i], where);
  endtask

  task automatic apb_reset_pulse(input int cycles);
    apb_reset_assert();
    #(PCLK_PERIOD * cycles);
    presetn = 1'b1;
  endtask

  task automatic test_reset_apb();
    apb_result_t result;
    int write_waits, read_waits;
    logic [31:0] old_value, new_value;
    real reset_time;
    localparam int FAIL_MIN_INDEX = 2;

    context_name = "setup";
    write_shadow(0, 32'd700);
    write_shadow(1, 32'd600);
    write_shadow(2, 32'h00C3_5A5A);
    write_shadow(3, 32'h9C);
    write_shadow(4, 32'h11);
    write_shadow(5, 32'h2C3);
    other_sent = 0;
    other_traffic = 1'b1;

    // presetn alone with the bus idle changes nothing in the core
    context_name = "presetn idle";
    @(posedge pclk);
    #(4.4);
    apb_reset_pulse(4);
    check_shadow("after presetn with the bus idle");

    apb_access(1'b1, REG_FAIL_MIN, shadow[FAIL_MIN_INDEX], result);
    write_waits = result.waits;
    apb_access(1'b0, REG_CNT_FAILURE, 32'h0, result);
    read_waits = result.waits;
    note($sformatf("a write takes %0d wait states, a counter read %0d", write_waits, read_waits));

    // presetn at each cycle of a write: the write takes effect whole or not at all
    for (int pos = 0; pos <= write_waits + 2; pos++) begin
      string where = $sformatf("presetn in a write, pclk cycle %0d", pos);
      context_name = where;
      old_value = 32'h1111_0000 | 32'(pos);
      new_value = ~old_value;
      write_shadow(FAIL_MIN_INDEX, old_value);
      background_access(1'b1, REG_FAIL_MIN, new_value);
      repeat (pos) @(posedge pclk);
      #(3.3);
      apb_reset_pulse(4);
      // First access in the first pclk cycle after presetn rises
      apb_access(1'b0, REG_FAIL_MIN, 32'h0, result);
      wait_background(where);
      if (!result.done || result.error)
        fail($sformatf("first access after presetn: done %b pslverr %b", result.done, result.error));
      else if (background_result.done && !background_result.error && result.rdata !== new_value)
        fail($sformatf("write completed before presetn, but FAIL_MIN reads %08h", result.rdata));
      else if (result.rdata !== old_value && result.rdata !== new_value)
        fail($sformatf("FAIL_MIN reads %08h after presetn in a write of %08h over %08h", result.rdata, new_value,
                       old_value));
      shadow[FAIL_MIN_INDEX] = result.rdata;
      note($sformatf("%s: the write %s", where, choose(result.rdata === new_value, "took effect", "had no effect")));
    end

    // presetn at each cycle of a counter write
    reg_write(REG_CNT_SOURCE, 32'h2C3);
    for (int pos = 0; pos <= write_waits + 2; pos++) begin
      string where = $sformatf("presetn in a counter write, pclk cycle %0d", pos);
      context_name = where;
      old_value = 32'h2222_0000 | 32'(pos);
      new_value = ~old_value;
      reg_write(REG_CNT_FAILURE, old_value);
      background_access(1'b1, REG_CNT_FAILURE, new_value);
      repeat (pos) @(posedge pclk);
      #(3.3);
      apb_reset_pulse(4);
      apb_access(1'b0, REG_CNT_FAILURE, 32'h0, result);
      wait_background(where);
      if (!result.done || result.error)
        fail($sformatf("first access after presetn: done %b pslverr %b", result.done, result.error));
      else if (result.rdata !== old_value && result.rdata !== new_value)
        fail($sformatf("CNT_FAILURE reads %08h after presetn in a write of %08h over %08h", result.rdata, new_value,
                       old_value));
      else
        note($sformatf("%s: the write %s", where, choose(result.rdata === new_value, "took effect", "had no effect")));
    end

    // presetn at each cycle of a counter read: no effect, and no stale data in the next access
    for (int pos = 0; pos <= read_waits + 2; pos++) begin
      string where = $sformatf("presetn in a counter read, pclk cycle %0d", pos);
      context_name = where;
      old_value = 32'h3333_0000 | 32'(pos);
      reg_write(REG_CNT_FAILURE, old_value);
      background_access(1'b0, REG_CNT_FAILURE, 32'h0);
      repeat (pos) @(posedge pclk);
      #(3.3);
      apb_reset_pulse(4);
      apb_access(1'b0, REG_ID, 32'h0, result);
      wait_background(where);
      if (!result.done || result.error || result.rdata !== ID_VALUE)
        fail($sformatf("first access after presetn read ID: done %b pslverr %b data %08h", result.done, result.error,
                       result.rdata));
      reg_expect(REG_CNT_FAILURE, old_value, "after presetn in a read");
    end
    reg_write(REG_CNT_FAILURE, 32'h0);

    // The core kept running through every presetn
    context_name = "core after presetn";
    check_shadow("after the presetn pulses");
    other_traffic = 1'b0;
    settle(200);
    reg_expect(STAT_EVENTS, 32'(other_sent), "records sent across the presetn pulses");
    reg_expect(STAT_OTHER, 32'(other_sent), "records sent across the presetn pulses");

    // Both resets together, with an access and traffic in flight
    context_name = "both resets";
    other_traffic = 1'b1;
    wait_cycles(50);
    background_access(1'b1, REG_TIMEOUT, 32'd3);
    @(posedge pclk);
    #(2.2);
    reset_time = $realtime;
    rst_n = 1'b0;
    apb_reset_assert();
    other_traffic = 1'b0;
    flush_lanes();
    stats_written = 1'b0;
    #(period_ns * 4.0);
    rst_n = 1'b1;
    #(PCLK_PERIOD * 4.0 - period_ns * 4.0);
    presetn = 1'b1;
    apb_access(1'b0, REG_ID, 32'h0, result);
    wait_background("both resets");
    if (!result.done)
      fail("first access after both resets did not complete");
    else if (!result.error && result.rdata !== ID_VALUE)
      fail($sformatf("first access after both resets read ID as %08h", result.rdata));
    poll_after_core_reset(reset_time, "both resets");
    check_reset_registers("after both resets");
    context_name = "";
  endtask


  // ---------------------------------------------------------------------------------------------
  // Random reset run

  flow_t random_pool[$];
  logic random_traffic = 1'b0;
  logic [63:0] traffic_rng_state = 64'h2545_F491_4F6C_DD1D;

  always @(negedge clk) begin
    if (random_traffic && random_pool.size() != 0 && lane_pending() < 6) begin
      logic [63:0] draw;
      traffic_rng_state = xorshift(traffic_rng_state);
      draw = traffic_rng_state;
      if (draw[7:0] < 8'd110) begin
        flow_t flow;
        logic [15:0] ts;
        logic [159:0] record;
        int pick;
        pick = int'(draw[23:8]) % random_pool.size();
        flow = random_pool[pick];
        ts = 16'(cycle >> 3);
        case (draw[26:24])
          0, 1, 2: record = flow_record(flow, TYPE_SYN, 1'b1, ts);
          3: record = flow_record(flow, TYPE_SYN_ACK, 1'b0, ts);
          4: record = flow_record(flow, TYPE_RST, 1'b0, ts);
          5: record = flow_record(flow, TYPE_ICMP, 1'b1, ts);
          6: record = flow_record(flow, TYPE_SYN_ACK, 1'b1, ts);
          default: record = flow_record(flow, TYPE_OTHER, draw[27], ts);
        endcase
        push_record(int'(draw[28]), record);
      end
    end
  end

  logic random_apb_stop = 1'b0;
  logic random_apb_running = 1'b0;
  logic random_reset_fired = 1'b0;
  int pending_index = -1;
  logic [31:0] pending_old = '0;
  logic [31:0] pending_new = '0;
  logic [9:0] spare_source = '0;
  logic [31:0] spare_success = '0;
  logic spare_pending = 1'b0;
  logic [31:0] spare_old = '0;
  logic [31:0] spare_new = '0;

  function automatic logic [31:0] legal_config(input int index);
    case (index)
      0: return 32'(rand_below(901));
      1: return 32'(50 + rand_below(451));
      2: return 32'(1 + rand_below(64));
      3: return 32'(rand_below(256));
      4: return 32'(rand_below(7));
      default: return 32'(rand_below(1024));
    endcase
  endfunction

  // Random register traffic checked against the shadow until a reset is fired
  task automatic random_apb_activity();
    apb_result_t result;
    random_apb_running = 1'b1;
    while (!random_apb_stop) begin
      int op = rand_below(10);
      int index = rand_below(CONFIG_COUNT - 1);
      logic [31:0] value = legal_config(index);
      case (op)
        0, 1: begin
          pending_index = index;
          pending_old = shadow[index];
          pending_new = value & CONFIG_MASK[index];
          apb_access(1'b1, CONFIG_ADDR[index], value, result);
          if (random_reset_fired) break;
          if (!result.done || result.error) fail($sformatf("random write of %s failed", reg_name(CONFIG_ADDR[index])));
          shadow[index] = pending_new;
          pending_index = -1;
        end
        2, 3: begin
          apb_access(1'b0, CONFIG_ADDR[index], 32'h0, result);
          if (random_reset_fired) break;
          if (!result.done || result.error || result.rdata !== shadow[index])
            fail($sformatf("random read of %s: done %b pslverr %b data %08h, expected %08h", reg_name(CONFIG_ADDR[index]),
                           result.done, result.error, result.rdata, shadow[index]));
        end
        4, 5: begin
          logic [11:0] addr = STAT_EVENTS + 12'(4 * rand_below(STAT_COUNT));
          apb_access(op == 5, addr, value, result);
          if (random_reset_fired) break;
          if (!result.done || result.error) fail($sformatf("random access of %s failed", reg_name(addr)));
        end
        6: begin
          spare_pending = 1'b1;
          spare_old = spare_success;
          spare_new = value ^ 32'h5A00_0000;
          apb_access(1'b1, REG_CNT_SUCCESS, spare_new, result);
          if (random_reset_fired) break;
          if (!result.done || result.error) fail("random counter write failed");
          spare_success = spare_new;
          spare_pending = 1'b0;
        end
        7: begin
          apb_access(1'b0, REG_CNT_SUCCESS, 32'h0, result);
          if (random_reset_fired) break;
          if (!result.done || result.error || result.rdata !== spare_success)
            fail($sformatf("random counter read: done %b pslverr %b data %08h, expected %08h", result.done,
                           result.error, result.rdata, spare_success));
        end
        8: begin
          apb_access(1'b0, REG_ID, 32'h0, result);
          if (random_reset_fired) break;
          if (!result.done || result.error || result.rdata !== ID_VALUE) fail("random read of ID failed");
        end
        default: begin
          apb_access(1'b0, REG_STATUS, 32'h0, result);
          if (random_reset_fired) break;
          if (!result.done || result.error || result.rdata[0] !== 1'b1 || result.rdata[31:12] != 0 ||
              result.rdata[7:2] != 0 || result.rdata[11:8] > 8)
            fail($sformatf("random read of STATUS: done %b pslverr %b data %08h", result.done, result.error,
                           result.rdata));
        end
      endcase
      repeat (rand_below(20)) @(posedge pclk);
    end
    random_apb_running = 1'b0;
  endtask

  task automatic test_reset_random();
    int iterations = 4;
    void'($value$plusargs("iterations=%d", iterations));
    traffic_rng_state = rand64() | 64'h1;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      int kind;
      int core_cycles;
      int apb_cycles;
      int waited;
      real reset_time;
      logic source_in_pool [1024];
      string where = $sformatf("iteration %0d", iteration);
      context_name = where;

      // Flows, a spare source that no flow uses, and random configuration
      random_pool.delete();
      foreach (source_in_pool[i]) source_in_pool[i] = 1'b0;
      for (int j = 0; j < 40; j++) begin
        flow_t flow = new_flow();
        random_pool.push_back(flow);
        source_in_pool[key_source(flow.key, 1'b0)] = 1'b1;
        source_in_pool[key_source(flow.key, 1'b1)] = 1'b1;
      end
      do spare_source = 10'(rand64()); while (source_in_pool[spare_source]);
      for (int i = 0; i < CONFIG_COUNT - 1; i++) write_shadow(i, legal_config(i));
      write_shadow(CONFIG_COUNT - 1, 32'(spare_source));
      spare_success = 32'(rand64());
      spare_pending = 1'b0;
      pending_index = -1;
      reg_write(REG_CNT_SUCCESS, spare_success);
      alarm_toggle = rand64() % 2 == 1;

      // Traffic and register activity, then a reset at a random point
      random_traffic = 1'b1;
      random_reset_fired = 1'b0;
      random_apb_stop = 1'b0;
      fork
        random_apb_activity();
      join_none
      wait_cycles(1000 + rand_below(8000));
      kind = rand_below(3);
      core_cycles = 4 + rand_below(6);
      apb_cycles = 4 + rand_below(4);
      #(period_ns * real'(rand_below(1000)) / 1000.0);
      note($sformatf("%s: %s low at %0.3f ns for %0d cycles", where,
                     choose(kind == 0, "rst_n", choose(kind == 1, "presetn", "rst_n and presetn")), $realtime,
                     (kind == 1) ? apb_cycles : core_cycles));
      random_reset_fired = 1'b1;
      reset_time = $realtime;
      if (kind != 1) begin
        rst_n = 1'b0;
        random_traffic = 1'b0;
        flush_lanes();
        stats_written = 1'b0;
        alarm_toggle = 1'b0;
        alarm_log.delete();
      end
      if (kind != 0) apb_reset_assert();
      if (kind == 0) begin
        #(period_ns * core_cycles);
        rst_n = 1'b1;
      end else if (kind == 1) begin
        #(PCLK_PERIOD * apb_cycles);
        presetn = 1'b1;
      end else begin
        #(period_ns * core_cycles);
        rst_n = 1'b1;
        #(PCLK_PERIOD * apb_cycles - period_ns * core_cycles);
        presetn = 1'b1;
      end
      random_apb_stop = 1'b1;
      waited = 0;
      while (random_apb_running && waited < 1000) begin
        @(posedge pclk);
        waited++;
      end
      if (random_apb_running) fail("register activity did not stop after the reset");

      if (kind != 1) begin
        // Core reset: reset values, empty table and cleared counters
        logic [31:0] success, failure;
        poll_after_core_reset(reset_time, {where, " core reset"});
        check_reset_registers({where, " after reset"});
        counter_read(spare_source, success, failure);
        if (success != 0 || failure != 0)
          fail($sformatf("spare source %0d counts %0d and %0d after rst_n", spare_source, success, failure));
        foreach (random_pool[j]) begin
          counter_read(random_pool[j].source, success, failure);
          if (success != 0 || failure != 0)
            fail($sformatf("source %0d counts %0d and %0d after rst_n", random_pool[j].source, success, failure));
        end
        foreach (random_pool[j]) begin
          push_record(0, make_record(TYPE_SYN_ACK, random_pool[j].key, 1'b0, 16'h0));
          push_record(1, make_record(TYPE_SYN_ACK, random_pool[j].key, 1'b1, 16'h0));
        end
        settle(300);
        reg_expect(STAT_UNMATCHED, 32'(2 * random_pool.size()), {where, " closes after rst_n"});
        reg_expect(STAT_SUCCESS, 32'h0, {where, " closes after rst_n"});
        reg_expect(STAT_FAILURE, 32'h0, {where, " closes after rst_n"});
        foreach (alarm_log[i]) fail($sformatf("alarm %s after rst_n with nothing to alarm", alarm_fields(alarm_log[i])));
      end else begin
        // presetn alone: the core kept its registers, and a write in flight took effect whole or not at all
        logic [31:0] value;
        for (int i = 0; i < CONFIG_COUNT; i++) begin
          reg_read(CONFIG_ADDR[i], value);
          if (i == pending_index) begin
            if (value !== pending_old && value !== pending_new)
              fail($sformatf("%s reads %08h after presetn in its write of %08h over %08h", reg_name(CONFIG_ADDR[i]),
                             value, pending_new, pending_old));
            shadow[i] = value;
          end else if (value !== shadow[i]) begin
            fail($sformatf("%s reads %08h after presetn alone, expected %08h", reg_name(CONFIG_ADDR[i]), value,
                           shadow[i]));
          end
        end
        reg_read(REG_CNT_SUCCESS, value);
        if (spare_pending ? (value !== spare_old && value !== spare_new) : (value !== spare_success))
          fail($sformatf("spare source success count %08h after presetn, expected %08h%s", value, spare_success,
                         choose(spare_pending, $sformatf(" or %08h", spare_new), "")));
        random_traffic = 1'b0;
        alarm_toggle = 1'b0;
        settle(300);
      end
    end
    context_name = "";
  endtask

  // ---------------------------------------------------------------------------------------------
  // Alarm queue run

  task automatic test_alarm_hold();
    flow_t flows[$];
    logic source_taken [1024];
    logic [15:0] ts = 16'h0500;
    logic [11:0] now_value = 12'h050;
    logic [31:0] success, failure;

    context_name = "setup";
    reg_write(REG_TIMEOUT, 32'd0);
    reg_write(REG_FAIL_MIN, 32'd1);
    reg_write(REG_RATIO, 32'd0);
    reg_write(REG_REARM, 32'd0);
    foreach (source_taken[i]) source_taken[i] = 1'b0;
    while (flows.size() < 70) begin
      flow_t flow = new_flow();
      if (!source_taken[flow.source]) begin
        source_taken[flow.source] = 1'b1;
        flows.push_back(flow);
      end
    end
    for (int i = 0; i < 44; i++) pace_record(i % 2, flow_record(flows[i], TYPE_SYN, 1'b1, ts));
    wait_paced("SYNs");

    // Every failure alarms; with alarm_ready low four queue and the rest drop
    context_name = "alarm_ready low";
    alarm_ready_level = 1'b0;
    wait_cycles(4);
    ready_must_hold = 1'b1;
    for (int i = 0; i < 44; i++) pace_record(i % 2, flow_record(flows[i], TYPE_RST, 1'b0, ts));
    wait_paced("RSTs");
    settle(300);
    if (alarm_valid !== 1'b1) fail("alarm_valid low with alarms queued");
    reg_expect(STAT_SYN_NEW, 32'd44);
    reg_expect(STAT_FAILURE, 32'd44);
    reg_expect(STAT_ALARMS, 32'd4);
    reg_expect(STAT_ALARM_DROPS, 32'd40);
    for (int i = 0; i < 44; i++) begin
      counter_read(flows[i].source, success, failure);
      if (success != 0 || failure != 1)
        fail($sformatf("source %0d counts %0d and %0d with alarm_ready low, expected 0 and 1", flows[i].source, success,
                       failure));
    end
    ready_must_hold = 1'b0;
    if (alarm_log.size() != 0) fail($sformatf("%0d alarms taken while alarm_ready was low", alarm_log.size()));

    // The queued alarms come out in order
    context_name = "alarm_ready high";
    alarm_ready_level = 1'b1;
    wait_cycles(50);
    if (alarm_log.size() != 4) fail($sformatf("%0d alarms came out of the queue, expected 4", alarm_log.size()));
    for (int i = 0; i < 4 && i < alarm_log.size(); i++) begin
      logic [63:0] expected = {flows[i].source, now_value, 21'd0, 21'd1};
      if (alarm_log[i] !== expected)
        fail($sformatf("queued alarm %0d is %s, expected %s", i, alarm_fields(alarm_log[i]), alarm_fields(expected)));
    end

    // A new alarm after the queue drained
    pace_record(0, flow_record(flows[44], TYPE_SYN, 1'b1, ts));
    pace_record(1, flow_record(flows[44], TYPE_RST, 1'b0, ts));
    wait_paced("fifth alarm");
    wait_cycles(100);
    if (alarm_log.size() != 5)
      fail($sformatf("%0d alarms after one more failure, expected 5", alarm_log.size()));
    else if (alarm_log[4] !== {flows[44].source, now_value, 21'd0, 21'd1})
      fail($sformatf("fifth alarm is %s", alarm_fields(alarm_log[4])));

    // Random back-pressure loses and repeats nothing
    context_name = "alarm_ready toggling";
    alarm_toggle = 1'b1;
    for (int i = 45; i < 70; i++) begin
      pace_record(i % 2, flow_record(flows[i], TYPE_SYN, 1'b1, ts));
      pace_record((i + 1) % 2, flow_record(flows[i], TYPE_RST, 1'b0, ts));
    end
    wait_paced("toggling");
    settle(300);
    alarm_toggle = 1'b0;
    wait_cycles(20);
    if (alarm_log.size() != 30) fail($sformatf("%0d alarms in all, expected 30", alarm_log.size()));
    for (int i = 5; i < 30 && i < alarm_log.size(); i++) begin
      logic [63:0] expected = {flows[40 + i].source, now_value, 21'd0, 21'd1};
      if (alarm_log[i] !== expected)
        fail($sformatf("alarm %0d is %s, expected %s", i, alarm_fields(alarm_log[i]), alarm_fields(expected)));
    end
    reg_expect(STAT_ALARMS, 32'd30);
    reg_expect(STAT_ALARM_DROPS, 32'd40);
    context_name = "";
  endtask


  // ---------------------------------------------------------------------------------------------
  // Workload run

  logic [255:0] key_lines [0:KEYS_MAX-1];
  longint mark_count [2] = '{0, 0};
  longint mark_cycle [2] = '{0, 0};

  always @(posedge clk) begin
    for (int i = 0; i < 2; i++)
      if (mark_count[i] != 0 && accepted_total == mark_count[i] && mark_cycle[i] == 0) mark_cycle[i] = last_accept_cycle;
  end

  logic workload_polling = 1'b0;
  int status_polls = 0;
  int status_chain_seen = 0;
  int status_stash_seen = 0;

  task automatic workload_poller();
    logic [31:0] status;
    while (workload_polling) begin
      wait_cycles(3000);
      if (!workload_polling) break;
      reg_read(REG_STATUS, status);
      status_polls++;
      if (status[1]) status_chain_seen++;
      if (status[11:8] != 0) status_stash_seen++;
      if (status[0] !== 1'b1 || status[31:12] != 0 || status[7:2] != 0 || status[11:8] > 8)
        fail($sformatf("STATUS reads %08h in traffic", status));
      check_outcomes("workload poll");
    end
  endtask

  task automatic test_workload();
    int records = 20000;
    int key_count = 0;
    logic key_from_low [KEYS_MAX];
    logic key_synced [KEYS_MAX];
    logic source_used [1024];
    int recent[$];
    int burst_queue[$];
    int burst_number = 0;
    logic [47:0] client_addr [24];
    logic [127:0] fresh_key[$];
    logic fresh_from_low[$];
    logic fresh_open[$];
    int due[];
    logic [1:0] due_kind[];
    longint syn_sent = 0;
    longint close_sent = 0;
    longint other_sent_here = 0;
    longint first_accept;
    logic [31:0] stat [STAT_COUNT];
    longint success_sum = 0;
    longint failure_sum = 0;
    real mpps;

    void'($value$plusargs("records=%d", records));
    context_name = "keys";
    for (int i = 0; i < KEYS_MAX; i++) key_lines[i] = '0;
    $readmemh("tests/cases/keys.hex", key_lines);
    while (key_count < KEYS_MAX && key_lines[key_count] != 0) key_count++;
    if (key_count < 16) begin
      fail($sformatf("tests/cases/keys.hex is missing or holds only %0d keys", key_count));
      return;
    end

    // The bench's own hashes must agree with the file's
    for (int j = 0; j < key_count; j++) begin
      logic [127:0] key = key_lines[j][127:0];
      hashes_t h = hash_record(make_record(TYPE_SYN, key, 1'b1, 16'h0));
      if (!key_is_ordered(key) || h.key !== key)
        fail($sformatf("key %0d %032h is not an ordered key", j, key));
      if (h.i0 !== key_lines[j][137:128] || h.i1 !== key_lines[j][147:138])
        fail($sformatf("key %0d: buckets %0d and %0d, the file gives %0d and %0d", j, h.i0, h.i1, key_lines[j][137:128],
                       key_lines[j][147:138]));
      key_from_low[j] = key_lines[j][168];
      if (key_source(key, key_from_low[j]) !== key_lines[j][157:148])
        fail($sformatf("key %0d: initiator's source bucket %0d, the file gives %0d", j, key_source(key, key_from_low[j]),
                       key_lines[j][157:148]));
      key_synced[j] = 1'b0;
    end
    note($sformatf("%0d keys from tests/cases/keys.hex", key_count));
    foreach (source_used[i]) source_used[i] = 1'b0;

    // Short timeout and epoch, so that the sweep closes entries while traffic runs
    context_name = "traffic";
    reg_write(REG_TIMEOUT, 32'd60);
    reg_write(REG_EPOCH, 32'd120);
    for (int i = 0; i < 24; i++) client_addr[i] = 48'(rand64());
    due = new[records + 4000];
    due_kind = new[records + 4000];
    foreach (due[i]) due[i] = -1;

    // Keys from the file share bucket pairs, and every 600 records one group opens all its keys at once.
    // Fresh keys come from a few clients and each opens once.
    for (int i = 0; i < records; i++) begin
      logic [15:0] ts = 16'(32'h100 + i / 4);
      logic [159:0] record;
      logic [127:0] key;
      logic from_low;
      int id;
      int draw;
      if (due[i] >= 0) begin
        id = due[i];
        key = (id < KEYS_MAX) ? key_lines[id][127:0] : fresh_key[id - KEYS_MAX];
        from_low = (id < KEYS_MAX) ? key_from_low[id] : fresh_from_low[id - KEYS_MAX];
        case (due_kind[i])
          0: record = make_record(TYPE_SYN_ACK, key, !from_low, ts);
          1: record = make_record(TYPE_RST, key, !from_low, ts);
          default: record = make_record(TYPE_ICMP, key, from_low, ts);
        endcase
        if (id >= KEYS_MAX) fresh_open[id - KEYS_MAX] = 1'b0;
        close_sent++;
      end else begin
        draw = rand_below(100);
        if (i % 600 == 0) begin
          int group = (burst_number % 3 == 0) ? 33 : 1 + (burst_number - burst_number / 3 - 1) % 32;
          for (int j = 0; j < key_count; j++) if (key_lines[j][167:160] == 8'(group)) burst_queue.push_back(j);
          burst_number++;
        end
        if (burst_queue.size() != 0 || draw < 60 || (draw < 78 && recent.size() == 0)) begin
          if (burst_queue.size() != 0 || rand_below(100) < 30) begin
            id = (burst_queue.size() != 0) ? burst_queue.pop_front() : rand_below(key_count);
            key_synced[id] = 1'b1;
            key = key_lines[id][127:0];
            from_low = key_from_low[id];
          end else begin
            logic [63:0] client = {client_addr[rand_below(24)], 16'(rand64())};
            logic [63:0] server = rand64();
            from_low = client < server;
            key = from_low ? {client[63:16], server[63:16], client[15:0], server[15:0]}
                           : {server[63:16], client[63:16], server[15:0], client[15:0]};
            id = KEYS_MAX + fresh_key.size();
            fresh_key.push_back(key);
            fresh_from_low.push_back(from_low);
            fresh_open.push_back(1'b1);
          end
          record = make_record(TYPE_SYN, key, from_low, ts);
          source_used[key_source(key, from_low)] = 1'b1;
          syn_sent++;
          recent.push_back(id);
          if (recent.size() > 64) void'(recent.pop_front());
          if (rand_below(100) < 65) begin
            int slot = i + 3 + rand_below(3000);
            while (due[slot] >= 0) slot++;
            due[slot] = id;
            due_kind[slot] = 2'(rand_below(3));
          end
        end else if (draw < 78) begin
          id = recent[rand_below(recent.size())];
          key = (id < KEYS_MAX) ? key_lines[id][127:0] : fresh_key[id - KEYS_MAX];
          from_low = (id < KEYS_MAX) ? key_from_low[id] : fresh_from_low[id - KEYS_MAX];
          if (draw < 66) begin
            record = make_record(TYPE_SYN, key, from_low, ts);
            if (id >= KEYS_MAX) fresh_open[id - KEYS_MAX] = 1'b1;
            syn_sent++;
          end else begin
            case (rand_below(3))
              0: record = make_record(TYPE_SYN_ACK, key, from_low, ts);
              1: record = make_record(TYPE_RST, key, from_low, ts);
              default: record = make_record(TYPE_ICMP, key, !from_low, ts);
            endcase
            close_sent++;
          end
        end else if (draw < 90) begin
          record = make_record(TYPE_SYN_ACK, rand_key(), rand64() % 2 == 1, ts);
          close_sent++;
        end else begin
          record = make_record(16'h0005 + 16'(draw), rand_key(), 1'b1, ts);
          other_sent_here++;
        end
      end
      pace_record(i % 2, record);
    end
    note($sformatf("%0d fresh keys", fresh_key.size()));

    // Rated load: one record every three cycles, alternating lanes, and ready never low
    first_accept = accepted_total;
    mark_count[0] = first_accept + 1000;
    mark_count[1] = first_accept + longint'(records) - 1000;
    mark_cycle = '{0, 0};
    paced_interval = 3;
    ready_must_hold = 1'b1;
    workload_polling = 1'b1;
    fork
      workload_poller();
    join_none
    wait_paced("workload");

    // Drain: SYN-ACKs from both sides of every file key that saw a SYN, and from the responder of every
    // fresh key that may still be open, close whatever is left
    context_name = "drain";
    for (int j = 0; j < key_count; j++) begin
      if (key_synced[j]) begin
        logic [15:0] ts = 16'(32'h100 + records / 4);
        pace_record(0, make_record(TYPE_SYN_ACK, key_lines[j][127:0], 1'b1, ts));
        pace_record(1, make_record(TYPE_SYN_ACK, key_lines[j][127:0], 1'b0, ts));
        close_sent += 2;
      end
    end
    foreach (fresh_key[j]) begin
      if (fresh_open[j]) begin
        pace_record(j % 2, make_record(TYPE_SYN_ACK, fresh_key[j], !fresh_from_low[j], 16'(32'h100 + records / 4)));
        close_sent++;
      end
    end
    wait_paced("drain");
    workload_polling = 1'b0;
    settle(2000);
    ready_must_hold = 1'b0;

    // Throughput over the measured window
    if (mark_cycle[0] == 0 || mark_cycle[1] <= mark_cycle[0]) begin
      fail("throughput window not reached");
    end else begin
      mpps = real'(mark_count[1] - mark_count[0]) / (real'(mark_cycle[1] - mark_cycle[0]) * period_ns) * 1000.0;
      note($sformatf("%0d records accepted in %0d cycles at %0.3f ns", mark_count[1] - mark_count[0],
                     mark_cycle[1] - mark_cycle[0], period_ns));
      $display("FIGURE throughput_mpps %0.3f", mpps);
    end

    // Conservation from the statistics
    context_name = "conservation";
    for (int i = 0; i < STAT_COUNT; i++) reg_read(STAT_EVENTS + 12'(4 * i), stat[i]);
    note($sformatf("SYN %0d: new %0d, refresh %0d, overflow %0d", syn_sent, stat[2], stat[3], stat[8]));
    note($sformatf("closes %0d: success %0d, failure %0d, unmatched %0d; timeouts %0d", close_sent, stat[4], stat[5],
                   stat[7], stat[6]));
    note($sformatf("chains to the stash %0d, background drops %0d, sweep passes %0d, late %0d, skips %0d",
                   stat[9], stat[10], stat[11], stat[12], stat[13]));
    note($sformatf("alarms %0d, dropped %0d; STATUS polls %0d, with a chain %0d, with stash entries %0d", stat[14],
                   stat[15], status_polls, status_chain_seen, status_stash_seen));
    if (longint'(stat[0]) != accepted_total)
      fail($sformatf("STAT_EVENTS %0d, but %0d records were accepted", stat[0], accepted_total));
    if (longint'(stat[1]) != other_sent_here)
      fail($sformatf("STAT_OTHER %0d, but %0d records of other types were sent", stat[1], other_sent_here));
    if (longint'(stat[2]) + longint'(stat[3]) + longint'(stat[8]) != syn_sent)
      fail($sformatf("SYN_NEW %0d + SYN_REFRESH %0d + OVERFLOW %0d differs from %0d SYNs", stat[2], stat[3], stat[8],
                     syn_sent));
    if (longint'(stat[4]) + longint'(stat[5]) + longint'(stat[7]) != close_sent)
      fail($sformatf("SUCCESS %0d + FAILURE %0d + UNMATCHED %0d differs from %0d close records", stat[4], stat[5],
                     stat[7], close_sent));
    if (longint'(stat[4]) + longint'(stat[5]) + longint'(stat[6]) != longint'(stat[2]))
      fail($sformatf("after the drain SUCCESS %0d + FAILURE %0d + TIMEOUT %0d differs from SYN_NEW %0d", stat[4],
                     stat[5], stat[6], stat[2]));
    if (stat[6] == 0) fail("no entry timed out, so the sweep was not exercised");
    if (stat[11] == 0) fail("no sweep pass completed");
    if (stat[9] == 0 && status_chain_seen == 0 && status_stash_seen == 0)
      fail("no displacement was seen, so the workload does not exercise it");
    if (stat[15] != 0) fail($sformatf("%0d alarms dropped with alarm_ready high", stat[15]));
    reg_expect(REG_STATUS, 32'h1, "after the drain");

    // Counts over all sources add up to the outcome statistics
    for (int source = 0; source < 1024; source++) begin
      if (source_used[source]) begin
        logic [31:0] success, failure;
        counter_read(10'(source), success, failure);
        success_sum += longint'(success);
        failure_sum += longint'(failure);
      end
    end
    if (success_sum != longint'(stat[4]))
      fail($sformatf("success counts add up to %0d, STAT_SUCCESS is %0d", success_sum, stat[4]));
    if (failure_sum != longint'(stat[5]) + longint'(stat[6]))
      fail($sformatf("failure counts add up to %0d, STAT_FAILURE + STAT_TIMEOUT is %0d", failure_sum,
                     longint'(stat[5]) + longint'(stat[6])));
    foreach (alarm_log[i]) check_alarm_rule(alarm_log[i], 32'd16, 8'd128, 5'd4, "workload");
    check_alarm_count("workload", 0);
    context_name = "";
  endtask

  // ---------------------------------------------------------------------------------------------
  // Sweep skip, after the timeout case

  localparam int PASS_CYCLES_MAX = 18400;

  task automatic wait_sweep_passes(input logic [31:0] passes, input string what);
    logic [31:0] value;
    int waited = 0;
    reg_read(STAT_SWEEP_PASSES, value);
    while (value < passes && waited < PASS_CYCLES_MAX + 2000) begin
      wait_cycles(500);
      waited += 500;
      reg_read(STAT_SWEEP_PASSES, value);
    end
    if (value != passes)
      fail($sformatf("%s: STAT_SWEEP_PASSES %0d after %0d cycles, expected %0d", what, value, waited, passes));
  endtask

  task automatic test_sweep_skip();
    flow_t flow;
    flow_t neighbour;
    hashes_t h;
    hashes_t neighbour_hashes;
    logic [15:0] jump_ts = 16'(600 << 4);
    logic [15:0] later_ts = 16'(1100 << 4);
    logic [31:0] success, failure, late, passes;

    context_name = "sweep skip";
    core_reset();
    reg_write(REG_TIMEOUT, 32'd50);

    // Way-0 bucket 0 is the first visit of every pass
    do begin
      flow = new_flow();
      h = hash_record(flow_record(flow, TYPE_SYN, 1'b1, 16'h0));
    end while (h.i0 != 10'd0);
    push_record(0, flow_record(flow, TYPE_SYN, 1'b1, 16'h0000));
    wait_lanes_empty(1000, "SYN");

    // The first pass runs from the end of the clear pass, on time, and none follows while now stays at 0
    wait_sweep_passes(1, "first pass");
    reg_expect(STAT_SWEEP_LATE, 32'd0, "first pass");

    // Now moves past EPOCH, so a pass starts and finds the entry stale in its first visit. Records of
    // another type on the same key keep cancelling that visit until it is skipped.
    for (int i = 0; i < 64; i++) push_record(i % 2, flow_record(flow, TYPE_OTHER, 1'b1, jump_ts));
    wait_lanes_empty(1000, "record stream");
    wait_sweep_passes(2, "pass with a skip");
    reg_expect(STAT_SWEEP_SKIPS, 32'd1, "pass with a skip");
    reg_expect(STAT_BG_DROPS, 32'd8, "pass with a skip");
    reg_expect(STAT_SWEEP_LATE, 32'd0, "pass with a skip");
    reg_expect(STAT_TIMEOUT, 32'd0, "pass with a skip");

    // No check reaches the skipped entry before now moves again, so its close is a success
    push_record(1, flow_record(flow, TYPE_SYN_ACK, 1'b0, jump_ts));
    settle(300);
    reg_expect(STAT_SUCCESS, 32'd1, "close after the skip");
    reg_expect(STAT_UNMATCHED, 32'd0, "close after the skip");
    reg_expect(STAT_TIMEOUT, 32'd0, "close after the skip");
    counter_read(flow.source, success, failure);
    if (success != 1 || failure != 0)
      fail($sformatf("source %0d counts %0d and %0d after the close, expected 1 and 0", flow.source, success, failure));

    // A visit of way-0 bucket 0 touches that bucket alone, so records on way-1 bucket 0 never cancel it.
    // The third pass starts when now reaches 1,100 and finds the new entry stale in its first visit.
    do begin
      flow = new_flow();
      h = hash_record(flow_record(flow, TYPE_SYN, 1'b1, 16'h0));
    end while (h.i0 != 10'd0);
    do begin
      neighbour = new_flow();
      neighbour_hashes = hash_record(flow_record(neighbour, TYPE_SYN, 1'b1, 16'h0));
    end while (neighbour_hashes.i1 != 10'd0 || neighbour_hashes.i0 == 10'd0);
    push_record(0, flow_record(flow, TYPE_SYN, 1'b1, jump_ts));
    wait_lanes_empty(1000, "second SYN");
    for (int i = 0; i < 64; i++) push_record(i % 2, flow_record(neighbour, TYPE_OTHER, 1'b1, later_ts));
    wait_lanes_empty(1000, "way-1 record stream");
    wait_sweep_passes(3, "pass beside the way-1 stream");
    reg_expect(STAT_SWEEP_SKIPS, 32'd1, "pass beside the way-1 stream");
    reg_expect(STAT_BG_DROPS, 32'd8, "pass beside the way-1 stream");
    reg_expect(STAT_TIMEOUT, 32'd1, "pass beside the way-1 stream");
    push_record(1, flow_record(flow, TYPE_SYN_ACK, 1'b0, later_ts));
    settle(300);
    reg_expect(STAT_UNMATCHED, 32'd1, "close after the timeout");
    reg_expect(STAT_SUCCESS, 32'd1, "close after the timeout");

    // With EPOCH 0 the next pass starts at once and is late, and a late pass is also a completed one
    reg_write(REG_EPOCH, 32'd0);
    wait_sweep_passes(4, "pass with EPOCH 0");
    reg_read(STAT_SWEEP_LATE, late);
    reg_read(STAT_SWEEP_PASSES, passes);
    if (late < 1 || late > passes)
      fail($sformatf("STAT_SWEEP_LATE %0d with STAT_SWEEP_PASSES %0d after a pass with EPOCH 0", late, passes));
    context_name = "";
  endtask

  // ---------------------------------------------------------------------------------------------
  // Full ingress run

  logic full_ingress = 1'b0;
  longint burst_syns = 0;
  longint burst_acks = 0;
  longint burst_others = 0;
  logic burst_measure = 1'b0;
  int burst_run [2] = '{0, 0};
  logic burst_run_done [2] = '{1'b0, 1'b0};

  always @(negedge clk) begin
    if (full_ingress) begin
      while (lane0_queue.size() < 2) begin
        push_record(0, make_record(TYPE_SYN, rand_key(), 1'b1, 16'h0010));
        burst_syns++;
      end
      while (lane1_queue.size() < 2) begin
        if (burst_close_keys.size() != 0) begin
          push_record(1, make_record(TYPE_SYN_ACK, burst_close_keys.pop_front(), burst_close_from_low.pop_front(),
                                     16'h0010));
          burst_acks++;
        end else begin
          push_record(1, make_record(TYPE_OTHER, rand_key(), 1'b1, 16'h0010));
          burst_others++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (burst_measure) begin
      logic [1:0] valid_now;
      logic [1:0] ready_now;
      valid_now = {in1_valid, in0_valid};
      ready_now = {in1_ready, in0_ready};
      for (int lane = 0; lane < 2; lane++) begin
        if (!burst_run_done[lane] && valid_now[lane]) begin
          if (ready_now[lane] === 1'b1) burst_run[lane]++;
          else if (burst_run[lane] > 0) burst_run_done[lane] = 1'b1;
        end
      end
    end
  end

  task automatic test_burst();
    int fifo_depth = 0;
    longint start_count;
    longint window_count;
    longint trials = 0;
    longint trial_syns = 0;
    longint start_total;
    int window = 3000;

    if (!$value$plusargs("fifo_depth=%d", fifo_depth) || fifo_depth < 1) begin
      fail("the burst run needs +fifo_depth=N, the design's FIFO_DEPTH");
      return;
    end
    context_name = "setup";
    reg_write(REG_TIMEOUT, 32'd0);
    start_total = accepted_total;
    settle(100);

    // From empty FIFOs, both lanes offered every cycle
    context_name = "burst";
    burst_close_enable = 1'b1;
    burst_run = '{0, 0};
    burst_run_done = '{1'b0, 1'b0};
    @(negedge clk);
    burst_measure = 1'b1;
    full_ingress = 1'b1;
    wait_cycles(300);
    burst_measure = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      note($sformatf("lane %0d took %0d records at one per cycle from idle", lane, burst_run[lane]));
      if (!burst_run_done[lane]) fail($sformatf("lane %0d never pushed back at full ingress", lane));
      if (burst_run[lane] < fifo_depth)
        fail($sformatf("lane %0d took a burst of %0d records, less than FIFO_DEPTH %0d", lane, burst_run[lane],
                       fifo_depth));
    end

    // Sustained accept rate at full ingress
    context_name = "sustained";
    start_count = accepted_total;
    wait_cycles(window);
    window_count = accepted_total - start_count;
    note($sformatf("full ingress: %0d records in %0d cycles, %0.3f Mpps at %0.3f ns", window_count, window,
                   real'(window_count) / (real'(window) * period_ns) * 1000.0, period_ns));
    if (window_count < longint'(window / 3 - 2) || window_count > longint'(window / 3 + 2))
      fail($sformatf("full ingress took %0d records in %0d cycles, expected one every three cycles", window_count,
                     window));
    full_ingress = 1'b0;
    @(negedge clk);
    burst_close_enable = 1'b0;
    wait_lanes_empty(10000, "full ingress");
    while (burst_close_keys.size() != 0) begin
      push_record(1, make_record(TYPE_SYN_ACK, burst_close_keys.pop_front(), burst_close_from_low.pop_front(), 16'h0010));
      burst_acks++;
    end
    settle(200);

    // A SYN-ACK taken on one lane in the cycle after its SYN on the other, behind a burst
    context_name = "order";
    for (int length = 1; length <= 12; length++) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic [127:0] last_key;
        for (int i = 0; i < length; i++) begin
          last_key = rand_key();
          push_record(lane, make_record(TYPE_SYN, last_key, 1'b1, 16'h0010));
        end
        watch_record = make_record(TYPE_SYN, last_key, 1'b1, 16'h0010);
        watch_close = make_record(TYPE_SYN_ACK, last_key, 1'b0, 16'h0010);
        watch_on = 1'b1;
        wait_lanes_empty(1000, "order burst");
        if (watch_on) fail("the watched SYN was never taken");
        watch_on = 1'b0;
        trial_syns += longint'(length);
        trials++;
        wait_cycles(40);
      end
    end
    settle(200);

    context_name = "statistics";
    reg_expect(STAT_EVENTS, 32'(accepted_total - start_total));
    reg_expect(STAT_OTHER, 32'(burst_others));
    reg_expect(STAT_SYN_NEW, 32'(burst_syns + trial_syns));
    reg_expect(STAT_SUCCESS, 32'(burst_acks + trials));
    reg_expect(STAT_UNMATCHED, 32'h0);
    reg_expect(STAT_OVERFLOW, 32'h0);
    context_name = "";
  endtask

  // ---------------------------------------------------------------------------------------------
  // Park of the entry in flight

  localparam int MAX_CHAIN = 8;
  localparam int STALL_RECORDS = 8000;
  localparam int STALL_RELEASE_LIMIT = 600;

  // Cycles from taking the SYN that starts a chain to STATUS.CHAIN low, whatever records arrive. The SYN
  // issues within two frames and decides in T3 one frame later, the operation under way then ends within
  // three frames, the MAX_CHAIN steps and the park issue three frames apart, and STATUS is registered.
  localparam int PARK_BOUND = 3 * (2 + 1 + 3 + 3 * (MAX_CHAIN + 1)) + 1;

  logic [127:0] group_keys[$];
  logic group_from_low[$];

  // Keys of one group of the key file
  task automatic load_group(input int group);
    int key_count = 0;
    for (int i = 0; i < KEYS_MAX; i++) key_lines[i] = '0;
    $readmemh("tests/cases/keys.hex", key_lines);
    while (key_count < KEYS_MAX && key_lines[key_count] != 0) key_count++;
    group_keys.delete();
    group_from_low.delete();
    for (int j = 0; j < key_count; j++) begin
      if (key_lines[j][167:160] == 8'(group)) begin
        group_keys.push_back(key_lines[j][127:0]);
        group_from_low.push_back(key_lines[j][168]);
      end
    end
  endtask

  function automatic logic [159:0] group_record(input int index, input logic [15:0] kind, input logic [15:0] ts);
    logic from_initiator = kind == TYPE_SYN || kind == TYPE_ICMP || kind == TYPE_OTHER;
    return make_record(kind, group_keys[index], from_initiator ? group_from_low[index] : !group_from_low[index], ts);
  endfunction

  // STATUS read by a process of its own, with a gap between reads
  logic status_polling = 1'b0;
  logic status_poller_done = 1'b1;
  int status_poll_gap = 200;
  longint status_poll_start[$];
  longint status_poll_end[$];
  logic [31:0] status_poll_value[$];

  task automatic status_poller();
    logic [31:0] status;
    longint started;
    while (status_polling) begin
      started = cycle;
      reg_read(REG_STATUS, status);
      status_poll_start.push_back(started);
      status_poll_end.push_back(cycle);
      status_poll_value.push_back(status);

      // Back to back still leaves the bus free at one pclk edge, where an access of the test takes it first
      if (status_poll_gap > 0) wait_cycles(status_poll_gap);
      @(posedge pclk);
      #(APB_SKEW / 2.0);
    end
    status_poller_done = 1'b1;
  endtask

  task automatic start_status_polls(input int gap);
    status_poll_start.delete();
    status_poll_end.delete();
    status_poll_value.delete();
    status_poll_gap = gap;
    status_polling = 1'b1;
    status_poller_done = 1'b0;
    fork
      status_poller();
    join_none
  endtask

  task automatic stop_status_polls();
    status_polling = 1'b0;
    wait (status_poller_done);
  endtask

  // Five keys of one pair start a chain that bounces MAX_CHAIN times. Records of another type on the
  // same pair at the rated load then touch the entry in flight in every frame, so every chain step is
  // cancelled. The park that follows has no bucket, so it completes at once and the sweep goes on.
  task automatic test_park_stall();
    logic [31:0] drops_before, drops_after, passes_before, passes_after, stash, status, value;
    logic [159:0] fifth;
    longint stream_start, stream_end, chain_taken, last_chain, released;
    int stream_polls, held_polls;

    context_name = "park under load";
    core_reset();
    load_group(1);
    if (group_keys.size() != 5) begin
      fail($sformatf("tests/cases/keys.hex holds %0d keys in group 1, expected 5", group_keys.size()));
      return;
    end
    reg_write(REG_TIMEOUT, 32'd0);
    reg_write(REG_EPOCH, 32'd0);
    for (int j = 0; j < 4; j++) push_record(0, group_record(j, TYPE_SYN, 16'h0010));
    settle(300);
    wait_sweep_passes_any("passes before the stream");
    reg_read(STAT_BG_DROPS, drops_before);

    // The fifth SYN, then the stream at one record every three cycles, with STATUS read back to back
    start_status_polls(0);
    reg_read(STAT_SWEEP_PASSES, passes_before);
    fifth = group_record(4, TYPE_SYN, 16'h0010);
    taken_watch_record = fifth;
    taken_watch_cycle = -1;
    taken_watch_on = 1'b1;
    paced_interval = 3;
    pace_record(0, fifth);
    for (int i = 0; i < STALL_RECORDS; i++)
      pace_record(1 - i % 2, make_record(TYPE_OTHER, group_keys[i % 5], 1'b1, 16'h0010));
    stream_start = cycle;
    ready_must_hold = 1'b1;
    wait_paced("park stream");
    stream_end = last_accept_cycle;
    reg_read(STAT_SWEEP_PASSES, passes_after);
    ready_must_hold = 1'b0;
    wait_cycles(STALL_RELEASE_LIMIT);
    stop_status_polls();
    wait_cycles(400);
    reg_read(STAT_BG_DROPS, drops_after);
    reg_read(STAT_CHAIN_STASH, stash);
    reg_read(REG_STATUS, status);

    // Every read from PARK_BOUND cycles after the fifth SYN on shows the move done
    chain_taken = taken_watch_cycle;
    if (chain_taken < 0) begin
      fail("the fifth SYN was never taken");
      chain_taken = stream_start;
    end
    stream_polls = 0;
    held_polls = 0;
    last_chain = -1;
    released = -1;
    foreach (status_poll_value[i]) begin
      value = status_poll_value[i];
      if (value[1] && value[11:8] == 4'd0)
        fail($sformatf("STATUS %08h at cycle %0d: CHAIN without its reserved stash slot", value, status_poll_end[i]));
      if (status_poll_start[i] >= chain_taken + PARK_BOUND) begin
        if (status_poll_end[i] <= stream_end) stream_polls++;
        if (value !== 32'h101) begin
          if (held_polls == 0)
            fail($sformatf("STATUS %08h read from cycle %0d, %0d cycles after the chain started, expected 00000101 (move done, one stash entry)",
                           value, status_poll_start[i], status_poll_start[i] - chain_taken));
          held_polls++;
        end
      end
      if (value[1]) last_chain = status_poll_end[i] - chain_taken;
      if (status_poll_start[i] > stream_end && released < 0) begin
        if (value[1]) fail($sformatf("STATUS.CHAIN still high %0d cycles after the stream", status_poll_start[i] - stream_end));
        else released = status_poll_start[i] - stream_end;
      end
    end
    note($sformatf("%0d records over %0d cycles: %0d reads inside the stream from %0d cycles after the fifth SYN on, the last read with CHAIN high ended %0d cycles after it",
                   STALL_RECORDS, stream_end - stream_start, stream_polls, PARK_BOUND, last_chain));
    if (held_polls > 1) fail($sformatf("%0d reads in all showed the move not done after %0d cycles", held_polls, PARK_BOUND));
    note($sformatf("background drops %0d, sweep passes %0d before and %0d after the stream",
                   drops_after - drops_before, passes_before, passes_after));
    $display("FIGURE park_move_drops %0d", drops_after - drops_before);
    if (stream_polls < 10) fail($sformatf("only %0d reads inside the stream after the bound", stream_polls));
    if (released < 0) fail("no read after the stream");

    // Each step is cancelled and counted, and the park, which has no bucket, never is
    if (drops_after - drops_before != 32'(MAX_CHAIN))
      fail($sformatf("STAT_BG_DROPS rose by %0d during the stream, expected MAX_CHAIN (%0d) cancelled steps",
                     drops_after - drops_before, MAX_CHAIN));
    if (passes_after <= passes_before)
      fail($sformatf("no sweep pass completed during the stream (%0d before, %0d after)", passes_before, passes_after));
    if (stash != 32'd1) fail($sformatf("STAT_CHAIN_STASH %0d after the stream, expected 1", stash));
    if (status[1] || status[11:8] != 4'd1) fail($sformatf("STATUS %08h after the stream, expected one stash entry and no chain", status));

    // Every key is still found
    for (int j = 0; j < 5; j++) push_record(j % 2, group_record(j, TYPE_SYN_ACK, 16'h0010));
    settle(300);
    reg_read(STAT_SUCCESS, value);
    if (value != 32'd5) fail($sformatf("STAT_SUCCESS %0d after the closes, expected 5", value));
    reg_expect(STAT_UNMATCHED, 32'd0, "closes after the park");
    context_name = "";
  endtask

  task automatic wait_sweep_passes_any(input string what);
    logic [31:0] value;
    int waited = 0;
    reg_read(STAT_SWEEP_PASSES, value);
    while (value == 0 && waited < PASS_CYCLES_MAX + 2000) begin
      wait_cycles(500);
      waited += 500;
      reg_read(STAT_SWEEP_PASSES, value);
    end
    if (value == 0) fail($sformatf("%s: no sweep pass in %0d cycles", what, waited));
  endtask

  // ---------------------------------------------------------------------------------------------
  // STATUS across the start of chains

  // A read samples STATUS about 20 cycles after psel rises (the request leaves the bridge on the second
  // pclk edge and crosses two clk stages), and a chain starts about 10 cycles after its SYN is taken. The
  // fifth SYN of each chain therefore goes in 4 to 15 cycles after psel rises, so that across the chains
  // the reads sample every cycle around the start of a chain.
  localparam int STATUS_CHAINS = 120;
  localparam int STATUS_OFFSET_FIRST = 4;
  localparam int STATUS_OFFSETS = 12;

  // Chains one after another on one pair, with STATUS read back to back. Only one key at a time is ever
  // in flight or in the stash.
  task automatic test_status_chain();
    logic [31:0] value;
    int chain_reads = 0;
    int parked_reads = 0;

    context_name = "STATUS at chain start";
    core_reset();
    load_group(1);
    if (group_keys.size() != 5) begin
      fail($sformatf("tests/cases/keys.hex holds %0d keys in group 1, expected 5", group_keys.size()));
      return;
    end
    reg_write(REG_TIMEOUT, 32'd0);
    reg_write(REG_EPOCH, 32'd2047);
    start_status_polls(0);
    for (int chain = 0; chain < STATUS_CHAINS; chain++) begin
      for (int j = 0; j < 4; j++) push_record(0, group_record(j, TYPE_SYN, 16'h0010));
      wait_lanes_empty(1000, "pair");
      wait_cycles(12);
      @(posedge psel);
      wait_cycles(STATUS_OFFSET_FIRST + chain % STATUS_OFFSETS);
      push_record(0, group_record(4, TYPE_SYN, 16'h0010));
      wait_cycles(PARK_BOUND + 30);
      for (int j = 0; j < 5; j++) push_record(1, group_record(j, TYPE_SYN_ACK, 16'h0010));
      wait_lanes_empty(1000, "closes");
      wait_cycles(30);
    end
    stop_status_polls();
    settle(100);

    // Reads show no stash entry, the reserved slot of a chain, or the entry parked after it
    foreach (status_poll_value[i]) begin
      value = status_poll_value[i];
      if (value[1]) chain_reads++;
      if (value == 32'h101) parked_reads++;
      if (value[1] && value[11:8] == 4'd0)
        fail($sformatf("STATUS %08h read from cycle %0d: CHAIN without its reserved stash slot", value, status_poll_start[i]));
      else if (value != 32'h001 && value != 32'h101 && value != 32'h103)
        fail($sformatf("STATUS %08h read from cycle %0d, expected 00000001, 00000101 or 00000103 with one key at most in flight or in the stash",
                       value, status_poll_start[i]));
    end
    note($sformatf("%0d chains, %0d STATUS reads: %0d with CHAIN high, %0d with the entry parked", STATUS_CHAINS,
                   status_poll_value.size(), chain_reads, parked_reads));
    if (chain_reads == 0) fail("no read saw a chain");
    reg_expect(STAT_CHAIN_STASH, 32'(STATUS_CHAINS), "chains");
    reg_expect(STAT_SYN_NEW, 32'(5 * STATUS_CHAINS), "chains");
    reg_expect(STAT_SUCCESS, 32'(5 * STATUS_CHAINS), "chains");
    reg_expect(STAT_UNMATCHED, 32'd0, "chains");
    reg_expect(STAT_OVERFLOW, 32'd0, "chains");
    context_name = "";
  endtask

  // ---------------------------------------------------------------------------------------------
  // Records on the entry in flight while it is parked

  localparam int RACE_FIRST = 22;
  localparam int RACE_LAST = 32;
  localparam int RACE_RECORDS = 34;
  localparam int RACE_TIMEOUT = 8;
  localparam int RACE_STATS = 6;
  localparam logic [11:0] RACE_STAT_ADDR[RACE_STATS] = '{STAT_SUCCESS, STAT_TIMEOUT, STAT_UNMATCHED, STAT_CHAIN_STASH,
                                                         STAT_SYN_NEW, STAT_SYN_REFRESH};

  typedef enum int {
    RACE_CLOSE_STALE,
    RACE_REFRESH_STALE,
    RACE_CLOSE_YOUNG
  } race_t;

  int race_number = 0;
  logic [31:0] race_stats [RACE_STATS];

  // A, the oldest of the pair, is sent into the engine by the fifth SYN and records of another type on the
  // pair in every frame cancel each chain step. The record under test, a close or a refresh of A, takes
  // the place of one of them at the given position of the stream.
  task automatic race_trial(input race_t kind, input int position, output logic [31:0] delta [RACE_STATS]);
    int unit = 100 + 32 * race_number;
    logic [15:0] old_ts = 16'(unit << 4);
    logic [15:0] new_ts = 16'((unit + 20) << 4);
    logic [15:0] late_ts = 16'((unit + 20 + RACE_TIMEOUT - 1) << 4);
    logic [31:0] value;

    race_number++;
    for (int j = 0; j < 4; j++) push_record(0, group_record(j, TYPE_SYN, old_ts));
    for (int j = 1; j < 4; j++) push_record(0, group_record(j, TYPE_SYN, new_ts));
    wait_lanes_empty(1000, "pair");
    wait_cycles(30);

    // Every trial starts in the same frame phase
    while (cycle % 3 != 0) @(posedge clk);
    paced_interval = 3;
    pace_record(1, group_record(4, TYPE_SYN, new_ts));
    for (int p = 1; p <= RACE_RECORDS; p++) begin
      if (p == position)
        pace_record(1, group_record(0, kind == RACE_REFRESH_STALE ? TYPE_SYN : TYPE_SYN_ACK, new_ts));
      else
        pace_record(1, group_record(1 + p % 4, TYPE_OTHER, new_ts));
    end
    wait_paced("race stream");
    wait_cycles(PARK_BOUND + 30);

    // One unit short of the timeout for the stream's stamp, then a close for every key. A close of A
    // after the close under test must find nothing.
    push_record(0, group_record(1, TYPE_OTHER, late_ts));
    wait_lanes_empty(1000, "late record");
    wait_cycles(90);
    for (int j = 0; j < 5; j++) push_record(0, group_record(j, TYPE_SYN_ACK, late_ts));
    wait_lanes_empty(1000, "closes");
    wait_cycles(60);
    reg_expect(REG_STATUS, 32'h1, "after the closes, nothing in flight or in the stash");
    for (int s = 0; s < RACE_STATS; s++) begin
      reg_read(RACE_STAT_ADDR[s], value);
      delta[s] = value - race_stats[s];
      race_stats[s] = value;
    end
  endtask

  // The last position at which the record under test is settled against the entry in flight
  function automatic int race_edge(input logic settled [RACE_LAST + 1], input string what);
    int edge_position = -1;
    for (int k = RACE_FIRST; k <= RACE_LAST; k++) begin
      if (settled[k] && edge_position != k - 1 && k != RACE_FIRST)
        fail($sformatf("%s: settled against the entry at position %0d but not at %0d", what, k, k - 1));
      if (settled[k]) edge_position = k;
    end
    if (edge_position < RACE_FIRST || edge_position >= RACE_LAST)
      fail($sformatf("%s: no change between positions %0d and %0d (last settled %0d), so no record met the park",
                     what, RACE_FIRST, RACE_LAST, edge_position));
    return edge_position;
  endfunction

  // Records of frame f_p + 1, the last whose T3 falls inside a park issued in frame f_p, are settled
  // against the entry, and the record of frame f_p + 2, compared in the cycle in which the park commits,
  // against the stash slot. With one record per frame, the last position at which a close of a stale A
  // still finds it is therefore a close that met the park, and the same position must also be the last at
  // which a refresh keeps A and at which a close of a young A ends the chain before it is stored.
  task automatic test_park_races();
    logic [31:0] delta [RACE_STATS];
    logic settled_close [RACE_LAST + 1];
    logic settled_refresh [RACE_LAST + 1];
    logic settled_young [RACE_LAST + 1];
    int edge_close, edge_refresh, edge_young;

    context_name = "park races";
    load_group(1);
    if (group_keys.size() != 5) begin
      fail($sformatf("tests/cases/keys.hex holds %0d keys in group 1, expected 5", group_keys.size()));
      return;
    end

    // The sweep stays idle once its first pass is over, because now stays below EPOCH
    wait_sweep_passes_any("first pass");
    reg_write(REG_EPOCH, 32'd2047);
    for (int s = 0; s < RACE_STATS; s++) reg_read(RACE_STAT_ADDR[s], race_stats[s]);
    foreach (settled_close[k]) begin
      settled_close[k] = 1'b0;
      settled_refresh[k] = 1'b0;
      settled_young[k] = 1'b0;
    end

    // A stale A closed: the close and the park's timeout, exactly one of them
    reg_write(REG_TIMEOUT, 32'(RACE_TIMEOUT));
    for (int k = RACE_FIRST; k <= RACE_LAST; k++) begin
      context_name = $sformatf("park races, close of a stale entry at %0d", k);
      race_trial(RACE_CLOSE_STALE, k, delta);
      settled_close[k] = delta[0] == 32'd5;
      if (delta[0] + delta[1] != 32'd5 || delta[1] > 32'd1 || delta[2] != delta[1] + 32'd1 || delta[3] != 32'd0)
        fail($sformatf("SUCCESS +%0d TIMEOUT +%0d UNMATCHED +%0d CHAIN_STASH +%0d, expected one outcome for the entry",
                       delta[0], delta[1], delta[2], delta[3]));
    end

    // A stale A refreshed: a refresh that finds A keeps it with the new stamp
    for (int k = RACE_FIRST; k <= RACE_LAST; k++) begin
      context_name = $sformatf("park races, refresh of a stale entry at %0d", k);
      race_trial(RACE_REFRESH_STALE, k, delta);
      settled_refresh[k] = delta[5] == 32'd4;
      if (delta[0] != 32'd5 || delta[2] != 32'd0)
        fail($sformatf("SUCCESS +%0d UNMATCHED +%0d, expected every key found with the stream's stamp", delta[0], delta[2]));
      if (settled_refresh[k] && (delta[1] != 32'd0 || delta[4] != 32'd5))
        fail($sformatf("TIMEOUT +%0d SYN_NEW +%0d after the refresh found the entry, expected no timeout", delta[1], delta[4]));
      if (!settled_refresh[k] && (delta[1] != 32'd1 || delta[4] != 32'd6 || delta[5] != 32'd3))
        fail($sformatf("TIMEOUT +%0d SYN_NEW +%0d SYN_REFRESH +%0d, expected the refresh to find the entry or its timeout before it",
                       delta[1], delta[4], delta[5]));
    end

    // A young A closed: found in the engine, during the park or in the slot the park filled
    reg_write(REG_TIMEOUT, 32'd0);
    for (int k = RACE_FIRST; k <= RACE_LAST; k++) begin
      context_name = $sformatf("park races, close of a young entry at %0d", k);
      race_trial(RACE_CLOSE_YOUNG, k, delta);
      settled_young[k] = delta[3] == 32'd0;
      if (delta[0] != 32'd5 || delta[1] != 32'd0 || delta[2] != 32'd1 || delta[3] > 32'd1)
        fail($sformatf("SUCCESS +%0d TIMEOUT +%0d UNMATCHED +%0d CHAIN_STASH +%0d, expected the close to find the entry once",
                       delta[0], delta[1], delta[2], delta[3]));
    end

    context_name = "park races";
    edge_close = race_edge(settled_close, "close of a stale entry");
    edge_refresh = race_edge(settled_refresh, "refresh of a stale entry");
    edge_young = race_edge(settled_young, "close of a young entry");
    note($sformatf("last position settled against the entry in flight: close %0d, refresh %0d, young close %0d",
                   edge_close, edge_refresh, edge_young));
    if (edge_refresh != edge_close || edge_young != edge_close)
      fail($sformatf("positions %0d, %0d and %0d should all be the frame before the park commits", edge_close,
                     edge_refresh, edge_young));
    context_name = "";
  endtask

  // ---------------------------------------------------------------------------------------------
  // Timeout beside refreshes of the entry in flight

  localparam int LONE_TIMEOUT = 60;
  localparam int LONE_EPOCH = 960;
  localparam int LONE_UNIT_CYCLES = 20;
  localparam int LONE_GAP = 12;
  localparam int LONE_IDLE = 19000;

  logic refresh_on = 1'b0;
  int refresh_count = 0;
  longint unit_base = 0;

  function automatic int unit_now();
    return int'((cycle - unit_base) / LONE_UNIT_CYCLES) % 4096;
  endfunction

  task automatic refresh_stream();
    int index = 0;
    while (refresh_on) begin
      push_record(1, group_record(index, TYPE_SYN, 16'(unit_now() << 4)));
      refresh_count++;
      index = (index + 1) % 5;
      wait_cycles(LONE_GAP);
    end
  endtask

  // A key alone on its buckets goes stale while refreshes of the five keys of one pair, one record in
  // four frames, keep cancelling the steps of the chain that the fifth of them started. The park then
  // runs regardless, and the sweep must close the lone key within TIMEOUT + 2 * EPOCH plus the last step
  // of now, which is one unit here.
  task automatic test_lone_timeout();
    logic [127:0] lone_key;
    logic lone_from_low;
    logic [31:0] passes_start, passes, timeouts, late, success, failure;
    int lone_unit, age, closed_age, lone_line;
    int bound = LONE_TIMEOUT + 2 * LONE_EPOCH + 1;

    context_name = "timeout beside a chain";
    core_reset();
    unit_base = cycle;
    load_group(1);
    if (group_keys.size() != 5) begin
      fail($sformatf("tests/cases/keys.hex holds %0d keys in group 1, expected 5", group_keys.size()));
      return;
    end

    // The lone key whose way-0 bucket the sweep reaches last
    lone_line = -1;
    for (int j = 0; j < KEYS_MAX && key_lines[j] != 0; j++)
      if (key_lines[j][167:160] == 8'd0 && (lone_line < 0 || key_lines[j][137:128] > key_lines[lone_line][137:128]))
        lone_line = j;
    if (lone_line < 0) begin
      fail("tests/cases/keys.hex holds no key alone on its buckets");
      return;
    end
    lone_key = key_lines[lone_line][127:0];
    lone_from_low = key_lines[lone_line][168];
    reg_write(REG_TIMEOUT, 32'(LONE_TIMEOUT));
    reg_write(REG_EPOCH, 32'(LONE_EPOCH));
    wait_cycles(LONE_IDLE - int'(cycle - unit_base));
    reg_expect(STAT_SWEEP_PASSES, 32'd1, "first pass");

    // The lone key, then the pair filled and A sent into the engine
    lone_unit = unit_now();
    push_record(0, make_record(TYPE_SYN, lone_key, lone_from_low, 16'(lone_unit << 4)));
    for (int j = 0; j < 5; j++) push_record(0, group_record(j, TYPE_SYN, 16'(unit_now() << 4)));
    wait_lanes_empty(1000, "SYNs");
    reg_read(STAT_SWEEP_PASSES, passes_start);

    // Refreshes until the lone key is closed and a pass has ended, or its age is past the bound
    refresh_count = 0;
    refresh_on = 1'b1;
    fork
      refresh_stream();
    join_none
    closed_age = -1;
    do begin
      wait_cycles(300);
      reg_read(STAT_TIMEOUT, timeouts);
      age = (unit_now() - lone_unit + 4096) % 4096;
      if (timeouts != 0 && closed_age < 0) closed_age = age;
      reg_read(STAT_SWEEP_PASSES, passes);
    end while (!(closed_age >= 0 && passes > passes_start) && age <= bound + 4);
    refresh_on = 1'b0;
    wait_cycles(LONE_GAP);
    wait_lanes_empty(1000, "refreshes");

    // Closes before the pair goes stale: every key of the pair is found and the lone key is not
    for (int j = 0; j < 5; j++) push_record(0, group_record(j, TYPE_SYN_ACK, 16'(unit_now() << 4)));
    push_record(0, make_record(TYPE_SYN_ACK, lone_key, !lone_from_low, 16'(unit_now() << 4)));
    settle(200);
    reg_read(STAT_SWEEP_LATE, late);
    if (closed_age >= 0)
      note($sformatf("%0d refreshes over %0d units, the lone key closed as a timeout by age %0d units, sweep passes %0d to %0d, %0d late",
                     refresh_count, age, closed_age, passes_start, passes, late));
    if (closed_age < 0)
      fail($sformatf("the lone key was not closed as a timeout by age %0d units, beyond TIMEOUT + 2 * EPOCH + 1 = %0d", age, bound));
    else if (closed_age > bound)
      fail($sformatf("the lone key was closed as a timeout only by age %0d units, beyond TIMEOUT + 2 * EPOCH + 1 = %0d",
                     closed_age, bound));
    if (passes <= passes_start)
      fail($sformatf("no sweep pass completed during the refreshes (%0d before, %0d after)", passes_start, passes));
    reg_expect(STAT_TIMEOUT, 32'd1, "after the refreshes");
    reg_expect(STAT_SUCCESS, 32'd5, "after the refreshes");
    reg_expect(STAT_UNMATCHED, 32'd1, "after the refreshes");
    reg_expect(STAT_SYN_NEW, 32'd6, "after the refreshes");
    reg_expect(STAT_SYN_REFRESH, 32'(refresh_count), "after the refreshes");
    reg_expect(STAT_CHAIN_STASH, 32'd1, "after the refreshes");
    counter_read(key_source(lone_key, lone_from_low), success, failure);
    if (success != 0 || failure != 1)
      fail($sformatf("lone key's source %0d counts %0d and %0d, expected one failure", key_source(lone_key, lone_from_low),
                     success, failure));
    context_name = "";
  endtask

  // ---------------------------------------------------------------------------------------------
  // Reset edges run

  // +bad_check=NAME makes one check of this run expect a wrong value, to see that check fail
  string bad_check = "";
  flow_t edge_flows [2];
  flow_t edge_open[$];
  real release_time = 0.0;
  longint release_cycle = 0;

  function automatic logic bad(input string check);
    return bad_check == check;
  endfunction

  // One SYN a lane, waiting from inside the reset
  function automatic void queue_first_records();
    accept_log_record.delete();
    accept_log_lane.delete();
    accept_log_cycle.delete();
    log_accepts = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      edge_flows[lane] = new_flow();
      push_record(lane, flow_record(edge_flows[lane], TYPE_SYN, 1'b1, 16'h0030));
    end
  endfunction

  // Open flows in the table and counts in the counter memory, then records still queued
  task automatic edge_traffic(input string where);
    edge_open.delete();
    for (int j = 0; j < 8; j++) begin
      edge_open.push_back(new_flow());
      push_record(j % 2, flow_record(edge_open[j], TYPE_SYN, 1'b1, 16'h0020));
    end
    wait_lanes_empty(2000, {where, " SYNs"});
    for (int j = 0; j < 4; j++) push_record(j % 2, flow_record(edge_open[j], TYPE_RST, 1'b0, 16'h0020));
    for (int i = 0; i < 40; i++)
      push_record(i % 2, make_record((i % 3 == 0) ? TYPE_OTHER : TYPE_SYN, rand_key(), 1'(i / 2), 16'h0020));
    wait_cycles(30);
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    flush_lanes();
    stats_written = 1'b0;
    alarm_log.delete();
    queue_first_records();
  endtask

  // The first access starts with its setup phase in the first pclk cycle after the release
  task automatic first_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                              output apb_result_t result);
    apb_access(write, addr, data, result);
    if (result.start_time > release_time + PCLK_PERIOD + APB_SKEW + 0.01)
      fail($sformatf("bench: first access set up %0.2f ns after the release", result.start_time - release_time));
    if (!result.done) fail($sformatf("first %s of %s after the release got no response", choose(write, "write", "read"),
                                     reg_name(addr)));
  endtask

  // prdata is 0 on every access answered with pslverr
  function automatic void check_error_data(input apb_result_t result, input string what);
    if (result.done && result.error && result.rdata !== 32'h0)
      fail($sformatf("%s ended with pslverr and prdata %08h, expected 0", what, result.rdata));
  endfunction

  // Each lane takes its waiting SYN in the first cycle that in*_ready is high again
  task automatic check_first_records(input string where, input logic core_was_reset);
    wait_lanes_empty(2000, {where, " first records"});
    log_accepts = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      int found = -1;
      longint expected;
      foreach (accept_log_lane[i]) if (found < 0 && accept_log_lane[i] == lane) found = i;
      if (found < 0) begin
        fail($sformatf("%s: lane %0d took no record", where, lane));
        continue;
      end
      if (core_was_reset) begin
        expected = ready_rise_cycle[lane] + (bad("first_record") ? 1 : 0);
        if (accept_log_cycle[found] != expected)
          fail($sformatf("%s: lane %0d took its first record in cycle %0d, expected %0d", where, lane,
                         accept_log_cycle[found], expected));
      end else begin
        // Offered from the negedge after the release, so taken by the second rising edge
        expected = release_cycle + (bad("first_record") ? -1 : 2);
        if (accept_log_cycle[found] > expected)
          fail($sformatf("%s: lane %0d took its first record in cycle %0d, %0d cycles after presetn rose", where, lane,
                         accept_log_cycle[found], accept_log_cycle[found] - release_cycle));
      end
    end
  endtask

  // The core holds the reset state plus the two first SYNs, and nothing from before the reset
  task automatic check_core_cleared(input string where, input logic [31:0] fail_min);
    logic [31:0] success, failure;
    logic [31:0] expected;
    int success_expected [int];
    settle(100);
    reg_expect(REG_ID, ID_VALUE, where);
    reg_expect(REG_STATUS, 32'h1, where);
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      expected = (i == 2) ? fail_min : CONFIG_RESET[i];
      if (i == 0 && bad("reset_values")) expected ^= 32'h1;
      reg_expect(CONFIG_ADDR[i], expected, where);
    end
    for (int i = 0; i < STAT_COUNT; i++)
      reg_expect(STAT_EVENTS + 12'(4 * i), (i == 0 || i == 2) ? 32'd2 : 32'd0, where);
    foreach (edge_open[j]) begin
      counter_read(edge_open[j].source, success, failure);
      if (success != 0 || failure != 0)
        fail($sformatf("%s: source %0d counts %0d and %0d after the reset", where, edge_open[j].source, success, failure));
    end

    // Closes of flows opened before the reset match nothing, those of the first SYNs succeed
    foreach (edge_open[j]) push_record(j % 2, flow_record(edge_open[j], TYPE_SYN_ACK, 1'b0, 16'h0040));
    for (int lane = 0; lane < 2; lane++) begin
      int source = int'(edge_flows[lane].source);
      push_record(1 - lane, flow_record(edge_flows[lane], TYPE_SYN_ACK, 1'b0, 16'h0040));
      success_expected[source] = success_expected.exists(source) ? success_expected[source] + 1 : 1;
    end
    settle(150);
    reg_expect(STAT_UNMATCHED, 32'(edge_open.size()), {where, ", closes of flows opened before the reset"});
    reg_expect(STAT_SUCCESS, 32'd2, {where, ", closes of the first SYNs"});
    foreach (success_expected[source]) begin
      counter_read(10'(source), success, failure);
      if (success != 32'(success_expected[source]) || failure != 0)
        fail($sformatf("%s: source %0d counts %0d and %0d, expected %0d and 0", where, source, success, failure,
                       success_expected[source]));
    end
    check_alarm_count(where, 0);
  endtask

  // A write answered with pslverr had no effect, one answered as usual took effect whole
  task automatic check_first_write(input string where, input apb_result_t result, input logic [31:0] written,
                                   output logic [31:0] fail_min);
    fail_min = (result.done && !result.error) ? written : CONFIG_RESET[2];
    if (bad("first_write")) fail_min = result.error ? written : CONFIG_RESET[2];
    note($sformatf("%s: first write %s", where, choose(result.error === 1'b1, "ended with pslverr", "completed")));
  endtask

  // A read answered as usual returns the reset value, never the one from before the reset
  function automatic void check_first_read(input string where, input apb_result_t result);
    logic [31:0] expected = bad("first_read") ? CONFIG_RESET[2] + 1 : CONFIG_RESET[2];
    if (result.done && !result.error && result.rdata !== expected)
      fail($sformatf("%s: first read of FAIL_MIN completed with %08h, expected %08h", where, result.rdata, expected));
    note($sformatf("%s: first read %s", where, choose(result.error === 1'b1, "ended with pslverr", "completed")));
  endfunction

  task automatic test_reset_edges();
    apb_result_t result;
    real reset_time;
    logic [31:0] fail_min;
    logic [31:0] events_before, syn_before, value;
    real offsets[3] = '{0.3, 5.0, 9.6};
    int record_count;
    int waits [3];
    logic [11:0] phase_addr [3] = '{12'h100, REG_ID, REG_TIMEOUT};
    logic phase_write [3] = '{1'b1, 1'b0, 1'b0};
    void'($value$plusargs("bad_check=%s", bad_check));
    if (bad_check != "") note($sformatf("check '%s' expects a wrong value", bad_check));

    // presetn alone for 4 pclk cycles in traffic, with a record and an access right after it
    for (int trial = 0; trial < 3; trial++) begin
      string where = $sformatf("presetn in traffic, released %0.1f ns after pclk", offsets[trial]);
      context_name = where;
      for (int i = 0; i < CONFIG_COUNT - 1; i++) write_shadow(i, legal_config(i));
      write_shadow(CONFIG_COUNT - 1, 32'h3A5);
      settle(50);
      reg_read(STAT_EVENTS, events_before);
      reg_read(STAT_SYN_NEW, syn_before);
      record_count = 0;
      ready_must_hold = 1'b1;
      for (int i = 0; i < 60; i++) begin
        pace_record(i % 2, flow_record(new_flow(), TYPE_SYN, 1'b1, 16'h0050));
        record_count++;
      end
      wait_cycles(40);
      @(posedge pclk);
      #(offsets[trial]);
      apb_reset_assert();
      #(PCLK_PERIOD * 4.0);
      presetn = 1'b1;
      release_time = $realtime;
      release_cycle = cycle;
      queue_first_records();
      record_count += 2;
      if (trial == 1) begin
        value = shadow[2] ^ 32'h0101_0000;
        first_access(1'b1, REG_FAIL_MIN, value, result);
        if (result.done && result.error) fail("first write after presetn ended with pslverr");
        shadow[2] = bad("presetn_access") ? ~value : value;
      end else begin
        first_access(1'b0, CONFIG_ADDR[trial], 32'h0, result);
        value = bad("presetn_access") ? ~shadow[trial] : shadow[trial];
        if (result.done && (result.error || result.rdata !== value))
          fail($sformatf("first read of %s after presetn: pslverr %b data %08h, expected %08h", reg_name(CONFIG_ADDR[trial]),
                         result.error, result.rdata, value));
      end
      check_first_records(where, 1'b0);
      wait_paced(where);
      settle(150);
      ready_must_hold = 1'b0;
      check_shadow({where, ", configuration"});
      reg_expect(STAT_EVENTS, events_before + 32'(record_count), {where, ", records across presetn"});
      reg_expect(STAT_SYN_NEW, syn_before + 32'(record_count), {where, ", records across presetn"});
    end

    // rst_n alone for 4 clk cycles in traffic, released at three points of a pclk cycle
    for (int trial = 0; trial < 6; trial++) begin
      logic write = trial < 3;
      string where = $sformatf("rst_n in traffic, released %0.1f ns after pclk, %s first", offsets[trial % 3],
                               choose(write, "write", "read"));
      context_name = where;
      reg_write(REG_TIMEOUT, 32'd0);
      reg_write(REG_FAIL_MIN, 32'h40 + 32'(trial));
      reg_write(REG_RATIO, 32'd3);
      reg_write(REG_CNT_SOURCE, 32'h2F0);
      edge_traffic(where);
      @(posedge pclk);
      #(offsets[trial % 3] + PCLK_PERIOD - 4.0 * period_ns);
      reset_time = $realtime;
      core_reset_assert();
      #(period_ns * 4.0);
      rst_n = 1'b1;
      release_time = $realtime;
      if (write) begin
        first_access(1'b1, REG_FAIL_MIN, 32'hBEEF_0000 | 32'(trial), result);
        check_first_write(where, result, 32'hBEEF_0000 | 32'(trial), fail_min);
      end else begin
        first_access(1'b0, REG_FAIL_MIN, 32'h0, result);
        check_first_read(where, result);
        fail_min = CONFIG_RESET[2];
      end
      check_error_data(result, {where, ", first access"});
      poll_after_core_reset(reset_time, where);
      check_first_records(where, 1'b1);
      check_core_cleared(where, fail_min);
    end

    // Both resets at their minimum lengths: asserted together, released together, or both at once
    for (int trial = 0; trial < 3; trial++) begin
      string where = $sformatf("both resets, %s", choose(trial == 0, "asserted together",
                               choose(trial == 1, "released together", "asserted and released together")));
      context_name = where;
      reg_write(REG_TIMEOUT, 32'd0);
      reg_write(REG_FAIL_MIN, 32'h70 + 32'(trial));
      reg_write(REG_EPOCH, 32'd77);
      edge_traffic(where);
      background_access(1'b1, REG_RATIO, 32'h5C);
      @(posedge pclk);
      #(2.2);
      reset_time = $realtime;
      apb_reset_assert();
      if (trial != 1) core_reset_assert();
      if (trial == 0) begin
        #(period_ns * 4.0);
        rst_n = 1'b1;
        #(PCLK_PERIOD * 4.0 - period_ns * 4.0);
      end else if (trial == 1) begin
        #(PCLK_PERIOD * 4.0 - period_ns * 4.0);
        core_reset_assert();
        #(period_ns * 4.0);
        rst_n = 1'b1;
      end else begin
        #(PCLK_PERIOD * 4.0);
        rst_n = 1'b1;
      end
      presetn = 1'b1;
      release_time = $realtime;
      first_access(1'b1, REG_FAIL_MIN, 32'hCAFE_0000 | 32'(trial), result);
      check_first_write(where, result, 32'hCAFE_0000 | 32'(trial), fail_min);
      check_error_data(result, {where, ", first access"});
      wait_background(where);
      poll_after_core_reset(reset_time, where);
      check_first_records(where, 1'b1);
      check_core_cleared(where, fail_min);
    end

    // Each reset in each pclk cycle of a refused access, an ID read and a register read
    context_name = "phases";
    for (int kind = 0; kind < 3; kind++) begin
      apb_access(phase_write[kind], phase_addr[kind], 32'hFFFF_FFFF, result);
      waits[kind] = result.waits;
      if (kind == 0 && !(result.done && result.error)) fail("write to 0x100 not answered with pslverr");
    end
    note($sformatf("a refused write takes %0d wait states, an ID read %0d, a TIMEOUT read %0d", waits[0], waits[1],
                   waits[2]));
    for (int i = 0; i < CONFIG_COUNT; i++) shadow[i] = CONFIG_RESET[i];
    for (int kind = 0; kind < 3; kind++) begin
      for (int pos = 0; pos <= waits[kind] + 2; pos++) begin
        string what = $sformatf("%s of %s", choose(phase_write[kind], "write", "read"), reg_name(phase_addr[kind]));

        // rst_n alone
        context_name = $sformatf("rst_n in a %s, pclk cycle %0d", what, pos);
        write_shadow(0, 32'd321 + 32'(pos));
        background_access(phase_write[kind], phase_addr[kind], 32'hFFFF_FFFF);
        repeat (pos) @(posedge pclk);
        #(3.1);
        reset_time = $realtime;
        rst_n = 1'b0;
        flush_lanes();
        stats_written = 1'b0;
        #(period_ns * 4.0);
        rst_n = 1'b1;
        wait_background(context_name);
        result = background_result;
        if (!result.done) fail("the access in flight at rst_n got no response");
        else if (kind == 0 && !result.error) fail("the refused write ended without pslverr");
        else if (!result.error && result.rdata !== ((kind == 1) ? ID_VALUE : shadow[0]))
          fail($sformatf("the read in flight at rst_n completed with %08h", result.rdata));
        check_error_data(result, "the access in flight at rst_n");
        poll_after_core_reset(reset_time, context_name);
        if (bad("phase_reset")) reg_expect(REG_TIMEOUT, 32'd321 + 32'(pos), context_name);
        check_reset_registers(context_name);
        shadow[0] = CONFIG_RESET[0];

        // presetn alone, then an access in the first pclk cycle after it
        context_name = $sformatf("presetn in a %s, pclk cycle %0d", what, pos);
        write_shadow(0, 32'd654 + 32'(pos));
        background_access(phase_write[kind], phase_addr[kind], 32'hFFFF_FFFF);
        repeat (pos) @(posedge pclk);
        #(3.3);
        apb_reset_pulse(4);
        release_time = $realtime;
        first_access(1'b0, REG_ID, 32'h0, result);
        wait_background(context_name);
        if (result.done && (result.error || result.rdata !== (bad("phase_presetn") ? ~ID_VALUE : ID_VALUE)))
          fail($sformatf("first read of ID after presetn: pslverr %b data %08h", result.error, result.rdata));
        if (background_result.done && kind == 0 && !background_result.error)
          fail("the refused write completed without pslverr");
        check_shadow(context_name);
        reg_expect(STAT_EVENTS, 32'h0, context_name);
      end
    end
    context_name = "";
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run selection
  // Each run lives in its own process, which keeps every generated coroutine small enough to build quickly.

  typedef enum int {
    RUN_NONE,
    RUN_CASE,
    RUN_CASES,
    RUN_TIMEOUT,
    RUN_RESET_CORE,
    RUN_RESET_APB,
    RUN_RESET_RANDOM,
    RUN_RESET_EDGES,
    RUN_ALARM_HOLD,
    RUN_WORKLOAD,
    RUN_BURST,
    RUN_UNKNOWN
  } run_t;

  run_t run_selected = RUN_NONE;
  logic run_done = 1'b0;

  initial begin
    wait (run_selected == RUN_CASE);
    run_case(test_name);
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_CASES);
    run_case("displace");
    core_reset();
    run_case("order");
    core_reset();
    run_case("overflow");
    core_reset();
    run_case("chain");
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_TIMEOUT);
    run_case("timeout");
    test_sweep_skip();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_RESET_CORE);
    test_reset_core();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_RESET_APB);
    test_reset_apb();
    test_reset_edges();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_RESET_EDGES);
    test_reset_edges();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_RESET_RANDOM);
    test_reset_random();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_ALARM_HOLD);
    test_alarm_hold();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_WORKLOAD);
    test_workload();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_BURST);
    test_burst();
    test_park_stall();
    test_status_chain();
    test_park_races();
    test_lone_timeout();
    run_done = 1'b1;
  end

  initial begin
    int seed;
    run_t selection;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if ($value$plusargs("seed=%d", seed)) rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (rng_state == 0) rng_state = 1;
    case (test_name)
      "random_a", "random_b", "displace", "order", "overflow", "counters", "chain": selection = RUN_CASE;
      "timeout": selection = RUN_TIMEOUT;
      "cases": selection = RUN_CASES;
      "reset_core": selection = RUN_RESET_CORE;
      "reset_apb": selection = RUN_RESET_APB;
      "reset_random": selection = RUN_RESET_RANDOM;
      "reset_edges": selection = RUN_RESET_EDGES;
      "alarm_hold": selection = RUN_ALARM_HOLD;
      "workload": selection = RUN_WORKLOAD;
      "burst": selection = RUN_BURST;
      default: selection = RUN_UNKNOWN;
    endcase
    watchdog_ns = 2.0e6;
    run_started = 1'b1;
    $display("[%s] clk period %0.3f ns, pclk period %0.1f ns", test_name, period_ns, PCLK_PERIOD);

    // +reset_fall asserts both resets by a falling edge, as a reset held from time zero has none
    if ($test$plusargs("reset_fall")) begin
      rst_n = 1'b1;
      presetn = 1'b1;
      #0.1;
    end
    power_on_reset();
    if (selection == RUN_UNKNOWN) begin
      fail($sformatf("unknown test '%s'", test_name));
    end else begin
      run_selected = selection;
      wait (run_done);
    end

    context_name = "";
    wait_lanes_empty(100000, "end of run");
    check_outcomes("end of run");
    @(negedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
