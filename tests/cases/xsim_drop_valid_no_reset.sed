# Tie off the reset of the drop_valid flip-flop
/\\u_enqueue_front\.drop_valid\$/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
