module replica_table (
  input              clk,
  input              rst_core_n,
  input              rst_dp_n,
  input              scan_en,

  // scheduler reads, data on rd_word three cycles later
  input              sched_rd,
  input      [5:0]   sched_index,
  output reg [63:0]  rd_word,

  // entry state changes from the scheduler
  input              start_en,
  input      [5:0]   start_index,
  input      [1:0]   start_slot,
  input              result_en,
  input      [5:0]   result_index,
  input              result_decoded,
  input              finish_en,
  input      [5:0]   finish_index,
  input              clear_holds,
  input              swap_clear,
  input              swap_block,
  input              dec_reset,

  output     [191:0] state_flat,
  output     [127:0] slot_flat,
  output     [63:0]  hold_flat,

  // host commands from spi_regs
  input      [2:0]   table_cmd,
  input      [5:0]   table_addr,
  input      [63:0]  table_word,
  output reg         table_rd_valid,
  output reg [2:0]   entry_state,
  output reg [1:0]   entry_slot,
  output reg         table_err
);

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] PENDING = 3'd1;
  localparam [2:0] SENT    = 3'd2;
  localparam [2:0] DECODED = 3'd3;
  localparam [2:0] DONE    = 3'd4;

  // host commands run as write, read, set valid
  reg        pend_write;
  reg        pend_read;
  reg        pend_valid;
  reg [1:0]  wait_count;
  reg        wait_read;
  reg        wait_valid;
  reg        host_idle;
  wire       host_busy = wait_read | wait_valid;
  wire       host_write = pend_write & host_idle & ~sched_rd;
  wire       host_read = ~pend_write & ~host_busy & (pend_read | (pend_valid & host_idle)) & ~sched_rd;
  wire       word_ready = host_busy && wait_count == 2'd0;
  wire       set_valid = word_ready & wait_valid & host_idle & (rd_word[1:0] != 2'd0);
  reg        host_set_valid;
  reg [5:0]  host_set_index;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pend_write <= 1'b0;
      pend_read <= 1'b0;
      pend_valid <= 1'b0;
      host_set_valid <= 1'b0;
      host_set_index <= 6'd0;
      wait_count <= 2'd0;
      wait_read <= 1'b0;
      wait_valid <= 1'b0;
      table_rd_valid <= 1'b0;
      table_err <= 1'b0;
    end else begin
      table_rd_valid <= 1'b0;
      table_err <= 1'b0;
      host_set_valid <= set_valid;
      host_set_index <= table_addr;

      if (table_cmd != 3'd0) begin
        pend_write <= table_cmd[0];
        pend_read <= table_cmd[1];
        pend_valid <= table_cmd[2];
      end else if (pend_write) begin
        if (!host_idle) begin
          pend_write <= 1'b0;
          table_err <= 1'b1;
        end else if (host_write) begin
          pend_write <= 1'b0;
        end
      end else if (host_busy) begin
        wait_count <= wait_count - 2'd1;
        if (word_ready) begin
          wait_read <= 1'b0;
          wait_valid <= 1'b0;
          table_rd_valid <= wait_read;
          table_err <= wait_valid & ~set_valid;
        end
      end else if (pend_read) begin
        if (host_read) begin
          pend_read <= 1'b0;
          wait_read <= 1'b1;
          wait_count <= 2'd2;
        end
      end else if (pend_valid) begin
        if (!host_idle) begin
          pend_valid <= 1'b0;
          table_err <= 1'b1;
        end else if (host_read) begin
          pend_valid <= 1'b0;
          wait_valid <= 1'b1;
          wait_count <= 2'd2;
        end
      end
    end
  end

  // macro input registers
  reg        mem_men;
  reg        mem_wen;
  reg [5:0]  mem_addr;
  reg [63:0] mem_din;
  wire [63:0] mem_dout;

  reg        mem_read;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_addr <= 6'd0;
      mem_read <= 1'b0;
    end else begin
      mem_men <= sched_rd | host_write | host_read;
      mem_wen <= host_write;
      mem_addr <= sched_rd ? sched_index : table_addr;
      mem_read <= mem_men & ~mem_wen;
    end
  end

  // write word, clocked while a host write waits
  wire write_data_clk;

  clock_gate u_write_data_gate (
    .clk     (clk),
    .en      (pend_write),
    .test_en (scan_en),
    .gclk    (write_data_clk)
  );

  always @(posedge write_data_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mem_din <= 64'd0;
    end else begin
      mem_din <= table_word;
    end
  end

  sram_64x64 u_sram (
    .clk  (clk),
    .men  (mem_men),
    .wen  (mem_wen),
    .ren  (mem_men & ~mem_wen),
    .addr (mem_addr),
    .din  (mem_din),
    .dout (mem_dout)
  );

  // read word, clocked only in the cycle after the macro reads
  wire read_word_clk;

  clock_gate u_read_word_gate (
    .clk     (clk),
    .en      (mem_read),
    .test_en (scan_en),
    .gclk    (read_word_clk)
  );

  always @(posedge read_word_clk) begin
    rd_word <= mem_dout;
  end

  // entry state, slot and hold
  // One gate serves all 64 entries and opens on any event that can change
  // one of them. The per-entry selects stay in front of the flops.
  wire entry_clk;

  clock_gate u_entry_gate (
    .clk     (clk),
    .en      (host_set_valid | swap_clear | dec_reset | start_en | result_en | finish_en | clear_holds),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  genvar e;
  generate
    for (e = 0; e < 64; e = e + 1) begin : g_entry
      reg [2:0] state;
      reg [1:0] slot;
      reg       hold;
      wire      in_swap = swap_clear && e[5] == swap_block;
      wire      host_set = host_set_valid && host_set_index == e;

      always @(posedge entry_clk or negedge rst_dp_n) begin
        if (!rst_dp_n) begin
          state <= IDLE;
          slot <= 2'd0;
          hold <= 1'b0;
        end else begin
          if (host_set) begin
            state <= PENDING;
            hold <= 1'b0;
          end else if (in_swap) begin
            state <= IDLE;
          end else if (dec_reset && state == SENT) begin
            state <= PENDING;
          end else if (start_en && start_index == e) begin
            state <= SENT;
            slot <= start_slot;
          end else if (result_en && result_index == e) begin
            state <= result_decoded ? DECODED : PENDING;
            hold <= ~result_decoded;
          end else if (finish_en && finish_index == e) begin
            state <= DONE;
          end

          if (clear_holds && !(result_en && result_index == e)) begin
            hold <= 1'b0;
          end
        end
      end

      assign state_flat[3*e +: 3] = state;
      assign slot_flat[2*e +: 2] = slot;
      assign hold_flat[e] = hold;
    end
  endgenerate

  // state of the addressed entry, for the commands and the ENTRY register
  wire [2:0] host_state = state_flat[3*table_addr +: 3];

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      host_idle <= 1'b1;
      entry_state <= IDLE;
      entry_slot <= 2'd0;
    end else begin
      host_idle <= host_state == IDLE;
      entry_state <= host_state;
      entry_slot <= (host_state == SENT || host_state == DECODED) ? slot_flat[2*table_addr +: 2] : 2'd0;
    end
  end

endmodule
