// Lock-loss bits of release 1.2, in the spare cells' kinds, for the metal-only change.

module lock_lost_patch (
  input  logic [7:0] clock_leaf,        // a leaf of the AXI clock tree
  input  logic [7:0] copy_locked_n,     // copy_locked[n] flop output (inverted)
  input  logic [7:0] status_locked,     // copy_locked[n] flop input
  input  logic [7:0] lane_write,        // valid write to lane n
  input  logic       reset_n,           // bank's synchronized reset
  input  logic       request_write,
  input  logic       request_strobe,    // request_strobe[0]
  input  logic       request_bit,       // request_data[3]
  input  logic       lane_space_n,
  input  logic       status_offset_n,   // lane offset is not 0x0C
  input  logic [2:0] index,             // request_address[7:5]
  input  logic       read_bit_n,        // inverted next value of response_data[3]
  output logic       read_bit           // new next value of response_data[3]
);

  // Inputs left out of an instance stay on the spare group's tie cell, which
  // is low: an OAI22 with its other legs tied low serves as a NAND2, and an
  // XNOR2 with one input tied low as an inverter.

  logic [7:0] lock_lost_n;
  logic [7:0] lock_next;
  logic [7:0] lock_out_n;                // lock_lost_n, buffered for the read mux

  // TAPS
  // Each signal of the bank gets few new loads, inverters beside its driver,
  // so that the bank's own paths keep their timing. Inverters, of which the
  // spare groups hold three each, serve as the buffers of the change.
  logic [2:0] select;
  logic [2:0] select_n;
  logic       offset;
  logic       offset_n;

  for (genvar k = 0; k < 3; k++) begin : g_select
    INVx2_ASAP7_75t_R u_tap (.A(index[k]), .Y(select_n[k]));
    INVx2_ASAP7_75t_R u_invert (.A(select_n[k]), .Y(select[k]));
  end
  INVx2_ASAP7_75t_R u_offset_tap (.A(status_offset_n), .Y(offset));
  INVx2_ASAP7_75t_R u_offset_n (.A(offset), .Y(offset_n));

  // CLEAR DECODE
  logic       strobe_bit_n;
  logic       strobe_bit;
  logic       clear_data_n;
  logic [3:0] clear_tap;
  logic [3:0] reset_tap;
  logic       reset_read;

  OAI22x1_ASAP7_75t_R u_strobe_bit_n (.A1(request_strobe), .B1(request_bit), .Y(strobe_bit_n));
  INVx2_ASAP7_75t_R u_strobe_bit (.A(strobe_bit_n), .Y(strobe_bit));
  NAND2x1_ASAP7_75t_R u_clear_data_n (.A(offset), .B(strobe_bit), .Y(clear_data_n));

  // Each pair of lanes has its own reset and clear inverters, because the
  // pairs lie far apart.
  for (genvar k = 0; k < 4; k++) begin : g_tap
    INVx2_ASAP7_75t_R u_reset (.A(reset_n), .Y(reset_tap[k]));
    INVx2_ASAP7_75t_R u_clear (.A(clear_data_n), .Y(clear_tap[k]));
  end
  INVx2_ASAP7_75t_R u_reset_read (.A(reset_n), .Y(reset_read));

  // LANE PAIRS
  // next = ~reset & (fall | lock_lost & ~clear), with fall = copy & ~status
  // and clear = lane_write & clear_data. The two lanes of a pair are written
  // with different cells, so that both fit the cells of one spare group.
  for (genvar k = 0; k < 4; k++) begin : g_pair
    localparam int A = 2 * k;
    localparam int B = 2 * k + 1;

    // Lane A: ~((copy_n | status | reset) & (lock_lost_n | clear | reset))
    logic status_reset_n;
    logic status_reset;
    logic clear_reset_n;
    logic clear_reset;

    NOR2x1_ASAP7_75t_R u_status_reset_n (.A(status_locked[A]), .B(reset_tap[k]), .Y(status_reset_n));
    INVx2_ASAP7_75t_R u_status_reset (.A(status_reset_n), .Y(status_reset));
    AOI21x1_ASAP7_75t_R u_clear_reset_n (.A1(lane_write[A]), .A2(clear_tap[k]), .B(reset_tap[k]), .Y(clear_reset_n));
    INVx2_ASAP7_75t_R u_clear_reset (.A(clear_reset_n), .Y(clear_reset));
    OAI22x1_ASAP7_75t_R u_next_a (.A1(copy_locked_n[A]), .A2(status_reset), .B1(lock_lost_n[A]), .B2(clear_reset),
                                  .Y(lock_next[A]));
    DFFHQNx1_ASAP7_75t_R u_lost_a (.CLK(clock_leaf[A]), .D(lock_next[A]), .QN(lock_lost_n[A]));
    BUFx2_ASAP7_75t_R u_out_a (.A(lock_lost_n[A]), .Y(lock_out_n[A]));

    // Lane B: ~((~fall & ~(lock_lost & ~clear)) | reset)
    logic fall;
    logic fall_n;
    logic clear_n;
    logic lost;
    logic hold_n;

    NOR2x1_ASAP7_75t_R u_fall (.A(copy_locked_n[B]), .B(status_locked[B]), .Y(fall));
    INVx2_ASAP7_75t_R u_fall_n (.A(fall), .Y(fall_n));
    NAND2x1_ASAP7_75t_R u_clear_n (.A(lane_write[B]), .B(clear_tap[k]), .Y(clear_n));
    XNOR2x1_ASAP7_75t_R u_lost (.A(lock_lost_n[B]), .Y(lost));
    NAND2x1_ASAP7_75t_R u_hold_n (.A(lost), .B(clear_n), .Y(hold_n));
    AOI22x1_ASAP7_75t_R u_next_b (.A1(fall_n), .A2(hold_n), .B1(reset_tap[k]), .B2(reset_tap[k]), .Y(lock_next[B]));
    DFFHQNx1_ASAP7_75t_R u_lost_b (.CLK(clock_leaf[B]), .D(lock_next[B]), .QN(lock_lost_n[B]));
    BUFx2_ASAP7_75t_R u_out_b (.A(lock_lost_n[B]), .Y(lock_out_n[B]));
  end

  // READ MUX
  // The first level inverts the flops' inverted outputs. The next two are
  // NAND muxes, which keep the polarity.
  logic [3:0] pair;
  logic [3:0] pair_pick_n;
  logic [1:0] quad;
  logic [1:0] quad_pick_n;
  logic       lost;
  logic       lost_n;

  AOI22x1_ASAP7_75t_R u_pair0 (.A1(select_n[0]), .A2(lock_out_n[0]), .B1(select[0]), .B2(lock_out_n[1]), .Y(pair[0]));
  OAI22x1_ASAP7_75t_R u_pair1 (.A1(select[0]), .A2(lock_out_n[2]), .B1(select_n[0]), .B2(lock_out_n[3]), .Y(pair[1]));
  AOI22x1_ASAP7_75t_R u_pair2 (.A1(select_n[0]), .A2(lock_out_n[4]), .B1(select[0]), .B2(lock_out_n[5]), .Y(pair[2]));
  OAI22x1_ASAP7_75t_R u_pair3 (.A1(select[0]), .A2(lock_out_n[6]), .B1(select_n[0]), .B2(lock_out_n[7]), .Y(pair[3]));
  NAND2x1_ASAP7_75t_R u_quad0_low (.A(select_n[1]), .B(pair[0]), .Y(pair_pick_n[0]));
  NAND2x1_ASAP7_75t_R u_quad0_high (.A(select[1]), .B(pair[1]), .Y(pair_pick_n[1]));
  NAND2x1_ASAP7_75t_R u_quad0 (.A(pair_pick_n[0]), .B(pair_pick_n[1]), .Y(quad[0]));
  NAND2x1_ASAP7_75t_R u_quad1_low (.A(select_n[1]), .B(pair[2]), .Y(pair_pick_n[2]));
  NAND2x1_ASAP7_75t_R u_quad1_high (.A(select[1]), .B(pair[3]), .Y(pair_pick_n[3]));
  NAND2x1_ASAP7_75t_R u_quad1 (.A(pair_pick_n[2]), .B(pair_pick_n[3]), .Y(quad[1]));
  NAND2x1_ASAP7_75t_R u_lost_low (.A(select_n[2]), .B(quad[0]), .Y(quad_pick_n[0]));
  NAND2x1_ASAP7_75t_R u_lost_high (.A(select[2]), .B(quad[1]), .Y(quad_pick_n[1]));
  NAND2x1_ASAP7_75t_R u_lost (.A(quad_pick_n[0]), .B(quad_pick_n[1]), .Y(lost));
  INVx2_ASAP7_75t_R u_lost_n (.A(lost), .Y(lost_n));

  // READ ENABLE
  logic status_read;
  logic read_open;
  logic read_gate_n;

  NOR2x1_ASAP7_75t_R u_status_read (.A(lane_space_n), .B(offset_n), .Y(status_read));
  NOR2x1_ASAP7_75t_R u_read_open (.A(request_write), .B(reset_read), .Y(read_open));
  OAI22x1_ASAP7_75t_R u_read_gate (.A1(status_read), .B1(read_open), .Y(read_gate_n));
  OAI21x1_ASAP7_75t_R u_read_bit (.A1(read_gate_n), .A2(lost_n), .B(read_bit_n), .Y(read_bit));

endmodule
