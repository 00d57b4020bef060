`timescale 1ns / 1fs

// One reset synchronizer alone. Its output must fall as soon as reset_n falls,
// at any point of the clock period and without a clock edge, stay low while
// reset_n is low, and rise on the second rising edge at which reset_n is
// high. Pulses of reset_n shorter than a clock period count as resets.
// test_mode must hold the output high throughout.

module asrc_reset_sync_tb;

  localparam real PERIOD = 1.20470;
  localparam int RESETS = 2000;

  // CLOCK
  logic clock = 1'b0;

  always #(PERIOD / 2.0) clock = !clock;

  // DEVICE
  logic reset_n = 1'b0;
  logic test_mode = 1'b0;
  logic reset_n_sync;

  asrc_reset_sync dut (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .reset_n_sync (reset_n_sync)
  );

  // REFERENCE
  // Rising edges seen with reset_n high since it last fell
  int edges_high = 0;
  int errors = 0;
  int checks = 0;
  int assertions = 0;

  always @(negedge reset_n) begin
    edges_high = 0;
    assertions++;
  end

  always @(posedge clock) begin
    if (reset_n) begin
      edges_high++;
    end
  end

  // Checked a little after every change of clock or reset_n, at a point that
  // no change of the sequence, placed in whole percent of a period, can meet
  function automatic logic expected();
    return test_mode || (reset_n && edges_high >= 2);
  endfunction

  always @(clock or reset_n or test_mode) begin
    #(PERIOD / 1000.0);
    checks++;
    if (reset_n_sync !== expected()) begin
      errors++;
      if (errors <= 12) begin
        $display("%0t: reset_n_sync %b, expected %b (reset_n %b, %0d edges since its rise, test_mode %b)", $time,
          reset_n_sync, expected(), reset_n, edges_high, test_mode);
      end
    end
  end

  // SEQUENCE
  initial begin
    int offset;
    int length;
    repeat (4) @(posedge clock);
    for (int count = 0; count < RESETS; count++) begin
      // Every change of reset_n lies a whole percent of a period, and at least 2%, after a rising edge.
      repeat ($urandom_range(6)) @(posedge clock);
      #(PERIOD * $urandom_range(97, 3) / 100.0);
      reset_n = 1'b1;
      repeat ($urandom_range(5, 1)) @(posedge clock);
      offset = $urandom_range(96, 2);
      #(PERIOD * offset / 100.0);
      reset_n = 1'b0;
      if ($urandom_range(3) == 0) begin
        // Shorter than a clock period
        length = $urandom_range(80, 10);
        if ((offset + length) % 100 < 2 || (offset + length) % 100 > 98) begin
          length += 5;
        end
        #(PERIOD * length / 100.0);
        reset_n = 1'b1;
      end else begin
        repeat ($urandom_range(16, 1)) @(posedge clock);
      end
      if (count % 50 == 49) begin
        #(PERIOD * 0.3);
        test_mode = 1'b1;
        #(PERIOD * 3.0);
        test_mode = 1'b0;
        @(posedge clock);
      end
    end
    reset_n = 1'b1;
    repeat (4) @(posedge clock);
    $display("%0d resets, %0d checks", assertions, checks);
    if (errors == 0) begin
      $display("RESET SYNC PASS");
    end else begin
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
