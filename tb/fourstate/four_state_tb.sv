`timescale 1ns/1ps
// Four-state bench of the array: both resets, one small slice and register traffic, with every control output checked for X and Z.
module four_state_tb;

  localparam real CORE_PERIOD   = 1.111;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real DRIVE_NS      = 0.2;
  localparam integer RESET_EDGES = 4;        // edges in reset before outputs are judged
  localparam integer MEMORY_WORDS = 524288;  // 8 MB of 16-byte words, the case's input region
  localparam integer SLICE_LIMIT = 40000;    // fabric cycles for the slice to finish
  localparam integer REPORT_LIMIT = 20;

  // REGISTERS
  localparam [11:0] REG_ID            = 12'h000;
  localparam [11:0] REG_CONTROL       = 12'h004;
  localparam [11:0] REG_STATUS        = 12'h008;
  localparam [11:0] REG_IRQ_STATUS    = 12'h00C;
  localparam [11:0] REG_ENTRY_BASE_LO = 12'h010;
  localparam [11:0] REG_BIN_COUNT     = 12'h040;
  localparam [11:0] REG_BUSY_CYCLES   = 12'h044;
  localparam [31:0] CONTROL_START     = 32'h0000_0001;
  localparam [31:0] CONTROL_IRQ_BOTH  = 32'h0000_000C;

  // DUT PORTS
  reg          core_clk;
  reg          fabric_clk;
  reg          core_rst_n;
  reg          scan_en;
  reg          test_mode;
  reg  [20:0]  scan_in;
  wire [20:0]  scan_out;

  wire [3:0]   axi_rd_arid;
  wire [39:0]  axi_rd_araddr;
  wire [7:0]   axi_rd_arlen;
  wire [2:0]   axi_rd_arsize;
  wire [1:0]   axi_rd_arburst;
  wire [3:0]   axi_rd_arcache;
  wire [2:0]   axi_rd_arprot;
  wire         axi_rd_arvalid;
  reg          axi_rd_arready;
  reg  [3:0]   axi_rd_rid;
  reg  [127:0] axi_rd_rdata;
  reg  [1:0]   axi_rd_rresp;
  reg          axi_rd_rlast;
  reg          axi_rd_rvalid;
  wire         axi_rd_rready;

  wire [3:0]   axi_wr_awid;
  wire [39:0]  axi_wr_awaddr;
  wire [7:0]   axi_wr_awlen;
  wire [2:0]   axi_wr_awsize;
  wire [1:0]   axi_wr_awburst;
  wire [3:0]   axi_wr_awcache;
  wire [2:0]   axi_wr_awprot;
  wire         axi_wr_awvalid;
  reg          axi_wr_awready;
  wire [127:0] axi_wr_wdata;
  wire [15:0]  axi_wr_wstrb;
  wire         axi_wr_wlast;
  wire         axi_wr_wvalid;
  reg          axi_wr_wready;
  reg  [3:0]   axi_wr_bid;
  reg  [1:0]   axi_wr_bresp;
  reg          axi_wr_bvalid;
  wire         axi_wr_bready;

  reg          ahb_hresetn;
  reg          ahb_hsel;
  reg  [11:0]  ahb_haddr;
  reg  [1:0]   ahb_htrans;
  reg          ahb_hwrite;
  reg  [2:0]   ahb_hsize;
  reg  [31:0]  ahb_hwdata;
  wire         ahb_hready;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         ahb_irq;

  reg  [511:0] ref_in_data;
  reg          ref_in_valid;
  reg  [7:0]   ref_in_tag;
  wire [511:0] ref_out_data;
  wire         ref_out_valid;
  wire [7:0]   ref_out_tag;

  assign ahb_hready = ahb_hreadyout;

  cabac_array dut (.*);

  // CLOCKS
  // The fabric clock starts 0.377 ns late so that the two clocks never share an edge.
  initial begin
    core_clk = 0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 0;
    #0.377;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // UNKNOWN CHECKS
  // Core outputs are judged once core_rst_n has been low for RESET_EDGES core edges, and the
  // AHB outputs once ahb_hresetn has been low for RESET_EDGES fabric edges. Checks stay on
  // through every later reset. A data field is judged only while its VALID is high.
  integer failures;
  integer unknowns;
  integer core_checked;
  integer fabric_checked;
  integer core_reset_edges;
  integer fabric_reset_edges;
  reg     core_judged;
  reg     fabric_judged;
  reg     read_data_phase;

  initial begin
    failures = 0;
    unknowns = 0;
    core_checked = 0;
    fabric_checked = 0;
    core_reset_edges = 0;
    fabric_reset_edges = 0;
    core_judged = 0;
    fabric_judged = 0;
    read_data_phase = 0;
  end

  task fail(input [8*96-1:0] message);
    begin
      failures = failures + 1;
      if (failures <= REPORT_LIMIT) $display("ERROR %0.3f ns: %0s", $realtime, message);
    end
  endtask

  task unknown(input [8*32-1:0] port, input [1023:0] value);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= REPORT_LIMIT)
        $display("UNKNOWN %0.3f ns: %0s = %0h", $realtime, port, value[127:0]);
    end
  endtask

  function known(input [1023:0] value);
    known = (^value) !== 1'bx;
  endfunction

  integer byte_index;
  reg [127:0] strobed_data;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && core_reset_edges < RESET_EDGES) core_reset_edges = core_reset_edges + 1;
    if (core_reset_edges >= RESET_EDGES) core_judged = 1;
    if (core_judged) begin
      core_checked = core_checked + 1;
      if (!known(scan_out)) unknown("scan_out", scan_out);
      if (!known(axi_rd_arvalid)) unknown("axi_rd_arvalid", axi_rd_arvalid);
      if (!known(axi_rd_rready)) unknown("axi_rd_rready", axi_rd_rready);
      if (!known(axi_wr_awvalid)) unknown("axi_wr_awvalid", axi_wr_awvalid);
      if (!known(axi_wr_wvalid)) unknown("axi_wr_wvalid", axi_wr_wvalid);
      if (!known(axi_wr_bready)) unknown("axi_wr_bready", axi_wr_bready);
      if (!known(ref_out_valid)) unknown("ref_out_valid", ref_out_valid);

      if (axi_rd_arvalid === 1'b1) begin
        if (!known(axi_rd_arid)) unknown("axi_rd_arid", axi_rd_arid);
        if (!known(axi_rd_araddr)) unknown("axi_rd_araddr", axi_rd_araddr);
        if (!known(axi_rd_arlen)) unknown("axi_rd_arlen", axi_rd_arlen);
        if (!known(axi_rd_arsize)) unknown("axi_rd_arsize", axi_rd_arsize);
        if (!known(axi_rd_arburst)) unknown("axi_rd_arburst", axi_rd_arburst);
        if (!known(axi_rd_arcache)) unknown("axi_rd_arcache", axi_rd_arcache);
        if (!known(axi_rd_arprot)) unknown("axi_rd_arprot", axi_rd_arprot);
      end
      if (axi_wr_awvalid === 1'b1) begin
        if (!known(axi_wr_awid)) unknown("axi_wr_awid", axi_wr_awid);
        if (!known(axi_wr_awaddr)) unknown("axi_wr_awaddr", axi_wr_awaddr);
        if (!known(axi_wr_awlen)) unknown("axi_wr_awlen", axi_wr_awlen);
        if (!known(axi_wr_awsize)) unknown("axi_wr_awsize", axi_wr_awsize);
        if (!known(axi_wr_awburst)) unknown("axi_wr_awburst", axi_wr_awburst);
        if (!known(axi_wr_awcache)) unknown("axi_wr_awcache", axi_wr_awcache);
        if (!known(axi_wr_awprot)) unknown("axi_wr_awprot", axi_wr_awprot);
      end

      // Write data is judged in the bytes that its strobes enable.
      if (axi_wr_wvalid === 1'b1) begin
        if (!known(axi_wr_wlast)) unknown("axi_wr_wlast", axi_wr_wlast);
        if (!known(axi_wr_wstrb)) unknown("axi_wr_wstrb", axi_wr_wstrb);
        strobed_data = 128'd0;
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1)
          if (axi_wr_wstrb[byte_index] !== 1'b0) strobed_data[8*byte_index +: 8] = axi_wr_wdata[8*byte_index +: 8];
        if (!known(strobed_data)) unknown("axi_wr_wdata", axi_wr_wdata);
      end
      if (ref_out_valid === 1'b1) begin
        if (!known(ref_out_tag)) unknown("ref_out_tag", ref_out_tag);
        if (!known(ref_out_data)) unknown("ref_out_data", ref_out_data);
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (ahb_hresetn === 1'b0 && fabric_reset_edges < RESET_EDGES) fabric_reset_edges = fabric_reset_edges + 1;
    if (fabric_reset_edges >= RESET_EDGES) fabric_judged = 1;
    if (fabric_judged) begin
      fabric_checked = fabric_checked + 1;
      if (!known(ahb_hreadyout)) unknown("ahb_hreadyout", ahb_hreadyout);
      if (!known(ahb_hresp)) unknown("ahb_hresp", ahb_hresp);
      if (!known(ahb_irq)) unknown("ahb_irq", ahb_irq);
      if (read_data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && !known(ahb_hrdata))
        unknown("ahb_hrdata", ahb_hrdata);
    end
  end

  // PASS-THROUGH TRAFFIC
  always @(posedge core_clk) begin
    #(DRIVE_NS);
    ref_in_data  = {16{$random}};
    ref_in_valid = $random;
    ref_in_tag   = $random;
  end

  // AXI READ SLAVE
  // One burst at a time, one beat a cycle, from the case's memory image. Unloaded words read as
  // zero, so that the bench itself brings no X into the design.
  reg  [127:0] memory [0:MEMORY_WORDS-1];
  reg  [39:0]  burst_address [0:7];
  reg  [7:0]   burst_length [0:7];
  integer      burst_head;
  integer      burst_tail;
  integer      burst_beat;
  integer      reads;
  reg          read_taken;
  reg          beat_taken;
  reg  [39:0]  beat_address;

  initial begin
    burst_head = 0;
    burst_tail = 0;
    burst_beat = 0;
    reads = 0;
  end

  always @(posedge core_clk) begin
    read_taken = axi_rd_arvalid === 1'b1 && axi_rd_arready;
    beat_taken = axi_rd_rvalid && axi_rd_rready === 1'b1;
    if (core_rst_n !== 1'b1) begin
      burst_head = 0;
      burst_tail = 0;
      burst_beat = 0;
    end else begin
      if (read_taken) begin
        if (!known(axi_rd_araddr) || !known(axi_rd_arlen)) fail("read burst with an unknown address or length");
        burst_address[burst_tail % 8] = axi_rd_araddr;
        burst_length[burst_tail % 8] = axi_rd_arlen;
        burst_tail = burst_tail + 1;
        reads = reads + 1;
      end
      if (beat_taken) begin
        if (axi_rd_rlast) begin
          burst_head = burst_head + 1;
          burst_beat = 0;
        end else begin
          burst_beat = burst_beat + 1;
        end
      end
    end
    #(DRIVE_NS);
    axi_rd_arready = core_rst_n && (burst_tail - burst_head < 8);
    axi_rd_rvalid  = core_rst_n && (burst_tail != burst_head);
    if (burst_tail != burst_head) begin
      beat_address = burst_address[burst_head % 8] + 16 * burst_beat;
      axi_rd_rdata = beat_address < 16 * MEMORY_WORDS ? memory[beat_address[39:4]] : 128'd0;
      axi_rd_rlast = burst_beat == burst_length[burst_head % 8];
    end else begin
      axi_rd_rdata = 128'd0;
      axi_rd_rlast = 1'b0;
    end
  end

  // AXI WRITE SLAVE
  // Addresses and data are always accepted. Each WLAST owes one OKAY response.
  integer responses_owed;
  integer writes;

  initial begin
    responses_owed = 0;
    writes = 0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      responses_owed = 0;
    end else begin
      if (axi_wr_awvalid === 1'b1 && axi_wr_awready) writes = writes + 1;
      if (axi_wr_bvalid && axi_wr_bready === 1'b1) responses_owed = responses_owed - 1;
      if (axi_wr_wvalid === 1'b1 && axi_wr_wready && axi_wr_wlast === 1'b1) responses_owed = responses_owed + 1;
    end
    #(DRIVE_NS);
    axi_wr_awready = core_rst_n;
    axi_wr_wready  = core_rst_n;
    axi_wr_bvalid  = core_rst_n && responses_owed > 0;
  end

  // AHB-LITE TRANSFERS
  // Single transfers, driven DRIVE_NS after a rising edge.
  reg [31:0] read_value;
  reg        response_error;
  integer    waits;

  task transfer(input write, input [11:0] address, input [2:0] size, input [31:0] data);
    begin
      @(posedge fabric_clk);
      #(DRIVE_NS);
      ahb_hsel   = 1;
      ahb_haddr  = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_hsize  = size;
      waits = 0;
      @(posedge fabric_clk);
      while (ahb_hreadyout !== 1'b1 && waits < 4000) begin
        waits = waits + 1;
        @(posedge fabric_clk);
      end
      if (waits >= 4000) begin
        fail("AHB address phase still waiting after 4000 cycles");
        finish_run;
      end
      #(DRIVE_NS);
      ahb_hsel   = 0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 0;
      ahb_hwdata = data;
      read_data_phase = !write;
      response_error = 0;
      read_value = 32'd0;
      waits = 0;
      @(posedge fabric_clk);
      while (ahb_hreadyout !== 1'b1 && ahb_hresp !== 1'b1 && waits < 4000) begin
        waits = waits + 1;
        @(posedge fabric_clk);
      end
      if (waits >= 4000) begin
        fail("AHB data phase still waiting after 4000 cycles");
        finish_run;
      end
      if (ahb_hresp === 1'b1) begin
        response_error = 1;
        @(posedge fabric_clk);
      end else begin
        read_value = ahb_hrdata;
      end
      #(DRIVE_NS);
      read_data_phase = 0;
    end
  endtask

  task finish_run;
    begin
      $display("SUMMARY core_edges=%0d fabric_edges=%0d unknown_samples=%0d errors=%0d",
               core_checked, fabric_checked, unknowns, failures);
      if (core_checked == 0 || fabric_checked == 0) fail("no edge was judged");
      if (unknowns == 0 && failures == 0) $display("FOUR-STATE PASS");
      else $display("FOUR-STATE FAIL");
      $finish;
    end
  endtask

  task write_register(input [11:0] address, input [31:0] data);
    begin
      transfer(1, address, 3'd2, data);
      if (response_error) fail("register write got ERROR");
    end
  endtask

  task read_register(input [11:0] address);
    begin
      transfer(0, address, 3'd2, 32'd0);
      if (response_error) fail("register read got ERROR");
    end
  endtask

  // Core-side registers give ERROR until the fabric side sees the core out of reset.
  task wait_core_ready;
    integer attempt;
    begin
      attempt = 0;
      response_error = 1;
      while (response_error && attempt < 200) begin
        transfer(0, REG_STATUS, 3'd2, 32'd0);
        attempt = attempt + 1;
      end
      if (response_error) fail("STATUS still gives ERROR long after the core reset was released");
    end
  endtask

  // RUN
  reg     [1023:0] case_folder;
  reg     [31:0]   slice_words [0:10];        // count, then the first slice
  integer          word;
  integer          cycle;
  realtime         start_time;

  initial begin
    scan_en = 0;
    test_mode = 0;
    scan_in = 21'd0;
    core_rst_n = 0;
    ahb_hresetn = 0;
    ahb_hsel = 0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'd0;
    ref_in_data = 512'd0;
    ref_in_valid = 0;
    ref_in_tag = 8'd0;
    axi_rd_arready = 0;
    axi_rd_rid = 4'd0;
    axi_rd_rdata = 128'd0;
    axi_rd_rresp = 2'b00;
    axi_rd_rlast = 0;
    axi_rd_rvalid = 0;
    axi_wr_awready = 0;
    axi_wr_wready = 0;
    axi_wr_bid = 4'd0;
    axi_wr_bresp = 2'b00;
    axi_wr_bvalid = 0;

    if (!$value$plusargs("case=%s", case_folder)) case_folder = "tests/cases/small";
    for (word = 0; word < MEMORY_WORDS; word = word + 1) memory[word] = 128'd0;
    $readmemh({case_folder, "/memory.hex"}, memory);
    for (word = 0; word < 11; word = word + 1) slice_words[word] = 32'hxxxxxxxx;
    $readmemh({case_folder, "/slices.hex"}, slice_words, 0, 10);
    if (slice_words[0] === 32'd0 || !known(slice_words[10])) fail("no slice in the case");

    // Both resets
    repeat (16) @(posedge core_clk);
    @(negedge fabric_clk);
    ahb_hresetn = 1;
    @(posedge core_clk);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1;
    wait_core_ready;

    // Registers and one slice
    read_register(REG_ID);
    if (read_value !== 32'hCABA0001) fail("ID register does not read 0xCABA0001");
    for (word = 0; word < 9; word = word + 1)
      write_register(REG_ENTRY_BASE_LO + 4 * word, slice_words[1 + word]);
    start_time = $realtime;
    write_register(REG_CONTROL, CONTROL_START | CONTROL_IRQ_BOTH);
    cycle = 0;
    while (ahb_irq !== 1'b1 && cycle < SLICE_LIMIT) begin
      @(posedge fabric_clk);
      cycle = cycle + 1;
    end
    if (ahb_irq !== 1'b1) fail("the slice raised no interrupt");
    $display("SLICE done after %0.1f ns, %0d read bursts, %0d write bursts", $realtime - start_time, reads, writes);
    read_register(REG_STATUS);
    $display("STATUS 0x%08h", read_value);
    read_register(REG_IRQ_STATUS);
    if (read_value !== (slice_words[10] == 0 ? 32'd1 : 32'd2))
      fail("IRQ_STATUS does not match the slice's expected error code");
    write_register(REG_IRQ_STATUS, read_value);
    read_register(REG_BIN_COUNT);
    read_register(REG_BUSY_CYCLES);
    transfer(0, REG_STATUS, 3'd0, 32'd0);

    // Core reset alone, then fabric reset alone
    @(posedge core_clk);
    #(CORE_PERIOD * 0.4);
    core_rst_n = 0;
    repeat (4) @(posedge fabric_clk);
    transfer(0, REG_STATUS, 3'd2, 32'd0);
    repeat (4) @(posedge core_clk);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1;
    wait_core_ready;
    @(negedge fabric_clk);
    ahb_hresetn = 0;
    repeat (6) @(posedge fabric_clk);
    @(negedge fabric_clk);
    ahb_hresetn = 1;
    read_register(REG_ID);
    repeat (50) @(posedge core_clk);

    finish_run;
  end

endmodule
