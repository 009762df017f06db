// DFI command codes used by the memory controller units.
package mc_pkg;

  // DFI COMMAND CODES
  localparam logic [3:0] CMD_NOP = 4'd0;
  localparam logic [3:0] CMD_ACT = 4'd1;
  localparam logic [3:0] CMD_RD = 4'd2;
  localparam logic [3:0] CMD_WR = 4'd3;
  localparam logic [3:0] CMD_PRE = 4'd4;
  localparam logic [3:0] CMD_PREA = 4'd5;
  localparam logic [3:0] CMD_REF = 4'd6;
  localparam logic [3:0] CMD_SRE = 4'd7;

endpackage
