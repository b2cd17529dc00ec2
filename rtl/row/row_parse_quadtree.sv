// Finds the next coding quadtree node of a CTU and its neighbour context.
module row_parse_quadtree (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] ctb_level,        // CtbLog2SizeY - 3
  input  logic [1:0] min_level,        // MinCbLog2SizeY - 3
  input  logic [3:0] edge_width,       // CTU width inside the picture, 8-sample units
  input  logic [3:0] edge_height,
  input  logic       left_ctu_available,
  input  logic       above_ctu_available,
  input  logic [15:0] left_depth,      // CtDepth per 8-sample row, 2 bits each
  input  logic [15:0] above_depth,     // CtDepth per 8-sample column
  input  logic [7:0] left_skip,
  input  logic [7:0] above_skip,
  // Each of the following has a value for bin 0, bin 1 and no bin at this edge.
  input  logic       resolve,          // a bin is decoded at this edge
  input  logic       bin,
  input  logic       array_update [3], // neighbour arrays written at this edge
  input  logic       start [3],
  input  logic [5:0] start_node [3],   // first node to try, Morton index in 8-sample units
  input  logic [1:0] start_level [3],
  input  logic       start_end [3],    // the start lies past the last node of the CTU
  output logic       ready,
  output logic       at_end,           // no node left in the CTU
  output logic [5:0] node,
  output logic [1:0] node_level,
  output logic [1:0] near_left_depth,
  output logic [1:0] near_above_depth,
  output logic       near_left_skip,
  output logic       near_above_skip,
  output logic       near_left_available,
  output logic       near_above_available,
  output logic [1:0] split_increment,
  output logic [1:0] skip_increment
);

  // SEARCH STATE
  logic [5:0] search_node;
  logic [1:0] search_level;
  logic       searching;
  logic       search_end;

  function automatic logic [1:0] level_at(input logic [5:0] index, input logic [1:0] limit);
    logic [1:0] level;
    if (index[1:0] != 2'd0)
      level = 2'd0;
    else if (index[3:2] != 2'd0)
      level = 2'd1;
    else if (index[5:4] != 2'd0)
      level = 2'd2;
    else
      level = 2'd3;
    if (level > limit)
      level = limit;
    return level;
  endfunction

  function automatic logic [6:0] step_size(input logic [1:0] level);
    return 7'd1 << {level, 1'b0};
  endfunction

  function automatic logic [6:0] end_index(input logic [1:0] level);
    return 7'd1 << {level, 1'b0};
  endfunction

  // CANDIDATE NODE
  logic [2:0] node_x;
  logic [2:0] node_y;
  logic [3:0] node_size;
  logic       outside;
  logic       crossing;
  logic [6:0] skip_index;

  assign node_x = {search_node[4], search_node[2], search_node[0]};
  assign node_y = {search_node[5], search_node[3], search_node[1]};
  assign node_size = 4'd1 << search_level;
  assign outside = ({1'b0, node_x} >= edge_width) || ({1'b0, node_y} >= edge_height);
  assign crossing = ({1'b0, node_x} + node_size > edge_width) || ({1'b0, node_y} + node_size > edge_height);
  assign skip_index = {1'b0, search_node} + step_size(search_level);

  logic [9:0] search_walk;            // searching, search_end, search_level, search_node
  logic [9:0] search_next [3];
  logic       ready_next [3];

  always_comb begin
    search_walk = {searching, search_end, search_level, search_node};
    if (searching) begin
      if (search_end) begin
        search_walk[9] = 1'b0;
      end else if (outside) begin
        search_walk[5:0] = skip_index[5:0];
        search_walk[7:6] = level_at(skip_index[5:0], ctb_level);
        search_walk[8] = skip_index >= end_index(ctb_level);
      end else if (crossing && search_level > min_level) begin
        search_walk[7:6] = search_level - 2'd1;
      end else begin
        search_walk[9] = 1'b0;
      end
    end
    for (int c = 0; c < 3; c++) begin
      search_next[c] = start[c] ? {1'b1, start_end[c], start_level[c], start_node[c]} : search_walk;
      ready_next[c] = !searching && !start[c] && !array_update[c];
    end
  end

  row_parse_late_register #(
    .WIDTH (11)
  ) u_search (
    .clk     (clk),
    .rst_n   (rst_n),
    .resolve (resolve),
    .bin     (bin),
    .one     ({ready_next[1], search_next[1]}),
    .zero    ({ready_next[0], search_next[0]}),
    .still   ({ready_next[2], search_next[2]}),
    .value   ({ready, searching, search_end, search_level, search_node})
  );

  // NEIGHBOUR CONTEXT
  logic [1:0] depth;
  logic [1:0] left_value;
  logic [1:0] above_value;
  logic       left_flag;
  logic       above_flag;
  logic       left_available;
  logic       above_available;

  assign depth = ctb_level - search_level;
  assign left_value = left_depth[2 * node_y +: 2];
  assign above_value = above_depth[2 * node_x +: 2];
  assign left_flag = left_skip[node_y];
  assign above_flag = above_skip[node_x];
  assign left_available = (node_x != 3'd0) || left_ctu_available;
  assign above_available = (node_y != 3'd0) || above_ctu_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_end <= 1'b0;
      node <= '0;
      node_level <= '0;
      near_left_depth <= '0;
      near_above_depth <= '0;
      near_left_skip <= 1'b0;
      near_above_skip <= 1'b0;
      near_left_available <= 1'b0;
      near_above_available <= 1'b0;
      split_increment <= '0;
      skip_increment <= '0;
    end else begin
      at_end <= search_end;
      node <= search_node;
      node_level <= search_level;
      near_left_depth <= left_value;
      near_above_depth <= above_value;
      near_left_skip <= left_flag;
      near_above_skip <= above_flag;
      near_left_available <= left_available;
      near_above_available <= above_available;
      split_increment <= {1'b0, left_available && left_value > depth} + {1'b0, above_available && above_value > depth};
      skip_increment <= {1'b0, left_available && left_flag} + {1'b0, above_available && above_flag};
    end
  end

endmodule
