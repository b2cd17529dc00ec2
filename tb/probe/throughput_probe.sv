// Cycle accounting of the four engines around the top-level testbench.
module throughput_probe;

  cabac_array_tb bench ();

  // COUNTERS, ONE PER ENGINE
  longint busy [4];
  longint bin_count [4];
  longint context_cycles [4];
  longint bypass_cycles [4];
  longint bypass_short [4];             // groups of fewer than BYPASS_BINS bins
  longint terminate_cycles [4];
  longint hold_cycles [4];
  longint start_cycles [4];             // decoder not ready: init, restore, start
  longint between_cycles [4];           // no CTU active: lag limit, above word, save
  longint parser_empty [4];
  longint residual_empty [4];
  longint output_full [4];              // busy with no room for a record
  longint waiting_bits [4];

  final begin
    for (int engine = 0; engine < 4; engine++) begin
      $display("PROBE u_row%0d busy %0d bins %0d context %0d bypass %0d bypass_short %0d terminate %0d hold %0d start %0d between_ctu %0d parser_empty %0d residual_empty %0d output_full %0d waiting_bits %0d",
               engine, busy[engine], bin_count[engine], context_cycles[engine], bypass_cycles[engine],
               bypass_short[engine], terminate_cycles[engine], hold_cycles[engine], start_cycles[engine],
               between_cycles[engine], parser_empty[engine], residual_empty[engine], output_full[engine],
               waiting_bits[engine]);
    end
  end

  // Each busy cycle falls in exactly one class, except output_full, which is
  // counted on its own.
`define ENGINE_PROBE(INDEX, ROW) \
  always @(posedge bench.dut.ROW.core_clk) begin \
    if (bench.dut.ROW.u_control.state != 0) begin \
      busy[INDEX]++; \
      bin_count[INDEX] += bench.dut.ROW.u_bin_engine.bins_decoded; \
      if (!bench.dut.ROW.record_space) output_full[INDEX]++; \
      if (bench.dut.ROW.u_bin_engine.bin_valid) begin \
        case (bench.dut.ROW.u_bin_engine.u_decoder.loop_request.kind) \
          row_pkg::KIND_CONTEXT: context_cycles[INDEX]++; \
          row_pkg::KIND_BYPASS: begin \
            bypass_cycles[INDEX]++; \
            if (bench.dut.ROW.u_bin_engine.bins_decoded < 3'(bench.dut.ROW.BYPASS_BINS)) bypass_short[INDEX]++; \
          end \
          default: terminate_cycles[INDEX]++; \
        endcase \
      end else if (bench.dut.ROW.u_bin_engine.hold) begin \
        hold_cycles[INDEX]++; \
      end else if (!bench.dut.ROW.u_bin_engine.decoder_ready) begin \
        start_cycles[INDEX]++; \
      end else if (!bench.dut.ROW.u_bin_engine.u_decoder.loop_request.valid) begin \
        if (!bench.dut.ROW.u_control.ctu_active) between_cycles[INDEX]++; \
        else if (bench.dut.ROW.resid_busy) residual_empty[INDEX]++; \
        else parser_empty[INDEX]++; \
      end else begin \
        waiting_bits[INDEX]++; \
      end \
    end \
  end

  `ENGINE_PROBE(0, u_row0)
  `ENGINE_PROBE(1, u_row1)
  `ENGINE_PROBE(2, u_row2)
  `ENGINE_PROBE(3, u_row3)

endmodule
