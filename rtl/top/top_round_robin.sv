// Round-robin arbiter: the requester after the last one granted goes first.
module top_round_robin #(
  parameter int WIDTH = 4,
  localparam int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [WIDTH-1:0]      request,
  input  logic                  advance,      // the grant was used
  output logic                  granted,
  output logic [INDEX_BITS-1:0] grant_index
);

  logic [INDEX_BITS-1:0] last_index;

  always_comb begin
    granted = 1'b0;
    grant_index = last_index;
    for (int step = 1; step <= WIDTH; step++) begin
      if (!granted && request[(int'(last_index) + step) % WIDTH]) begin
        granted = 1'b1;
        grant_index = INDEX_BITS'((int'(last_index) + step) % WIDTH);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_index <= INDEX_BITS'(WIDTH - 1);
    end else if (advance && granted) begin
      last_index <= grant_index;
    end
  end

endmodule
