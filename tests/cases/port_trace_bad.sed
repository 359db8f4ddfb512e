# retune arbiter without the bypass, so every request leaves one cycle later
s/assign complete\[p\] = (stored\[p\] != 3'd0) || (write_beat\[p\] == 2'd2 \&\& beat_valid\[p\]);/assign complete[p] = (stored[p] != 3'd0);/
s/assign bypass = take\[p\] \&\& (stored\[p\] == 3'd0);/assign bypass = 1'b0;/
