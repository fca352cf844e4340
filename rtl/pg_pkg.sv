// Miyakodori-PG package

package pg_pkg;

  // Sizing
  parameter int LANES = 8;
  parameter int HEADS = 8;

  // Coordinates
  parameter int COORD_W = 20;
  parameter int WARP_W = 22;
  parameter int QUAD_W = 8 * COORD_W;
  parameter int BQ_W = 8 * WARP_W;

  // Mesh
  parameter int MESH_NODES = 81;

  // Broadcast flow control: a head raises bq_ready only with room for this many quads
  parameter int BQ_CREDIT = 8;

  // Tile buffers
  parameter int TILE_COLS = 256;
  parameter int TILE_ROWS = 128;
  parameter int BANKS = 8;
  parameter int BANK_DEPTH = 256;
  parameter int MACROS = 32;

  // Frame stream
  parameter int FRAME_W = 32;

  // Scan chains
  parameter int HEAD_CHAINS = 8;
  parameter int TOP_CHAINS = 9;

  // CSR bus between the hub and the heads
  parameter int CSR_ADDR_W = 8;

endpackage
