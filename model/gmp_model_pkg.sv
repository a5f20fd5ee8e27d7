// Reference model of the Jabiru-GMP line schedule, JC sideband and Cn filters
package gmp_model_pkg;

  localparam int CHANNELS = 24;
  localparam int MAX_ENTRIES = 80;
  localparam int BLOCK_BYTES = 16;
  localparam int WORD_BYTES = 32;

  // JC entry CRC-8, x^8 + x^3 + x^2 + 1, MSB first, init 0
  function automatic logic [7:0] jc_crc(logic [4:0] chan, logic [17:0] cm);
    logic [22:0] message;
    logic [7:0]  crc;
    logic        feedback;
    message = {chan, cm};
    crc = 8'h00;
    for (int i = 22; i >= 0; i--) begin
      feedback = crc[7] ^ message[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h0D;
    end
    return crc;
  endfunction

  // G.709 data position rule with m = 8, positions numbered from 1
  function automatic bit is_data(longint unsigned j, longint unsigned cm, longint unsigned p);
    if (p == 0)
      return 1'b0;
    return ((j * cm) % p) < cm;
  endfunction

  // Client test stream: a byte counter per channel with a slow term, so that
  // a slip of a whole multiple of 256 bytes still shows
  function automatic logic [7:0] client_byte(int chan, longint unsigned index);
    return 8'(index + (index >> 8) * 13 + longint'(chan) * 71 + 1);
  endfunction

  // Receive Cn filter, 8 fraction bits; restarts from Cm x 256 when Cm
  // leaves 0
  function automatic int rx_cn_next(int cn, int cm_previous, int cm);
    int target;
    target = cm * 256;
    if (cm_previous == 0 && cm != 0)
      return target;
    return cn + ((target - cn) >>> 3);
  endfunction

  // Bounds on a transmit Cm while the channel runs: Cn stays within
  // nominal +- nominal/1024, Cm adds the carried fraction and the level
  // correction of +-1
  function automatic int tx_cm_low(int nominal);
    int low;
    low = (nominal - nominal / 1024) / 256 - 1;
    return (low < 0) ? 0 : low;
  endfunction

  function automatic int tx_cm_high(int nominal, longint unsigned p);
    longint high;
    high = (nominal + nominal / 1024) / 256 + 2;
    return (high > longint'(p)) ? int'(p) : int'(high);
  endfunction

  // Calendar walk of one direction. Block b of a period belongs to entry
  // b mod N. Positions of a channel are counted across its blocks in line
  // order and restart at each period start.
  class gmp_schedule;
    int               entries;
    int               slot_blocks;
    bit               used[MAX_ENTRIES];
    int               chan[MAX_ENTRIES];
    int               slots[CHANNELS];
    longint unsigned  positions[CHANNELS];
    int               cm[CHANNELS];
    longint unsigned  done[CHANNELS];
    longint           block;

    function new();
      entries = 40;
      slot_blocks = 8;
      for (int e = 0; e < MAX_ENTRIES; e++) begin
        used[e] = 1'b0;
        chan[e] = 0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        slots[c] = 0;
        positions[c] = 0;
        cm[c] = 0;
        done[c] = 0;
      end
      block = 0;
    endfunction

    function void set_calendar(int n_entries, int s, bit entry_used[MAX_ENTRIES],
                               int entry_chan[MAX_ENTRIES]);
      entries = n_entries;
      slot_blocks = s;
      for (int c = 0; c < CHANNELS; c++)
        slots[c] = 0;
      for (int e = 0; e < MAX_ENTRIES; e++) begin
        used[e] = (e < n_entries) && entry_used[e];
        chan[e] = entry_chan[e];
        if (used[e])
          slots[chan[e]]++;
      end
      for (int c = 0; c < CHANNELS; c++)
        positions[c] = longint'(BLOCK_BYTES) * slots[c] * slot_blocks;
    endfunction

    function void start_period(int cm_next[CHANNELS]);
      for (int c = 0; c < CHANNELS; c++) begin
        cm[c] = cm_next[c];
        done[c] = 0;
      end
      block = 0;
    endfunction

    function longint period_words();
      return longint'(entries) * slot_blocks / 2;
    endfunction

    // Next block in line order: owner and data marks of its 16 lanes
    function void next_block(output bit block_used, output int block_chan,
                             output logic [15:0] data_mask);
      int e;
      e = int'(block % entries);
      block_used = used[e];
      block_chan = chan[e];
      data_mask = '0;
      if (used[e]) begin
        for (int lane = 0; lane < BLOCK_BYTES; lane++)
          data_mask[lane] = is_data(done[block_chan] + lane + 1, cm[block_chan],
                                    positions[block_chan]);
        done[block_chan] += BLOCK_BYTES;
      end
      block++;
    endfunction

    function bit period_overrun();
      return block > longint'(entries) * slot_blocks;
    endfunction
  endclass

endpackage
