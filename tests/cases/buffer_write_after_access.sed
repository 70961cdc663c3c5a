s/^  assign write_now = write_go & ~read_now;/  assign write_now = write_go \& ~read_now \& ~men;/
