# The latch is open while CLK is high
s/^    if (!CLK) begin$/    if (CLK) begin/
