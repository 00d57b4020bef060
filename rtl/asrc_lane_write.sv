// Write side: each ADC beat goes into one buffer row behind a Gray-coded row count.

module asrc_lane_write (
  input  logic         adc_clk,
  input  logic         reset_n,
  input  logic [191:0] adc_data,
  output logic         write_enable,
  output logic [5:0]   write_row,
  output logic [191:0] write_data,
  output logic [6:0]   wr_gray
);

  logic [191:0] din;
  logic [6:0]   wr_ptr;
  logic [6:0]   wr_ptr_next;

  // BEAT REGISTER
  always_ff @(posedge adc_clk) begin
    din <= adc_data;
  end

  // ROW COUNT
  // wr_gray is loaded from the incremented count, so it always equals the Gray
  // code of wr_ptr and shows a row from the edge that writes it.
  assign wr_ptr_next = wr_ptr + 7'd1;

  always_ff @(posedge adc_clk) begin
    if (!reset_n) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // BUFFER WRITE
  assign write_enable = reset_n;
  assign write_row = wr_ptr[5:0];
  assign write_data = din;

endmodule
