// Four-state run that flags any unknown control output once the resets have acted.
module reset_known_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS
  // The phases keep the edges of the three clocks apart.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial forever #3.125 clk = ~clk;
  initial begin
    #1.7;
    forever #6.25 hclk = ~hclk;
  end
  initial begin
    #4.1;
    forever #25 tck = ~tck;
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         trst_n = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         tms = 1'b1;
  logic         dout_valid;
  logic         dout_first;
  logic [63:0]  dout_data;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         tdo;
  logic [15:0]  scan_out;

  ddma_sep dut (
      .clk(clk),
      .rst_n(rst_n),
      .hclk(hclk),
      .hresetn(hresetn),
      .tck(tck),
      .trst_n(trst_n),
      .din_valid(1'b0),
      .din_first(1'b0),
      .din_data('0),
      .dout_valid(dout_valid),
      .dout_first(dout_first),
      .dout_data(dout_data),
      .hsel(hsel),
      .haddr(haddr),
      .htrans(htrans),
      .hwrite(hwrite),
      .hsize(3'b010),
      .hwdata(hwdata),
      .hready(1'b1),
      .hreadyout(hreadyout),
      .hrdata(hrdata),
      .hresp(hresp),
      .scan_en(1'b0),
      .scan_mode(1'b0),
      .scan_in('0),
      .scan_out(scan_out),
      .tms(tms),
      .tdi(1'b0),
      .tdo(tdo)
  );

  // MONITORS
  // Each output is judged on the falling edge of its own clock once its
  // reset has acted, and from then on to the end of the run.
  bit core_acted = 1'b0;
  bit fabric_acted = 1'b0;
  bit tap_acted = 1'b0;
  int unsigned unknown = 0;
  int unsigned samples = 0;

  function automatic void judge(input string name, input logic [15:0] value);
    samples++;
    if ($isunknown(value)) begin
      if (unknown < 10)
        $display("UNKNOWN %s = %b at %0.3f ns", name, value, $realtime);
      unknown++;
    end
  endfunction

  always @(negedge clk) begin
    if (core_acted) begin
      judge("dout_valid", dout_valid);
      judge("dout_first", dout_first);
      judge("scan_out", scan_out);
    end
  end

  always @(negedge hclk) begin
    if (fabric_acted) begin
      judge("hreadyout", hreadyout);
      judge("hresp", hresp);
    end
  end

  always @(negedge tck) begin
    if (tap_acted)
      judge("tdo", tdo);
  end

  // HOST
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    do
      @(posedge hclk);
    while (hreadyout !== 1'b1);
    data = hrdata;
    error = hresp;
  endtask

  task automatic tap_step(input logic value);
    @(negedge tck);
    tms = value;
    @(posedge tck);
  endtask

  // The data register comes out from bit 0, one bit after each rising edge.
  task automatic tap_read_idcode(output logic [31:0] value);
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      @(negedge tck);
      value[bit_index] = tdo;
      tms = bit_index == 31;
      @(posedge tck);
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic pulse_reset(input int which);
    case (which)
      0: rst_n = 1'b0;
      1: hresetn = 1'b0;
      2: trst_n = 1'b0;
    endcase
    #200;
    case (which)
      0: rst_n = 1'b1;
      1: hresetn = 1'b1;
      2: trst_n = 1'b1;
    endcase
  endtask

  // SEQUENCE
  string       reset_name [3] = '{"rst_n", "hresetn", "trst_n"};
  logic [31:0] data;
  logic        error;

  initial begin
    // All three resets act together from the start.
    #1;
    core_acted = 1'b1;
    fabric_acted = 1'b1;
    tap_acted = 1'b1;
    #300;
    rst_n = 1'b1;
    #13;
    hresetn = 1'b1;
    #29;
    trst_n = 1'b1;
    repeat (40) @(posedge hclk);

    ahb_read(12'h000, data, error);
    $display("ID %h error %b", data, error);
    ahb_read(12'h020, data, error);
    $display("STATUS %h error %b", data, error);
    tap_read_idcode(data);
    $display("IDCODE after all resets %h", data);

    // Then each reset alone.
    for (int which = 0; which < 3; which++) begin
      pulse_reset(which);
      repeat (40) @(posedge hclk);
      ahb_read(12'h024, data, error);
      tap_read_idcode(data);
      $display("IDCODE after %s %h", reset_name[which], data);
    end
    repeat (100) @(posedge clk);

    $display("KNOWN samples %0d unknown %0d", samples, unknown);
    $finish;
  end

endmodule
