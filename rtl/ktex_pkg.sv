// Shared field layouts of the quad link, lane channel and tap port
package ktex_pkg;

  // pixel record
  localparam int PIXEL_BITS = 128;
  localparam int QUAD_BITS = 4 * PIXEL_BITS;

  localparam int PX_U_LSB = 0;
  localparam int PX_V_LSB = 16;
  localparam int PX_DU_LSB = 32;
  localparam int PX_DV_LSB = 48;
  localparam int PX_LOD_LSB = 64;
  localparam int PX_ANISO_LSB = 72;
  localparam int PX_TRI_BIT = 75;
  localparam int PX_REGION_LSB = 96;

  // cache geometry
  localparam int BANKS = 4;
  localparam int LINES_PER_BANK = 256;
  localparam int LINE_ADDR_BITS = 29;
  localparam int TAG_BITS = 19;
  localparam int MSHRS = 16;
  localparam int MSHR_BITS = 4;
  localparam int QUEUE_ENTRIES = 128;

  // lane channel
  localparam int PIX_MSG_BITS = 88;
  localparam logic [1:0] MSG_PIXEL = 2'd1;
  localparam logic [1:0] MSG_FILL = 2'd2;
  localparam logic [1:0] MSG_GRANT = 2'd3;

  localparam int MSG_U_LSB = 2;
  localparam int MSG_V_LSB = 18;
  localparam int MSG_DU_LSB = 34;
  localparam int MSG_DV_LSB = 50;
  localparam int MSG_LOD_LSB = 66;
  localparam int MSG_ANISO_LSB = 74;
  localparam int MSG_TRI_BIT = 77;
  localparam int MSG_HIT_BIT = 78;
  localparam int MSG_MINLOD_LSB = 79;
  localparam int MSG_MSHR_LSB = 79;
  localparam int MSG_WORD_LSB = 83;
  localparam int MSG_FILL_MSHR_LSB = 2;
  localparam int MSG_FILL_LINE_LSB = 6;

  // tap slot
  localparam int TAP_BITS = 48;
  localparam int TAP_SLOTS = 4;
  localparam int TAP_PORT_BITS = TAP_SLOTS * TAP_BITS;

  localparam int TAP_WEIGHT_LSB = 0;
  localparam int TAP_VFRAC_LSB = 10;
  localparam int TAP_UFRAC_LSB = 14;
  localparam int TAP_VINT_LSB = 18;
  localparam int TAP_UINT_LSB = 29;
  localparam int TAP_LEVEL_LSB = 40;
  localparam int TAP_LAST_BIT = 44;
  localparam int TAP_KIND_LSB = 45;
  localparam int TAP_VALID_BIT = 47;

  localparam logic [1:0] KIND_FINAL = 2'd0;
  localparam logic [1:0] KIND_PROVISIONAL = 2'd1;
  localparam logic [1:0] KIND_REPLAY = 2'd2;
  localparam logic [1:0] KIND_CONFIRM = 2'd3;

endpackage
