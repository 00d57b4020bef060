// Pipelined request and response link between the AXI4-Lite slave and the register bank.

module asrc_register_link #(
  parameter int STAGES = 4  // register stages each way, at least one
) (
  input  logic        axi_clk,

  // Request, slave to bank
  input  logic        request_valid_in,
  input  logic        request_write_in,
  input  logic [11:0] request_address_in,
  input  logic [31:0] request_data_in,
  input  logic [3:0]  request_strobe_in,
  output logic        request_valid_out,
  output logic        request_write_out,
  output logic [11:0] request_address_out,
  output logic [31:0] request_data_out,
  output logic [3:0]  request_strobe_out,

  // Response, bank to slave
  input  logic        response_valid_in,
  input  logic        response_error_in,
  input  logic [31:0] response_data_in,
  output logic        response_valid_out,
  output logic        response_error_out,
  output logic [31:0] response_data_out
);

  localparam int REQUEST_WIDTH = 1 + 1 + 12 + 32 + 4;
  localparam int RESPONSE_WIDTH = 1 + 1 + 32;

  logic [REQUEST_WIDTH-1:0]  request_in;
  logic [RESPONSE_WIDTH-1:0] response_in;

  assign request_in = {request_valid_in, request_write_in, request_address_in, request_data_in, request_strobe_in};
  assign response_in = {response_valid_in, response_error_in, response_data_in};

  // STAGES

  // The stages have no reset. Both ends hold their valid outputs low for the
  // whole of an AXI reset, which lasts longer than the link, so the link is
  // empty when either end leaves reset.
  logic [STAGES-1:0][REQUEST_WIDTH-1:0]  request_stage;
  logic [STAGES-1:0][RESPONSE_WIDTH-1:0] response_stage;

  always_ff @(posedge axi_clk) begin
    request_stage[0] <= request_in;
    response_stage[0] <= response_in;
    for (int i = 1; i < STAGES; i++) begin
      request_stage[i] <= request_stage[i-1];
      response_stage[i] <= response_stage[i-1];
    end
  end

  assign {request_valid_out, request_write_out, request_address_out, request_data_out, request_strobe_out} = request_stage[STAGES-1];
  assign {response_valid_out, response_error_out, response_data_out} = response_stage[STAGES-1];

endmodule
