// Snapshot input buffer: a ring of three words.
module top_snapshot_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         push,
  input  logic [261:0] push_word,    // slot, word index, data
  input  logic         pop,
  output logic         head_valid,
  output logic [261:0] head
);

  // A ring costs one read mux per bit, where a shifting queue would put a
  // mux in front of every entry.
  logic [261:0] entries [3];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (push && (write_pointer == 2'(entry))) begin
        entries[entry] <= push_word;
      end
    end
  end

  always_comb begin
    case (read_pointer)
      2'd0: head = entries[0];
      2'd1: head = entries[1];
      default: head = entries[2];
    endcase
  end

  assign head_valid = (count != 2'd0);

endmodule
