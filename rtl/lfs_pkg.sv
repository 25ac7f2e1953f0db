// Shared constants of the Cooktown-LFS core.
package lfs_pkg;

  // FILTER UNIT LATENCIES
  localparam int DBF_LAT  = 2;   // lfs_dbf_filter, input to output
  localparam int CDEF_LAT = 5;   // lfs_cdef_pixel, input to output
  localparam int DIR_LAT  = 15;  // lfs_cdef_dir, last column to result

  // STREAM FORMATS
  localparam int SAMPLE_BITS = 10;
  localparam int BLOCK_SAMPLES = 96;
  localparam int BLOCK_BITS = BLOCK_SAMPLES * SAMPLE_BITS;
  localparam int RECORD_BITS = 512;
  localparam int SLOT_BITS = 8;

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h4C46_5301;

endpackage
