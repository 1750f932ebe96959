s/\.enable     (|read),/.enable     (1'b1),/
