s/^  logic \[15:0\] wait_number;$/  logic [15:0] wait_number;\n  logic [15:0] wait_number_stored;\n\n  assign wait_number = wait_number_stored ^ 16'h8000;/
/^      wait_number <= job_number;$/d
/^  \/\/ SERIAL READOUT$/i\
  always_ff @(posedge clk) begin\
    wait_number_stored <= job_strobe ? job_number : wait_number;\
  end
