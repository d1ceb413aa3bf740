`timescale 1ns/1ps

module rambutan_scl_tb;
  import scl_scoreboard::*;

  localparam int BIAS_DEPTH = 320;               // the top's default
  localparam int SWEEP_LENGTH = BIAS_DEPTH > 128 ? BIAS_DEPTH : 128;
  localparam int SWEEP_START_LIMIT = 12;         // edges from the first active edge to the first sweep record
  localparam realtime SAMPLE_LEAD = 0.010;       // outputs are sampled this long before an edge
  localparam realtime DRIVE_DELAY = 0.060;       // inputs change this long after an edge
  localparam realtime PCLK_PERIOD = 5.0;
  localparam realtime PCLK_OFFSET = 0.777;
  localparam int MAX_ERRORS = 25;
  localparam int CONTROL_SETTLE_PCLK = 30;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int SWEEP_INVALIDATE_DELAY = 2;     // edges from the last sweep record to a waiting command's invalidate
  localparam int SNAPSHOT_AGE_PCLK = 9;          // oldest STATUS or TRAIN_COUNT snapshot a read may return
  localparam int SNAPSHOT_WAIT_PCLK = 9;         // edges after presetn's first possible completion with status pslverr

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00c;
  localparam logic [11:0] ADDRESS_TRAIN_COUNT = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h5343_4c01;

  // DUT PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         retire0_valid = 1'b0;
  logic         retire1_valid = 1'b0;
  logic [47:0]  retire0_pc = '0;
  logic         retire0_taken = 1'b0;
  logic         retire0_pred_taken = 1'b0;
  logic [1:0]   retire0_pred_conf = '0;
  logic [63:0]  retire0_ghist = '0;
  logic [47:0]  retire1_pc = '0;
  logic         retire1_taken = 1'b0;
  logic         retire1_pred_taken = 1'b0;
  logic [1:0]   retire1_pred_conf = '0;
  logic [63:0]  retire1_ghist = '0;
  logic         retire_ready;
  logic         update_valid;
  logic [159:0] update_record;
  logic         fetch_in_valid = 1'b0;
  logic [30:0]  fetch_in_predecode = '0;
  logic [255:0] fetch_in_line = '0;
  logic         fetch_out_valid;
  logic [30:0]  fetch_out_predecode;
  logic [255:0] fetch_out_line;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  rambutan_scl dut (.*);

  // ERRORS
  int errors = 0;
  string test_name = "";

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d check failures", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %0.3f ns: %s", $realtime, message);
    if (errors == MAX_ERRORS) begin
      $display("ERROR: too many failures, run stopped");
      finish_bench();
    end
  endfunction

  // MODELS
  trainer_model trainer;
  copy_model copy;
  bit cfg_sc = 1'b1;                 // CONTROL as the core holds it
  bit cfg_loop = 1'b1;
  bit cfg_unsettled = 1'b0;
  logic [1:0] control_value = 2'b11; // CONTROL as the pclk side holds it
  int train_count = 0;               // training records since the core reset

  // STIMULUS STATE
  typedef enum {RETIRE_OFF, RETIRE_TWO, RETIRE_ONE, RETIRE_GAP, RETIRE_RANDOM} retire_mode_t;
  typedef enum {GEN_NONE, GEN_RANDOM, GEN_ADVERSARY, GEN_LOW, GEN_BOUNDARY, GEN_FIXED, GEN_TIGHT, GEN_PLAN} generator_t;
  typedef enum {FETCH_OFF, FETCH_ALWAYS, FETCH_RANDOM, FETCH_PATTERN} fetch_mode_t;

  retire_mode_t retire_mode = RETIRE_OFF;
  generator_t generator = GEN_NONE;
  fetch_mode_t fetch_mode = FETCH_OFF;
  int gap_cycles = 0;                // RETIRE_GAP: idle cycles after each transfer
  int gap_width = 1;                 // RETIRE_GAP: branches a transfer
  int gap_left = 0;
  int random_valid_percent = 60;
  int fetch_percent = 50;
  bit fetch_pattern [$];
  branch_t source [$];
  branch_t presented [2] = '{default: '0};
  int presented_count = 0;
  logic [63:0] global_history = 64'h5a5a_0f0f_3c3c_9696;

  // generator settings
  logic [47:0] pc_pool [64] = '{default: '0};
  int pool_size = 32;
  int pool_bias [64] = '{default: 50};
  int adversary_threshold = 0;
  int adversary_low_percent = 0;
  bit probe_enable = 1'b0;           // after each threshold wrap, a branch that only the old value leaves untrained
  bit probe_next = 1'b0;
  int probe_spacing = 0;
  int probe_found [5] = '{default: 0};
  int probe_missed = 0;
  int boundary_probes = 0;
  int hold_off = 0;                  // idle cycles before the next transfer
  int hold_off_after = 0;            // idle cycles after the transfer being presented
  int transfer_hold_off = 0;
  logic [47:0] fixed_pc = '0;
  bit fixed_taken = 1'b1;
  bit fixed_pred_taken = 1'b0;
  logic [1:0] fixed_pred_conf = 2'd3;
  logic [47:0] tight_pc = '0;
  int tight_exit_period = 0;
  int tight_count = 0;
  int tight_bubbles [$];             // tight branch numbers that follow a one-cycle bubble

  // GEN_PLAN: listed branches whose direction is chosen from the scoreboard when presented
  typedef enum {PLAN_CORRECT, PLAN_CHECK, PLAN_MISS, PLAN_IDLE} plan_kind_t;
  typedef struct {
    logic [47:0] pc;
    bit pred_taken;
    logic [1:0] pred_conf;
    plan_kind_t kind;
    int table_number;                // PLAN_CHECK: the bias table whose entry is checked
  } plan_item_t;

  plan_item_t plan [$];
  int bias_drift [2][BIAS_DEPTH] = '{default: '{default: 0}};  // steps of untrained branches
  bit bias_reached [2][BIAS_DEPTH] = '{default: '{default: 1'b0}};

  // CORE-SIDE TRACKING
  typedef enum {CORE_BOOT, CORE_IN_RESET, CORE_RELEASED, CORE_SWEEPING, CORE_RUNNING} core_phase_t;

  typedef struct {
    branch_t b;
    int serial;
    int accept_edge;
    int queue_edge;
    int pop_edge;
    int record_edge;
    bit loop_enable;
    corrector_result_t sc;
  } flight_t;

  typedef struct {
    logic [255:0] line;
    logic [30:0] predecode;
    int capture_edge;
    int due;
  } fetch_item_t;

  int core_edge = 0;
  core_phase_t core_phase = CORE_BOOT;
  int release_edge = 0;
  int release_quiet = 2;             // edges after the release with every handshake output low
  int active_edge = 0;
  int sweep_count = 0;
  int sweeps_seen = 0;
  int last_pop_edge = 0;
  int branch_serial = 0;
  int accepted_total = 0;
  flight_t flight [$];
  fetch_item_t fetch_expect [$];
  int invalidate_edges [$];
  int hold_check_from = 1 << 30;
  logic [159:0] previous_record = '0;
  logic [255:0] previous_fetch_line = '0;
  logic [30:0] previous_fetch_predecode = '0;
  bit retire_transfer = 1'b0;
  realtime core_reset_time = 0.0;
  realtime core_release_time = 0.0;
  int core_resets = 0;

  // measurements
  int last_accept_edge = 0;
  int last_record_sample = 0;
  int records_seen = 0;
  int branch_records_seen = 0;
  int last_fetch_capture_edge = 0;
  int last_fetch_out_sample = 0;
  int fetch_lines_out = 0;
  int fetch_lines_in = 0;
  bit measure_active = 1'b0;
  int measure_start_edge = 0;
  int measure_end_edge = 0;
  int measure_accepted = 0;
  bit measure_queue_emptied = 1'b0;
  int dropped_loop_writes = 0;
  int invalidates_seen = 0;
  int invalidate_offset_seen [5][5] = '{default: '{default: 0}};
  int invalidate_gap = -1;
  int last_branch_record_edge = 0;
  bit compare_after_sweep = 1'b0;
  int invalidate_after_hit = 0;      // invalidate at the edge that loaded a hitting branch into R

  bit background_on = 1'b0;
  bit background_busy = 1'b0;
  int background_count = 0;
  logic [31:0] last_train_count_read = '0;

  // trace check
  bit trace_check = 1'b0;
  record_t trace_expected [$];
  int trace_matched = 0;

  // loop invalidate commands
  typedef enum {COMMAND_NONE, COMMAND_PENDING, COMMAND_DONE} command_state_t;
  command_state_t command_state = COMMAND_NONE;
  bit command_seen = 1'b0;
  bit command_excused = 1'b0;
  int command_deadline = 0;
  bit command_after_sweep = 1'b0;    // completed during the sweep, so its invalidate follows the last sweep record
  int commands_due = 0;              // completed commands ahead of the one tracked, invalidate not yet seen
  int invalidate_log [$];            // record edges of command invalidates
  realtime invalidate_times [$];
  int sweep_end_edge = 0;            // edge of the last sweep record
  int trained_loop_records = 0;      // records with both the train and the loop write bit

  // CLOCKS
  real core_period = 1.111;
  realtime core_high = 0.556;
  realtime core_low = 0.555;
  realtime core_rise_time = 0.0;

  initial begin : core_clock
    real period;
    period = 1.111;
    void'($value$plusargs("period_ns=%f", period));
    core_period = period;
    core_high = $floor(period * 500.0 + 0.5) / 1000.0;
    core_low = period - core_high;
    forever begin
      #(core_low - SAMPLE_LEAD);
      core_sample();
      #(SAMPLE_LEAD);
      clk_core = 1'b1;
      core_edge++;
      core_rise_time = $realtime;
      #(DRIVE_DELAY);
      core_drive();
      #(core_high - DRIVE_DELAY);
      clk_core = 1'b0;
    end
  end

  int pclk_edge = 0;
  realtime pclk_rise_time = 0.0;
  realtime pclk_stretch = 0.0;       // added once to a low phase by align_pclk

  initial begin : apb_clock
    #(PCLK_OFFSET);
    forever begin
      #(PCLK_PERIOD / 2 - SAMPLE_LEAD + pclk_stretch);
      pclk_stretch = 0.0;
      pclk_sample();
      #(SAMPLE_LEAD);
      pclk = 1'b1;
      pclk_edge++;
      pclk_rise_time = $realtime;
      #(DRIVE_DELAY);
      pclk_drive();
      #(PCLK_PERIOD / 2 - DRIVE_DELAY);
      pclk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // CORE SAMPLE, JUST BEFORE EDGE core_edge + 1

  function automatic int queue_count_after(int e);
    int count;
    count = 0;
    foreach (flight[i])
      if (flight[i].queue_edge <= e && flight[i].pop_edge > e)
        count++;
    return count;
  endfunction

  function automatic int input_count_after(int e);
    int count;
    count = 0;
    foreach (flight[i])
      if (flight[i].accept_edge == e)
        count++;
    return count;
  endfunction

  function automatic void enter_core_reset();
    core_phase = CORE_IN_RESET;
    core_reset_time = $realtime;
    core_resets++;
    flight.delete();
    fetch_expect.delete();
    invalidate_edges.delete();
    presented_count = 0;
    hold_check_from = 1 << 30;
    if (command_state != COMMAND_NONE && !command_seen)
      command_excused = 1'b1;
    commands_due = 0;
    command_after_sweep = 1'b0;
    trainer.sweep();
    train_count = 0;
    last_train_count_read = 0;
  endfunction

  function automatic void check_quiet_outputs(string why);
    if (retire_ready !== 1'b0)
      fail($sformatf("retire_ready is %b %s", retire_ready, why));
    if (update_valid !== 1'b0)
      fail($sformatf("update_valid is %b %s", update_valid, why));
    if (fetch_out_valid !== 1'b0)
      fail($sformatf("fetch_out_valid is %b %s", fetch_out_valid, why));
  endfunction

  // Invalidates at edge E are ordered before the branch whose record edge is E+3 or later
  function automatic void apply_invalidates_before(int record_edge);
    while (invalidate_edges.size() > 0 && invalidate_edges[0] <= record_edge - 3) begin
      void'(invalidate_edges.pop_front());
      trainer.invalidate_loops();
    end
  endfunction

  function automatic void note_invalidate(int e);
    invalidate_log.push_back(e);
    invalidate_times.push_back($realtime);
    if (commands_due > 0) begin
      commands_due--;
      invalidates_seen++;
    end
    else if (command_state != COMMAND_NONE && !command_seen) begin
      command_seen = 1'b1;
      invalidates_seen++;
    end
    else begin
      fail($sformatf("record at edge %0d carries a loop invalidate with no command outstanding", e));
    end
    invalidate_edges.push_back(e);
  endfunction

  function automatic void check_branch_records(int n);
    int r;
    record_t expected;
    bit due;
    bit branch_due;
    r = n - 1;
    due = 1'b0;
    branch_due = 1'b0;
    expected = '0;
    apply_invalidates_before(r);
    if (flight.size() > 0 && flight[0].record_edge < r)
      fail($sformatf("bench lost track of branch %0d", flight[0].serial));
    if (flight.size() > 0 && flight[0].record_edge == r) begin
      flight_t f;
      loop_result_t l;
      bit dropped;
      f = flight.pop_front();
      l = trainer.loop(f.b, f.loop_enable);
      dropped = 1'b0;
      foreach (invalidate_edges[i]) begin
        if (invalidate_edges[i] == r - 1 || invalidate_edges[i] == r - 2)
          dropped = 1'b1;
        if (invalidate_edges[i] == r - 2 && l.hit)
          invalidate_after_hit++;
      end
      if (dropped && l.write) begin
        l.write = 1'b0;
        dropped_loop_writes++;
      end
      expected = branch_record(f.b, f.sc, l);
      branch_due = f.sc.train || l.write;
      due = branch_due;
      last_branch_record_edge = r;
    end
    if (update_valid === 1'b1 && update_record[INVALIDATE_BIT] === 1'b1) begin
      note_invalidate(r);
      // offset of the invalidate against the last branch ordered before it
      if (invalidate_gap >= 0 && last_branch_record_edge > 0) begin
        int last_before;
        int offset;
        last_before = last_branch_record_edge;
        foreach (flight[i])
          if (flight[i].record_edge <= r + 2)
            last_before = flight[i].record_edge;
        offset = r + 2 - last_before;
        if (offset >= 0 && offset <= invalidate_gap)
          invalidate_offset_seen[invalidate_gap][offset]++;
      end
      if (!branch_due)
        expected = '0;
      expected[INVALIDATE_BIT] = 1'b1;
      due = 1'b1;
    end
    if (due) begin
      if (update_valid !== 1'b1)
        fail($sformatf("no record at edge %0d, expected %h", r, expected));
      else if (update_record !== expected)
        fail($sformatf("record at edge %0d differs in%s: got %h expected %h", r,
                       record_difference(update_record, expected), update_record, expected));
    end
    else if (update_valid !== 1'b0) begin
      fail($sformatf("record at edge %0d when none is due: %h", r, update_record));
    end
    if (branch_due && trace_check) begin
      if (trace_expected.size() == 0) begin
        fail("DUT sends more branch records than the trace file holds");
      end
      else begin
        record_t from_file;
        from_file = trace_expected.pop_front();
        if (update_record !== from_file)
          fail($sformatf("record %0d of the trace differs from the file in%s: got %h file %h", trace_matched,
                         record_difference(update_record, from_file), update_record, from_file));
        trace_matched++;
      end
    end
    if (branch_due)
      branch_records_seen++;
  endfunction

  function automatic void check_sweep_records(int n);
    record_t expected;
    int r;
    r = n - 1;
    if (core_phase == CORE_RELEASED) begin
      if (update_valid === 1'b1) begin
        core_phase = CORE_SWEEPING;
        sweep_count = 0;
      end
      else if (n > active_edge + SWEEP_START_LIMIT) begin
        fail($sformatf("no sweep record by edge %0d after the reset release at edge %0d", r, release_edge));
        core_phase = CORE_SWEEPING;
        sweep_count = 0;
      end
    end
    if (core_phase != CORE_SWEEPING)
      return;
    expected = sweep_record(sweep_count, sweep_count == 0);
    if (update_valid !== 1'b1)
      fail($sformatf("sweep record %0d missing at edge %0d", sweep_count, r));
    else if (update_record !== expected)
      fail($sformatf("sweep record %0d at edge %0d differs in%s: got %h expected %h", sweep_count, r,
                     record_difference(update_record, expected), update_record, expected));
    sweep_count++;
    if (sweep_count < SWEEP_LENGTH) begin
      if (retire_ready !== 1'b0)
        fail($sformatf("retire_ready high during the sweep (record %0d)", sweep_count - 1));
    end
    else begin
      // retire_ready may rise in this cycle or the next
      int differences;
      sweeps_seen++;
      core_phase = CORE_RUNNING;
      last_pop_edge = n;
      cfg_sc = control_value[0];
      cfg_loop = control_value[1];
      hold_check_from = n + 1;
      compare_after_sweep = 1'b1;
      sweep_end_edge = r;
      if (command_after_sweep) begin
        command_after_sweep = 1'b0;
        command_deadline = n + SWEEP_INVALIDATE_DELAY - 1;
      end
    end
  endfunction

  function automatic void check_fetch(int n);
    if (fetch_expect.size() > 0 && fetch_expect[0].due < n) begin
      fail($sformatf("bench lost track of a fetch line due at %0d", fetch_expect[0].due));
      void'(fetch_expect.pop_front());
    end
    if (fetch_expect.size() > 0 && fetch_expect[0].due == n) begin
      fetch_item_t f;
      f = fetch_expect.pop_front();
      if (fetch_out_valid !== 1'b1)
        fail($sformatf("fetch line captured at edge %0d missing in the cycle before edge %0d", f.capture_edge, n));
      else if (fetch_out_line !== f.line || fetch_out_predecode !== f.predecode)
        fail($sformatf("fetch line captured at edge %0d has wrong data: line %h predecode %h", f.capture_edge,
                       fetch_out_line, fetch_out_predecode));
    end
    else if (fetch_out_valid !== 1'b0) begin
      fail($sformatf("fetch_out_valid high before edge %0d with no line due", n));
    end
    if (fetch_out_valid === 1'b1) begin
      fetch_lines_out++;
      last_fetch_out_sample = n;
    end
  endfunction

  function automatic void check_holds(int n);
    if (n < hold_check_from)
      return;
    if (update_valid === 1'b0 && update_record !== previous_record)
      fail($sformatf("update_record changed while update_valid was low: %h to %h", previous_record, update_record));
    if (fetch_out_valid === 1'b0 && (fetch_out_line !== previous_fetch_line
                                     || fetch_out_predecode !== previous_fetch_predecode))
      fail("fetch_out_line or fetch_out_predecode changed while fetch_out_valid was low");
  endfunction

  function automatic void accept_branch(branch_t b, int n);
    flight_t f;
    f.b = b;
    f.serial = branch_serial++;
    f.accept_edge = n;
    f.queue_edge = n + 1;
    f.pop_edge = (f.queue_edge + 1 > last_pop_edge + 1) ? f.queue_edge + 1 : last_pop_edge + 1;
    last_pop_edge = f.pop_edge;
    f.record_edge = f.pop_edge + 4;
    f.loop_enable = cfg_loop;
    if (cfg_unsettled)
      fail("bench: a branch was accepted while a CONTROL change was on its way to the core");
    f.sc = trainer.corrector(b, cfg_sc, 1'b1);
    flight.push_back(f);
    accepted_total++;
    last_accept_edge = n;
    if (measure_active && n >= measure_start_edge && n < measure_end_edge)
      measure_accepted++;
  endfunction

  function automatic void core_sample();
    int n;
    int expected_count;
    bit expected_ready;
    n = core_edge + 1;
    retire_transfer = 1'b0;

    if (core_phase == CORE_BOOT) begin
      if (rst_core_n === 1'b0)
        enter_core_reset();
      return;
    end

    if (rst_core_n !== 1'b1) begin
      if (core_phase != CORE_IN_RESET)
        enter_core_reset();
      check_quiet_outputs("while rst_core_n is low");
      return;
    end

    // In test mode rst_core_n drives both reset terms, so the logic leaves reset at once.
    if (core_phase == CORE_IN_RESET) begin
      core_phase = CORE_RELEASED;
      release_edge = n;
      release_quiet = test_mode === 1'b1 ? 0 : 2;
      active_edge = test_mode === 1'b1 ? n : n + 3;
      core_release_time = $realtime;
    end

    // the synchronizer holds every handshake output low up to edge m+2
    if (core_phase == CORE_RELEASED && n <= release_edge + release_quiet) begin
      check_quiet_outputs("before the core reset has passed its synchronizer");
    end
    else begin
      if ($isunknown({retire_ready, update_valid, fetch_out_valid}))
        fail("unknown value on a core handshake output after reset");
      if (core_phase == CORE_RUNNING) begin
        check_branch_records(n);
        expected_count = queue_count_after(n - 1) + input_count_after(n - 1);
        if (expected_count > 16)
          fail($sformatf("bench model holds %0d branches in the queue", expected_count));
        expected_ready = expected_count <= 14;
        if (n > hold_check_from && retire_ready !== expected_ready)
          fail($sformatf("retire_ready is %b before edge %0d, expected %b (%0d branches held)", retire_ready, n,
                         expected_ready, expected_count));
        if (measure_active && n - 1 >= measure_start_edge && n - 1 < measure_end_edge
            && queue_count_after(n - 1) == 0)
          measure_queue_emptied = 1'b1;
      end
      else begin
        if (core_phase == CORE_RELEASED && retire_ready !== 1'b0)
          fail("retire_ready high before the sweep");
        check_sweep_records(n);
      end
      check_fetch(n);
      check_holds(n);
    end

    if (update_valid === 1'b1) begin
      copy.apply(update_record);
      records_seen++;
      last_record_sample = n;
      if (update_record[TRAIN_BIT] === 1'b1)
        train_count++;
      if (update_record[TRAIN_BIT] === 1'b1 && update_record[LOOP_WRITE_BIT] === 1'b1)
        trained_loop_records++;
    end
    if (compare_after_sweep) begin
      int differences;
      compare_after_sweep = 1'b0;
      differences = trainer.compare(copy, "copy after sweep");
      if (differences != 0)
        fail($sformatf("copy model differs from the scoreboard after the sweep in %0d places", differences));
    end
    previous_record = update_record;
    previous_fetch_line = fetch_out_line;
    previous_fetch_predecode = fetch_out_predecode;

    // command that completed without its invalidate
    if (command_state == COMMAND_DONE && !command_seen && n > command_deadline) begin
      if (!command_excused)
        fail("a COMMAND loop invalidate completed on APB but no record carried the invalidate");
      command_state = COMMAND_NONE;
    end
    else if (command_state == COMMAND_DONE && command_seen) begin
      command_state = COMMAND_NONE;
    end

    // transfers at edge n
    if (retire0_valid === 1'b1 && retire_ready === 1'b1) begin
      retire_transfer = 1'b1;
      if (core_phase != CORE_RUNNING) begin
        fail($sformatf("retire transfer at edge %0d before the sweep ended", n));
      end
      else begin
        accept_branch(presented[0], n);
        if (retire1_valid === 1'b1)
          accept_branch(presented[1], n);
      end
    end
    if (fetch_in_valid === 1'b1) begin
      fetch_lines_in++;
      if (n >= active_edge) begin
        fetch_item_t f;
        f.line = fetch_in_line;
        f.predecode = fetch_in_predecode;
        f.capture_edge = n;
        f.due = n + 2;
        fetch_expect.push_back(f);
        last_fetch_capture_edge = n;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // CORE DRIVE, JUST AFTER EDGE core_edge

  function automatic logic [47:0] random_pc();
    return {16'h55d4, $urandom()} & ~48'h3;
  endfunction

  function automatic logic [47:0] pc_with_set(int set);
    logic [47:0] pc;
    do
      pc = random_pc();
    while (fold({16'd0, pc}, 48, 5) != set);
    return pc;
  endfunction

  function automatic logic [47:0] pc_with_local(int index);
    logic [47:0] pc;
    do
      pc = random_pc();
    while (fold({16'd0, pc}, 48, 6) != index);
    return pc;
  endfunction

  function automatic void bias_indices_of(logic [47:0] pc, bit pred_taken, logic [1:0] pred_conf,
                                          output int unsigned index [2]);
    corrector_result_t r;
    branch_t b;
    b = '0;
    b.pc = pc;
    b.pred_taken = pred_taken;
    b.pred_conf = pred_conf;
    trainer.indices(b, 16'd0, r);
    index = r.bias_index;
  endfunction

  // The key's low bits are pc[w-1:0] shifted up by the prediction bits, so the folded index
  // takes them rotated by that shift. The low bits are solved for one of the folded values
  // that reduce to the entry.
  function automatic logic [47:0] pc_with_bias(int table_number, int index, bit pred_taken, logic [1:0] pred_conf);
    int width;
    int shift;
    int unsigned mask;
    int unsigned base;
    int unsigned value;
    int unsigned need;
    int unsigned got [2];
    logic [47:0] pc;
    width = trainer.index_width;
    mask = (32'd1 << width) - 1;
    shift = table_number == 0 ? 1 : 3;
    pc = random_pc() & ~48'(mask);
    if (table_number == 0)
      base = fold({15'd0, pc, pred_taken}, 49, width);
    else
      base = fold({13'd0, pc, pred_taken, pred_conf}, 51, width);
    value = index;
    if (index + BIAS_DEPTH <= mask && $urandom_range(1) == 1)
      value = index + BIAS_DEPTH;
    need = value ^ base;
    pc = pc | 48'(((need >> shift) | (need << (width - shift))) & mask);
    bias_indices_of(pc, pred_taken, pred_conf, got);
    if (got[table_number] != index)
      fail($sformatf("bench: PC %h gives bias table %0d entry %0d, not %0d", pc, table_number, got[table_number],
                     index));
    return pc;
  endfunction

  // one branch on every local history entry
  function automatic void push_local_sweep(bit taken);
    for (int i = 0; i < 64; i++)
      source.push_back(make_branch(pc_with_local(i), taken, 1'b0, 2'd0));
  endfunction

  function automatic branch_t make_branch(logic [47:0] pc, bit taken, bit pred_taken, logic [1:0] pred_conf);
    branch_t b;
    b.pc = pc;
    b.taken = taken;
    b.pred_taken = pred_taken;
    b.pred_conf = pred_conf;
    b.ghist = global_history;
    global_history = {global_history[62:0], taken};
    return b;
  endfunction

  function automatic void setup_pool(int size);
    pool_size = size;
    for (int i = 0; i < size; i++) begin
      pc_pool[i] = random_pc();
      case ($urandom_range(3))
        0: pool_bias[i] = 5;
        1: pool_bias[i] = 95;
        2: pool_bias[i] = 50;
        default: pool_bias[i] = 80;
      endcase
    end
  endfunction

  function automatic branch_t generate_branch();
    branch_t b;
    corrector_result_t peek;
    logic [47:0] pc;
    bit taken;
    bit pred_taken;
    case (generator)
      GEN_RANDOM: begin
        int i;
        i = $urandom_range(pool_size - 1);
        pc = ($urandom_range(15) == 0) ? random_pc() : pc_pool[i];
        taken = $urandom_range(99) < pool_bias[i];
        pred_taken = ($urandom_range(99) < 75) ? taken : !taken;
        b = make_branch(pc, taken, pred_taken, 2'($urandom_range(3)));
      end
      GEN_ADVERSARY: begin
        if (probe_next) begin
          b = threshold_probe();
        end
        else begin
          b = make_branch(pc_with_set(adversary_threshold), 1'b0, 1'($urandom_range(1)), 2'($urandom_range(3)));
          b.ghist = {$urandom(), $urandom()};
          peek = trainer.corrector(b, cfg_sc, 1'b0);
          if ($urandom_range(99) < adversary_low_percent)
            b.taken = peek.sum >= 0;
          else
            b.taken = !(peek.sum >= 0);
          // a mispredicted branch at step 31 raises the threshold by one
          if (probe_enable && !b.taken == (peek.sum >= 0) && trainer.step[adversary_threshold] == 31
              && trainer.threshold[adversary_threshold] < 100 && trainer.threshold[adversary_threshold] % 2 == 0) begin
            probe_next = 1'b1;
            hold_off_after = probe_spacing;
          end
        end
      end
      GEN_BOUNDARY: begin
        // a correct branch whose |sum| is one step either side of its threshold, so that a
        // counter off by one flips its training decision
        bit found;
        found = 1'b0;
        for (int attempt = 0; attempt < 600 && !found; attempt++) begin
          int i;
          int magnitude;
          int below;
          i = $urandom_range(pool_size - 1);
          b.pc = ($urandom_range(3) == 0) ? random_pc() : pc_pool[i];
          b.pred_taken = 1'($urandom_range(1));
          b.pred_conf = 2'($urandom_range(3));
          b.ghist = ($urandom_range(1) == 0) ? global_history : {$urandom(), $urandom()};
          b.taken = 1'b0;
          peek = trainer.corrector(b, cfg_sc, 1'b0);
          magnitude = peek.sum < 0 ? -peek.sum : peek.sum;
          below = peek.threshold_seen - 1 - ((peek.threshold_seen - 1) % 2);
          if (magnitude == below || magnitude == below + 2) begin
            b.taken = peek.sum >= 0;
            found = 1'b1;
            boundary_probes++;
          end
        end
        if (!found)
          b = make_branch(pc_pool[$urandom_range(pool_size - 1)], 1'($urandom_range(1)), 1'b1, 2'd1);
        global_history = {global_history[62:0], b.taken};
      end
      GEN_LOW: begin
        // correct and under the threshold, so the step counts down
        for (int attempt = 0; attempt < 200; attempt++) begin
          b = make_branch(pc_with_set(adversary_threshold), 1'b0, 1'($urandom_range(1)), 2'd0);
          b.ghist = {$urandom(), $urandom()};
          peek = trainer.corrector(b, cfg_sc, 1'b0);
          b.taken = peek.sum >= 0;
          if ((peek.sum < 0 ? -peek.sum : peek.sum) < peek.threshold_seen)
            break;
        end
      end
      GEN_FIXED: begin
        b = make_branch(fixed_pc, fixed_taken, fixed_pred_taken, fixed_pred_conf);
        b.ghist = {$urandom(), $urandom()};
      end
      GEN_TIGHT: begin
        tight_count++;
        taken = !(tight_exit_period > 0 && tight_count % tight_exit_period == 0);
        if (tight_bubbles.size() > 0 && tight_bubbles[0] == tight_count + 1) begin
          void'(tight_bubbles.pop_front());
          hold_off_after = 1;
        end
        b = make_branch(tight_pc, taken, 1'b0, 2'd1);
      end
      GEN_PLAN: begin
        plan_item_t item;
        item = plan.pop_front();
        b.pc = item.pc;
        b.pred_taken = item.pred_taken;
        b.pred_conf = item.pred_conf;
        b.ghist = global_history;
        b.taken = 1'b0;
        peek = trainer.corrector(b, cfg_sc, 1'b0);
        b.taken = (item.kind == PLAN_MISS) ? !(peek.sum >= 0) : peek.sum >= 0;
        peek = trainer.corrector(b, cfg_sc, 1'b0);
        // An untrained branch that moved its bias counters anyway would change the decision of
        // a later branch on them. Count the check branches for which it would.
        for (int k = 0; k < 2; k++) begin
          int moved;
          int sum;
          moved = saturate_counter(trainer.bias[k][peek.bias_index[k]] + bias_drift[k][peek.bias_index[k]])
                  - trainer.bias[k][peek.bias_index[k]];
          sum = peek.sum + 2 * moved;
          if (item.kind == PLAN_CHECK && k == item.table_number && !peek.train
              && ((sum >= 0) != b.taken || (sum < 0 ? -sum : sum) < peek.threshold_seen))
            bias_reached[k][peek.bias_index[k]] = 1'b1;
          if (!peek.train)
            bias_drift[k][peek.bias_index[k]] += b.taken ? 1 : -1;
        end
      end
      default: begin
        b = make_branch(random_pc(), 1'b0, 1'b0, 2'd0);
      end
    endcase
    return b;
  endfunction

  // Correct branch on the entry just raised, with |sum| equal to the old threshold, so that it
  // trains only if it wrongly compares against the new value
  function automatic branch_t threshold_probe();
    branch_t b;
    corrector_result_t peek;
    int target;
    probe_next = 1'b0;
    target = trainer.threshold[adversary_threshold] - 1;
    for (int attempt = 0; attempt < 1500; attempt++) begin
      b.pc = pc_with_set(adversary_threshold);
      b.pred_taken = 1'($urandom_range(1));
      b.pred_conf = 2'($urandom_range(3));
      b.ghist = {$urandom(), $urandom()};
      b.taken = 1'b0;
      peek = trainer.corrector(b, cfg_sc, 1'b0);
      if ((peek.sum < 0 ? -peek.sum : peek.sum) == target && peek.threshold_seen == target) begin
        b.taken = peek.sum >= 0;
        probe_found[probe_spacing]++;
        return b;
      end
    end
    probe_missed++;
    b = make_branch(pc_with_set((adversary_threshold + 1) % 32), 1'b0, 1'b0, 2'd0);
    return b;
  endfunction

  function automatic bit next_branch(output branch_t b);
    if (source.size() > 0) begin
      b = source.pop_front();
      return 1'b1;
    end
    if (generator == GEN_PLAN && plan.size() == 0)
      return 1'b0;
    if (generator == GEN_PLAN && plan[0].kind == PLAN_IDLE) begin
      void'(plan.pop_front());
      return 1'b0;
    end
    if (generator != GEN_NONE) begin
      b = generate_branch();
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void present(int width);
    presented_count = 0;
    hold_off_after = 0;
    for (int i = 0; i < width; i++) begin
      branch_t b;
      if (next_branch(b)) begin
        presented[presented_count] = b;
        presented_count++;
      end
    end
    transfer_hold_off = hold_off_after;
  endfunction

  function automatic void core_drive();
    bit drive;
    if (retire_transfer) begin
      presented_count = 0;
      if (retire_mode == RETIRE_GAP)
        gap_left = gap_cycles;
      hold_off = transfer_hold_off;
      transfer_hold_off = 0;
    end

    // choose the next transfer
    if (presented_count == 0 && hold_off > 0) begin
      hold_off--;
    end
    else if (presented_count == 0 && core_phase != CORE_IN_RESET) begin
      case (retire_mode)
        RETIRE_TWO:
          present(2);
        RETIRE_ONE:
          present(1);
        RETIRE_GAP: begin
          if (gap_left > 0)
            gap_left--;
          else
            present(gap_width);
        end
        RETIRE_RANDOM: begin
          if ($urandom_range(99) < random_valid_percent)
            present(1 + $urandom_range(1));
        end
        default: ;
      endcase
    end

    // retire port, with junk on idle slots
    drive = presented_count > 0;
    retire0_valid = drive;
    retire1_valid = drive ? presented_count > 1 : ($urandom_range(7) == 0);
    {retire0_ghist, retire0_pred_conf, retire0_pred_taken, retire0_taken, retire0_pc} =
        drive ? presented[0] : {$urandom(), $urandom(), $urandom(), $urandom()};
    {retire1_ghist, retire1_pred_conf, retire1_pred_taken, retire1_taken, retire1_pc} =
        presented_count > 1 ? presented[1] : {$urandom(), $urandom(), $urandom(), $urandom()};

    // fetch bus
    case (fetch_mode)
      FETCH_ALWAYS:
        fetch_in_valid = 1'b1;
      FETCH_RANDOM:
        fetch_in_valid = $urandom_range(99) < fetch_percent;
      FETCH_PATTERN:
        fetch_in_valid = fetch_pattern.size() > 0 ? fetch_pattern.pop_front() : 1'b0;
      default:
        fetch_in_valid = 1'b0;
    endcase
    for (int i = 0; i < 8; i++)
      fetch_in_line[32 * i +: 32] = $urandom();
    fetch_in_predecode = 31'($urandom());
  endfunction

  // ---------------------------------------------------------------------------
  // APB MASTER

  typedef enum {APB_IDLE, APB_SETUP, APB_ACCESS} apb_state_t;
  typedef enum {APB_BOOT, APB_IN_RESET, APB_RUNNING} apb_phase_t;

  apb_state_t apb_state = APB_IDLE;
  apb_phase_t apb_phase = APB_BOOT;
  int apb_release_edge = 0;
  bit apb_release_quiet = 1'b1;      // released through the synchronizer, not in test mode
  realtime apb_release_time = 0.0;
  bit apb_request = 1'b0;
  bit apb_lock = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  bit apb_done = 1'b0;
  bit apb_completed = 1'b0;
  logic [31:0] apb_result_data = '0;
  bit apb_result_error = 1'b0;
  int apb_result_waits = 0;
  int apb_result_edge = 0;
  int apb_waits = 0;
  int train_count_at_pclk [64] = '{default: 0};

  function automatic void pclk_sample();
    int k;
    k = pclk_edge + 1;
    apb_completed = 1'b0;
    train_count_at_pclk[k % 64] = train_count;
    if (apb_phase == APB_BOOT) begin
      if (presetn === 1'b0)
        apb_phase = APB_IN_RESET;
      return;
    end
    if (presetn !== 1'b1) begin
      apb_phase = APB_IN_RESET;
      control_value = 2'b11;
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b while presetn is low", apb_pready));
      if (apb_state == APB_ACCESS)
        apb_waits++;
      return;
    end
    if (apb_phase == APB_IN_RESET) begin
      apb_phase = APB_RUNNING;
      apb_release_edge = k;
      apb_release_quiet = test_mode !== 1'b1;
      apb_release_time = $realtime;
    end
    if (apb_release_quiet && k <= apb_release_edge + 2) begin
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready high %0d pclk edges after presetn rose", k - apb_release_edge));
    end
    else if ($isunknown(apb_pready)) begin
      fail("apb_pready unknown after reset");
    end
    if (apb_state == APB_ACCESS) begin
      if (apb_pready === 1'b1) begin
        apb_completed = 1'b1;
        apb_result_data = apb_prdata;
        apb_result_error = apb_pslverr;
        apb_result_waits = apb_waits;
        apb_result_edge = k;
        if ($isunknown({apb_prdata, apb_pslverr}))
          fail("apb_prdata or apb_pslverr unknown at the end of a transfer");
      end
      else begin
        apb_waits++;
        if (apb_waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB access to %h still waiting after %0d pclk cycles", apb_paddr, apb_waits));
          finish_bench();
        end
      end
    end
  endfunction

  // back-to-back transfers, with no idle cycle between them
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_item_t;

  apb_item_t burst [$];
  logic [31:0] burst_data [$];
  bit burst_error [$];
  int burst_waits [$];
  int burst_edges [$];
  bit burst_active = 1'b0;

  function automatic void apb_setup(bit write, logic [11:0] address, logic [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_state = APB_SETUP;
  endfunction

  function automatic void pclk_drive();
    if (apb_state == APB_ACCESS && apb_completed) begin
      apb_state = APB_IDLE;
      if (burst_active) begin
        burst_data.push_back(apb_result_data);
        burst_error.push_back(apb_result_error);
        burst_waits.push_back(apb_result_waits);
        burst_edges.push_back(apb_result_edge);
        if (burst.size() > 0) begin
          apb_item_t item;
          item = burst.pop_front();
          apb_setup(item.write, item.address, item.data);
          return;
        end
        burst_active = 1'b0;
      end
      apb_done = 1'b1;
    end
    if (apb_state == APB_IDLE && apb_request) begin
      apb_request = 1'b0;
      apb_setup(apb_request_write, apb_request_address, apb_request_data);
    end
    else if (apb_state == APB_SETUP) begin
      apb_penable = 1'b1;
      apb_state = APB_ACCESS;
      apb_waits = 0;
    end
    else if (apb_state == APB_IDLE) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'($urandom_range(1));
      apb_paddr = 12'($urandom());
      apb_pwdata = $urandom();
    end
  endfunction

  // runs the items in burst back to back; results in burst_data, burst_error, burst_waits and burst_edges
  task automatic apb_burst();
    apb_item_t first;
    while (apb_lock)
      @(apb_lock);
    apb_lock = 1'b1;
    burst_data.delete();
    burst_error.delete();
    burst_waits.delete();
    burst_edges.delete();
    first = burst.pop_front();
    apb_request_write = first.write;
    apb_request_address = first.address;
    apb_request_data = first.data;
    burst_active = 1'b1;
    apb_done = 1'b0;
    apb_request = 1'b1;
    wait (apb_done == 1'b1);
    apb_lock = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits);
    while (apb_lock)
      @(apb_lock);
    apb_lock = 1'b1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_done = 1'b0;
    apb_request = 1'b1;
    if (write && address[11:2] == ADDRESS_COMMAND[11:2] && data[0])
      command_started();
    wait (apb_done == 1'b1);
    read_data = apb_result_data;
    error = apb_result_error;
    waits = apb_result_waits;
    apb_lock = 1'b0;
    if (write && address[11:2] == ADDRESS_COMMAND[11:2] && data[0])
      command_ended(error);
  endtask

  // command bookkeeping around a COMMAND write
  function automatic void command_started();
    if (command_state == COMMAND_DONE && !command_seen)
      commands_due++;
    command_state = COMMAND_PENDING;
    command_seen = 1'b0;
    command_excused = 1'b0;
  endfunction

  function automatic void command_ended(bit error);
    if (error) begin
      if (command_seen)
        fail("a COMMAND write ended with PSLVERR but its invalidate was executed");
      command_state = COMMAND_NONE;
    end
    else begin
      command_state = COMMAND_DONE;
      command_deadline = core_edge + 24;
      if (core_phase != CORE_RUNNING) begin
        command_after_sweep = 1'b1;
        command_deadline = 1 << 30;
      end
    end
  endfunction

  // the APB domain and the core have been steady since the transfer began
  function automatic bit apb_steady(realtime start);
    return apb_phase == APB_RUNNING && start > apb_release_time + 4 * PCLK_PERIOD;
  endfunction

  function automatic bit core_steady(realtime start);
    return core_phase == CORE_RUNNING && rst_core_n === 1'b1 && start > core_release_time + 8 * PCLK_PERIOD;
  endfunction

  function automatic bit core_held_in_reset(realtime start);
    return rst_core_n === 1'b0 && start > core_reset_time + 4 * PCLK_PERIOD;
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit error;
    int waits;
    realtime start;
    start = $realtime;
    apb_transfer(1'b1, address, data, read_data, error, waits);
    if (error !== expect_error)
      fail($sformatf("APB write of %h to %h ended with pslverr %b, expected %b", data, address, error, expect_error));
    if (address[11:2] != ADDRESS_COMMAND[11:2] && apb_steady(start) && waits != 0)
      fail($sformatf("APB write to %h took %0d wait cycles", address, waits));
    if (address[11:2] == ADDRESS_CONTROL[11:2] && !error)
      control_value = data[1:0];
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    int waits;
    realtime start;
    start = $realtime;
    apb_transfer(1'b0, address, '0, data, error, waits);
    if (error !== expect_error)
      fail($sformatf("APB read of %h ended with pslverr %b, expected %b", address, error, expect_error));
    if (apb_steady(start) && waits != 0)
      fail($sformatf("APB read of %h took %0d wait cycles", address, waits));
  endtask

  task automatic apb_read_expect(logic [11:0] address, logic [31:0] expected, bit expect_error = 1'b0);
    logic [31:0] data;
    apb_read(address, data, expect_error);
    if (data !== expected)
      fail($sformatf("APB read of %h returned %h, expected %h", address, data, expected));
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // After presetn, STATUS and TRAIN_COUNT reads end with pslverr until a snapshot taken since the release has
  // arrived. The first word starts at the first edge at which an access can complete, and its snapshot is
  // loaded three edges later. Errors are accepted up to nine edges after that first edge, which covers the
  // 8.5 pclk cycles that the snapshot may take.
  int snapshot_waits = 0;             // background status reads ended with pslverr before the first snapshot

  function automatic bit snapshot_wait(int k);
    int first;
    bit waiting;
    first = apb_release_edge + (apb_release_quiet ? 3 : 0);
    waiting = apb_phase == APB_RUNNING && apb_release_edge > 0 && k <= first + SNAPSHOT_WAIT_PCLK;
    if (waiting && apb_result_error === 1'b1)
      snapshot_waits++;
    return waiting;
  endfunction

  // background reads while resets come and go

  task automatic background_access();
    logic [31:0] data;
    bit error;
    int waits;
    int choice;
    realtime start;
    bit core_was_held;
    bit core_was_steady;
    choice = $urandom_range(5);
    start = $realtime;
    core_was_held = core_held_in_reset(start);
    core_was_steady = core_steady(start);
    case (choice)
      0, 1: begin
        apb_transfer(1'b0, ADDRESS_ID, '0, data, error, waits);
        if (error !== 1'b0 || data !== ID_VALUE)
          fail($sformatf("ID read returned %h pslverr %b", data, error));
      end
      2: begin
        apb_transfer(1'b0, ADDRESS_CONTROL, '0, data, error, waits);
        if (error !== 1'b0 || data !== {30'd0, control_value})
          fail($sformatf("CONTROL read returned %h pslverr %b, expected %h", data, error, control_value));
      end
      3: begin
        apb_transfer(1'b0, ADDRESS_STATUS, '0, data, error, waits);
        if (core_was_held && rst_core_n === 1'b0 && error !== 1'b1)
          fail("STATUS read during a core reset ended without pslverr");
        if (core_was_steady && core_steady(start) && error !== 1'b0 && !snapshot_wait(apb_result_edge))
          fail("STATUS read with the core running ended with pslverr");
        if (!error && (data[31:9] != 0 || data[3:2] != 0 || data[8:4] > 16))
          fail($sformatf("STATUS read returned %h", data));
      end
      4: begin
        apb_transfer(1'b0, ADDRESS_TRAIN_COUNT, '0, data, error, waits);
        if (core_was_held && rst_core_n === 1'b0 && error !== 1'b1)
          fail("TRAIN_COUNT read during a core reset ended without pslverr");
        if (core_was_steady && core_steady(start) && !(error === 1'b1 && snapshot_wait(apb_result_edge))) begin
          if (error !== 1'b0)
            fail("TRAIN_COUNT read with the core running ended with pslverr");
          else if (data > train_count || data < last_train_count_read)
            fail($sformatf("TRAIN_COUNT read %0d, counted %0d, previous read %0d", data, train_count,
                           last_train_count_read));
          last_train_count_read = data;
        end
      end
      default: begin
        apb_transfer(1'b0, 12'h100 + 12'(4 * $urandom_range(200)), '0, data, error, waits);
        if (error !== 1'b1 || data !== '0)
          fail($sformatf("unmapped read returned %h pslverr %b", data, error));
      end
    endcase
    if (apb_steady(start) && apb_phase == APB_RUNNING && waits != 0)
      fail($sformatf("background APB access %0d took %0d wait cycles", choice, waits));
    background_count++;
  endtask

  initial begin : background
    forever begin
      wait (background_on == 1'b1);
      background_busy = 1'b1;
      while (background_on) begin
        background_access();
        wait_pclk($urandom_range(3));
      end
      background_busy = 1'b0;
    end
  end

  task automatic stop_background();
    background_on = 1'b0;
    wait (background_busy == 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // RESETS AND COMMON STEPS

  task automatic assert_core_reset(real before_edge_ns);
    @(posedge clk_core);
    #(core_period - before_edge_ns);
    rst_core_n = 1'b0;
  endtask

  task automatic release_core_reset(real before_edge_ns);
    @(posedge clk_core);
    #(core_period - before_edge_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic assert_apb_reset(real before_edge_ns);
    @(posedge pclk);
    #(PCLK_PERIOD - before_edge_ns);
    presetn = 1'b0;
  endtask

  task automatic release_apb_reset(real before_edge_ns);
    @(posedge pclk);
    #(PCLK_PERIOD - before_edge_ns);
    presetn = 1'b1;
  endtask

  task automatic wait_running(int limit = 2000);
    int start;
    start = core_edge;
    while (core_phase != CORE_RUNNING || apb_phase != APB_RUNNING) begin
      @(posedge clk_core);
      if (core_edge - start > limit) begin
        fail("the block did not leave reset and sweep in time");
        finish_bench();
      end
    end
    wait_core(2);
  endtask

  task automatic start_up();
    #0.3;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    wait_core(12);
    release_apb_reset(1.7);
    release_core_reset(0.4);
    wait_running();
    apb_read_expect(ADDRESS_ID, ID_VALUE);
    apb_read_expect(ADDRESS_CONTROL, 32'h3);
  endtask

  function automatic bit core_idle();
    return source.size() == 0 && presented_count == 0 && flight.size() == 0;
  endfunction

  // stops new branches and waits until every record is out
  task automatic drain(int limit = 400);
    int start;
    generator_t saved;
    saved = generator;
    generator = GEN_NONE;
    start = core_edge;
    while (!(source.size() == 0 && presented_count == 0 && flight.size() == 0)) begin
      @(posedge clk_core);
      if (core_edge - start > limit) begin
        fail($sformatf("pipeline did not drain: %0d in flight, %0d to send", flight.size(), source.size()));
        finish_bench();
      end
    end
    retire_mode = RETIRE_OFF;
    wait_core(6);
    apply_invalidates_before(core_edge + 10);
    generator = saved;
  endtask

  task automatic compare_copy(string when);
    int differences;
    differences = trainer.compare(copy, {"copy model ", when});
    if (differences != 0)
      fail($sformatf("copy model differs from the scoreboard %s in %0d places", when, differences));
  endtask

  task automatic set_control(logic [1:0] value);
    if (!core_idle())
      fail("bench: CONTROL written with branches in flight");
    cfg_unsettled = 1'b1;
    apb_write(ADDRESS_CONTROL, {30'd0, value});
    wait_pclk(CONTROL_SETTLE_PCLK);
    cfg_sc = value[0];
    cfg_loop = value[1];
    cfg_unsettled = 1'b0;
  endtask

  task automatic loop_invalidate();
    apb_write(ADDRESS_COMMAND, 32'h1);
  endtask

  task automatic check_train_count();
    wait_pclk(12);
    apb_read_expect(ADDRESS_TRAIN_COUNT, train_count);
  endtask

  // ---------------------------------------------------------------------------
  // TESTS

  real assert_offsets [3] = '{0.050, 0.300, 0.900};
  real release_offsets [3] = '{0.300, 0.900, 0.050};

  task automatic wait_accepted(int count, int limit = 200);
    int start;
    start = core_edge;
    while (accepted_total < count) begin
      @(posedge clk_core);
      if (core_edge - start > limit) begin
        fail("branches were not accepted in time");
        finish_bench();
      end
    end
  endtask

  task automatic wait_source_empty(int limit = 20000);
    int start;
    start = core_edge;
    while (source.size() > 0 || presented_count > 0) begin
      @(posedge clk_core);
      if (core_edge - start > limit) begin
        fail("branch source did not empty in time");
        finish_bench();
      end
    end
  endtask

  // sustained two-wide workload
  task automatic test_workload();
    realtime start_ns;
    logic [31:0] status;
    int status_reads;
    setup_pool(40);
    generator = GEN_RANDOM;
    retire_mode = RETIRE_TWO;
    fetch_mode = FETCH_RANDOM;
    fetch_percent = 60;
    wait_core(60);
    measure_start_edge = core_edge + 1;
    measure_end_edge = measure_start_edge + 10000;
    measure_accepted = 0;
    measure_queue_emptied = 1'b0;
    measure_active = 1'b1;
    start_ns = $realtime;
    status_reads = 0;
    while (core_edge < measure_end_edge) begin
      apb_read(ADDRESS_STATUS, status);
      status_reads++;
      if (status[8:4] == 0 || status[8:4] > 16)
        fail($sformatf("STATUS occupancy %0d under sustained load", status[8:4]));
      if (status[0] !== 1'b0)
        fail("STATUS sweep_busy set under load");
      wait_pclk(4 + $urandom_range(8));
    end
    wait_core(2);
    measure_active = 1'b0;
    if (measure_queue_emptied)
      fail("the queue emptied during the measurement window");
    $display("accepted %0d branches in 10000 cycles, %0d STATUS reads", measure_accepted, status_reads);
    $display("FIGURE branches_per_kcycle %0.1f", measure_accepted / 10.0);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", start_ns + 10000 * core_period);
  endtask

  // lone branch and lone fetch line into an idle block
  task automatic test_latency();
    int retire_latency;
    int fetch_latency;
    int seen;
    int start;
    retire_latency = 0;
    fetch_latency = 0;
    for (int i = 0; i < 4; i++) begin
      int accepted;
      int records;
      int latency;
      accepted = accepted_total;
      records = records_seen;
      source.push_back(make_branch(random_pc(), 1'b1, 1'b0, 2'd0));
      retire_mode = RETIRE_ONE;
      wait_accepted(accepted + 1);
      retire_mode = RETIRE_OFF;
      start = core_edge;
      while (records_seen == records && core_edge - start < 30)
        @(posedge clk_core);
      if (records_seen == records) begin
        fail("lone branch sent no record");
      end
      else begin
        latency = last_record_sample - last_accept_edge;
        $display("lone branch accepted at edge %0d, record seen in cycle %0d: %0d cycles", last_accept_edge,
                 last_record_sample, latency);
        if (i > 0 && latency != retire_latency)
          fail($sformatf("retire to record latency %0d differs from the earlier %0d", latency, retire_latency));
        if (latency > retire_latency)
          retire_latency = latency;
      end
      wait_core(12);
    end

    // two branches in one transfer
    source.push_back(make_branch(random_pc(), 1'b1, 1'b0, 2'd1));
    source.push_back(make_branch(random_pc(), 1'b0, 1'b1, 2'd2));
    retire_mode = RETIRE_TWO;
    wait_accepted(accepted_total + 2);
    retire_mode = RETIRE_OFF;
    wait_core(14);

    for (int i = 0; i < 3; i++) begin
      int lines;
      int latency;
      lines = fetch_lines_out;
      fetch_pattern.push_back(1'b1);
      fetch_mode = FETCH_PATTERN;
      start = core_edge;
      while (fetch_lines_out == lines && core_edge - start < 10)
        @(posedge clk_core);
      if (fetch_lines_out == lines) begin
        fail("lone fetch line never came out");
      end
      else begin
        latency = last_fetch_out_sample - last_fetch_capture_edge;
        $display("fetch line presented in cycle %0d, out in cycle %0d: %0d cycles", last_fetch_capture_edge,
                 last_fetch_out_sample, latency);
        if (latency > fetch_latency)
          fetch_latency = latency;
      end
      wait_core(5);
    end
    fetch_mode = FETCH_OFF;
    $display("FIGURE fetch_latency_cycles %0d", fetch_latency);
    $display("FIGURE retire_to_update_cycles %0d", retire_latency);
  endtask

  // fetch valid patterns with retire traffic beside them
  task automatic test_fetch();
    setup_pool(16);
    generator = GEN_RANDOM;
    retire_mode = RETIRE_RANDOM;
    repeat (5) begin
      fetch_pattern.push_back(1'b1);
      repeat (6)
        fetch_pattern.push_back(1'b0);
    end
    repeat (40)
      fetch_pattern.push_back(1'b1);
    repeat (3)
      fetch_pattern.push_back(1'b0);
    repeat (6) begin
      fetch_pattern.push_back(1'b1);
      fetch_pattern.push_back(1'b0);
      fetch_pattern.push_back(1'b0);
      fetch_pattern.push_back(1'b1);
    end
    repeat (8) begin
      fetch_pattern.push_back(1'b1);
      fetch_pattern.push_back(1'b0);
    end
    repeat (600)
      fetch_pattern.push_back(1'($urandom_range(1)));
    fetch_mode = FETCH_PATTERN;
    while (fetch_pattern.size() > 0)
      @(posedge clk_core);
    wait_core(6);
    if (fetch_expect.size() != 0 || fetch_lines_out != fetch_lines_in)
      fail($sformatf("fetch lines in %0d, out %0d", fetch_lines_in, fetch_lines_out));
  endtask

  // clk_core reset alone in mid-traffic
  task automatic test_reset_core();
    setup_pool(24);
    generator = GEN_RANDOM;
    fetch_mode = FETCH_ALWAYS;
    for (int i = 0; i < 3; i++) begin
      int first_sweep;
      retire_mode = (i == 1) ? RETIRE_RANDOM : RETIRE_TWO;
      background_on = i == 1;
      push_local_sweep(1'b1);
      wait_core(150);
      $display("core reset %0d: asserted %0.0f ps before an edge, released %0.0f ps before an edge", i,
               assert_offsets[i] * 1000, release_offsets[i] * 1000);
      if (i != 1) begin
        // a loop invalidate waiting on APB when the core reset arrives, before the core
        // can have taken it, or while it waits for the core
        logic [31:0] data;
        bit error;
        int waits;
        fork
          apb_transfer(1'b1, ADDRESS_COMMAND, 32'h1, data, error, waits);
          begin
            wait (apb_psel == 1'b1);
            if (i == 2) begin
              wait (apb_penable == 1'b1);
              wait_pclk(1 + $urandom_range(2));
            end
            assert_core_reset(assert_offsets[i]);
          end
        join
        $display("COMMAND write overtaken by the core reset ended with pslverr %b", error);
        if (i == 0 && error !== 1'b1)
          fail("COMMAND write overtaken by a core reset ended without pslverr");
      end
      else begin
        assert_core_reset(assert_offsets[i]);
      end

      // accesses while the core is in reset
      stop_background();
      wait_pclk(5);
      apb_read_expect(ADDRESS_STATUS, 32'h0, 1'b1);
      apb_read_expect(ADDRESS_TRAIN_COUNT, 32'h0, 1'b1);
      apb_write(ADDRESS_COMMAND, 32'h1, 1'b1);
      apb_read_expect(ADDRESS_CONTROL, {30'd0, control_value});
      apb_read_expect(ADDRESS_ID, ID_VALUE);
      background_on = 1'b1;

      // transfer and fetch lines offered from the first cycle after the release
      retire_mode = RETIRE_TWO;
      fetch_mode = FETCH_ALWAYS;
      wait_core(8);
      push_local_sweep(1'b1);
      release_core_reset(release_offsets[i]);
      first_sweep = sweeps_seen;
      while (sweeps_seen == first_sweep)
        @(posedge clk_core);
      wait_core(200);
    end

    // a second reset in the middle of the sweep
    assert_core_reset(0.300);
    wait_core(6);
    release_core_reset(0.500);
    while (!(core_phase == CORE_SWEEPING && sweep_count > 100))
      @(posedge clk_core);
    assert_core_reset(0.900);
    wait_core(5);
    begin
      int first_sweep;
      release_core_reset(0.050);
      first_sweep = sweeps_seen;
      while (sweeps_seen == first_sweep)
        @(posedge clk_core);
    end
    wait_core(200);

    // test mode, scan_en low: the reset acts and ends with rst_core_n, and fetch lines are
    // taken from the first edge after the release
    wait_core(1);
    test_mode = 1'b1;
    wait_core(40);
    assert_core_reset(0.300);
    wait_core(5);
    push_local_sweep(1'b0);
    release_core_reset(0.300);
    begin
      int first_sweep;
      first_sweep = sweeps_seen;
      while (sweeps_seen == first_sweep)
        @(posedge clk_core);
    end
    wait_core(60);
    test_mode = 1'b0;
    wait_core(60);
    stop_background();
    drain();
    compare_copy("after the core resets");

    close_core_resets();
    apb_pulses_in_sweep();
  endtask

  // A reset edge that meets a sample, a clock edge or the time between them is moved 1 ps past that edge,
  // so that the bench and the synchronizer see it at the same edge.
  function automatic realtime clear_of_edge(realtime last_rise, realtime period);
    realtime to_edge;
    to_edge = last_rise + period - $realtime;
    if (to_edge > period - 0.0005)
      return last_rise + 0.001 - $realtime;
    if (to_edge < SAMPLE_LEAD + 0.0005)
      return to_edge + 0.001;
    return 0.0;
  endfunction

  // Resets narrower than a clock period can fall between two samples, so they are entered here as well
  task automatic pulse_core_reset(realtime width);
    realtime fall;
    #(clear_of_edge(core_rise_time, core_period));
    fall = $realtime;
    rst_core_n = 1'b0;
    if (core_phase != CORE_IN_RESET)
      enter_core_reset();
    #(fall + width - $realtime);
    #(clear_of_edge(core_rise_time, core_period));
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(realtime width);
    realtime fall;
    #(clear_of_edge(pclk_rise_time, PCLK_PERIOD));
    fall = $realtime;
    presetn = 1'b0;
    apb_phase = APB_IN_RESET;
    control_value = 2'b11;
    #(fall + width - $realtime);
    #(clear_of_edge(pclk_rise_time, PCLK_PERIOD));
    presetn = 1'b1;
  endtask

  // Stretches one pclk low phase so that the next pclk edge comes a set time after a clk_core edge. The two
  // clocks drift about 50 ps against each other in one sweep, so trials would otherwise start at other phases.
  task automatic align_pclk(realtime after_core_edge);
    realtime stretch;
    @(posedge pclk);
    stretch = after_core_edge - ($realtime + PCLK_PERIOD - core_rise_time);
    pclk_stretch = stretch - core_period * $floor(stretch / core_period);
    @(posedge pclk);
  endtask

  // Two COMMAND writes of 0x1 in the sweep after a core reset, the first retried while it ends with pslverr
  // and the second right behind it. The second must wait for the first one's invalidate record, and each
  // must give exactly one. Anything wrong is returned in problems.
  task automatic sweep_command_pair(output string problems, output bit second_in_sweep);
    logic [31:0] data;
    bit error;
    int waits;
    int tries;
    int logged;
    int records;
    int done_record;
    realtime second_done;
    problems = "";
    second_in_sweep = 1'b0;
    logged = invalidate_log.size();

    // first write, once the core has come up
    tries = 0;
    do begin
      apb_transfer(1'b1, ADDRESS_COMMAND, 32'h1, data, error, waits);
      tries++;
    end while (error && core_phase != CORE_RUNNING);
    if (error || core_phase != CORE_SWEEPING) begin
      problems = $sformatf(" bench: the first COMMAND write did not complete in the sweep (%0d tries, pslverr %b),",
                           tries, error);
      wait (core_phase == CORE_RUNNING);
      wait_core(24);
      return;
    end

    // second write
    apb_transfer(1'b1, ADDRESS_COMMAND, 32'h1, data, error, waits);
    second_done = $realtime;
    second_in_sweep = core_phase == CORE_SWEEPING;
    done_record = sweep_count;
    if (error)
      problems = {problems, " the second COMMAND write ended with pslverr,"};

    // both records
    while (core_phase != CORE_RUNNING || core_edge < sweep_end_edge + 24)
      @(posedge clk_core);
    records = invalidate_log.size() - logged;
    if (second_in_sweep)
      problems = {problems, $sformatf(" the second COMMAND write completed in the sweep at sweep record %0d,",
                                      done_record), " before the first one's invalidate record,"};
    else if (records > 0 && second_done <= invalidate_times[logged])
      problems = {problems, " the second COMMAND write completed before the first one's invalidate record,"};
    if (records == 1)
      problems = {problems, " one invalidate record for two COMMAND writes,"};
    else if (records != 2)
      problems = {problems, $sformatf(" %0d invalidate records for two COMMAND writes,", records)};
    if (records > 0 && invalidate_log[logged] != sweep_end_edge + SWEEP_INVALIDATE_DELAY)
      problems = {problems, $sformatf(" the first invalidate record %0d edges after the last sweep record,",
                                      invalidate_log[logged] - sweep_end_edge)};

    // epoch back to 0 after two invalidates
    wait_pclk(12);
    apb_read(ADDRESS_STATUS, data);
    if (data[1] !== 1'b0)
      problems = {problems, " STATUS.epoch 1 after two COMMAND writes,"};
  endtask

  // Two core resets of 3.1 and 0.9 ns in mid-traffic, the second moved against the first with both clocks
  // at one phase, then two COMMAND writes in the sweep
  task automatic close_core_resets();
    localparam realtime FIRST_FALL = 1.70;       // after the pclk edge
    localparam realtime FIRST_WIDTH = 3.10;
    localparam realtime SECOND_WIDTH = 0.90;
    localparam realtime SPACING_FIRST = 8.00;    // fall to fall
    localparam realtime SPACING_STEP = 0.25;
    localparam int SPACINGS = 49;
    localparam realtime FALL_PHASE = 0.40;       // first fall after a clk_core edge
    int both_in_sweep;
    int failed;
    both_in_sweep = 0;
    failed = 0;
    setup_pool(24);
    generator = GEN_RANDOM;
    retire_mode = RETIRE_TWO;
    fetch_mode = FETCH_ALWAYS;
    wait_core(40);
    for (int step = 0; step < SPACINGS; step++) begin
      realtime spacing;
      realtime start;
      string problems;
      bit second_in_sweep;
      spacing = SPACING_FIRST + step * SPACING_STEP;
      align_pclk(FALL_PHASE - FIRST_FALL);
      start = $realtime;
      #(FIRST_FALL);
      pulse_core_reset(FIRST_WIDTH);
      #(start + FIRST_FALL + spacing - $realtime);
      pulse_core_reset(SECOND_WIDTH);
      sweep_command_pair(problems, second_in_sweep);
      if (second_in_sweep)
        both_in_sweep++;
      if (problems != "") begin
        failed++;
        fail($sformatf("core resets %0.2f ns apart:%s", spacing, problems.substr(0, problems.len() - 2)));
      end
    end
    $display("close core resets: %0d spacings, both COMMAND writes completed in the sweep in %0d, %0d failed",
             SPACINGS, both_in_sweep, failed);
  endtask

  // A presetn pulse of 1 ns in the sweep, moved over one pclk period, then two COMMAND writes in the same sweep.
  // The pulse can cut a handshake word that the core has already taken.
  task automatic apb_pulses_in_sweep();
    localparam realtime PULSE_WIDTH = 1.00;
    localparam realtime PULSE_STEP = 0.25;
    localparam int PULSES = 20;
    localparam int PULSE_SWEEP_RECORD = 40;
    int both_in_sweep;
    int failed;
    both_in_sweep = 0;
    failed = 0;
    for (int step = 0; step < PULSES; step++) begin
      realtime offset;
      string problems;
      bit second_in_sweep;
      offset = step * PULSE_STEP;
      pulse_core_reset(10.0);
      while (!(core_phase == CORE_SWEEPING && sweep_count >= PULSE_SWEEP_RECORD))
        @(posedge clk_core);
      @(posedge pclk);
      #(offset);
      pulse_apb_reset(PULSE_WIDTH);
      sweep_command_pair(problems, second_in_sweep);
      if (second_in_sweep)
        both_in_sweep++;
      if (problems != "") begin
        failed++;
        fail($sformatf("presetn pulse %0.2f ns after a pclk edge in the sweep:%s", offset,
                       problems.substr(0, problems.len() - 2)));
      end
    end
    $display("presetn pulses in the sweep: %0d offsets, both COMMAND writes completed in the sweep in %0d, %0d failed",
             PULSES, both_in_sweep, failed);
  endtask

  // presetn alone in mid-traffic
  task automatic test_reset_apb();
    logic [31:0] data;
    setup_pool(24);
    generator = GEN_RANDOM;
    retire_mode = RETIRE_TWO;
    fetch_mode = FETCH_RANDOM;
    background_on = 1'b1;
    for (int i = 0; i < 3; i++) begin
      $display("APB reset %0d: asserted %0.0f ps before an edge, released %0.0f ps before an edge", i,
               assert_offsets[i] * 1000, release_offsets[i] * 1000);
      if (i == 2) begin
        // a configuration the core must keep while presetn is low
        stop_background();
        drain();
        set_control(2'b01);
        retire_mode = RETIRE_TWO;
        background_on = 1'b1;
      end
      wait_core(120);
      if (i == 1)
        stop_background();
      else
        wait (apb_state == APB_SETUP);
      assert_apb_reset(assert_offsets[i]);
      background_on = 1'b0;
      wait_pclk(8);
      if (i == 2) begin
        drain();
        cfg_unsettled = 1'b1;
      end
      if (i == 1) begin
        // a read offered in the first cycle after the release
        fork
          release_apb_reset(release_offsets[i]);
          begin
            wait (presetn == 1'b1);
            apb_read_expect(ADDRESS_CONTROL, 32'h3);
            if (apb_result_edge < apb_release_edge + 3 || apb_result_edge > apb_release_edge + 5)
              fail($sformatf("first APB read after presetn completed at pclk edge %0d, release edge %0d",
                             apb_result_edge, apb_release_edge));
          end
        join
      end
      else begin
        release_apb_reset(release_offsets[i]);
      end
      wait (background_busy == 1'b0);
      apb_read_expect(ADDRESS_CONTROL, 32'h3);
      if (i == 2) begin
        wait_pclk(CONTROL_SETTLE_PCLK);
        cfg_sc = 1'b1;
        cfg_loop = 1'b1;
        cfg_unsettled = 1'b0;
        retire_mode = RETIRE_TWO;
      end
      background_on = 1'b1;
      wait_core(150);
    end

    // a CONTROL write held in its access phase across the release
    stop_background();
    drain();
    assert_apb_reset(0.300);
    wait_pclk(2);
    cfg_unsettled = 1'b1;
    fork
      apb_write(ADDRESS_CONTROL, 32'h2);
      begin
        wait (apb_penable == 1'b1);
        wait_pclk(3);
        release_apb_reset(0.900);
      end
    join
    apb_read_expect(ADDRESS_CONTROL, 32'h2);
    wait_pclk(CONTROL_SETTLE_PCLK);
    cfg_sc = 1'b0;
    cfg_loop = 1'b1;
    cfg_unsettled = 1'b0;
    retire_mode = RETIRE_TWO;
    background_on = 1'b1;
    wait_core(300);
    stop_background();
    drain();
    set_control(2'b11);
    check_train_count();

    // test mode, scan_en low: presetn drives both reset terms, so a read held in its access
    // phase completes at the first pclk edge after the release
    wait_pclk(1);
    test_mode = 1'b1;
    set_control(2'b01);
    apb_read_expect(ADDRESS_CONTROL, 32'h1);
    assert_apb_reset(0.300);
    wait_pclk(3);
    cfg_unsettled = 1'b1;
    fork
      apb_read_expect(ADDRESS_CONTROL, 32'h3);
      begin
        wait (apb_penable == 1'b1);
        wait_pclk(2);
        release_apb_reset(0.900);
      end
    join
    if (apb_result_edge != apb_release_edge)
      fail($sformatf("in test mode the read held across the presetn release completed at pclk edge %0d, release at %0d",
                     apb_result_edge, apb_release_edge));
    wait_pclk(CONTROL_SETTLE_PCLK);
    cfg_sc = 1'b1;
    cfg_loop = 1'b1;
    cfg_unsettled = 1'b0;
    test_mode = 1'b0;
    apb_read_expect(ADDRESS_CONTROL, 32'h3);
    retire_mode = RETIRE_TWO;
    wait_core(100);
    drain();

    long_apb_reset();
    drain();

    test_mode_release();
    drain();
  endtask

  // Mispredicted branches offered from the first ready cycle, each of which must train and write a loop entry
  // under CONTROL 0x3
  function automatic int offer_mispredicted(int count);
    for (int i = 0; i < count; i++) begin
      bit taken;
      taken = 1'($urandom_range(1));
      source.push_back(make_branch(random_pc(), taken, !taken, 2'd0));
    end
    retire_mode = RETIRE_ONE;
    return trained_loop_records;
  endfunction

  task automatic check_trained(int trained, int count, string when);
    wait_source_empty();
    drain();
    $display("branches %s with a train and loop record: %0d of %0d", when, trained_loop_records - trained, count);
    if (trained_loop_records - trained != count)
      fail($sformatf("%0d of the %0d branches %s trained and wrote a loop entry", trained_loop_records - trained,
                     count, when));
  endtask

  // Test mode with presetn released just after a clk_core edge and less than a core period before a pclk
  // edge. The request rises at that pclk edge, so it and the reset state pass their synchronizers together and
  // reach the core at the same clk_core edge. The core must still take words: CONTROL 0x3 from the reset and a
  // COMMAND write.
  task automatic test_mode_release();
    localparam realtime MARGIN = 0.100;
    realtime to_pclk;
    realtime release_time;
    int trained;

    // CONTROL 0 in the core
    drain();
    generator = GEN_NONE;
    test_mode = 1'b1;
    set_control(2'b00);
    assert_apb_reset(0.300);
    wait_pclk(4);
    cfg_unsettled = 1'b1;

    // release half way between a clk_core edge and the next pclk edge
    do begin
      @(posedge clk_core);
      to_pclk = pclk_rise_time + PCLK_PERIOD - $realtime;
    end while (to_pclk < 2 * MARGIN || to_pclk > core_period - MARGIN);
    #(to_pclk / 2);
    presetn = 1'b1;
    release_time = $realtime;
    wait_pclk(1);
    $display("test mode: presetn released %0.3f ns after a clk_core edge, %0.3f ns before the pclk edge",
             to_pclk / 2, $realtime - release_time);

    // CONTROL 0x3 in the core
    wait_pclk(CONTROL_SETTLE_PCLK);
    cfg_sc = 1'b1;
    cfg_loop = 1'b1;
    cfg_unsettled = 1'b0;
    trained = offer_mispredicted(12);
    check_trained(trained, 12, "after the test-mode release");

    // a command, with its invalidate
    loop_invalidate();
    wait_core(30);
    test_mode = 1'b0;
  endtask

  // A presetn of 2 us while the core trains, with STATUS and TRAIN_COUNT read back to back from the first
  // cycle after it. Reads end at once with pslverr until a snapshot taken since the release has arrived.
  task automatic long_apb_reset();
    localparam int READS = 12;
    localparam int READY_LIMIT_PCLK = 10;
    int first_edge;
    int fresh_edge;
    int fresh_reads;
    int count_before;
    int oldest;

    // every branch trains
    stop_background();
    drain();
    generator = GEN_ADVERSARY;
    retire_mode = RETIRE_TWO;
    wait_core(60);
    count_before = train_count;
    assert_apb_reset(0.300);
    #2000.0;
    for (int i = 0; i < READS; i++) begin
      apb_item_t item;
      item.write = 1'b0;
      item.address = i % 2 == 0 ? ADDRESS_TRAIN_COUNT : ADDRESS_STATUS;
      item.data = '0;
      burst.push_back(item);
    end
    fork
      release_apb_reset(0.900);
      begin
        wait (presetn == 1'b1);
        apb_burst();
      end
    join
    first_edge = burst_edges[0];
    if (first_edge < apb_release_edge + 3 || first_edge > apb_release_edge + 5)
      fail($sformatf("first status read after presetn completed at pclk edge %0d, release edge %0d", first_edge,
                     apb_release_edge));
    if (burst_error[0] !== 1'b1)
      fail("TRAIN_COUNT read in the first cycle after presetn ended without pslverr");

    // errors first, then snapshots no older than SNAPSHOT_AGE_PCLK
    fresh_edge = -1;
    fresh_reads = 0;
    oldest = 0;
    for (int i = 0; i < READS; i++) begin
      int edge_number;
      edge_number = burst_edges[i];
      if (i > 0 && burst_waits[i] != 0)
        fail($sformatf("status read %0d after presetn took %0d wait cycles", i, burst_waits[i]));
      if (burst_error[i] === 1'b1) begin
        if (burst_data[i] !== '0)
          fail($sformatf("status read %0d after presetn ended with pslverr and returned %h", i, burst_data[i]));
        if (fresh_edge >= 0)
          fail($sformatf("status read %0d after presetn ended with pslverr after a snapshot had been read", i));
        continue;
      end
      if (fresh_edge < 0)
        fresh_edge = edge_number;
      fresh_reads++;
      if (i % 2 == 0) begin
        int age;
        age = 0;
        while (age < 60 && train_count_at_pclk[(edge_number - age) % 64] > burst_data[i])
          age++;
        if (age > oldest)
          oldest = age;
        if (burst_data[i] > train_count_at_pclk[edge_number % 64]
            || burst_data[i] < train_count_at_pclk[(edge_number - SNAPSHOT_AGE_PCLK) % 64])
          fail($sformatf("TRAIN_COUNT read %0d after presetn returned %0d, counted %0d then, %0d %0d pclk cycles earlier",
                         i, burst_data[i], train_count_at_pclk[edge_number % 64],
                         train_count_at_pclk[(edge_number - SNAPSHOT_AGE_PCLK) % 64], SNAPSHOT_AGE_PCLK));
      end
      else if (burst_data[i][31:9] != 0 || burst_data[i][3:2] != 0 || burst_data[i][8:4] > 16) begin
        fail($sformatf("STATUS read %0d after presetn returned %h", i, burst_data[i]));
      end
    end
    $display("status reads after a 2 us presetn: first done %0d pclk edges after the release with pslverr %b, first snapshot %0d edges after that, %0d of %0d without pslverr, oldest count %0d pclk cycles behind; %0d trained meanwhile",
             first_edge - apb_release_edge, burst_error[0], fresh_edge - first_edge, fresh_reads, READS, oldest,
             train_count - count_before);
    if (fresh_edge < 0 || fresh_edge - first_edge > READY_LIMIT_PCLK)
      fail($sformatf("no snapshot read within %0d pclk cycles of the first access after presetn", READY_LIMIT_PCLK));
    generator = GEN_RANDOM;
    background_on = 1'b1;
    wait_core(100);
    stop_background();
  endtask

  // loop invalidates against a tight loop
  task automatic test_invalidate();
    tight_pc = random_pc();
    tight_exit_period = 0;
    generator = GEN_TIGHT;
    fetch_mode = FETCH_RANDOM;

    // queue empty, one branch every gap + 1 cycles
    for (int gap = 0; gap < 5; gap++) begin
      int tries;
      bit covered;
      retire_mode = RETIRE_GAP;
      gap_width = 1;
      gap_cycles = gap;
      tight_exit_period = (gap == 2) ? 9 : 0;
      invalidate_gap = gap;
      wait_core(12);
      tries = 0;
      covered = 1'b0;
      while (!covered && tries < 40) begin
        // pclk edges repeat every nine core cycles, so shift the branch stream instead
        wait_core($urandom_range(7));
        gap_left += $urandom_range(gap);
        loop_invalidate();
        wait_core(6);
        tries++;
        covered = 1'b1;
        for (int offset = 0; offset <= gap; offset++)
          if (invalidate_offset_seen[gap][offset] == 0)
            covered = 1'b0;
      end
      for (int offset = 0; offset <= gap; offset++)
        $display("gap %0d: invalidate %0d edges after the last branch ahead of it: %0d times", gap, offset,
                 invalidate_offset_seen[gap][offset]);
      if (!covered)
        fail($sformatf("invalidate offsets for gap %0d not all reached in %0d tries", gap, tries));
      drain();
      compare_copy($sformatf("after invalidates with gap %0d", gap));
    end
    invalidate_gap = -1;

    // queue full
    tight_exit_period = 11;
    retire_mode = RETIRE_TWO;
    wait_core(40);
    repeat (10) begin
      wait_core($urandom_range(9));
      loop_invalidate();
    end
    drain();
    compare_copy("after invalidates with the queue full");

    // mixed branches and a few loops
    setup_pool(24);
    generator = GEN_RANDOM;
    retire_mode = RETIRE_RANDOM;
    repeat (6) begin
      wait_core(20 + $urandom_range(30));
      loop_invalidate();
    end
    drain();
    $display("invalidates landing on a hit held in R: %0d", invalidate_after_hit);
    if (dropped_loop_writes == 0 || invalidate_after_hit == 0)
      fail("no invalidate landed on a loop write in flight");

    sweep_command();
    sweep_control_command();
  endtask

  // CONTROL and a second COMMAND written back to back behind a command taken during the sweep, so that the
  // COMMAND is accepted before the next word starts and both ride in it. The core must take the configuration
  // from the waiting word at once, while its command waits for the first one's invalidate.
  task automatic sweep_control_command();
    localparam int BRANCHES = 12;
    logic [31:0] data;
    bit error;
    int waits;
    int tries;
    int logged;
    int trained;
    realtime second_done;
    apb_item_t item;

    // CONTROL 0 in the core, then a core reset of 50 ns
    drain();
    generator = GEN_NONE;
    set_control(2'b00);
    assert_core_reset(0.300);
    #50.0;
    rst_core_n = 1'b1;
    logged = invalidate_log.size();
    trained = offer_mispredicted(BRANCHES);

    // first COMMAND write that the core takes
    tries = 0;
    do begin
      apb_transfer(1'b1, ADDRESS_COMMAND, 32'h1, data, error, waits);
      tries++;
    end while (error && tries < 100);
    if (error || core_phase != CORE_SWEEPING)
      fail("bench: no COMMAND write completed during the sweep");

    // CONTROL 0x3 and COMMAND with no idle cycle between them
    item = '{write: 1'b1, address: ADDRESS_CONTROL, data: 32'h3};
    burst.push_back(item);
    item = '{write: 1'b1, address: ADDRESS_COMMAND, data: 32'h1};
    burst.push_back(item);
    command_started();
    fork
      apb_burst();
      begin
        wait (burst_edges.size() > 0);
        control_value = 2'b11;
        if ((SWEEP_LENGTH - sweep_count) * core_period < 12 * PCLK_PERIOD)
          fail("bench: the CONTROL write did not complete well before the sweep end");
        if (core_phase != CORE_SWEEPING)
          fail("bench: the CONTROL write completed after the sweep");
      end
    join
    second_done = $realtime;
    command_ended(burst_error[1]);
    $display("CONTROL then COMMAND in the sweep: CONTROL pslverr %b after %0d waits, COMMAND pslverr %b after %0d waits",
             burst_error[0], burst_waits[0], burst_error[1], burst_waits[1]);
    if (burst_error[0] !== 1'b0 || burst_waits[0] != 0)
      fail("the CONTROL write behind a command in the sweep did not complete in its first access cycle");
    if (burst_error[1] !== 1'b0)
      fail("the COMMAND write behind CONTROL in the sweep ended with pslverr");

    // every branch after the sweep under CONTROL 0x3
    check_trained(trained, BRANCHES, "after a sweep with CONTROL behind a command");

    // one invalidate each, the second COMMAND done after the first
    if (invalidate_log.size() - logged != 2) begin
      fail($sformatf("%0d invalidate records for two COMMAND writes in the sweep", invalidate_log.size() - logged));
    end
    else begin
      if (invalidate_log[logged] != sweep_end_edge + SWEEP_INVALIDATE_DELAY)
        fail($sformatf("first invalidate record at edge %0d, last sweep record at %0d", invalidate_log[logged],
                       sweep_end_edge));
      if (second_done <= invalidate_times[logged])
        fail("the COMMAND write behind CONTROL completed before the first command's invalidate record");
    end
  endtask

  // A command taken during the sweep waits for its end, while the CONTROL written behind it reaches the
  // core at once. A second command in the same sweep waits on APB for the first one's invalidate.
  task automatic sweep_command();
    localparam int BRANCHES = 24;
    localparam int CONTROL_REACH_PCLK = 12;
    logic [31:0] data;
    bit error;
    int waits;
    int tries;
    int logged;
    int trained;
    int control_lead;
    realtime second_done;

    // CONTROL 0 in the core, then a core reset of 50 ns
    drain();
    generator = GEN_NONE;
    set_control(2'b00);
    assert_core_reset(0.300);
    #50.0;
    rst_core_n = 1'b1;
    logged = invalidate_log.size();
    trained = trained_loop_records;

    // mispredicted branches, offered from the first cycle with retire_ready high
    for (int i = 0; i < BRANCHES; i++) begin
      bit taken;
      taken = 1'($urandom_range(1));
      source.push_back(make_branch(random_pc(), taken, !taken, 2'd0));
    end
    retire_mode = RETIRE_ONE;

    // first COMMAND write that the core takes
    tries = 0;
    do begin
      apb_transfer(1'b1, ADDRESS_COMMAND, 32'h1, data, error, waits);
      tries++;
    end while (error && tries < 100);
    $display("COMMAND write in the sweep: %0d rejected before it, %0d wait cycles, done at sweep record %0d",
             tries - 1, waits, sweep_count);
    if (error || core_phase != CORE_SWEEPING)
      fail("bench: no COMMAND write completed during the sweep");

    // CONTROL right behind it
    apb_write(ADDRESS_CONTROL, 32'h3);
    control_lead = SWEEP_LENGTH - sweep_count;
    if (core_phase != CORE_SWEEPING || control_lead * core_period < CONTROL_REACH_PCLK * PCLK_PERIOD)
      fail("bench: the CONTROL write did not complete well before the sweep end");

    // second command, still in the sweep
    if (core_phase != CORE_SWEEPING)
      fail("bench: the second COMMAND write started after the sweep");
    apb_transfer(1'b1, ADDRESS_COMMAND, 32'h1, data, error, waits);
    second_done = $realtime;
    if (error)
      fail("the second COMMAND write in the sweep ended with pslverr");
    wait_source_empty();
    drain();

    // one invalidate each, the first one cycle after the sweep
    if (invalidate_log.size() - logged != 2) begin
      fail($sformatf("%0d invalidate records for two COMMAND writes in the sweep", invalidate_log.size() - logged));
    end
    else begin
      $display("invalidates at %0d and %0d edges after the last sweep record, second COMMAND done %0.1f ns after the first",
               invalidate_log[logged] - sweep_end_edge, invalidate_log[logged + 1] - sweep_end_edge,
               second_done - invalidate_times[logged]);
      if (invalidate_log[logged] != sweep_end_edge + SWEEP_INVALIDATE_DELAY)
        fail($sformatf("first invalidate record at edge %0d, last sweep record at %0d", invalidate_log[logged],
                       sweep_end_edge));
      if (second_done <= invalidate_times[logged])
        fail("the second COMMAND write completed before the first one's invalidate record");
    end
    $display("branches after the sweep with a train and loop record: %0d of %0d", trained_loop_records - trained,
             BRANCHES);
    if (trained_loop_records - trained != BRANCHES)
      fail($sformatf("%0d of the %0d branches after the sweep trained and wrote a loop entry",
                     trained_loop_records - trained, BRANCHES));
  endtask

  // model trace from the reference generator
  function automatic int load_hex(string path, int digits, ref record_t values [$]);
    int fd;
    int count;
    string line;
    record_t value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return -1;
    end
    count = 0;
    while (!$feof(fd)) begin
      string text;
      line = "";
      void'($fgets(line, fd));
      text = "";
      for (int i = 0; i < line.len(); i++)
        if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t")
          text = {text, string'(line[i])};
      if (text.len() == 0 || (text.len() >= 2 && text.substr(0, 1) == "//"))
        continue;
      if (text.len() != digits || $sscanf(text, "%h", value) != 1) begin
        fail($sformatf("%s: bad line '%s'", path, text));
        continue;
      end
      values.push_back(value);
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic test_trace(bit full);
    record_t branches [$];
    int branch_count;
    int record_count;
    branch_count = load_hex("tests/cases/trace_branches.hex", 29, branches);
    record_count = load_hex("tests/cases/trace_records.hex", 40, trace_expected);
    if (branch_count <= 0 || record_count <= 0) begin
      fail("trace files missing or empty");
      return;
    end
    $display("trace: %0d branches, %0d records", branch_count, record_count);
    foreach (branches[i])
      source.push_back(branch_t'(branches[i][115:0]));
    trace_check = 1'b1;
    fetch_mode = FETCH_RANDOM;
    background_on = 1'b1;
    if (full) begin
      retire_mode = RETIRE_TWO;
      wait_source_empty();
    end
    else begin
      retire_mode = RETIRE_GAP;
      while (source.size() > 0) begin
        gap_cycles = 1 + $urandom_range(3);
        gap_width = 1 + $urandom_range(1);
        wait_core(40);
      end
    end
    stop_background();
    drain();
    trace_check = 1'b0;
    if (trace_expected.size() != 0)
      fail($sformatf("DUT sent %0d branch records, the trace file holds %0d", trace_matched, record_count));
    $display("trace: %0d records matched the file", trace_matched);
  endtask

  // loop bodies of one, two and three branches
  task automatic push_loop(logic [47:0] body [$], logic [47:0] loop_pc, int trip);
    for (int iteration = 0; iteration < trip; iteration++) begin
      foreach (body[i])
        source.push_back(make_branch(body[i], 1'((iteration + i) % 3 != 0), 1'((iteration + i) % 3 != 0), 2'd2));
      source.push_back(make_branch(loop_pc, iteration < trip - 1, 1'b1, 2'd3));
    end
  endtask

  task automatic push_filler(int count);
    repeat (count) begin
      int i;
      bit taken;
      i = $urandom_range(pool_size - 1);
      taken = $urandom_range(99) < pool_bias[i];
      source.push_back(make_branch(pc_pool[i], taken, taken, 2'd1));
    end
  endtask

  function automatic int unsigned loop_tag_of(logic [47:0] pc);
    return fold({21'd0, pc[47:5]}, 43, 12);
  endfunction

  // current iteration of the scoreboard's entry for pc, -1 on a miss
  function automatic int loop_iteration_of(logic [47:0] pc);
    int set;
    set = fold({16'd0, pc}, 48, 5);
    for (int w = 0; w < 4; w++)
      if (trainer.loop_valid[set][w] && trainer.loop_entry[set][w][45:34] == loop_tag_of(pc))
        return trainer.loop_entry[set][w][19:6];
    return -1;
  endfunction

  task automatic test_loops();
    logic [47:0] none [$];
    logic [47:0] body_two [$];
    logic [47:0] body_three [$];
    logic [47:0] loop_one;
    logic [47:0] loop_two;
    logic [47:0] loop_three;
    logic [47:0] crowd [6];
    int crowd_set;
    setup_pool(12);
    loop_one = random_pc();
    loop_two = random_pc();
    loop_three = random_pc();
    body_two.push_back(random_pc());
    body_three.push_back(random_pc());
    body_three.push_back(random_pc());
    crowd_set = $urandom_range(31);
    for (int i = 0; i < 6; i++)
      crowd[i] = pc_with_set(crowd_set);

    // learn, confirm up to full confidence, relearn, overrun
    repeat (10) begin
      push_loop(none, loop_one, 5);
      push_filler(3);
    end
    repeat (3) begin
      push_loop(none, loop_one, 8);
      push_filler(2);
      push_loop(body_two, loop_two, 6);
    end
    push_loop(none, loop_one, 12);
    repeat (6) begin
      push_loop(body_three, loop_three, 4);
      push_filler(4);
      push_loop(body_two, loop_two, 6);
      push_loop(none, loop_one, 8);
    end
    push_loop(body_two, loop_two, 9);
    push_loop(body_three, loop_three, 1);
    push_loop(body_three, loop_three, 4);

    // six loops on one set: allocation, write-back of the age, replacement
    repeat (5)
      for (int i = 0; i < 6; i++)
        push_loop(none, crowd[i], 3 + (i % 2));

    generator = GEN_NONE;
    fetch_mode = FETCH_RANDOM;
    background_on = 1'b1;
    $display("loop program of %0d branches", source.size());
    while (source.size() > 0) begin
      case ($urandom_range(3))
        0: retire_mode = RETIRE_TWO;
        1: retire_mode = RETIRE_ONE;
        2: retire_mode = RETIRE_RANDOM;
        default: begin
          retire_mode = RETIRE_GAP;
          gap_cycles = $urandom_range(2);
          gap_width = 1 + $urandom_range(1);
        end
      endcase
      wait_core(40);
    end
    stop_background();
    drain();

    // TIGHT LOOP PAST THE LARGEST ITERATION COUNT
    // A loop entry steps its count from the D register when the branch ahead
    // is its own and one cycle ahead, else from the R source. A count of
    // 16383 - 2^b is one stuck bit away from the saturation test, so each lap
    // puts a one-cycle bubble ahead of the branch at half of those counts,
    // and that branch steps from the R source with the next one right
    // behind. The laps take alternate bits, so every such count goes once
    // through each source. The first lap also steps a saturated count from R.
    tight_pc = random_pc();
    tight_exit_period = 16600;
    tight_count = 0;
    generator = GEN_TIGHT;
    for (int lap = 0; lap < 2; lap++) begin
      int iteration;
      int counts [$];
      int last;
      retire_mode = RETIRE_TWO;
      wait_accepted(accepted_total + lap * 16600 + 8000 - tight_count, 9000);
      drain();
      iteration = loop_iteration_of(tight_pc);
      if (iteration < 0 || iteration > 8100)
        fail($sformatf("bench: tight loop entry at iteration %0d half way through lap %0d", iteration, lap));
      for (int b = 12 + lap; b >= 0; b -= 2)
        counts.push_back(16383 - (1 << b));
      if (lap == 0)
        counts.push_back(16383 + 8);
      foreach (counts[i])
        tight_bubbles.push_back(tight_count + counts[i] - iteration);
      last = tight_bubbles[$] + 1;
      if (lap == 0)
        last = 16600;
      retire_mode = RETIRE_ONE;
      wait_accepted(accepted_total + last - tight_count, 9000);
      drain();
      if (tight_bubbles.size() != 0)
        fail($sformatf("bench: %0d tight loop bubbles left in lap %0d", tight_bubbles.size(), lap));
    end
    if (trainer.loop_hits == 0 || trainer.loop_allocations == 0 || trainer.loop_write_backs == 0
        || trainer.loop_iteration_saturated == 0
        || trainer.loop_trip_confirmed == 0 || trainer.loop_trip_relearned == 0
        || trainer.loop_confidence_cleared == 0 || trainer.loop_confidence_at_max == 0)
      fail("loop stimulus missed an entry update case");

    // DECAY WRITE BETWEEN A LOOP WRITE AND THE EXIT
    // In an emptied set the loop takes way 0 and three other tags fill the
    // rest at age 3. Its last taken branch, a miss whose tag selects way 0
    // and its exit then follow one a cycle. The decay write takes the entry
    // from the D register, and the exit must still find its count equal to
    // the trip, so every round confirms.
    loop_invalidate();
    wait_core(12);
    drain();
    begin
      logic [47:0] loop_pc;
      logic [47:0] decay_pc;
      logic [47:0] fill_pc [3];
      int set;
      int unsigned tags [$];
      logic [45:0] entry;
      loop_pc = random_pc();
      set = fold({16'd0, loop_pc}, 48, 5);
      tags.push_back(loop_tag_of(loop_pc));
      for (int i = 0; i < 3; i++) begin
        do
          fill_pc[i] = pc_with_set(set);
        while (tag_taken(tags, loop_tag_of(fill_pc[i])));
        tags.push_back(loop_tag_of(fill_pc[i]));
      end
      do
        decay_pc = pc_with_set(set);
      while (tag_taken(tags, loop_tag_of(decay_pc)) || loop_tag_of(decay_pc) % 4 != 0);

      push_loop(none, loop_pc, 5);
      push_loop(none, loop_pc, 5);
      foreach (fill_pc[i])
        source.push_back(make_branch(fill_pc[i], 1'b1, 1'b0, 2'd0));
      repeat (3) begin
        repeat (4)
          source.push_back(make_branch(loop_pc, 1'b1, 1'b1, 2'd3));
        source.push_back(make_branch(decay_pc, 1'b1, 1'b0, 2'd0));
        source.push_back(make_branch(loop_pc, 1'b0, 1'b1, 2'd3));
      end
      generator = GEN_NONE;
      retire_mode = RETIRE_ONE;
      wait_source_empty(200);
      drain();
      entry = trainer.loop_entry[set][0];
      if (!trainer.loop_valid[set][0] || entry[45:34] != tags[0] || entry[33:20] != 5 || entry[5:3] != 3)
        fail($sformatf("bench: decay sequence left set %0d way 0 at %h", set, entry));
    end
  endtask

  function automatic bit tag_taken(int unsigned tags [$], int unsigned tag);
    foreach (tags[i])
      if (tags[i] == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_plan(int limit);
    int start;
    start = core_edge;
    generator = GEN_PLAN;
    retire_mode = RETIRE_ONE;
    while (plan.size() > 0) begin
      @(posedge clk_core);
      if (core_edge - start > limit) begin
        fail($sformatf("bench: %0d planned branches left after %0d cycles", plan.size(), limit));
        plan.delete();
      end
    end
    drain();
    generator = GEN_NONE;
  endtask

  // Every bias entry, from swept tables, with branches that must not train: a branch that
  // does not train leaves its bias counters alone. An entry takes five correct branches with a
  // sum of 40 (taken, pred_conf 1), then one with a sum of -40 (not taken, pred_conf 2) that
  // would train if those five had moved the counter. Up to eight entries are worked at once,
  // and a branch comes back to its entry only after at least three others, so that each move
  // would land before the next read. The scoreboard counts the entries where such a move
  // would change a decision, and a second round takes those still missing.
  task automatic bias_entries();
    localparam int MOVES = 5;
    localparam int GROUP = 8;
    int missed;
    for (int round = 0; round < 3; round++) begin
      logic [47:0] movers [$];
      bit covered [2][BIAS_DEPTH];
      covered = bias_reached;

      // one PC a missing entry, its other table's entry chosen among those missing
      for (int k = 0; k < 2; k++)
        for (int i = 0; i < BIAS_DEPTH; i++) begin
          logic [47:0] pc;
          int unsigned index [2];
          if (covered[k][i])
            continue;
          for (int attempt = 0; attempt < 32; attempt++) begin
            pc = pc_with_bias(k, i, 1'b1, 2'd1);
            bias_indices_of(pc, 1'b1, 2'd1, index);
            if (!covered[1 - k][index[1 - k]])
              break;
          end
          covered[0][index[0]] = 1'b1;
          covered[1][index[1]] = 1'b1;
          movers.push_back(pc);
        end
      if (movers.size() == 0)
        break;

      // groups whose correct branches share no entry
      while (movers.size() > 0) begin
        logic [47:0] group [$];
        logic [47:0] rest [$];
        bit used [2][BIAS_DEPTH];
        used = '{default: '{default: 1'b0}};
        foreach (movers[m]) begin
          int unsigned index [2];
          bias_indices_of(movers[m], 1'b1, 2'd1, index);
          if (group.size() < GROUP && !used[0][index[0]] && !used[1][index[1]]) begin
            used[0][index[0]] = 1'b1;
            used[1][index[1]] = 1'b1;
            group.push_back(movers[m]);
          end
          else begin
            rest.push_back(movers[m]);
          end
        end
        movers = rest;
        repeat (MOVES) begin
          foreach (group[g])
            plan.push_back('{group[g], 1'b1, 2'd1, PLAN_CORRECT, 0});
          for (int pad = group.size(); pad < 4; pad++)
            plan.push_back('{48'd0, 1'b0, 2'd0, PLAN_IDLE, 0});
        end
        for (int k = 0; k < 2; k++)
          foreach (group[g]) begin
            int unsigned index [2];
            bias_indices_of(group[g], 1'b1, 2'd1, index);
            plan.push_back('{pc_with_bias(k, index[k], 1'b0, 2'd2), 1'b0, 2'd2, PLAN_CHECK, k});
          end
      end
      $display("bias entries, round %0d: %0d planned branches", round, plan.size());
      run_plan(4 * plan.size());
    end

    missed = 0;
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < BIAS_DEPTH; i++)
        if (!bias_reached[k][i]) begin
          if (missed < 4)
            fail($sformatf("bias table %0d entry %0d: no untrained branches followed by a check", k, i));
          missed++;
        end
    $display("bias entries reached: %0d of %0d", 2 * BIAS_DEPTH - missed, 2 * BIAS_DEPTH);
  endtask

  // counters, steps and thresholds at their limits
  task automatic test_saturation();
    int entry;
    int fresh;
    int start;
    entry = $urandom_range(31);
    fresh = (entry + 7) % 32;
    fetch_mode = FETCH_RANDOM;
    bias_entries();

    // threshold climbs to 255 and wraps there, probed after every other step
    generator = GEN_ADVERSARY;
    adversary_threshold = entry;
    adversary_low_percent = 0;
    retire_mode = RETIRE_ONE;
    probe_enable = 1'b1;
    start = core_edge;
    while (trainer.threshold_at_max == 0 && core_edge - start < 9500) begin
      probe_spacing = (probe_spacing + 1) % 5;
      wait_core(32);
    end
    probe_enable = 1'b0;
    drain();
    for (int spacing = 0; spacing < 5; spacing++) begin
      $display("threshold probes %0d idle cycles after the raise: %0d", spacing, probe_found[spacing]);
      if (probe_found[spacing] == 0)
        fail($sformatf("no threshold probe with %0d idle cycles", spacing));
    end
    $display("threshold probes not found: %0d", probe_missed);
    $display("threshold %0d reached %0d after %0d cycles", entry, trainer.threshold[entry], core_edge - start);
    if (trainer.threshold[entry] != 255 || trainer.threshold_at_max == 0)
      fail("threshold did not reach 255");

    // counters pushed to both limits against a threshold of 255
    fixed_pc = pc_with_set(entry);
    fixed_taken = 1'b1;
    fixed_pred_taken = 1'b0;
    generator = GEN_FIXED;
    retire_mode = RETIRE_TWO;
    wait_core(90);
    drain();
    fixed_pc = pc_with_set(entry);
    fixed_taken = 1'b0;
    fixed_pred_taken = 1'b1;
    generator = GEN_FIXED;
    retire_mode = RETIRE_TWO;
    wait_core(90);
    drain();

    // A mispredicted branch with sc_enable off leaves its threshold entry as it is. The wraps
    // below then come exactly where the scoreboard puts them.
    set_control(2'b10);
    for (int e = 0; e < 32; e++)
      plan.push_back('{pc_with_set(e), 1'b1, 2'd1, PLAN_MISS, 0});
    run_plan(200);
    set_control(2'b11);

    // every threshold entry stepped up to a wrap and down to a wrap
    for (int e = 0; e < 32; e++) begin
      int wraps;
      adversary_threshold = e;
      adversary_low_percent = 0;
      wraps = trainer.step_wrap_up;
      generator = GEN_ADVERSARY;
      retire_mode = RETIRE_ONE;
      start = core_edge;
      while (trainer.step_wrap_up == wraps && core_edge - start < 200)
        @(posedge clk_core);
      if (trainer.step_wrap_up == wraps)
        fail($sformatf("threshold entry %0d was not stepped up to a wrap", e));
      wraps = trainer.step_wrap_down;
      generator = GEN_LOW;
      start = core_edge;
      while (trainer.step_wrap_down == wraps && core_edge - start < 400)
        @(posedge clk_core);
      if (trainer.step_wrap_down == wraps)
        fail($sformatf("threshold entry %0d was not stepped down to a wrap", e));
    end
    drain();

    // 200 branches back to back on one fresh threshold entry
    generator = GEN_ADVERSARY;
    adversary_threshold = fresh;
    adversary_low_percent = 25;
    retire_mode = RETIRE_ONE;
    wait_accepted(accepted_total + 200, 400);
    drain();
    for (int i = 0; i < pool_size; i++)
      pc_pool[i] = pc_with_set(fresh);
    generator = GEN_RANDOM;
    retire_mode = RETIRE_TWO;
    wait_accepted(accepted_total + 200, 400);
    drain();
    if (trainer.counter_saturated_high == 0 || trainer.counter_saturated_low == 0 || trainer.step_wrap_up == 0
        || trainer.step_wrap_down == 0)
      fail("saturation stimulus missed a limit");
  endtask

  // registers, reset values and the effect of each field
  task automatic test_apb();
    logic [1:0] settings [4] = '{2'b01, 2'b10, 2'b11, 2'b00};
    logic [31:0] data;
    logic [11:0] words [$];
    bit error;
    int waits;
    int records;
    int epoch;
    bit busy_seen;

    // reset values
    apb_read_expect(ADDRESS_ID, ID_VALUE);
    apb_read_expect(ADDRESS_CONTROL, 32'h3);
    apb_read(ADDRESS_STATUS, data);
    if ((data & ~32'h2) !== 32'h0)
      fail($sformatf("STATUS reads %h after reset, expected 0 apart from the epoch", data));
    apb_read_expect(ADDRESS_TRAIN_COUNT, 32'h0);
    apb_read_expect(ADDRESS_COMMAND, 32'h0);

    // byte offsets ignored, unused CONTROL bits read 0
    apb_read_expect(12'h005, 32'h3);
    apb_read_expect(12'h007, 32'h3);
    set_control_address(12'h006, 32'hffff_fffd);
    apb_read_expect(ADDRESS_CONTROL, 32'h1);
    set_control_address(ADDRESS_CONTROL, 32'h3);
    apb_read_expect(ADDRESS_ID + 12'h3, ID_VALUE);

    // unmapped addresses
    words = '{12'h014, 12'h018, 12'h01c, 12'h020, 12'h040, 12'h100, 12'h7fc, 12'h800, 12'hffc};
    foreach (words[i]) begin
      apb_transfer(1'b0, words[i], '0, data, error, waits);
      if (error !== 1'b1 || data !== '0 || waits != 0)
        fail($sformatf("unmapped read of %h: data %h pslverr %b waits %0d", words[i], data, error, waits));
      apb_transfer(1'b1, words[i], 32'hffff_ffff, data, error, waits);
      if (error !== 1'b1 || waits != 0)
        fail($sformatf("unmapped write to %h: pslverr %b waits %0d", words[i], error, waits));
    end
    apb_read_expect(ADDRESS_CONTROL, 32'h3);

    // writes to read-only registers change nothing
    apb_transfer(1'b1, ADDRESS_ID, 32'h0, data, error, waits);
    apb_transfer(1'b1, ADDRESS_STATUS, 32'hffff_ffff, data, error, waits);
    apb_transfer(1'b1, ADDRESS_TRAIN_COUNT, 32'h1234, data, error, waits);
    apb_read_expect(ADDRESS_ID, ID_VALUE);
    check_train_count();

    // back-to-back transfers
    begin
      logic [11:0] addresses [$];
      logic [31:0] expected [$];
      addresses = '{ADDRESS_ID, ADDRESS_CONTROL, 12'h024, ADDRESS_CONTROL, ADDRESS_ID, ADDRESS_TRAIN_COUNT,
                    ADDRESS_COMMAND, 12'h3f0, ADDRESS_ID};
      expected = '{ID_VALUE, 32'h3, 32'h0, 32'h1, ID_VALUE, train_count, 32'h0, 32'h0, ID_VALUE};
      cfg_unsettled = 1'b1;
      foreach (addresses[i]) begin
        apb_item_t item;
        item.write = 1'b0;
        item.address = addresses[i];
        item.data = '0;
        burst.push_back(item);
        if (i == 2) begin
          item.write = 1'b1;
          item.address = ADDRESS_CONTROL;
          item.data = 32'h1;
          burst.push_back(item);
        end
      end
      apb_burst();
      control_value = 2'b01;
      foreach (addresses[i]) begin
        int j;
        bit unmapped;
        j = i > 2 ? i + 1 : i;
        unmapped = addresses[i] == 12'h024 || addresses[i] == 12'h3f0;
        if (burst_data[j] !== expected[i] || burst_error[j] !== unmapped || burst_waits[j] != 0)
          fail($sformatf("back-to-back read of %h returned %h pslverr %b after %0d waits", addresses[i],
                         burst_data[j], burst_error[j], burst_waits[j]));
      end
      if (burst_error[3] !== 1'b0 || burst_waits[3] != 0)
        fail("back-to-back CONTROL write failed");
      set_control(2'b11);
    end

    // traffic with each CONTROL setting
    setup_pool(24);
    fetch_mode = FETCH_RANDOM;
    foreach (settings[i]) begin
      set_control(settings[i]);
      records = records_seen;
      generator = GEN_RANDOM;
      retire_mode = RETIRE_TWO;
      wait_core(120);
      apb_read(ADDRESS_STATUS, data);
      if (data[8:4] == 0)
        fail("STATUS occupancy 0 under two-wide traffic");
      drain();
      if (cfg_sc == 1'b0 && cfg_loop == 1'b0 && records_seen != records)
        fail("records sent with both enables off");
      check_train_count();
    end
    set_control(2'b11);

    // COMMAND: bit 0 clear does nothing, bit 0 set invalidates once and flips the epoch
    apb_write(ADDRESS_COMMAND, 32'h0);
    apb_write(ADDRESS_COMMAND, 32'hffff_fffe);
    wait_core(40);
    read_epoch(epoch);
    for (int i = 0; i < 3; i++) begin
      generator = GEN_RANDOM;
      retire_mode = RETIRE_RANDOM;
      wait_core(60);
      loop_invalidate();
      drain();
      wait_pclk(12);
      begin
        int now;
        read_epoch(now);
        if (now == epoch)
          fail("STATUS epoch did not flip after a loop invalidate");
        epoch = now;
      end
    end

    // core reset: errors while held, sweep_busy, count cleared, CONTROL kept
    set_control(2'b10);
    assert_core_reset(0.300);
    wait_pclk(6);
    apb_read_expect(ADDRESS_STATUS, 32'h0, 1'b1);
    apb_read_expect(ADDRESS_TRAIN_COUNT, 32'h0, 1'b1);
    apb_write(ADDRESS_COMMAND, 32'h1, 1'b1);
    apb_read_expect(ADDRESS_CONTROL, 32'h2);
    release_core_reset(0.600);
    busy_seen = 1'b0;
    while (core_phase != CORE_RUNNING) begin
      apb_transfer(1'b0, ADDRESS_STATUS, '0, data, error, waits);
      if (!error && data[0])
        busy_seen = 1'b1;
    end
    if (!busy_seen)
      fail("STATUS never showed sweep_busy during the sweep");
    wait_pclk(12);
    apb_read(ADDRESS_STATUS, data);
    if (data[0] !== 1'b0)
      fail("STATUS sweep_busy still set after the sweep");
    apb_read_expect(ADDRESS_TRAIN_COUNT, 32'h0);
    apb_read_expect(ADDRESS_CONTROL, 32'h2);
    generator = GEN_RANDOM;
    retire_mode = RETIRE_TWO;
    wait_core(150);
    drain();
    set_control(2'b11);
    generator = GEN_RANDOM;
    retire_mode = RETIRE_TWO;
    wait_core(100);
    drain();
  endtask

  task automatic read_epoch(output int epoch);
    logic [31:0] data;
    apb_read(ADDRESS_STATUS, data);
    epoch = data[1];
  endtask

  task automatic set_control_address(logic [11:0] address, logic [31:0] value);
    cfg_unsettled = 1'b1;
    apb_write(address, value);
    wait_pclk(CONTROL_SETTLE_PCLK);
    cfg_sc = value[0];
    cfg_loop = value[1];
    cfg_unsettled = 1'b0;
  endtask

  // random mix of everything
  task automatic test_random();
    setup_pool(32);
    generator = GEN_RANDOM;
    fetch_mode = FETCH_RANDOM;
    background_on = 1'b1;
    for (int segment = 0; segment < 16; segment++) begin
      case ($urandom_range(4))
        0: retire_mode = RETIRE_TWO;
        1: retire_mode = RETIRE_ONE;
        2: retire_mode = RETIRE_RANDOM;
        3: begin
          retire_mode = RETIRE_GAP;
          gap_cycles = $urandom_range(3);
          gap_width = 1 + $urandom_range(1);
        end
        default: begin
          retire_mode = RETIRE_TWO;
          tight_pc = pc_with_set($urandom_range(31));
          tight_exit_period = 3 + $urandom_range(12);
          generator = GEN_TIGHT;
        end
      endcase
      random_valid_percent = 30 + $urandom_range(60);
      wait_core(80 + $urandom_range(120));
      if ($urandom_range(2) == 0)
        loop_invalidate();
      if ($urandom_range(4) == 0) begin
        stop_background();
        drain();
        set_control(2'($urandom_range(3)));
        background_on = 1'b1;
      end
      generator = GEN_RANDOM;
    end
    // branches on the training boundary, one at a time
    drain();
    set_control(2'b11);
    generator = GEN_BOUNDARY;
    retire_mode = RETIRE_ONE;
    wait_core(500);
    retire_mode = RETIRE_GAP;
    gap_width = 1;
    gap_cycles = 1;
    wait_core(300);
    stop_background();
    drain();
    $display("boundary probes: %0d", boundary_probes);
    if (boundary_probes < 100)
      fail("too few boundary probes found");
  endtask

  // ---------------------------------------------------------------------------
  // MAIN

  initial begin : watchdog
    string name;
    int limit_us;
    limit_us = 40;

    // reset_core sweeps the tables 69 more times and ends near 37 us
    if ($value$plusargs("test=%s", name) && name == "reset_core")
      limit_us = 45;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0d us", test_name, limit_us));
    finish_bench();
  end

  initial begin : main
    trainer = new(BIAS_DEPTH);
    copy = new(BIAS_DEPTH);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, clk_core period %0.3f ns", test_name, core_period);
    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "fetch": test_fetch();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "invalidate": test_invalidate();
      "trace_full": test_trace(1'b1);
      "trace_idle": test_trace(1'b0);
      "loops": test_loops();
      "saturation": test_saturation();
      "apb": test_apb();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_of_run();
  end

  task automatic end_of_run();
    stop_background();
    fetch_mode = FETCH_OFF;
    drain();
    wait_core(4);
    compare_copy("at the end of the run");
    if (command_state == COMMAND_PENDING)
      fail("a COMMAND write never completed");
    check_train_count();
    $display("branches accepted %0d, records %0d (branch records %0d), fetch lines %0d in %0d out",
             accepted_total, records_seen, branch_records_seen, fetch_lines_in, fetch_lines_out);
    $display("events: saturated high %0d low %0d, step wraps up %0d down %0d, at 255 %0d, threshold seen older %0d",
             trainer.counter_saturated_high, trainer.counter_saturated_low, trainer.step_wrap_up,
             trainer.step_wrap_down, trainer.threshold_at_max, trainer.threshold_seen_older);
    $display("events: loop hits %0d allocations %0d write-backs %0d trip confirmed %0d relearned %0d cleared %0d",
             trainer.loop_hits, trainer.loop_allocations, trainer.loop_write_backs, trainer.loop_trip_confirmed,
             trainer.loop_trip_relearned, trainer.loop_confidence_cleared);
    $display("events: invalidates %0d, dropped loop writes %0d, core resets %0d, sweeps %0d, APB background %0d (%0d status reads before a snapshot)",
             invalidates_seen, dropped_loop_writes, core_resets, sweeps_seen, background_count, snapshot_waits);
    $display("FIGURE cycles %0d", core_edge);
    finish_bench();
  endtask

endmodule
