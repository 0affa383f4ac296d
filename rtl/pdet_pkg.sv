package pdet_pkg;

  // register map, byte addresses on apb_paddr[11:0]
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_EVT_DROPS  = 12'h00C;
  localparam logic [11:0] ADDR_NCO_INC    = 12'h010;
  localparam logic [11:0] ADDR_AGC_CFG    = 12'h014;
  localparam logic [11:0] ADDR_DSSS_CFG   = 12'h018;
  localparam logic [11:0] ADDR_DSSS_CODE  = 12'h01C;
  localparam logic [11:0] ADDR_CHIRP_CFG  = 12'h020;
  localparam logic [11:0] ADDR_LANE_BASE  = 12'h100;
  localparam logic [11:0] ADDR_TABLE_BASE = 12'h400;
  localparam logic [11:0] ADDR_HIST0_BASE = 12'h800;
  localparam logic [11:0] ADDR_HIST1_BASE = 12'hC00;

  localparam logic [31:0] ID_VALUE = 32'h5044_4554;

  // event record kinds, evt_data[63:60]
  localparam logic [3:0] KIND_FSK   = 4'h1;
  localparam logic [3:0] KIND_DSSS  = 4'h2;
  localparam logic [3:0] KIND_CHIRP = 4'h3;

  typedef struct packed {
    logic        four_level;
    logic [15:0] step;
    logic [15:0] level;
    logic [31:0] sync_sign;
    logic [31:0] sync_mag;
    logic [5:0]  max_errors;
  } lane_cfg_t;

endpackage
