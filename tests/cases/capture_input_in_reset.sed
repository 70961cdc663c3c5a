s/^      in_valid <= 1'b0;$/      in_valid <= din_valid;/
s/^      in_first <= 1'b0;$/      in_first <= din_first;/
