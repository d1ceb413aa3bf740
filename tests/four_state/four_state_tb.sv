`timescale 1ns/1ps
module four_state_tb;

  localparam realtime CORE_HALF = 0.5555;
  localparam realtime APB_HALF = 2.5;
  localparam int CORE_CYCLES = 400;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic presetn = 1'b1;

  `include "dut_instance.svh"

  // CLOCKS
  // pclk starts 0.3 ns late, so no pclk edge meets a clk_core edge by construction.
  always #CORE_HALF clk_core = ~clk_core;
  initial begin
    #0.3;
    forever #APB_HALF pclk = ~pclk;
  end

  // CHECKS
  // Sampled mid-cycle of each output's own clock from the end of the reset pulse on.
  bit checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  task automatic note_unknown(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < 10) $display("%t: %s is %b", $realtime, name, value);
      unknown++;
    end
  endtask

  int ready_cycles = 0;
  int records = 0;
  int lines = 0;
  int responses = 0;
  int errors = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      note_unknown("retire_ready", retire_ready);
      note_unknown("update_valid", update_valid);
      note_unknown("fetch_out_valid", fetch_out_valid);
      ready_cycles += retire_ready === 1'b1;
      records += update_valid === 1'b1;
      lines += fetch_out_valid === 1'b1;
      samples++;
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      note_unknown("apb_pready", apb_pready);
      note_unknown("apb_pslverr", apb_pslverr);
      responses += apb_psel && apb_penable && apb_pready === 1'b1;
      errors += apb_psel && apb_penable && apb_pready === 1'b1 && apb_pslverr === 1'b1;
      samples++;
    end
  end

  // APB
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // TRAFFIC
  logic [47:0] pc = 48'h1000;

  task automatic drive_traffic();
    forever begin
      @(posedge clk_core);
      fetch_in_valid <= ($urandom % 3) == 0;
      fetch_in_line <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      retire0_valid <= ($urandom % 2) == 0;
      retire1_valid <= ($urandom % 2) == 0;
      retire0_pc <= pc;
      retire1_pc <= pc + 4;
      retire0_taken <= $urandom;
      retire1_taken <= $urandom;
      retire0_ghist <= {$urandom, $urandom};
      retire1_ghist <= {$urandom, $urandom};
      if (retire0_valid && retire_ready) pc = pc + 8;
    end
  endtask

  task automatic apb_round();
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b1, 12'h004, 32'h3);
    apb_access(1'b0, 12'h00C, '0);
    apb_access(1'b0, 12'h7F0, '0);
    apb_access(1'b1, 12'h008, 32'h1);
    apb_access(1'b0, 12'h010, '0);
  endtask

  // STIMULUS
  // Both resets together, then the core reset alone and the APB reset alone in mid-traffic. +reset_ns sets
  // the pulse width. A pulse of 0 ns never resets the design, and the check must then report unknown outputs.
  realtime reset_ns = 40.0;

  initial begin
    if ($value$plusargs("reset_ns=%f", reset_ns)) $display("reset pulse %0.1f ns", reset_ns);
    #2.0;
    if (reset_ns > 0.0) begin
      rst_core_n = 1'b0;
      presetn = 1'b0;
      #reset_ns;
      rst_core_n = 1'b1;
      presetn = 1'b1;
    end
    checking = 1'b1;
    fork
      drive_traffic();
    join_none

    apb_round();
    repeat (CORE_CYCLES) @(posedge clk_core);

    if (reset_ns > 0.0) begin
      rst_core_n = 1'b0;
      #reset_ns;
      rst_core_n = 1'b1;
    end
    apb_round();
    repeat (CORE_CYCLES) @(posedge clk_core);

    if (reset_ns > 0.0) begin
      presetn = 1'b0;
      #reset_ns;
      presetn = 1'b1;
    end
    apb_round();
    repeat (CORE_CYCLES / 4) @(posedge clk_core);

    $display("ready in %0d cycles, %0d records, %0d fetch lines, %0d APB responses (%0d with PSLVERR)",
             ready_cycles, records, lines, responses, errors);
    if (samples == 0) $display("FOUR STATE FAIL: nothing was sampled");
    else if (unknown > 0) $display("FOUR STATE FAIL: %0d unknown values in %0d samples", unknown, samples);
    else $display("FOUR STATE PASS: %0d samples, no control output unknown", samples);
    $finish;
  end

endmodule
