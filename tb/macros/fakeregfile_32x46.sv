// Simulation model of the 32x46 two-clock register file macro
module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [4:0]  raddr_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  output logic [45:0] rdata_out
);

  logic [45:0] memory [32];
  logic [45:0] read_data;

  // Collision tracking. The trackers are updated with blocking assignments so
  // that a read and a write on the same time step see each other.
  /* verilator lint_off BLKSEQ */
  realtime write_edge;
  realtime write_period;
  realtime write_time;
  logic [4:0]  write_row;
  logic        write_seen;
  realtime read_edge;
  realtime read_period;
  realtime read_time;
  logic [4:0]  read_row;
  logic        read_seen;
  int          corrupt_count;
  int          corrupt_seen;

  initial begin
    write_edge = 0.0;
    write_period = 0.0;
    write_seen = 1'b0;
    read_edge = 0.0;
    read_period = 0.0;
    read_seen = 1'b0;
    corrupt_count = 0;
    corrupt_seen = 0;
  end

  // A write edge that falls inside the read cycle of the same row spoils the
  // data already read. Only the latest read needs checking, because the output
  // holds exactly that one.
  always @(posedge wclk) begin
    if (write_edge > 0.0) begin
      write_period = $realtime - write_edge;
    end
    write_edge = $realtime;
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_seen && read_row == waddr_in && $realtime - read_time < read_period) begin
        corrupt_count = corrupt_count + 1;
      end
      write_time = $realtime;
      write_row = waddr_in;
      write_seen = 1'b1;
    end
  end

  // A read edge inside the write cycle of the same row returns X
  always @(posedge rclk) begin
    if (read_edge > 0.0) begin
      read_period = $realtime - read_edge;
    end
    read_edge = $realtime;
    if (ren_in) begin
      if (write_seen && write_row == raddr_in && $realtime - write_time < write_period) begin
        read_data <= 'x;
      end else begin
        read_data <= memory[raddr_in];
      end
      corrupt_seen = corrupt_count;
      read_time = $realtime;
      read_row = raddr_in;
      read_seen = 1'b1;
    end
  end

  /* verilator lint_on BLKSEQ */

  assign rdata_out = (corrupt_seen == corrupt_count) ? read_data : 'x;

endmodule
