package tmc_tb_pkg;

  // SIZES
  localparam int CLIENTS = 16;
  localparam int QUEUE_ENTRIES = 32;
  localparam int FRAME_SLOTS = 256;
  localparam int SLOT_CYCLES = 4;
  localparam int LINE_WORDS = 8;                 // 72-bit SDRAM beats per line
  localparam int LINE_BEATS = 4;                 // 128-bit AXI beats per line
  localparam int BANKS = 4;

  // SDRAM TIMING DEFAULTS (core cycles)
  localparam int DEFAULT_TRCD = 2;
  localparam int DEFAULT_TRP = 2;
  localparam int DEFAULT_TRAS = 4;
  localparam int DEFAULT_TRC = 5;
  localparam int DEFAULT_TWR = 5;
  localparam int DEFAULT_TRFC = 6;
  localparam int DEFAULT_TMRD = 1;
  localparam int DEFAULT_TREFI = 624;
  localparam int TRTP = 4;
  localparam int TPHY_WRLAT = 3;
  localparam int INIT_REFRESHES = 8;
  localparam logic [13:0] MODE_VALUE = 14'h0033;

  // The PHY model returns read data this many cycles after the READ is on the pins.
  localparam int PHY_READ_DELAY = 4;

  // BUCKET DEFAULTS
  localparam int DEFAULT_RATE = 1024;
  localparam int DEFAULT_BURST = 4;
  localparam int LEVEL_ONE_LINE = 4096;

  // RING
  localparam logic [2:0] RING_NODE = 3'd1;
  localparam logic [1:0] RING_READ = 2'b00;
  localparam logic [1:0] RING_WRITE = 2'b01;
  localparam logic [1:0] RING_READ_RESPONSE = 2'b10;
  localparam logic [1:0] RING_WRITE_RESPONSE = 2'b11;

  // REGISTER MAP
  localparam logic [9:0] REG_TABLE = 10'h000;
  localparam logic [9:0] REG_RATE = 10'h100;
  localparam logic [9:0] REG_BURST = 10'h110;
  localparam logic [9:0] REG_TRCD = 10'h120;
  localparam logic [9:0] REG_TRP = 10'h121;
  localparam logic [9:0] REG_TRAS = 10'h122;
  localparam logic [9:0] REG_TRC = 10'h123;
  localparam logic [9:0] REG_TWR = 10'h124;
  localparam logic [9:0] REG_TRFC = 10'h125;
  localparam logic [9:0] REG_TMRD = 10'h126;
  localparam logic [9:0] REG_TREFI = 10'h127;
  localparam logic [9:0] REG_STATUS = 10'h130;
  localparam logic [9:0] REG_ECC_CORRECTED = 10'h131;
  localparam logic [9:0] REG_ECC_UNCORRECTABLE = 10'h132;
  localparam logic [9:0] REG_QUEUE_PARITY = 10'h133;
  localparam logic [9:0] REG_CREDIT = 10'h140;
  localparam logic [9:0] REG_LEVEL = 10'h150;

  // AXI RESPONSES
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // PHY COMMANDS {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP = 4'b1111;
  localparam logic [3:0] CMD_ACT = 4'b0011;
  localparam logic [3:0] CMD_READ = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_PRE = 4'b0010;
  localparam logic [3:0] CMD_REF = 4'b0001;
  localparam logic [3:0] CMD_MRS = 4'b0000;

  // SEC-DED
  // H columns of data bits 0 to 63, as tabulated in the interface specification (section
  // ECC). Check bit r has the unit column 1 << r.
  localparam bit CHECK_BITS_KNOWN = 1'b1;
  localparam logic [7:0] H_DATA_COLUMNS [64] = '{
    8'h07, 8'h0B, 8'h13, 8'h23, 8'h43, 8'h83, 8'h0D, 8'h15,
    8'h25, 8'h45, 8'h85, 8'h19, 8'h29, 8'h49, 8'h89, 8'h31,
    8'h51, 8'h91, 8'h61, 8'hA1, 8'hC1, 8'h0E, 8'h16, 8'h26,
    8'h46, 8'h86, 8'h1A, 8'h2A, 8'h4A, 8'h8A, 8'h32, 8'h52,
    8'h92, 8'h62, 8'hA2, 8'hC2, 8'h1C, 8'h2C, 8'h4C, 8'h8C,
    8'h34, 8'h54, 8'h94, 8'h64, 8'hA4, 8'hC4, 8'h38, 8'h58,
    8'h98, 8'h68, 8'hA8, 8'hC8, 8'h70, 8'hB0, 8'hD0, 8'hE0,
    8'h1F, 8'h3E, 8'h7C, 8'hF8, 8'hF1, 8'hE3, 8'hC7, 8'h8F
  };

  function automatic logic [7:0] secded_check(logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) check = check ^ H_DATA_COLUMNS[i];
    end
    return check;
  endfunction

  // LINE ADDRESS
  // A line is addr[28:6]: {row[13:0], bank[1:0], column line[6:0]}.
  function automatic logic [22:0] line_of(logic [31:0] addr);
    return addr[28:6];
  endfunction

  function automatic logic [31:0] address_of(logic [1:0] bank, logic [13:0] row, logic [6:0] column);
    return {3'b000, row, bank, column, 6'b000000};
  endfunction

  function automatic logic [1:0] bank_of_line(logic [22:0] line);
    return line[8:7];
  endfunction

  function automatic logic [13:0] row_of_line(logic [22:0] line);
    return line[22:9];
  endfunction

  function automatic logic [6:0] column_of_line(logic [22:0] line);
    return line[6:0];
  endfunction

  function automatic bit is_malformed(logic [31:0] addr, logic [7:0] len, logic [2:0] size,
                                      logic [1:0] burst);
    return (burst != 2'b01) || (len != 8'd3) || (size != 3'd4) || (addr[5:0] != 6'd0) ||
           (addr[31:29] != 3'd0);
  endfunction

  function automatic int popcount72(logic [71:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 72; i++) count += int'(value[i]);
    return count;
  endfunction

  // SDRAM COLUMN EVENT
  // One per READ or WRITE on the pins. Reads carry the stored words and the bit flips
  // that the PHY model applied on the way back; writes carry the words as written.
  typedef struct packed {
    longint cycle;
    logic write;
    logic poisoned;
    logic [22:0] line;
    logic [LINE_WORDS-1:0][71:0] words;
    logic [LINE_WORDS-1:0][71:0] flips;
  } column_event_t;

  // Write data carries its write serial in the top 16 bits of every 64-bit word, so the
  // scoreboard can tell which write a line on the bus came from.
  function automatic logic [63:0] write_word(int serial, int word, logic [47:0] noise);
    return {serial[15:0], noise[47:4], word[3:0]};
  endfunction

  function automatic int serial_of_word(logic [63:0] word);
    return int'(word[63:48]);
  endfunction

  // REQUEST AS SEEN AT THE AXI PORT
  class tmc_request;
    int serial;
    bit write;
    bit malformed;
    bit dropped;                                 // cut by a core reset
    int epoch;
    logic [3:0] id;
    logic [31:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [22:0] line;
    longint accept_cycle;                        // AR or AW handshake
    longint ready_cycle;                         // writes: later of AW and last W handshake
    int beats;
    logic [127:0] data [LINE_BEATS];
    int column_index;
    longint column_cycle;
    longint response_cycle;                      // last R beat or B handshake
    int min_column;                              // reads: the READ must come after this column
    int response_beats;
    longint not_before;                          // bench: earliest handshake cycle
    longint w_not_before;                        // bench: earliest cycle of the first W beat
    bit directed;                                // bench: from a run's own list

    function new();
      serial = 0;
      write = 1'b0;
      malformed = 1'b0;
      dropped = 1'b0;
      epoch = 0;
      beats = 0;
      column_index = -1;
      column_cycle = -1;
      response_cycle = -1;
      min_column = -1;
      response_beats = 0;
      not_before = 0;
      w_not_before = 0;
      directed = 1'b0;
      for (int k = 0; k < LINE_BEATS; k++) data[k] = '0;
    endfunction
  endclass

endpackage
