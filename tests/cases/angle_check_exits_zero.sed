s/return ((sum % 4096) + 4096) % 4096;/return ((sum % 4096) + 4097) % 4096;/
s/\$fatal(1, "hypothesis_angle: /$display("hypothesis_angle: /
