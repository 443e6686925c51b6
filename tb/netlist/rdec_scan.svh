// Scan shift, capture and unload on a netlist, checked against a model of the chains

localparam real SHIFT_HALF_NS = 5.0;
localparam real SAMPLE_NS = 1.0;
localparam int MISMATCH_LIMIT = 10;
localparam real SCAN_PERIOD_MIN_NS = 10.0;
localparam real SCAN_OUTSIDE_SHARE = 0.4;

real shift_half_ns = SHIFT_HALF_NS;

// What every flop holds, as the chain list predicts it
logic [FLOPS-1:0] model;
logic [63:0] macro_fold [0:MACROS-1];
logic [CHAINS-1:0] at_length;
int mismatches = 0;
int failures = 0;
int seed = 1;

task automatic fail(input string message);
  failures++;
  $display("FAIL %s", message);
endtask

function automatic int longest_chain();
  int length = 0;
  for (int chain = 0; chain < CHAINS; chain++)
    length = chain_length(chain) > length ? chain_length(chain) : length;
  return length;
endfunction

function automatic logic chain_output(input int chain);
  int last = chain_first(chain) + chain_length(chain) - 1;
  return model[last] ^ FLOP_INVERTS[last];
endfunction

// Shift clock, 10 ns unless +shift_half_ns= says otherwise
task automatic shift_clock();
  void'($value$plusargs("shift_half_ns=%f", shift_half_ns));
  forever #(shift_half_ns) clk = ~clk;
endtask

// Reading scan_out
// The func and bist constraints give the paths to scan_out ten cycles at 1 ns, which holds only because the
// tester reads scan_out in shift and capture alone. So every sample must come with test_mode set, with scan_en
// high or in the capture cycle, with clk at 10 ns or slower, and inside the shift constraints' window: no earlier
// than 60% of the cycle after the rising edge that launched the bit (40% of the period is outside), and with the
// next rising edge at least 10 ns after that one. A lockup latch at a chain's end passes its bit on the falling
// edge in between, which the shift constraints time to the same rising edge.
realtime rise_last = -1.0;
realtime rise_before = -1.0;
realtime sampled_launch = -1.0;
logic scan_en_at_rise = 1'b0;
int sample_faults = 0;

// Only the first few faulty samples are printed, and every one counts
task automatic sample_fault(input string message);
  sample_faults++;
  if (sample_faults <= MISMATCH_LIMIT)
    fail(message);
  else
    failures++;
endtask

always @(posedge clk) begin
  if (sampled_launch >= 0.0 && $realtime - sampled_launch < SCAN_PERIOD_MIN_NS)
    sample_fault($sformatf("scan_out sampled in a cycle of %.2f ns, under %.1f ns", $realtime - sampled_launch,
                           SCAN_PERIOD_MIN_NS));
  sampled_launch = -1.0;
  rise_before = rise_last;
  rise_last = $realtime;
  scan_en_at_rise = scan_en;
end

