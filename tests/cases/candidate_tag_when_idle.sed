/^      write_candidate <= candidate;$/d
/^  \/\/ BEST AND RUNNER-UP$/i\
  always_ff @(posedge clk) begin\
    if (!reading) begin\
      write_candidate <= candidate;\
    end\
  end
