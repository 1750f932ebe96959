s/mat_we <= '0;/mat_we <= 1;/
