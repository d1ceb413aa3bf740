// Free-running four-phase handshake between the APB registers and the core.
module cdc_handshake (
  // APB SIDE
  input  logic        pclk,
  input  logic        pclk_rst_n,          // synchronous reset term of pclk
  input  logic        pclk_reset_state_n,  // asynchronously asserted reset term of pclk
  input  logic        sc_enable_in,
  input  logic        loop_enable_in,
  input  logic        command_in,          // invalidate bit for the next word
  output logic        word_start,          // a word is loaded and the request raised at this edge
  output logic        word_finish,         // the core took the word; the status is captured at this edge
  output logic        core_ready,          // core out of reset, and a status word received since
  output logic        status_ready,        // core_ready, and a status word received since the pclk reset
  output logic        status_sweep_busy,
  output logic        status_epoch,
  output logic [4:0]  status_occupancy,
  output logic [31:0] status_train_count,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,               // synchronous reset term of clk_core
  input  logic        rst_async_n,         // asynchronously asserted reset term of clk_core
  input  logic        scan_en,
  input  logic        sweep_busy,
  input  logic        epoch,
  input  logic [4:0]  occupancy,
  input  logic [31:0] train_count,
  output logic        sc_enable,
  output logic        loop_enable,
  output logic        invalidate           // one-cycle pulse per command
);

  logic        request;
  logic        acknowledge;
  logic        core_up;
  logic        core_linked;
  logic        acknowledge_seen;
  logic        core_up_seen;
  logic        status_fresh;
  logic        snapshot_fresh;
  logic        word_clk;
  logic        word_sc_enable;
  logic        word_loop_enable;
  logic        word_command;
  logic        snapshot_clk;
  logic        request_seen;
  logic        apb_alive;
  logic        apb_up;
  logic        link_seen;
  logic        link_settled;
  logic        word_waiting;
  logic        capture;
  logic        invalidate_pending;
  logic        status_clk;
  logic [38:0] status_word;

  // ---------------------------------------------------------------------------
  // APB SIDE

  // Synchronizers into pclk
  sync_cell u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_cell u_core_up_sync (
    .clk (pclk),
    .d   (core_up),
    .q   (core_up_seen)
  );

  // Request
  assign word_start  = pclk_rst_n & core_up_seen & !request & !acknowledge_seen;
  assign word_finish = request & acknowledge_seen;

  // While the core is down the request is dropped, so no word is left
  // waiting for the core to take after its reset.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      request <= 1'b0;
    end else if (!core_up_seen) begin
      request <= 1'b0;
    end else if (word_start) begin
      request <= 1'b1;
    end else if (word_finish) begin
      request <= 1'b0;
    end
  end

  // Word held while the request is up
  clock_gate u_word_gate (
    .clk         (pclk),
    .enable      (word_start),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_sc_enable   <= sc_enable_in;
    word_loop_enable <= loop_enable_in;
    word_command     <= command_in;
  end

  // Status snapshot
  clock_gate u_snapshot_gate (
    .clk         (pclk),
    .enable      (word_finish),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    {status_train_count, status_occupancy, status_epoch, status_sweep_busy} <= status_word;
  end

  // This flag describes the core, not pclk, so presetn leaves it alone and a
  // COMMAND write is accepted in the first cycle after a pclk reset. It is
  // cleared by the core reset as seen through the synchronizer.
  always_ff @(posedge pclk) begin
    if (!core_up_seen) begin
      status_fresh <= 1'b0;
    end else if (word_finish) begin
      status_fresh <= 1'b1;
    end
  end

  assign core_ready = core_up_seen & status_fresh;

  // The snapshot is read only once a status word has arrived since both
  // resets: no word is taken while presetn is low, so the snapshot held
  // through a pclk reset can be older than the pulse.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n || !core_up_seen) begin
      snapshot_fresh <= 1'b0;
    end else if (word_finish) begin
      snapshot_fresh <= 1'b1;
    end
  end

  assign status_ready = core_up_seen & snapshot_fresh;

  // ---------------------------------------------------------------------------
  // CORE SIDE

  // Synchronizers into clk_core
  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  sync_cell u_apb_reset_sync (
    .clk (clk),
    .d   (pclk_reset_state_n),
    .q   (apb_alive)
  );

  sync_cell u_link_sync (
    .clk (clk),
    .d   (core_up_seen),
    .q   (link_seen)
  );

  // Link after reset
  // core_up changes only once the APB side has seen its last change, so the
  // APB side never sees a pulse of it. A reset that arrives before the rise
  // has come back holds core_up high until it has, and no word is taken
  // meanwhile. After the fall has come back, the core waits until the APB
  // side has dropped its request, so a reset of any length aborts the word
  // and the command in flight there.
  always_ff @(posedge clk) begin
    if (rst_n && core_linked) begin
      core_up <= 1'b1;
    end else if (core_up && !link_seen) begin
      core_up <= 1'b1;
    end else if (!core_up && rst_n && !link_settled && !request_seen) begin
      core_up <= 1'b1;
    end else begin
      core_up <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_linked <= 1'b0;
    end else if (!core_up && !link_settled && !request_seen) begin
      core_linked <= 1'b1;
    end
  end

  // The request is read one edge after the link, because the APB side can
  // raise it at the edge at which it sees the core go down.
  always_ff @(posedge clk) begin
    link_settled <= link_seen;
  end

  // Link after a pclk reset
  // A request still seen high while the APB side is in reset is taken only
  // after it has been seen low, so a request dropped by a presetn pulse is
  // never taken once more on its own synchronizer's late fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_up <= 1'b0;
    end else if (!request_seen) begin
      apb_up <= 1'b1;
    end else if (!apb_alive) begin
      apb_up <= 1'b0;
    end
  end

  // Acknowledge
  // A word that carries a command waits while an earlier command waits for
  // the sweep to end, though its configuration is taken at once; every
  // other word is taken.
  assign word_waiting = rst_async_n & core_linked & apb_alive & apb_up & request_seen & !acknowledge;
  assign capture      = word_waiting & !(invalidate_pending & word_command);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (!core_linked || !apb_alive) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Configuration and command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_enable   <= 1'b1;
      loop_enable <= 1'b1;
    end else if (word_waiting) begin
      sc_enable   <= word_sc_enable;
      loop_enable <= word_loop_enable;
    end
  end

  // Every sweep cycle already sends a record, so a command taken during the
  // sweep waits for its end and then gets a record of its own. Words without
  // a command are taken while it waits; a further command is not, so each
  // command gives exactly one pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_pending <= 1'b0;
    end else if (capture && word_command) begin
      invalidate_pending <= 1'b1;
    end else if (!sweep_busy) begin
      invalidate_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate <= 1'b0;
    end else begin
      invalidate <= invalidate_pending & !sweep_busy;
    end
  end

  // Status word held while the acknowledge is up
  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_word <= {train_count, occupancy, epoch, sweep_busy};
  end

endmodule
