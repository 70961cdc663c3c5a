s/ spare_r00c00_flop0 / unchained_r00c00_flop0 /g
