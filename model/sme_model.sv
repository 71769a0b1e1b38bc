package sme_model_pkg;

  // EXPECTED GRF WRITE
  typedef struct {
    int unsigned instr;          // instruction number
    int          row;
    bit [6:0]    addr;
    bit          half;
    bit [127:0]  data;
    bit          known;          // all old values came from defined rows
  } grf_write_t;

  // DECODED INSTRUCTION
  typedef struct {
    int       rows;
    bit       src_signed;
    bit       wgt_signed;
    bit       clear;
    bit       writeback;
    int       src_reg;
    int       src_offset;
    int       src_stride;
    int       wgt_reg;
    int       acc_row;
    int       dst_reg;
  } instr_fields_t;

  function automatic instr_fields_t decode(bit [63:0] instr);
    instr_fields_t f;
    f.rows       = int'(instr[2:0]) + 1;
    f.src_signed = instr[3];
    f.wgt_signed = instr[4];
    f.clear      = instr[5];
    f.writeback  = instr[6];
    f.src_reg    = int'(instr[13:7]);
    f.src_offset = int'(instr[18:14]);
    f.src_stride = int'(instr[26:19]);
    f.wgt_reg    = int'(instr[33:27]);
    f.acc_row    = int'(instr[41:34]);
    f.dst_reg    = int'(instr[48:42]);
    return f;
  endfunction

  function automatic bit [63:0] encode(instr_fields_t f);
    bit [63:0] instr;
    instr[2:0]   = 3'(f.rows - 1);
    instr[3]     = f.src_signed;
    instr[4]     = f.wgt_signed;
    instr[5]     = f.clear;
    instr[6]     = f.writeback;
    instr[13:7]  = 7'(f.src_reg);
    instr[18:14] = 5'(f.src_offset);
    instr[26:19] = 8'(f.src_stride);
    instr[33:27] = 7'(f.wgt_reg);
    instr[41:34] = 8'(f.acc_row);
    instr[48:42] = 7'(f.dst_reg);
    return instr;
  endfunction

  // Byte address of the first byte of row r, modulo the 4096-byte GRF
  function automatic int row_address(instr_fields_t f, int r);
    return (32 * f.src_reg + f.src_offset + r * f.src_stride) % 4096;
  endfunction

  // Weight register first, then every register holding a byte of a row,
  // ascending modulo 128 from the register of the first row's first byte.
  function automatic void read_list(bit [63:0] instr, ref int list[$]);
    instr_fields_t f = decode(instr);
    bit touched [128];
    int first;

    list.delete();
    list.push_back(f.wgt_reg);
    for (int r = 0; r < f.rows; r++)
      for (int d = 0; d < 8; d++)
        touched[((row_address(f, r) + d) % 4096) / 32] = 1;
    first = row_address(f, 0) / 32;
    for (int k = 0; k < 128; k++)
      if (touched[(first + k) % 128])
        list.push_back((first + k) % 128);
  endfunction

  // Registers written by an instruction, in row order, each once
  function automatic void write_list(bit [63:0] instr, ref int list[$]);
    instr_fields_t f = decode(instr);
    list.delete();
    if (f.writeback)
      for (int r = 0; r < f.rows; r += 2)
        list.push_back((f.dst_reg + r / 2) % 128);
  endfunction

  class sme_model;
    int          channels;
    bit [255:0]  grf [128];
    bit [31:0]   acc [256][4];
    bit          defined [256];
    int unsigned count;          // instructions executed since start

    function new(int channel_count = 4);
      channels = channel_count;
      count = 0;
      forget_rows();
    endfunction

    // A core reset leaves every accumulator row undefined
    function void forget_rows();
      foreach (defined[i])
        defined[i] = 0;
    endfunction

    function bit rows_defined(bit [63:0] instr);
      instr_fields_t f = decode(instr);
      for (int r = 0; r < f.rows; r++)
        if (!defined[(f.acc_row + r) % 256])
          return 0;
      return 1;
    endfunction

    function bit [7:0] grf_byte(int address);
      return grf[address / 32][8 * (address % 32) +: 8];
    endfunction

    function void write_half(int addr, bit half, bit [127:0] data);
      grf[addr][128 * half +: 128] = data;
    endfunction

    // Execute one instruction and append its GRF writes to writes
    function void execute(bit [63:0] instr, ref grf_write_t writes[$]);
      instr_fields_t f = decode(instr);
      bit [7:0]   source [8][8];
      bit [255:0] weights = grf[f.wgt_reg];

      // gather every row before any write lands
      for (int r = 0; r < f.rows; r++)
        for (int d = 0; d < 8; d++)
          source[r][d] = grf_byte((row_address(f, r) + d) % 4096);

      for (int r = 0; r < f.rows; r++) begin
        int         row = (f.acc_row + r) % 256;
        bit         known = f.clear || defined[row];
        grf_write_t write;

        for (int c = 0; c < channels; c++) begin
          bit [31:0] sum = f.clear ? 32'd0 : acc[row][c];
          for (int d = 0; d < 8; d++) begin
            bit [7:0]  wgt_byte = weights[8 * (d * channels + c) +: 8];
            int        s = f.src_signed ? int'($signed(source[r][d])) : int'(source[r][d]);
            int        w = f.wgt_signed ? int'($signed(wgt_byte)) : int'(wgt_byte);
            sum += 32'(s * w);
          end
          acc[row][c] = sum;
        end
        defined[row] = known;

        if (f.writeback) begin
          write.instr = count;
          write.row   = r;
          write.addr  = 7'((f.dst_reg + r / 2) % 128);
          write.half  = 1'(r % 2);
          write.known = known;
          write.data  = '0;
          for (int c = 0; c < channels; c++)
            write.data[32 * c +: 32] = acc[row][c];
          writes.push_back(write);
          write_half(write.addr, write.half, write.data);
        end
      end
      count++;
    endfunction
  endclass

endpackage
