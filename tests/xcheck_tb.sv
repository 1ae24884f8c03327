// Four-state check: no control output is unknown once the resets have acted
`timescale 1ns/1ps
module xcheck_tb;

  localparam real CLK_HALF_PERIOD_NS = 0.46875;
  localparam real APB_HALF_PERIOD_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;

  logic clk;
  logic rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic cmd_valid;
  wire cmd_ready;
  logic [255:0] cmd_data;
  wire rsp_valid;
  logic rsp_ready;
  wire [127:0] rsp_data;
  wire flush_tvalid;
  logic flush_tready;
  wire [255:0] flush_tdata;
  wire flush_tlast;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic [9:0] scan_in;
  wire [9:0] scan_out;

  memtable_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .flush_tvalid(flush_tvalid),
    .flush_tready(flush_tready),
    .flush_tdata(flush_tdata),
    .flush_tlast(flush_tlast),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit judge;
  int unknowns;
  int responses;
  int completions;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_PERIOD_NS) clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #2.713;
    forever #(APB_HALF_PERIOD_NS) apb_clk = ~apb_clk;
  end

  // Control outputs, in both clocks
  always @(posedge clk) begin
    if (judge && $isunknown({cmd_ready, rsp_valid, flush_tvalid, flush_tlast})) begin
      unknowns++;
      if (unknowns <= 10)
        $display("XCHECK FAIL %0t: cmd_ready %b rsp_valid %b flush_tvalid %b flush_tlast %b", $realtime, cmd_ready,
                 rsp_valid, flush_tvalid, flush_tlast);
    end
    if (judge && rsp_valid === 1'b1 && rsp_ready)
      responses++;
  end

  always @(posedge apb_clk) begin
    if (judge && $isunknown({apb_pready, apb_pslverr})) begin
      unknowns++;
      if (unknowns <= 10)
        $display("XCHECK FAIL %0t: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
    end
  end

  task automatic apb_read(logic [11:0] address);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    repeat (40) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
    end
    if (apb_pready === 1'b1)
      completions++;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    judge = 0;
    unknowns = 0;
    responses = 0;
    completions = 0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    rsp_ready = 1'b1;
    flush_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Both resets at their minimum lengths; judged from the last reset cycle on
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    judge = 1;
    #0.2;
    rst_n = 1'b1;
    @(posedge apb_clk);
    #2.0;
    apb_rst_n = 1'b1;

    // Idle, then one put, one get and one register read
    repeat (100) @(posedge clk);
    @(posedge clk);
    cmd_valid <= 1'b1;
    cmd_data <= {62'd0, 2'd1, 48'd5, 16'h0001, 128'h1234};
    do @(posedge clk); while (cmd_ready !== 1'b1);
    cmd_data <= {62'd0, 2'd0, 48'hFFFF_FFFF_FFFF, 16'h0002, 128'h1234};
    do @(posedge clk); while (cmd_ready !== 1'b1);
    cmd_valid <= 1'b0;
    apb_read(12'h000);
    repeat (400) @(posedge clk);

    if (responses != 2)
      $display("XCHECK FAIL: %0d responses, expected 2", responses);
    if (completions != 1)
      $display("XCHECK FAIL: %0d APB completions, expected 1", completions);
    if (unknowns == 0 && responses == 2 && completions == 1)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d unknown control outputs", unknowns);
    $finish;
  end

endmodule
