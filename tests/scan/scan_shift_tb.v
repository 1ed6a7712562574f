`timescale 1ns/10ps

module scan_shift_tb;

  localparam CHAINS = 12;
  localparam MAX_BITS = 4096;
  localparam HALF_PERIOD = 25.0;

  reg core_clk = 1'b0;
  reg [5:0] rx_i_data = 6'd0;
  reg [5:0] rx_q_data = 6'd0;
  wire [5:0] tx_a_data;
  wire [5:0] tx_b_data;
  wire tx_a_valid;
  wire tx_b_sob;
  wire tx_clk;
  wire spi_miso;
  wire irq;

  pamir_chip u_chip (
    .core_clk   (core_clk),
    .rst_n      (1'b1),
    .spi_sck    (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .rx_clk     (1'b0),
    .rx_i_valid (1'b0),
    .rx_i_data  (rx_i_data),
    .rx_q_sob   (1'b0),
    .rx_q_data  (rx_q_data),
    .tx_a_valid (tx_a_valid),
    .tx_a_data  (tx_a_data),
    .tx_clk     (tx_clk),
    .tx_b_sob   (tx_b_sob),
    .tx_b_data  (tx_b_data),
    .dec_data   (4'd0),
    .dec_valid  (1'b0),
    .dclk       (1'b0),
    .dec_last   (1'b0)
  );

  // core_clk at 20 MHz
  always #(HALF_PERIOD) core_clk = ~core_clk;

  integer lengths [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  reg [MAX_BITS-1:0] pattern [0:CHAINS-1];
  reg [CHAINS-1:0] scan_out;
  integer length;
  integer longest;
  integer bits;
  integer cycle;
  integer chain;
  integer seed;
  integer errors;
  integer index;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("FAIL no length given for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length;
      if (lengths[chain] > longest)
        longest = lengths[chain];
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    // pattern longer than any chain
    bits = longest + 256;
    if (bits + longest > MAX_BITS) begin
      $display("FAIL chains of %0d flops are longer than the bench holds", longest);
      $finish;
    end
    seed = 20;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (index = 0; index < MAX_BITS; index = index + 1)
        pattern[chain][index] = $random(seed);

    // Inputs change and outputs are read at the falling edge, so the bit
    // read at cycle n is the one driven at cycle n minus the chain length.
    for (cycle = 0; cycle < bits + longest; cycle = cycle + 1) begin
      @(negedge core_clk);
      scan_out = {tx_b_data, tx_a_data};
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        index = cycle - lengths[chain];
        if (index >= 0 && index < bits) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== pattern[chain][index]) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: first mismatch at bit %0d, read %b", chain, index, scan_out[chain]);
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
      for (chain = 0; chain < 6; chain = chain + 1) begin
        rx_i_data[chain] = cycle < bits ? pattern[chain][cycle] : 1'b0;
        rx_q_data[chain] = cycle < bits ? pattern[chain + 6][cycle] : 1'b0;
      end
    end

    errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %2d: length %0d, bits checked %0d, mismatches %0d",
               chain, lengths[chain], checked[chain], mismatches[chain]);
      if (checked[chain] != bits)
        errors = errors + 1;
      errors = errors + mismatches[chain];
    end
    if (errors == 0)
      $display("PASS scan shift through %0d chains", CHAINS);
    else
      $display("FAIL scan shift: %0d errors", errors);
    $finish;
  end

endmodule
