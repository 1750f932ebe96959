s/\.low_half (frame\[6\] | frame\[8\] | frame\[10\] | frame\[12\]),/.low_half (1'b1),/
