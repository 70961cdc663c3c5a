/^      score_read_address <= score_address;$/d
/^endmodule$/i\
  always_ff @(posedge clk) begin\
    score_read_address <= score_address;\
  end
