`timescale 1ns/1ps
// AHB-Lite master issuing single transfers for the array testbench.
module ahb_host #(
  parameter int  WAIT_LIMIT = 4000,
  parameter real DRIVE_NS   = 0.2
) (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int errors;
  int transfers;
  bit active;          // an address or data phase is on the bus
  bit was_active;
  int edges;

  initial begin
    errors = 0;
    transfers = 0;
    active = 0;
    was_active = 0;
    edges = 0;
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns ahb_host: %s", $realtime, message);
  endtask

  // IDLE RESPONSE
  // An idle bus, reset included, must see HREADYOUT high and OKAY. The check skips the edge after a
  // transfer because the task may clear active before or after this block runs at that edge.
  always @(posedge hclk) begin
    edges++;
    if (edges > 2 && !active && !was_active && (!hreadyout || hresp))
      report($sformatf("HREADYOUT %b HRESP %b on an idle bus", hreadyout, hresp));
    was_active = active;
  end

  // TRANSFERS
  // Outputs change DRIVE_NS after a rising edge and inputs are read at the edge. Verilator lets a
  // nonblocking drive from a task reach flops on the very edge that resumed the task, so a drive
  // at the edge itself would be sampled a cycle early.
  // transfer_now must be called in the cycle that starts with the address phase.
  task automatic transfer_now(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] data, output logic [31:0] rdata, output bit error,
                              output int waits);
    int cycles = 0;
    active = 1;
    transfers++;
    #(DRIVE_NS);
    hsel   = 1;
    haddr  = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize  = size;

    do begin
      @(posedge hclk);
      cycles++;
    end while (!hreadyout && cycles < WAIT_LIMIT);
    #(DRIVE_NS);
    hsel   = 0;
    htrans = IDLE;
    hwrite = 0;
    hwdata = data;

    error = 0;
    waits = 0;
    rdata = '0;
    forever begin
      @(posedge hclk);
      if (hresp) begin
        if (hreadyout) report($sformatf("ERROR response at 0x%03h without its first cycle", address));
        else begin
          @(posedge hclk);
          if (!(hresp && hreadyout)) report($sformatf("ERROR response at 0x%03h not completed in its second cycle", address));
        end
        error = 1;
        break;
      end
      if (hreadyout) begin
        rdata = hrdata;
        break;
      end
      waits++;
      if (waits >= WAIT_LIMIT) begin
        report($sformatf("transfer at 0x%03h still waiting after %0d cycles", address, waits));
        break;
      end
    end
    active = 0;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] rdata, output bit error,
                          output int waits);
    @(posedge hclk);
    transfer_now(write, address, size, data, rdata, error, waits);
  endtask

endmodule
