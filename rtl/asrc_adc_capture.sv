// ADC capture register in the west column, on the lane's own recovered clock.

module asrc_adc_capture (
  input  logic         adc_clk,
  input  logic [191:0] adc_data_in,
  output logic [191:0] adc_data_out
);

  // Data only, so no reset.
  always_ff @(posedge adc_clk) begin
    adc_data_out <= adc_data_in;
  end

endmodule
