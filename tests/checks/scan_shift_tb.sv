// Scan shift through every chain of a stitched netlist, with chain lengths from plusargs.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam real PERIOD = 40.0;             // 25 MHz shift clock on clk and hclk
  localparam int EXTRA = 256;                // pattern bits beyond the longest chain

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  // DESIGN
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        dout_valid;
  logic        dout_first;
  logic [63:0] dout_data;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        tdo;

  // Both resets stay released, because scan_mode takes them from the pins.
  ddma_sep dut (
      .clk(clk),
      .rst_n(1'b1),
      .hclk(hclk),
      .hresetn(1'b1),
      .tck(1'b0),
      .trst_n(1'b0),
      .din_valid(1'b0),
      .din_first(1'b0),
      .din_data('0),
      .dout_valid(dout_valid),
      .dout_first(dout_first),
      .dout_data(dout_data),
      .hsel(1'b0),
      .haddr('0),
      .htrans('0),
      .hwrite(1'b0),
      .hsize(3'b010),
      .hwdata('0),
      .hready(1'b1),
      .hreadyout(hreadyout),
      .hrdata(hrdata),
      .hresp(hresp),
      .scan_en(1'b1),
      .scan_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .tms(1'b1),
      .tdi(1'b0),
      .tdo(tdo)
  );

  // PATTERN
  int unsigned length [CHAINS];
  bit          inverted [CHAINS];
  bit          pattern [CHAINS][$];
  int unsigned checked [CHAINS];
  int unsigned wrong [CHAINS];
  int unsigned longest = 0;
  int unsigned seed = 1;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value <= 0)
        $fatal(1, "no length for chain %0d", chain);
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
      inverted[chain] = value != 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  // SHIFT
  // New bits go in at the falling edge and the outputs are sampled there too,
  // half a period after the rising edge that moved the chain.
  initial begin
    @(negedge clk);
    for (int step = 0; step < longest + EXTRA; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int unsigned shifted = pattern[chain].size();
        if (shifted >= length[chain]) begin
          automatic bit expected = pattern[chain][shifted - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 3)
              $display("chain %0d: bit %0d out as %b, shifted in as %b", chain,
                       shifted - length[chain], scan_out[chain], expected);
            wrong[chain]++;
          end
        end
        scan_in[chain] = $urandom() & 1;
        pattern[chain].push_back(scan_in[chain]);
      end
      @(negedge clk);
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d checked %0d wrong %0d", chain, length[chain], checked[chain], wrong[chain]);
    $display("SCAN done");
    $finish;
  end

endmodule
