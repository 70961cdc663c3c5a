/u_ahb_regs\.hresp\$_DFFE_PN0P_ /,/;/ s/\.SCE([^)]*)/.SCE(1'b0)/
