// Context variables of the row engine, held in flops.
module row_context_table
  import row_pkg::*;
(
  input  logic         clk,

  // CANDIDATE READS
  input  logic [7:0]   read0_context,
  input  logic [7:0]   read1_context,
  output logic [6:0]   read0_state,
  output logic [6:0]   read1_state,

  // BIN UPDATE
  input  logic         update_valid,
  input  logic [7:0]   update_context,
  input  logic [6:0]   update_state,

  // INIT ENGINE
  input  logic         init_valid,
  input  logic [5:0]   init_group,
  input  logic [27:0]  init_states,     // context 4*group+k in bits 7k+6:7k

  // SNAPSHOT
  input  logic         load_valid,
  input  logic [2:0]   load_word,
  input  logic [255:0] load_data,
  input  logic [2:0]   save_word,
  output logic [255:0] save_data
);

  localparam int StateBits = 7 * CONTEXT_COUNT;
  localparam int SnapshotBits = 256 * SNAPSHOT_WORDS;

  logic [StateBits-1:0] state_vector;   // variable i in bits 7i+6:7i

  // STORAGE
  // A snapshot word boundary can fall inside a variable (variable 36 spans
  // words 0 and 1), so the load enable is decided bit by bit.
  for (genvar i = 0; i < CONTEXT_COUNT; i++) begin : g_context
    logic init_hit;
    logic update_hit;

    assign init_hit = init_valid && init_group == 6'(i / 4);
    assign update_hit = update_valid && update_context == 8'(i);

    for (genvar b = 0; b < 7; b++) begin : g_bit
      localparam int Position = 7 * i + b;

      always_ff @(posedge clk) begin
        if (load_valid && load_word == 3'(Position / 256)) begin
          state_vector[Position] <= load_data[Position % 256];
        end else if (init_hit) begin
          state_vector[Position] <= init_states[7 * (i % 4) + b];
        end else if (update_hit) begin
          state_vector[Position] <= update_state[b];
        end
      end
    end
  end

  // CANDIDATE READS
  // Each read is a one-hot select and an OR reduction. An indexed read would
  // let synthesis share one read between both ports behind the late bin
  // select.
  logic [CONTEXT_COUNT-1:0] select0;
  logic [CONTEXT_COUNT-1:0] select1;

  for (genvar i = 0; i < CONTEXT_COUNT; i++) begin : g_select
    assign select0[i] = read0_context == 8'(i);
    assign select1[i] = read1_context == 8'(i);
  end

  for (genvar b = 0; b < 7; b++) begin : g_read
    logic [CONTEXT_COUNT-1:0] column;

    for (genvar i = 0; i < CONTEXT_COUNT; i++) begin : g_column
      assign column[i] = state_vector[7 * i + b];
    end

    assign read0_state[b] = |(column & select0);
    assign read1_state[b] = |(column & select1);
  end

  // SNAPSHOT SAVE
  logic [SnapshotBits-1:0] snapshot;

  assign snapshot = {{(SnapshotBits - StateBits){1'b0}}, state_vector};

  always_comb begin
    case (save_word)
      3'd0:    save_data = snapshot[0 +: 256];
      3'd1:    save_data = snapshot[256 +: 256];
      3'd2:    save_data = snapshot[512 +: 256];
      3'd3:    save_data = snapshot[768 +: 256];
      3'd4:    save_data = snapshot[1024 +: 256];
      default: save_data = '0;
    endcase
  end

endmodule
