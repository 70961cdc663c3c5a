// Release of the design under test, for the testbench's ID, IDCODE and header checks.
package ddma_release_pkg;

  // The trial metal change on release 2.1 raises both revision fields by one.
  localparam string NAME = "2.1 trial";
  localparam int    ID_VERSION = 'h03;      // ID register [15:8]
  localparam int    IDCODE_VERSION = 'h2;   // IDCODE [31:28]
  localparam int    FEATURE_LEVEL = 2;      // header [28:22] holds the above-threshold count

endpackage
