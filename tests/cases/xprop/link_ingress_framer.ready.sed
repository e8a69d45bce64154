# Reset of the ingress_ready register dropped
/^ *ready *<= 1'b0;$/d
