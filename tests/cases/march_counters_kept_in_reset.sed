s/^  logic \[2:0\] element;$/  logic [2:0] element = '0;/
s/^  logic \[8:0\] step;$/  logic [8:0] step = '0;/
s/^  logic       group;$/  logic       group = 1'b0;/
/^      element <= '0;$/d
/^      step <= '0;$/d
/^      group <= 1'b0;$/d
