// Reset synchronizer with asynchronous assertion and release after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic release_first;
  logic release_second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  // SCAN BYPASS
  // In scan mode the reset comes straight from the pin, so that the tester
  // controls every reset and the synchronizer flops can be scanned.
  assign rst_n_out = scan_mode ? rst_n_in : release_second;

endmodule
