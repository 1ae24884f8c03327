// Scan shift through every chain of the routed netlist, one clock at a time
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int RESET_CYCLES = 8;
  localparam int MARGIN = 64;

  // Each chain reads its own stretch of one PRBS15 stream. Every flop is probed at the last WINDOW checks of its
  // clock's shift, so each position sees a 15-bit word that no other position in any chain sees, and a flop that
  // sits elsewhere than its place in the chain file fails.
  localparam int DEGREE = 15;
  localparam int PERIOD = (1 << DEGREE) - 1;
  localparam int WINDOW = DEGREE;
  localparam int SPACING = 3000;

  logic clk;
  logic rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic scan_en;
  logic [9:0] scan_in;
  wire [9:0] scan_out;

  memtable_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(1'b0),
    .cmd_ready(),
    .cmd_data(256'd0),
    .rsp_valid(),
    .rsp_ready(1'b1),
    .rsp_data(),
    .flush_tvalid(),
    .flush_tready(1'b1),
    .flush_tdata(),
    .flush_tlast(),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths and clocks, and flop_qn with every chain's flops in chain order, written from the chain file
  `include "scan_chains.svh"

  bit prbs [PERIOD];
  int chain_first [CHAINS];
  int port_samples [CHAINS];
  int port_errors [CHAINS];
  int flop_samples [CHAINS];
  int flop_errors [CHAINS];
  int first_wrong_position [CHAINS];

  // The stream alternates on top of the PRBS, which cancels the inversion of each hop: the flop at position k
  // then holds prbs[offset + c - k] ^ c[0] before edge c, whatever the parity of k.
  function automatic bit stream_bit(int chain, int cycle);
    return prbs[chain * SPACING + cycle] ^ cycle[0];
  endfunction

  function automatic bit expected(int chain, int position, int cycle);
    return stream_bit(chain, cycle - position) ^ position[0];
  endfunction

  task automatic check(int clock, int cycle, int cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_CLOCK[chain] != clock)
        continue;

      if (cycle >= CHAIN_LENGTH[chain]) begin
        port_samples[chain]++;
        if (scan_out[chain] !== expected(chain, CHAIN_LENGTH[chain], cycle))
          port_errors[chain]++;
      end

      if (cycle > cycles - WINDOW) begin
        for (int position = 1; position <= CHAIN_LENGTH[chain]; position++) begin
          flop_samples[chain]++;
          if (flop_qn[chain_first[chain] + position - 1] !== expected(chain, position, cycle)) begin
            flop_errors[chain]++;
            if (first_wrong_position[chain] == 0 || position < first_wrong_position[chain])
              first_wrong_position[chain] = position;
          end
        end
      end
    end
  endtask

  // Shift with one clock running, so a flop on the other clock stops its chain
  task automatic shift(int clock);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_CLOCK[chain] == clock && CHAIN_LENGTH[chain] + MARGIN > cycles)
        cycles = CHAIN_LENGTH[chain] + MARGIN;
    if (cycles > SPACING)
      $fatal(1, "SCAN a chain of %0d flops is longer than the stream spacing", cycles - MARGIN);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      check(clock, cycle, cycles);
      if (cycle == cycles)
        break;
      for (int chain = 0; chain < CHAINS; chain++)
        if (CHAIN_CLOCK[chain] == clock)
          scan_in[chain] = stream_bit(chain, cycle);
      #(HALF_PERIOD_NS);
      if (clock == 0)
        clk = 1'b1;
      else
        apb_clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      apb_clk = 1'b0;
    end
  endtask

  initial begin
    bit [DEGREE-1:0] state;
    int first;
    int failed;

    if (CHAINS != $bits(scan_in))
      $fatal(1, "SCAN the chain file has %0d chains, the block %0d", CHAINS, $bits(scan_in));
    if (CHAINS * SPACING >= PERIOD)
      $fatal(1, "SCAN the stream is too short for %0d chains", CHAINS);

    state = 1;
    for (int index = 0; index < PERIOD; index++) begin
      prbs[index] = state[0];
      state = {state[0] ^ state[1], state[DEGREE-1:1]};
    end

    first = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_first[chain] = first;
      first += CHAIN_LENGTH[chain];
      port_samples[chain] = 0;
      port_errors[chain] = 0;
      flop_samples[chain] = 0;
      flop_errors[chain] = 0;
      first_wrong_position[chain] = 0;
    end

    // Reset in function mode with both clocks, then both resets held inactive
    clk = 1'b0;
    apb_clk = 1'b0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (RESET_CYCLES) begin
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      apb_clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      apb_clk = 1'b0;
    end
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (RESET_CYCLES) begin
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      apb_clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      apb_clk = 1'b0;
    end

    scan_en = 1'b1;
    #(HALF_PERIOD_NS);
    shift(0);
    shift(1);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (port_errors[chain] == 0 && flop_errors[chain] == 0 && port_samples[chain] > 0) begin
        $display("SCAN chain %0d on %s, %0d flops, inversion %0d: pass (%0d port samples, %0d flop samples)",
                 chain, CHAIN_CLOCK[chain] ? "apb_clk" : "clk", CHAIN_LENGTH[chain], CHAIN_LENGTH[chain] % 2,
                 port_samples[chain], flop_samples[chain]);
      end else begin
        failed++;
        $display("SCAN chain %0d on %s, %0d flops, inversion %0d: FAIL (%0d of %0d port samples wrong, %0d of %0d flop samples wrong, first at position %0d)",
                 chain, CHAIN_CLOCK[chain] ? "apb_clk" : "clk", CHAIN_LENGTH[chain], CHAIN_LENGTH[chain] % 2,
                 port_errors[chain], port_samples[chain], flop_errors[chain], flop_samples[chain],
                 first_wrong_position[chain]);
      end
    end
    $display("SCAN done");
    if (failed > 0)
      $error("SCAN %0d chains failed", failed);
    $finish;
  end

endmodule
