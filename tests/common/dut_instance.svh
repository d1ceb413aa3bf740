// Port signals and the block instance shared by the simulations under tests/.
// The including module declares clk_core, pclk, rst_core_n and presetn; the block's
// scan ports are held in functional mode (scan_en and test_mode low).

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
wire          retire_ready;
wire          update_valid;
wire [159:0]  update_record;
logic         fetch_in_valid = 1'b0;
logic [30:0]  fetch_in_predecode = '0;
logic [255:0] fetch_in_line = '0;
wire          fetch_out_valid;
wire [30:0]   fetch_out_predecode;
wire [255:0]  fetch_out_line;
logic         apb_psel = 1'b0;
logic         apb_penable = 1'b0;
logic         apb_pwrite = 1'b0;
logic [11:0]  apb_paddr = '0;
logic [31:0]  apb_pwdata = '0;
wire [31:0]   apb_prdata;
wire          apb_pready;
wire          apb_pslverr;
wire [7:0]    scan_out;

rambutan_scl dut (
  .clk_core            (clk_core),
  .rst_core_n          (rst_core_n),
  .pclk                (pclk),
  .presetn             (presetn),
  .retire0_valid       (retire0_valid),
  .retire1_valid       (retire1_valid),
  .retire0_pc          (retire0_pc),
  .retire0_taken       (retire0_taken),
  .retire0_pred_taken  (retire0_pred_taken),
  .retire0_pred_conf   (retire0_pred_conf),
  .retire0_ghist       (retire0_ghist),
  .retire1_pc          (retire1_pc),
  .retire1_taken       (retire1_taken),
  .retire1_pred_taken  (retire1_pred_taken),
  .retire1_pred_conf   (retire1_pred_conf),
  .retire1_ghist       (retire1_ghist),
  .retire_ready        (retire_ready),
  .update_valid        (update_valid),
  .update_record       (update_record),
  .fetch_in_valid      (fetch_in_valid),
  .fetch_in_predecode  (fetch_in_predecode),
  .fetch_in_line       (fetch_in_line),
  .fetch_out_valid     (fetch_out_valid),
  .fetch_out_predecode (fetch_out_predecode),
  .fetch_out_line      (fetch_out_line),
  .apb_psel            (apb_psel),
  .apb_penable         (apb_penable),
  .apb_pwrite          (apb_pwrite),
  .apb_paddr           (apb_paddr),
  .apb_pwdata          (apb_pwdata),
  .apb_prdata          (apb_prdata),
  .apb_pready          (apb_pready),
  .apb_pslverr         (apb_pslverr),
  .scan_en             (1'b0),
  .test_mode           (1'b0),
  .scan_in             (8'h00),
  .scan_out            (scan_out)
);
