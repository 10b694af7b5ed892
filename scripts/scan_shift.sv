// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;
  localparam int MARGIN = 16;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode, with every other input held still
  phyllite_lru dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .req_valid      (1'b0),
    .req_ready      (),
    .req_key        (128'd0),
    .req_op         (2'd0),
    .req_tag        (16'd0),
    .rsp_valid      (),
    .rsp_ready      (1'b0),
    .rsp_handle     (),
    .rsp_status     (),
    .rsp_tag        (),
    .evict_valid    (),
    .evict_ready    (1'b0),
    .evict_handle   (),
    .evict_key      (),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_addr   (16'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_ack   (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Watch the lock-up latches
  // Each must pass bits, and only while its clock is low: the launching flop
  // changes its D just after the rising edge, so a latch that is open then,
  // or a plain buffer, changes its Q while the clock is high.
  `include "scan_lockups.svh"
  logic watching = 1'b0;
  int   lockup_changes [LOCKUPS > 0 ? LOCKUPS : 1];
  int   lockup_open_high [LOCKUPS > 0 ? LOCKUPS : 1];

  for (genvar index = 0; index < LOCKUPS; index++) begin : g_lockup
    always @(lockup_out[index]) begin
      if (watching) begin
        lockup_changes[index]++;
        if (lockup_clock[index] !== 1'b0) begin
          lockup_open_high[index]++;
        end
      end
    end
  end

  int flops;
  int spares;
  int traced_length [CHAINS];
  int traced_parity [CHAINS];
  int span;
  int cycles;
  int failures;

  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] received [];

  // Read the traced chains
  task automatic read_arguments();
    string name;
    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $display("scan-shift: FAIL, no scan flop count given");
      $fatal(1);
    end
    if (!$value$plusargs("spares=%d", spares) || spares < 0) begin
      $display("scan-shift: FAIL, no spare flop count given");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      traced_length[chain] = -1;
      traced_parity[chain] = -1;
      name = $sformatf("length%0d=%%d", chain);
      void'($value$plusargs(name, traced_length[chain]));
      name = $sformatf("parity%0d=%%d", chain);
      void'($value$plusargs(name, traced_parity[chain]));
    end
  endtask

  // Sample the outputs at the falling edge, then set the inputs for the next rising edge
  task automatic shift(input int cycle, input logic [CHAINS-1:0] bits);
    @(negedge clk);
    received[cycle] = scan_out;
    sent[cycle] = bits;
    scan_in = bits;
  endtask

  // Find the delay and inversion at which the inputs reappear, then check every later bit.
  // Delays beyond one span would leave random bits unchecked, so none is taken.
  function automatic int measure(input int chain, output int length, output int parity);
    for (int delay = 1; delay <= span; delay++) begin
      logic flip;
      int   checked;
      flip = received[delay][chain] ^ sent[0][chain];
      checked = 0;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (received[cycle][chain] !== (sent[cycle - delay][chain] ^ flip)) begin
          break;
        end
        checked++;
      end
      if (checked == cycles - delay) begin
        length = delay;
        parity = int'(flip);
        return checked;
      end
    end
    length = -1;
    parity = -1;
    return 0;
  endfunction

  function automatic void fail(input string message);
    $display("scan-shift: %s", message);
    failures++;
  endfunction

  initial begin
    int length [CHAINS];
    int parity [CHAINS];
    int checked;
    int total;
    int longest;
    int shortest;
    int seed;

    read_arguments();
    span = (flops + CHAINS - 1) / CHAINS + MARGIN;
    cycles = 4 * span;
    sent = new[cycles];
    received = new[cycles];
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("scan-shift: %0d scan flops on %0d chains, %0d spare flops apart, %0d shift cycles of %0.1f ns",
             flops, CHAINS, spares, cycles, PERIOD);

    // Flush with zeros
    $display("scan-shift: flushing every chain with zeros");
    for (int cycle = 0; cycle < span; cycle++) begin
      shift(cycle, '0);
    end
    watching = 1'b1;

    // Walk a one into each chain, a few cycles apart
    $display("scan-shift: walking a one into each chain");
    for (int cycle = span; cycle < 2 * span; cycle++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = (cycle == span + 5 * chain);
      end
      shift(cycle, bits);
    end

    // Shift in random bits, then zeros until they have all come out
    $display("scan-shift: shifting in %0d random bits a chain", span);
    for (int cycle = 2 * span; cycle < 3 * span; cycle++) begin
      shift(cycle, CHAINS'($urandom()));
    end
    $display("scan-shift: flushing the random bits out");
    for (int cycle = 3 * span; cycle < cycles; cycle++) begin
      shift(cycle, '0);
    end

    // Compare each chain with its trace
    total = 0;
    longest = 0;
    shortest = cycles;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked = measure(chain, length[chain], parity[chain]);
      if (length[chain] < 0) begin
        fail($sformatf("chain %0d: the shifted bits never appeared at scan_out[%0d] within %0d cycles",
                       chain, chain, span));
        continue;
      end
      $display("scan-shift: chain %0d: %0d flops, %0s, %0d bits checked", chain, length[chain],
               parity[chain] ? "inverting" : "not inverting", checked);
      total += length[chain];
      longest = (length[chain] > longest) ? length[chain] : longest;
      shortest = (length[chain] < shortest) ? length[chain] : shortest;
      if (traced_length[chain] >= 0 && traced_length[chain] != length[chain]) begin
        fail($sformatf("chain %0d: %0d flops shifted, the netlist traces %0d",
                       chain, length[chain], traced_length[chain]));
      end
      if (traced_parity[chain] >= 0 && traced_parity[chain] != parity[chain]) begin
        fail($sformatf("chain %0d: inversion differs from the netlist trace", chain));
      end
    end

    // Every lock-up latch passed bits, and only while its clock was low
    for (int index = 0; index < LOCKUPS; index++) begin
      if (lockup_changes[index] == 0) begin
        fail($sformatf("lock-up latch %0s passed no bit", lockup_name[index]));
      end else if (lockup_open_high[index] != 0) begin
        fail($sformatf("lock-up latch %0s changed %0d of %0d times while its clock was high",
                       lockup_name[index], lockup_open_high[index], lockup_changes[index]));
      end else begin
        $display("scan-shift: lock-up latch %0s changed %0d times, each while its clock was low",
                 lockup_name[index], lockup_changes[index]);
      end
    end

    // All flops shift, in chains balanced to within one
    if (failures == 0 && total != flops) begin
      fail($sformatf("the chains shift %0d flops of %0d", total, flops));
    end
    if (failures == 0 && longest - shortest > 1) begin
      fail($sformatf("chains of %0d to %0d flops are not balanced to within one", shortest, longest));
    end

    if (failures != 0) begin
      $display("scan-shift: FAIL, %0d %0s", failures, (failures == 1) ? "fault" : "faults");
      $fatal(1);
    end
    $display("scan-shift: PASS, %0d flops shift through %0d chains, %0d spare flops apart", total, CHAINS, spares);
    $finish;
  end

endmodule
