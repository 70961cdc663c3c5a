// Single-port 256x32 SRAM with its read register at the macro pins.
module sram_256x32 #(
  parameter int INDEX = 0                    // SRAM number, for the testbench monitors
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  // MACRO
  logic [31:0] macro_dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (men & wen),
    .A_REN       (men & ~wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ('1),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_men & bist_wen),
    .A_BIST_REN  (bist_men & ~bist_wen),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ('1)
  );

  // READ REGISTER
  // The register loads on every edge of the SRAM clock and needs no enable,
  // so that nothing sits between A_DOUT and its data pin. The clock runs only
  // on accesses and the edge after them, and the macro holds A_DOUT until
  // its next read, so the register holds the last word read.
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

  // DATASHEET RULES
  logic bist_en_last;
  logic access_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_last <= 1'b0;
      access_last <= 1'b0;
    end else begin
      bist_en_last <= bist_en;
      access_last <= men | bist_men;
    end
  end

  no_access_at_bist_switch: assert property (@(posedge clk) disable iff (!rst_n)
    (bist_en != bist_en_last) |-> !(men || bist_men || access_last));

  no_functional_and_bist_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(men && bist_men));

endmodule
