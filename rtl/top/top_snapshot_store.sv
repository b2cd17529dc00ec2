// Context-snapshot store: one single-port SRAM shared by four savers and four restorers.
module top_snapshot_store (
  input  logic         clk,
  input  logic         reset_n,

  // WRITE PORTS
  input  logic [255:0] write_data [4],
  input  logic [3:0]   write_valid,
  input  logic [2:0]   write_slot [4],
  input  logic [2:0]   write_word [4],
  output logic [3:0]   write_credit,

  // READ PORTS
  input  logic [3:0]   read_request,
  input  logic [2:0]   read_slot [4],
  output logic [3:0]   read_valid,
  output logic [2:0]   read_word,
  output logic [255:0] read_data,       // shared by the four engines

  // SLOT CLEAR AT ROW ISSUE
  input  logic         clear_valid,
  input  logic [2:0]   clear_slot
);

  // Requester order in the round robin.
  localparam int WEST0 = 0;
  localparam int WEST3 = 1;
  localparam int EAST = 2;
  localparam int READ0 = 3;

  // INPUT BUFFERS
  logic [261:0] west0_head;
  logic         west0_valid;
  logic [261:0] west3_head;
  logic         west3_valid;
  logic [261:0] east_word;
  logic         east_valid;
  logic         east_from_row2;
  logic [6:0]   grant_onehot;

  top_snapshot_buffer u_west0_buffer (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (write_valid[0]),
    .push_word  ({write_slot[0], write_word[0], write_data[0]}),
    .pop        (grant_onehot[WEST0]),
    .head_valid (west0_valid),
    .head       (west0_head)
  );

  top_snapshot_buffer u_west3_buffer (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (write_valid[3]),
    .push_word  ({write_slot[3], write_word[3], write_data[3]}),
    .pop        (grant_onehot[WEST3]),
    .head_valid (west3_valid),
    .head       (west3_head)
  );

  // The east engines sit on the SRAM's back side and share one write bus.
  top_snapshot_merge u_back_merge (
    .clk               (clk),
    .reset_n           (reset_n),
    .east1_word        ({write_slot[1], write_word[1], write_data[1]}),
    .east1_valid       (write_valid[1]),
    .east2_word        ({write_slot[2], write_word[2], write_data[2]}),
    .east2_valid       (write_valid[2]),
    .merged_word       (east_word),
    .merged_valid      (east_valid),
    .merged_from_east2 (east_from_row2),
    .merged_take       (grant_onehot[EAST])
  );

  // READ STATE
  logic [3:0] read_pending;
  logic [2:0] pending_slot [4];
  logic [2:0] pending_word [4];
  logic [5:0] pending_address [4];    // 5 * pending_slot + pending_word
  logic [39:0] word_valid;            // slots 0 to 7, five words each

  // ARBITER
  // Round robin over the seven requesters, the one after the last grant
  // first. The read requests come through the valid-bit lookup and are the
  // late inputs.
  logic [6:0] request;
  logic       granted;
  logic [2:0] grant_index;
  logic [2:0] last_index;

  always_comb begin
    request[WEST0] = west0_valid;
    request[WEST3] = west3_valid;
    request[EAST] = east_valid;
    for (int engine = 0; engine < 4; engine++) begin
      request[READ0 + engine] = read_pending[engine] && word_valid[pending_address[engine]];
    end
  end

  always_comb begin
    granted = 1'b0;
    grant_index = last_index;
    for (int step = 1; step <= 7; step++) begin
      if (!granted && request[(int'(last_index) + step) % 7]) begin
        granted = 1'b1;
        grant_index = 3'((int'(last_index) + step) % 7);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_index <= 3'd6;
    end else if (granted) begin
      last_index <= grant_index;
    end
  end

  assign grant_onehot = granted ? (7'd1 << grant_index) : 7'd0;

  // The write source is picked by the same rotation over the three write
  // requests alone, so the SRAM write data does not wait for the read
  // requests. Whenever a write wins the full arbitration, no write request
  // lies between the pointer and it, so both picks agree. The order is
  // spelled out because an index into the whole request vector would keep
  // the read requests in the select logic.
  logic [2:0] write_request;
  logic [1:0] write_order [3];
  logic [1:0] write_pick;
  logic       write_found;

  assign write_request = request[EAST:WEST0];

  always_comb begin
    case (last_index)
      3'(WEST0): write_order = '{2'(WEST3), 2'(EAST), 2'(WEST0)};
      3'(WEST3): write_order = '{2'(EAST), 2'(WEST0), 2'(WEST3)};
      default:   write_order = '{2'(WEST0), 2'(WEST3), 2'(EAST)};
    endcase
    write_found = 1'b0;
    write_pick = 2'(EAST);
    for (int rank = 0; rank < 3; rank++) begin
      if (!write_found && write_request[write_order[rank]]) begin
        write_found = 1'b1;
        write_pick = write_order[rank];
      end
    end
  end

  // SRAM ACCESS
  logic         write_grant;
  logic [261:0] write_selected;
  logic [2:0]   selected_slot;
  logic [2:0]   selected_word;
  logic [255:0] selected_data;
  logic [1:0]   write_engine;
  logic [1:0]   read_engine;
  logic         read_grant;
  logic [5:0]   sram_address;
  logic [255:0] sram_read_data;

  assign write_grant = granted && (grant_index < 3'(READ0));
  assign read_grant = granted && (grant_index >= 3'(READ0));
  assign read_engine = 2'(grant_index - 3'(READ0));

  always_comb begin
    case (write_pick)
      2'(WEST0): begin
        write_selected = west0_head;
        write_engine = 2'd0;
      end
      2'(WEST3): begin
        write_selected = west3_head;
        write_engine = 2'd3;
      end
      default: begin
        write_selected = east_word;
        write_engine = east_from_row2 ? 2'd2 : 2'd1;
      end
    endcase
  end

  assign selected_slot = write_selected[261:259];
  assign selected_word = write_selected[258:256];
  assign selected_data = write_selected[255:0];

  always_comb begin
    if (write_grant) begin
      sram_address = 6'(selected_slot) * 6'd5 + 6'(selected_word);
    end else begin
      sram_address = pending_address[read_engine];
    end
  end

  sram_64x256 u_sram (
    .clk          (clk),
    .enable       (granted),
    .write_enable (write_grant),
    .address      (sram_address),
    .write_data   (selected_data),
    .read_data    (sram_read_data)
  );

  // FORWARDING
  // A word written while an engine waits for it goes out on the read bus at
  // the same edge as its write, unless the bus register is taken by the
  // previous cycle's read. The engine then reads the word a little later.
  logic       read_inflight;
  logic [1:0] inflight_engine;
  logic [2:0] inflight_word;
  logic [3:0] forward_match;
  logic       forward;
  logic [1:0] forward_engine;

  always_comb begin
    forward = 1'b0;
    forward_engine = 2'd0;
    for (int engine = 3; engine >= 0; engine--) begin
      forward_match[engine] = write_grant && read_pending[engine] && !read_request[engine]
                           && (pending_slot[engine] == selected_slot)
                           && (pending_word[engine] == selected_word);
      if (forward_match[engine]) begin
        forward = !read_inflight;
        forward_engine = 2'(engine);
      end
    end
  end

  // VALID BITS AND READ PROGRESS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 40'd0;
      read_pending <= 4'd0;
      for (int engine = 0; engine < 4; engine++) begin
        pending_slot[engine] <= 3'd0;
        pending_word[engine] <= 3'd0;
        pending_address[engine] <= 6'd0;
      end
    end else begin
      if (write_grant) begin
        word_valid[sram_address] <= 1'b1;
      end
      if (clear_valid) begin
        for (int word = 0; word < 5; word++) begin
          word_valid[6'(clear_slot) * 6'd5 + 6'(word)] <= 1'b0;
        end
      end

      for (int engine = 0; engine < 4; engine++) begin
        if (read_request[engine]) begin
          read_pending[engine] <= 1'b1;
          pending_slot[engine] <= read_slot[engine];
          pending_word[engine] <= 3'd0;
          pending_address[engine] <= 6'(read_slot[engine]) * 6'd5;
        end else if ((read_grant && (read_engine == 2'(engine))) || (forward && (forward_engine == 2'(engine)))) begin
          pending_word[engine] <= pending_word[engine] + 3'd1;
          pending_address[engine] <= pending_address[engine] + 6'd1;
          if (pending_word[engine] == 3'd4) begin
            read_pending[engine] <= 1'b0;
          end
        end
      end
    end
  end

  // READ BUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_inflight <= 1'b0;
      inflight_engine <= 2'd0;
      inflight_word <= 3'd0;
      read_valid <= 4'd0;
      read_word <= 3'd0;
    end else begin
      read_inflight <= read_grant;
      inflight_engine <= read_engine;
      inflight_word <= pending_word[read_engine];
      if (read_inflight) begin
        read_valid <= 4'd1 << inflight_engine;
        read_word <= inflight_word;
      end else if (forward) begin
        read_valid <= 4'd1 << forward_engine;
        read_word <= selected_word;
      end else begin
        read_valid <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_inflight) begin
      read_data <= sram_read_data;
    end else if (forward) begin
      read_data <= selected_data;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_credit <= 4'd0;
    end else begin
      write_credit <= write_grant ? (4'd1 << write_engine) : 4'd0;
    end
  end

endmodule
