set spare_prefix ""
