// Shared sizes and record types of the SME.
package sme_pkg;

  localparam int CHANNELS = 4;
  localparam int STAGES = 8;
  localparam int PSUM_W = 21;
  localparam int ACC_W = 32;

  // credit loop, counted in sme_issue and sme_writeback
  localparam int WB_DEPTH = 20;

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
