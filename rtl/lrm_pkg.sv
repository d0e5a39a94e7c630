// Shared sizes, field layouts and SECDED codes of the lookup-result merge buffer.
package lrm_pkg;

  // SIZES
  localparam int ENTRIES = 128;            // entries per bank, 96 to 128, multiple of 4
  localparam int BANKS = 4;
  localparam int TAGS = BANKS * ENTRIES;
  localparam int TAG_W = 9;
  localparam int ENTRY_W = 7;
  localparam int PORTS = 3;                // EM, LPM, TCAM
  localparam int FIELDS = 4;
  localparam int FIELD_W = 24;
  localparam int META_W = 224;
  localparam int RETURN_DEPTH = 8;         // return buffer entries per port
  localparam int SCAN_CHAINS = 24;
  localparam int BANK_CHAINS = 4;
  localparam int HUB_CHAINS = 4;

  // SECDED LAYOUTS
  localparam int QUARTER_W = 56;
  localparam int QUARTER_CODE_W = 63;      // 56 data, 6 Hamming, 1 overall parity
  localparam int META_CODE_W = 4 * QUARTER_CODE_W;
  localparam int FIELD_CODE_W = 30;        // 24 data, 5 Hamming, 1 overall parity

  // RECORD LAYOUT
  localparam int REC_DATA_W = META_W + FIELDS * FIELD_W;   // 320
  localparam int REC_STATUS_W = 10;        // bank record status, without the tag
  localparam int REL_STATUS_W = 19;

  localparam logic [31:0] ID_VALUE = 32'h4C52_4D10;

  // HAMMING POSITIONS
  // Data bit j sits at the j-th code position (from 3) that is not a power of two.
  function automatic logic [6*QUARTER_W-1:0] positions56();
    logic [6*QUARTER_W-1:0] table_bits;
    int position;
    position = 3;
    for (int j = 0; j < QUARTER_W; j++) begin
      while ((position & (position - 1)) == 0)
        position = position + 1;
      table_bits[6*j +: 6] = 6'(position);
      position = position + 1;
    end
    return table_bits;
  endfunction

  function automatic logic [6*QUARTER_W-1:0] masks56();
    logic [6*QUARTER_W-1:0] table_bits;
    logic [6*QUARTER_W-1:0] positions;
    positions = positions56();
    for (int i = 0; i < 6; i++)
      for (int j = 0; j < QUARTER_W; j++)
        table_bits[QUARTER_W*i + j] = positions[6*j + i];
    return table_bits;
  endfunction

  function automatic logic [5*FIELD_W-1:0] positions24();
    logic [5*FIELD_W-1:0] table_bits;
    int position;
    position = 3;
    for (int j = 0; j < FIELD_W; j++) begin
      while ((position & (position - 1)) == 0)
        position = position + 1;
      table_bits[5*j +: 5] = 5'(position);
      position = position + 1;
    end
    return table_bits;
  endfunction

  function automatic logic [5*FIELD_W-1:0] masks24();
    logic [5*FIELD_W-1:0] table_bits;
    logic [5*FIELD_W-1:0] positions;
    positions = positions24();
    for (int i = 0; i < 5; i++)
      for (int j = 0; j < FIELD_W; j++)
        table_bits[FIELD_W*i + j] = positions[5*j + i];
    return table_bits;
  endfunction

  localparam logic [6*QUARTER_W-1:0] POS56 = positions56();
  localparam logic [6*QUARTER_W-1:0] MASK56 = masks56();
  localparam logic [5*FIELD_W-1:0] POS24 = positions24();
  localparam logic [5*FIELD_W-1:0] MASK24 = masks24();

  // 56-BIT CODE
  // Code word: {overall parity, check[5:0], data[55:0]}
  function automatic logic [QUARTER_CODE_W-1:0] secded56_encode(input logic [QUARTER_W-1:0] data);
    logic [5:0] check;
    for (int i = 0; i < 6; i++)
      check[i] = ^(data & MASK56[QUARTER_W*i +: QUARTER_W]);
    return {^{check, data}, check, data};
  endfunction

  // Decoded result: {uncorrectable, corrected, data}
  function automatic logic [QUARTER_W+1:0] secded56_decode(input logic [QUARTER_CODE_W-1:0] code);
    logic [QUARTER_W-1:0] data;
    logic [5:0] syndrome;
    logic overall;
    logic in_range;
    data = code[QUARTER_W-1:0];
    for (int i = 0; i < 6; i++)
      syndrome[i] = code[QUARTER_W+i] ^ (^(data & MASK56[QUARTER_W*i +: QUARTER_W]));
    overall = ^code;
    for (int j = 0; j < QUARTER_W; j++)
      if (overall && syndrome == POS56[6*j +: 6])
        data[j] = ~data[j];
    in_range = syndrome <= POS56[6*(QUARTER_W-1) +: 6];
    return {(overall && !in_range) || (!overall && syndrome != 6'd0), overall && in_range, data};
  endfunction

  // 24-BIT CODE
  // Code word: {overall parity, check[4:0], data[23:0]}
  function automatic logic [FIELD_CODE_W-1:0] secded24_encode(input logic [FIELD_W-1:0] data);
    logic [4:0] check;
    for (int i = 0; i < 5; i++)
      check[i] = ^(data & MASK24[FIELD_W*i +: FIELD_W]);
    return {^{check, data}, check, data};
  endfunction

  // Decoded result: {uncorrectable, corrected, data}
  function automatic logic [FIELD_W+1:0] secded24_decode(input logic [FIELD_CODE_W-1:0] code);
    logic [FIELD_W-1:0] data;
    logic [4:0] syndrome;
    logic overall;
    logic in_range;
    data = code[FIELD_W-1:0];
    for (int i = 0; i < 5; i++)
      syndrome[i] = code[FIELD_W+i] ^ (^(data & MASK24[FIELD_W*i +: FIELD_W]));
    overall = ^code;
    for (int j = 0; j < FIELD_W; j++)
      if (overall && syndrome == POS24[5*j +: 5])
        data[j] = ~data[j];
    in_range = syndrome <= POS24[5*(FIELD_W-1) +: 5];
    return {(overall && !in_range) || (!overall && syndrome != 5'd0), overall && in_range, data};
  endfunction

endpackage
