// Register that keeps every outcome of an edge and lets the bin pick one after it.
module row_parse_late_register #(
  parameter int              WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             resolve,        // a bin is decoded at this edge
  input  logic             bin,
  input  logic [WIDTH-1:0] one,
  input  logic [WIDTH-1:0] zero,
  input  logic [WIDTH-1:0] still,          // next value without a bin
  output logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] one_value;
  logic [WIDTH-1:0] zero_value;
  logic [WIDTH-1:0] still_value;
  logic             take_one;
  logic             take_zero;
  logic             take_still;

  // The outcomes need no reset, because take_still is high after it.
  always_ff @(posedge clk) begin
    one_value <= one;
    zero_value <= zero;
  end

  // One-hot selects, so that the value is a single AND-OR after the flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      still_value <= RESET;
      take_one <= 1'b0;
      take_zero <= 1'b0;
      take_still <= 1'b1;
    end else begin
      still_value <= still;
      take_one <= resolve && bin;
      take_zero <= resolve && !bin;
      take_still <= !resolve;
    end
  end

  assign value = ({WIDTH{take_one}} & one_value) | ({WIDTH{take_zero}} & zero_value) | ({WIDTH{take_still}} & still_value);

endmodule
