/\\sram\[3\]\.u_sram\.u_macro /,/;/ s/\.A_BIST_WEN([^)]*)/.A_BIST_WEN(1'b0)/
