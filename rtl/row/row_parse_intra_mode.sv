// Derives one luma intra prediction mode from its neighbours and mpm_idx or rem_intra_luma_pred_mode.
module row_parse_intra_mode (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       prepare,          // build the candidate list
  input  logic [5:0] candidate_left,   // DC where unavailable or not intra
  input  logic [5:0] candidate_above,
  input  logic       select,           // pick the mode from the prepared list
  input  logic       most_probable,    // prev_intra_luma_pred_flag
  input  logic [4:0] code,             // mpm_idx or rem_intra_luma_pred_mode
  output logic       prepared,
  output logic       valid,
  output logic [5:0] mode
);

  localparam logic [5:0] MODE_PLANAR = 6'd0;
  localparam logic [5:0] MODE_DC = 6'd1;
  localparam logic [5:0] MODE_VERTICAL = 6'd26;

  // INPUT STAGE
  logic       input_valid;
  logic [5:0] left_mode;
  logic [5:0] above_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      left_mode <= '0;
      above_mode <= '0;
    end else begin
      input_valid <= prepare;
      if (prepare) begin
        left_mode <= candidate_left;
        above_mode <= candidate_above;
      end
    end
  end

  // CANDIDATE LIST
  logic [5:0] list [3];
  logic [5:0] third;
  logic [5:0] minus_one;
  logic [5:0] plus_one;

  always_comb begin
    minus_one = (left_mode == 6'd2) ? 6'd33 : left_mode - 6'd1;
    plus_one = (left_mode >= 6'd33) ? left_mode - 6'd31 : left_mode + 6'd1;

    if (left_mode != MODE_PLANAR && above_mode != MODE_PLANAR)
      third = MODE_PLANAR;
    else if (left_mode != MODE_DC && above_mode != MODE_DC)
      third = MODE_DC;
    else
      third = MODE_VERTICAL;

    if (left_mode == above_mode) begin
      if (left_mode < 6'd2) begin
        list[0] = MODE_PLANAR;
        list[1] = MODE_DC;
        list[2] = MODE_VERTICAL;
      end else begin
        list[0] = left_mode;
        list[1] = minus_one;
        list[2] = plus_one;
      end
    end else begin
      list[0] = left_mode;
      list[1] = above_mode;
      list[2] = third;
    end
  end

  // SORT
  logic [5:0] low;
  logic [5:0] middle;
  logic [5:0] high;

  always_comb begin
    logic first_below_second;
    logic first_below_third;
    logic second_below_third;
    first_below_second = list[0] < list[1];
    first_below_third = list[0] < list[2];
    second_below_third = list[1] < list[2];
    if (first_below_second && first_below_third) begin
      low = list[0];
      middle = second_below_third ? list[1] : list[2];
      high = second_below_third ? list[2] : list[1];
    end else if (!first_below_second && second_below_third) begin
      low = list[1];
      middle = first_below_third ? list[0] : list[2];
      high = first_below_third ? list[2] : list[0];
    end else begin
      low = list[2];
      middle = first_below_second ? list[0] : list[1];
      high = first_below_second ? list[1] : list[0];
    end
  end

  // LIST STAGE
  // The sorted candidates are kept as thresholds, and the code is raised by
  // the rank instead, so the three increments of rem_intra_luma_pred_mode
  // become parallel compares.
  logic [5:0] chosen [3];
  logic [5:0] threshold [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared <= 1'b0;
      chosen <= '{default: '0};
      threshold <= '{default: '0};
    end else begin
      if (prepare || select)
        prepared <= 1'b0;
      if (input_valid) begin
        prepared <= 1'b1;
        chosen <= list;
        threshold[0] <= low;
        threshold[1] <= middle;
        threshold[2] <= high;
      end
    end
  end

  // FINAL MODE
  logic [5:0] remainder;
  logic [1:0] raised;

  assign remainder = {1'b0, code};
  assign raised = {1'b0, remainder >= threshold[0]} + {1'b0, remainder + 6'd1 >= threshold[1]}
                + {1'b0, remainder + 6'd2 >= threshold[2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      mode <= '0;
    end else begin
      valid <= select;
      if (select) begin
        if (most_probable)
          mode <= chosen[code[1:0]];
        else
          mode <= remainder + {4'd0, raised};
      end
    end
  end

endmodule
