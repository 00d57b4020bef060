// Occupancy loop from the synchronized write row to the ratio word and the NCO step.

module asrc_lane_loop (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [6:0]  wr_gray,
  input  logic [6:0]  depth,                // (W - rn) mod 128
  input  logic [4:0]  accumulator_whole,
  input  logic        go,
  input  logic        running,
  input  logic        loop_enable,
  input  logic [4:0]  kp,
  input  logic [4:0]  ki,
  input  logic [10:0] setpoint,
  input  logic [31:0] ratio_nominal,
  input  logic [27:0] correction,
  output logic [6:0]  write_seen,           // W
  output logic [6:0]  write_seen_next,
  output logic [12:0] occ,
  output logic [10:0] err,
  output logic [27:0] integral,             // I
  output logic [27:0] integral_status,      // copy of I for the tracker port
  output logic [31:0] ratio,                // R
  output logic [31:0] ratio_status,         // copy of R for the status port
  output logic [55:0] slot_ratio,           // two copies of R >> 4 for the slot multiples
  output logic [31:0] step                  // S
);

  localparam logic [31:0] RATIO_MIN = 32'h7943_5E60;
  localparam logic [31:0] RATIO_MAX = 32'h86BC_A1AE;

  logic [6:0]         gray_seen;            // ws2
  logic [6:0]         gray_binary;
  logic [12:0]        occ_next;
  logic signed [13:0] difference;
  logic [10:0]        err_next;
  logic [31:0]        proportional;         // P
  logic [31:0]        proportional_next;
  logic [27:0]        increment;
  logic signed [28:0] integral_sum;
  logic [27:0]        integral_next;
  logic               integral_load;
  logic               integral_clock;
  logic [33:0]        loop_sum;
  logic [33:0]        ratio_sum;            // sum
  logic [33:0]        ratio_sum_next;
  logic [31:0]        ratio_next;
  logic [31:0]        step_next;

  // WRITE ROW CROSSING
  asrc_sync #(
    .WIDTH (7)
  ) u_gray_sync (
    .clock    (core_clk),
    .data_in  (wr_gray),
    .data_out (gray_seen)
  );

  for (genvar index = 0; index < 7; index++) begin : g_binary
    assign gray_binary[index] = ^gray_seen[6:index];
  end

  assign write_seen_next = gray_binary;

  always_ff @(posedge core_clk) begin
    write_seen <= gray_binary;
  end

  // OCCUPANCY AND ERROR
  assign occ_next = {1'b0, depth, 5'd0} - {8'd0, accumulator_whole};
  assign difference = $signed({2'b00, depth, 5'd0}) - $signed({9'd0, accumulator_whole}) - $signed({3'd0, setpoint});

  always_comb begin
    if (difference > 14'sd1023) begin
      err_next = 11'h3FF;
    end else if (difference < -14'sd1024) begin
      err_next = 11'h400;
    end else begin
      err_next = difference[10:0];
    end
  end

  always_ff @(posedge core_clk) begin
    occ <= occ_next;
    err <= err_next;
  end

  // PROPORTIONAL TERM
  assign proportional_next = {{21{err[10]}}, err} << kp;

  always_ff @(posedge core_clk) begin
    proportional <= proportional_next;
  end

  // INTEGRATOR
  assign increment = {{17{err[10]}}, err} << ki;
  assign integral_sum = $signed({integral[27], integral}) + $signed({increment[27], increment});

  always_comb begin
    if (integral_sum > 29'sd134217727) begin
      integral_next = 28'h7FF_FFFF;
    end else if (integral_sum < -29'sd134217728) begin
      integral_next = 28'h800_0000;
    end else begin
      integral_next = integral_sum[27:0];
    end
  end

  assign integral_load = !go || (running && loop_enable);

  asrc_clock_gate u_integral_gate (
    .clock       (core_clk),
    .enable      (integral_load),
    .scan_en     (scan_en),
    .gated_clock (integral_clock)
  );

  always_ff @(posedge integral_clock) begin
    if (!go) begin
      integral <= '0;
      integral_status <= '0;
    end else begin
      integral <= integral_next;
      integral_status <= integral_next;
    end
  end

  // RATIO SUM
  // The loop enable selects after the adder, away from its carry path.
  assign loop_sum = {2'b00, ratio_nominal} + {{2{proportional[31]}}, proportional} + {{6{integral[27]}}, integral} + {{6{correction[27]}}, correction};
  assign ratio_sum_next = loop_enable ? loop_sum : {2'b00, ratio_nominal};

  always_ff @(posedge core_clk) begin
    ratio_sum <= ratio_sum_next;
  end

  // CLAMP
  always_comb begin
    if ($signed(ratio_sum) < $signed({2'b00, RATIO_MIN})) begin
      ratio_next = RATIO_MIN;
    end else if ($signed(ratio_sum) > $signed({2'b00, RATIO_MAX})) begin
      ratio_next = RATIO_MAX;
    end else begin
      ratio_next = ratio_sum[31:0];
    end
  end

  // The status port and the slot multiples take copies of R of their own,
  // which keeps the fan-out of 19 constant multipliers off the step path.
  always_ff @(posedge core_clk) begin
    ratio <= ratio_next;
    ratio_status <= ratio_next;
    slot_ratio <= {2{ratio_next[31:4]}};
  end

  // STEP
  // S = 20 x R27, taken as 16 x R27 + 4 x R27.
  assign step_next = {ratio[31:4], 4'd0} + {2'b00, ratio[31:4], 2'd0};

  always_ff @(posedge core_clk) begin
    step <= step_next;
  end

  // ASSERTIONS
  function automatic longint expected_ratio(
    input logic [6:0] rows,
    input logic [4:0] whole,
    input logic [10:0] target,
    input logic [4:0] shift,
    input logic enabled,
    input logic [31:0] nominal,
    input logic [27:0] integral_value,
    input logic [27:0] correction_value
  );
    longint error_value;
    longint total;
    error_value = 32 * longint'(rows) - longint'(whole) - longint'(target);
    error_value = (error_value > 1023) ? 1023 : ((error_value < -1024) ? -1024 : error_value);
    total = longint'(nominal);
    if (enabled) begin
      total = total + (error_value << shift) + longint'($signed(integral_value)) + longint'($signed(correction_value));
    end
    total = (total < longint'(RATIO_MIN)) ? longint'(RATIO_MIN) : total;
    total = (total > longint'(RATIO_MAX)) ? longint'(RATIO_MAX) : total;
    return total;
  endfunction

  // The ratio word is the clamped sum of the values that W, rn and A had four
  // edges earlier, so W to R takes four edges and wr_gray to R seven.
  a_ratio_latency: assert property (
    @(posedge core_clk) disable iff (!reset_n)
    $past(reset_n, 5) |-> longint'(ratio) == expected_ratio($past(depth, 4), $past(accumulator_whole, 4),
      $past(setpoint, 4), $past(kp, 3), $past(loop_enable, 2), $past(ratio_nominal, 2), $past(integral, 2), $past(correction, 2))
  );

  a_ratio_range: assert property (
    @(posedge core_clk) disable iff (!reset_n)
    $past(reset_n, 2) |-> (ratio >= RATIO_MIN && ratio <= RATIO_MAX)
  );

endmodule
