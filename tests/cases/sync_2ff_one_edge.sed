/"level after two edges"/s/3'b101/3'b000/