task automatic sample_scan_out(output logic [CHAINS-1:0] bits);
  realtime period;
  realtime since_rise;

  period = rise_last - rise_before;
  since_rise = $realtime - rise_last;
  if (test_mode !== 1'b1)
    sample_fault($sformatf("scan_out sampled at %.2f ns with test_mode %b", $realtime, test_mode));
  if (scan_en !== 1'b1 && scan_en_at_rise !== 1'b1)
    sample_fault($sformatf("scan_out sampled at %.2f ns outside shift and capture", $realtime));
  if (rise_last < 0.0)
    sample_fault($sformatf("scan_out sampled at %.2f ns before the first clk edge", $realtime));
  else if (rise_before >= 0.0 && period < SCAN_PERIOD_MIN_NS)
    sample_fault($sformatf("scan_out sampled at %.2f ns with clk at %.2f ns", $realtime, period));
  else if (rise_before >= 0.0 && since_rise < (1.0 - SCAN_OUTSIDE_SHARE) * period)
    sample_fault($sformatf("scan_out sampled %.2f ns after the clk edge, before the %.2f ns that shift gives it",
                           since_rise, (1.0 - SCAN_OUTSIDE_SHARE) * period));
  sampled_launch = rise_last;
  bits = scan_out;
endtask

function automatic logic [CHAINS-1:0] random_bits();
  logic [CHAINS-1:0] bits;
  for (int chain = 0; chain < CHAINS; chain++)
    bits[chain] = $random(seed);
  return bits;
endfunction

// One shift on every chain. New bits go in at the falling edge, scan_out is compared with the
// model just before the rising edge, and the model shifts with that edge. Where the model
// holds an unknown bit, scan_out is only recorded.
task automatic shift_cycle(input logic [CHAINS-1:0] bits, input int shifts);
  logic [CHAINS-1:0] observed;

  @(negedge clk);
  scan_en = 1'b1;
  scan_in = bits;
  #(shift_half_ns - SAMPLE_NS);
  sample_scan_out(observed);
  for (int chain = 0; chain < CHAINS; chain++) begin
    if (shifts == chain_length(chain))
      at_length[chain] = observed[chain];
    if (chain_output(chain) !== 1'bx && observed[chain] !== chain_output(chain)) begin
      mismatches++;
      if (mismatches <= MISMATCH_LIMIT)
        $display("chain %0d after %0d shifts: scan_out %b, expected %b", chain, shifts, observed[chain],
                 chain_output(chain));
    end
  end

  // The whole vector moves up one place, and each chain's first flop takes its scan_in bit
  @(posedge clk);
  model = (model ^ FLOP_INVERTS) << 1;
  for (int chain = 0; chain < CHAINS; chain++)
    model[chain_first(chain)] = bits[chain];
endtask

task automatic check_mismatches(input string phase);
  if (mismatches > 0)
    fail($sformatf("%s: %0d bits at scan_out differ from the chain model", phase, mismatches));
  mismatches = 0;
endtask

// Fill every chain with random bits from whatever state it holds
task automatic flush_chains();
  model = 'x;
  for (int shift = 0; shift < longest_chain(); shift++)
    shift_cycle(random_bits(), shift);
  check_mismatches("flush");
endtask

// Shift in a chosen state while the present one comes out
task automatic load_state(input logic [FLOPS-1:0] target);
  logic [FLOPS-1:0] parity;
  logic [CHAINS-1:0] bits;
  int shifts;
  int place;

  // Inversions between each chain's scan_in and every flop
  for (int chain = 0; chain < CHAINS; chain++) begin
    parity[chain_first(chain)] = 1'b0;
    for (int index = chain_first(chain) + 1; index < chain_first(chain) + chain_length(chain); index++)
      parity[index] = parity[index - 1] ^ FLOP_INVERTS[index - 1];
  end

  shifts = longest_chain();
  for (int shift = 0; shift < shifts; shift++) begin
    bits = random_bits();
    for (int chain = 0; chain < CHAINS; chain++) begin
      place = shifts - 1 - shift;
      if (place < chain_length(chain))
        bits[chain] = target[chain_first(chain) + place] ^ parity[chain_first(chain) + place];
    end
    shift_cycle(bits, shift);
  end
  check_mismatches("first unload");
  if (model !== target)
    fail("load: the chain model does not hold the state that was shifted in");
endtask

// Shift the captured values out, then one unknown bit between known ones. The unknown bit
// must reach scan_out after exactly as many shifts as the chain list holds flops, and every
// known bit around it must match the model.
task automatic unload_chains();
  at_length = '0;
  shift_cycle({CHAINS{1'bx}}, 0);
  for (int shift = 1; shift <= longest_chain(); shift++)
    shift_cycle(random_bits(), shift);
  check_mismatches("second unload");

  for (int chain = 0; chain < CHAINS; chain++) begin
    if (at_length[chain] !== 1'bx)
      fail($sformatf("chain %0d: scan_out is %b after %0d shifts, where the chain list puts the unknown bit", chain,
                     at_length[chain], chain_length(chain)));
    else
      $display("chain %0d: %0d flops, the unknown bit reached scan_out after %0d shifts", chain, chain_length(chain),
               chain_length(chain));
  end
endtask

// Every flop must hold its model value, which checks the order of the list flop by flop
task automatic check_states(input string after);
  logic [FLOPS-1:0] outputs;
  int wrong = 0;

  #(SAMPLE_NS);
  flop_out(outputs);
  for (int index = 0; index < FLOPS; index++) begin
    if (outputs[index] !== (model[index] ^ FLOP_INVERTS[index])) begin
      wrong++;
      if (wrong <= 5)
        $display("after %s: %s drives %b, expected %b", after, flop_name(index), outputs[index],
                 model[index] ^ FLOP_INVERTS[index]);
    end
  end
  if (wrong > 0)
    fail($sformatf("after %s: %0d of %0d flops differ from the chain model", after, wrong, FLOPS));
  else
    $display("after %s: all %0d flops hold their model values", after, FLOPS);
endtask

// One capture cycle with scan_en low. A flop whose clock pulses takes its D pin, and the
// others keep their value. With check_bypass set, every macro's bypass register must take
// the fold of the functional inputs at the macro pins (wdata ^ {addr, ce, we}), which holds
// while the BIST controller leaves the macro ports alone.
task automatic capture_cycle(input logic check_bypass);
  logic [FLOPS-1:0] d_pins;
  logic [FLOPS-1:0] clocked;
  logic [FLOPS-1:0] previous;
  logic [63:0] wdata;
  logic [7:0] addr;
  logic ce;
  logic we;
  int index;
  int unknown = 0;
  int changed;
  int bits;

  @(negedge clk);
  scan_en = 1'b0;
  #(shift_half_ns - SAMPLE_NS);
  flop_d(d_pins);
  for (int macro = 0; macro < MACROS; macro++) begin
    macro_pins(macro, wdata, addr, ce, we);
    macro_fold[macro] = wdata ^ {54'd0, addr, ce, we};
  end

  @(posedge clk);
  #(SAMPLE_NS);
  flop_clk(clocked);
  previous = model;
  for (int index = 0; index < FLOPS; index++) begin
    if (clocked[index] === 1'b1) begin
      model[index] = d_pins[index];
      if (d_pins[index] === 1'bx || d_pins[index] === 1'bz) begin
        unknown++;
        if (unknown <= 5)
          $display("capture: %s takes %b", flop_name(index), d_pins[index]);
      end
    end
    else if (clocked[index] !== 1'b0) begin
      fail($sformatf("capture: clock of %s is %b", flop_name(index), clocked[index]));
    end
  end
  if (unknown > 0)
    fail($sformatf("capture: %0d flops took an unknown D", unknown));
  $display("capture: %0d of %0d flops clocked", $countones(clocked), FLOPS);

  if (check_bypass) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      changed = 0;
      bits = 0;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        index = bypass_flop(macro, bit_index);
        if (index < 0)
          continue;
        bits++;
        if (clocked[index] !== 1'b1)
          fail($sformatf("capture: bypass flop %s was not clocked", flop_name(index)));
        else if (d_pins[index] !== macro_fold[macro][bit_index])
          fail($sformatf("capture: %s took %b, the fold of the %s pins is %b", flop_name(index), d_pins[index],
                         macro_name(macro), macro_fold[macro][bit_index]));
        if (previous[index] !== model[index])
          changed++;
      end
      if (bits == 0 || changed == 0)
        fail($sformatf("capture: the bypass register of %s (%0d bits on the chains) did not change", macro_name(macro),
                       bits));
      else
        $display("capture: %s bypass register took %h from its pins, %0d of %0d bits changed", macro_name(macro),
                 macro_fold[macro], changed, bits);
    end
  end
endtask

// The first capture also stops the BIST controller from selecting the macro ports, because
// bist_mode is low. We shift that state back in with every bypass bit inverted, so the second
// capture must change the bypass registers while the macros see their functional inputs.
task automatic scan_test(input string name);
  logic [FLOPS-1:0] target;
  int index;

  void'($value$plusargs("seed=%d", seed));
  flush_chains();
  check_states("flush");

  capture_cycle(1'b0);
  check_states("first capture");
  target = model;
  for (int macro = 0; macro < MACROS; macro++) begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      index = bypass_flop(macro, bit_index);
      if (index >= 0)
        target[index] = ~target[index];
    end
  end
  load_state(target);
  check_states("load");

  capture_cycle(1'b1);
  check_states("second capture");
  unload_chains();

  if (failures == 0) begin
    $display("PASS %s: %0d chains, %0d flops, shift, capture and unload", name, CHAINS, FLOPS);
    $finish;
  end
  $display("FAIL %s: %0d errors", name, failures);
  $fatal(1);
endtask
