// ===========================================================================
// blw_cfg_pkg.sv : configuration codes and queued command format
// ===========================================================================

package blw_cfg_pkg;

  // Packet commands
  localparam logic [7:0] CODE_WRITE    = 8'h01;
  localparam logic [7:0] CODE_READ     = 8'h02;
  localparam logic [7:0] CODE_TBL_LOAD = 8'h03;
  localparam logic [7:0] CODE_TBL_READ = 8'h04;

  // Response status
  localparam logic [7:0] STATUS_OK        = 8'h00;
  localparam logic [7:0] STATUS_BUSY      = 8'h01;
  localparam logic [7:0] STATUS_REFUSED   = 8'h02;
  localparam logic [7:0] STATUS_MALFORMED = 8'h03;
  localparam logic [7:0] STATUS_TIMEOUT   = 8'h04;

  // Register addresses of one bank
  localparam logic [5:0] REG_CTRL      = 6'h00;
  localparam logic [5:0] REG_PARAM     = 6'h01;
  localparam logic [5:0] REG_LEVEL0    = 6'h02;
  localparam logic [5:0] REG_LEVEL1    = 6'h03;
  localparam logic [5:0] REG_LEVEL2    = 6'h04;
  localparam logic [5:0] REG_LEVEL3    = 6'h05;
  localparam logic [5:0] REG_LEVEL4    = 6'h06;
  localparam logic [5:0] REG_STATUS    = 6'h10;
  localparam logic [5:0] REG_ERR_POWER = 6'h11;
  localparam logic [5:0] REG_GAIN      = 6'h12;
  localparam logic [5:0] REG_BASELINE  = 6'h13;
  localparam logic [5:0] REG_MBIST     = 6'h14;

  // Operations carried through the command FIFO. OP_END carries no access
  // and only closes a packet whose last byte completed no command.
  typedef enum logic [2:0] {
    OP_END         = 3'd0,
    OP_WRITE       = 3'd1,
    OP_READ        = 3'd2,
    OP_TABLE_WRITE = 3'd3,
    OP_TABLE_READ  = 3'd4
  } command_op_t;

  typedef struct packed {
    command_op_t op;
    logic        last;
    logic [3:0]  tag;
    logic [1:0]  pair;
    logic [7:0]  address;
    logic [31:0] data;
  } command_t;

endpackage
