// CABAC decoder array: four row engines around a cross spine and their shared top units.
module cabac_array
  import row_pkg::*;
(
  input  logic          core_clk,
  input  logic          fabric_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]   scan_out,

  // AXI4 READ MASTER
  output logic [3:0]    axi_rd_arid,
  output logic [39:0]   axi_rd_araddr,
  output logic [7:0]    axi_rd_arlen,
  output logic [2:0]    axi_rd_arsize,
  output logic [1:0]    axi_rd_arburst,
  output logic [3:0]    axi_rd_arcache,
  output logic [2:0]    axi_rd_arprot,
  output logic          axi_rd_arvalid,
  input  logic          axi_rd_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]    axi_rd_rid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [127:0]  axi_rd_rdata,
  input  logic [1:0]    axi_rd_rresp,
  input  logic          axi_rd_rlast,
  input  logic          axi_rd_rvalid,
  output logic          axi_rd_rready,

  // AXI4 WRITE MASTER
  output logic [3:0]    axi_wr_awid,
  output logic [39:0]   axi_wr_awaddr,
  output logic [7:0]    axi_wr_awlen,
  output logic [2:0]    axi_wr_awsize,
  output logic [1:0]    axi_wr_awburst,
  output logic [3:0]    axi_wr_awcache,
  output logic [2:0]    axi_wr_awprot,
  output logic          axi_wr_awvalid,
  input  logic          axi_wr_awready,
  output logic [127:0]  axi_wr_wdata,
  output logic [15:0]   axi_wr_wstrb,
  output logic          axi_wr_wlast,
  output logic          axi_wr_wvalid,
  input  logic          axi_wr_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]    axi_wr_bid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]    axi_wr_bresp,
  input  logic          axi_wr_bvalid,
  output logic          axi_wr_bready,

  // AHB-LITE SLAVE
  input  logic          ahb_hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic          ahb_irq,

  // PASS-THROUGH BUS
  input  logic [511:0]  ref_in_data,
  input  logic          ref_in_valid,
  input  logic [7:0]    ref_in_tag,
  output logic [511:0]  ref_out_data,
  output logic          ref_out_valid,
  output logic [7:0]    ref_out_tag
);

  // CORE RESET
  logic core_reset_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  // The scan flow stitches the top's own chains and reconnects these.
  assign scan_out[20:16] = 5'd0;

  // ENGINE PORTS
  logic [63:0]   substream_data;
  logic [3:0]    substream_valid;
  logic          substream_last;
  logic [2:0]    substream_bytes;
  logic [3:0]    substream_credit;
  logic [63:0]   syntax_data [4];
  logic [3:0]    syntax_valid;
  logic [3:0]    syntax_last;
  logic [3:0]    syntax_credit;
  logic [8:0]    syntax_queued [4];
  logic [3:0]    syntax_final;
  logic [3:0]    command_valid;
  logic [8:0]    command_row;
  logic          command_first_row;
  logic          command_last_row;
  logic          command_reserved;
  slice_params_t command_params;
  logic [3:0]    lag_ctu_done;
  logic [8:0]    lag_ctu_limit [4];
  logic [3:0]    status_idle;
  logic [3:0]    status_error;
  logic [3:0]    status_first_bin;
  logic [2:0]    status_bins [4];
  logic [3:0]    status_row_done;
  logic [255:0]  snapshot_wr_data [4];
  logic [3:0]    snapshot_wr_valid;
  logic [2:0]    snapshot_wr_slot [4];
  logic [2:0]    snapshot_wr_word [4];
  logic [3:0]    snapshot_wr_credit;
  logic [3:0]    snapshot_rd_request;
  logic [2:0]    snapshot_rd_slot [4];
  logic [3:0]    snapshot_rd_valid;
  logic [2:0]    snapshot_rd_word;
  logic [255:0]  snapshot_rd_data;
  logic [3:0]    above_read_request;
  logic [7:0]    above_read_address [4];
  logic [3:0]    above_serve_valid;
  logic [31:0]   above_serve_data [4];

  // ROW ENGINES
  // Engine k decodes the rows with row mod 4 = k and reads the above-row
  // buffer of engine (k + 3) mod 4. Both ends of that link are registered
  // inside the engines.
  cabac_row u_row0 (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .substream_data      (substream_data),
    .substream_valid     (substream_valid[0]),
    .substream_last      (substream_last),
    .substream_bytes     (substream_bytes),
    .substream_credit    (substream_credit[0]),
    .syntax_data         (syntax_data[0]),
    .syntax_valid        (syntax_valid[0]),
    .syntax_last         (syntax_last[0]),
    .syntax_credit       (syntax_credit[0]),
    .syntax_queued       (syntax_queued[0]),
    .syntax_final        (syntax_final[0]),
    .command_valid       (command_valid[0]),
    .command_row         (command_row),
    .command_first_row   (command_first_row),
    .command_last_row    (command_last_row),
    .command_reserved    (command_reserved),
    .command_params      (command_params),
    .lag_ctu_done        (lag_ctu_done[0]),
    .lag_ctu_limit       (lag_ctu_limit[0]),
    .status_idle         (status_idle[0]),
    .status_error        (status_error[0]),
    .status_first_bin    (status_first_bin[0]),
    .status_bins         (status_bins[0]),
    .status_row_done     (status_row_done[0]),
    .snapshot_wr_data    (snapshot_wr_data[0]),
    .snapshot_wr_valid   (snapshot_wr_valid[0]),
    .snapshot_wr_slot    (snapshot_wr_slot[0]),
    .snapshot_wr_word    (snapshot_wr_word[0]),
    .snapshot_wr_credit  (snapshot_wr_credit[0]),
    .snapshot_rd_request (snapshot_rd_request[0]),
    .snapshot_rd_slot    (snapshot_rd_slot[0]),
    .snapshot_rd_valid   (snapshot_rd_valid[0]),
    .snapshot_rd_word    (snapshot_rd_word),
    .snapshot_rd_data    (snapshot_rd_data),
    .above_read_request  (above_read_request[0]),
    .above_read_address  (above_read_address[0]),
    .above_read_valid    (above_serve_valid[3]),
    .above_read_data     (above_serve_data[3]),
    .above_serve_request (above_read_request[1]),
    .above_serve_address (above_read_address[1]),
    .above_serve_valid   (above_serve_valid[0]),
    .above_serve_data    (above_serve_data[0])
  );

  cabac_row u_row1 (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .substream_data      (substream_data),
    .substream_valid     (substream_valid[1]),
    .substream_last      (substream_last),
    .substream_bytes     (substream_bytes),
    .substream_credit    (substream_credit[1]),
    .syntax_data         (syntax_data[1]),
    .syntax_valid        (syntax_valid[1]),
    .syntax_last         (syntax_last[1]),
    .syntax_credit       (syntax_credit[1]),
    .syntax_queued       (syntax_queued[1]),
    .syntax_final        (syntax_final[1]),
    .command_valid       (command_valid[1]),
    .command_row         (command_row),
    .command_first_row   (command_first_row),
    .command_last_row    (command_last_row),
    .command_reserved    (command_reserved),
    .command_params      (command_params),
    .lag_ctu_done        (lag_ctu_done[1]),
    .lag_ctu_limit       (lag_ctu_limit[1]),
    .status_idle         (status_idle[1]),
    .status_error        (status_error[1]),
    .status_first_bin    (status_first_bin[1]),
    .status_bins         (status_bins[1]),
    .status_row_done     (status_row_done[1]),
    .snapshot_wr_data    (snapshot_wr_data[1]),
    .snapshot_wr_valid   (snapshot_wr_valid[1]),
    .snapshot_wr_slot    (snapshot_wr_slot[1]),
    .snapshot_wr_word    (snapshot_wr_word[1]),
    .snapshot_wr_credit  (snapshot_wr_credit[1]),
    .snapshot_rd_request (snapshot_rd_request[1]),
    .snapshot_rd_slot    (snapshot_rd_slot[1]),
    .snapshot_rd_valid   (snapshot_rd_valid[1]),
    .snapshot_rd_word    (snapshot_rd_word),
    .snapshot_rd_data    (snapshot_rd_data),
    .above_read_request  (above_read_request[1]),
    .above_read_address  (above_read_address[1]),
    .above_read_valid    (above_serve_valid[0]),
    .above_read_data     (above_serve_data[0]),
    .above_serve_request (above_read_request[2]),
    .above_serve_address (above_read_address[2]),
    .above_serve_valid   (above_serve_valid[1]),
    .above_serve_data    (above_serve_data[1])
  );

  cabac_row u_row2 (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .substream_data      (substream_data),
    .substream_valid     (substream_valid[2]),
    .substream_last      (substream_last),
    .substream_bytes     (substream_bytes),
    .substream_credit    (substream_credit[2]),
    .syntax_data         (syntax_data[2]),
    .syntax_valid        (syntax_valid[2]),
    .syntax_last         (syntax_last[2]),
    .syntax_credit       (syntax_credit[2]),
    .syntax_queued       (syntax_queued[2]),
    .syntax_final        (syntax_final[2]),
    .command_valid       (command_valid[2]),
    .command_row         (command_row),
    .command_first_row   (command_first_row),
    .command_last_row    (command_last_row),
    .command_reserved    (command_reserved),
    .command_params      (command_params),
    .lag_ctu_done        (lag_ctu_done[2]),
    .lag_ctu_limit       (lag_ctu_limit[2]),
    .status_idle         (status_idle[2]),
    .status_error        (status_error[2]),
    .status_first_bin    (status_first_bin[2]),
    .status_bins         (status_bins[2]),
    .status_row_done     (status_row_done[2]),
    .snapshot_wr_data    (snapshot_wr_data[2]),
    .snapshot_wr_valid   (snapshot_wr_valid[2]),
    .snapshot_wr_slot    (snapshot_wr_slot[2]),
    .snapshot_wr_word    (snapshot_wr_word[2]),
    .snapshot_wr_credit  (snapshot_wr_credit[2]),
    .snapshot_rd_request (snapshot_rd_request[2]),
    .snapshot_rd_slot    (snapshot_rd_slot[2]),
    .snapshot_rd_valid   (snapshot_rd_valid[2]),
    .snapshot_rd_word    (snapshot_rd_word),
    .snapshot_rd_data    (snapshot_rd_data),
    .above_read_request  (above_read_request[2]),
    .above_read_address  (above_read_address[2]),
    .above_read_valid    (above_serve_valid[1]),
    .above_read_data     (above_serve_data[1]),
    .above_serve_request (above_read_request[3]),
    .above_serve_address (above_read_address[3]),
    .above_serve_valid   (above_serve_valid[2]),
    .above_serve_data    (above_serve_data[2])
  );

  cabac_row u_row3 (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .substream_data      (substream_data),
    .substream_valid     (substream_valid[3]),
    .substream_last      (substream_last),
    .substream_bytes     (substream_bytes),
    .substream_credit    (substream_credit[3]),
    .syntax_data         (syntax_data[3]),
    .syntax_valid        (syntax_valid[3]),
    .syntax_last         (syntax_last[3]),
    .syntax_credit       (syntax_credit[3]),
    .syntax_queued       (syntax_queued[3]),
    .syntax_final        (syntax_final[3]),
    .command_valid       (command_valid[3]),
    .command_row         (command_row),
    .command_first_row   (command_first_row),
    .command_last_row    (command_last_row),
    .command_reserved    (command_reserved),
    .command_params      (command_params),
    .lag_ctu_done        (lag_ctu_done[3]),
    .lag_ctu_limit       (lag_ctu_limit[3]),
    .status_idle         (status_idle[3]),
    .status_error        (status_error[3]),
    .status_first_bin    (status_first_bin[3]),
    .status_bins         (status_bins[3]),
    .status_row_done     (status_row_done[3]),
    .snapshot_wr_data    (snapshot_wr_data[3]),
    .snapshot_wr_valid   (snapshot_wr_valid[3]),
    .snapshot_wr_slot    (snapshot_wr_slot[3]),
    .snapshot_wr_word    (snapshot_wr_word[3]),
    .snapshot_wr_credit  (snapshot_wr_credit[3]),
    .snapshot_rd_request (snapshot_rd_request[3]),
    .snapshot_rd_slot    (snapshot_rd_slot[3]),
    .snapshot_rd_valid   (snapshot_rd_valid[3]),
    .snapshot_rd_word    (snapshot_rd_word),
    .snapshot_rd_data    (snapshot_rd_data),
    .above_read_request  (above_read_request[3]),
    .above_read_address  (above_read_address[3]),
    .above_read_valid    (above_serve_valid[2]),
    .above_read_data     (above_serve_data[2]),
    .above_serve_request (above_read_request[0]),
    .above_serve_address (above_read_address[0]),
    .above_serve_valid   (above_serve_valid[3]),
    .above_serve_data    (above_serve_data[3])
  );

  // REGISTERS AND BRIDGE
  logic          bridge_ready;
  logic          bridge_launch;
  logic [4:0]    bridge_address;
  logic          bridge_write;
  logic [31:0]   bridge_write_data;
  logic          bridge_done;
  logic          bridge_error;
  logic [31:0]   bridge_read_data;
  logic          core_in_reset;
  logic [1:0]    irq_status;
  logic [39:3]   staged_entry_base;
  logic [39:4]   staged_out_base;
  logic [23:4]   staged_out_stride;
  logic [8:0]    staged_first_row;
  logic [8:0]    staged_row_count;
  slice_params_t staged_params;
  logic          staged_tiles_enabled;
  logic          staged_sync_enabled;

  top_registers u_registers (
    .clk               (fabric_clk),
    .reset_n           (ahb_hresetn),
    .hsel              (ahb_hsel),
    .haddr             (ahb_haddr),
    .htrans            (ahb_htrans),
    .hwrite            (ahb_hwrite),
    .hsize             (ahb_hsize),
    .hwdata            (ahb_hwdata),
    .hready            (ahb_hready),
    .hrdata            (ahb_hrdata),
    .hreadyout         (ahb_hreadyout),
    .hresp             (ahb_hresp),
    .irq               (ahb_irq),
    .core_in_reset     (core_in_reset),
    .bridge_ready      (bridge_ready),
    .bridge_launch     (bridge_launch),
    .bridge_address    (bridge_address),
    .bridge_write      (bridge_write),
    .bridge_write_data (bridge_write_data),
    .bridge_done       (bridge_done),
    .bridge_error      (bridge_error),
    .bridge_read_data  (bridge_read_data),
    .irq_status        (irq_status),
    .entry_base        (staged_entry_base),
    .out_base          (staged_out_base),
    .out_stride        (staged_out_stride),
    .first_row         (staged_first_row),
    .row_count         (staged_row_count),
    .params            (staged_params),
    .tiles_enabled     (staged_tiles_enabled),
    .sync_enabled      (staged_sync_enabled)
  );

  logic          core_access;
  logic [4:0]    core_address;
  logic          core_write;
  logic [31:0]   core_write_data;
  logic [39:3]   core_entry_base;
  logic [39:4]   core_out_base;
  logic [23:4]   core_out_stride;
  logic [8:0]    core_first_row;
  logic [8:0]    core_row_count;
  slice_params_t core_params;
  logic          core_tiles_enabled;
  logic          core_sync_enabled;
  logic          core_response_error;
  logic [31:0]   core_response_data;
  logic [1:0]    core_irq_status;

  top_register_bridge u_bridge (
    .fabric_clk           (fabric_clk),
    .fabric_reset_n       (ahb_hresetn),
    .launch               (bridge_launch),
    .launch_address       (bridge_address),
    .launch_write         (bridge_write),
    .launch_write_data    (bridge_write_data),
    .launch_entry_base    (staged_entry_base),
    .launch_out_base      (staged_out_base),
    .launch_out_stride    (staged_out_stride),
    .launch_first_row     (staged_first_row),
    .launch_row_count     (staged_row_count),
    .launch_params        (staged_params),
    .launch_tiles_enabled (staged_tiles_enabled),
    .launch_sync_enabled  (staged_sync_enabled),
    .ready                (bridge_ready),
    .done                 (bridge_done),
    .error                (bridge_error),
    .read_data            (bridge_read_data),
    .core_in_reset        (core_in_reset),
    .irq_status           (irq_status),
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .core_access          (core_access),
    .core_address         (core_address),
    .core_write           (core_write),
    .core_write_data      (core_write_data),
    .core_entry_base      (core_entry_base),
    .core_out_base        (core_out_base),
    .core_out_stride      (core_out_stride),
    .core_first_row       (core_first_row),
    .core_row_count       (core_row_count),
    .core_params          (core_params),
    .core_tiles_enabled   (core_tiles_enabled),
    .core_sync_enabled    (core_sync_enabled),
    .core_response_error  (core_response_error),
    .core_response_data   (core_response_data),
    .core_irq_status      (core_irq_status)
  );

  // CORE REGISTERS AND SCOREBOARD
  logic        slice_start;
  logic        slice_stop;
  logic        reserved_config;
  logic        queue_full;
  logic [1:0]  queued;
  logic        busy;
  logic        stopped;
  logic [8:0]  rows_done;
  logic        slice_done;
  logic        error_event;
  logic [3:0]  error_event_code;
  logic [31:0] bin_count;
  logic [31:0] busy_cycles;
  logic [31:0] handoff_max;
  logic        reader_axi_idle;
  logic        writer_axi_idle;

  top_core_registers u_core_registers (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .access           (core_access),
    .address          (core_address),
    .write            (core_write),
    .write_data       (core_write_data),
    .response_error   (core_response_error),
    .response_data    (core_response_data),
    .irq_status       (core_irq_status),
    .start            (slice_start),
    .stop             (slice_stop),
    .start_reserved   (reserved_config),
    .queue_full       (queue_full),
    .queued           (queued),
    .busy             (busy),
    .stopped          (stopped),
    .rows_done        (rows_done),
    .slice_done       (slice_done),
    .error_event      (error_event),
    .error_event_code (error_event_code),
    .bin_count        (bin_count),
    .busy_cycles      (busy_cycles),
    .handoff_max      (handoff_max),
    .axi_idle         (reader_axi_idle && writer_axi_idle)
  );

  logic [3:0]  reader_start;
  logic [39:3] reader_entry_address;
  logic [3:0]  reader_idle;
  logic        reader_error;
  logic [1:0]  reader_error_engine;
  logic [3:0]  writer_start;
  logic [39:4] writer_base;
  logic [3:0]  writer_row_pending;
  logic [3:0]  writer_row_written;
  logic        writer_error;
  logic [1:0]  writer_error_engine;
  logic        record_error;
  logic [1:0]  record_error_engine;
  logic [3:0]  record_error_code;
  logic        clear_valid;
  logic [2:0]  clear_slot;

  top_scoreboard u_scoreboard (
    .clk                  (core_clk),
    .reset_n              (core_reset_n),
    .start                (slice_start),
    .stop                 (slice_stop),
    .reserved_config      (reserved_config),
    .entry_base           (core_entry_base),
    .out_base             (core_out_base),
    .out_stride           (core_out_stride),
    .first_row            (core_first_row),
    .row_count            (core_row_count),
    .params               (core_params),
    .tiles_enabled        (core_tiles_enabled),
    .sync_enabled         (core_sync_enabled),
    .queue_full           (queue_full),
    .queued               (queued),
    .busy                 (busy),
    .stopped              (stopped),
    .rows_done            (rows_done),
    .slice_done           (slice_done),
    .error_event          (error_event),
    .error_event_code     (error_event_code),
    .bin_count            (bin_count),
    .busy_cycles          (busy_cycles),
    .handoff_max          (handoff_max),
    .command_valid        (command_valid),
    .command_row          (command_row),
    .command_first_row    (command_first_row),
    .command_last_row     (command_last_row),
    .command_reserved     (command_reserved),
    .command_params       (command_params),
    .lag_ctu_done         (lag_ctu_done),
    .lag_ctu_limit        (lag_ctu_limit),
    .status_idle          (status_idle),
    .status_error         (status_error),
    .status_first_bin     (status_first_bin),
    .status_bins          (status_bins),
    .status_row_done      (status_row_done),
    .restore_valid        (snapshot_rd_valid),
    .restore_word         (snapshot_rd_word),
    .reader_start         (reader_start),
    .reader_entry_address (reader_entry_address),
    .reader_idle          (reader_idle),
    .reader_error         (reader_error),
    .reader_error_engine  (reader_error_engine),
    .writer_start         (writer_start),
    .writer_base          (writer_base),
    .writer_row_pending   (writer_row_pending),
    .writer_row_written   (writer_row_written),
    .writer_error         (writer_error),
    .writer_error_engine  (writer_error_engine),
    .record_error         (record_error),
    .record_error_engine  (record_error_engine),
    .record_error_code    (record_error_code),
    .clear_valid          (clear_valid),
    .clear_slot           (clear_slot)
  );

  // SLICE-DATA READER
  // AXI valids and readies fall with the reset synchronizer's output, which
  // asserts at once, because core_rst_n is also ARESETn.
  logic reader_arvalid;
  logic reader_rready;

  top_slice_reader u_slice_reader (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .start            (reader_start),
    .entry_address    (reader_entry_address),
    .cancel           (status_row_done),
    .idle             (reader_idle),
    .error            (reader_error),
    .error_engine     (reader_error_engine),
    .axi_idle         (reader_axi_idle),
    .araddr           (axi_rd_araddr),
    .arlen            (axi_rd_arlen),
    .arvalid          (reader_arvalid),
    .arready          (axi_rd_arready),
    .rdata            (axi_rd_rdata),
    .rresp            (axi_rd_rresp),
    .rlast            (axi_rd_rlast),
    .rvalid           (axi_rd_rvalid),
    .rready           (reader_rready),
    .substream_data   (substream_data),
    .substream_last   (substream_last),
    .substream_bytes  (substream_bytes),
    .substream_valid  (substream_valid),
    .substream_credit (substream_credit)
  );

  assign axi_rd_arid = 4'd0;
  assign axi_rd_arsize = 3'd4;
  assign axi_rd_arburst = 2'b01;
  assign axi_rd_arcache = 4'b0011;
  assign axi_rd_arprot = 3'd0;
  assign axi_rd_arvalid = reader_arvalid && core_reset_n;
  assign axi_rd_rready = reader_rready && core_reset_n;

  // SYNTAX WRITER
  logic writer_awvalid;
  logic writer_wvalid;

  top_syntax_writer u_syntax_writer (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .start               (writer_start),
    .base                (writer_base),
    .row_pending         (writer_row_pending),
    .row_written         (writer_row_written),
    .error               (writer_error),
    .error_engine        (writer_error_engine),
    .record_error        (record_error),
    .record_error_engine (record_error_engine),
    .record_error_code   (record_error_code),
    .axi_idle            (writer_axi_idle),
    .awaddr              (axi_wr_awaddr),
    .awlen               (axi_wr_awlen),
    .awvalid             (writer_awvalid),
    .awready             (axi_wr_awready),
    .wdata               (axi_wr_wdata),
    .wstrb               (axi_wr_wstrb),
    .wlast               (axi_wr_wlast),
    .wvalid              (writer_wvalid),
    .wready              (axi_wr_wready),
    .bresp               (axi_wr_bresp),
    .bvalid              (axi_wr_bvalid),
    .syntax_data         (syntax_data),
    .syntax_valid        (syntax_valid),
    .syntax_last         (syntax_last),
    .syntax_credit       (syntax_credit),
    .syntax_queued       (syntax_queued),
    .syntax_final        (syntax_final)
  );

  assign axi_wr_awid = 4'd0;
  assign axi_wr_awsize = 3'd4;
  assign axi_wr_awburst = 2'b01;
  assign axi_wr_awcache = 4'b0011;
  assign axi_wr_awprot = 3'd0;
  assign axi_wr_awvalid = writer_awvalid && core_reset_n;
  assign axi_wr_wvalid = writer_wvalid && core_reset_n;
  assign axi_wr_bready = core_reset_n;

  // SNAPSHOT STORE
  top_snapshot_store u_snapshot_store (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .write_data   (snapshot_wr_data),
    .write_valid  (snapshot_wr_valid),
    .write_slot   (snapshot_wr_slot),
    .write_word   (snapshot_wr_word),
    .write_credit (snapshot_wr_credit),
    .read_request (snapshot_rd_request),
    .read_slot    (snapshot_rd_slot),
    .read_valid   (snapshot_rd_valid),
    .read_word    (snapshot_rd_word),
    .read_data    (snapshot_rd_data),
    .clear_valid  (clear_valid),
    .clear_slot   (clear_slot)
  );

  // PASS-THROUGH
  top_passthrough u_passthrough (
    .clk       (core_clk),
    .in_data   (ref_in_data),
    .in_valid  (ref_in_valid),
    .in_tag    (ref_in_tag),
    .out_data  (ref_out_data),
    .out_valid (ref_out_valid),
    .out_tag   (ref_out_tag)
  );

endmodule
