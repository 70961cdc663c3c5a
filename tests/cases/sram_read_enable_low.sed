/\\sram\[5\]\.u_sram\.u_macro /,/;/ s/\.A_REN([^)]*)/.A_REN(1'b0)/
