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

  // schedule, block outputs in cycle n + 4 and marks in cycle n + 6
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

  // read addresses, cycle n + 4
  logic [1:0][3:0]      read_en;
  logic [1:0][3:0][6:0] read_addr;

  for (genvar k = 0; k < 2; k++) begin : g_address
    logic [9:0] first_chunk;
    logic [6:0] region_base;
    logic [6:0] region_mask;

    assign first_chunk = blk_offset[k][12:3];
    assign region_base = base[blk_chan[k]];
    assign region_mask = 7'((8'd1 << size_log2[blk_chan[k]]) - 8'd1);

    for (genvar col = 0; col < 4; col++) begin : g_column
      logic [1:0] index;
      logic [9:0] chunk;

      assign index = 2'(col) - first_chunk[1:0];
      assign chunk = first_chunk + {8'b0, index};
      assign read_en[k][col] = blk_valid && blk_used[k] && blk_bytes[k] != 5'd0 && index != 2'd3;
      assign read_addr[k][col] = region_base + (chunk[8:2] & region_mask);
    end
  end

  logic            r5_valid;
  logic [1:0]      r5_used;
  logic [1:0][1:0] r5_first_column;
  logic [1:0][2:0] r5_shift;
  logic [1:0][4:0] r5_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_ren <= '0;
      fifo_raddr <= '0;
      r5_valid <= 1'b0;
      r5_used <= '0;
      r5_first_column <= '0;
      r5_shift <= '0;
      r5_bytes <= '0;
    end else begin
      fifo_ren <= read_en;
      fifo_raddr <= read_addr;
      r5_valid <= blk_valid;
      r5_used <= blk_used;
      r5_first_column[0] <= blk_offset[0][4:3];
      r5_first_column[1] <= blk_offset[1][4:3];
      r5_shift[0] <= blk_offset[0][2:0];
      r5_shift[1] <= blk_offset[1][2:0];
      r5_bytes[0] <= l_s_ready ? blk_bytes[0] : 5'd0;
      r5_bytes[1] <= l_s_ready ? blk_bytes[1] : 5'd0;
    end
  end

  logic            r6_valid;
  logic [1:0][1:0] r6_first_column;
  logic [1:0][2:0] r6_shift;
  logic [1:0][4:0] r6_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      r6_valid <= 1'b0;
      r6_first_column <= '0;
      r6_shift <= '0;
      r6_bytes <= '0;
    end else begin
      r6_valid <= r5_valid;
      r6_first_column <= r5_first_column;
      r6_shift <= r5_shift;
      r6_bytes[0] <= r5_used[0] ? r5_bytes[0] : 5'd0;
      r6_bytes[1] <= r5_used[1] ? r5_bytes[1] : 5'd0;
    end
  end

  // byte window and lane indices, cycle n + 6
  logic [1:0][15:0][7:0] window;
  logic [1:0][15:0][3:0] lane_index;

  for (genvar k = 0; k < 2; k++) begin : g_window
    logic [23:0][7:0] chunks;

    for (genvar i = 0; i < 3; i++) begin : g_chunk
      logic [1:0] column;

      assign column = r6_first_column[k] + 2'(i);
      assign chunks[8 * i +: 8] = fifo_rdata[k][column];
    end

    for (genvar w = 0; w < 16; w++) begin : g_byte
      assign window[k][w] = (5'(w) < r6_bytes[k]) ? chunks[5'(w) + {2'b0, r6_shift[k]}] : 8'h00;
    end

    always_comb begin
      lane_index[k][0] = '0;
      for (int lane = 1; lane < 16; lane++) begin
        lane_index[k][lane] = lane_index[k][lane - 1] + {3'b0, blk_marks[k][lane - 1]};
      end
    end
  end

  logic                  r7_valid;
  logic [1:0][15:0][7:0] r7_window;
  logic [1:0][15:0][3:0] r7_index;
  logic [1:0][15:0]      r7_marks;

  always_ff @(posedge clk) begin
    if (rst) begin
      r7_valid <= 1'b0;
      r7_window <= '0;
      r7_index <= '0;
      r7_marks <= '0;
    end else begin
      r7_valid <= r6_valid;
      r7_window <= window;
      r7_index <= lane_index;
      r7_marks <= blk_marks;
    end
  end

  // expansion into the data lanes, cycle n + 7
  logic [255:0] expanded;

  for (genvar k = 0; k < 2; k++) begin : g_expand
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      assign expanded[128 * k + 8 * lane +: 8] = r7_marks[k][lane] ? r7_window[k][r7_index[k][lane]] : 8'h00;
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
