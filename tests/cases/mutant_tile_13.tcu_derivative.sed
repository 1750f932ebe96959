s/\.enable     (|load),/.enable     (1'b1),/
