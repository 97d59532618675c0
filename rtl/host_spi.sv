// SPI mode 0 slave that turns frames into register requests for the core clock domain.
module host_spi (
  input  logic        spi_clock,
  input  logic        spi_reset_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic [31:0] read_data,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  logic        frame_reset_n;
  logic [6:0]  bit_count;
  logic        command_write;
  logic        command_read;
  logic [7:0]  command_byte;
  logic        issue;
  logic [31:0] shift_in;
  logic [31:0] shift_out;

  // FRAME RESET
  // The select holds the bit counter, the command and the output register in reset between frames.
  // The request toggle, the request fields and the input shift register stay outside it, so a frame
  // is never issued twice and its fields stay stable until the next frame.
  // In test mode the chip reset alone drives these flops, so that the scan chains through them shift
  // whatever level spi_cs_n has.
  assign frame_reset_n = test_mode ? spi_reset_n : spi_reset_n & !spi_cs_n;

  // BIT COUNTER
  always_ff @(posedge spi_clock or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      bit_count <= '0;
    end else if (!bit_count[6]) begin
      bit_count <= bit_count + 7'd1;
    end
  end

  // COMMAND
  assign command_byte = {shift_in[6:0], spi_mosi};

  always_ff @(posedge spi_clock or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      command_write <= 1'b0;
      command_read <= 1'b0;
    end else if (bit_count == 7'd7) begin
      command_write <= command_byte == COMMAND_WRITE;
      command_read <= command_byte == COMMAND_READ;
    end
  end

  // INPUT SHIFT REGISTER
  // It stops after the 56th bit, so it holds the write data until the next frame begins.
  always_ff @(posedge spi_clock or negedge spi_reset_n) begin
    if (!spi_reset_n) begin
      shift_in <= '0;
    end else if (bit_count < 7'd56) begin
      shift_in <= {shift_in[30:0], spi_mosi};
    end
  end

  assign request_write_data = shift_in;

  // ADDRESS
  always_ff @(posedge spi_clock or negedge spi_reset_n) begin
    if (!spi_reset_n) begin
      request_address <= '0;
    end else if (bit_count == 7'd23) begin
      request_address <= {shift_in[14:0], spi_mosi};
    end
  end

  // REQUEST TOGGLE
  assign issue = (bit_count == 7'd23 && command_read) || (bit_count == 7'd55 && command_write);

  always_ff @(posedge spi_clock or negedge spi_reset_n) begin
    if (!spi_reset_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
    end else if (issue) begin
      request_toggle <= !request_toggle;
      request_write <= command_write;
    end
  end

  // OUTPUT SHIFT REGISTER
  // The read data register of the core domain has been stable since the access completed, well
  // inside the dummy byte, so it is sampled here without a synchronizer.
  always_ff @(negedge spi_clock or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      shift_out <= '0;
    end else if (bit_count == 7'd32 && command_read) begin
      shift_out <= read_data;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[31];

endmodule
