// Stepping F testbench of the OFDM interleaver
`timescale 1ns/1ps

module ofdm_ilv_f_tb;

  import ofdm_ilv_tb_pkg::*;

  localparam real PCLK_PERIOD  = 20.0;
  localparam real PCLK_PHASE   = 7.31;
  localparam int  RESET_CYCLES = 4;
  localparam int  MAX_FAILURES = 25;
  localparam int  MAX_BRANCHES = 64;

  // Framing counters
  localparam logic [11:0] ADDR_SHORT_SYMBOLS   = 12'h040;
  localparam logic [11:0] ADDR_DISCARDED_CELLS = 12'h044;
  localparam int          SHORT_SYMBOLS        = 0;
  localparam int          DISCARDED_CELLS      = 1;
  localparam int          PENDING_LIMIT        = 31;
  localparam int          COUNT_LIMIT          = 65535;

  // Metastability window
  // A synchronizer input that changed less than this before the sampling edge may be taken as either value, so
  // the crossing model follows both outcomes from there on.
  localparam real WINDOW_NS = 0.3;

  // Run settings
  real   clk_period = 12.207;
  string test_name = "discards";
  real   watchdog_ns = 1.0e6;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [11:0] in_data = '0;
  logic        in_sym_start = 1'b0;
  logic        in_cfg_start = 1'b0;
  logic        in_ready;
  logic        out_valid;
  logic [11:0] out_data;
  logic [12:0] out_index;
  logic        out_sym_start;
  logic        out_sym_end;
  logic        out_ready = 1'b1;
  logic        pclk = 1'b0;
  logic        preset_n = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ofdm_ilv dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_sym_start  (in_sym_start),
    .in_cfg_start  (in_cfg_start),
    .in_ready      (in_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_index     (out_index),
    .out_sym_start (out_sym_start),
    .out_sym_end   (out_sym_end),
    .out_ready     (out_ready),
    .pclk          (pclk),
    .preset_n      (preset_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Pseudo-random numbers
  int unsigned random_state = 32'h6C07_8965;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_next() % limit);
  endfunction

  function automatic logic [11:0] random_label();
    logic [11:0] label;
    label = random_next() & 12'hFFF;
    return (label == 0) ? 12'h3C3 : label;
  endfunction

  // Failures and progress
  ilv_model model = new();
  int failures = 0;
  bit finishing = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_FAILURES) $display("[%0.1f ns] ERROR %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_bench();
    finishing = 1;
    while (model.problems.size() > 0) fail(model.problems.pop_front());
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks
  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2);
      clk = 1'b1;
      cycle++;
      #(clk_period / 2);
      clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // Watchdog
  initial begin
    forever begin
      #1000;
      if (!finishing && $realtime > watchdog_ns) begin
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        finish_bench();
      end
      if (!finishing && failures >= MAX_FAILURES) begin
        note("too many errors, stopping");
        finish_bench();
      end
    end
  end

  // Model of the framing event crossing, one per counter
  // Each counter's events are counted in the core and passed to the APB side as whole counts in four-phase
  // transfers, through two-flop synchronizers both ways, as the plan describes. A cell taken at one clk edge is
  // classified in the next cycle, its event is registered at the edge after, and the pending count takes it one
  // edge later. A request rises when the last acknowledge has fallen and moves the pending count to the held count.
  // The APB side adds the held count in the cycle after the synchronized request rises. The model holds every state
  // that the metastability windows allow, and a counter read keeps the states that give the value read.
  typedef struct {
    bit  term;
    bit  event_flop;
    int  pending;
    bit  request;
    int  held;
    bit  ack_meta;
    bit  ack_synced;
    bit  request_meta;
    bit  request_synced;
    bit  ack;
    int  count;
    int  captured;
    real request_changed;
    real ack_changed;
  } crossing_t;

  crossing_t crossing [2][$];
  bit        timed = 1;
  bit        branched = 0;
  int        core_edges = 0;
  int        apb_edges = 0;
  bit        core_reset_seen = 0;
  int        events_sent [2] = '{0, 0};

  // Clears that met a transfer, and clears before and after one
  int clears_met = 0;
  int clears_met_many = 0;
  int clears_alone = 0;

  // Input link
  typedef struct {
    logic [11:0] data;
    bit          sym_start;
    bit          cfg_start;
    bit          idle;
  } input_cell_t;

  input_cell_t source [$];
  input_cell_t offered;
  bit offer_held = 0;
  int accepted_cells = 0;
  int delivered_cells = 0;
  int ready_low_offered = 0;
  int first_taken = -1;
  int last_taken = -1;

  // Counter reads while cells run, and the outcomes of the reset trials
  int reads = 0;
  int outcomes [string];
  int sent_at_reset [2];

  // Resets and APB master
  // Processes of the module drive every input of the design, and the test steps ask them through these variables.
  // The simulator settles the design's logic after a write from a process of the module, and not reliably after a
  // write from a method of a class.
  bit          core_reset_request = 0;
  bit          apb_reset_request = 0;
  bit          apb_request = 0;
  bit          apb_request_write = 0;
  bit          apb_request_chained = 0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_result_data = '0;
  logic        apb_result_error = 1'b0;
  int          apb_result_waits = 0;

  initial begin
    forever begin
      wait (rst_n == core_reset_request);
      rst_n = !core_reset_request;
    end
  end

  initial begin
    forever begin
      wait (preset_n == apb_reset_request);
      preset_n = !apb_reset_request;
    end
  end

  initial begin
    bit          write;
    logic [11:0] address;
    forever begin
      wait (apb_request);
      write = apb_request_write;
      address = apb_request_address;
      if (!apb_request_chained) begin
        @(posedge pclk);
        #(PCLK_PERIOD / 4);
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_data : random_next();
      @(posedge pclk);
      #(PCLK_PERIOD / 4);
      apb_penable = 1'b1;
      apb_result_waits = 0;
      #(PCLK_PERIOD / 2);
      while (apb_pready !== 1'b1 && apb_result_waits < 40) begin
        if (apb_pready !== 1'b0) fail("apb_pready is unknown");
        @(posedge pclk);
        #(PCLK_PERIOD * 0.75);
        apb_result_waits++;
      end
      apb_result_data = apb_prdata;
      apb_result_error = apb_pslverr;
      @(posedge pclk);
      #(PCLK_PERIOD / 4);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_request = 0;

      // The response holds until the setup phase of the next transfer
      #(PCLK_PERIOD / 4);
      if (preset_n && apb_pslverr !== apb_result_error)
        fail($sformatf("access to %03x: apb_pslverr changed from %b to %b after the transfer", address,
                       apb_result_error, apb_pslverr));
      if (preset_n && !write && apb_prdata !== apb_result_data)
        fail($sformatf("read of %03x: apb_prdata changed from %08x to %08x after the transfer", address,
                       apb_result_data, apb_prdata));
    end
  end

  // Test steps
  // The steps are static methods of a class, so that the simulator builds each of them once rather than
  // copying it into every caller.
  class steps;

    static function automatic bit same_state(crossing_t a, crossing_t b);
      return a.term == b.term && a.event_flop == b.event_flop && a.pending == b.pending && a.request == b.request &&
             a.held == b.held && a.ack_meta == b.ack_meta && a.ack_synced == b.ack_synced &&
             a.request_meta == b.request_meta && a.request_synced == b.request_synced && a.ack == b.ack &&
             a.count == b.count && a.captured == b.captured && a.request_changed == b.request_changed &&
             a.ack_changed == b.ack_changed;
    endfunction

    static function automatic void keep_state(ref crossing_t states [$], input crossing_t state);
      foreach (states[i]) if (same_state(states[i], state)) return;
      states.push_back(state);
    endfunction

    static function automatic void set_states(int kind, crossing_t states [$]);
      if (states.size() > 1) branched = 1;
      if (states.size() > MAX_BRANCHES) begin
        fail($sformatf("crossing model of counter %0d holds %0d states", kind, states.size()));
        states = states[0:MAX_BRANCHES - 1];
      end
      crossing[kind] = states;
    endfunction

    // One idle state with a known count
    static function automatic void crossing_start(int kind, int count);
      crossing_t state;
      state = '{default: 0};
      state.request_changed = -1.0e9;
      state.ack_changed = -1.0e9;
      state.count = count;
      crossing[kind] = '{state};
    endfunction

    // One clk edge of the core side
    static function automatic void crossing_core_edge(int kind, bit active, bit term);
      crossing_t next [$];
      for (int i = 0; i < crossing[kind].size(); i++) begin
        crossing_t state;
        crossing_t after;
        bit raise;
        state = crossing[kind][i];
        if (!active) begin
          after = state;
          after.term = 0;
          after.event_flop = 0;
          after.pending = 0;
          after.ack_meta = 0;
          after.ack_synced = 0;
          keep_state(next, after);
          continue;
        end
        raise = !state.request && !state.ack_synced && state.pending != 0;
        for (int seen = 0; seen < 2; seen++) begin
          bit ack_seen;
          ack_seen = seen ? !state.ack : state.ack;
          if (seen && $realtime - state.ack_changed >= WINDOW_NS) continue;
          after = state;
          if (raise) begin
            after.pending = state.event_flop;
            after.held = state.pending;
            after.request = 1;
          end else begin
            if (state.event_flop && state.pending != PENDING_LIMIT) after.pending = state.pending + 1;
            if (state.request && state.ack_synced) after.request = 0;
          end
          if (after.request != state.request) after.request_changed = $realtime;
          after.ack_meta = ack_seen;
          after.ack_synced = state.ack_meta;
          after.event_flop = state.term;
          after.term = term;
          keep_state(next, after);
        end
      end
      set_states(kind, next);
    endfunction

    // One pclk edge of the APB side
    static function automatic void crossing_apb_edge(int kind, bit active, bit capture, bit write, logic [9:0] word);
      crossing_t next [$];
      bit selected;
      selected = word == 10'h010 + 10'(kind);
      for (int i = 0; i < crossing[kind].size(); i++) begin
        crossing_t state;
        crossing_t after;
        bit transfer;
        bit clear;
        state = crossing[kind][i];
        if (!active) begin
          after = state;
          after.request_meta = 0;
          after.request_synced = 0;
          after.ack = 0;
          after.count = 0;
          after.captured = 0;
          keep_state(next, after);
          continue;
        end
        transfer = state.request_synced && !state.ack;
        clear = write && selected;
        if (i == 0 && clear && kind == DISCARDED_CELLS) begin
          if (transfer) clears_met++;
          if (transfer && state.held > 1) clears_met_many++;
          if (!transfer) clears_alone++;
        end
        for (int seen = 0; seen < 2; seen++) begin
          bit request_seen;
          request_seen = seen ? !state.request : state.request;
          if (seen && $realtime - state.request_changed >= WINDOW_NS) continue;
          after = state;
          if (capture) after.captured = selected ? state.count : -1;
          after.request_meta = request_seen;
          after.request_synced = state.request_meta;
          after.ack = state.request_synced;
          if (after.ack != state.ack) after.ack_changed = $realtime;
          if (transfer && clear) after.count = state.held;
          else if (transfer) after.count = (state.count + state.held > COUNT_LIMIT) ? COUNT_LIMIT : state.count + state.held;
          else if (clear) after.count = 0;
          keep_state(next, after);
        end
      end
      set_states(kind, next);
    endfunction

    // Resets of the crossing
    // The held count has no reset, so a core reset leaves it as it is.
    static function automatic void crossing_core_reset();
      for (int kind = 0; kind < 2; kind++)
        for (int i = 0; i < crossing[kind].size(); i++) begin
          crossing[kind][i].term = 0;
          crossing[kind][i].event_flop = 0;
          crossing[kind][i].pending = 0;
          crossing[kind][i].ack_meta = 0;
          crossing[kind][i].ack_synced = 0;
          if (crossing[kind][i].request) begin
            crossing[kind][i].request = 0;
            crossing[kind][i].request_changed = $realtime;
          end
        end
    endfunction

    static function automatic void crossing_apb_reset();
      for (int kind = 0; kind < 2; kind++)
        for (int i = 0; i < crossing[kind].size(); i++) begin
          crossing[kind][i].request_meta = 0;
          crossing[kind][i].request_synced = 0;
          crossing[kind][i].count = 0;
          crossing[kind][i].captured = 0;
          if (crossing[kind][i].ack) begin
            crossing[kind][i].ack = 0;
            crossing[kind][i].ack_changed = $realtime;
          end
        end
    endfunction

    // Keep the states whose capture gives the value read
    static function automatic void crossing_read(int kind, logic [31:0] data, string what);
      crossing_t kept [$];
      string values;
      values = "";
      for (int i = 0; i < crossing[kind].size(); i++) begin
        if (!$isunknown(data) && crossing[kind][i].captured == int'(data)) kept.push_back(crossing[kind][i]);
        values = {values, $sformatf(" %0d", crossing[kind][i].captured)};
      end
      if (kept.size() == 0) begin
        fail($sformatf("%s: counter %03x reads %0d (%08x), the crossing model allows%s", what,
                       kind ? ADDR_DISCARDED_CELLS : ADDR_SHORT_SYMBOLS, data, data, values));
        return;
      end
      crossing[kind] = kept;
    endfunction

    static function automatic bit crossing_idle();
      for (int kind = 0; kind < 2; kind++)
        for (int i = 0; i < crossing[kind].size(); i++) begin
          crossing_t state;
          state = crossing[kind][i];
          if (state.term || state.event_flop || state.pending != 0 || state.request || state.ack_meta ||
              state.ack_synced || state.request_meta || state.request_synced || state.ack)
            return 0;
        end
      return 1;
    endfunction

    // Counts that every state of the model agrees on, or -1
    static function automatic int crossing_count(int kind);
      int count;
      count = crossing[kind][0].count;
      for (int i = 0; i < crossing[kind].size(); i++) if (crossing[kind][i].count != count) return -1;
      return count;
    endfunction

    static function automatic void push_cells(int count, bit first_start, bit first_cfg = 0);
      for (int n = 0; n < count; n++) begin
        input_cell_t item;
        item.data = random_label();
        item.sym_start = (n == 0) && first_start;
        item.cfg_start = (n == 0) && first_cfg;
        item.idle = 0;
        source.push_back(item);
      end
    endfunction

    // Cycles in which the source offers nothing
    static function automatic void push_idle(int cycles);
      input_cell_t item;
      item = '{default: 0};
      item.idle = 1;
      repeat (cycles) source.push_back(item);
    endfunction

    static function automatic void push_symbols(int n, int symbols);
      repeat (symbols) push_cells(n, 1);
    endfunction

    static function automatic void take_input(output bit term [2]);
      int discarded;
      int padded;
      term = '{0, 0};
      if (in_ready !== 1'b0 && in_ready !== 1'b1) fail("in_ready is unknown");
      if (!in_valid) return;
      if (in_ready !== 1'b1) begin
        ready_low_offered++;
        return;
      end
      discarded = model.discarded;
      padded = model.padded;
      model.accept(offered.data, offered.sym_start, offered.cfg_start);
      while (model.problems.size() > 0) fail($sformatf("cycle %0d: %s", cycle, model.problems.pop_front()));
      term[SHORT_SYMBOLS] = model.padded != padded;
      term[DISCARDED_CELLS] = model.discarded != discarded;
      for (int kind = 0; kind < 2; kind++) events_sent[kind] += term[kind];
      if (first_taken < 0) first_taken = cycle;
      last_taken = cycle;
      offer_held = 0;
      accepted_cells++;
    endfunction

    static function automatic void take_output();
      output_cell_t head;
      if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        fail("out_valid is unknown");
        return;
      end
      if (!out_valid || !out_ready) return;
      if (model.expected.size() == 0) begin
        fail($sformatf("cycle %0d: unexpected output cell data %03x index %0d", cycle, out_data, out_index));
        return;
      end
      head = model.expected.pop_front();
      delivered_cells++;
      if (out_data !== head.data || out_index !== head.index || out_sym_start !== head.sym_start ||
          out_sym_end !== head.sym_end)
        fail($sformatf("cycle %0d: symbol %0d position %0d (N=%0d): expected data %03x index %0d, seen %03x %0d",
                       cycle, head.symbol, head.position, head.n, head.data, head.index, out_data, out_index));
    endfunction

    // One transfer on the bus
    // A transfer starts in the cycle after the call, or at once when it follows another transfer without a gap.
    // Every read of a framing counter is checked against the crossing model while the model is timed.
    static task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                       output logic [31:0] read_data, output logic error, output int waits,
                                       input bit chained = 0);
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = data;
      apb_request_chained = chained;
      apb_request = 1;
      wait (!apb_request);
      read_data = apb_result_data;
      error = apb_result_error;
      waits = apb_result_waits;
      if (!write && address[11:3] == ADDR_SHORT_SYMBOLS[11:3] && timed)
        crossing_read(address[2], read_data, $sformatf("read of %03x", address));
    endtask

    static task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0, bit chained = 0);
      logic [31:0] ignored;
      logic error;
      int waits;
      apb_transfer(1, address, data, ignored, error, waits, chained);
      if (waits != 0) fail($sformatf("write to %03x took %0d wait states", address, waits));
      if (error !== expect_error)
        fail($sformatf("write of %08x to %03x gave pslverr %b, expected %b", data, address, error, expect_error));
    endtask

    static task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0,
                            input bit chained = 0);
      logic error;
      int waits;
      apb_transfer(0, address, 0, data, error, waits, chained);
      if (waits != 0) fail($sformatf("read of %03x took %0d wait states", address, waits));
      if (error !== expect_error)
        fail($sformatf("read of %03x gave pslverr %b, expected %b", address, error, expect_error));
      if ($isunknown(data)) fail($sformatf("read of %03x returned %h", address, data));
    endtask

    static function automatic logic [11:0] counter_address(int kind);
      return kind ? ADDR_DISCARDED_CELLS : ADDR_SHORT_SYMBOLS;
    endfunction

    static function automatic string counter_name(int kind);
      return kind ? "DISCARDED_CELLS" : "SHORT_SYMBOLS";
    endfunction

    static task automatic check_counter(int kind, int expected, string what);
      logic [31:0] data;
      apb_read(counter_address(kind), data);
      if (data !== 32'(expected))
        fail($sformatf("%s: %s reads %0d, expected %0d", what, counter_name(kind), data, expected));
    endtask

    // Both counters against the events sent, once every transfer has ended
    static task automatic check_sent(string what);
      for (int kind = 0; kind < 2; kind++)
        check_counter(kind, (events_sent[kind] > COUNT_LIMIT) ? COUNT_LIMIT : events_sent[kind], what);
    endtask

    // Both counters against the model, once every transfer has ended
    static task automatic check_model(string what);
      for (int kind = 0; kind < 2; kind++) begin
        int expected;
        expected = crossing_count(kind);
        if (expected < 0) begin
          logic [31:0] data;
          apb_read(counter_address(kind), data);
        end else begin
          check_counter(kind, expected, what);
        end
      end
    endtask

    // Clear a counter while nothing is in flight
    static task automatic clear_counter(int kind, logic [31:0] data);
      apb_write(counter_address(kind), data);
      events_sent[kind] = 0;
    endtask

    // Resets
    static task automatic start_run();
      #1;
      core_reset_request = 1;
      apb_reset_request = 1;
      repeat (10) @(posedge clk);
      #(clk_period / 8);
      core_reset_request = 0;
      @(posedge pclk);
      #(PCLK_PERIOD / 4);
      apb_reset_request = 0;
      repeat (4) @(posedge pclk);
      for (int kind = 0; kind < 2; kind++) crossing_start(kind, 0);
    endtask

    static task automatic pulse_core_reset();
      sent_at_reset = events_sent;
      core_reset_request = 1;
      repeat (RESET_CYCLES) @(posedge clk);
      #(clk_period / 8);
      core_reset_request = 0;
    endtask

    // preset_n for its minimum length, then an access to a counter in the first cycle after it
    // The access waits for apb_pready, and a read returns 0, since no transfer can add to a counter so soon.
    static task automatic pulse_apb_reset_then_access(int kind, bit write);
      logic [31:0] data;
      int waits;
      logic error;
      apb_reset_request = 1;
      repeat (RESET_CYCLES) @(posedge pclk);
      #(PCLK_PERIOD / 4);
      apb_reset_request = 0;
      apb_transfer(write, counter_address(kind), random_next(), data, error, waits, 1);
      if (waits != 2) fail($sformatf("first access after the APB reset took %0d wait states, expected 2", waits));
      if (error !== 1'b0) fail("first access after the APB reset gave pslverr");
      if (!write && data !== 32'h0) fail($sformatf("first read after the APB reset returned %08x", data));
    endtask

    // Apply a plain configuration of N data subcarriers at depth M
    static task automatic apply(int n, int m, int first, bit switch_next = 0, bit access_counters = 0);
      ilv_staging staging = new();
      ilv_config result;
      logic [31:0] data;
      int polls;
      staging.set_depth(m);
      staging.set_active(first, first + n - 1);
      staging.set_counts(0, 0);
      result = merge(staging);
      apb_write(ADDR_DEPTH, staging.depth);
      apb_write(ADDR_ACTIVE, staging.active);
      apb_write(ADDR_COUNTS, staging.counts);
      model.apply_issued(result);
      apb_write(ADDR_CTRL, 32'h1);
      if (access_counters) begin
        apb_write(ADDR_SHORT_SYMBOLS, 32'h0);
        events_sent[SHORT_SYMBOLS] = 0;
        apb_read(ADDR_DISCARDED_CELLS, data);
        apb_read(ADDR_CTRL, data);
        if (!data[0]) fail("the apply ended before the counters were accessed");
      end
      polls = 0;
      do begin
        apb_read(ADDR_CTRL, data);
        polls++;
      end while (data[0] && polls < 400);
      apb_read(ADDR_IRQ_STATUS, data);
      if (!data[IRQ_APPLY_DONE] || data[IRQ_CONFIG_ERROR])
        fail($sformatf("apply of %s: IRQ_STATUS %02x", result.describe(), data));
      apb_write(ADDR_IRQ_STATUS, 32'h7F);
      model.apply_finished();
      if (switch_next) note($sformatf("applied %s, installed at the next cfg_start", result.describe()));
      else note($sformatf("applied %s", result.describe()));
    endtask

    // Waits
    static task automatic wait_ready(int limit = 2000);
      int start;
      start = cycle;
      while (in_ready !== 1'b1 && cycle - start < limit) @(posedge clk);
      if (in_ready !== 1'b1) fail("in_ready never rose");
    endtask

    static task automatic wait_source(int limit = 200000);
      int start;
      start = cycle;
      while ((source.size() > 0 || offer_held) && cycle - start < limit) @(posedge clk);
      if (source.size() > 0 || offer_held) fail($sformatf("%0d cells never taken", source.size() + offer_held));
    endtask

    // Wait until every cell has left and every transfer has ended
    static task automatic wait_quiet(int limit = 20000);
      int start;
      wait_source();
      start = cycle;
      while ((model.expected.size() > 0 || !crossing_idle()) && cycle - start < limit) @(posedge clk);
      if (model.expected.size() > 0) fail($sformatf("%0d expected cells never left", model.expected.size()));
      if (!crossing_idle()) fail("the crossing model never came to rest");
      repeat (4) @(posedge pclk);
    endtask

    // Untimed traffic ends with the model at the counts read
    static task automatic resume_timing(string what);
      wait_quiet();
      check_sent(what);
      for (int kind = 0; kind < 2; kind++)
        crossing_start(kind, (events_sent[kind] > COUNT_LIMIT) ? COUNT_LIMIT : events_sent[kind]);
      timed = 1;
    endtask

    // Read a counter back to back until the source has run dry
    static task automatic poll_counter(int kind);
      logic [31:0] data;
      bit running;
      running = 1;
      fork
        begin
          wait_source();
          running = 0;
        end
        while (running) begin
          apb_read(counter_address(kind), data);
          reads++;
        end
      join
    endtask

    // Discards at one a cycle, then in bursts between symbols
    static task automatic test_discards();
      watchdog_ns = 400000;
      start_run();
      apply(8, 2, 100);
      wait_ready();
      push_symbols(8, 2);
      wait_quiet();

      note("6000 discards at one a cycle");
      first_taken = -1;
      ready_low_offered = 0;
      push_cells(6000, 0);
      poll_counter(DISCARDED_CELLS);
      if (last_taken - first_taken + 1 != 6000 || ready_low_offered != 0)
        fail($sformatf("6000 discards took %0d cycles, in_ready low in %0d", last_taken - first_taken + 1,
                       ready_low_offered));
      note($sformatf("%0d reads during the discards", reads));
      wait_quiet();
      check_sent("after 6000 discards");

      note("bursts of discards between symbols");
      for (int burst = 0; burst < 80; burst++) begin
        push_symbols(8, 1 + random_below(2));
        push_cells(1 + random_below(40), 0);
        push_idle(random_below(30));
      end
      poll_counter(DISCARDED_CELLS);
      wait_quiet();
      check_sent("after the bursts");
      note($sformatf("%0d discarded, %0d reads, %0d cells in, %0d out", events_sent[DISCARDED_CELLS], reads,
                     accepted_cells, delivered_cells));
    endtask

    // Short symbols back to back at N = 2, then mixed symbol lengths at N = 2 and N = 3
    // Padding holds cells in the input buffer, so the model's event times are not exact here and the counters are
    // checked once every transfer has ended.
    static task automatic test_short_symbols();
      watchdog_ns = 400000;
      start_run();
      apply(2, 2, 300);
      wait_ready();
      push_symbols(2, 3);
      wait_quiet();

      note("2000 symbols of one cell at N=2");
      timed = 0;
      push_symbols(1, 2000);
      poll_counter(SHORT_SYMBOLS);
      resume_timing("after 2000 short symbols");

      note("symbols of 1 to 3 cells at N=2");
      timed = 0;
      repeat (600) push_cells(1 + random_below(3), 1);
      poll_counter(SHORT_SYMBOLS);
      resume_timing("after mixed symbols at N=2");

      note("symbols of 1 to 4 cells at N=3");
      apply(3, 3, 500, 1);
      timed = 0;
      push_cells(3, 1, 1);
      repeat (600) push_cells(1 + random_below(4), 1);
      poll_counter(DISCARDED_CELLS);
      resume_timing("after mixed symbols at N=3");
      note($sformatf("%0d short symbols, %0d discarded", events_sent[SHORT_SYMBOLS], events_sent[DISCARDED_CELLS]));
    endtask

    // DISCARDED_CELLS up to and past 0xFFFF at one discard a cycle
    static task automatic test_saturation();
      logic [31:0] data;
      watchdog_ns = 1200000;
      start_run();
      apply(8, 2, 100);
      wait_ready();

      note("65530 discards at one a cycle");
      push_cells(65530, 0);
      while (source.size() > 0) begin
        repeat (4000) @(posedge clk);
        apb_read(ADDR_DISCARDED_CELLS, data);
      end
      wait_quiet();
      check_sent("after 65530 discards");

      push_cells(5, 0);
      wait_quiet();
      check_sent("at 0xFFFF");
      push_cells(1, 0);
      wait_quiet();
      check_sent("one past 0xFFFF");
      push_cells(40, 0);
      wait_quiet();
      check_sent("forty past 0xFFFF");

      // The other counter counts on its own
      push_cells(3, 1);
      push_symbols(8, 1);
      wait_quiet();
      check_sent("a short symbol beside a saturated counter");
      clear_counter(DISCARDED_CELLS, 32'h0000_FFFF);
      check_sent("after the clear");
      push_cells(7, 0);
      push_symbols(8, 1);
      wait_quiet();
      check_sent("after the clear and seven discards");
    endtask

    // Register map of the counters
    static task automatic check_counter_map();
      logic [31:0] data;
      logic [11:0] unlisted [3];
      check_counter(SHORT_SYMBOLS, 0, "reset value");
      check_counter(DISCARDED_CELLS, 0, "reset value");

      // Counts to read back
      push_cells(5, 0);
      push_cells(3, 1);
      push_symbols(8, 1);
      wait_quiet();
      check_sent("counts of the map check");

      // Reads leave the counts, and the byte offset is ignored
      for (int offset = 0; offset < 4; offset++) begin
        apb_read(ADDR_SHORT_SYMBOLS + 12'(offset), data);
        if (data !== 32'd1) fail($sformatf("SHORT_SYMBOLS at offset %0d reads %08x", offset, data));
        apb_read(ADDR_DISCARDED_CELLS + 12'(offset), data);
        if (data !== 32'd5) fail($sformatf("DISCARDED_CELLS at offset %0d reads %08x", offset, data));
      end

      // A write clears its own counter only, whatever its data
      apb_write(ADDR_DISCARDED_CELLS + 12'd3, 32'hFFFF_FFFF);
      events_sent[DISCARDED_CELLS] = 0;
      check_sent("DISCARDED_CELLS written with ones");
      push_cells(2, 0);
      push_symbols(8, 1);
      wait_quiet();
      apb_write(ADDR_SHORT_SYMBOLS, 32'h0000_0007);
      events_sent[SHORT_SYMBOLS] = 0;
      check_sent("SHORT_SYMBOLS written with 7");

      // Neighbours are still unlisted
      unlisted = '{12'h048, 12'h04C, 12'h0FC};
      foreach (unlisted[u]) begin
        apb_write(unlisted[u], 32'hFFFF_FFFF, 1);
        apb_read(unlisted[u], data, 1);
        if (data !== 32'h0) fail($sformatf("unlisted address %03x reads %08x", unlisted[u], data));
      end
      check_sent("after the neighbours' accesses");

      // Neither address is refused while an injection is armed or an apply is pending
      apb_write(ADDR_INJECT, 32'h1 << INJECT_ARM);
      clear_counter(DISCARDED_CELLS, 32'h0);
      apb_read(ADDR_SHORT_SYMBOLS, data);
      apb_write(ADDR_INJECT, 32'h0, 1);
      apply(8, 2, 100, 0, 1);
      check_sent("while an injection is armed and an apply is pending");
    endtask

    // A clear in each pclk cycle around a transfer of nine discards
    // One discard starts a transfer, and nine more wait as the pending count for the next. The read, clear and read
    // run back to back at a fixed place in pclk, and the discards move one clk cycle later in each trial, so that the
    // transfer of nine moves from before the first read to after the second.
    static task automatic test_clear();
      logic [31:0] data;
      watchdog_ns = 300000;
      start_run();
      apply(8, 2, 100);
      wait_ready();
      check_counter_map();

      for (int trial = 0; trial < 40; trial++) begin
        push_cells(4 + trial % 3, 0);
        wait_quiet();
        @(posedge pclk);
        fork
          begin
            repeat (trial) @(posedge clk);
            #(clk_period / 8);
            push_cells(10, 0);
          end
          begin
            repeat (20) @(posedge pclk);
            apb_read(ADDR_DISCARDED_CELLS, data);
            apb_write(ADDR_DISCARDED_CELLS, random_next(), 0, 1);
            apb_read(ADDR_DISCARDED_CELLS, data, 0, 1);
          end
        join
        wait_quiet();
        check_model($sformatf("trial %0d", trial));
      end
      note($sformatf("clears: %0d met a transfer, %0d of them of more than one event, %0d met none", clears_met,
                     clears_met_many, clears_alone));
      if (clears_met_many == 0) fail("no clear met a transfer of more than one event");
      if (clears_alone < 20) fail("too few clears before and after a transfer");
    endtask

    // Events of one reset trial
    // A short symbol, then one discard whose transfer starts at once and nine that wait for the next transfer.
    static function automatic void push_trial_events();
      push_cells(3, 1);
      push_symbols(8, 1);
      push_idle(6);
      push_cells(10, 0);
    endfunction

    // Outcomes of the reset trials, by the count of events from before the reset that each counter gained
    // A counter that the first access after the reset clears has no such count.
    static function automatic void record_outcome(int start_count [2], int cleared);
      string key;
      int gained [2];
      string text [2];
      for (int kind = 0; kind < 2; kind++) begin
        gained[kind] = crossing_count(kind) - start_count[kind] - (events_sent[kind] - sent_at_reset[kind]);
        text[kind] = (kind == cleared) ? "cleared" : $sformatf("%0d", gained[kind]);
      end
      key = $sformatf("short %s discarded %s", text[SHORT_SYMBOLS], text[DISCARDED_CELLS]);
      if (crossing_count(SHORT_SYMBOLS) < 0 || crossing_count(DISCARDED_CELLS) < 0) key = "either of two";
      if (outcomes.exists(key)) outcomes[key]++;
      else outcomes[key] = 1;
    endfunction

    static task automatic print_outcomes(string what);
      foreach (outcomes[key]) note($sformatf("%s: %0d trials gained %s", what, outcomes[key], key));
    endtask

    // One reset trial: 0 rst_n alone, 1 preset_n alone, 2 both
    // Each reset is asserted at an eighth of a clk cycle that moves through the cycle from trial to trial, and is
    // followed by an access in the first cycle after it: a read or a write of a counter, and the first cell that
    // the core takes. Both resets start at one instant, or overlap with either first.
    static task automatic reset_trial(int kind, int trial);
      logic [31:0] data;
      int start_count [2];
      int access;
      bit write;
      access = (trial / 4) % 4;
      write = access >= 2;
      branched = 0;
      start_count = '{0, 0};
      if (kind == 0)
        for (int counter = 0; counter < 2; counter++) start_count[counter] = crossing_count(counter);
      push_trial_events();
      repeat (2 + trial) @(posedge clk);
      #(clk_period * (2 * (trial % 4) + 1) / 8);
      if (kind == 1) sent_at_reset = events_sent;
      case (kind)
        0: begin
          pulse_core_reset();
          if (write) apb_write(counter_address(access % 2), random_next());
          else apb_read(counter_address(access % 2), data);
        end
        1: pulse_apb_reset_then_access(access % 2, write);
        default: fork
          begin
            if (trial % 3 == 2) #(PCLK_PERIOD);
            pulse_core_reset();
          end
          begin
            if (trial % 3 == 1) #(clk_period * 1.5);
            pulse_apb_reset_then_access(access % 2, write);
          end
        join
      endcase
      if (kind != 1) begin
        source.delete();
        push_cells(2, 0);
        push_symbols(8, 1);
        apply(8, 2, 100);
      end
      wait_quiet();
      check_model($sformatf("trial %0d", trial));
      record_outcome(start_count, write ? access % 2 : -1);
      if (branched) note($sformatf("trial %0d: a synchronizer input changed inside its window", trial));
    endtask

    static task automatic test_resets(int kind);
      watchdog_ns = 2000000;
      start_run();
      apply(8, 2, 100);
      wait_ready();
      push_symbols(8, 2);
      wait_quiet();
      for (int trial = 0; trial < 64; trial++) reset_trial(kind, trial);
      print_outcomes((kind == 0) ? "core reset" : (kind == 1) ? "APB reset" : "both resets");
      if (kind == 1) long_apb_reset();
    endtask

    // A long APB reset while discards run at one a cycle
    // No transfer completes while preset_n is low, so the pending count fills and must stay at its limit.
    static task automatic long_apb_reset();
      logic [31:0] data;
      int taken;
      push_cells(200, 0);
      repeat (3) @(posedge clk);
      taken = events_sent[DISCARDED_CELLS];
      apb_reset_request = 1;
      repeat (60) @(posedge pclk);
      #(PCLK_PERIOD / 4);
      apb_reset_request = 0;
      repeat (4) @(posedge pclk);
      wait_quiet();
      apb_read(ADDR_DISCARDED_CELLS, data);
      note($sformatf("discards during a 60-cycle APB reset: %0d taken, %0d counted",
                     events_sent[DISCARDED_CELLS] - taken, data));
      if (data >= events_sent[DISCARDED_CELLS] - taken) fail("the pending count never reached its limit");
    endtask

    // Symbols of one cell at N = 1, where every cell without in_sym_start is discarded
    static task automatic test_one_cell();
      watchdog_ns = 300000;
      start_run();
      apply(1, 3, 700);
      wait_ready();

      note("3000 cells at N=1, a quarter without in_sym_start");
      for (int n = 0; n < 3000; n++) push_cells(1, random_below(4) != 0);
      poll_counter(DISCARDED_CELLS);
      wait_quiet();
      check_sent("after 3000 cells at N=1");
      if (events_sent[SHORT_SYMBOLS] != 0) fail("bench: a short symbol at N=1");
      note($sformatf("%0d discarded, %0d cells out", events_sent[DISCARDED_CELLS], delivered_cells));
    endtask

  endclass

  // Resets asserted, each asynchronously
  always @(negedge rst_n) begin
    core_edges = 0;
    core_reset_seen = 1;
    model.core_reset();
    steps::crossing_core_reset();
  end

  always @(negedge preset_n) begin
    apb_edges = 0;
    model.apb_reset(0);
    steps::crossing_apb_reset();
  end

  // Drive the input link
  initial begin
    forever begin
      @(posedge clk);
      #(clk_period / 4);
      if (!offer_held && source.size() > 0) begin
        offered = source.pop_front();
        offer_held = !offered.idle;
      end
      in_valid = offer_held;
      in_data = offer_held ? offered.data : random_label();
      in_sym_start = offer_held && offered.sym_start;
      in_cfg_start = offer_held && offered.cfg_start;
    end
  end

  // Ports at each clk edge, read before the edge's own updates
  // A port may still be held by its reset for two rising edges after the reset pin rises.
  always @(posedge clk) begin
    bit active;
    bit term [2];
    if (rst_n) core_edges++;
    active = rst_n && core_edges > 2;
    term = '{0, 0};
    if (core_reset_seen && !active) begin
      if (in_ready !== 1'b0) fail($sformatf("in_ready is %b during the core reset", in_ready));
      if (out_valid !== 1'b0) fail($sformatf("out_valid is %b during the core reset", out_valid));
    end else if (active) begin
      steps::take_input(term);
      steps::take_output();
    end
    for (int kind = 0; kind < 2; kind++) steps::crossing_core_edge(kind, active, term[kind]);
  end

  // APB side of the model at each pclk edge
  always @(posedge pclk) begin
    bit active;
    bit capture;
    bit write;
    if (preset_n) apb_edges++;
    active = preset_n && apb_edges > 2;
    capture = apb_psel && !apb_pwrite && !(apb_penable && apb_pready === 1'b1);
    write = apb_psel && apb_penable && apb_pready === 1'b1 && apb_pwrite;
    for (int kind = 0; kind < 2; kind++) steps::crossing_apb_edge(kind, active, capture, write, apb_paddr[11:2]);
  end

  // Choose the test
  initial begin
    for (int kind = 0; kind < 2; kind++) steps::crossing_start(kind, 0);
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("clk period %0.3f ns", clk_period));
    if (test_name == "discards") steps::test_discards();
    else if (test_name == "short_symbols") steps::test_short_symbols();
    else if (test_name == "saturation") steps::test_saturation();
    else if (test_name == "clear") steps::test_clear();
    else if (test_name == "core_reset") steps::test_resets(0);
    else if (test_name == "apb_reset") steps::test_resets(1);
    else if (test_name == "both_resets") steps::test_resets(2);
    else if (test_name == "one_cell") steps::test_one_cell();
    else fail($sformatf("unknown test %s", test_name));
    note($sformatf("%0d cells in, %0d cells out, %0d cycles", accepted_cells, delivered_cells, cycle));
    finish_bench();
  end

endmodule
