`timescale 1ns/1ps
// AXI4 slave memory with protocol checks, one read port and one write port.
module axi_memory #(
  parameter int WORDS_LOG2  = 20,
  parameter int READ_DEPTH  = 8,
  parameter int WRITE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam int          WORDS        = 1 << WORDS_LOG2;
  localparam logic [39:0] MEMORY_BYTES = 40'(WORDS) * 40'd16;
  localparam logic [1:0]  OKAY         = 2'b00;

  // STORAGE
  logic [127:0] mem     [WORDS];
  logic [15:0]  allowed [WORDS];   // byte lanes of the expected output regions
  logic [15:0]  written [WORDS];   // byte lanes written since the last clear
  logic [39:0]  open_base [$];     // regions whose final half beat may lie anywhere
  logic [39:0]  open_limit [$];
  bit           half_beat [int];   // words written with WSTRB 0x00FF since the last clear

  // SETTINGS
  int unsigned ar_ready_pct, r_valid_pct, aw_ready_pct, w_ready_pct, b_valid_pct;
  int unsigned read_latency_min, read_latency_max;
  int unsigned write_latency_min, write_latency_max;
  logic [39:0] read_error_base, read_error_limit;
  logic [39:0] read_hold_base, read_hold_limit;   // R beats held back while set
  logic [39:0] write_error_base, write_error_limit;
  logic [1:0]  read_error_resp, write_error_resp;
  bit          strict_strobes;     // 0x00FF only on the final half beat of a region
  logic [31:0] random_state;

  // STATISTICS
  int     errors;
  longint cycle;
  longint released_cycles;
  longint last_response_cycle;
  longint written_bytes;
  int     ar_count, aw_count, r_count, w_count, b_count;
  int     read_beats_owed, write_beats_owed, responses_owed;
  bit     write_in_burst;

  typedef struct {
    logic [39:0] address;
    int          beats;
    int          done;
    longint      due;
    logic [1:0]  resp;
  } burst_t;

  burst_t read_queue[$];
  burst_t write_queue[$];
  burst_t response_queue[$];

  logic         arready_q, rvalid_q, rlast_q, awready_q, wready_q, bvalid_q;
  logic [127:0] rdata_q;
  logic [1:0]   rresp_q, bresp_q;
  bit           reset_caught;   // ARESETn fell since the last edge

  // A reset pulse that ends between two edges still clears the slave, as
  // asynchronous reset flops would.
  always @(negedge rst_n) reset_caught = 1;

  // Slave outputs drop with ARESETn at once, not at the next edge.
  assign arready = arready_q & rst_n;
  assign rvalid  = rvalid_q & rst_n;
  assign rdata   = rdata_q;
  assign rresp   = rresp_q;
  assign rlast   = rlast_q;
  assign rid     = 4'd0;
  assign awready = awready_q & rst_n;
  assign wready  = wready_q & rst_n;
  assign bvalid  = bvalid_q & rst_n;
  assign bresp   = bresp_q;
  assign bid     = 4'd0;

  initial begin
    errors = 0;
    cycle = 0;
    released_cycles = 0;
    last_response_cycle = 0;
    written_bytes = 0;
    ar_count = 0;
    aw_count = 0;
    r_count = 0;
    w_count = 0;
    b_count = 0;
    read_beats_owed = 0;
    write_beats_owed = 0;
    responses_owed = 0;
    write_in_burst = 0;
    reset_caught = 0;
    arready_q = 0;
    rvalid_q = 0;
    rlast_q = 0;
    rdata_q = '0;
    rresp_q = OKAY;
    awready_q = 0;
    wready_q = 0;
    bvalid_q = 0;
    bresp_q = OKAY;
    random_state = 32'h1234_5678;
    strict_strobes = 1;
    set_traffic(100, 100, 100, 100, 100);
    set_latency(4, 4, 2, 2);
    set_read_error(0, 0, 2'b10);
    set_read_hold(0, 0);
    set_write_error(0, 0, 2'b10);
  end

  // SETTINGS TASKS
  task automatic seed(input int unsigned value);
    random_state = (value == 0) ? 32'h9E37_79B9 : value ^ 32'h5A17_C3E1;
  endtask

  task automatic set_traffic(input int unsigned ar, r, aw, w, b);
    ar_ready_pct = ar;
    r_valid_pct  = r;
    aw_ready_pct = aw;
    w_ready_pct  = w;
    b_valid_pct  = b;
  endtask

  task automatic set_latency(input int unsigned read_min, read_max, write_min, write_max);
    read_latency_min  = read_min;
    read_latency_max  = read_max;
    write_latency_min = write_min;
    write_latency_max = write_max;
  endtask

  task automatic set_read_error(input logic [39:0] base, limit, input logic [1:0] resp);
    read_error_base  = base;
    read_error_limit = limit;
    read_error_resp  = resp;
  endtask

  task automatic set_read_hold(input logic [39:0] base, limit);
    read_hold_base  = base;
    read_hold_limit = limit;
  endtask

  task automatic set_write_error(input logic [39:0] base, limit, input logic [1:0] resp);
    write_error_base  = base;
    write_error_limit = limit;
    write_error_resp  = resp;
  endtask

  // CONTENT TASKS
  task automatic load(input string path);
    $readmemh(path, mem);
  endtask

  task automatic clear_regions();
    for (int i = 0; i < WORDS; i++) allowed[i] = '0;
    open_base.delete();
    open_limit.delete();
  endtask

  // A row whose records are left open may end on a half beat at any record.
  task automatic allow_open(input logic [39:0] base, input longint bytes);
    allow(base, bytes);
    open_base.push_back(base);
    open_limit.push_back(base + 40'(bytes));
  endtask

  task automatic allow(input logic [39:0] base, input longint bytes);
    for (longint offset = 0; offset < bytes; offset++) begin
      logic [39:0] address = base + 40'(offset);
      if (address >= MEMORY_BYTES) begin
        report($sformatf("output region at 0x%0h runs past the memory", base));
        return;
      end
      allowed[address[WORDS_LOG2+3:4]][address[3:0]] = 1'b1;
    end
  endtask

  task automatic clear_written();
    for (int i = 0; i < WORDS; i++) written[i] = '0;
    written_bytes = 0;
    half_beat.delete();
  endtask

  function automatic bit half_written(input logic [39:0] address);
    return half_beat.exists(int'(address[WORDS_LOG2+3:4]));
  endfunction

  function automatic bit in_open(input logic [39:0] address);
    foreach (open_base[i]) if (address >= open_base[i] && address < open_limit[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [63:0] qword(input logic [39:0] address);
    logic [127:0] word = mem[address[WORDS_LOG2+3:4]];
    return address[3] ? word[127:64] : word[63:0];
  endfunction

  function automatic bit qword_written(input logic [39:0] address);
    logic [15:0] lanes = written[address[WORDS_LOG2+3:4]];
    return address[3] ? &lanes[15:8] : &lanes[7:0];
  endfunction

  function automatic bit qword_touched(input logic [39:0] address);
    logic [15:0] lanes = written[address[WORDS_LOG2+3:4]];
    return address[3] ? |lanes[15:8] : |lanes[7:0];
  endfunction

  // Bursts starting in [base, limit) that still wait for their B handshake, counting an AW
  // not yet accepted. A burst never crosses a region's end, so its start address places it.
  function automatic int responses_owed_in(input logic [39:0] base, limit);
    int owed = 0;
    if (rst_n && awvalid && in_range(awaddr, base, limit)) owed++;
    foreach (write_queue[i]) if (in_range(write_queue[i].address, base, limit)) owed++;
    foreach (response_queue[i]) if (in_range(response_queue[i].address, base, limit)) owed++;
    return owed;
  endfunction

  // HELPERS
  task automatic report(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns axi_memory: %s", $realtime, message);
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int unsigned percent);
    if (percent >= 100) return 1'b1;
    return (next_random() % 100) < percent;
  endfunction

  function automatic int unsigned pick(input int unsigned low, high);
    if (high <= low) return low;
    return low + next_random() % (high - low + 1);
  endfunction

  function automatic bit in_range(input logic [39:0] address, base, limit);
    return address >= base && address < limit;
  endfunction

  task automatic check_burst(input string channel, input logic [3:0] id, input logic [39:0] address,
                             input logic [7:0] length, input logic [2:0] size, input logic [1:0] burst,
                             input logic [3:0] cache, input logic [2:0] prot);
    logic [39:0] last_byte = address + 40'(length) * 16 + 15;
    if (id != 0) report($sformatf("%sID %0d, expected 0", channel, id));
    if (size != 3'd4) report($sformatf("%sSIZE %0d at 0x%0h, expected 4", channel, size, address));
    if (burst != 2'b01) report($sformatf("%sBURST %0d at 0x%0h, expected INCR", channel, burst, address));
    if (cache != 4'b0011) report($sformatf("%sCACHE 0x%0h, expected 0x3", channel, cache));
    if (prot != 3'd0) report($sformatf("%sPROT %0d, expected 0", channel, prot));
    if (length > 8'd15) report($sformatf("%sLEN %0d at 0x%0h, more than 16 beats", channel, length, address));
    if (address[3:0] != 0) report($sformatf("%sADDR 0x%0h not 16-byte aligned", channel, address));
    if (address[39:12] != last_byte[39:12])
      report($sformatf("%s burst 0x%0h LEN %0d crosses a 4 KB boundary", channel, address, length));
    else if (address[39:8] != last_byte[39:8])
      report($sformatf("%s burst 0x%0h LEN %0d runs past a 256-byte boundary", channel, address, length));
    if (last_byte >= MEMORY_BYTES) report($sformatf("%s burst 0x%0h LEN %0d outside the memory", channel, address, length));
  endtask

  // HELD VALID TRACKING
  logic         ar_held, aw_held, w_held;
  logic [61:0]  ar_payload, aw_payload;
  logic [144:0] w_payload;

  initial begin
    ar_held = 0;
    aw_held = 0;
    w_held = 0;
  end

  // CHANNELS
  // Declarations here are static, so every one is assigned before use and none has an initializer.
  always @(posedge clk) begin
    logic         rvalid_next, bvalid_next;
    logic [61:0]  ar_now, aw_now;
    logic [144:0] w_now;
    logic [39:0]  address, last_byte;
    burst_t       entry;
    bit           last;
    int           index, outside, twice;

    cycle++;
    ar_now = {arid, araddr, arlen, arsize, arburst, arcache, arprot};
    aw_now = {awid, awaddr, awlen, awsize, awburst, awcache, awprot};
    w_now  = {wdata, wstrb, wlast};

    if (!rst_n || reset_caught) begin
      if (cycle > 2 && (arvalid || awvalid || wvalid))
        report($sformatf("VALID high while core_rst_n is low (AR %b AW %b W %b)", arvalid, awvalid, wvalid));
      reset_caught = 0;
      read_queue.delete();
      write_queue.delete();
      response_queue.delete();
      read_beats_owed  = 0;
      write_beats_owed = 0;
      responses_owed   = 0;
      write_in_burst   = 0;
      released_cycles  = 0;
      ar_held = 0;
      aw_held = 0;
      w_held  = 0;
      arready_q <= 0;
      rvalid_q  <= 0;
      awready_q <= 0;
      wready_q  <= 0;
      bvalid_q  <= 0;
    end else begin
      released_cycles++;

      // Source stays valid and stable until ready
      if (ar_held && (!arvalid || ar_now != ar_payload)) report("ARVALID dropped or AR changed before ARREADY");
      if (aw_held && (!awvalid || aw_now != aw_payload)) report("AWVALID dropped or AW changed before AWREADY");
      if (w_held && (!wvalid || w_now != w_payload)) report("WVALID dropped or W changed before WREADY");
      ar_held = arvalid && !arready_q;
      aw_held = awvalid && !awready_q;
      w_held  = wvalid && !wready_q;
      ar_payload = ar_now;
      aw_payload = aw_now;
      w_payload  = w_now;

      if (released_cycles > 4 && !bready) report("BREADY low outside reset");

      // Read address
      if (arvalid && arready_q) begin
        check_burst("AR", arid, araddr, arlen, arsize, arburst, arcache, arprot);
        entry.address = araddr;
        entry.beats   = int'(arlen) + 1;
        entry.done    = 0;
        entry.due     = cycle + longint'(pick(read_latency_min, read_latency_max));
        entry.resp    = OKAY;
        read_queue.push_back(entry);
        read_beats_owed += entry.beats;
        ar_count++;
      end
      arready_q <= (read_queue.size() < READ_DEPTH) && chance(ar_ready_pct);

      // Read data
      rvalid_next = rvalid_q;
      if (rvalid_q && rready) begin
        rvalid_next = 0;
        r_count++;
        read_beats_owed--;
        read_queue[0].done = read_queue[0].done + 1;
        if (read_queue[0].done == read_queue[0].beats) void'(read_queue.pop_front());
      end
      if (read_queue.size() > 0) address = read_queue[0].address + 40'(read_queue[0].done) * 16;
      if (!rvalid_next && read_queue.size() > 0 && read_queue[0].due <= cycle
          && !in_range(address, read_hold_base, read_hold_limit) && chance(r_valid_pct)) begin
        rvalid_next = 1;
        rlast_q <= read_queue[0].done == read_queue[0].beats - 1;
        if (address < MEMORY_BYTES) begin
          rdata_q <= mem[address[WORDS_LOG2+3:4]];
          if (allowed[address[WORDS_LOG2+3:4]] != 0) report($sformatf("read of output region at 0x%0h", address));
        end else begin
          rdata_q <= '0;
        end
        rresp_q <= in_range(address, read_error_base, read_error_limit) ? read_error_resp : OKAY;
      end
      rvalid_q <= rvalid_next;

      // Write address
      if (awvalid && awready_q) begin
        last_byte = awaddr + 40'(awlen) * 16 + 15;
        check_burst("AW", awid, awaddr, awlen, awsize, awburst, awcache, awprot);
        entry.address = awaddr;
        entry.beats   = int'(awlen) + 1;
        entry.done    = 0;
        entry.due     = 0;
        entry.resp    = (awaddr < write_error_limit && last_byte >= write_error_base) ? write_error_resp : OKAY;
        write_queue.push_back(entry);
        write_beats_owed += entry.beats;
        responses_owed++;
        aw_count++;
        if (write_queue.size() > 3)
          report($sformatf("%0d AW bursts waiting for W data, more than two ahead", write_queue.size()));
      end
      awready_q <= (write_queue.size() < WRITE_DEPTH) && chance(aw_ready_pct);

      // Write data
      if (wvalid && wready_q) begin
        address = write_queue[0].address + 40'(write_queue[0].done) * 16;
        last    = write_queue[0].done == write_queue[0].beats - 1;
        outside = 0;
        twice   = 0;
        if (wlast != last)
          report($sformatf("WLAST %b on beat %0d of a %0d-beat burst at 0x%0h", wlast, write_queue[0].done,
                           write_queue[0].beats, write_queue[0].address));
        if (address < MEMORY_BYTES) begin
          index = int'(address[WORDS_LOG2+3:4]);
          if (wstrb == 16'h00FF) begin
            half_beat[index] = 1'b1;
            if (strict_strobes && allowed[index] != 16'h00FF && !in_open(address))
              report($sformatf("WSTRB 0x00FF at 0x%0h, not a row's final odd record", address));
          end else if (wstrb != 16'hFFFF) begin
            report($sformatf("WSTRB 0x%04h at 0x%0h", wstrb, address));
          end
          for (int lane = 0; lane < 16; lane++) begin
            if (wstrb[lane]) begin
              if (!allowed[index][lane]) outside++;
              else if (written[index][lane]) twice++;
              mem[index][8*lane +: 8] = wdata[8*lane +: 8];
              written[index][lane] = 1'b1;
              written_bytes++;
            end
          end
          if (outside != 0) report($sformatf("write of %0d bytes outside the output regions at 0x%0h", outside, address));
          if (twice != 0) report($sformatf("%0d bytes at 0x%0h written twice", twice, address));
        end
        w_count++;
        write_beats_owed--;
        write_queue[0].done = write_queue[0].done + 1;
        write_in_burst = !last;
        if (last) begin
          entry = write_queue.pop_front();
          entry.due = cycle + longint'(pick(write_latency_min, write_latency_max));
          response_queue.push_back(entry);
        end
      end
      wready_q <= (write_queue.size() > 0) && chance(w_ready_pct);

      // Write response
      bvalid_next = bvalid_q;
      if (bvalid_q && bready) begin
        bvalid_next = 0;
        b_count++;
        responses_owed--;
        last_response_cycle = cycle;
        void'(response_queue.pop_front());
      end
      if (!bvalid_next && response_queue.size() > 0 && response_queue[0].due <= cycle && chance(b_valid_pct)) begin
        bvalid_next = 1;
        bresp_q <= response_queue[0].resp;
      end
      bvalid_q <= bvalid_next;
    end
  end

endmodule
