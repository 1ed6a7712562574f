`timescale 1ns/1ps

module pamir_tb;

  localparam SCRIPT_DEPTH = 4096;
  localparam RX_DEPTH = 65536;
  localparam SENDS_DEPTH = 256;
  localparam LLR_DEPTH = 65536;
  localparam BITS_DEPTH = 16384;
  localparam JOBS = 64;
  localparam real RX_PERIOD_NS = 17.37;
  localparam real RX_PHASE_NS = 3.1;
  localparam real DCLK_PERIOD_NS = 16.0;
  localparam real DCLK_PHASE_NS = 5.3;
  localparam real SCK_HALF_NS = 50.0;
  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam real WATCHDOG_NS = 4000000.0;

  string test;
  string cases;
  real core_period;
  real func_period;
  reg verbose = 1'b0;

  reg core_clk = 1'b0;
  reg rx_clk = 1'b0;
  reg dclk = 1'b0;
  reg rst_n = 1'b0;
  reg spi_sck = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;
  reg rx_i_valid = 1'b0;
  reg [5:0] rx_i_data = 6'd0;
  reg rx_q_sob = 1'b0;
  reg [5:0] rx_q_data = 6'd0;
  reg [3:0] dec_data = 4'd0;
  reg dec_valid = 1'b0;
  reg dec_last = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;

  wire spi_miso;
  wire irq;
  wire tx_a_valid;
  wire [5:0] tx_a_data;
  wire tx_clk;
  wire tx_b_sob;
  wire [5:0] tx_b_data;

  pamir_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .rx_clk     (rx_clk),
    .rx_i_valid (rx_i_valid),
    .rx_i_data  (rx_i_data),
    .rx_q_sob   (rx_q_sob),
    .rx_q_data  (rx_q_data),
    .tx_a_valid (tx_a_valid),
    .tx_a_data  (tx_a_data),
    .tx_clk     (tx_clk),
    .tx_b_sob   (tx_b_sob),
    .tx_b_data  (tx_b_data),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .dclk       (dclk),
    .dec_last   (dec_last)
  );

  // case files
  reg [127:0] script [0:SCRIPT_DEPTH-1];
  reg [13:0] rx_mem [0:RX_DEPTH-1];
  reg [127:0] sends [0:SENDS_DEPTH-1];
  reg [11:0] llr_mem [0:LLR_DEPTH-1];
  reg [15:0] bits_mem [0:BITS_DEPTH-1];

  string case_suffixes [0:4] = '{".script", ".rx", ".sends", ".llr", ".bits"};
  integer case_file;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.68;
    func_period = core_period;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    foreach (case_suffixes[k]) begin
      case_file = $fopen({cases, "/", test, case_suffixes[k]}, "r");
      if (case_file == 0) begin
        $display("BENCH FAIL %s: no case file %s/%s%s", test, cases, test, case_suffixes[k]);
        $finish;
      end
      $fclose(case_file);
    end
    $readmemh({cases, "/", test, ".script"}, script);
    $readmemh({cases, "/", test, ".rx"}, rx_mem);
    $readmemh({cases, "/", test, ".sends"}, sends);
    $readmemh({cases, "/", test, ".llr"}, llr_mem);
    $readmemh({cases, "/", test, ".bits"}, bits_mem);
  end

  reg finished = 1'b0;

  task automatic fail(input string what);
    if (!finished)
      $display("BENCH FAIL %s at %0.2f ns: %s", test, $realtime, what);
    finished = 1'b1;
    $finish;
  endtask

  // clocks
  // a stopped core_clk always rests low
  reg core_run = 1'b1;

  initial begin
    #1;
    forever begin
      #(core_period / 2.0);
      if (core_run || core_clk)
        core_clk = ~core_clk;
    end
  end

  // the demodulator's clock runs slightly slow and out of phase
  real rx_period = RX_PERIOD_NS;

  initial begin
    #(RX_PHASE_NS);
    forever #(rx_period / 2.0) rx_clk = ~rx_clk;
  end

  initial begin
    #(DCLK_PHASE_NS);
    forever #(DCLK_PERIOD_NS / 2.0) dclk = ~dclk;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

  integer dclk_cycles = 0;
  always @(posedge dclk) dclk_cycles <= dclk_cycles + 1;

  // RX demodulator
  reg rx_playing = 1'b0;
  integer rx_index = 0;
  integer rx_end = 0;
  integer rx_played = 0;
  integer rx_sent = 0;
  real rx_delay;

  // the input delay window shrinks with a faster rx_clk, so the data still settles before the next edge
  always @(posedge rx_clk) begin
    rx_delay = (2.1 + ($urandom % 68) / 10.0) * (rx_period / RX_PERIOD_NS);
    #(rx_delay);
    if (rx_playing && rx_index < rx_end && rx_mem[rx_index][13]) begin
      rx_sent = rx_sent + 1;
      rx_i_valid = 1'b1;
      rx_q_sob = rx_mem[rx_index][12];
      rx_q_data = rx_mem[rx_index][11:6];
      rx_i_data = rx_mem[rx_index][5:0];
    end else begin
      rx_i_valid = 1'b0;
      rx_q_sob = $urandom % 2;
      rx_q_data = $urandom % 64;
      rx_i_data = $urandom % 64;
    end
    if (rx_playing && rx_index < rx_end) begin
      rx_index = rx_index + 1;
      rx_played = rx_played + 1;
    end
  end

  // host side: SPI mode 0 at 10 MHz
  reg [31:0] irq_enable_shadow = 32'd0;
  real irq_enable_time = 0.0;
  real cs_rise_time = 0.0;
  reg [31:0] vars [0:15];

  task automatic spi_transfer(input [7:0] command, input [31:0] data, input integer bits, output [31:0] value);
    integer k;
    reg [47:0] out;
    out = command[7] ? {command, 40'd0} : {command, data, 8'd0};
    value = 32'd0;
    spi_cs_n = 1'b0;
    for (k = 0; k < bits; k = k + 1) begin
      spi_mosi = (k < 48) ? out[47 - k] : 1'b0;
      #(SCK_HALF_NS);
      spi_sck = 1'b1;
      if (command[7] && k >= 8 && k < 16 && spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b in turnaround bit %0d of a read of 0x%02h", spi_miso, k, command[6:0]));
      if (k >= 16 && k < 48)
        value = {value[30:0], spi_miso};
      #(SCK_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SCK_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    cs_rise_time = $realtime;
    #(2.0 * SCK_HALF_NS);
  endtask

  task automatic spi_write(input [6:0] address, input [31:0] data, input integer bits);
    reg [31:0] ignored;
    if (address == 7'h04)
      irq_enable_time = 1.0e12;
    spi_transfer({1'b0, address}, data, bits == 0 ? 40 : bits, ignored);
    if (address == 7'h04) begin
      if (bits == 0 || bits >= 40)
        irq_enable_shadow = data;
      irq_enable_time = $realtime;
    end
  endtask

  task automatic spi_read(input [6:0] address, input integer bits, output [31:0] value);
    spi_transfer({1'b1, address}, 32'd0, bits == 0 ? 48 : bits, value);
  endtask

  real rst_fall_time = 0.0;

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    irq_enable_shadow = 32'd0;
    irq_enable_time = $realtime;
  end

  // scan shift scrambles every flop, so the pin checks are held off until a chip reset in functional mode
  reg scan_quiet = 1'b0;

  always @(posedge rst_n) begin
    if (!test_mode)
      scan_quiet = 1'b0;
  end

  // pins with fixed values
  always @(posedge core_clk) begin
    if (!scan_quiet && spi_cs_n && $realtime - cs_rise_time > 20.0 && spi_miso !== 1'b0)
      fail("spi_miso is not low while spi_cs_n is high");
    if (!scan_quiet && irq_enable_shadow == 32'd0 && $realtime - irq_enable_time > 1000.0 && irq !== 1'b0)
      fail("irq is high with IRQ_ENABLE at 0");
  end

  always @(negedge core_clk) begin
    if (!rst_n && $realtime - rst_fall_time > 1.0 && (tx_a_valid !== 1'b0 || tx_b_sob !== 1'b0))
      fail("TX is active during chip reset");
  end

  // TXCLK keeps running at half the core rate, or at the core rate in test mode
  real rst_rise_time = 0.0;
  real tx_clk_rise = 0.0;
  real clock_change_time = 0.0;
  integer core_since_tx_clk = 0;
  always @(posedge rst_n) rst_rise_time = $realtime;

  always @(posedge tx_clk) begin
    if (rst_n && !scan_quiet && $realtime - rst_rise_time > 200.0 && tx_clk_rise > rst_rise_time + 100.0 &&
        tx_clk_rise > clock_change_time + 100.0) begin
      if ($realtime - tx_clk_rise > (test_mode ? 1.0 : 2.0) * core_period + 0.01 ||
          $realtime - tx_clk_rise < (test_mode ? 1.0 : 2.0) * core_period - 0.01)
        fail($sformatf("tx_clk period %0.3f ns", $realtime - tx_clk_rise));
    end
    tx_clk_rise = $realtime;
  end

  always @(posedge core_clk) begin
    if (tx_clk || test_mode)
      core_since_tx_clk <= 0;
    else
      core_since_tx_clk <= core_since_tx_clk + 1;
    if (rst_n && !scan_quiet && $realtime - rst_rise_time > 200.0 && core_since_tx_clk > 4)
      fail("tx_clk has stopped");
  end

  // in test mode TXCLK_DIV is CORE_CLK, so tx_clk is CORE_CLK inverted
  always @(posedge core_clk) begin
    if (test_mode && rst_n) begin
      #(core_period / 4.0);
      if (test_mode && rst_n && tx_clk !== 1'b0)
        fail("tx_clk is not CORE_CLK inverted in test mode");
    end
  end

  always @(negedge core_clk) begin
    if (test_mode && rst_n) begin
      #(core_period / 4.0);
      if (test_mode && rst_n && tx_clk !== 1'b1)
        fail("tx_clk is not CORE_CLK inverted in test mode");
    end
  end

  // decoder: TX capture and checks
  reg send_used [0:SENDS_DEPTH-1];
  integer headers_seen = 0;
  integer bursts_done = 0;
  integer bursts_cut = 0;
  reg abort_ok = 1'b0;
  reg in_burst = 1'b0;
  integer burst_send = 0;
  integer burst_symbols = 0;
  reg [5:0] burst_index;
  reg [1:0] burst_slot;
  reg [3:0] burst_epoch;
  reg main_ok;
  string first_miss;

  // frame jobs for the DEC return
  reg [15:0] job_header [0:JOBS-1];
  integer job_bits [0:JOBS-1];
  integer job_nibbles [0:JOBS-1];
  reg job_gaps [0:JOBS-1];
  integer job_ready [0:JOBS-1];
  integer job_wait_headers [0:JOBS-1];
  integer job_hold [0:JOBS-1];
  integer job_head = 0;
  integer job_tail = 0;
  reg released [0:255];
  integer frames_sent = 0;
  integer frame_nibble = 0;
  integer pause_nibble = -1;
  reg frame_active = 1'b0;

  integer n;
  initial begin
    for (n = 0; n < SENDS_DEPTH; n = n + 1)
      send_used[n] = 1'b0;
    for (n = 0; n < 256; n = n + 1)
      released[n] = 1'b0;
    for (n = 0; n < 16; n = n + 1)
      vars[n] = 32'd0;
  end

  task automatic push_job(input [15:0] header, input integer bits, input integer nibbles, input gaps,
                          input integer latency, input integer wait_headers, input integer hold);
    if (job_tail - job_head >= JOBS)
      fail("too many frames queued");
    job_header[job_tail % JOBS] = header;
    job_bits[job_tail % JOBS] = bits;
    job_nibbles[job_tail % JOBS] = nibbles;
    job_gaps[job_tail % JOBS] = gaps;
    job_ready[job_tail % JOBS] = dclk_cycles + latency;
    job_wait_headers[job_tail % JOBS] = wait_headers;
    job_hold[job_tail % JOBS] = hold;
    job_done[job_tail % JOBS] = 1'b0;
    job_tail = job_tail + 1;
  endtask

  function automatic integer find_send(input [5:0] index);
    integer k;
    find_send = -1;
    for (k = SENDS_DEPTH - 1; k >= 0; k = k - 1)
      if (sends[k][10] && !send_used[k] && sends[k][5:0] == index)
        find_send = k;
  endfunction

  // the decoder echoes the header it saw, with the faults that the case asks for
  task automatic burst_end;
    reg [127:0] entry;
    reg [15:0] header;
    integer nibbles;
    entry = sends[burst_send];
    if (!main_ok)
      fail($sformatf("LLRs of entry %0d: %s", burst_index, first_miss));
    bursts_done = bursts_done + 1;
    if (entry[67])
      return;
    nibbles = 260;
    if (entry[71:68] == 4'd1)
      nibbles = 259;
    if (entry[71:68] == 4'd2)
      nibbles = 261;
    header = {3'b000, entry[64], burst_epoch, burst_slot, burst_index};
    if (entry[71:68] == 4'd3)
      header[13] = 1'b1;
    push_job(header, entry[63:48], nibbles, entry[66], entry[87:72], entry[95:88],
             entry[104] ? entry[103:96] : -1);
    if (entry[71:68] == 4'd7)
      push_job(header, entry[63:48], nibbles, entry[66], entry[87:72], entry[95:88], -1);
  endtask

  always @(posedge tx_clk) begin
    if (!rst_n || scan_quiet) begin
      in_burst = 1'b0;
    end else if (tx_a_valid === 1'b1) begin
      if (tx_b_sob === 1'b1) begin
        if (in_burst)
          fail($sformatf("header inside the burst of entry %0d at symbol %0d", burst_index, burst_symbols));
        burst_index = tx_a_data;
        burst_slot = tx_b_data[5:4];
        burst_epoch = tx_b_data[3:0];
        burst_send = find_send(tx_a_data);
        if (burst_send < 0)
          fail($sformatf("unexpected burst of entry %0d, slot %0d, epoch %0d", tx_a_data, tx_b_data[5:4], tx_b_data[3:0]));
        send_used[burst_send] = 1'b1;
        if (sends[burst_send][10] && tx_b_data[3:0] != sends[burst_send][9:6])
          fail($sformatf("entry %0d sent with epoch %0d, expected %0d", tx_a_data, tx_b_data[3:0], sends[burst_send][9:6]));
        if (sends[burst_send][13] && tx_b_data[5:4] != sends[burst_send][12:11])
          fail($sformatf("entry %0d sent in slot %0d, expected %0d", tx_a_data, tx_b_data[5:4], sends[burst_send][12:11]));
        if (sends[burst_send][120:105] != 0 && rx_played > sends[burst_send][120:105])
          fail($sformatf("entry %0d sent %0d symbols before the swap, after the combine deadline",
                         tx_a_data, sends[burst_send][120:105] + 560 - 64 - rx_played));
        headers_seen = headers_seen + 1;
        if (verbose)
          $display("%0.2f ns: header %0d, entry %0d, slot %0d, epoch %0d, rx symbol %0d", $realtime, headers_seen,
                   tx_a_data, tx_b_data[5:4], tx_b_data[3:0], rx_played);
        in_burst = 1'b1;
        burst_symbols = 0;
        main_ok = 1'b1;
        first_miss = "";
      end else begin
        if (!in_burst)
          fail("LLR symbol outside a burst");
        if ({tx_b_data, tx_a_data} != llr_mem[sends[burst_send][31:16] + burst_symbols]) begin
          if (main_ok)
            first_miss = $sformatf("symbol %0d is (%0d, %0d), model (%0d, %0d)", burst_symbols,
                                   $signed(tx_a_data), $signed(tx_b_data),
                                   $signed(llr_mem[sends[burst_send][31:16] + burst_symbols][5:0]),
                                   $signed(llr_mem[sends[burst_send][31:16] + burst_symbols][11:6]));
          main_ok = 1'b0;
        end
        burst_symbols = burst_symbols + 1;
        if (burst_symbols == 512) begin
          in_burst = 1'b0;
          burst_end;
        end
      end
    end else begin
      if (tx_b_sob !== 1'b0 || tx_a_data !== 6'd0 || tx_b_data !== 6'd0)
        fail("TX pins are not 0 between bursts");
      if (in_burst) begin
        if (!abort_ok)
          fail($sformatf("burst of entry %0d cut after %0d symbols", burst_index, burst_symbols));
        in_burst = 1'b0;
        bursts_cut = bursts_cut + 1;
      end
    end
  end

  always @(negedge rst_n) begin
    if (in_burst)
      bursts_cut = bursts_cut + 1;
    in_burst = 1'b0;
  end

  // decoder: DEC frames on dclk
  real dec_delay;

  task automatic dec_drive(input valid, input [3:0] nibble, input last);
    @(posedge dclk);
    dec_delay = 1.6 + ($urandom % 63) / 10.0;
    #(dec_delay);
    dec_valid = valid;
    dec_data = valid ? nibble : 4'($urandom % 16);
    dec_last = valid ? last : 1'($urandom % 2);
  endtask

  function automatic [3:0] frame_nibble_of(input integer job, input integer k);
    integer m;
    if (k < 4)
      return job_header[job % JOBS] >> (4 * k);
    m = k - 4;
    if (m >= 256)
      return 4'd0;
    return bits_mem[job_bits[job % JOBS] + m / 4] >> (4 * (m % 4));
  endfunction

  reg job_done [0:JOBS-1];

  function automatic integer ready_job;
    integer k;
    ready_job = -1;
    for (k = job_tail - 1; k >= job_head; k = k - 1)
      if (!job_done[k % JOBS] && dclk_cycles >= job_ready[k % JOBS] && headers_seen >= job_wait_headers[k % JOBS] &&
          (job_hold[k % JOBS] < 0 || released[job_hold[k % JOBS]]))
        ready_job = k;
  endfunction

  // a held frame does not block the frames queued behind it
  initial begin : decoder
    integer k;
    integer job;
    forever begin
      dec_drive(1'b0, 4'd0, 1'b0);
      job = ready_job();
      if (job >= 0) begin
        frame_active = 1'b1;
        for (k = 0; k < job_nibbles[job % JOBS]; k = k + 1) begin
          frame_nibble = k;
          while (k == pause_nibble)
            dec_drive(1'b0, 4'd0, 1'b0);
          while (job_gaps[job % JOBS] && $urandom % 8 == 0)
            dec_drive(1'b0, 4'd0, 1'b0);
          dec_drive(1'b1, frame_nibble_of(job, k), k == job_nibbles[job % JOBS] - 1);
        end
        frame_active = 1'b0;
        frame_nibble = 0;
        frames_sent = frames_sent + 1;
        job_done[job % JOBS] = 1'b1;
        if (verbose)
          $display("%0.2f ns: frame %0d sent, header 0x%04h", $realtime, frames_sent, job_header[job % JOBS]);
        while (job_head != job_tail && job_done[job_head % JOBS])
          job_head = job_head + 1;
      end
    end
  end

  // script, with the step codes of tests/cases/generate.py
  task automatic wait_until_ns(input real limit, input string what);
    if ($realtime > limit)
      fail($sformatf("timeout waiting for %s", what));
  endtask

  task automatic check_read(input [6:0] address, input [31:0] value, input [31:0] expected, input [31:0] mask);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, value, expected, mask));
  endtask

  initial begin : host
    integer pc;
    reg [7:0] code;
    reg [23:0] a;
    reg [31:0] b;
    reg [31:0] c;
    reg [31:0] d;
    reg [31:0] value;
    real limit;
    integer k;
    #20;
    for (pc = 0; pc < SCRIPT_DEPTH; pc = pc + 1) begin
      {code, a, b, c, d} = script[pc];
      if (verbose)
        $display("%0.2f ns: step %0d: %02h %06h %08h %08h %08h", $realtime, pc, code, a, b, c, d);
      case (code)
        8'h00: begin
          if (!finished)
            $display("BENCH PASS");
          finished = 1'b1;
          $finish;
          wait (1'b0);
        end
        8'h01: #(b * 1.0);
        8'h03: spi_write(a[6:0], b, c);
        8'h04: begin
          spi_read(a[6:0], d, value);
          check_read(a[6:0], value, b, c);
        end
        8'h05: begin
          limit = $realtime + d * 1000.0;
          spi_read(a[6:0], 0, value);
          while ((value & c) != (b & c)) begin
            if ($realtime > limit)
              fail($sformatf("register 0x%02h still reads 0x%08h after %0d us, waiting for 0x%08h", a[6:0], value, d, b));
            spi_read(a[6:0], 0, value);
          end
        end
        8'h06: begin
          spi_read(a[6:0], 0, value);
          case (b)
            0: $display("FIGURE estimate_cycles %0d", value);
            1: $display("FIGURE cancel_cycles %0d", value);
            default: $display("FIGURE rx_dropped %0d", value);
          endcase
          if (value > c || value < d)
            fail($sformatf("register 0x%02h reads %0d, outside %0d to %0d", a[6:0], value, d, c));
        end
        8'h07: begin
          rst_n = 1'b0;
          #(b * 1.0);
          rst_n = 1'b1;
        end
        8'h08: begin
          rx_index = b;
          rx_end = b + c;
          rx_playing = 1'b1;
        end
        8'h09: wait (rx_played >= b);
        8'h0A: begin
          limit = $realtime + d * 1000.0;
          while (bursts_done < b) begin
            @(posedge core_clk);
            wait_until_ns(limit, $sformatf("burst %0d", b));
          end
        end
        8'h0B: begin
          limit = $realtime + d * 1000.0;
          while (headers_seen < b) begin
            @(posedge core_clk);
            wait_until_ns(limit, $sformatf("header %0d", b));
          end
        end
        8'h0C: begin
          limit = $realtime + d * 1000.0;
          while (frames_sent < b) begin
            @(posedge core_clk);
            wait_until_ns(limit, $sformatf("frame %0d", b));
          end
        end
        8'h0D: released[a[7:0]] = 1'b1;
        8'h0E: begin
          spi_read(a[6:0], 0, value);
          if (value < b || value > c)
            fail($sformatf("register 0x%02h reads %0d, outside %0d to %0d", a[6:0], value, b, c));
        end
        8'h0F: begin
          if (bursts_done + bursts_cut != b)
            fail($sformatf("%0d bursts seen, expected %0d", bursts_done + bursts_cut, b));
          // a nonzero c limits the check to the sends planned so far
          for (k = 0; k < (c != 0 ? c : SENDS_DEPTH); k = k + 1)
            if (sends[k][10] && !sends[k][65] && !send_used[k])
              fail($sformatf("entry %0d was never sent", sends[k][5:0]));
        end
        8'h10: spi_read(a[6:0], 0, vars[b[3:0]]);
        8'h12: push_job(a[15:0], b, c, d[0], 0, 0, -1);
        8'h13: begin
          if (irq !== b[0])
            fail($sformatf("irq is %b, expected %b", irq, b[0]));
        end
        8'h14: #(b * 0.001);
        8'h15: abort_ok = b[0];
        8'h16: begin
          @(posedge rx_clk);
          #(b * 0.001);
        end
        8'h18: begin
          limit = $realtime + d * 1000.0;
          while (!(frame_active && frame_nibble >= b)) begin
            @(posedge dclk);
            wait_until_ns(limit, $sformatf("nibble %0d of a frame", b));
          end
        end
        8'h19: begin
          limit = $realtime + d * 1000.0;
          while (!(in_burst && burst_symbols >= b)) begin
            @(posedge core_clk);
            wait_until_ns(limit, $sformatf("TX symbol %0d", b));
          end
        end
        8'h1A: begin
          if (vars[a[3:0]] + vars[b[3:0]] != c)
            fail($sformatf("register deltas add up to %0d, expected %0d", vars[a[3:0]] + vars[b[3:0]], c));
        end
        8'h1E: begin
          if (in_burst || tx_a_valid !== 1'b0)
            fail("TX is not idle");
        end
        8'h1F: job_head = job_tail;
        8'h22: begin
          limit = $realtime + d * 1000.0;
          spi_read(a[6:0], 0, value);
          while (value - vars[b[3:0]] < c) begin
            if ($realtime > limit)
              fail($sformatf("register 0x%02h moved by %0d after %0d us, waiting for %0d", a[6:0], value - vars[b[3:0]], d, c));
            spi_read(a[6:0], 0, value);
          end
          if (value - vars[b[3:0]] != c)
            fail($sformatf("register 0x%02h moved by %0d, expected %0d", a[6:0], value - vars[b[3:0]], c));
        end
        8'h23: begin
          // the delays are copied when the process starts, because the next step rewrites b and c
          fork
            automatic real reset_delay = b * 1.0;
            automatic real reset_width = c * 1.0;
            begin
              #(reset_delay);
              rst_n = 1'b0;
              #(reset_width);
              rst_n = 1'b1;
            end
          join_none
        end
        8'h24: begin
          if (b[0]) begin
            if (in_burst || tx_a_valid !== 1'b0)
              fail("TX is not idle at the start of scan shift");
            scan_quiet = 1'b1;
            core_period = SHIFT_PERIOD_NS;
          end else begin
            core_period = func_period;
          end
          test_mode = b[0];
          scan_en = b[0];
          clock_change_time = $realtime;
        end
        8'h25: rx_period = b * 0.001;
        8'h26: vars[b[3:0]] = rx_sent;
        8'h27: begin
          // the rest of the stream is skipped once irq rises, and counts as played
          limit = $realtime + d * 1000.0;
          rx_index = b;
          rx_end = b + c;
          rx_playing = 1'b1;
          while (irq !== 1'b1) begin
            @(posedge core_clk);
            wait_until_ns(limit, "irq during the RX stream");
          end
          rx_played = rx_played + rx_end - rx_index;
          rx_end = rx_index;
        end
        8'h28: begin
          if (vars[a[3:0]] - vars[b[3:0]] - vars[c[3:0]] != d)
            fail($sformatf("%0d RX samples sent and %0d dropped, so %0d stored, expected %0d",
                           vars[a[3:0]] - vars[b[3:0]], vars[c[3:0]],
                           vars[a[3:0]] - vars[b[3:0]] - vars[c[3:0]], d));
        end
        8'h29: begin
          // the mode changes just after a falling edge, so the next rising edge is the first in the new mode
          if (core_run)
            @(negedge core_clk);
          test_mode = b[0];
          scan_en = b[1];
          core_period = b[0] ? SHIFT_PERIOD_NS : func_period;
          clock_change_time = $realtime;
          if (b[2]) begin
            for (k = 0; k < 40; k = k + 1) begin
              spi_mosi = (k < 8) ? c[7 - k] : d[39 - k];
              @(negedge core_clk);
            end
            spi_mosi = 1'b0;
          end
        end
        8'h2A: begin
          core_run = b[0];
          clock_change_time = $realtime;
          if (!b[0])
            wait (core_clk == 1'b0);
        end
        8'h2B: pause_nibble = b;
        8'h2C: begin
          spi_read(a[6:0], 0, value);
          if (value - vars[b[3:0]] < c || value - vars[b[3:0]] > d)
            fail($sformatf("register 0x%02h moved by %0d, outside %0d to %0d", a[6:0], value - vars[b[3:0]], c, d));
        end
        default: fail($sformatf("unknown step 0x%02h at line %0d of the script", code, pc));
      endcase
    end
    fail("script ran off its end");
  end

endmodule
