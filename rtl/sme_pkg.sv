// Shared sizes and record types of the SME.
package sme_pkg;

  localparam int CHANNELS = 4;
  localparam int STAGES = 8;
  localparam int PSUM_W = 21;
  localparam int ACC_W = 32;

  // Writeback credits and the rows that sme_writeback holds, equal to the
  // credit loop at one row a cycle. A row in the feeder's row register takes
  // 8 cycles through the array stages, 1 to resolve, 4 through A0 to A3 and
  // 1 into the writeback output register. The GRF takes it and credit_return
  // is registered in 1 more, the credit counter takes the return in 1, and
  // the next row enters the feeder's register after 1, so 17 in all.
  localparam int WB_DEPTH = 17;

  // DISPATCHER INSTRUCTION
  typedef struct packed {
    logic [14:0] reserved;
    logic [6:0]  dst_reg;
    logic [7:0]  acc_row;
    logic [6:0]  wgt_reg;
    logic [7:0]  src_stride;
    logic [4:0]  src_offset;
    logic [6:0]  src_reg;
    logic        writeback;
    logic        clear;
    logic        wgt_signed;
    logic        src_signed;
    logic [2:0]  rows_m1;
  } instr_t;

  // INSTRUCTION AT THE FEEDER
  typedef struct packed {
    logic [2:0] rows_m1;
    logic       src_signed;
    logic       wgt_signed;
    logic       clear;
    logic       writeback;
    logic [7:0] acc_row;
    logic [6:0] dst_reg;
    logic       bank;
    logic [4:0] slot;
  } inst_ctrl_t;

  // ROW CONTROL THROUGH THE ARRAY AND ACCUMULATOR
  typedef struct packed {
    logic       src_signed;
    logic       wgt_signed;
    logic       clear;
    logic       writeback;
    logic [7:0] acc_row;
    logic [6:0] wb_addr;
    logic       wb_half;
  } row_ctrl_t;

endpackage
