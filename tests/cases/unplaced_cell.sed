0,/ + PLACED ( [0-9]* [0-9]* ) [A-Z]* ;/s// + UNPLACED ;/
