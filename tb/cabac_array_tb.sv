`timescale 1ns/1ps
// Self-checking top-level testbench of the CABAC decoder array.
module cabac_array_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] REG_ENTRY_BASE_LO = 12'h010;
  localparam logic [11:0] REG_ENTRY_BASE_HI = 12'h014;
  localparam logic [11:0] REG_OUT_BASE_LO   = 12'h018;
  localparam logic [11:0] REG_OUT_BASE_HI   = 12'h01C;
  localparam logic [11:0] REG_OUT_STRIDE    = 12'h020;
  localparam logic [11:0] REG_PICTURE       = 12'h024;
  localparam logic [11:0] REG_ROWS          = 12'h028;
  localparam logic [11:0] REG_SEQUENCE      = 12'h02C;
  localparam logic [11:0] REG_SLICE         = 12'h030;
  localparam logic [11:0] REG_PCM           = 12'h034;
  localparam logic [11:0] REG_BIN_COUNT     = 12'h040;
  localparam logic [11:0] REG_BUSY_CYCLES   = 12'h044;
  localparam logic [11:0] REG_HANDOFF_MAX   = 12'h048;

  localparam logic [31:0] ID_VALUE          = 32'hCABA_0001;
  localparam logic [31:0] CONTROL_START     = 32'h001;
  localparam logic [31:0] CONTROL_STOP      = 32'h002;
  localparam logic [31:0] CONTROL_IRQ_DONE  = 32'h004;
  localparam logic [31:0] CONTROL_IRQ_ERROR = 32'h008;
  localparam logic [31:0] CONTROL_RESERVED  = 32'h100;
  localparam logic [31:0] STATUS_BUSY       = 32'h001;
  localparam logic [31:0] STATUS_AXI_IDLE   = 32'h002;
  localparam logic [31:0] STATUS_ERROR      = 32'h004;
  localparam logic [31:0] STATUS_STOPPED    = 32'h008;

  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [1:0]  DECERR = 2'b11;

  localparam int MAX_SLICES   = 1024;
  localparam int MAX_ROWS     = 8192;
  localparam int EXPECT_WORDS = 1 << 20;

  // DESCRIPTOR FIELDS, in slices.hex order
  localparam int FIELD_ENTRY_LO = 0;
  localparam int FIELD_ENTRY_HI = 1;
  localparam int FIELD_OUT_LO   = 2;
  localparam int FIELD_OUT_HI   = 3;
  localparam int FIELD_STRIDE   = 4;
  localparam int FIELD_PICTURE  = 5;
  localparam int FIELD_ROWS     = 6;
  localparam int FIELD_SEQUENCE = 7;
  localparam int FIELD_SLICE    = 8;
  localparam int FIELD_CODE     = 9;
  localparam int FIELD_PCM      = 10;
  localparam int SLICE_WORDS    = 11;

  // FABRIC RESET SWEEP
  localparam logic [39:0] COPY_B_SHIFT = 40'h10_0000;
  localparam logic [39:0] COPY_C_SHIFT = 40'h20_0000;
  localparam int          FABRIC_RESET_EDGES = 2;

  // PORTS OF THE ARRAY
  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

  logic [3:0]   axi_rd_arid;
  logic [39:0]  axi_rd_araddr;
  logic [7:0]   axi_rd_arlen;
  logic [2:0]   axi_rd_arsize;
  logic [1:0]   axi_rd_arburst;
  logic [3:0]   axi_rd_arcache;
  logic [2:0]   axi_rd_arprot;
  logic         axi_rd_arvalid;
  logic         axi_rd_arready;
  logic [3:0]   axi_rd_rid;
  logic [127:0] axi_rd_rdata;
  logic [1:0]   axi_rd_rresp;
  logic         axi_rd_rlast;
  logic         axi_rd_rvalid;
  logic         axi_rd_rready;

  logic [3:0]   axi_wr_awid;
  logic [39:0]  axi_wr_awaddr;
  logic [7:0]   axi_wr_awlen;
  logic [2:0]   axi_wr_awsize;
  logic [1:0]   axi_wr_awburst;
  logic [3:0]   axi_wr_awcache;
  logic [2:0]   axi_wr_awprot;
  logic         axi_wr_awvalid;
  logic         axi_wr_awready;
  logic [127:0] axi_wr_wdata;
  logic [15:0]  axi_wr_wstrb;
  logic         axi_wr_wlast;
  logic         axi_wr_wvalid;
  logic         axi_wr_wready;
  logic [3:0]   axi_wr_bid;
  logic [1:0]   axi_wr_bresp;
  logic         axi_wr_bvalid;
  logic         axi_wr_bready;

  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;

  logic [511:0] ref_in_data;
  logic         ref_in_valid;
  logic [7:0]   ref_in_tag;
  logic [511:0] ref_out_data;
  logic         ref_out_valid;
  logic [7:0]   ref_out_tag;

  cabac_array dut (.*);

  axi_memory u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arid    (axi_rd_arid),
    .araddr  (axi_rd_araddr),
    .arlen   (axi_rd_arlen),
    .arsize  (axi_rd_arsize),
    .arburst (axi_rd_arburst),
    .arcache (axi_rd_arcache),
    .arprot  (axi_rd_arprot),
    .arvalid (axi_rd_arvalid),
    .arready (axi_rd_arready),
    .rid     (axi_rd_rid),
    .rdata   (axi_rd_rdata),
    .rresp   (axi_rd_rresp),
    .rlast   (axi_rd_rlast),
    .rvalid  (axi_rd_rvalid),
    .rready  (axi_rd_rready),
    .awid    (axi_wr_awid),
    .awaddr  (axi_wr_awaddr),
    .awlen   (axi_wr_awlen),
    .awsize  (axi_wr_awsize),
    .awburst (axi_wr_awburst),
    .awcache (axi_wr_awcache),
    .awprot  (axi_wr_awprot),
    .awvalid (axi_wr_awvalid),
    .awready (axi_wr_awready),
    .wdata   (axi_wr_wdata),
    .wstrb   (axi_wr_wstrb),
    .wlast   (axi_wr_wlast),
    .wvalid  (axi_wr_wvalid),
    .wready  (axi_wr_wready),
    .bid     (axi_wr_bid),
    .bresp   (axi_wr_bresp),
    .bvalid  (axi_wr_bvalid),
    .bready  (axi_wr_bready)
  );

  ahb_host u_host (
    .hclk      (fabric_clk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  assign ahb_hready = ahb_hreadyout;

  // CLOCKS
  real core_period_ns;

  initial begin
    core_period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts at an odd offset so that its edges never meet the core clock's.
  initial begin
    fabric_clk = 0;
    #0.377;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // BENCH STATE
  string       test_name;
  string       case_root;
  string       case_name;
  int          seed;
  int          errors;
  bit          reserved_config;
  logic [39:0] out_shift;
  longint      core_release_cycle;
  longint      start_cycle;
  bit          start_seen;
  int          refused_starts;
  int          records_checked;
  logic [1:0]  irq_seen;
  logic [31:0] error_status;

  logic [31:0] slice_words  [1 + SLICE_WORDS * MAX_SLICES];
  logic [63:0] expect_words [EXPECT_WORDS];
  int          slice_count;
  int          row_count;
  logic [31:0] total_bins;
  bit          bins_at_least;     // some row is open, so total_bins counts the specified rows only
  longint      expected_bytes;
  logic [39:0] row_address [MAX_ROWS];
  int          row_records [MAX_ROWS];  // the most records for an open row
  bit          row_open    [MAX_ROWS];
  int          row_first   [MAX_ROWS];
  int          row_shift;         // picture rows every slice is moved down by

  initial begin
    errors = 0;
    reserved_config = 0;
    out_shift = '0;
    core_release_cycle = 0;
    start_cycle = 0;
    start_seen = 0;
    refused_starts = 0;
    records_checked = 0;
    irq_seen = '0;
    error_status = '0;
    row_shift = 0;
    slice_count = 0;
    row_count = 0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_bench();
    int total = errors + u_memory.errors + u_host.errors;
    $display("SUMMARY test=%s case=%s seed=%0d core_cycles=%0d records=%0d ahb_transfers=%0d axi_reads=%0d axi_writes=%0d errors=%0d",
             test_name, case_name, seed, u_memory.cycle, records_checked, u_host.transfers, u_memory.ar_count,
             u_memory.aw_count, total);
    $display("slice ends checked against their write responses: %0d", slice_ends_checked);
    $display("FIGURE cycles %0d", u_memory.cycle);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", total);
    $finish;
  endtask

  // PASS-THROUGH BUS
  // Fresh random values every core edge. ref_out must show what was sampled two edges earlier,
  // resets or not; the first edges are skipped because the stages have no reset.
  logic [520:0] ref_sent [2];
  longint       core_edges;

  initial begin
    core_edges = 0;
    ref_in_data = '0;
    ref_in_valid = 0;
    ref_in_tag = '0;
  end

  always @(posedge core_clk) begin
    logic [511:0] data;
    core_edges++;
    if (core_edges > 3 && {ref_out_valid, ref_out_tag, ref_out_data} !== ref_sent[1])
      fail($sformatf("ref_out (valid %b tag %02h data %h...) is not ref_in of two edges before (valid %b tag %02h data %h...)",
                     ref_out_valid, ref_out_tag, ref_out_data[511:448], ref_sent[1][520], ref_sent[1][519:512],
                     ref_sent[1][511:448]));
    ref_sent[1] = ref_sent[0];
    ref_sent[0] = {ref_in_valid, ref_in_tag, ref_in_data};
    for (int i = 0; i < 16; i++) data[32*i +: 32] = $urandom;
    ref_in_data  <= data;
    ref_in_valid <= $urandom_range(1);
    ref_in_tag   <= 8'($urandom);
  end

  // REGISTER ACCESS
  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    int          waits;
    u_host.transfer(1, address, 3'd2, data, unused, error, waits);
    if (error) fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    u_host.transfer(0, address, 3'd2, '0, data, error, waits);
    if (error) fail($sformatf("read of 0x%03h got ERROR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic expect_refused(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] unused;
    bit          error;
    int          waits;
    u_host.transfer(write, address, size, 32'hFFFF_FFFF, unused, error, waits);
    if (!error) fail($sformatf("%s at 0x%03h (HSIZE %0d) completed OKAY, expected ERROR", what, address, size));
  endtask

  function automatic logic [31:0] control_value(input logic [31:0] action);
    return action | CONTROL_IRQ_DONE | CONTROL_IRQ_ERROR | (reserved_config ? CONTROL_RESERVED : 32'h0);
  endfunction

  // Core-side registers give ERROR until the fabric side sees the core out of reset.
  task automatic wait_core_ready();
    for (int attempt = 0; attempt < 200; attempt++) begin
      logic [31:0] data;
      bit          error;
      int          waits;
      u_host.transfer(0, REG_STATUS, 3'd2, '0, data, error, waits);
      if (!error) return;
      fabric_cycles(4);
    end
    fail("STATUS still gives ERROR long after the core reset was released");
  endtask

  task automatic wait_irq(input int limit, output bit seen);
    seen = 0;
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge fabric_clk);
      if (ahb_irq) begin
        seen = 1;
        return;
      end
    end
  endtask

  // STATUS is read before IRQ_STATUS.ERROR is cleared, because the error fields are not
  // guaranteed to outlive it.
  task automatic collect_irq(input bit from_line);
    logic [31:0] value;
    read_register(REG_IRQ_STATUS, value);
    if (value[31:2] != 0) fail($sformatf("IRQ_STATUS reserved bits set: 0x%08h", value));
    if (from_line && value[1:0] == 0) fail("ahb_irq high with IRQ_STATUS clear and both enables set");
    if (value[1] && !irq_seen[1]) read_register(REG_STATUS, error_status);
    irq_seen |= value[1:0];
    if (value[1:0] != 0) write_register(REG_IRQ_STATUS, value);
  endtask

  task automatic service_irq();
    if (ahb_irq) collect_irq(1);
  endtask

  task automatic wait_idle(input int limit, output logic [31:0] status);
    bit unused;
    for (int waited = 0; ; waited += 64) begin
      service_irq();
      read_register(REG_STATUS, status);
      if (!status[0]) break;
      if (waited > limit) begin
        fail($sformatf("STATUS.BUSY still set after %0d fabric cycles (STATUS 0x%08h)", waited, status));
        return;
      end
      wait_irq(64, unused);
    end
    collect_irq(0);
  endtask

  // SLICE ENDS
  // Slices finish in order, so each rise of ahb_irq is taken as the end of the oldest slice
  // started by run_queued or run_alone. Two ends in one high period give a single rise, and
  // the check then falls behind onto slices that have already ended, which is safe.
  typedef struct {
    logic [39:0] base;
    logic [39:0] limit;
    bit          clean;           // expects no error, so its rise is SLICE_DONE
    string       name;
  } slice_end_t;

  slice_end_t slice_ends [$];
  int         slice_ends_checked;

  initial slice_ends_checked = 0;

  task automatic watch_slice_end(input logic [SLICE_WORDS-1:0][31:0] descriptor, input string name);
    slice_end_t slice;
    slice.base = {descriptor[FIELD_OUT_HI][7:0], descriptor[FIELD_OUT_LO]};
    slice.limit = slice.base + 40'(descriptor[FIELD_ROWS][24:16]) * 40'(descriptor[FIELD_STRIDE] & 32'h00FF_FFF0);
    slice.clean = descriptor[FIELD_CODE] == 0;
    slice.name = name;
    slice_ends.push_back(slice);
  endtask

  // SLICE_DONE must wait for every record of the slice and for the B response of every burst
  // into its regions, and the memory delivers neither early.
  task automatic check_slice_end(input slice_end_t slice);
    int owed = u_memory.responses_owed_in(slice.base, slice.limit);
    int missing = 0;
    if (!slice.clean) return;
    for (int row = 0; row < row_count; row++) begin
      logic [39:0] base = row_address[row] + out_shift;
      if (row_open[row] || base < slice.base || base >= slice.limit) continue;
      for (int record = 0; record < row_records[row]; record++)
        if (!u_memory.qword_written(base + 40'(8 * record))) missing++;
    end
    if (owed != 0 || missing != 0)
      fail($sformatf("%s: ahb_irq rose for SLICE_DONE with %0d write responses still owed and %0d records unwritten in its regions",
                     slice.name, owed, missing));
    slice_ends_checked++;
  endtask

  always @(posedge ahb_irq) begin
    if (slice_ends.size() > 0) check_slice_end(slice_ends.pop_front());
  end

  // TEST CASES
  task automatic load_case(input string name, input logic [39:0] wanted_shift);
    string       folder = {case_root, "/", name};
    int          word = 2;
    logic [39:0] highest = '0;
    case_name = name;
    for (int i = 0; i < 1 + SLICE_WORDS * MAX_SLICES; i++) slice_words[i] = '0;
    u_memory.load({folder, "/memory.hex"});
    $readmemh({folder, "/slices.hex"}, slice_words);
    $readmemh({folder, "/expect.hex"}, expect_words);
    slice_count = int'(slice_words[0]);
    row_count = int'(expect_words[0]);
    total_bins = expect_words[1][31:0];
    bins_at_least = expect_words[1][63];
    if (slice_count < 1 || slice_count > MAX_SLICES || row_count > MAX_ROWS) begin
      fail($sformatf("case %s: %0d slices and %0d rows are outside the bench limits", name, slice_count, row_count));
      finish_bench();
    end

    expected_bytes = 0;
    for (int row = 0; row < row_count; row++) begin
      row_address[row] = expect_words[word][39:0];
      row_open[row] = expect_words[word + 1][63];
      row_records[row] = int'(expect_words[word + 1][31:0]);
      row_first[row] = word + 2;
      word += row_open[row] ? 2 : 2 + row_records[row];
      if (!row_open[row]) expected_bytes += 8 * row_records[row];
      if (row_address[row] + 40'(8 * row_records[row]) > highest) highest = row_address[row] + 40'(8 * row_records[row]);
      if (word > EXPECT_WORDS) begin
        fail($sformatf("case %s: expect.hex runs past %0d words", name, EXPECT_WORDS));
        finish_bench();
      end
    end

    // Moving every output region by one offset keeps the expected records valid.
    out_shift = '0;
    if (highest + wanted_shift <= 40'h100_0000) out_shift = wanted_shift;
    else $display("NOTE output regions end at 0x%0h, so they stay where the case puts them", highest);

    place_regions();
    $display("CASE %s: %0d slices, %0d rows, %0d records, %0d bins, output offset 0x%0h", name, slice_count,
             row_count, expected_bytes / 8, total_bins, out_shift);
  endtask

  task automatic place_regions();
    u_memory.clear_regions();
    for (int row = 0; row < row_count; row++)
      if (row_open[row]) u_memory.allow_open(row_address[row] + out_shift, 8 * row_records[row]);
      else if (row_records[row] > 0) u_memory.allow(row_address[row] + out_shift, 8 * row_records[row]);
    u_memory.clear_written();
  endtask

  // A slice stopped by a response error may leave a row with other records than expected, so
  // each row may then write anywhere up to the next row's region.
  task automatic allow_row_windows();
    longint stride = 16;
    for (int slice = 0; slice < slice_count; slice++)
      if (longint'(slice_field(slice, FIELD_STRIDE) & 32'h00FF_FFF0) > stride) stride = longint'(slice_field(slice, FIELD_STRIDE) & 32'h00FF_FFF0);
    u_memory.clear_regions();
    for (int row = 0; row < row_count; row++) u_memory.allow(row_address[row] + out_shift, stride);
    u_memory.clear_written();
  endtask

  function automatic logic [31:0] slice_field(input int slice, input int field);
    return slice_words[1 + SLICE_WORDS * slice + field];
  endfunction

  function automatic logic [SLICE_WORDS-1:0][31:0] descriptor_at(input int slice, input logic [39:0] shift);
    logic [SLICE_WORDS-1:0][31:0] descriptor;
    logic [39:0]      base;
    for (int field = 0; field < SLICE_WORDS; field++) descriptor[field] = slice_field(slice, field);
    base = {descriptor[FIELD_OUT_HI][7:0], descriptor[FIELD_OUT_LO]} + shift;
    descriptor[FIELD_OUT_LO] = base[31:0];
    descriptor[FIELD_OUT_HI] = {24'h0, base[39:32]};
    descriptor[FIELD_ROWS][8:0] = descriptor[FIELD_ROWS][8:0] + 9'(row_shift);
    descriptor[FIELD_PICTURE][26:16] = descriptor[FIELD_PICTURE][26:16]
                                       + 11'(row_shift * (2 << descriptor[FIELD_SEQUENCE][1:0]));
    return descriptor;
  endfunction

  // A slice moved down by whole CTB rows in a picture as much taller decodes to the same records,
  // except for the row fields of CTU, ROW_END and ERROR records.
  function automatic logic [63:0] expected_record(input int index);
    logic [63:0] record = expect_words[index];
    case (record[63:60])
      4'd1, 4'd10: record[50:42] = record[50:42] + 9'(row_shift);
      4'd15: record[46:38] = record[46:38] + 9'(row_shift);
      default: ;
    endcase
    return record;
  endfunction

  function automatic logic [SLICE_WORDS-1:0][31:0] descriptor_of(input int slice);
    return descriptor_at(slice, out_shift);
  endfunction

  task automatic program_descriptor(input logic [SLICE_WORDS-1:0][31:0] descriptor);
    write_register(REG_ENTRY_BASE_LO, descriptor[FIELD_ENTRY_LO]);
    write_register(REG_ENTRY_BASE_HI, descriptor[FIELD_ENTRY_HI]);
    write_register(REG_OUT_BASE_LO, descriptor[FIELD_OUT_LO]);
    write_register(REG_OUT_BASE_HI, descriptor[FIELD_OUT_HI]);
    write_register(REG_OUT_STRIDE, descriptor[FIELD_STRIDE]);
    write_register(REG_PICTURE, descriptor[FIELD_PICTURE]);
    write_register(REG_ROWS, descriptor[FIELD_ROWS]);
    write_register(REG_SEQUENCE, descriptor[FIELD_SEQUENCE]);
    write_register(REG_SLICE, descriptor[FIELD_SLICE]);
    if (descriptor[FIELD_SEQUENCE][25]) write_register(REG_PCM, descriptor[FIELD_PCM]);
  endtask

  task automatic start(input logic [31:0] action, output bit refused);
    logic [31:0] unused;
    int          waits;
    u_host.transfer(1, REG_CONTROL, 3'd2, control_value(action), unused, refused, waits);
    if (!refused && !start_seen) begin
      start_seen = 1;
      start_cycle = u_memory.cycle;
    end
  endtask

  // SLICE RUNS
  // Slices go in back to back while the queue has room. One extra START is tried on a full
  // queue for each slice and must be refused, unless the head was taken in the meantime.
  task automatic run_queued();
    logic [31:0] status;
    int          ends_before = slice_ends_checked;
    irq_seen = '0;
    slice_ends.delete();
    write_register(REG_CONTROL, control_value(0));
    for (int slice = 0; slice < slice_count; slice++) begin
      bit tried = 0;
      bit refused, seen;
      program_descriptor(descriptor_of(slice));
      forever begin
        read_register(REG_STATUS, status);
        if (status[5:4] > 2) fail($sformatf("STATUS.QUEUED reads %0d", status[5:4]));
        if (status[5:4] < 2) begin
          start(CONTROL_START, refused);
          if (refused) fail($sformatf("START of slice %0d refused with QUEUED %0d", slice, status[5:4]));
          break;
        end
        if (!tried) begin
          tried = 1;
          start(CONTROL_START, refused);
          if (!refused) break;
          refused_starts++;
        end
        service_irq();
        wait_irq(64, seen);
      end
      watch_slice_end(descriptor_of(slice), $sformatf("%s slice %0d", case_name, slice));
    end
    wait_idle(4_000_000, status);
    if (!status[1]) fail($sformatf("STATUS.AXI_IDLE low with the array idle (STATUS 0x%08h)", status));
    if (status[5:4] != 0) fail($sformatf("STATUS.QUEUED %0d with the array idle", status[5:4]));
    if (status[2] || irq_seen[1]) fail($sformatf("error reported on slices that expect none (STATUS 0x%08h)", status));
    if (!irq_seen[0]) begin
      bit seen;
      wait_irq(2000, seen);
      collect_irq(0);
      if (irq_seen[0]) $display("NOTE IRQ_STATUS.SLICE_DONE set only after STATUS.BUSY fell");
      else fail("IRQ_STATUS.SLICE_DONE never seen");
    end
    if (slice_ends_checked == ends_before) fail("no rise of ahb_irq was checked against the slices' write responses");
    slice_ends.delete();
  endtask

  // One slice alone, so that its error code can be told apart.
  task automatic run_alone(input string slice, input logic [SLICE_WORDS-1:0][31:0] descriptor, input logic [31:0] action);
    logic [3:0]  code = descriptor[FIELD_CODE][3:0];
    logic [31:0] status, bins_before, bins_after;
    int          reads_before = u_memory.ar_count;
    int          writes_before = u_memory.aw_count;
    int          ends_before = slice_ends_checked;
    bit          refused, seen;
    irq_seen = '0;
    error_status = '0;
    slice_ends.delete();
    read_register(REG_BIN_COUNT, bins_before);
    program_descriptor(descriptor);
    start(action, refused);
    if (refused) fail($sformatf("START of %s refused", slice));
    else watch_slice_end(descriptor, slice);
    wait_irq(4_000_000, seen);
    if (!seen) fail($sformatf("no interrupt from %s", slice));
    wait_idle(4_000_000, status);
    if (code == 0 && slice_ends_checked == ends_before)
      fail($sformatf("%s: no rise of ahb_irq was checked against its write responses", slice));
    slice_ends.delete();
    if (code != 0) begin
      if (!irq_seen[1]) fail($sformatf("%s: IRQ_STATUS.ERROR not set, expected code %0d", slice, code));
      else if (!error_status[2] || error_status[11:8] != code)
        fail($sformatf("%s: STATUS 0x%08h with IRQ_STATUS.ERROR, expected ERROR with code %0d", slice,
                       error_status, code));
    end else begin
      if (irq_seen != 2'b01) fail($sformatf("%s: IRQ_STATUS gave %b, expected SLICE_DONE alone", slice, irq_seen));
    end
    if (code == 7) begin
      read_register(REG_BIN_COUNT, bins_after);
      if (u_memory.ar_count != reads_before || u_memory.aw_count != writes_before)
        fail($sformatf("%s out of scope, yet %0d reads and %0d writes were issued", slice,
                       u_memory.ar_count - reads_before, u_memory.aw_count - writes_before));
      if (bins_after != bins_before) fail($sformatf("%s out of scope, yet BIN_COUNT moved by %0d", slice, bins_after - bins_before));
    end
    if (!status[1]) fail($sformatf("STATUS.AXI_IDLE low after %s (STATUS 0x%08h)", slice, status));
  endtask

  task automatic run_case();
    bit alone = 0;
    for (int slice = 0; slice < slice_count; slice++) if (slice_field(slice, FIELD_CODE) != 0) alone = 1;
    if (!alone) run_queued();
    else begin
      write_register(REG_CONTROL, control_value(0));
      for (int slice = 0; slice < slice_count; slice++)
        run_alone($sformatf("slice %0d", slice), descriptor_of(slice), CONTROL_START);
    end
  endtask

  // OUTPUT CHECKS
  // An open row must hold, from its start, records of defined types up to exactly one ROW_END or
  // ERROR record, with no byte after it and no half beat before it.
  task automatic check_open_row(input int row, input logic [39:0] base, input string what, output int records,
                                output logic [31:0] row_bins);
    int ending = -1;
    records = 0;
    row_bins = '0;
    for (int record = 0; record < row_records[row] && ending < 0; record++) begin
      logic [39:0] address = base + 40'(8 * record);
      logic [3:0]  kind = u_memory.qword(address)[63:60];
      if (!u_memory.qword_written(address)) begin
        fail($sformatf("%s, open row %0d at 0x%0h: record %0d not written before any ROW_END or ERROR", what, row,
                       base, record));
        return;
      end
      if (kind == 4'd0 || (kind > 4'd11 && kind != 4'd15))
        fail($sformatf("%s, open row %0d: record %0d 0x%016h has no defined type", what, row, record,
                       u_memory.qword(address)));
      if (kind == 4'd10 || kind == 4'd15) ending = record;
      else if (!address[3] && u_memory.half_written(address))
        fail($sformatf("%s, open row %0d: record %0d written as a half beat before the row ended", what, row, record));
    end
    if (ending < 0) begin
      fail($sformatf("%s, open row %0d at 0x%0h: no ROW_END or ERROR in its %0d records", what, row, base,
                     row_records[row]));
      return;
    end
    for (int record = ending + 1; record < row_records[row]; record++)
      if (u_memory.qword_touched(base + 40'(8 * record)))
        fail($sformatf("%s, open row %0d: record %0d written after its last record", what, row, record));
    records = ending + 1;
    row_bins = u_memory.qword(base + 40'(8 * ending))[31:0];
    records_checked += records;
  endtask

  // With partial set, a row may also be left untouched (rows never issued after a STOP).
  task automatic check_outputs(input bit partial, output int complete_rows, output logic [31:0] complete_bins);
    int     shown = 0;
    longint open_bytes = 0;
    complete_rows = 0;
    complete_bins = '0;
    for (int row = 0; row < row_count; row++) begin
      logic [39:0] base = row_address[row] + out_shift;
      int          missing = 0;
      int          wrong = 0;
      int          touched = 0;
      if (row_open[row]) begin
        int          records;
        logic [31:0] row_bins;
        if (partial && !u_memory.qword_touched(base)) continue;
        check_open_row(row, base, case_name, records, row_bins);
        open_bytes += 8 * records;
        complete_rows++;
        complete_bins += row_bins;
        continue;
      end
      for (int record = 0; record < row_records[row]; record++) begin
        logic [39:0] address = base + 40'(8 * record);
        logic [63:0] wanted = expected_record(row_first[row] + record);
        if (u_memory.qword_touched(address)) touched++;
        if (!u_memory.qword_written(address)) missing++;
        else if (u_memory.qword(address) !== wanted) begin
          wrong++;
          if (shown++ < 8)
            $display("ERROR row %0d record %0d at 0x%0h: 0x%016h, expected 0x%016h", row, record, address,
                     u_memory.qword(address), wanted);
        end
      end
      records_checked += row_records[row];
      if (partial && touched == 0) continue;
      if (missing != 0 || wrong != 0)
        fail($sformatf("row %0d at 0x%0h: %0d of %0d records missing, %0d wrong", row, base, missing,
                       row_records[row], wrong));
      else begin
        complete_rows++;
        if (row_records[row] > 0) complete_bins += expect_words[row_first[row] + row_records[row] - 1][31:0];
      end
    end
    if (!partial && u_memory.written_bytes != expected_bytes + open_bytes)
      fail($sformatf("%0d bytes written, the records take %0d", u_memory.written_bytes, expected_bytes + open_bytes));
  endtask

  // With open rows the case gives the bins of its specified rows only, a lower bound.
  task automatic check_bin_count(input logic [31:0] wanted, input string what);
    logic [31:0] count;
    read_register(REG_BIN_COUNT, count);
    if (bins_at_least ? count < wanted : count !== wanted)
      fail($sformatf("%s: %0d, expected %s%0d", what, count, bins_at_least ? "at least " : "", wanted));
  endtask

  task automatic check_full_case();
    int          rows;
    logic [31:0] bin_sum, busy, handoff;
    check_outputs(0, rows, bin_sum);
    read_register(REG_HANDOFF_MAX, handoff);
    $display("HANDOFF_MAX %0d cycles", handoff);
    check_bin_count(total_bins, "BIN_COUNT against the bins of all rows");
    read_register(REG_BUSY_CYCLES, busy);
    if (busy == 0 || longint'(busy) > u_memory.cycle - core_release_cycle)
      fail($sformatf("BUSY_CYCLES %0d with %0d cycles since the core reset", busy, u_memory.cycle - core_release_cycle));
  endtask

  // RESETS
  task automatic bring_up();
    // The design's assertions are judged only once the core reset has
    // reached the engines' reset registers. Those have no reset of their
    // own, and a gate-level run starts them at random, so an assertion
    // could fire at the first edge before the reset takes effect.
    $assertoff;
    core_rst_n = 0;
    ahb_hresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    fabric_cycles(6);
    #0.1;
    ahb_hresetn = 1;
    repeat (4) @(posedge core_clk);
    $asserton;
    #(core_period_ns * 0.3);
    core_rst_n = 1;
    core_release_cycle = u_memory.cycle;
    wait_core_ready();
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #(core_period_ns * 0.4);
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1;
    core_release_cycle = u_memory.cycle;
    wait_core_ready();
  endtask

  // RUNS
  task automatic test_plain(input string name, input logic [39:0] shift);
    load_case(name, shift);
    run_case();
    check_full_case();
  endtask

  // The case again with every slice moved down by some picture rows, so that each row runs on
  // another engine than in the case.
  task automatic test_moved(input int shift);
    int          rows;
    logic [31:0] bins_before, bins_after, bin_sum;
    row_shift = shift;
    read_register(REG_BIN_COUNT, bins_before);
    u_memory.clear_written();
    run_case();
    check_outputs(0, rows, bin_sum);
    read_register(REG_BIN_COUNT, bins_after);
    if (bins_at_least ? bins_after - bins_before < total_bins : bins_after - bins_before != total_bins)
      fail($sformatf("slices moved down by %0d rows: BIN_COUNT moved by %0d, expected %s%0d", shift, bins_after - bins_before,
                     bins_at_least ? "at least " : "", total_bins));
    $display("%s moved down by %0d rows: %0d rows checked", case_name, shift, rows);
    row_shift = 0;
  endtask

  task automatic test_workload(input string name);
    logic [31:0] bin_sum;
    real         rate;
    load_case(name, '0);
    run_queued();
    check_full_case();
    read_register(REG_BIN_COUNT, bin_sum);
    rate = real'(bin_sum) / real'(u_memory.last_response_cycle - start_cycle);
    $display("workload: %0d bins in %0d core cycles from the first START to the last write response, %0d STARTs refused on a full queue",
             bin_sum, u_memory.last_response_cycle - start_cycle, refused_starts);
    $display("FIGURE workload_start_ns %0.1f", real'(start_cycle) * core_period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(u_memory.last_response_cycle) * core_period_ns);
    $display("FIGURE bins_per_cycle %0.3f", rate);
  endtask

  task automatic test_handoff();
    logic [31:0] handoff;
    bit          restores = 0;
    load_case("handoff", '0);
    run_case();
    check_full_case();
    for (int slice = 0; slice < slice_count; slice++) begin
      logic [31:0] picture = slice_field(slice, FIELD_PICTURE);
      logic [31:0] sequence_word = slice_field(slice, FIELD_SEQUENCE);
      logic [31:0] rows = slice_field(slice, FIELD_ROWS);
      int          ctb = 16 << sequence_word[1:0];
      int          width_ctbs = (int'(picture[10:0]) * 8 + ctb - 1) / ctb;
      if (rows[24:16] > 1 && width_ctbs > 1) restores = 1;
    end
    read_register(REG_HANDOFF_MAX, handoff);
    $display("FIGURE handoff_max_cycles %0d", handoff);
    if (handoff > 20) fail($sformatf("HANDOFF_MAX %0d cycles, the bound is 20", handoff));
    if (restores && handoff == 0) fail("HANDOFF_MAX reads 0 after rows that restore a snapshot");
  endtask

  // Every slice of a case on its own, so that no two slices meet at the snapshot store.
  task automatic test_alone(input string name);
    load_case(name, '0);
    write_register(REG_CONTROL, control_value(0));
    for (int slice = 0; slice < slice_count; slice++)
      run_alone($sformatf("slice %0d", slice), descriptor_of(slice), CONTROL_START);
    check_full_case();
  endtask

  // QUEUE DEPTH
  // Parts of the queue_depth case by first slice. Part 0 is a dense row on picture row 2 with
  // slices A (rows 1 and 2) and B (rows 0 and 1) behind it, part 1 a dense row on row 3 with
  // eight one-row slices behind it, and part 2 the same row with slices of 3, 3 and 2 rows.
  localparam int QUEUE_PARTS          = 3;
  localparam int QUEUE_PART_FIRST [4] = '{0, 3, 12, 16};
  localparam int QUEUE_IDLE_LIMIT     = 12_000;   // fabric cycles, about four times a part
  localparam int QUEUE_START_TRIES    = 20_000;

  logic [39:0] watch_entry;            // entry of the row whose issue is watched
  int          watch_skip;             // earlier entry reads of the same beat
  int          watch_row;              // row sampled when that entry is read
  bit          watch_armed;
  bit          watch_seen;
  int          watch_written;          // records of watch_row in memory at that read
  int          watch_starts;           // STARTs taken by then
  int          part_starts;

  initial begin
    watch_armed = 0;
    watch_seen = 0;
  end

  // A row's entry is read in a burst of one beat as soon as the row is issued.
  always @(posedge core_clk) begin
    if (watch_armed && core_rst_n && axi_rd_arvalid && axi_rd_arready && axi_rd_arlen == 8'd0
        && axi_rd_araddr[39:4] == watch_entry[39:4]) begin
      if (watch_skip > 0) watch_skip--;
      else begin
        watch_armed = 0;
        watch_seen = 1;
        watch_starts = part_starts;
        watch_written = 0;
        for (int record = 0; record < row_records[watch_row]; record++)
          if (u_memory.qword_written(row_address[watch_row] + out_shift + 40'(8 * record))) watch_written++;
      end
    end
  end

  function automatic int first_row_of(input int slice);
    int row = 0;
    for (int earlier = 0; earlier < slice; earlier++) row += int'(slice_field(earlier, FIELD_ROWS)[24:16]);
    return row;
  endfunction

  task automatic watch_issue(input int slice, input int row_in_slice, input int sampled_row);
    logic [SLICE_WORDS-1:0][31:0] descriptor = descriptor_of(slice);
    watch_entry = {descriptor[FIELD_ENTRY_HI][7:0], descriptor[FIELD_ENTRY_LO]} + 40'(8 * row_in_slice);
    watch_skip = (row_in_slice > 0 && watch_entry[3]) ? 1 : 0;
    watch_row = sampled_row;
    watch_seen = 0;
    watch_armed = 1;
  endtask

  // A refused START queues nothing, so it is written again until the queue takes it.
  task automatic start_at_once(input int slice, output int refusals);
    bit refused = 1;
    refusals = 0;
    program_descriptor(descriptor_of(slice));
    while (refused) begin
      start(CONTROL_START, refused);
      if (!refused) break;
      refusals++;
      refused_starts++;
      if (refusals == QUEUE_START_TRIES) begin
        fail($sformatf("START of slice %0d refused %0d times", slice, refusals));
        return;
      end
      service_irq();
    end
    part_starts++;
    watch_slice_end(descriptor_of(slice), $sformatf("%s slice %0d", case_name, slice));
  endtask

  task automatic run_queue_part(input int part, output bit hung);
    int          first_slice = QUEUE_PART_FIRST[part];
    int          last_slice = QUEUE_PART_FIRST[part + 1];
    int          first_row = first_row_of(first_slice);
    int          last_row = first_row_of(last_slice);
    int          ends_before = slice_ends_checked;
    int          refusals = 0;
    int          missing = 0;
    int          wrong = 0;
    longint      part_bytes = 0;
    longint      bytes_before = u_memory.written_bytes;
    logic [31:0] status, bins_before, bins_after;
    logic [31:0] part_bins = '0;
    string       what = $sformatf("part %0d moved down by %0d rows", part, row_shift);

    hung = 0;
    irq_seen = '0;
    part_starts = 0;
    slice_ends.delete();
    read_register(REG_BIN_COUNT, bins_before);

    // Issue of A's second row, or of the part's eighth row, which fills the
    // scoreboard's retire queue while the dense row still runs. The ninth row
    // can only follow once the dense row retires.
    if (part == 0) watch_issue(first_slice + 1, 1, first_row_of(first_slice + 1));
    else begin
      int eighth_slice = first_slice;
      while (first_row_of(eighth_slice + 1) <= first_row + 7) eighth_slice++;
      watch_issue(eighth_slice, first_row + 7 - first_row_of(eighth_slice), first_row);
    end

    for (int slice = first_slice; slice < last_slice; slice++) begin
      int tries;
      start_at_once(slice, tries);
      refusals += tries;
    end
    wait_idle(QUEUE_IDLE_LIMIT, status);
    watch_armed = 0;

    // Rows of the part
    for (int row = first_row; row < last_row; row++) begin
      int row_missing = 0;
      int row_wrong = 0;
      for (int record = 0; record < row_records[row]; record++) begin
        logic [39:0] address = row_address[row] + out_shift + 40'(8 * record);
        if (!u_memory.qword_written(address)) row_missing++;
        else if (u_memory.qword(address) !== expected_record(row_first[row] + record)) row_wrong++;
      end
      if (row_missing != 0 || row_wrong != 0)
        fail($sformatf("%s, row %0d at 0x%0h: %0d of %0d records missing, %0d wrong", what, row,
                       row_address[row] + out_shift, row_missing, row_records[row], row_wrong));
      records_checked += row_records[row];
      part_bytes += 8 * row_records[row];
      part_bins += expect_words[row_first[row] + row_records[row] - 1][31:0];
    end
    if (u_memory.written_bytes - bytes_before != part_bytes)
      fail($sformatf("%s: %0d bytes written, its records take %0d", what, u_memory.written_bytes - bytes_before,
                     part_bytes));

    // The run must have reached the hazard it is written for.
    if (!watch_seen) fail($sformatf("%s: the watched row's entry was never read", what));
    else if (part == 0) begin
      $display("%s: A's second row issued with %0d of %0d STARTs taken and A's first row %0d of %0d records written",
               what, watch_starts, last_slice - first_slice, watch_written, row_records[watch_row]);
      if (watch_starts != last_slice - first_slice || watch_written != row_records[watch_row])
        fail($sformatf("%s: B was not queued, or A's first row not finished, when A's second row was issued", what));
    end else begin
      $display("%s: row %0d issued as row 8 in flight, with %0d of %0d records of the dense row written, %0d STARTs refused",
               what, first_row + 7, watch_written, row_records[watch_row], refusals);
      if (watch_written == row_records[watch_row])
        fail($sformatf("%s: the dense row had finished before the part's eighth row was issued", what));
    end

    // The array stays busy with no AXI traffic, so only a core reset lets the next part run.
    if (status[0]) begin
      hung = 1;
      $display("%s: hung with STATUS 0x%08h, core reset", what, status);
      slice_ends.delete();
      core_reset_pulse(8);
      write_register(REG_IRQ_STATUS, 32'h3);
      return;
    end

    if (!status[1]) fail($sformatf("%s: STATUS.AXI_IDLE low with the array idle (STATUS 0x%08h)", what, status));
    if (status[5:4] != 0) fail($sformatf("%s: STATUS.QUEUED %0d with the array idle", what, status[5:4]));
    if (status[2] || irq_seen[1]) fail($sformatf("%s: error reported (STATUS 0x%08h)", what, status));
    if (!irq_seen[0]) fail($sformatf("%s: IRQ_STATUS.SLICE_DONE never seen", what));
    if (slice_ends_checked == ends_before) fail($sformatf("%s: no rise of ahb_irq was checked against the write responses", what));
    slice_ends.delete();
    read_register(REG_BIN_COUNT, bins_after);
    if (bins_after - bins_before != part_bins)
      fail($sformatf("%s: BIN_COUNT moved by %0d, expected %0d", what, bins_after - bins_before, part_bins));
  endtask

  // Part 0 is repeated moved down by 1, 2 and 3 rows, so that the row left waiting for its
  // snapshot runs on every engine. A part that hangs is not moved.
  task automatic test_queue_depth();
    bit hung;
    bit snapshot_hung;
    load_case("queue_depth", '0);
    if (slice_count != QUEUE_PART_FIRST[QUEUE_PARTS]) begin
      fail($sformatf("case queue_depth holds %0d slices, the run expects %0d", slice_count, QUEUE_PART_FIRST[QUEUE_PARTS]));
      return;
    end
    write_register(REG_CONTROL, control_value(0));
    for (int part = 0; part < QUEUE_PARTS; part++) begin
      run_queue_part(part, hung);
      if (part == 0) snapshot_hung = hung;
    end
    for (int shift = 1; shift < 4 && !snapshot_hung; shift++) begin
      row_shift = shift;
      u_memory.clear_written();
      run_queue_part(0, snapshot_hung);
    end
    row_shift = 0;
  endtask

  task automatic test_registers();
    logic [11:0] rw_address [10] = '{REG_ENTRY_BASE_LO, REG_ENTRY_BASE_HI, REG_OUT_BASE_LO, REG_OUT_BASE_HI,
                                     REG_OUT_STRIDE, REG_PICTURE, REG_ROWS, REG_SEQUENCE, REG_SLICE, REG_PCM};
    logic [31:0] rw_mask [10] = '{32'hFFFF_FFF8, 32'h0000_00FF, 32'hFFFF_FFF0, 32'h0000_00FF, 32'h00FF_FFF0,
                                 32'h07FF_07FF, 32'h01FF_01FF, 32'h0FFF_77FF, 32'h00FF_FFF7,
                                  32'h0000_0FFF};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    logic [11:0] read_only [4] = '{REG_STATUS, REG_BIN_COUNT, REG_BUSY_CYCLES, REG_HANDOFF_MAX};
    logic [11:0] unmapped [7] = '{12'h038, 12'h03C, 12'h04C, 12'h050, 12'h080, 12'h400, 12'hFFC};
    logic [31:0] data, status, bins_before, bin_sum, pending;
    logic [SLICE_WORDS-1:0][31:0] valid, variant;
    string       queue_case;
    bit          error, seen;
    int          waits, rows, valid_slice;

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'h0, "CONTROL after reset");
    expect_register(REG_STATUS, STATUS_AXI_IDLE, "STATUS after reset");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    foreach (rw_address[i]) expect_register(rw_address[i], 32'h0, "descriptor register after reset");
    expect_register(REG_BIN_COUNT, 32'h0, "BIN_COUNT after reset");
    expect_register(REG_BUSY_CYCLES, 32'h0, "BUSY_CYCLES after reset");
    expect_register(REG_HANDOFF_MAX, 32'h0, "HANDOFF_MAX after reset");
    if (ahb_irq) fail("ahb_irq high after reset");

    // Read and write, reserved bits
    foreach (patterns[p]) begin
      foreach (rw_address[i]) write_register(rw_address[i], patterns[p] ^ (32'h0101_0101 << i));
      foreach (rw_address[i])
        expect_register(rw_address[i], (patterns[p] ^ (32'h0101_0101 << i)) & rw_mask[i], "descriptor register");
    end
    write_register(REG_CONTROL, 32'hFFFF_FFFC);
    expect_register(REG_CONTROL, 32'h0000_010C, "CONTROL with every bit but START and STOP written");
    write_register(REG_CONTROL, 32'h0);
    expect_register(REG_CONTROL, 32'h0, "CONTROL cleared");

    // Read-only registers keep their values whatever the response
    u_host.transfer(1, REG_ID, 3'd2, 32'h0, data, error, waits);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    foreach (read_only[i]) u_host.transfer(1, read_only[i], 3'd2, 32'hFFFF_FFFF, data, error, waits);
    expect_register(REG_STATUS, STATUS_AXI_IDLE, "STATUS after a write");
    expect_register(REG_BIN_COUNT, 32'h0, "BIN_COUNT after a write");
    expect_register(REG_HANDOFF_MAX, 32'h0, "HANDOFF_MAX after a write");

    // Unmapped addresses and accesses other than a word
    foreach (unmapped[i]) begin
      expect_refused(0, unmapped[i], 3'd2, "read of an unmapped address");
      expect_refused(1, unmapped[i], 3'd2, "write of an unmapped address");
    end
    write_register(REG_ENTRY_BASE_LO, 32'h0000_1230);
    expect_refused(0, REG_ID, 3'd0, "byte read");
    expect_refused(0, REG_ID, 3'd1, "halfword read");
    expect_refused(1, REG_ENTRY_BASE_LO, 3'd0, "byte write");
    expect_refused(1, REG_ENTRY_BASE_LO, 3'd1, "halfword write");
    expect_refused(0, REG_STATUS, 3'd1, "halfword read of a core register");
    expect_refused(1, REG_CONTROL, 3'd0, "byte write of CONTROL");
    expect_register(REG_ENTRY_BASE_LO, 32'h0000_1230, "ENTRY_BASE_LO after refused narrow writes");
    expect_register(REG_CONTROL, 32'h0, "CONTROL after a refused byte write");

    // Scope errors, then a valid slice started with STOP and START in one write
    load_case("scope_error", '0);
    write_register(REG_CONTROL, control_value(0));
    valid_slice = -1;
    for (int slice = 0; slice < slice_count; slice++) begin
      if (slice_field(slice, FIELD_CODE) != 0) run_alone($sformatf("slice %0d", slice), descriptor_of(slice), CONTROL_START);
      else begin
        if (valid_slice < 0) valid_slice = slice;
        run_alone($sformatf("slice %0d", slice), descriptor_of(slice), CONTROL_STOP | CONTROL_START);
      end
    end
    check_full_case();

    // Both valid slices moved down to end on the picture's last CTB row (16 rows of 16 and of 32)
    test_moved(14);

    if (valid_slice < 0) fail("case scope_error holds no valid slice");
    else begin
      valid = descriptor_of(valid_slice);
      valid[FIELD_CODE] = 7;
      read_register(REG_BIN_COUNT, bins_before);
      for (int kind = 0; kind < 9; kind++) begin
        variant = valid;
        case (kind)
          0: begin                                                                  // PCM chroma 9 bits
            variant[FIELD_SEQUENCE][25:24] = 2'b10;
            variant[FIELD_PCM] = 32'h0000_0080;
          end
          1: variant[FIELD_SEQUENCE][26] = 1'b1;                                    // tiles enabled
          2: variant[FIELD_SEQUENCE][27] = 1'b0;                                    // sync disabled
          3: variant[FIELD_SEQUENCE][3:0] = 4'b1101;                                // CTB 32, min CB 64
          4: variant[FIELD_SEQUENCE][3:0] = 4'b1000;                                // CTB 16, min CB 32
          5: begin                                                                  // 257 CTBs of 16
            variant[FIELD_SEQUENCE][3:0] = 4'b0000;
            variant[FIELD_PICTURE][10:0] = 11'd514;
          end
          6: begin                                                                  // 17 rows of 16 in 256
            variant[FIELD_SEQUENCE][1:0] = 2'd0;
            variant[FIELD_PICTURE][26:16] = 11'd32;
            variant[FIELD_ROWS] = {7'd0, 9'd17, 7'd0, 9'd0};
          end
          7: begin                                                                  // 17 rows of 16 in 248
            variant[FIELD_SEQUENCE][1:0] = 2'd0;
            variant[FIELD_PICTURE][26:16] = 11'd31;
            variant[FIELD_ROWS] = {7'd0, 9'd17, 7'd0, 9'd0};
          end
          8: begin                                                                  // rows 15 and 16 in 256
            variant[FIELD_SEQUENCE][1:0] = 2'd0;
            variant[FIELD_PICTURE][26:16] = 11'd32;
            variant[FIELD_ROWS] = {7'd0, 9'd2, 7'd0, 9'd15};
          end
        endcase
        run_alone($sformatf("out-of-scope variant %0d", kind), variant, CONTROL_START);
      end
      expect_register(REG_BIN_COUNT, bins_before, "BIN_COUNT after out-of-scope slices");

      // W1C and interrupt masking, with IRQ_STATUS.ERROR left set by one more scope error
      variant = valid;
      variant[FIELD_SEQUENCE][26] = 1'b1;
      program_descriptor(variant);
      write_register(REG_CONTROL, CONTROL_START);
      fabric_cycles(40);
      read_register(REG_IRQ_STATUS, pending);
      if (pending[31:1] != 1) fail($sformatf("IRQ_STATUS 0x%08h after an out-of-scope slice, expected ERROR", pending));
      if (ahb_irq) fail("ahb_irq high with both enables clear");
      write_register(REG_IRQ_STATUS, 32'h0);
      expect_register(REG_IRQ_STATUS, pending, "IRQ_STATUS after writing 0");
      write_register(REG_IRQ_STATUS, 32'h1);
      expect_register(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing SLICE_DONE alone");
      write_register(REG_CONTROL, CONTROL_IRQ_DONE);
      fabric_cycles(16);
      if (ahb_irq) fail("ahb_irq high with only IRQ_ENABLE_DONE set and only ERROR pending");
      write_register(REG_CONTROL, CONTROL_IRQ_ERROR);
      wait_irq(16, seen);
      if (!seen) fail("ahb_irq low with IRQ_ENABLE_ERROR set and ERROR pending");
      write_register(REG_IRQ_STATUS, 32'h2);
      expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing ERROR");
      fabric_cycles(16);
      if (ahb_irq) fail("ahb_irq still high after IRQ_STATUS was cleared");
    end

    // Full queue. The head slice cannot be taken while the first row of the running copy
    // holds its engine, so QUEUED stays at 2 for the extra START and the STOP.
    if (!$value$plusargs("queue_case=%s", queue_case)) queue_case = "wide_row";
    load_case(queue_case, '0);
    read_register(REG_BIN_COUNT, bins_before);
    irq_seen = '0;
    program_descriptor(descriptor_of(0));
    for (int copy = 0; copy < 3; copy++) begin
      start(CONTROL_START, error);
      if (error) fail($sformatf("START %0d of 3 refused", copy + 1));
    end
    read_register(REG_STATUS, status);
    if (status[5:4] != 2) fail($sformatf("STATUS.QUEUED %0d after three STARTs, expected 2 (STATUS 0x%08h)", status[5:4], status));
    start(CONTROL_START, error);
    if (!error) fail("START with two slices queued completed OKAY");
    read_register(REG_STATUS, status);
    if (status[5:4] != 2) fail($sformatf("STATUS.QUEUED %0d after a refused START, expected 2", status[5:4]));
    write_register(REG_CONTROL, control_value(CONTROL_STOP));
    wait_idle(4_000_000, status);
    if (!status[3]) fail($sformatf("STATUS.STOPPED not set after STOP (STATUS 0x%08h)", status));
    if (status[5:4] != 0) fail($sformatf("STATUS.QUEUED %0d after STOP", status[5:4]));
    check_outputs(1, rows, bin_sum);
    if (rows == 0) fail("no row finished after STOP");
    $display("STOP: %0d rows finished of %0d", rows, row_count);
    expect_register(REG_BIN_COUNT, bins_before + bin_sum, "BIN_COUNT against the rows finished before STOP");
  endtask

  task automatic test_core_reset();
    logic [31:0] data, status;
    bit          error, found;
    int          waits;
    logic [SLICE_WORDS-1:0][31:0] last_descriptor;

    logic [63:0] entry;
    logic [39:0] entry_base;

    // The last row's substream is held back, so its reads are still owed while the rows
    // above write their records.
    load_case("small", '0);
    u_memory.set_traffic(100, 50, 100, 30, 50);
    u_memory.set_latency(10, 30, 10, 20);
    last_descriptor = descriptor_of(slice_count - 1);
    entry_base = {last_descriptor[FIELD_ENTRY_HI][7:0], last_descriptor[FIELD_ENTRY_LO]}
                 + 40'(8 * (int'(last_descriptor[FIELD_ROWS][24:16]) - 1));
    entry = u_memory.qword(entry_base);
    u_memory.set_read_hold({entry[39:4], 4'h0}, entry[39:0] + 40'(entry[63:40]));
    write_register(REG_CONTROL, control_value(0));
    for (int slice = 0; slice < slice_count && slice < 2; slice++) begin
      last_descriptor = descriptor_of(slice);
      program_descriptor(last_descriptor);
      start(CONTROL_START, error);
      if (error) fail($sformatf("START of %s refused", slice));
    end

    // Reset where reads and writes are both in flight and some VALID is high
    found = 0;
    for (int cycle = 0; cycle < 100_000 && !found; cycle++) begin
      @(posedge core_clk);
      #(core_period_ns * 0.3);
      found = u_memory.read_beats_owed > 0 && (u_memory.write_beats_owed > 0 || u_memory.responses_owed > 0)
              && (axi_rd_arvalid || axi_wr_awvalid || axi_wr_wvalid);
    end
    if (!found) begin
      fail("no cycle with reads and writes in flight together, the core reset is not covered");
      return;
    end
    $display("core reset at %0.3f ns: %0d read beats, %0d write beats and %0d responses owed, W in burst %b, VALID AR %b AW %b W %b",
             $realtime, u_memory.read_beats_owed, u_memory.write_beats_owed, u_memory.responses_owed,
             u_memory.write_in_burst, axi_rd_arvalid, axi_wr_awvalid, axi_wr_wvalid);
    core_rst_n = 0;
    u_memory.set_read_hold(0, 0);
    #0.01;
    if (axi_rd_arvalid || axi_wr_awvalid || axi_wr_wvalid)
      fail($sformatf("VALID still high 10 ps after core_rst_n fell (AR %b AW %b W %b)", axi_rd_arvalid,
                     axi_wr_awvalid, axi_wr_wvalid));

    // Core side in reset: ERROR at once; fabric side keeps its values
    fabric_cycles(8);
    u_host.transfer(0, REG_STATUS, 3'd2, '0, data, error, waits);
    if (!error || waits != 0) fail($sformatf("STATUS read in core reset: ERROR %b after %0d wait states", error, waits));
    u_host.transfer(0, REG_BIN_COUNT, 3'd2, '0, data, error, waits);
    if (!error || waits != 0) fail($sformatf("BIN_COUNT read in core reset: ERROR %b after %0d wait states", error, waits));
    u_host.transfer(1, REG_CONTROL, 3'd2, control_value(0), data, error, waits);
    if (!error || waits != 0) fail($sformatf("CONTROL write in core reset: ERROR %b after %0d wait states", error, waits));
    expect_register(REG_ID, ID_VALUE, "ID in core reset");
    expect_register(REG_ENTRY_BASE_LO, last_descriptor[FIELD_ENTRY_LO], "ENTRY_BASE_LO in core reset");
    expect_register(REG_SLICE, last_descriptor[FIELD_SLICE], "SLICE in core reset");

    // Release just after a fabric edge and access STATUS in that very fabric cycle
    @(posedge fabric_clk);
    #0.1;
    core_rst_n = 1;
    core_release_cycle = u_memory.cycle;
    u_host.transfer_now(0, REG_STATUS, 3'd2, '0, data, error, waits);
    $display("STATUS in the first fabric cycle after the core reset: ERROR %b, %0d wait states, 0x%08h", error, waits, data);
    if (error && waits != 0) fail($sformatf("ERROR after %0d wait states in the first cycle after the core reset", waits));
    if (!error && (data & 32'h0000_003B) != STATUS_AXI_IDLE)
      fail($sformatf("STATUS 0x%08h in the first cycle after the core reset, expected idle", data));
    wait_core_ready();
    read_register(REG_STATUS, status);
    if ((status & 32'h0000_003B) != STATUS_AXI_IDLE) fail($sformatf("STATUS 0x%08h after the core reset, expected idle", status));
    expect_register(REG_BIN_COUNT, 32'h0, "BIN_COUNT after the core reset");
    expect_register(REG_BUSY_CYCLES, 32'h0, "BUSY_CYCLES after the core reset");
    if (u_memory.read_beats_owed != 0 || u_memory.responses_owed != 0) fail("memory kept transactions across the core reset");

    // Resets that span no core edge while engine 0 decodes row 0 of the
    // handoff case. The scoreboard then leaves reset one edge before the
    // engines, whose reset is registered, so bins that an engine counted
    // before the pulse must not reach BIN_COUNT.
    load_case("handoff", '0);
    for (int pulse = 0; pulse < 4; pulse++) begin
      u_memory.clear_written();
      write_register(REG_CONTROL, control_value(0));
      program_descriptor(descriptor_of(0));
      start(CONTROL_START, error);
      if (error) fail("START of the handoff slice refused");
      repeat (1500 + 337 * pulse) @(posedge core_clk);
      core_reset_pulse(0);
      expect_register(REG_BIN_COUNT, 32'h0, $sformatf("BIN_COUNT after reset pulse %0d, which spans no core edge", pulse));
    end
    load_case("small", '0);

    // A second reset with every engine idle, then the whole case again
    core_reset_pulse(6);
    write_register(REG_IRQ_STATUS, 32'h3);
    u_memory.clear_written();
    run_case();
    check_full_case();
  endtask

  logic [31:0] cut_data;
  bit          cut_error;
  int          cut_waits;

  task automatic test_fabric_reset();
    logic [31:0] data;
    bit          error, queued, cut;
    int          waits, last_offset;
    int          cut_queued = 0;
    int          cut_dropped = 0;
    logic [11:0] descriptor_address [9] = '{REG_ENTRY_BASE_HI, REG_OUT_BASE_LO, REG_OUT_BASE_HI, REG_OUT_STRIDE,
                                            REG_PICTURE, REG_ROWS, REG_SEQUENCE, REG_SLICE, REG_PCM};
    logic [31:0] status;

    load_case("small", '0);
    u_memory.set_traffic(80, 80, 80, 60, 80);
    u_memory.set_latency(10, 30, 5, 20);
    write_register(REG_CONTROL, control_value(0));
    for (int slice = 0; slice < slice_count && slice < 2; slice++) begin
      program_descriptor(descriptor_of(slice));
      start(CONTROL_START, error);
      if (error) fail($sformatf("START of %s refused", slice));
    end
    for (int cycle = 0; cycle < 400_000 && u_memory.w_count == 0; cycle++) @(posedge core_clk);
    if (u_memory.w_count == 0) fail("no write data before the fabric reset");

    // Reset while a core-side read waits for its acknowledge
    fork
      u_host.transfer(0, REG_STATUS, 3'd2, '0, cut_data, cut_error, cut_waits);
    join_none
    fabric_cycles(3);
    #0.1;
    ahb_hresetn = 0;
    fabric_cycles(4);
    if (u_host.active) begin
      fail("a transfer cut by the fabric reset is still waiting");
      return;
    end
    $display("fabric reset from %0.3f ns with %0d records written", $realtime, u_memory.written_bytes / 8);

    // Write and read in the first cycles after release
    #0.1;
    ahb_hresetn = 1;
    u_host.transfer_now(1, REG_ENTRY_BASE_LO, 3'd2, 32'h1357_9BD8, data, error, waits);
    if (error) fail("write in the first cycle after the fabric reset got ERROR");
    u_host.transfer_now(0, REG_ENTRY_BASE_LO, 3'd2, '0, data, error, waits);
    if (error || data != 32'h1357_9BD8)
      fail($sformatf("ENTRY_BASE_LO reads 0x%08h (ERROR %b) right after the fabric reset, 0x13579BD8 written", data, error));
    expect_register(REG_ID, ID_VALUE, "ID after the fabric reset");
    foreach (descriptor_address[i]) expect_register(descriptor_address[i], 32'h0, "register after the fabric reset");
    write_register(REG_CONTROL, control_value(0));

    wait_idle(4_000_000, status);
    if (status[2]) fail($sformatf("error after the fabric reset (STATUS 0x%08h)", status));
    check_full_case();

    // Reference access with the reset after it, then the sweep
    for (int row = 0; row < row_count; row++) begin
      if (row_open[row]) begin
        u_memory.allow_open(row_address[row] + COPY_B_SHIFT, 8 * row_records[row]);
        u_memory.allow_open(row_address[row] + COPY_C_SHIFT, 8 * row_records[row]);
      end else begin
        u_memory.allow(row_address[row] + COPY_B_SHIFT, 8 * row_records[row]);
        u_memory.allow(row_address[row] + COPY_C_SHIFT, 8 * row_records[row]);
      end
    end
    fabric_reset_in_start(40, queued, cut, waits);
    last_offset = waits + 4;
    for (int offset = -3; offset <= last_offset; offset++) begin
      fabric_reset_in_start(offset, queued, cut, waits);
      if (cut && queued) cut_queued++;
      if (cut && !queued) cut_dropped++;
    end
    $display("START cut by the fabric reset: %0d queued, %0d not queued", cut_queued, cut_dropped);
    if (cut_queued == 0)
      fail("no START was queued with its access cut by the reset, so no reset fell between the core taking the request and the fabric seeing the acknowledge");
    if (cut_dropped == 0) fail("every START cut by the fabric reset was queued");
  endtask

  // Every record of one copy of the case in place, or no byte of its regions written.
  task automatic check_copy(input logic [39:0] shift, input bit present, input string what);
    int missing = 0;
    int wrong = 0;
    int touched = 0;
    int records = 0;
    for (int row = 0; row < row_count; row++) begin
      if (row_open[row] && present) begin
        int          open_records;
        logic [31:0] row_bins;
        check_open_row(row, row_address[row] + shift, what, open_records, row_bins);
        continue;
      end
      for (int record = 0; record < row_records[row]; record++) begin
        logic [39:0] address = row_address[row] + shift + 40'(8 * record);
        records++;
        if (u_memory.qword_touched(address)) touched++;
        if (!u_memory.qword_written(address)) missing++;
        else if (!row_open[row] && u_memory.qword(address) !== expected_record(row_first[row] + record)) wrong++;
      end
    end
    records_checked += records;
    if (present && (missing != 0 || wrong != 0))
      fail($sformatf("%s: %0d of %0d records missing and %0d wrong", what, missing, records, wrong));
    if (!present && touched != 0) fail($sformatf("%s: not queued, yet %0d records written", what, touched));
  endtask

  // FABRIC RESET DURING START
  // Copy A holds engine 0 on a substream read that the memory keeps back, so copy B stays in the
  // queue. Copy C is then started while ahb_hresetn falls at one fabric edge of the access, counted
  // from the edge that samples its address phase. C must either run exactly in its own region or
  // leave no trace, and QUEUED read while A is held tells which.
  task automatic fabric_reset_in_start(input int offset, output bit queued, output bit cut, output int waits);
    logic [31:0] status, bins_before, bins_after, data;
    logic [63:0] entry;
    logic [39:0] entry_base;
    logic [SLICE_WORDS-1:0][31:0] copy_a;
    bit          error;
    int          first_edge, last_edge;
    string       what = $sformatf("START with ahb_hresetn low from edge %0d", offset);
    string       outcome;

    copy_a = descriptor_at(0, '0);
    entry_base = {copy_a[FIELD_ENTRY_HI][7:0], copy_a[FIELD_ENTRY_LO]};
    entry = u_memory.qword(entry_base);
    u_memory.set_read_hold({entry[39:4], 4'h0}, entry[39:0] + 40'(entry[63:40]));
    u_memory.clear_written();
    irq_seen = '0;
    read_register(REG_BIN_COUNT, bins_before);
    write_register(REG_CONTROL, control_value(0));

    // A running and held, B queued behind it
    program_descriptor(copy_a);
    start(CONTROL_START, error);
    if (error) fail($sformatf("%s: START of copy A refused", what));
    program_descriptor(descriptor_at(0, COPY_B_SHIFT));
    start(CONTROL_START, error);
    if (error) fail($sformatf("%s: START of copy B refused", what));
    read_register(REG_STATUS, status);
    if (status[5:4] != 1) fail($sformatf("%s: QUEUED %0d before the sweep START, expected 1", what, status[5:4]));
    program_descriptor(descriptor_at(0, COPY_C_SHIFT));

    // The address phase is sampled at edge 4. A reset that starts before it lasts through it.
    first_edge = 4 + offset;
    last_edge = first_edge + FABRIC_RESET_EDGES - 1;
    if (last_edge < 4) last_edge = 4;
    @(posedge fabric_clk);
    fork
      begin
        fabric_cycles(3);
        u_host.transfer_now(1, REG_CONTROL, 3'd2, control_value(CONTROL_START), data, error, waits);
      end
      begin
        fabric_cycles(first_edge - 1);
        #0.1;
        ahb_hresetn = 0;
        fabric_cycles(last_edge - first_edge + 1);
        #0.1;
        ahb_hresetn = 1;
      end
    join
    // A cut access completes in the cycle after the reset edge, so its wait states equal the offset.
    cut = offset >= 1 && offset <= waits;
    if (error) fail($sformatf("%s: the access completed with ERROR", what));

    // After the reset the bridge takes a few cycles to settle and both enables are clear.
    write_register(REG_CONTROL, control_value(0));
    read_register(REG_STATUS, status);
    queued = status[5:4] == 2;
    if (status[5:4] != 1 && status[5:4] != 2) fail($sformatf("%s: QUEUED %0d, expected 1 or 2", what, status[5:4]));
    if (offset <= 0 && queued) fail($sformatf("%s: queued though the address phase fell in the reset", what));
    if (offset > waits && !queued) fail($sformatf("%s: not queued though the access had completed", what));
    expect_register(REG_SLICE, 32'h0, "SLICE after the fabric reset");
    outcome = queued ? "queued" : "not queued";
    if (cut) outcome = {"access cut, ", outcome};
    $display("%s: %0d wait states, %s", what, waits, outcome);

    u_memory.set_read_hold(0, 0);
    wait_idle(4_000_000, status);
    if (status[2] || irq_seen[1]) fail($sformatf("%s: error reported (STATUS 0x%08h)", what, status));
    if (!irq_seen[0]) fail($sformatf("%s: IRQ_STATUS.SLICE_DONE never seen", what));
    check_copy('0, 1, {what, ", copy A"});
    check_copy(COPY_B_SHIFT, 1, {what, ", copy B"});
    check_copy(COPY_C_SHIFT, queued, {what, ", copy C"});
    read_register(REG_BIN_COUNT, bins_after);
    if (bins_after - bins_before != (queued ? 3 : 2) * total_bins)
      fail($sformatf("%s: BIN_COUNT moved by %0d, expected %0d copies of %0d", what, bins_after - bins_before,
                     queued ? 3 : 2, total_bins));
  endtask

  task automatic test_axi_stress();
    logic [31:0] status;
    logic [63:0] entry;
    logic [39:0] entry_base, substream, region;
    logic [SLICE_WORDS-1:0][31:0] descriptor;
    bit          refused, seen;

    load_case("small", 40'hF50);
    u_memory.set_traffic(30, 35, 30, 25, 35);
    u_memory.set_latency(40, 160, 30, 120);
    run_case();
    check_full_case();

    // Response errors stop the slice; the core is reset after each to start clean
    u_memory.set_traffic(100, 100, 100, 100, 100);
    u_memory.set_latency(8, 8, 4, 4);
    u_memory.strict_strobes = 0;
    allow_row_windows();
    descriptor = descriptor_of(0);
    entry_base = {descriptor[FIELD_ENTRY_HI][7:0], descriptor[FIELD_ENTRY_LO]};
    entry = u_memory.qword(entry_base);
    substream = entry[39:0];
    region = row_address[0] + out_shift;
    for (int phase = 0; phase < 2; phase++) begin
      logic [3:0] code = phase == 0 ? 4'd8 : 4'd9;
      if (phase == 0) u_memory.set_read_error({substream[39:4], 4'h0}, substream + 40'(entry[63:40]), SLVERR);
      else u_memory.set_write_error(region, region + 16, SLVERR);
      u_memory.clear_written();
      irq_seen = '0;
      error_status = '0;
      write_register(REG_CONTROL, control_value(0));
      program_descriptor(descriptor);
      start(CONTROL_START, refused);
      wait_irq(400_000, seen);
      if (!seen) fail($sformatf("no interrupt after the injected response error (code %0d expected)", code));
      service_irq();
      if (!irq_seen[1] || !error_status[2] || error_status[11:8] != code)
        fail($sformatf("STATUS 0x%08h and IRQ_STATUS %b after the injected error, expected code %0d", error_status,
                       irq_seen, code));
      wait_idle(400_000, status);
      if (!status[1]) fail($sformatf("STATUS.AXI_IDLE low after the slice stopped with code %0d", code));
      u_memory.set_read_error(0, 0, SLVERR);
      u_memory.set_write_error(0, 0, SLVERR);
      core_reset_pulse(8);
      write_register(REG_IRQ_STATUS, 32'h3);
    end

    // The whole case again after the errors
    u_memory.strict_strobes = 1;
    place_regions();
    run_case();
    check_full_case();
  endtask

  // FAULTED ROWS
  // Slices of case fault_edges: 0 overrun in the last remainder of a block,
  // 1 on the second sign bin of a sub-block, 2 on an end_of_slice_segment_flag,
  // 3 and 4 at the decoder's start on row 0 and on a row that restores, 5 a
  // two-row reader, 6 a one-CTU row whose overrun falls on its last bin, 7
  // and 8 on an end_of_slice_segment_flag after a skipped and a merged CU,
  // 9 to 11 on the context bin and each bypass bin of intra_chroma_pred_mode,
  // 12 to 14 on the first three bins after it in an NxN CU, 15 to 17 slice
  // 8 again on rows 1, 2 and 3, 18 and 19 slice 9 again on rows 2 and 3, 20
  // and 21 on merge_idx of a skipped CU behind another skipped CU and a
  // dense block, 22 and 23 slices 20 and 21 again on rows 3 and 1, 24 and
  // 25 on the split_cu_flag right after a skipped CU's merge_idx, 26 and 27
  // slices 24 and 25 again on rows 3 and 1.
  localparam int EDGE_DECODER_START = 3;
  localparam int EDGE_READER        = 5;
  localparam int EDGE_ONE_CTU       = 6;
  localparam int EDGE_INTER_END     = 7;

  function automatic int slice_rows(input int slice);
    logic [31:0] rows = slice_field(slice, FIELD_ROWS);
    return int'(rows[24:16]);
  endfunction

  function automatic logic [31:0] row_bins(input int row);
    return expect_words[row_first[row] + row_records[row] - 1][31:0];
  endfunction

  function automatic longint slice_bytes(input int slice);
    longint bytes = 0;
    for (int row = first_row_of(slice); row < first_row_of(slice) + slice_rows(slice); row++)
      bytes += 8 * row_records[row];
    return bytes;
  endfunction

  task automatic check_written_bytes(input longint bytes, input string what);
    if (u_memory.written_bytes > bytes)
      fail($sformatf("%s: %0d bytes written, the records take %0d", what, u_memory.written_bytes, bytes));
  endtask

  task automatic check_slice_rows(input int slice, input string what);
    int first = first_row_of(slice);
    for (int row = first; row < first + slice_rows(slice); row++) begin
      logic [39:0] base = row_address[row] + out_shift;
      int          missing = 0;
      int          wrong = 0;
      for (int record = 0; record < row_records[row]; record++) begin
        logic [39:0] address = base + 40'(8 * record);
        logic [63:0] wanted = expected_record(row_first[row] + record);
        if (!u_memory.qword_written(address)) missing++;
        else if (u_memory.qword(address) !== wanted) begin
          wrong++;
          if (wrong <= 4)
            $display("ERROR %s, row %0d record %0d: 0x%016h, expected 0x%016h", what, row, record,
                     u_memory.qword(address), wanted);
        end
      end
      records_checked += row_records[row];
      if (missing != 0 || wrong != 0)
        fail($sformatf("%s, row %0d: %0d of %0d records missing, %0d wrong", what, row, missing, row_records[row],
                       wrong));
    end
  endtask

  // R beats of one row's substream are held until delay cycles after its first read request.
  task automatic hold_substream(input int slice, input int row_in_slice, output logic [39:0] base,
                                output logic [39:0] limit);
    logic [SLICE_WORDS-1:0][31:0] descriptor = descriptor_of(slice);
    logic [39:0] entry_address = {descriptor[FIELD_ENTRY_HI][7:0], descriptor[FIELD_ENTRY_LO]}
                                 + 40'(8 * row_in_slice);
    logic [63:0] entry = u_memory.qword(entry_address);
    base = {entry[39:4], 4'h0};
    limit = entry[39:0] + 40'(entry[63:40]);
    u_memory.set_read_hold(base, limit);
  endtask

  bit     substream_released;
  longint substream_request_cycle;

  task automatic release_substream(input logic [39:0] base, input logic [39:0] limit, input int delay);
    substream_released = 0;
    do @(negedge core_clk);
    while (!(axi_rd_arvalid && axi_rd_arready && axi_rd_araddr >= base && axi_rd_araddr < limit));
    substream_request_cycle = u_memory.cycle;
    repeat (delay) @(posedge core_clk);
    @(negedge core_clk);
    u_memory.set_read_hold(0, 0);
    substream_released = 1;
  endtask

  // One slice alone, checked record for record.
  task automatic run_edge_slice(input int slice, input int hold_row, input int delay, input string what);
    logic [31:0] bins_before, bins_after;
    logic [31:0] wanted_bins = '0;
    logic [39:0] base, limit;
    int          first = first_row_of(slice);
    u_memory.clear_written();
    read_register(REG_BIN_COUNT, bins_before);
    if (hold_row >= 0) begin
      hold_substream(slice, hold_row, base, limit);
      substream_released = 0;
      fork
        release_substream(base, limit, delay);
      join_none
    end
    run_alone(what, descriptor_of(slice), CONTROL_START);
    if (hold_row >= 0) wait (substream_released);
    check_slice_rows(slice, what);
    check_written_bytes(slice_bytes(slice), what);
    for (int k = 0; k < slice_rows(slice); k++) wanted_bins += row_bins(first + k);
    read_register(REG_BIN_COUNT, bins_after);
    if (bins_after - bins_before != wanted_bins)
      fail($sformatf("%s: BIN_COUNT moved by %0d, expected %0d", what, bins_after - bins_before, wanted_bins));
  endtask

  // The reader's row 1 reads engine 0's above-row buffer once per CTU (14
  // cycles apart) while the one-CTU row decodes on engine 0. Each point
  // releases that row's substream one cycle later, so its last above-row write
  // moves across the reads. A read that meets that write left lag_ctu_done
  // high, and the reader's next rows then decoded ahead of their above-row
  // words, which the record check sees.
  task automatic sweep_one_ctu_row(input int base_delay, input int points);
    for (int point = 0; point < points; point++) begin
      string       what = $sformatf("one-CTU row released %0d cycles after its request", base_delay + point);
      logic [31:0] status, bins_before, bins_after;
      logic [39:0] base, limit;
      bit          refused;
      int          reader_first = first_row_of(EDGE_READER);
      int          faulted_row = first_row_of(EDGE_ONE_CTU);
      u_memory.clear_written();
      irq_seen = '0;
      error_status = '0;
      read_register(REG_BIN_COUNT, bins_before);
      hold_substream(EDGE_ONE_CTU, 0, base, limit);
      substream_released = 0;
      fork
        release_substream(base, limit, base_delay + point);
      join_none
      program_descriptor(descriptor_of(EDGE_READER));
      start(CONTROL_START, refused);
      if (refused) fail($sformatf("%s: START of the reader refused", what));
      program_descriptor(descriptor_of(EDGE_ONE_CTU));
      start(CONTROL_START, refused);
      if (refused) fail($sformatf("%s: START of the one-CTU row refused", what));
      wait (substream_released);
      wait_idle(4_000_000, status);
      if (irq_seen != 2'b11 || !error_status[2] || error_status[11:8] != 4'd1)
        fail($sformatf("%s: IRQ_STATUS %b and STATUS 0x%08h, expected SLICE_DONE, then ERROR with code 1", what,
                       irq_seen, error_status));
      check_slice_rows(EDGE_READER, what);
      check_slice_rows(EDGE_ONE_CTU, what);
      check_written_bytes(slice_bytes(EDGE_READER) + slice_bytes(EDGE_ONE_CTU), what);
      read_register(REG_BIN_COUNT, bins_after);
      if (bins_after - bins_before != row_bins(reader_first) + row_bins(reader_first + 1) + row_bins(faulted_row))
        fail($sformatf("%s: BIN_COUNT moved by %0d", what, bins_after - bins_before));
    end
  endtask

  task automatic test_fault_edges();
    int base_delay, points;
    if (!$value$plusargs("lag_sweep_base=%d", base_delay)) base_delay = 1300;
    if (!$value$plusargs("lag_sweep_points=%d", points)) points = 20;
    load_case("fault_edges", '0);
    write_register(REG_CONTROL, control_value(0));
    for (int slice = 0; slice < EDGE_DECODER_START; slice++)
      run_edge_slice(slice, -1, 0, $sformatf("slice %0d", slice));

    // Decoder start with the first word at once and once the contexts are ready
    for (int slice = EDGE_DECODER_START; slice < EDGE_READER; slice++) begin
      int row = slice_rows(slice) - 1;
      run_edge_slice(slice, row, 0, $sformatf("slice %0d, word at once", slice));
      run_edge_slice(slice, row, 150 + 500 * row, $sformatf("slice %0d, word %0d cycles late", slice, 150 + 500 * row));
    end

    sweep_one_ctu_row(base_delay, points);

    // End flags after a skipped and a merged CU, then the INTRA record
    for (int slice = EDGE_INTER_END; slice < slice_count; slice++)
      run_edge_slice(slice, -1, 0, $sformatf("slice %0d", slice));
  endtask

  // MAIN
  initial begin
    real watchdog_us;
    logic [39:0] shift;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    // A few times the longest run seen for each test, so that a hang ends quickly
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = test_name == "workload" ? 600.0 : test_name == "ctb_sizes" ? 400.0 : 200.0;
    case_name = "";
    u_memory.seed(seed);

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
        finish_bench();
      end
    join_none

    bring_up();
    case (test_name)
      "workload": test_workload("workload");
      "handoff": begin
        test_handoff();
      end
      "contention": begin
        u_memory.set_traffic(90, 90, 90, 90, 90);
        u_memory.set_latency(4, 24, 2, 12);
        test_plain("contention", '0);
        u_memory.set_traffic(100, 100, 100, 100, 100);
        u_memory.set_latency(4, 4, 2, 2);
        test_queue_depth();
      end
      "ctb_sizes": begin
        reserved_config = 1;
        u_memory.set_traffic(75, 75, 75, 75, 75);
        u_memory.set_latency(4, 40, 2, 20);
        test_plain("ctb_sizes", 40'hF50);
        for (int shift = 1; shift < 4; shift++) test_moved(shift);
      end
      "narrow": begin
        u_memory.set_traffic(75, 75, 75, 75, 75);
        u_memory.set_latency(4, 40, 2, 20);
        test_plain("narrow", 40'h1_2A0);
      end
      "wide_row": begin
        u_memory.set_traffic(85, 85, 85, 85, 85);
        u_memory.set_latency(4, 40, 2, 20);
        test_plain("wide_row", '0);
      end
      "stream_faults": begin
        u_memory.set_traffic(80, 80, 80, 80, 80);
        u_memory.set_latency(4, 30, 2, 20);
        test_plain("stream_faults", '0);
        u_memory.set_traffic(100, 100, 100, 100, 100);
        u_memory.set_latency(4, 4, 2, 2);
        test_fault_edges();
      end
      "registers": test_registers();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "axi_stress": test_axi_stress();
      "alone": begin
        u_memory.set_latency(1, 2, 1, 2);
        if ($value$plusargs("case=%s", case_name)) test_alone(case_name);
        else fail("run alone names no case (+case=NAME)");
      end
      "slow_writes": begin
        u_memory.set_traffic(60, 60, 50, 20, 60);
        u_memory.set_latency(8, 64, 4, 32);
        if ($value$plusargs("case=%s", case_name)) test_plain(case_name, 40'h7F0);
        else test_plain("handoff", 40'h7F0);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
