// Behavioural model of the two-clock 64x64 register file, with the pins of its LEF.

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  logic [63:0] read_value;
  logic        read_known;
  realtime     write_time;
  logic [5:0]  write_row;
  realtime     read_time;
  logic [5:0]  read_row;
  realtime     read_stamp;
  realtime     collision_stamp;

  initial begin
    write_time = -1.0;
    read_time = -2.0;
    read_stamp = -2.0;
    collision_stamp = -3.0;
  end

  // WRITE PORT
  // A write that meets a read of its row in the same instant marks that read,
  // for the case where the read was evaluated first.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_row = waddr_in;
      if (read_time == $realtime && read_row == waddr_in) begin
        collision_stamp <= $realtime;
      end
    end
  end

  // READ PORT
  // The output changes only in the update region, as a register's would.
  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      read_time = $realtime;
      read_row = raddr_in;
      read_known <= (ren_in === 1'b1) && !$isunknown(raddr_in) && !(write_time == $realtime && write_row == raddr_in);
      read_value <= memory[raddr_in];
      read_stamp <= $realtime;
    end
  end

  // A read of the row being written gives unknown data.
  assign rdata_out = (read_known && collision_stamp != read_stamp) ? read_value : 'x;

endmodule
