s/\.mat_we   (load_we),/.mat_we   (1'b1),/
