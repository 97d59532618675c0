`timescale 1ns / 1ps

module eisack_spi_host (
  input  logic clk,
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  localparam real HALF_PERIOD = 50.0;  // 10 MHz

  longint cycle = 0;
  longint issue_cycle = 0;       // clk cycle of the rising edge that issued the last access
  longint first_edge_cycle = 0;
  int miso_errors = 0;
  bit busy = 0;
  real lead_ns = 0.0;            // extra delay before the next frame starts

  initial begin
    spi_sclk = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // SLOW CLOCK IN A FRAME
  // With stretch set, the bench slows clk inside a frame away from its access, which saves simulated cycles.
  // clk is back at its full rate by the request edge and stays there for 60 cycles after it, so every access
  // completes as it would at the full rate. An access that must land in a given cycle sets timed, which keeps
  // clk at its full rate from the start of its frame to the request edge.
  bit stretch = 0;
  bit timed = 0;
  bit slow = 0;
  bit access_near = 0;
  longint fast_until = 0;

  always @(posedge clk) slow <= stretch && !timed && !spi_cs_n && !access_near && cycle >= fast_until;

  // Miso is low whenever no read data is shifted.
  int deselected = 0;
  bit check_idle = 0;

  always @(posedge clk) begin
    deselected <= spi_cs_n ? deselected + 1 : 0;
    if (check_idle && deselected > 4 && spi_miso !== 1'b0) miso_errors++;
  end

  task automatic acquire();
    while (busy) @(posedge clk);
    busy = 1;
  endtask

  // One frame of up to 64 rising edges. A read frame returns bits 33 to 64.
  task automatic frame(input bit [7:0] command, input bit [15:0] address, input bit [31:0] data,
                       input int edges, input bit read_frame, output bit [31:0] received);
    bit [63:0] sent;
    sent = {command, address, data, 8'h00};
    received = 0;
    if (lead_ns > 0.0) #(lead_ns);
    spi_cs_n = 0;
    for (int i = 0; i < edges; i++) begin
      if ((read_frame && i == 20) || (!read_frame && i == 52)) access_near = 1;
      spi_mosi = sent[63 - i];
      #(HALF_PERIOD);
      spi_sclk = 1;
      if (i == 0) first_edge_cycle = cycle;
      if ((read_frame && i == 23) || (!read_frame && i == 55)) begin
        issue_cycle = cycle;
        fast_until = cycle + 60;
        access_near = 0;
        timed = 0;
      end
      if (i >= 32 && read_frame) begin
        if (i < 64) received = {received[30:0], spi_miso};
      end else if (spi_miso !== 1'b0) miso_errors++;
      #(HALF_PERIOD);
      spi_sclk = 0;
    end
    #(HALF_PERIOD / 2);
    spi_cs_n = 1;
    spi_mosi = 0;
    access_near = 0;
    #(2 * HALF_PERIOD);
  endtask

  task automatic write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    acquire();
    frame(8'h02, address, data, 56, 0, unused);
    busy = 0;
  endtask

  task automatic read(input bit [15:0] address, output bit [31:0] data);
    acquire();
    frame(8'h03, address, 32'h0, 64, 1, data);
    busy = 0;
  endtask

  // A frame cut short by spi_cs_n, or with another command byte.
  task automatic partial(input bit [7:0] command, input bit [15:0] address, input bit [31:0] data,
                         input int edges, output bit [31:0] received);
    acquire();
    frame(command, address, data, edges, command == 8'h03, received);
    busy = 0;
  endtask

endmodule
