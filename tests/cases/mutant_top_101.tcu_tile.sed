s/\.low_half (frame\[6\] | frame\[8\] | frame\[10\]/.low_half (frame[6] | 1'b1 | frame[10]/
