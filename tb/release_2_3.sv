// Release of the design under test, for the testbench's ID, IDCODE and header checks.
package ddma_release_pkg;

  localparam string NAME = "2.3";
  localparam int    ID_VERSION = 'h04;      // ID register [15:8]
  localparam int    IDCODE_VERSION = 'h3;   // IDCODE [31:28]
  localparam int    FEATURE_LEVEL = 3;      // header [29] holds the gap flag

endpackage
