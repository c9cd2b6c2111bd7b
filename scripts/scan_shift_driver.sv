module scan_shift_driver #(
  parameter int CHAINS = 4,
  parameter int DEPTH = 2048,
  parameter int COMPARED = 512
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int CYCLES = DEPTH + COMPARED;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [CHAINS-1:0] flushed;
  int failures;

  // the chain's length and inversion are the delay and polarity at which the output repeats the input
  function automatic void measure(input int chain);
    int expected_length;
    int expected_invert;
    int length;
    logic invert;
    bit unknown;
    bit match;
    string name;

    name = $sformatf("chain %0d", chain);
    if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length)
        || !$value$plusargs($sformatf("invert%0d=%%d", chain), expected_invert)) begin
      $display("FAIL %s: no traced length given", name);
      failures++;
      return;
    end
    if ($isunknown(flushed[chain])) begin
      $display("FAIL %s: output unknown after %0d shifts of zero", name, DEPTH);
      failures++;
      return;
    end
    unknown = 0;
    for (int t = DEPTH; t < CYCLES; t++)
      unknown |= $isunknown(seen[t][chain]);
    if (unknown) begin
      $display("FAIL %s: output unknown while the pattern shifts", name);
      failures++;
      return;
    end

    length = 0;
    for (int delay = 1; delay <= DEPTH && length == 0; delay++) begin
      invert = seen[delay][chain] ^ sent[0][chain];
      match = 1;
      for (int t = 0; t + delay < CYCLES && match; t++)
        match = seen[t + delay][chain] === (sent[t][chain] ^ invert);
      if (match)
        length = delay;
    end
    if (length == 0) begin
      $display("FAIL %s: the pattern never appears at scan_out", name);
      failures++;
    end else if (length != expected_length || invert != expected_invert[0]) begin
      $display("FAIL %s: %0d flops, inverted %0d, the trace gives %0d, inverted %0d", name, length, invert,
               expected_length, expected_invert);
      failures++;
    end else
      $display("PASS %s: %0d flops, inverted %0d, %0d bits out as shifted in", name, length, invert,
               CYCLES - length);
  endfunction

  initial begin
    failures = 0;
    scan_in = '0;
    repeat (DEPTH)
      @(negedge clk);
    flushed = scan_out;

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        sent[t][chain] = $urandom_range(1);
      scan_in = sent[t];
    end

    for (int chain = 0; chain < CHAINS; chain++)
      measure(chain);
    if (failures) begin
      $display("FAIL scan shift: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end else
      $display("PASS scan shift: %0d chains", CHAINS);
    $finish;
  end

endmodule
