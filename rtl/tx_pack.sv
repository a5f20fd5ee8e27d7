// Transmit packer: reads each block's data bytes from the ingress FIFO and
// places them into the block's data lanes. A block's bytes start at its stream
// offset and are read from its own row as three 8-byte chunks at separate
// column addresses, which always covers the up to 16 bytes from any byte in the
// first chunk. A byte window then aligns them, and each marked lane takes the
// next byte. Lanes without a mark, and data lanes past the bytes present, are 0.
module tx_pack #(
  parameter int CHANNELS = 32
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       l_s_ready,

  // line copies of the region settings
  input  logic [CHANNELS-1:0][6:0]   base,
  input  logic [CHANNELS-1:0][2:0]   size_log2,

  // schedule, block channels in cycle n + 3, block outputs in cycle n + 4
  // and marks in cycle n + 6
  input  logic [1:0][4:0]            blk_chan_ahead,
  input  logic                       blk_valid,
  input  logic [1:0]                 blk_used,
  input  logic [1:0][4:0]            blk_chan,
  input  logic [1:0][4:0]            blk_count,
  input  logic [1:0][4:0]            blk_bytes,
  input  logic [1:0][12:0]           blk_offset,
  input  logic [1:0][15:0]           blk_marks,

  // write pointers from the client and the read pointers back to it
  input  logic [CHANNELS-1:0][7:0]   wp_gray,
  input  logic [CHANNELS-1:0][12:0]  chan_offset,
  output logic [CHANNELS-1:0][12:0]  limit,
  output logic [CHANNELS-1:0][7:0]   rp_gray,

  // ingress FIFO read ports, row r and column c
  output logic [1:0][3:0]            fifo_ren,
  output logic [1:0][3:0][6:0]       fifo_raddr,
  input  logic [1:0][3:0][63:0]      fifo_rdata,

  output logic                       ln_tx_valid,
  output logic [255:0]               ln_tx_data,
  output logic [CHANNELS-1:0]        underflow_evt
);

  // pointer crossings
  logic [CHANNELS-1:0][7:0] wp_sync;

  sync_cell #(.WIDTH(CHANNELS * 8), .STAGES(2)) u_wp_sync (
    .clk (clk),
    .d   (wp_gray),
    .q   (wp_sync)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_pointer
    logic [7:0] wp_binary;

    for (genvar i = 0; i < 8; i++) begin : g_bit
      assign wp_binary[i] = ^wp_sync[c][7:i];
    end

    // While the client is in reset its pointer is not believed, so the region
    // reads as empty in the same cycle that the flush is seen.
    assign limit[c] = l_s_ready ? {wp_binary, 5'b0} : chan_offset[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        rp_gray[c] <= '0;
      end else begin
        rp_gray[c] <= chan_offset[c][12:5] ^ {1'b0, chan_offset[c][12:6]};
      end
    end
  end

  // underflow events
  always_ff @(posedge clk) begin
    if (rst) begin
      underflow_evt <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        underflow_evt[c] <= 1'b0;
        for (int k = 0; k < 2; k++) begin
          if (blk_valid && l_s_ready && blk_used[k] && blk_chan[k] == 5'(c) && blk_bytes[k] < blk_count[k]) begin
            underflow_evt[c] <= 1'b1;
          end
        end
      end
    end
  end

  // Region of each block, looked up a cycle ahead from the channel that
  // blk_chan takes next, so the address stage only masks and adds.
  logic [1:0][6:0] region_base;
  logic [1:0][6:0] region_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      region_base <= '0;
      region_mask <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        region_base[k] <= base[blk_chan_ahead[k]];
        region_mask[k] <= 7'((8'd1 << size_log2[blk_chan_ahead[k]]) - 8'd1);
      end
    end
  end

  // read addresses, cycle n + 4
  logic [1:0][3:0]      read_en;
  logic [1:0][3:0][6:0] read_addr;

  // Columns below the first chunk's column already hold the next word, so
  // each block needs only two addresses.
  for (genvar k = 0; k < 2; k++) begin : g_address
    logic [1:0] first_column;
    logic [6:0] word;
    logic [6:0] word_addr;
    logic [6:0] next_addr;

    assign first_column = blk_offset[k][4:3];
    assign word = blk_offset[k][11:5];
    assign word_addr = region_base[k] + (word & region_mask[k]);
    assign next_addr = region_base[k] + ((word + 7'd1) & region_mask[k]);

    for (genvar col = 0; col < 4; col++) begin : g_column
      logic [1:0] index;

      assign index = 2'(col) - first_column;
      assign read_en[k][col] = blk_valid && blk_used[k] && blk_bytes[k] != 5'd0 && index != 2'd3;
      assign read_addr[k][col] = 2'(col) < first_column ? next_addr : word_addr;
    end
  end

  logic            r5_valid;
  logic [1:0]      r5_used;
  logic [1:0][4:0] r5_offset;
  logic [1:0][4:0] r5_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_ren <= '0;
      fifo_raddr <= '0;
      r5_valid <= 1'b0;
      r5_used <= '0;
      r5_offset <= '0;
      r5_bytes <= '0;
    end else begin
      fifo_ren <= read_en;
      fifo_raddr <= read_addr;
      r5_valid <= blk_valid;
      r5_used <= blk_used;
      r5_offset[0] <= blk_offset[0][4:0];
      r5_offset[1] <= blk_offset[1][4:0];
      r5_bytes[0] <= l_s_ready ? blk_bytes[0] : 5'd0;
      r5_bytes[1] <= l_s_ready ? blk_bytes[1] : 5'd0;
    end
  end

  // Every bit of a byte rotates alike, so each of the eight bit slices gets
  // its own copy of the offset, which then drives about 30 muxes. The keep
  // attribute stops synthesis from merging the copies again.
  logic                 r6_valid;
  logic [1:0][7:0][4:0] r6_offset;
  logic [1:0][15:0]     r6_present;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      r6_offset <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          r6_offset[k][bit_index] <= r5_offset[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r6_valid <= 1'b0;
      r6_present <= '0;
    end else begin
      r6_valid <= r5_valid;
      for (int k = 0; k < 2; k++) begin
        for (int w = 0; w < 16; w++) begin
          r6_present[k][w] <= r5_used[k] && 5'(w) < r5_bytes[k];
        end
      end
    end
  end

  // byte window, cycle n + 6
  logic [1:0][15:0][7:0] window;

  // The four columns hold the 32 bytes of a word in a ring, so the window is
  // the ring rotated by the offset's low five bits. We rotate by 16, 8, 4, 2
  // and 1 in turn and keep only the bytes that a later step still needs.
  for (genvar k = 0; k < 2; k++) begin : g_window
    logic [31:0][7:0] ring;

    assign ring = fifo_rdata[k];

    for (genvar b = 0; b < 8; b++) begin : g_slice
      logic [4:0]  offset;
      logic [30:0] by16;
      logic [22:0] by8;
      logic [18:0] by4;
      logic [16:0] by2;
      logic [15:0] by1;

      assign offset = r6_offset[k][b];

      for (genvar i = 0; i < 31; i++) begin : g_by16
        assign by16[i] = offset[4] ? ring[(i + 16) % 32][b] : ring[i][b];
      end

      for (genvar i = 0; i < 23; i++) begin : g_by8
        assign by8[i] = offset[3] ? by16[i + 8] : by16[i];
      end

      for (genvar i = 0; i < 19; i++) begin : g_by4
        assign by4[i] = offset[2] ? by8[i + 4] : by8[i];
      end

      for (genvar i = 0; i < 17; i++) begin : g_by2
        assign by2[i] = offset[1] ? by4[i + 2] : by4[i];
      end

      for (genvar i = 0; i < 16; i++) begin : g_by1
        assign by1[i] = offset[0] ? by2[i + 1] : by2[i];
        assign window[k][i][b] = by1[i] & r6_present[k][i];
      end
    end
  end

  // Mark counts below lanes 4, 8 and 12 go with the window, so that stage 7
  // only adds the marks inside a group of four lanes.
  logic [1:0][3:1][3:0] group_base;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      group_base[k][1] = 4'($countones(blk_marks[k][3:0]));
      group_base[k][2] = group_base[k][1] + 4'($countones(blk_marks[k][7:4]));
      group_base[k][3] = group_base[k][2] + 4'($countones(blk_marks[k][11:8]));
    end
  end

  logic                  r7_valid;
  logic [1:0][15:0][7:0] r7_window;
  logic [1:0][15:0]      r7_marks;
  logic [1:0][3:1][3:0]  r7_group_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      r7_valid <= 1'b0;
      r7_window <= '0;
      r7_marks <= '0;
      r7_group_base <= '0;
    end else begin
      r7_valid <= r6_valid;
      r7_window <= window;
      r7_marks <= blk_marks;
      r7_group_base <= group_base;
    end
  end

  // expansion into the data lanes, cycle n + 7
  logic [1:0][15:0][3:0] lane_index;
  logic [255:0]          expanded;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (lane % 4 == 0) begin
          lane_index[k][lane] = lane < 4 ? 4'd0 : r7_group_base[k][lane / 4];
        end else begin
          lane_index[k][lane] = lane_index[k][lane - 1] + {3'b0, r7_marks[k][lane - 1]};
        end
      end
    end
  end

  // Lane L has at most L marked lanes below it, so it only ever takes one of
  // the window bytes 0 to L. Bounding the mux halves its size.
  for (genvar k = 0; k < 2; k++) begin : g_expand
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      logic [7:0] value;

      always_comb begin
        value = 8'h00;
        for (int i = 0; i <= lane; i++) begin
          if (lane_index[k][lane] == 4'(i)) begin
            value = r7_window[k][i];
          end
        end
      end

      assign expanded[128 * k + 8 * lane +: 8] = r7_marks[k][lane] ? value : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ln_tx_valid <= 1'b0;
      ln_tx_data <= '0;
    end else begin
      ln_tx_valid <= r7_valid;
      ln_tx_data <= r7_valid ? expanded : 256'd0;
    end
  end

endmodule
