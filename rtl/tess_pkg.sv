// Arcosolium-TESS shared parameters
package tess_pkg;

  // tile array
  localparam int TILES = 16;
  localparam int LANES = 16;
  localparam int TILE_LATENCY = 13;

  // formats
  localparam int TRIANGLE_BITS = 13;
  localparam int TABLE_BITS = 512;
  localparam int RECORD_BITS = 128;
  localparam int PATCH_BITS = 64;
  localparam int COORD_BITS = 15;
  localparam int INDEX_BITS = 21;
  localparam int FACTOR_BITS = 7;
  localparam int RING_BITS = 5;
  localparam int PREFIX_COUNT = 32;

  // patch word fields
  localparam int PATCH_ID_LSB = 0;
  localparam int PATCH_BASE_LSB = 16;
  localparam int PATCH_FACTOR_LSB = 37;
  localparam int PATCH_RESERVED_LSB = 44;

  // table word fields
  localparam int TABLE_FACTOR_LSB = 416;
  localparam int TABLE_ID_LSB = 423;
  localparam int TABLE_BASE_LSB = 439;

  // record fields
  localparam int RECORD_INDEX_LSB = 90;
  localparam int RECORD_FACTOR_LSB = 111;
  localparam int RECORD_RING_LSB = 118;
  localparam int RECORD_INNER_LSB = 123;
  localparam int RECORD_VALID_BIT = 126;
  localparam int RECORD_LAST_BIT = 127;

  // staging
  localparam int STAGING_WAVES = 128;
  localparam int TABLE_DEPTH = 64;

endpackage
