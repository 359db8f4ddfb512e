# every flop's reset tied off
s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
