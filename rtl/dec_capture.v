module dec_capture (
  input             clk_dec,
  input             rst_dec_n,
  input             scan_en,

  // dec pins
  input      [3:0]  dec_data,
  input             dec_valid,
  input             dec_last,

  // slot handshakes with the core
  input      [3:0]  arm_toggle,
  input      [3:0]  release_toggle,
  input      [23:0] slot_index,
  input      [15:0] slot_epoch,
  output reg [3:0]  done_toggle,
  output reg [3:0]  done_status,
  output reg [3:0]  ack_toggle,
  output reg        drop_toggle,

  // return buffer port a
  output reg        rb_wr_en,
  output reg [7:0]  rb_wr_addr,
  output reg [15:0] rb_wr_data
);

  // pin flops
  reg [3:0] data_q;
  reg       valid_q;
  reg       last_q;

  always @(posedge clk_dec or negedge rst_dec_n) begin
    if (!rst_dec_n) begin
      data_q <= 4'd0;
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      data_q <= dec_data;
      valid_q <= dec_valid;
      last_q <= dec_last;
    end
  end

  // core toggles
  wire [7:0] core_toggles;
  reg  [3:0] arm_seen;
  reg  [3:0] release_seen;

  sync_2ff #(.WIDTH(8)) u_sync (
    .clk   (clk_dec),
    .rst_n (rst_dec_n),
    .d     ({release_toggle, arm_toggle}),
    .q     (core_toggles)
  );

  wire [3:0] arm_event = core_toggles[3:0] ^ arm_seen;
  wire [3:0] release_event = core_toggles[7:4] ^ release_seen;

  always @(posedge clk_dec or negedge rst_dec_n) begin
    if (!rst_dec_n) begin
      arm_seen <= 4'd0;
      release_seen <= 4'd0;
    end else begin
      arm_seen <= core_toggles[3:0];
      release_seen <= core_toggles[7:4];
    end
  end

  // nibble count, header and word packer only move on a valid nibble
  wire gclk;

  clock_gate u_gate (
    .clk     (clk_dec),
    .en      (valid_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  reg [8:0]  nibble;
  reg [11:0] low_nibbles;

  always @(posedge gclk or negedge rst_dec_n) begin
    if (!rst_dec_n) begin
      nibble <= 9'd0;
      low_nibbles <= 12'd0;
    end else begin
      low_nibbles <= {data_q, low_nibbles[11:4]};
      if (last_q) begin
        nibble <= 9'd0;
      end else if (nibble != 9'd511) begin
        nibble <= nibble + 9'd1;
      end
    end
  end

  // header check on nibble 3
  wire [15:0] header = {data_q, low_nibbles};
  wire [1:0]  header_slot = header[7:6];
  wire [5:0]  armed_index = slot_index[6*header_slot +: 6];
  wire [3:0]  armed_epoch = slot_epoch[4*header_slot +: 4];
  reg  [3:0]  slot_open;

  wire header_step = valid_q && nibble == 9'd3;
  wire header_good = header[15:13] == 3'd0
                  && slot_open[header_slot]
                  && !release_event[header_slot]
                  && header[5:0] == armed_index
                  && header[11:8] == armed_epoch;

  // frame state; a frame whose header passed keeps its slot claimed until dec_last, even
  // after a release has made it fail, so that the release is not confirmed under it
  reg       frame_claim;
  reg       frame_good;
  reg [1:0] frame_slot;
  reg       frame_status;
  wire      frame_released = release_event[frame_slot];
  wire      frame_end = valid_q & last_q;
  wire      frame_accept = frame_end && nibble == 9'd259 && frame_good && !frame_released;

  always @(posedge clk_dec or negedge rst_dec_n) begin
    if (!rst_dec_n) begin
      frame_claim <= 1'b0;
      frame_good <= 1'b0;
      frame_slot <= 2'd0;
      frame_status <= 1'b0;
    end else if (frame_end) begin
      frame_claim <= 1'b0;
      frame_good <= 1'b0;
    end else if (header_step) begin
      frame_claim <= header_good;
      frame_good <= header_good;
      frame_slot <= header_slot;
      frame_status <= header[12];
    end else if (frame_released) begin
      frame_good <= 1'b0;
    end
  end

  // word write, nibble 4 + 4k + j goes to bits 4j+3:4j of word k
  always @(posedge clk_dec or negedge rst_dec_n) begin
    if (!rst_dec_n) begin
      rb_wr_en <= 1'b0;
      rb_wr_addr <= 8'd0;
      rb_wr_data <= 16'd0;
    end else begin
      rb_wr_en <= valid_q && frame_good && !frame_released && nibble[1:0] == 2'd3
               && nibble >= 9'd7 && nibble <= 9'd259;
      rb_wr_addr <= {frame_slot, nibble[7:2] - 6'd1};
      rb_wr_data <= header;
    end
  end

  // an accepted frame reports done two cycles later, once its last word is in the macro, and
  // holds a release of its slot for one cycle more so that done and release_ack reach the core
  // at least two DCLK cycles apart
  reg       accept_1;
  reg       accept_2;
  reg       accept_3;
  reg [1:0] accept_slot;

  always @(posedge clk_dec or negedge rst_dec_n) begin
    if (!rst_dec_n) begin
      accept_1 <= 1'b0;
      accept_2 <= 1'b0;
      accept_3 <= 1'b0;
      accept_slot <= 2'd0;
    end else begin
      accept_1 <= frame_accept;
      accept_2 <= accept_1;
      accept_3 <= accept_2;
      if (frame_accept) begin
        accept_slot <= frame_slot;
      end
    end
  end

  always @(posedge clk_dec or negedge rst_dec_n) begin
    if (!rst_dec_n) begin
      done_toggle <= 4'd0;
      done_status <= 4'd0;
      drop_toggle <= 1'b0;
    end else begin
      if (accept_2) begin
        done_toggle[accept_slot] <= ~done_toggle[accept_slot];
        done_status[accept_slot] <= frame_status;
      end
      if (frame_end && !frame_accept) begin
        drop_toggle <= ~drop_toggle;
      end
    end
  end

  // a release is confirmed once no frame writes into the slot
  reg [3:0] release_wait;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slot
      wire writing = (frame_claim && frame_slot == s)
                  || ((accept_1 || accept_2 || accept_3) && accept_slot == s);

      always @(posedge clk_dec or negedge rst_dec_n) begin
        if (!rst_dec_n) begin
          slot_open[s] <= 1'b0;
          release_wait[s] <= 1'b0;
          ack_toggle[s] <= 1'b0;
        end else begin
          if (release_event[s]) begin
            slot_open[s] <= 1'b0;
            release_wait[s] <= 1'b1;
          end else if (arm_event[s]) begin
            slot_open[s] <= 1'b1;
          end else if (frame_accept && frame_slot == s) begin
            slot_open[s] <= 1'b0;
          end

          if (release_wait[s] && !writing) begin
            release_wait[s] <= 1'b0;
            ack_toggle[s] <= ~ack_toggle[s];
          end
        end
      end
    end
  endgenerate

endmodule
