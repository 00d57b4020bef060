// Lock-loss bits of release 1.2, in the spare cells' kinds, for the metal-only change.

module lock_lost_patch (
  input  logic [7:0] clock_leaf,        // leaf that clocks copy_locked[n]
  input  logic [7:0] copy_locked_n,     // copy_locked[n] flop output (inverted)
  input  logic [7:0] status_locked,     // copy_locked[n] flop input
  input  logic [7:0] lane_write,        // valid write to lane n
  input  logic       reset_n,           // bank's synchronized reset
  input  logic       reset,
  input  logic       request_write,
  input  logic       request_strobe,    // request_strobe[0]
  input  logic       request_bit,       // request_data[3]
  input  logic       lane_space_n,
  input  logic       status_offset_n,   // lane offset is not 0x0C
  input  logic [2:0] index,             // request_address[7:5]
  input  logic       read_bit_n,        // inverted next value of response_data[3]
  output logic       read_bit           // new next value of response_data[3]
);

  // Inputs left out of an instance stay on the spare group's tie cell, so an
  // AOI21 or OAI22 with its other leg tied low serves as a NAND2.

  logic [7:0] lock_lost_n;
  logic [7:0] lock_next;

  // TAPS
  // Each signal of the bank gets one new load, a buffer beside its driver,
  // so that the bank's own paths keep their timing.
  logic [2:0] select;
  logic [2:0] select_n;
  logic [1:0] reset_tap;
  logic       offset_n;

  for (genvar k = 0; k < 3; k++) begin : g_select
    BUFx2_ASAP7_75t_R u_tap (.A(index[k]), .Y(select[k]));
    INVx2_ASAP7_75t_R u_invert (.A(select[k]), .Y(select_n[k]));
  end
  BUFx2_ASAP7_75t_R u_reset_tap0 (.A(reset_n), .Y(reset_tap[0]));
  BUFx2_ASAP7_75t_R u_reset_tap1 (.A(reset_n), .Y(reset_tap[1]));
  BUFx2_ASAP7_75t_R u_offset_tap (.A(status_offset_n), .Y(offset_n));

  // CLEAR DECODE
  logic       strobe_bit_n;
  logic       clear_data;
  logic [1:0] clear_tap;

  OAI22x1_ASAP7_75t_R u_strobe_bit (.A1(request_strobe), .B1(request_bit), .Y(strobe_bit_n));
  NOR2x1_ASAP7_75t_R u_clear_data (.A(offset_n), .B(strobe_bit_n), .Y(clear_data));
  BUFx2_ASAP7_75t_R u_clear_tap0 (.A(clear_data), .Y(clear_tap[0]));
  BUFx2_ASAP7_75t_R u_clear_tap1 (.A(clear_data), .Y(clear_tap[1]));

  // LANES
  // next = reset_n & (fall | lock_lost & ~clear), written as
  // ~((lock_lost_n | clear | reset) & (reset | ~fall)).
  for (genvar n = 0; n < 8; n++) begin : g_lane
    logic fall;
    logic fall_n;
    logic clear_n;
    logic clear;

    NOR2x1_ASAP7_75t_R u_fall (.A(copy_locked_n[n]), .B(status_locked[n]), .Y(fall));
    NAND2x1_ASAP7_75t_R u_fall_n (.A(reset_tap[n / 4]), .B(fall), .Y(fall_n));
    AOI21x1_ASAP7_75t_R u_clear_n (.A1(lane_write[n]), .A2(clear_tap[n / 4]), .Y(clear_n));
    NAND2x1_ASAP7_75t_R u_clear (.A(clear_n), .B(reset_tap[n / 4]), .Y(clear));
    if (n < 4) begin : g_oai21
      OAI21x1_ASAP7_75t_R u_next (.A1(lock_lost_n[n]), .A2(clear), .B(fall_n), .Y(lock_next[n]));
    end else begin : g_oai22
      OAI22x1_ASAP7_75t_R u_next (.A1(fall_n), .B1(lock_lost_n[n]), .B2(clear), .Y(lock_next[n]));
    end
    DFFHQNx1_ASAP7_75t_R u_lost (.CLK(clock_leaf[n]), .D(lock_next[n]), .QN(lock_lost_n[n]));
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

  AOI22x1_ASAP7_75t_R u_pair0 (.A1(select_n[0]), .A2(lock_lost_n[0]), .B1(select[0]), .B2(lock_lost_n[1]), .Y(pair[0]));
  OAI22x1_ASAP7_75t_R u_pair1 (.A1(select[0]), .A2(lock_lost_n[2]), .B1(select_n[0]), .B2(lock_lost_n[3]), .Y(pair[1]));
  AOI22x1_ASAP7_75t_R u_pair2 (.A1(select_n[0]), .A2(lock_lost_n[4]), .B1(select[0]), .B2(lock_lost_n[5]), .Y(pair[2]));
  OAI22x1_ASAP7_75t_R u_pair3 (.A1(select[0]), .A2(lock_lost_n[6]), .B1(select_n[0]), .B2(lock_lost_n[7]), .Y(pair[3]));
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
  NOR2x1_ASAP7_75t_R u_read_open (.A(request_write), .B(reset), .Y(read_open));
  OAI22x1_ASAP7_75t_R u_read_gate (.A1(status_read), .B1(read_open), .Y(read_gate_n));
  OAI21x1_ASAP7_75t_R u_read_bit (.A1(read_gate_n), .A2(lost_n), .B(read_bit_n), .Y(read_bit));

endmodule
