// Record queue that merges the parser, residual decoder, PCM samples and row control in order.
module row_output_packer
  import row_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        parser_valid,
  input  logic [63:0] parser_data,
  input  logic        parser_fresh,    // completed by the bin of the last cycle
  input  logic        parser_recent,   // by the bin of the last cycle or the one before
  input  logic        parser_prologue,
  input  logic        residual_valid,
  input  logic [63:0] residual_data,
  input  logic        residual_final,   // every bin of its sub-block decoded, or the record is held
  input  logic        residual_complete, // the held records are final
  input  logic        control_valid,
  input  logic [63:0] control_data,
  input  logic        sample_valid,
  input  logic [9:0]  sample_value,
  input  logic [1:0]  sample_cidx,
  input  logic        sample_last,    // last sample of its component
  input  logic        discard,        // drop syntax records after a fault
  input  logic        discard_recent, // also drop the records of the last cycle
  input  logic        keep,           // residual records still taken
  input  logic        keep_young,     // and the last cycle's kept when they were residual
  input  logic        keep_prologue,  // prologue records still taken after a discard
  input  logic        settle,         // at a fault: the held records are final
  input  logic        withdraw,       // at a fault: drop the held records and all behind them
  input  logic [8:0]  fifo_queued,    // records in the decoded-syntax FIFO
  output logic        record_space,   // room for SPACE_MARGIN more records

  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  output logic        empty
);

  localparam int DEPTH = 4;
  localparam int SPACE_MARGIN = 8;
  localparam int FIFO_DEPTH = 256;

  logic [63:0] entries [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [3:0]  count;
  logic [1:0]  young;            // records queued at the last edge
  logic [1:0]  young_fresh;      // those completed by the bin of the cycle before
  logic [DEPTH-1:0] held;        // residual record waiting for the last bins of its sub-block
  logic [DEPTH-1:0] held_last;   // held in the cycle before
  logic        young_residual;   // the residual decoder's among them

  // PCM RECORDS
  // Samples fill the fields from sample 0 in bits 49:40. A full record is
  // queued in the cycle after its last sample, and the next sample starts
  // the following record in that same cycle.
  logic [9:0]  pcm_fields [5];
  logic [2:0]  pcm_count;
  logic [1:0]  pcm_cidx;
  logic        pcm_full;
  logic [2:0]  pcm_slot;
  logic [63:0] pcm_data;

  assign pcm_slot = pcm_full ? 3'd0 : pcm_count;

  // A fault drops the record being filled, so the next row starts empty.
  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      pcm_count <= 3'd0;
      pcm_full <= 1'b0;
    end else begin
      pcm_full <= sample_valid && (sample_last || (pcm_slot == 3'd4));
      pcm_count <= sample_valid ? pcm_slot + 3'd1 : pcm_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      pcm_cidx <= sample_cidx;
      for (int index = 0; index < 5; index++) begin
        if (pcm_slot == 3'(index)) begin
          pcm_fields[index] <= sample_value;
        end else if (pcm_slot == 3'd0) begin
          pcm_fields[index] <= 10'd0;
        end
      end
    end
  end

  assign pcm_data = {RECORD_PCM, pcm_cidx, pcm_count, 5'd0,
                     pcm_fields[0], pcm_fields[1], pcm_fields[2], pcm_fields[3], pcm_fields[4]};

  // ACCEPTED RECORDS
  // The parser and the residual decoder take turns, and row control queues
  // its record only once both are idle or discarded. If the two syntax units
  // ever meet, the residual decoder's record takes the second slot. PCM
  // records come only while both syntax units wait for the samples.
  logic        take_parser;
  logic        take_residual;
  logic        take_pcm;
  logic        both;
  logic [63:0] first_data;
  logic [1:0]  accepted;

  assign take_parser = parser_valid && (discard ? (keep_prologue && parser_prologue)
                                                : !(discard_recent && parser_recent));
  assign take_residual = residual_valid && (keep || (!discard && !discard_recent));
  assign take_pcm = pcm_full && !discard && !discard_recent;
  assign both = take_parser && take_residual;
  assign accepted = 2'(take_parser) + 2'(take_residual) + 2'(take_pcm) + 2'(control_valid);

  always_comb begin
    if (take_parser) begin
      first_data = parser_data;
    end else if (take_residual) begin
      first_data = residual_data;
    end else if (take_pcm) begin
      first_data = pcm_data;
    end else begin
      first_data = control_data;
    end
  end

  // Records dropped at this edge are the last in the queue, so the new ones
  // are written in their place.
  logic [1:0] base;

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if ((accepted != 2'd0) && (base == 2'(index))) begin
        entries[index] <= first_data;
      end else if (both && (base + 2'd1 == 2'(index))) begin
        entries[index] <= residual_data;
      end
    end
  end

  // HELD RECORDS
  // A residual record can come before the last bins of its sub-block are
  // decoded. It stays here until they are, and a fault either settles it or
  // withdraws it. It leaves one cycle after it is settled, so that an
  // overrun seen two cycles after its bin still withdraws it.
  logic first_held;

  assign first_held = !take_parser && take_residual && !residual_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      held_last <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        held_last[index] <= held[index];
        if ((accepted != 2'd0) && (base == 2'(index))) begin
          held[index] <= first_held;
          held_last[index] <= 1'b0;
        end else if (both && (base + 2'd1 == 2'(index))) begin
          held[index] <= !residual_final;
          held_last[index] <= 1'b0;
        end else if (residual_complete || settle) begin
          held[index] <= 1'b0;
        end
      end
    end
  end

  // QUEUE
  // A record leaves no earlier than one cycle after it was queued. An overrun
  // is seen two cycles after the bin that read past the end, so the records
  // that this bin completed are among the young ones and those at the
  // inputs. discard_recent removes the young ones that the bin completed and
  // keeps the inputs out. Parser records tell their age, residual records
  // that were complete before that bin stay, and PCM records are always
  // completed by the sample of the cycle before. The records completed later
  // come after the others, so the dropped ones are the last in the queue.
  logic       pop;
  logic [3:0] next_count;
  logic [1:0] dropped_young;
  logic [3:0] withdrawn;         // from the first held record to the last in the queue
  logic [3:0] dropped;

  always_comb begin
    logic       found;
    logic [1:0] index;
    found = 1'b0;
    withdrawn = 4'd0;
    for (int k = 0; k < DEPTH; k++) begin
      index = read_pointer + 2'(k);
      if (4'(k) < count) begin
        found = found || held[index] || (discard_recent && held_last[index]);
        withdrawn = withdrawn + 4'(found);
      end
    end
  end

  assign dropped_young = discard_recent ? young_fresh - 2'(keep_young && young_residual) : 2'd0;
  assign dropped = (withdraw && (withdrawn > 4'(dropped_young))) ? withdrawn : 4'(dropped_young);
  assign base = write_pointer - 2'(dropped);
  assign out_valid = (count != 4'(young)) && !held[read_pointer] && !held_last[read_pointer];
  assign pop = out_valid && out_ready;
  assign next_count = count + 4'(accepted) - dropped - 4'(pop);

  // Space counts the decoded-syntax FIFO, which takes a record in every
  // cycle until it is full. The queue itself keeps room for a pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 4'd0;
      young <= 2'd0;
      young_fresh <= 2'd0;
      young_residual <= 1'b0;
      record_space <= 1'b0;
    end else begin
      write_pointer <= base + 2'(accepted);
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= next_count;
      young <= accepted;
      young_fresh <= 2'(take_parser && parser_fresh) + 2'(take_residual) + 2'(take_pcm);
      young_residual <= take_residual;
      record_space <= (next_count <= 4'(DEPTH - 2))
                      && ((10'(fifo_queued) + 10'(pop) + 10'(next_count)) <= 10'(FIFO_DEPTH - SPACE_MARGIN));
    end
  end

  assign out_data = entries[read_pointer];
  assign empty = (count == 4'd0);

  assert property (@(posedge clk) disable iff (!rst_n) (32'(count) + 32'(accepted) - 32'(pop)) <= DEPTH);
  assert property (@(posedge clk) disable iff (!rst_n) !(control_valid && (take_parser || take_residual)));
  assert property (@(posedge clk) disable iff (!rst_n) !(take_pcm && (take_parser || take_residual || control_valid)));

endmodule
