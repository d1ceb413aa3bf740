`timescale 1ns/1ps
module handshake_tb;

  localparam realtime CORE_PERIOD = 1.111;
  localparam realtime APB_HALF = 2.5;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam realtime PULSE_DELAY = 0.3;         // presetn falls this long after a pclk edge
  localparam realtime PULSE_WIDTH = 1.0;
  localparam int PHASES = 12;
  localparam int RECORD_LIMIT_PCLK = 60;
  localparam int SETTLE_PCLK = 24;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h008;
  localparam int SWEEP_BIT = 154;
  localparam int INVALIDATE_BIT = 155;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;

  `include "dut_instance.svh"

  // CLOCKS
  // pclk is stopped and started again at each phase while presetn is low.
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  bit pclk_run = 1'b0;

  initial begin
    forever begin
      wait (pclk_run);
      while (pclk_run) begin
        pclk = 1'b1;
        #APB_HALF;
        pclk = 1'b0;
        #APB_HALF;
      end
    end
  end

  // SKEW INJECTION
  // The request synchronizer's output is held one clk_core cycle behind its last stage, as if it had resolved a
  // cycle later than the reset state's synchronizer. This is the only reach inside the design, and the core
  // reset trials (+core_resets, +reset_bursts and +reset_figures) run without it.
  logic request_seen_late = 1'b0;
  bit core_reset_trials = 1'b0;
  bit reset_bursts = 1'b0;
  bit reset_figures = 1'b0;

  always @(posedge clk_core) request_seen_late <= dut.u_cdc_handshake.u_request_sync.stage2;

  initial begin
    core_reset_trials = $test$plusargs("core_resets");
    reset_bursts = $test$plusargs("reset_bursts");
    reset_figures = $test$plusargs("reset_figures");
    if (!core_reset_trials && !reset_bursts && !reset_figures)
      force dut.u_cdc_handshake.request_seen = request_seen_late;
  end

  // INVALIDATE AND SWEEP RECORDS
  localparam int SWEEP_LENGTH = 320;             // BIAS_DEPTH of the top
  int invalidates = 0;
  int core_edges = 0;
  int invalidate_edge [0:255];                   // by invalidate count, modulo 256
  realtime invalidate_time [0:255];
  int sweep_record_edge = -1;
  int last_sweep_edge = -1;
  bit sweeping = 1'b0;

  always @(posedge clk_core) core_edges++;

  always @(negedge clk_core) begin
    if (update_valid === 1'b1 && update_record[INVALIDATE_BIT] === 1'b1 && update_record[SWEEP_BIT] === 1'b0) begin
      invalidate_edge[invalidates % 256] = core_edges;
      invalidate_time[invalidates % 256] = $realtime;
      invalidates++;
    end
    if (update_valid === 1'b1 && update_record[SWEEP_BIT] === 1'b1) begin
      sweep_record_edge = core_edges;
      sweeping = update_record[76:68] != SWEEP_LENGTH - 1;
      if (!sweeping)
        last_sweep_edge = core_edges;
    end
  end

  // APB COMMAND WRITE
  // The master shares presetn, so a pulse ends its transfer at once and without a response.
  bit master_reset = 1'b0;

  always @(negedge presetn) begin
    master_reset = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output bit completed, output bit error);
    bit ready;
    int waited;
    completed = 1'b0;
    error = 1'b0;
    master_reset = 1'b0;
    @(posedge pclk);
    #DRIVE_DELAY;
    if (!master_reset) begin
      apb_psel = 1'b1;
      apb_pwrite = 1'b1;
      apb_paddr = address;
      apb_pwdata = data;
    end
    @(posedge pclk);
    #DRIVE_DELAY;
    if (!master_reset)
      apb_penable = 1'b1;
    waited = 0;
    while (!completed && !master_reset && waited < 4 * RECORD_LIMIT_PCLK) begin
      @(negedge pclk);
      ready = apb_pready === 1'b1;
      error = apb_pslverr === 1'b1;
      @(posedge pclk);
      completed = ready && !master_reset;
      waited++;
    end
    #DRIVE_DELAY;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic command_write(output bit completed, output bit error);
    apb_write(ADDRESS_COMMAND, 32'h1, completed, error);
  endtask

  // TRIALS
  // After presetn pclk restarts at a fixed offset from a clk_core edge, so every trial of a phase repeats the same
  // handshake. The first trial finds the pclk edge that follows the invalidate record, and the next two place
  // the pulse just after that edge and the one before it. In each phase one of them falls after the core has taken
  // the word and before the pclk side has seen the acknowledge.
  int pclk_edges = 0;
  int taken_twice = 0;
  int failures = 0;
  int window_phases = 0;

  always @(posedge pclk) pclk_edges++;

  task automatic restart_pclk(int phase);
    presetn = 1'b0;
    #(4 * APB_HALF);
    pclk_run = 1'b0;
    #(4 * APB_HALF);
    @(posedge clk_core);
    #(0.05 + phase * CORE_PERIOD / PHASES);
    pclk_run = 1'b1;
    #(3 * APB_HALF);
    presetn = 1'b1;
    repeat (SETTLE_PCLK) @(posedge pclk);
  endtask

  task automatic trial(int phase, int pulse_edge, output int record_edge, output bit window);
    bit completed;
    bit error;
    int previous;
    int start_edge;
    int count;
    int waited;
    string outcome;
    restart_pclk(phase);
    previous = invalidates;
    start_edge = pclk_edges;
    record_edge = -1;
    fork
      command_write(completed, error);
      if (pulse_edge > 0) begin
        wait (pclk_edges == start_edge + pulse_edge);
        #PULSE_DELAY;
        presetn = 1'b0;
        #PULSE_WIDTH;
        presetn = 1'b1;
      end
      begin
        waited = 0;
        while (invalidates == previous && waited < RECORD_LIMIT_PCLK) begin
          @(posedge clk_core);
          waited++;
        end
        if (invalidates != previous) begin
          @(posedge pclk);
          record_edge = pclk_edges - start_edge;
        end
      end
    join
    repeat (SETTLE_PCLK) @(posedge pclk);

    // at most one invalidate, and exactly one for a write that completed
    count = invalidates - previous;
    outcome = completed ? (error ? "ended with pslverr" : "completed") : "abandoned";
    window = !completed && count == 1;
    if (pulse_edge > 0)
      $display("phase %2d, pulse after pclk edge %0d: COMMAND write %s, %0d invalidate records", phase, pulse_edge,
               outcome, count);
    else
      $display("phase %2d, no pulse: COMMAND write %s, %0d invalidate records, first pclk edge after it %0d", phase,
               outcome, count, record_edge);
    if (count > 1)
      taken_twice++;
    if (count > 1 || (completed && !error && count != 1) || (completed && error && count != 0)) begin
      $display("ERROR: phase %0d: %0d invalidate records for one COMMAND word", phase, count);
      failures++;
    end
  endtask

  // CORE RESET TRIALS
  // Three core resets of 3.6, 1.1 and 0.4 ns with 12.5 and 13.1 ns between them, and COMMAND writes back to
  // back around them. Each trial moves the resets 0.23 ns later against pclk. A write that completes without error
  // must give one invalidate record, unless a later core reset overtakes it while it waits for the sweep end.
  localparam int RESET_TRIALS = 22;
  localparam int EXECUTE_LIMIT_CORE = 600;      // a command taken in the sweep waits for its end
  int core_resets = 0;
  int commands_completed = 0;
  int commands_rejected = 0;
  int commands_overtaken = 0;
  int reset_failures = 0;
  bit writer_stop = 1'b0;

  always @(negedge rst_core_n) core_resets++;

  task automatic checked_command(int trial);
    bit completed;
    bit error;
    int records_before;
    int resets_before;
    int waited;
    records_before = invalidates;
    resets_before = core_resets;
    command_write(completed, error);
    if (!completed) begin
      $display("ERROR: trial %0d: a COMMAND write did not complete", trial);
      reset_failures++;
      return;
    end
    if (error) begin
      commands_rejected++;
      if (invalidates != records_before && core_resets == resets_before) begin
        $display("ERROR: trial %0d: a COMMAND write ended with pslverr and its invalidate was executed", trial);
        reset_failures++;
      end
      return;
    end
    commands_completed++;
    waited = 0;
    while (invalidates == records_before && core_resets == resets_before && waited < EXECUTE_LIMIT_CORE) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (SETTLE_PCLK) @(posedge pclk);
    if (invalidates == records_before && core_resets != resets_before) begin
      commands_overtaken++;
    end
    else if (invalidates - records_before != 1) begin
      $display("ERROR: trial %0d: a COMMAND write completed without error and gave %0d invalidate records", trial,
               invalidates - records_before);
      reset_failures++;
    end
  endtask

  task automatic reset_trial(int trial);
    writer_stop = 1'b0;
    fork
      while (!writer_stop)
        checked_command(trial);
      begin
        repeat (4) @(posedge pclk);
        #(0.23 * trial);
        rst_core_n = 1'b0;
        #3.6;
        rst_core_n = 1'b1;
        #12.5;
        rst_core_n = 1'b0;
        #1.1;
        rst_core_n = 1'b1;
        #13.1;
        rst_core_n = 1'b0;
        #0.4;
        rst_core_n = 1'b1;
        wait (retire_ready === 1'b1);
        repeat (SETTLE_PCLK) @(posedge pclk);
        writer_stop = 1'b1;
      end
    join
  endtask

  // RESET BURSTS
  // Each burst is one to three core resets of 0.3 to 4 ns with gaps of 2 to 25 ns, in some bursts with a
  // presetn pulse of 0.3 to 6 ns among them. Once the sweep after the burst runs, a COMMAND write is repeated
  // until it completes, and COMMAND and CONTROL writes follow it back to back. Every value is drawn up front
  // from one fixed seed, so the bursts repeat from run to run.
  localparam int BURSTS = 10;
  localparam int SWEEP_START_LIMIT = 40;        // clk_core edges from the burst end to its first sweep record
  int burst_seed = 28;
  int burst_failures = 0;
  int burst_commands = 0;
  int burst_second_commands = 0;

  function automatic int draw(int low, int high);
    int value;
    value = $random(burst_seed);
    return low + (value & 32'h7fff_ffff) % (high - low + 1);
  endfunction

  task automatic reset_burst(int trial);
    int resets;
    bit with_pulse;
    realtime widths [0:2];
    realtime gaps [0:2];
    realtime span;
    realtime pulse_start;
    realtime pulse_width;
    realtime offset;
    int writes;
    bit write_command [0:3];
    logic [1:0] control_data [0:3];
    int end_edge;
    int waited;
    int logged;
    int completed_commands;
    bit second_in_sweep;
    bit completed;
    bit error;
    realtime second_done;
    string shape;

    // draw the burst
    resets = draw(1, 3);
    span = 0.0;
    for (int i = 0; i < 3; i++) begin
      widths[i] = draw(300, 4000) / 1000.0;
      gaps[i] = draw(2000, 25000) / 1000.0;
      if (i < resets)
        span = span + widths[i] + (i < resets - 1 ? gaps[i] : 0.0);
    end
    with_pulse = draw(0, 1);
    pulse_start = draw(0, $rtoi(span * 1000.0)) / 1000.0;
    pulse_width = draw(300, 6000) / 1000.0;
    offset = draw(0, 4999) / 1000.0;
    writes = draw(2, 4);
    for (int i = 0; i < 4; i++) begin
      write_command[i] = draw(0, 1);
      control_data[i] = draw(0, 3);
    end
    write_command[draw(0, writes - 1)] = 1'b1;

    // the burst
    @(posedge pclk);
    #offset;
    fork
      for (int i = 0; i < resets; i++) begin
        rst_core_n = 1'b0;
        #(widths[i]);
        rst_core_n = 1'b1;
        if (i < resets - 1)
          #(gaps[i]);
      end
      if (with_pulse) begin
        #pulse_start;
        presetn = 1'b0;
        #pulse_width;
        presetn = 1'b1;
      end
    join
    end_edge = core_edges;
    shape = $sformatf("core reset of %0.3f ns", widths[0]);
    for (int i = 1; i < resets; i++)
      shape = {shape, $sformatf(", %0.3f ns after %0.3f ns", widths[i], gaps[i - 1])};
    if (with_pulse)
      shape = {shape, $sformatf(", presetn of %0.3f ns at %0.3f ns", pulse_width, pulse_start)};

    // sweep under way
    waited = 0;
    while (sweep_record_edge <= end_edge && waited < SWEEP_START_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (sweep_record_edge <= end_edge) begin
      $display("ERROR: burst %0d (%s): no sweep record after it", trial, shape);
      burst_failures++;
      return;
    end
    logged = invalidates;

    // first COMMAND write that completes without error
    do
      command_write(completed, error);
    while ((!completed || error) && sweeping);
    if (!completed || error || !sweeping) begin
      $display("ERROR: burst %0d (%s): no COMMAND write completed in the sweep", trial, shape);
      burst_failures++;
      return;
    end
    completed_commands = 1;

    // COMMAND and CONTROL writes right behind it
    second_in_sweep = 1'b0;
    for (int i = 0; i < writes; i++) begin
      bit started_in_sweep;
      started_in_sweep = sweeping;
      if (write_command[i]) begin
        command_write(completed, error);
        if (completed && !error) begin
          completed_commands++;
          if (started_in_sweep && !second_in_sweep) begin
            second_in_sweep = 1'b1;
            second_done = $realtime;
          end
        end
        else begin
          $display("ERROR: burst %0d: COMMAND write %0d behind the first ended with completed %b pslverr %b", trial, i,
                   completed, error);
          burst_failures++;
        end
      end
      else begin
        apb_write(ADDRESS_CONTROL, {30'd0, control_data[i]}, completed, error);
        if (!completed || error) begin
          $display("ERROR: burst %0d: CONTROL write %0d behind the first COMMAND ended with pslverr %b", trial, i,
                   error);
          burst_failures++;
        end
      end
    end

    // records once the sweep has ended
    while (sweeping)
      @(posedge clk_core);
    repeat (SETTLE_PCLK) @(posedge pclk);
    $display("burst %0d: %s; %0d writes behind the first COMMAND, %0d COMMAND writes completed, %0d invalidate records",
             trial, shape, writes, completed_commands, invalidates - logged);
    burst_commands += completed_commands;
    if (invalidates - logged != completed_commands) begin
      $display("ERROR: burst %0d: %0d invalidate records for %0d COMMAND writes completed without error", trial,
               invalidates - logged, completed_commands);
      burst_failures++;
    end
    if (invalidates > logged && invalidate_edge[logged % 256] != last_sweep_edge + 2) begin
      $display("ERROR: burst %0d: first invalidate record %0d edges after the last sweep record", trial,
               invalidate_edge[logged % 256] - last_sweep_edge);
      burst_failures++;
    end
    if (second_in_sweep) begin
      burst_second_commands++;
      if (invalidates == logged || second_done <= invalidate_time[logged % 256]) begin
        $display("ERROR: burst %0d: a second COMMAND write in the sweep completed before the first one's invalidate record",
                 trial);
        burst_failures++;
      end
    end
  endtask

  // RESET FIGURES
  // A read set up after pclk edge n samples apb_pready and apb_pslverr just before edge n+2, and is counted at
  // that edge. Reads counted 15 ns or more after the first fall, and earlier than 30 ns after the first rise, must
  // end with pslverr. Reads counted 60 ns or more after the last rise must end without it, or 75 ns when the last
  // fall came less than 55 ns after the rise before it. The reads are steered so that one is counted at the first
  // edge of each bound. Every change of rst_core_n lies 5 ps off the 10 ps grid, so none meets a pclk edge.
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam realtime PCLK_PERIOD = 2 * APB_HALF;
  localparam realtime FALL_BOUND = 15.0;        // after the first fall
  localparam realtime FALL_WINDOW = 30.0;       // after the first rise
  localparam realtime RISE_BOUND = 60.0;        // after the last rise
  localparam realtime CLOSE_RISE_BOUND = 75.0;  // after a fall close behind an earlier rise
  localparam realtime CLOSE_FALL = 55.0;
  localparam int READ_LIMIT_PCLK = 40;          // after the last rise

  // Every trial waits for a 320-cycle sweep, so the steps are coarse and the pair spacings take the two pclk
  // phases in turn, to keep the run near 20 s of Icarus time.
  localparam int SINGLE_PHASES = 5;
  localparam realtime PAIR_STEP = 0.5;
  localparam int RANDOM_BURSTS = 13;
  int pulse_count = 0;
  realtime pulse_start [0:2];                   // from the first fall
  realtime pulse_width [0:2];
  int pulses_low = 0;
  bit burst_done = 1'b0;
  realtime pclk_edge_time = 0.0;
  realtime core_edge_time = 0.0;

  // port edges of the trial
  int fall_count = -1;
  int fall_edge = 0;
  realtime fall_after_core = 0.0;
  realtime first_rise_time = 0.0;
  bit first_rise_seen = 1'b0;
  realtime last_rise_time = 0.0;
  int rise_count = -1;
  int rise_edge = 0;
  bit close_fall = 1'b0;
  realtime rise_bound = RISE_BOUND;

  // results, by bound (60 ns, 75 ns)
  int figure_trials = 0;
  int figure_failures = 0;
  int fall_reads = 0;
  int bound_trials [0:1];
  realtime worst_clean_time [0:1];
  int worst_clean_edge [0:1];
  string worst_clean_shape [0:1];

  always @(posedge pclk) pclk_edge_time = $realtime;

  always @(posedge clk_core) core_edge_time = $realtime;

  // first pclk edge at or after a moment, by count
  function automatic int edge_at(realtime moment);
    return pclk_edges + $rtoi($ceil((moment - pclk_edge_time) / PCLK_PERIOD - 0.0001));
  endfunction

  always @(negedge rst_core_n) begin
    close_fall = $realtime - last_rise_time < CLOSE_FALL;
    if (fall_count < 0) begin
      fall_count = pclk_edges;
      fall_edge = edge_at($realtime + FALL_BOUND);
      fall_after_core = $realtime - core_edge_time;
    end
  end

  always @(posedge rst_core_n) begin
    if (!first_rise_seen) begin
      first_rise_seen = 1'b1;
      first_rise_time = $realtime;
    end
    last_rise_time = $realtime;
    rise_count = pclk_edges;
    rise_bound = close_fall ? CLOSE_RISE_BOUND : RISE_BOUND;
    rise_edge = edge_at($realtime + rise_bound);
  end

  // The pulses of a burst may overlap, and the port stays low while any of them is.
  task automatic core_pulse(realtime start, realtime width);
    #start;
    pulses_low++;
    rst_core_n = 1'b0;
    #width;
    pulses_low--;
    if (pulses_low == 0)
      rst_core_n = 1'b1;
  endtask

  // Entered DRIVE_DELAY after a pclk edge, and left DRIVE_DELAY after the edge that ends the read.
  task automatic status_read(output int read_edge, output realtime read_time, output bit error, output bit waited);
    bit ready;
    int cycles;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDRESS_STATUS;
    @(posedge pclk);
    #DRIVE_DELAY;
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(negedge pclk);
      read_edge = pclk_edges + 1;
      ready = apb_pready === 1'b1;
      error = apb_pslverr === 1'b1;
      @(posedge pclk);
      read_time = $realtime;
      cycles++;
    end while (!ready && cycles < RECORD_LIMIT_PCLK);
    waited = cycles > 1;
    #DRIVE_DELAY;
    apb_penable = 1'b0;
  endtask

  task automatic figure_trial(string shape, realtime offset);
    int read_edge;
    realtime read_time;
    bit error;
    bit waited;
    bit fall_landed;
    bit rise_landed;
    int target;
    int clean_from;
    realtime clean_time;
    int bound;
    int failures;
    string reads;

    fall_count = -1;
    first_rise_seen = 1'b0;
    rise_count = -1;
    burst_done = 1'b0;
    failures = 0;
    fall_landed = 1'b0;
    rise_landed = 1'b0;
    clean_from = -1;
    clean_time = 0.0;
    reads = "";

    // reference read, ending at the edge before the fall
    @(posedge pclk);
    #DRIVE_DELAY;
    status_read(read_edge, read_time, error, waited);
    if (error) begin
      $display("ERROR: %s: STATUS read before the reset ended with pslverr", shape);
      failures++;
    end

    fork
      begin
        #(offset - DRIVE_DELAY);
        fork
          if (pulse_count > 0) core_pulse(pulse_start[0], pulse_width[0]);
          if (pulse_count > 1) core_pulse(pulse_start[1], pulse_width[1]);
          if (pulse_count > 2) core_pulse(pulse_start[2], pulse_width[2]);
        join
        burst_done = 1'b1;
      end
      begin
        apb_psel = 1'b0;
        wait (fall_count >= 0);
        @(posedge pclk);
        #DRIVE_DELAY;
        read_edge = 0;
        while (!burst_done || read_edge < rise_edge || clean_from < 0) begin

          // one idle cycle puts the next read on the first edge of a bound
          target = pclk_edges + 2 <= fall_edge ? fall_edge : burst_done ? rise_edge : 0;
          if (target >= pclk_edges + 2 && (target - pclk_edges) % 2 == 1) begin
            apb_psel = 1'b0;
            @(posedge pclk);
            #DRIVE_DELAY;
          end

          status_read(read_edge, read_time, error, waited);
          if (error)
            reads = {reads, $sformatf(" %0de", read_edge - fall_count)};
          else
            reads = {reads, $sformatf(" %0d", read_edge - fall_count)};
          if (waited) begin
            $display("ERROR: %s: STATUS read at pclk edge %0d after the fall held apb_pready low", shape,
                     read_edge - fall_count);
            failures++;
          end

          // fall
          if (read_edge >= fall_edge && (!first_rise_seen || read_time < first_rise_time + FALL_WINDOW)) begin
            fall_reads++;
            fall_landed |= read_edge == fall_edge;
            if (!error) begin
              $display("ERROR: %s: STATUS read at pclk edge %0d after the fall ended without pslverr", shape,
                       read_edge - fall_count);
              failures++;
            end
          end

          // rise
          if (burst_done && read_edge > rise_count) begin
            if (error)
              clean_from = -1;
            else if (clean_from < 0) begin
              clean_from = read_edge - rise_count;
              clean_time = read_time - last_rise_time;
            end
            rise_landed |= read_edge == rise_edge;
            if (read_edge >= rise_edge && error) begin
              $display("ERROR: %s: STATUS read %0.3f ns after the last rise (pclk edge %0d) ended with pslverr", shape,
                       read_time - last_rise_time, read_edge - rise_count);
              failures++;
            end
            if (read_edge - rise_count >= READ_LIMIT_PCLK)
              break;
          end
        end
        apb_psel = 1'b0;
      end
    join

    // sweep end
    wait (retire_ready === 1'b1);
    repeat (4) @(posedge pclk);

    figure_trials++;
    bound = close_fall;
    bound_trials[bound]++;
    if (!fall_landed) begin
      $display("ERROR: %s: no STATUS read at pclk edge %0d after the fall, the first %0.0f ns after it", shape,
               fall_edge - fall_count, FALL_BOUND);
      failures++;
    end
    if (!rise_landed) begin
      $display("ERROR: %s: no STATUS read at pclk edge %0d after the last rise, the first %0.0f ns after it", shape,
               rise_edge - rise_count, rise_bound);
      failures++;
    end
    if (clean_from < 0) begin
      $display("ERROR: %s: no STATUS read without pslverr within %0d pclk edges of the last rise", shape,
               READ_LIMIT_PCLK);
      failures++;
    end
    else if (clean_time > worst_clean_time[bound]) begin
      worst_clean_time[bound] = clean_time;
      worst_clean_edge[bound] = clean_from;
      worst_clean_shape[bound] = shape;
    end
    if (failures > 0) begin
      $display("ERROR: %s: fall %0.3f ns after a clk_core edge, last rise before pclk edge %0d after the fall, bounds at pclk edges %0d and %0d after the fall",
               shape, fall_after_core, rise_count + 1 - fall_count, fall_edge - fall_count, rise_edge - fall_count);
      $display("ERROR: %s: reads by pclk edge after the fall (e for pslverr):%s", shape, reads);
    end
    else begin
      $display("%s: fall %0.3f ns after a clk_core edge, first STATUS read without pslverr %0.3f ns after the last rise (pclk edge %0d), bound %0.0f ns",
               shape, fall_after_core, clean_time, clean_from, rise_bound);
    end
    figure_failures += failures;
  endtask

  task automatic figure_burst(realtime offset);
    string shape;
    shape = $sformatf("core reset of %0.3f ns", pulse_width[0]);
    for (int i = 1; i < pulse_count; i++)
      shape = {shape, $sformatf(", %0.3f ns falling %0.3f ns after the first", pulse_width[i], pulse_start[i])};
    figure_trial($sformatf("%s, first fall %0.3f ns after a pclk edge", shape, offset), offset);
  endtask

  task automatic reset_figures_run();
    realtime single_widths [0:3];
    realtime pair_phases [0:1];
    realtime gap;

    for (int bound = 0; bound < 2; bound++) begin
      bound_trials[bound] = 0;
      worst_clean_time[bound] = 0.0;
      worst_clean_edge[bound] = 0;
      worst_clean_shape[bound] = "none";
    end

    // single resets
    single_widths[0] = 0.3;
    single_widths[1] = 1.0;
    single_widths[2] = 3.0;
    single_widths[3] = 20.0;
    pulse_count = 1;
    pulse_start[0] = 0.0;
    for (int width = 0; width < 4; width++) begin
      for (int phase = 0; phase < SINGLE_PHASES; phase++) begin
        pulse_width[0] = single_widths[width];
        figure_burst(0.125 + phase * PCLK_PERIOD / SINGLE_PHASES);
      end
    end

    // pairs
    pair_phases[0] = 0.125;
    pair_phases[1] = 1.835;
    pulse_count = 2;
    pulse_width[0] = 3.1;
    pulse_width[1] = 0.3;
    for (int step = 0; 5.0 + step * PAIR_STEP <= 20.0; step++) begin
      pulse_start[1] = 5.0 + step * PAIR_STEP;
      figure_burst(pair_phases[step % 2]);
    end

    // random bursts, drawn on a 10 ps grid
    for (int burst = 0; burst < RANDOM_BURSTS; burst++) begin
      pulse_count = draw(1, 3);
      pulse_start[0] = 0.0;
      pulse_width[0] = draw(30, 400) / 100.0;
      for (int i = 1; i < 3; i++) begin
        gap = draw(50, 2500) / 100.0;
        pulse_start[i] = pulse_start[i - 1] + pulse_width[i - 1] + gap;
        pulse_width[i] = draw(30, 400) / 100.0;
      end
      figure_burst(draw(11, 499) / 100.0 + 0.005);
    end
  endtask

  initial begin
    #2.0;
    pclk_run = 1'b1;
    #40.0;
    rst_core_n = 1'b1;
    presetn = 1'b1;
    wait (retire_ready === 1'b1);

    if (reset_bursts) begin
      for (int trial = 0; trial < BURSTS; trial++)
        reset_burst(trial);
      $display("%0d reset bursts: %0d COMMAND writes completed, %0d second COMMAND writes started in the sweep",
               BURSTS, burst_commands, burst_second_commands);
      if (burst_failures > 0)
        $display("HANDSHAKE FAIL: %0d faults in COMMAND writes after reset bursts", burst_failures);
      else if (burst_second_commands == 0)
        $display("HANDSHAKE FAIL: no second COMMAND write started in a sweep after the reset bursts");
      else
        $display("HANDSHAKE PASS: every COMMAND write after %0d reset bursts executed once and in order", BURSTS);
      $finish;
    end

    if (reset_figures) begin
      reset_figures_run();
      $display("%0d core reset trials: %0d STATUS reads checked for pslverr from %0.0f ns after the first fall",
               figure_trials, fall_reads, FALL_BOUND);
      $display("%0d trials with the %0.0f ns bound: latest first read without pslverr %0.3f ns after the last rise, at pclk edge %0d (%s)",
               bound_trials[0], RISE_BOUND, worst_clean_time[0], worst_clean_edge[0], worst_clean_shape[0]);
      $display("%0d trials with the %0.0f ns bound: latest first read without pslverr %0.3f ns after the last rise, at pclk edge %0d (%s)",
               bound_trials[1], CLOSE_RISE_BOUND, worst_clean_time[1], worst_clean_edge[1], worst_clean_shape[1]);
      if (figure_failures > 0)
        $display("HANDSHAKE FAIL: %0d faults against the core reset figures in %0d trials", figure_failures,
                 figure_trials);
      else if (bound_trials[0] == 0 || bound_trials[1] == 0)
        $display("HANDSHAKE FAIL: the core reset trials missed one of the two bounds after the rise");
      else
        $display("HANDSHAKE PASS: STATUS reads met the core reset figures in %0d trials, latest first clean read %0.3f ns of %0.0f and %0.3f ns of %0.0f after the last rise",
                 figure_trials, worst_clean_time[0], RISE_BOUND, worst_clean_time[1], CLOSE_RISE_BOUND);
      $finish;
    end

    if (core_reset_trials) begin
      for (int trial = 0; trial < RESET_TRIALS; trial++)
        reset_trial(trial);
      $display("%0d core reset trials: %0d COMMAND writes completed, %0d ended with pslverr, %0d overtaken by a later core reset",
               RESET_TRIALS, commands_completed, commands_rejected, commands_overtaken);
      if (reset_failures > 0)
        $display("HANDSHAKE FAIL: %0d COMMAND writes around short core resets not executed exactly once",
                 reset_failures);
      else if (commands_completed == 0)
        $display("HANDSHAKE FAIL: no COMMAND write completed in the core reset trials");
      else
        $display("HANDSHAKE PASS: every COMMAND write completed without error executed once in %0d core reset trials",
                 RESET_TRIALS);
      $finish;
    end

    for (int phase = 0; phase < PHASES; phase++) begin
      int record_edge;
      int unused;
      bit window;
      bit hit;
      trial(phase, 0, record_edge, window);
      hit = 1'b0;
      if (record_edge > 1) begin
        for (int pulse_edge = record_edge - 1; pulse_edge <= record_edge; pulse_edge++) begin
          trial(phase, pulse_edge, unused, window);
          hit |= window;
        end
      end
      if (hit)
        window_phases++;
    end
    $display("%0d phases, %0d with a pulse between the take and the acknowledge, %0d words taken twice", PHASES,
             window_phases, taken_twice);
    if (window_phases != PHASES)
      $display("HANDSHAKE FAIL: the pulse missed the window between the take and the acknowledge in %0d phases",
               PHASES - window_phases);
    else if (failures > 0)
      $display("HANDSHAKE FAIL: %0d trials without exactly one invalidate record per COMMAND word", failures);
    else
      $display("HANDSHAKE PASS: one invalidate record per COMMAND word in %0d phases", PHASES);
    $finish;
  end

  initial begin
    #40000.0;
    $display("HANDSHAKE FAIL: watchdog");
    $finish;
  end

endmodule
