module spi_slave (
  input             clk_sck,
  input             rst_sck_n,
  input             test_mode,
  input             scan_en,
  input             spi_cs_n,
  input             spi_mosi,
  output reg        spi_miso,
  output reg        rd_toggle,
  output reg        wr_toggle,
  output reg [6:0]  addr,
  output reg [31:0] wr_data,
  input      [31:0] rd_data
);

  wire gclk;
  reg  [5:0]  bit_count;
  reg  [31:0] shift;
  reg         is_read;

  // the clock runs only while selected
  clock_gate u_gate (
    .clk     (clk_sck),
    .en      (~spi_cs_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // sck stops between transfers, which is why spi_cs_n clears the transfer state instead of a synchronized reset
  // scan shift bypasses that clear
  wire clear_n = rst_sck_n & (test_mode | ~spi_cs_n);

  // bit counter and shift register
  always @(posedge gclk or negedge clear_n) begin
    if (!clear_n) begin
      bit_count <= 6'd0;
      shift <= 32'd0;
      is_read <= 1'b0;
    end else begin
      shift <= {shift[30:0], spi_mosi};
      if (bit_count != 6'd48) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count == 6'd7) begin
        is_read <= shift[6];
      end
    end
  end

  // command and write word, held for the core after spi_cs_n rises
  // they load on the falling edge after the last bit, so spi_mosi meets only shift[0]
  // no rising edge may follow the last bit, and spi_cs_n may rise just after this edge, so its clear
  // of shift and bit_count is a hold path into these flops
  always @(negedge gclk or negedge rst_sck_n) begin
    if (!rst_sck_n) begin
      rd_toggle <= 1'b0;
      wr_toggle <= 1'b0;
      addr <= 7'd0;
      wr_data <= 32'd0;
    end else begin
      if (bit_count == 6'd8) begin
        addr <= shift[6:0];
        if (shift[7]) begin
          rd_toggle <= ~rd_toggle;
        end
      end
      if (bit_count == 6'd40 && !is_read) begin
        wr_data <= shift;
        wr_toggle <= ~wr_toggle;
      end
    end
  end

  // read data, launched on the falling edge
  wire [4:0] data_bit = 5'd15 - bit_count[4:0];
  wire       data_phase = is_read && bit_count >= 6'd16 && bit_count != 6'd48;

  always @(negedge gclk or negedge clear_n) begin
    if (!clear_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= data_phase & rd_data[data_bit];
    end
  end

endmodule
