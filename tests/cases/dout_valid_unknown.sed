/u_out_builder\.dout_valid\$_DFF_PP0_ /,/;/ {
  s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
  s/\.D([^)]*)/.D(1'bx)/
}
