// Release of the design under test, for the testbench's ID and header checks.
package ddma_release_pkg;

  localparam string NAME = "2.1";
  localparam int    VERSION = 2;  // ID register [15:8]; header [28:22] holds the above-threshold count

endpackage
