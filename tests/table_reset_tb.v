`timescale 1ns/1ps

module table_reset_tb;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] PENDING = 3'd1;
  localparam integer NEVER = 1000;
  localparam integer WINDOW = 24;

  reg core_clk = 1'b0;
  reg rst_n = 1'b0;

  always #4.34 core_clk = ~core_clk;

  // clocks and resets as the chip makes them
  wire clk;
  wire rst_core_n;
  wire rst_dp_n;
  wire dp_reset_request;
  reg  ctrl_core_reset;

  clock_reset u_clock_reset (
    .core_clk         (core_clk),
    .rx_clk           (1'b0),
    .dclk             (1'b0),
    .spi_sck          (1'b0),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .soft_rx_reset    (1'b0),
    .soft_dec_reset   (1'b0),
    .soft_core_reset  (ctrl_core_reset),
    .dp_reset_request (dp_reset_request),
    .clk_core         (clk),
    .clk_txdiv        (),
    .clk_rx           (),
    .clk_dec          (),
    .clk_sck          (),
    .rst_core_n       (rst_core_n),
    .rst_rx_core_n    (),
    .rst_rx_n         (),
    .rst_dec_core_n   (),
    .rst_dec_n        (),
    .rst_dp_n         (rst_dp_n),
    .rst_txdiv_n      (),
    .rst_sck_n        ()
  );

  // register file as spi_regs keeps it
  reg        write_ctrl = 1'b0;
  reg        ctrl_value = 1'b0;
  reg        write_tcmd = 1'b0;
  reg  [2:0] tcmd_value = 3'd0;
  reg  [2:0] table_cmd;
  reg  [5:0] table_addr = 6'd0;
  reg [31:0] table_lo = 32'd0;
  reg [31:0] table_hi = 32'd0;
  reg        irq_table_err;

  wire        table_rd_valid;
  wire [63:0] rd_word;
  wire        table_err;
  wire [2:0]  entry_state;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ctrl_core_reset <= 1'b0;
      table_cmd <= 3'd0;
      irq_table_err <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl_core_reset <= ctrl_value;
      end
      table_cmd <= write_tcmd ? tcmd_value : 3'd0;
      if (table_err) begin
        irq_table_err <= 1'b1;
      end
    end
  end

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      table_lo <= 32'd0;
      table_hi <= 32'd0;
    end else if (table_rd_valid) begin
      table_lo <= rd_word[31:0];
      table_hi <= rd_word[63:32];
    end
  end

  // the scheduler is in the datapath reset, so its reads stop with it
  reg  sched_hold = 1'b0;
  wire sched_rd = sched_hold & rst_dp_n;

  wire [191:0] state_flat;

  replica_table u_table (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .rst_dp_n         (rst_dp_n),
    .dp_reset_request (dp_reset_request),
    .scan_en          (1'b0),
    .sched_rd         (sched_rd),
    .sched_index      (6'd63),
    .rd_word          (rd_word),
    .start_en         (1'b0),
    .start_index      (6'd0),
    .start_slot       (2'd0),
    .result_en        (1'b0),
    .result_index     (6'd0),
    .result_decoded   (1'b0),
    .finish_en        (1'b0),
    .finish_index     (6'd0),
    .clear_holds      (1'b0),
    .swap_clear       (1'b0),
    .swap_block       (1'b0),
    .dec_reset        (1'b0),
    .state_flat       (state_flat),
    .slot_flat        (),
    .hold_flat        (),
    .table_cmd        (table_cmd),
    .table_addr       (table_addr),
    .table_word       ({table_hi, table_lo}),
    .table_rd_valid   (table_rd_valid),
    .entry_state      (entry_state),
    .entry_slot       (),
    .table_err        (table_err)
  );

  // cycle count and event record
  // Events are sampled at the falling edge, so a cycle number names the cycle
  // in which a pulse is high or at whose end the SRAM takes a word.
  integer cycle = 0;
  integer take_cycle = 0;
  reg     recording = 1'b0;
  integer err_count;
  integer read_count;
  integer write_count;
  integer first_write;
  integer first_read;
  integer first_pending;
  integer late_events;
  integer reset_faults;
  reg     after_reset;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  wire [2:0] entry_now = state_flat[3*table_addr +: 3];

  always @(negedge core_clk) begin
    if (recording) begin
      if (table_err === 1'b1) begin
        err_count = err_count + 1;
      end
      if (table_err !== 1'b0 && table_err !== 1'b1) begin
        reset_faults = reset_faults + 1;
      end
      if (table_rd_valid === 1'b1) begin
        read_count = read_count + 1;
        if (first_read == NEVER) first_read = cycle - take_cycle;
        if (after_reset) late_events = late_events + 1;
      end
      if (u_table.u_sram.men === 1'b1 && u_table.u_sram.wen === 1'b1 && u_table.u_sram.addr == table_addr) begin
        write_count = write_count + 1;
        if (first_write == NEVER) first_write = cycle - take_cycle;
        if (after_reset) late_events = late_events + 1;
      end
      if (entry_now == PENDING && first_pending == NEVER) begin
        first_pending = cycle - take_cycle - 1;
        if (after_reset) late_events = late_events + 1;
      end
      if (!rst_dp_n && state_flat !== 192'd0) begin
        reset_faults = reset_faults + 1;
      end
    end
  end

  task start_record;
    begin
      err_count = 0;
      read_count = 0;
      write_count = 0;
      first_write = NEVER;
      first_read = NEVER;
      first_pending = NEVER;
      late_events = 0;
      reset_faults = 0;
      after_reset = 1'b0;
      recording = 1'b1;
    end
  endtask

  // host side
  task next_cycle;
    begin
      @(posedge core_clk);
      #1;
    end
  endtask

  task wait_cycles(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        next_cycle;
      end
    end
  endtask

  task take_ctrl(input value);
    begin
      write_ctrl = 1'b1;
      ctrl_value = value;
      next_cycle;
      write_ctrl = 1'b0;
    end
  endtask

  task take_tcmd(input [2:0] kind);
    begin
      write_tcmd = 1'b1;
      tcmd_value = kind;
      next_cycle;
      write_tcmd = 1'b0;
    end
  endtask

  task datapath_pulse;
    begin
      take_ctrl(1'b1);
      wait_cycles(6);
      take_ctrl(1'b0);
      wait_cycles(6);
    end
  endtask

  task load_word(input [63:0] word);
    begin
      table_lo = word[31:0];
      table_hi = word[63:32];
    end
  endtask

  // Each case starts with every entry IDLE, the old word in the SRAM at the
  // entry, the new word in TABLE_LO and TABLE_HI and the interrupt flag clear.
  reg [63:0] old_word;
  reg [63:0] new_word;
  integer    case_number = 0;

  task prepare;
    begin
      case_number = case_number + 1;
      old_word = {8'd0, case_number[7:0], 46'h0A5A_5A5A_5A5A, 2'd1};
      new_word = {8'd0, case_number[7:0], 46'h15C3_3C3C_C3C3, 2'd2};
      datapath_pulse;
      table_addr = 6'd1 + case_number % 62;
      load_word(old_word);
      take_tcmd(3'd1);
      wait_cycles(8);
      load_word(new_word);
      irq_table_err = 1'b0;
    end
  endtask

  task read_back(output [63:0] word);
    begin
      recording = 1'b0;
      take_tcmd(3'd2);
      wait_cycles(8);
      word = {table_hi, table_lo};
    end
  endtask

  // One command taken in cycle 0 of the count. The CTRL write of ctrl_bit is
  // taken in cycle ctrl_at, the scheduler reads from sched_on to sched_off and
  // the chip reset falls in the middle of cycle chip_at.
  task drive(input [2:0] kind, input integer ctrl_at, input ctrl_bit,
             input integer sched_on, input integer sched_off, input integer chip_at);
    integer i;
    integer first;
    begin
      first = ctrl_at < 0 ? ctrl_at : 0;
      for (i = first; i < WINDOW; i = i + 1) begin
        write_tcmd = i == 0;
        tcmd_value = kind;
        write_ctrl = i == ctrl_at;
        ctrl_value = ctrl_bit;
        sched_hold = i >= sched_on && i < sched_off;
        if (i == 0) begin
          take_cycle = cycle;
          start_record;
        end
        if (i == chip_at) begin
          #1;
          rst_n = 1'b0;
          after_reset = 1'b1;
        end
        next_cycle;
      end
      write_tcmd = 1'b0;
      write_ctrl = 1'b0;
      sched_hold = 1'b0;
    end
  endtask

  // results
  integer pass_count = 0;
  integer fail_count = 0;

  task report(input [8*96-1:0] name, input ok, input [8*320-1:0] detail);
    begin
      if (ok) begin
        pass_count = pass_count + 1;
        $display("PASS %0s", name);
      end else begin
        fail_count = fail_count + 1;
        $display("FAIL %0s: %0s", name, detail);
      end
    end
  endtask

  // command timeline without a reset
  integer write_at [1:7];
  integer read_at [1:7];
  integer pending_at [1:7];

  function has_write(input [2:0] kind);
    has_write = kind[0];
  endfunction

  function has_read(input [2:0] kind);
    has_read = kind[1];
  endfunction

  function has_valid(input [2:0] kind);
    has_valid = kind[2];
  endfunction

  // outcome of the case against what the host must see
  reg [8*320-1:0] detail;

  task judge(input [8*96-1:0] name, input [2:0] kind,
             input expect_flag, input expect_write, input expect_read, input expect_pending,
             input [2:0] expect_entry, input chip_reset);
    reg [63:0] read_value;
    reg [63:0] expect_table;
    reg [63:0] expect_stored;
    reg [63:0] stored;
    reg        ok;
    reg        flag_before;
    begin
      read_value = has_write(kind) ? new_word : old_word;
      expect_table = chip_reset ? 64'd0 : (expect_read ? read_value : new_word);
      expect_stored = expect_write ? new_word : old_word;
      ok = 1'b1;
      detail = "";

      if ((err_count != 0) !== expect_flag || irq_table_err !== expect_flag) begin
        ok = 1'b0;
        $sformat(detail, "%0s table_err pulses %0d irq %b want %b;", detail, err_count, irq_table_err, expect_flag);
      end
      if (read_count != (expect_read ? 1 : 0)) begin
        ok = 1'b0;
        $sformat(detail, "%0s table_rd_valid pulses %0d want %0d;", detail, read_count, expect_read);
      end
      if ({table_hi, table_lo} !== expect_table) begin
        ok = 1'b0;
        $sformat(detail, "%0s TABLE_LO/HI %h want %h;", detail, {table_hi, table_lo}, expect_table);
      end
      if ((first_pending != NEVER) !== expect_pending) begin
        ok = 1'b0;
        $sformat(detail, "%0s PENDING seen %b want %b;", detail, first_pending != NEVER, expect_pending);
      end
      if (reset_faults != 0 || late_events != 0) begin
        ok = 1'b0;
        $sformat(detail, "%0s entry not IDLE in reset or table_err unknown %0d times, events after the chip reset %0d;", detail, reset_faults, late_events);
      end
      if (entry_state !== expect_entry) begin
        ok = 1'b0;
        $sformat(detail, "%0s ENTRY %0d want %0d;", detail, entry_state, expect_entry);
      end

      flag_before = irq_table_err;
      read_back(stored);
      if (stored !== expect_stored) begin
        ok = 1'b0;
        $sformat(detail, "%0s stored %h want %h;", detail, stored, expect_stored);
      end
      if (irq_table_err !== flag_before) begin
        ok = 1'b0;
        $sformat(detail, "%0s read-back changed table_err;", detail);
      end

      report(name, ok, detail);
    end
  endtask

  task refused(input [8*96-1:0] name, input [2:0] kind);
    begin
      judge(name, kind, 1'b1, 1'b0, 1'b0, 1'b0, IDLE, 1'b0);
    end
  endtask

  task carried_out(input [8*96-1:0] name, input [2:0] kind);
    begin
      judge(name, kind, 1'b0, has_write(kind), has_read(kind), has_valid(kind),
            has_valid(kind) ? PENDING : IDLE, 1'b0);
    end
  endtask

  reg [8*96-1:0] name;
  integer kind;
  integer offset;
  integer seen;
  integer last;
  reg     written;
  reg     loaded;
  reg     pending;

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("table_reset.vcd");
      $dumpvars(0, table_reset_tb);
    end

    // power-up
    ctrl_core_reset = 1'b0;
    wait_cycles(4);
    @(negedge core_clk);
    rst_n = 1'b1;
    wait_cycles(4);

    // every entry written once, so that no read returns X
    for (offset = 0; offset < 64; offset = offset + 1) begin
      table_addr = offset;
      load_word({8'd0, offset[7:0], 46'h0, 2'd1});
      take_tcmd(3'd1);
      wait_cycles(3);
    end

    // timeline of each kind out of reset
    for (kind = 1; kind < 8; kind = kind + 1) begin
      prepare;
      drive(kind, NEVER, 1'b0, NEVER, NEVER, NEVER);
      write_at[kind] = first_write;
      read_at[kind] = first_read;
      pending_at[kind] = first_pending;
      last = 0;
      if (has_write(kind) && write_at[kind] > last) last = write_at[kind];
      if (has_read(kind) && read_at[kind] > last) last = read_at[kind];
      if (has_valid(kind) && pending_at[kind] > last) last = pending_at[kind];
      $sformat(name, "timeline cmd %0d: write %0d, TABLE_LO/HI %0d, PENDING %0d, end within 16", kind,
               has_write(kind) ? write_at[kind] : -1, has_read(kind) ? read_at[kind] : -1,
               has_valid(kind) ? pending_at[kind] : -1);
      carried_out(name, kind);
      $sformat(name, "timeline cmd %0d ends within 16 cycles and writes once", kind);
      report(name, last <= 16 && write_count == (has_write(kind) ? 1 : 0), "late or repeated");
    end

    // Without a clean timeline the stages below cannot be placed.
    if (fail_count != 0) begin
      $display("TABLE RESET BLOCK FAIL, %0d of %0d cases failed, no timeline", fail_count, pass_count + fail_count);
      $finish;
    end

    // release: cycle 0 is the one in which CTRL takes the clearing write
    for (kind = 1; kind < 8; kind = kind + 1) begin
      for (offset = 0; offset < 4; offset = offset + 1) begin
        prepare;
        take_ctrl(1'b1);
        wait_cycles(8);
        drive(kind, -offset, 1'b0, NEVER, NEVER, NEVER);
        $sformat(name, "release cmd %0d taken in cycle %0d", kind, offset);
        if (offset < 2) begin
          refused(name, kind);
        end else begin
          carried_out(name, kind);
        end
      end
    end

    // assertion and every stage of a command under way
    // The command logic first sees the reset in cycle offset + 1 of the
    // command's count. A part is finished once its word is written, its word
    // has reached TABLE_LO/HI, or its entry has taken PENDING. An entry
    // that takes PENDING at the edge where the reset is asserted shows it for
    // no sampled cycle, so only the missing flag tells that it finished.
    for (kind = 1; kind < 8; kind = kind + 1) begin
      last = 0;
      if (has_write(kind)) last = write_at[kind];
      if (has_read(kind)) last = read_at[kind];
      if (has_valid(kind)) last = pending_at[kind] + 1;
      for (offset = -1; offset <= last; offset = offset + 1) begin
        seen = offset + 1;
        written = has_write(kind) && seen >= write_at[kind];
        loaded = has_read(kind) && seen > read_at[kind];
        pending = has_valid(kind) && seen > pending_at[kind];
        prepare;
        drive(kind, offset, 1'b1, NEVER, NEVER, NEVER);
        take_ctrl(1'b0);
        wait_cycles(6);
        if (offset < 0) begin
          $sformat(name, "assert cmd %0d taken in cycle 1 after the CTRL write", kind);
        end else if (offset == 0) begin
          $sformat(name, "assert cmd %0d taken in cycle 0 with the CTRL write", kind);
        end else begin
          $sformat(name, "under way cmd %0d, reset seen in its cycle %0d", kind, seen);
        end
        judge(name, kind, (has_write(kind) && !written) || (has_read(kind) && !loaded) || (has_valid(kind) && !pending),
              written, loaded, pending && seen > pending_at[kind] + 1, IDLE, 1'b0);
      end
    end

    // commands waiting behind the scheduler
    for (kind = 1; kind < 8; kind = kind + 1) begin
      prepare;
      drive(kind, 6, 1'b1, 0, NEVER, NEVER);
      take_ctrl(1'b0);
      wait_cycles(6);
      $sformat(name, "waiting cmd %0d behind the scheduler", kind);
      refused(name, kind);

      if (kind != 1 && has_write(kind)) begin
        prepare;
        drive(kind, 6, 1'b1, write_at[kind], NEVER, NEVER);
        take_ctrl(1'b0);
        wait_cycles(6);
        $sformat(name, "waiting cmd %0d behind the scheduler after its write", kind);
        judge(name, kind, 1'b1, 1'b1, 1'b0, 1'b0, IDLE, 1'b0);
      end
    end

    // chip reset in the middle of a command, alone and with the datapath reset
    for (kind = 1; kind < 8; kind = kind + 1) begin
      last = 0;
      if (has_write(kind)) last = write_at[kind];
      if (has_read(kind)) last = read_at[kind];
      if (has_valid(kind)) last = pending_at[kind];
      for (offset = 1; offset <= last + 1; offset = offset + 1) begin
        prepare;
        drive(kind, offset - 1, 1'b1, NEVER, NEVER, offset);
        @(negedge core_clk);
        rst_n = 1'b1;
        wait_until_released;
        $sformat(name, "chip and datapath reset in cycle %0d of cmd %0d", offset, kind);
        judge(name, kind, 1'b0, has_write(kind) && offset > write_at[kind], has_read(kind) && offset > read_at[kind],
              has_valid(kind) && offset > pending_at[kind] + 1, IDLE, 1'b1);

        prepare;
        drive(kind, NEVER, 1'b0, NEVER, NEVER, offset);
        @(negedge core_clk);
        rst_n = 1'b1;
        wait_until_released;
        $sformat(name, "chip reset in cycle %0d of cmd %0d", offset, kind);
        judge(name, kind, 1'b0, has_write(kind) && offset > write_at[kind], has_read(kind) && offset > read_at[kind],
              has_valid(kind) && offset > pending_at[kind] + 1, IDLE, 1'b1);
      end
    end

    // first command after a chip reset
    for (kind = 1; kind < 8; kind = kind + 1) begin
      prepare;
      @(negedge core_clk);
      rst_n = 1'b0;
      wait_cycles(3);
      @(negedge core_clk);
      rst_n = 1'b1;
      while (rst_core_n !== 1'b1) next_cycle;
      load_word(new_word);
      drive(kind, NEVER, 1'b0, NEVER, NEVER, NEVER);
      $sformat(name, "cmd %0d in the first cycle after a chip reset", kind);
      carried_out(name, kind);
    end

    if (fail_count == 0 && pass_count > 0) begin
      $display("TABLE RESET BLOCK PASS, %0d cases", pass_count);
    end else begin
      $display("TABLE RESET BLOCK FAIL, %0d of %0d cases failed", fail_count, pass_count + fail_count);
    end
    $finish;
  end

  task wait_until_released;
    begin
      wait_cycles(3);
      while (rst_core_n !== 1'b1) next_cycle;
      wait_cycles(4);
    end
  endtask

endmodule
