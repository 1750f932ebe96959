s/load_we <= 1'b0;/load_we <= mat_we;/
