# Reset of the egress_valid register dropped
/^ *out_valid *<= 1'b0;$/d
